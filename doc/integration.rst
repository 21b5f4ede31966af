Integration notes
=================

These notes are for you if you place the stream engine in a host
controller. The ports and their behaviour are in the interface specification (``doc/interface.rst``), and the
clocking and floorplan in the specification (``doc/specification.rst``).

Views
-----

The flow stops after placement for now, so there are no hand-off views yet.
The timing views will be written in a session with one corner loaded each,
because a view written with several corners loaded takes the slow
clock-to-output at every corner and hides hold misses at the top. The
constraints you need today are ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the pin placement is ``flow/pins.tcl``.

Clocks
------

Drive ``clk_core`` from the SoC PLL at 800 MHz. The link layers and the
controller's register block run from dividers of the same clock that you
build at the top. Load them with the same pulse that drives
``divider_sync``, so that their edges line up with the block's ``clk_port``
and ``clk_reg``, and compare ``clk_port_phase`` and ``clk_reg_phase`` with
them if you want a check in silicon. The link ports are timed against
``clk_port`` with 1.0 ns outside the block, and the register port against
``clk_reg`` with 2.25 ns, so the top's dividers must match the block's
insertion delay of the divided trees.

In shift mode hold ``test_mode`` and ``scan_en`` at 1 and run ``scan_clk`` at up
to 100 MHz on ``clk_core``. All three trees then run from the pin.

Resets
------

Drive ``rst_core_n`` to the fabric subordinate as well. The engine forces its
AXI valid outputs low straight from the pin, and its logic resets a few
``clk_core`` edges later, while a subordinate reset by the same pin has
already stopped sampling them. The other two resets can be used alone at any
time, with the results given in the interface specification
(``doc/interface.rst``). Hold the link and register resets while you pulse
``divider_sync`` for the first time, and keep every reset pin low for the
minimum time that the interface specification's integration rules give.

Power
-----

The block's supply pins are on M9. The static drop inside the block is held
to 3% of the supply on each rail, with the SRAMs counted at 3 mW for each
256x128 macro and 1.5 mW for each smaller one. The drop of the grid above
the block comes on top, so give the top its own share of the supply
budget.
