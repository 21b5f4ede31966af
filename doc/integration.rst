Integration guide
=================

The stream engine is one hardened block of 324.54 x 164.43 um in ASAP7, with
one clock pin (``clk_core``), three reset pins, the fabric and link pins on
its south edge and the register port, clock, resets and test pins on its
west edge. This guide is for you if you place it in a host controller. The
ports and their behaviour are in the interface specification, and the
clocking and floorplan in the specification. Figures that name a run come
from that run's final database. Run 23 is the layout of release 1.2, main's
RTL, signed off at commit 40a624e after its ECO stage's second run; run 17
is release 1.1.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/stream_engine/views``. Each view is written again when the content of
one of its inputs changes, and ``make`` builds the whole flow and then the
views.

================================= ==================================================================
file                              contents
================================= ==================================================================
``stream_engine.gds``             merged layout; the three SRAM macros are empty cells, since the kit
                                  has no layout for them
``stream_engine.lef``             abstract: every signal pin, supply pins on M9, obstructions
``stream_engine_ss.lib``,         timing models at SS (0.63 V, 100 C), TT and FF, each written in a
``_tt.lib``, ``_ff.lib``          session with that corner's Liberty alone
``stream_engine.v``               netlist without taps, fill and decap cells
``stream_engine_physical.v``      netlist with every physical cell and the supply connections
``stream_engine_ss.spef``,        parasitics of the routed wires; the three files are equal, because
``_tt.spef``, ``_ff.spef``        the kit's extraction rules hold one RC corner
``stream_engine_func.sdc``,       constraints of each mode as after the clock tree: clocks propagated,
``stream_engine_shift.sdc``       port delays through a register at each clock's mean arrival
``stream_engine_pins.tcl``        the pin file the floorplan placed the pins from
``stream_engine_crossing_ss.rpt`` setup, hold and skew of every register pair between ``clk_core``
``stream_engine_crossing_ff.rpt`` and a divided clock, at SS and FF
================================= ==================================================================

``make views-check`` reads each view back into the tool that uses it: the
abstract and the three models into a small OpenROAD top that places the
block, routes to its pins and times one arc of each interface, each netlist
with its constraints and SS parasitics into OpenSTA, the physical netlist
into OpenROAD, and the GDS into KLayout. It also holds the models to the
port budgets. ``make views-cases`` shows the read-back failing on an abstract
with a pin missing and on a model with a link input over its budget. On run
23 all seven steps passed. The netlist with its constraints and SS
parasitics read +4.4 ps of setup and +33.6 ps of hold at SS in ``func``, and
+1,123.0 and +33.6 ps in ``shift``; the sign-off's figures over every corner
are in the README's targets table.

Timing models
~~~~~~~~~~~~~

The models were written from the functional constraints without their
``set_driving_cell``. With the driving cell, ``write_timing_model`` counts
its delay into every arc, even after ``set_drive 0``: on run 09 the clock
pin's latest insertion read 431.9 ps at SS in a model written so, and
421.7 ps without the driving cell. Each library's ``comment``
gives the mean clock arrival at the block's registers at that corner, with
an ideal edge at the ``clk_core`` pin, which is where the port budgets count
from. ``make views`` writes it from the final database: in run 23 the
means are 304.3 ps (``clk_core``), 300.5 ps (``clk_port``) and 301.1 ps
(``clk_reg``) at SS, 250.4, 245.9 and 243.9 ps at TT and 223.7, 218.3 and
213.9 ps at FF; the libraries that you receive carry their own. They differ from the means of the clock-tree report
below, which drives the pin through a BUFx4. The model's
``min_clock_tree_path`` on ``clk_core`` is the divider flops, which are
clocked ahead of the trees, so balance your tree to the means and not to
that figure. Time the block with the clock propagated: with an ideal clock,
OpenSTA takes the clock tree paths off the model's arcs.

Every arc is related to ``clk_core``, the block's only clock pin. The link
and register ports are timed inside on ``clk_port`` and ``clk_reg``, and
their arcs count from the ``clk_core`` edge on which that clock rises. Time
them at the top from your matched divided clocks, with these multicycle
paths in ``clk_core`` cycles:

