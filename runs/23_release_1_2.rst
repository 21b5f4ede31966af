Run 23: release 1.2, second layout
==================================

Run 23 is the release run of commit fd28bc8. It holds every fix of review
rows K1 to K13, the flow's timing sessions reading their constraints on
their wires (27e279c) and the OUT unit's derived DP end offsets, fill
sizes and stop residual. It ran in a fresh clone of that commit with an
empty build folder: ``make final``, then ``make -j3 views`` once the final
stage had ended. Every stage ran at 8 threads and detailed routing at 14,
beside a CI run, a sign-off of the bench and its mutants at 4 cores and
a global-route trial at 4 threads. Run 22 had started from 3840a56 and was
stopped during the tree's matching when fd28bc8 changed the RTL, so it
decided nothing.

The floorplan
-------------

Synthesis gave 146,483 cells and 17,900.7 um² of cell area (run 21:
149,848 cells and 18,330.1 um²). The frozen outline therefore starts at
53.4% against 52%, which the ``utilization`` row of ``signoff/pending``
lists, and the floorplan went on with the miss shown as open::

    outline: OPEN the frozen outline gives 53.4% utilization, more than a point from 52%, listed in signoff/pending as utilization
    outline: frozen at 593 rows, 320.220 x 160.110 um, 53.4% utilization

Flow
----

Setup and hold are the stage timing sessions' in ``func``, one corner to a
session, with estimated wires before routing:

========================= =========== ======== ======== ========== ===========
stage                     setup SS    hold TT  hold FF  cells      time
========================= =========== ======== ======== ========== ===========
synthesis                 n/a         n/a      n/a      146,483    526 s
placement and stitch      n/a         n/a      n/a      152,614    816 + 221 s
clock tree and matching   n/a         n/a      n/a      153,784    138 + 1,561 s
tree, after its repairs   +22.7 ps    +18.9 ps +10.7 ps 164,358    2,233 + 436 s
global route, after       -10.9 ps    +24.5 ps +15.0 ps 166,012    4,580 + 443 s
its repairs
========================= =========== ======== ======== ========== ===========

The cell area was 20,419.5 um² after placement, 22,100.5 um² after the
tree and 22,349.1 um² after global routing (run 21: 20,925.2, 22,607.0 and
22,735.5 um²). ``shift`` hold after the tree read +9.9 ps at FF before its
repair (41 cells) and +15.0 ps after it; after global routing it read
+15.0 ps at FF before its repair, which added one cell. Run 21 read +3.6 ps
at the same point after the tree with its references chosen without wires.

Global routing had no overflow. Before its repairs the session read
-59.6 ps of setup at SS and FF together; the same session with the
constraints read before the route, as in run 21, read -42.4 ps on the same
tree database (a trial stopped there). Its electrical repair then added
690 buffers, and the setup repair reached +20.1 ps, but after the second
electrical repair and the hold repairs (528 and 2 buffers) the stage ended
at -10.9 ps at SS, 45.1 ps in all, on paths from the OUT unit of link 2's
``issuing`` through the TRB fetch choice to the IN unit of link 3's
``fetch_address`` (14 cells, slews up to 252 ps). Run 21 ended this stage
at +29.8 ps. Detailed routing went on, since the ECO stage's threshold
swaps on the extracted wires repair such a miss, and the path's cells are
LVT.

Pictures
--------

``23_grt.png`` is the design after global routing and ``23_congestion.png``
its congestion map, whose red columns are the macros, as in run 21.

Detailed routing
----------------

Detailed routing was stopped with the session during its second pass and
run again from the global-route database; the first pass left 60,016
violations both times. The passes then left 9,994, 7,344, 207, 10 and 0
violations, with 1,353,557 um of wire and 1,901,751 vias, in 4,540 s at
14 threads.

The ECO stage
-------------

On the extracted wires of the routed database the session read -46.3 ps
of setup at SS before any swap, 449.3 ps in all, on the global route's
paths from the OUT unit of link 2's ``issuing`` through the TRB fetch
choice to the IN unit of link 3's ``fetch_address``. Three threshold swaps
to SLVT (a NAND2, an OR3 and a NOR2 on those paths) took it to +4.3 ps,
and every routed net kept its wires. The extracted crossing means lay
within 2.5 ps (``clk_port``) and 10.2 ps (``clk_reg``) of the core's, under
the trim's 12 ps aim, so no clock cell was swapped. The stage took
4,117 s, 1,867 s of it in measuring the crossing means and their trim
candidates at SS and FF in both modes.

The stage reports, one corner to a session on the ECO extraction:

====== ====== =========== ==========
mode   corner setup       hold
====== ====== =========== ==========
func   SS     +4.3 ps     +33.6 ps
func   TT     +243.3 ps   +19.6 ps
func   FF     +298.4 ps   +6.8 ps
shift  SS     +1,130.6 ps +33.6 ps
shift  TT     +1,163.9 ps +19.6 ps
shift  FF     +1,180.7 ps +6.8 ps
====== ====== =========== ==========

