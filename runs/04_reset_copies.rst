Run 04: link-reset copies and the clock cells at the pin
=========================================================

Run 03 left 497 endpoints failing setup on ``clk_core`` at SS after
placement, and 447 of them started at one flop, the core copy of the link
reset. A probe of run 03's placed database counted the failing endpoints by
startpoint:

::

    start 447 clocks.port_reset_core$_DFF_P_/QN
    start 46 control.scheduler.pending[*]$_SDFF_PP0_/QN
    start 2 control.scheduler.g_units[*].out_unit.main[0]$_SDFFE_PP0P_/QN

Its fan-out tree alone took about 160 ps before the first gate of logic.
Two RTL changes followed. The scheduler's waiting-list update no longer looks
at the link reset, because the reset clears the list at the same edge
(commit 491721a). That left the abort inputs of the transfer units as the
worst paths, at -57.2 ps, so the flop now has fourteen copies, one for each
group of loads, kept apart in synthesis by a ``keep`` attribute (commit
63e3e7f). Every testbench run passes on both.

A first clock tree on run 03's placement showed the second problem. The core
tree started 191 ps after the pin, and each divided tree picked up an
inverter of about 200 ps between its divider and its mux::

       71.9   71.9 ^ clk_core (in)
       56.0  127.9 ^ wire1612/Y (BUFx24_ASAP7_75t_L)
       55.0  182.9 ^ clocks.core_mux.select_gate/Y (AO22x2_ASAP7_75t_L)
      220.8  403.0 ^ _138889_/Y (INVx1_ASAP7_75t_L)          clk_port source

Global placement had pulled the muxes, whose outputs still carried every
register of their domain, into the middle of the core. The placement stage
now moves the muxes, the dividers and the gates on the dividers' own nets
beside the ``clk_core`` pin after global placement, as the floorplan plans,
and the clock-tree stage fixes them there, because the tree builder also
moves each root's driver to the middle of its sinks.

This run is commit 63e3e7f with those flow changes, placed at 8 threads.

==================================== ================== ==================
figure                               run 03             run 04
==================================== ================== ==================
cells after synthesis                140,226            139,813
cell area after synthesis            17,126.0 um²       17,087.6 um²
cells after placement                141,924            141,487
cell area after placement            18,967.4 um²       18,929.4 um²
setup WNS, ``clk_core``, SS          -44.6 ps           -42.0 ps
setup TNS, SS                        -7.66 ns           -2.32 ns
setup WNS, ``clk_port``, SS          +423.5 ps          +345.0 ps
hold WNS, FF                         -16.5 ps           -16.6 ps
==================================== ================== ==================

The five worst paths in the placement report now start at logic flops, the
ring walker's fast TRB flag into an OUT unit and one pending flag of the
scheduler into the others. The failing endpoints were not counted again by
startpoint.