================================== ========= ======
path                               setup     hold
================================== ========= ======
your ``clk_port`` to ``link*``     2, -end   1, -end
``link*`` to your ``clk_port``     2, -start 1, -start
your ``clk_reg`` to ``reg_*``      4, -end   3, -end
``reg_*`` to your ``clk_reg``      4, -start 3, -start
================================== ========= ======

The models give one clock-to-output delay, the late one, so output hold is
not in them. The 42 constant fabric outputs (fixed AXI request fields) have
no arc. ``rst_core_n`` has arcs of its own to the fabric's valid and ready
outputs, since it forces those low directly, and every reset pin has a setup
arc to ``clk_core``. On run 23 every interface met its port budget at SS, TT
and FF, counted from its clock's mean arrival (``make views-check``). At SS
the fabric's worst setup is 414.2 ps against 587 ps, the links' 425.5 ps
against 1,425 ps and the register port's 259.9 ps against 2,600 ps.

Clocks
------

Drive ``clk_core`` from the SoC PLL at 800 MHz. ``clk_port`` (400 MHz) and
``clk_reg`` (200 MHz) are made in the block by two clock gates on the pin
clock, beside the clock pin, whose enables come from two dividers. Each
divided clock is high for half a core period after each of its rising
edges. Each divided tree is matched to the core tree at the registers that
cross between them. The link layers and the controller's register block run
from dividers of the same clock that you build at the top, matched to the
block's divided trees.

============ ====== ========= ======= ========== =======
clock        corner latest    mean    earliest   skew
============ ====== ========= ======= ========== =======
``clk_core`` SS     336.6     311.6   292.2      44.4
``clk_port`` SS     332.6     307.8   288.9      43.7
``clk_reg``  SS     309.4     308.5   307.4      2.1
``clk_core`` FF     252.3     227.4   208.6      43.7
``clk_port`` FF     246.4     222.0   204.4      41.9
``clk_reg``  FF     218.7     217.6   216.4      2.3
============ ====== ========= ======= ========== =======

The table is release 1.2's clock-tree report (run 23) in ps, from the
``clk_core`` pin with the constraints' BUFx4 driving it, to every register
and SRAM clock pin, with the extracted wires, in ``func``. Against the core
tree, each divided domain's mean at its crossing registers is -0.6 ps
(port) and -3.6 ps (register) at SS and -2.5 and -10.2 ps at FF in
``func``, and +1.0, -0.7, -1.7 and -8.3 ps in ``shift``. Build your divided
clocks to these insertions: at most 332.6 ps at SS and 246.4 ps at FF to
the block's ``clk_port`` registers, and 309.4 and 218.7 ps to its
``clk_reg`` registers. Every tree is within its insertion limit (350 ps for
``clk_core``, 420 ps for the divided clocks) and its 80 ps skew limit.

Divider load
~~~~~~~~~~~~

Pulse ``divider_sync`` for one ``clk_core`` cycle at least once after
power-up, from the point that loads your matched dividers. The dividers are
never reset, and a repeated pulse in the same phase leaves them as they
are. Call E0 the ``clk_core`` edge at which ``divider_sync`` is high.

``divider_sync`` is sampled at E0 by a core register on the balanced core
tree, beside its pin, and that register loads the dividers at E1, with load
values shifted by one edge. ``clk_port`` rises at E3 and every second edge
after it, and ``clk_reg`` at E3 and every fourth edge after it, so each
``clk_reg`` edge is also a ``clk_port`` edge. E1 carries a ``clk_port`` edge
too when the dividers were in that phase already. While the phase changes
a divided clock can skip an edge or have one short period, so pulse
``divider_sync`` the first time while ``rst_port_n`` and ``rst_reg_n`` are
low, and release them no earlier than E11. Your dividers load at E0.
``divider_sync`` is timed like a fabric input, 625 ps from the core tree's
mean arrival.

``clk_port_phase`` is high in the core cycle that ends with a rising
``clk_port`` edge, and ``clk_reg_phase`` in the one that ends with a rising
``clk_reg`` edge. Both come from core-tree flops and are timed like fabric
outputs. Compare them with your own dividers if you want a check in silicon.

Resets
------