The worst setup path is the one above (``g_units[2].out_unit.issuing`` to
``g_units[3].in_unit.fetch_address[41]``); the worst hold path at FF runs
between two of the scheduler's ``pending_seq`` registers. Run 21 had read
hold -3.5 ps in ``shift`` at FF on ``reg_wdata`` inputs at sign-off;
the ``reg_wdata`` inputs are not among the worst paths of this report.

The final stage
---------------

The final stage gave 166,013 cells and 22,349.2 um² of cell area, 62% of
the core with the macros, and named 208 flops of widened memories as the
RTL does. The views were then written
by ``make -j3 views`` in about 20 minutes, after the clone had been moved to commit
56252b5, whose changes after fd28bc8 touch no stage's inputs (the views
and no flow stage ran again).

Sign-off
--------

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` ran on 56252b5 in
the same clone, from 10:57 to 13:40 on the day's clock (the command's run
8,952 s to its last group)::

    SIGNOFF FAIL stream_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 7 passed, failed: utilization signoff-run

The ``clocks`` group failed two of its 16 items::

    fail slew/func/TT: 115.36 ps (at most 60), clocks.port_sync.sampled$_DFF_P_/CLK; 1 of 21965 pins over
    fail slew/shift/TT: 115.36 ps (at most 60), clocks.port_sync.sampled$_DFF_P_/CLK; 1 of 21965 pins over

``clocks.port_sync.sampled``, the first stage of the ``rst_port_n``
synchronizer, stands at (98.9, 56.2) um. The tree builder left it the
only register on the port-tree branch net
``clknet_4_4__leaf_clocks_port_mux_select_gate_driver_out``, whose
BUFx16f driver stands at (203.0, 66.2) um with its other loads, six leaf
buffers and a dummy load, 94 to 116 um east of the flop. No leaf net of
the port tree has a driver within 90 um of it: the port registers lie east
of x = 160 um. The flow's repairs hold the Liberty slew limit (320 ps) on
clock nets too, and no stage measures clock-pin slew against the 60 ps at
TT that the sign-off command holds, so nothing stopped it. Every other
item of the group passed: the port skew at every port register within
17.0 ps (at most 30 ps).

Every other group passed. Its figures, from the run's report:

============================= ==============================================
figure                        value
============================= ==============================================
setup, SS, ``func``           +4.3 ps, ``g_units[2].out_unit.issuing`` to
                              ``g_units[3].in_unit.fetch_address[41]``
hold, all corners and modes   +6.8 ps at FF, ``pending_seq[116]`` to
                              ``pending_seq[136]`` (scan input)
slew, capacitance             worst 0.287 ns (at most 0.32), 18.6 fF
                              (at most 23.04)
routing                       no open, short or violation over 167,196
                              signal nets; 1,353,557 um of wire
DRC                           no marker in the judged rules on 113 of 561
                              windows; 72,880 in 16 unjudged rules
LVS                           7 of 7 items
IR drop                       0.90% (VDD), 0.86% (VSS), an estimate
power, TT, workload           82.6 mW, an estimate (SRAMs from Liberty)
coverage                      97.04% lines, 96.26% branches
mutants                       28 of 30, 20 of 20 in control logic; the
                              survivors ``staging_fifo.sv:50`` and
                              ``clock_mux.sv:12``, as before
netlist simulation            24 of 24 items
synthesized cells             146,483 (131,501 buffers and ties aside)
============================= ==============================================

The own steps: the crossing report (every pair met, no untimed endpoint,
worst pair skew 30.7 ps at SS and 31.2 ps at FF), the clock-tree report in
both modes, the SLVT share (1.1%, 1,900 cells), the scan check on the
stitched and the final database, the scan shift (16 chains), the
four-state run and the first-DP cases on the final netlist
(``make release-cases-netlist``, 4 of 4) passed; the starting utilization
failed at 53.4%, as listed. After the run, ``make views-check`` passed 7 of
7 steps and ``make scan-check-broken`` saw each of its eight cases fail on
both databases. ``--record`` wrote the run's figures into the clone's
``runs/signoff.csv``; the repository's copy keeps release 1.1's, since
this run does not sign off.

The ECO stage again, with the clock-pin buffer
-----------------------------------------------

Commit 922f676 gave the ECO stage a session that buffers every register
clock pin over 50 ps of slew at TT and a check at the stage's end that
stops on any pin over 60 ps. ``make final`` in the same clone at commit
d09c9a1 ran the ECO stage again on run 23's routed database (no earlier
stage ran again) and then the final stage, from 16:02 to 18:22 on the
day's clock, at 8 threads and the detailed route at 14.

The threshold swaps were those of the first ECO stage (-46.3 ps to
+4.3 ps, the same three cells). The new session then read 21,973 register
clock pins on the swapped database with the first extraction: one over
50 ps, ``clocks.port_sync.sampled$_DFF_P_/CLK`` at 115.4 ps. It placed
``eco_clock_slew_0``, a BUFx4f, beside the flop at (98.874, 56.160) um,
fed from the port-tree branch net, and took the wires off the two changed
nets. The incremental route's first try stopped after 1,083 s on DRT-1231
at ``control.scheduler.g_units[2].out_unit.owed_trb[52]$_DFFE_PP_/SE``,
a pin of a net that the change did not touch; the second try, with that
net's wires taken off as well, ended with no violation over 167,078 nets
with wires after 2,687 s. On the new extraction the crossing means lay
within 2.5 ps (``clk_port``) and 10.2 ps (``clk_reg``) of the core's, so
no trim was needed, and the stage's check read a worst clock-pin slew of
34.8 ps at TT, none over 60 ps. The stage took 7,215 s.

The check session at the stage's end first stopped on a Tcl error in a
scratch session on the same database: the script ended its check and its
no-buffer case with a ``return`` outside a procedure, which openroad's
script runner takes as an error, after it had printed the result. Commit
40a624e makes both cases fall through and leaves the buffering path as it
was; it reached the clone's working tree before the stage's check session
started, so the stage ran the buffering session from d09c9a1 and the
check from 40a624e. The clone was moved to 40a624e and the stage's input
stamp was rewritten to that commit's content of the script, so that no
stage ran again for it. The check passes (exit 0) on the new ECO database
and fails (exit 1, 115.4 ps) on the first final database of run 23.

The stage reports, one corner to a session on the new ECO extraction:

====== ====== =========== ==========
mode   corner setup       hold
====== ====== =========== ==========
func   SS     +4.4 ps     +33.6 ps
func   TT     +243.1 ps   +19.6 ps
func   FF     +299.0 ps   +6.8 ps
shift  SS     +1,123.0 ps +33.6 ps
shift  TT     +1,159.9 ps +19.6 ps
shift  FF     +1,179.0 ps +6.8 ps
====== ====== =========== ==========

The final stage gave 166,014 cells and 22,349.3 um² of cell area;
``23_final.png`` is now this database. ``make -j3 views`` wrote the views
from it in 13 minutes.


Sign-off again
--------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` ran at commit
40a624e in the same clone, from 18:35 to 20:42 on the day's clock (the
command's run 7,171 s to its last group)::

    SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 8 passed, failed: utilization