``rst_core_n`` resets the whole block and is the fabric interface's reset.
Reset the fabric's subordinate side with the same pin, since no AXI
transaction stays open across a core reset, and keep it low for at least 8
``clk_core`` cycles. The block forces its fabric valid and ready outputs low
from the pin at once, and its own synchronizer holds them low from the second
``clk_core`` edge. The logic resets on later edges, given in the interface
specification, section Resets, and after release the engine clears its
context cache for 130 core cycles. Register accesses wait for the clear, and
the links take packets and hold them until it ends. Each ready output rises
as its domain leaves reset.

``rst_port_n`` and ``rst_reg_n`` can be used alone at any time, with the
effects given there. Your link layers and register block need no reset with
them. The link and register outputs are forced low by the block's own
synchronizers, under ``rst_core_n`` too, so they change only at an edge of
their own clock and you can keep sampling them through a reset. The interface
specification gives the edge from which each output is low, and what the
outputs do at power-up. Hold all three reset pins low from power-up, hold the
link and register resets while you pulse ``divider_sync`` for the first time,
and keep every reset pin low for the minimum time that the interface
specification's integration rules give.

The reset pins are asynchronous. Bound their delay from your reset source
to one core period and leave them without a hold check, as the block's own
constraints do. Do not time the paths from ``rst_core_n`` to the fabric's
valid and ready outputs, which the pin forces low directly while the fabric
subordinate is in reset with it. No other output has a path from a reset pin.

Scan
----

In shift mode hold ``test_mode`` and ``scan_en`` at 1 and run the scan clock
at up to 100 MHz on ``clk_core``. The test muxes then feed all three trees
from the pin, the dividers are bypassed and so are the reset synchronizers.
The scan ports are timed at 4.0 ns each way, 40% of the scan period, from
the scan clock's mean arrival, and so are the functional ports during shift.
Hold ``test_mode`` and ``scan_en`` low in functional mode, where each
``scan_out`` is held low.

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, each in one clock
domain and balanced within it:

========== ============ ========= ==============
chains     domain       flops     length
========== ============ ========= ==============
0, 1       ``clk_core`` 2,884     1,442
2 to 12    ``clk_core`` 15,851    1,441
13, 14     ``clk_port`` 3,136     1,568
15         ``clk_reg``  85        85
========== ============ ========= ==============

These are run 23's chains, in which every functional flop of the clock and
reset unit is a scan flop, as the specification's section Scan gives; only
the synchronizer stages and the dividers, nine flops, stay plain.
``make scan-check`` passed on them on the stitched and the final database,
and the scan shift passed on the final netlist. The scan flops
have only an inverted output, so each flop passes its bit on inverted, and a chain of odd length returns the
complement of what entered it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are 15 straps each on M9, 1.6 um wide,
running north to south from y = 2.151 to 162.279 um at a pitch of 21.6 um,
with ``VSS`` from x = 6.76 um and ``VDD`` from x = 8.76 um. The block's own M8
straps are obstructions in the abstract, and the abstract covers M1 to M7,
so the top's signals route around the block.

The static drop inside the block is held to 3% of the supply on each rail,
with the SRAMs counted at 3 mW for each 256x128 macro and 1.5 mW for each
smaller one. Run 17 reached 0.90% on ``VDD`` and 0.84% on ``VSS`` at 78.1 mW
at TT, an estimate, since the SRAMs' power comes from their Liberty alone.
The drop of your grid comes on top of the block's, so keep your own share of
the supply budget apart from its 3%.

Pins
----

The 748 fabric and link pins sit on the south edge, west to east in the
order AW, W, B, AR, R, then links 0 to 3, transmit before receive, bit 0
westmost. They alternate between M5 and M7 and are spread from x = 12.160 um
at 0.415 um pitch. The 126 pins of the register port, clock, resets, phase
outputs and test ports sit on the west edge, north to south, alternating
between M4 and M6 at 1.271 um pitch. Each pin is 0.4 um deep, 24 nm wide on
M4 and M5 and 32 nm on M6 and M7, on the layer's track. Run 09's floorplan
gave these figures.

The pin file, ``stream_engine_pins.tcl``, is written from the interface
specification's port tables by ``scripts/make_pins.py``, and the views are
made only while it matches them. The abstract has every pin where the pin
file puts it. Its obstructions on M1 to M7 leave one track pitch clear
round each pin and are declared at the layer's minimum width, so that your
router keeps only minimum spacing to them.