The ``clocks`` group passed 16 of 16 items: the worst register clock-pin
slew at TT is 34.8 ps in both modes, at
``control.scheduler.pending_stream[485]$_DFFE_PP_/CLK``, none of 21,965
pins over 60 ps, and the worst port skew 16.4 ps (``shift`` at FF).

============================= ==============================================
figure                        value
============================= ==============================================
setup, SS, ``func``           +4.4 ps (4.373 ps),
                              ``g_units[2].out_unit.issuing`` to
                              ``g_units[3].in_unit.fetch_address[41]``
hold, all corners and modes   +6.8 ps at FF, ``pending_seq[116]`` to
                              ``pending_seq[136]`` (scan input)
slew, capacitance             worst 0.287 ns (at most 0.32), 18.58 fF
                              (at most 23.04)
routing                       no open, short or violation over 167,197
                              signal nets; 1,353,561 um of wire
DRC                           no marker in the judged rules on 113 of 561
                              windows; 72,900 in 16 unjudged rules
LVS                           7 of 7 items
IR drop                       0.90% (VDD), 0.86% (VSS), an estimate
power, TT, workload           82.6 mW, an estimate (SRAMs from Liberty)
coverage                      97.04% lines, 96.26% branches
mutants                       28 of 30, 20 of 20 in control logic; the
                              survivors ``staging_fifo.sv:50`` and
                              ``clock_mux.sv:12``, as before
netlist simulation            24 of 24 items
clock tree, SS ``func``       insertion 336.6 ps core, 332.6 ps port,
                              309.4 ps register; skew 44.4, 43.7, 2.1 ps
crossing means, ``func``      port -0.6 and register -3.6 ps at SS, -2.5
                              and -10.2 ps at FF
============================= ==============================================

The own steps: the crossing report (every pair met, worst pair skew
30.7 ps at SS and 31.2 ps at FF), the clock-tree report in both modes,
the SLVT share (1.1%, 1,900 cells), the scan check on the stitched and the
final database, the scan shift (16 chains), the four-state run and the
first-DP cases on the final netlist (``make release-cases-netlist``, then
K13's four) passed; the starting utilization failed at 53.4%, as listed.
By hand, ``make release-cases-netlist`` with every release case passed 32
of 32 on this final netlist and on the synthesized one. ``--record`` wrote
the run's figures to ``runs/signoff.csv``. ``signoff run --release`` was
not run. After the run, ``make views-check`` passed 7 of 7 steps on the new
views (``func`` netlist at SS: +4.4 ps setup, +33.6 ps hold; every port
budget met at SS, TT and FF), and ``make scan-check-broken`` saw each of
its eight cases fail on the stitched and the final database.
