Run 24: layout of the doorbell fix
==================================

Run 24 is the layout of commit aad4781, which keeps a doorbell across each
link unit's TRB fetch (review row L1). Its RTL differs from release 1.2's
(run 23, commit fd28bc8) in the OUT and IN units alone. It ran in a fresh
clone of that commit with an empty build folder: ``make final``, at 8
threads and detailed routing at 14. Beside it ran the bench and mutant
checks, the release cases, a CI rehearsal, the release cases on its
synthesized netlist and the two pictures of its global-route database,
which ended as detailed routing began.

The floorplan
-------------

Synthesis gave 146,763 cells and 17,918.6 um² of cell area (run 23:
146,483 and 17,900.7 um²). The frozen outline starts at 53.5%, which the
``utilization`` row of ``signoff/pending`` lists::

    outline: OPEN the frozen outline gives 53.5% utilization, more than a point from 52%, listed in signoff/pending as utilization
    outline: frozen at 593 rows, 320.220 x 160.110 um, 53.5% utilization

Flow
----

Setup and hold are the stage timing sessions' in ``func``, one corner to a
session, with estimated wires before routing:

========================= =========== ======== ======== ========== ===========
stage                     setup SS    hold TT  hold FF  cells      time
========================= =========== ======== ======== ========== ===========
synthesis                 n/a         n/a      n/a      146,763    309 s
placement and stitch      n/a         n/a      n/a      153,095    361 + 122 s
clock tree and matching   n/a         n/a      n/a      154,269    74 + 789 s
tree, after its repairs   +11.3 ps    +19.4 ps +7.6 ps  165,078    1,198 + 218 s
global route, after       +39.6 ps    +22.4 ps +14.9 ps 166,942    3,161 + 264 s
its repairs
========================= =========== ======== ======== ========== ===========

The cell area was 20,483.7 um² after placement, 22,185.7 um² after the
tree and 22,436.4 um² after global routing (run 23: 20,419.5, 22,100.5 and
22,349.1 um²). ``shift`` hold after the tree read +8.0 ps at FF before its
repair (107 cells) and +15.0 ps after it; after global routing its repair
added 91 cells and ended at +15.0 ps at FF.

Global routing had no overflow. Before its repairs the session read
-102.2 ps of setup at SS (run 23: -59.6 ps). The electrical repair added
577 buffers, the setup repair reached +33.6 ps, and the second electrical
repair (292 buffers) and the hold repairs (842 and 62 buffers) left the
stage at +39.6 ps at SS. Run 23 ended this stage at -10.9 ps.

Pictures
--------

``24_grt.png`` is the design after global routing and ``24_congestion.png``
its congestion map, whose red columns are the macros, as in run 23.

Detailed routing
----------------

The passes left 43,360, 8,334, 6,050, 158 and 0 violations, with
1,335,951 um of wire and 1,895,773 vias, in 3,025 s at 14 threads (run 23:
60,016 after the first pass, 1,353,557 um and 1,901,751 vias).

The ECO stage
-------------

On the extracted wires of the routed database the session read +20.2 ps
of setup at SS and +8.7 ps of hold before any change, so it made no
threshold swap for setup, and all 167,998 routed nets kept their wires.
The worst register clock-pin slew at TT was 35.7 ps of 21,981 pins, none
over the 50 ps aim, so no clock buffer was placed.

The first ECO stage, at commit aad4781, then stopped on the crossing
means::

    ECO: clk_port crossing means up to 21.2 ps from the core's; 0 swaps bring them to 21.2 ps (estimate)
    Error: eco.tcl, 72 ECO: clk_port crossing means cannot come within 17.0 ps of the core's by threshold swaps (best 21.2 ps)

The port domain's mean lay after the core's by 18.7 ps (``func``) and
21.2 ps (``shift``) at SS, and by 16.5 and 17.6 ps at FF. Every matching
buffer and root driver of the divided trees was SLVT, so each swap could
only make its domain later. ``make clock-tree-report-func`` on the
matched tree database and on the routed database with its extraction
gave the cause: the core's crossing registers were clocked 13.3 ps
earlier than the matching's estimate (319.7 to 306.4 ps) and the port's
4.0 ps later (321.1 to 325.1 ps). Along the clock paths of a sample of 41
core crossing registers, 12.1 ps of the core's move lay on the trunk from
its root driver down to the ``clkbuf_4_*`` buffers, whose nets carry the
``clock_trunk`` rule, while the port trunk's repeater net came 2.6 ps
slower than estimated.

Commit 9f90692 gave the trim the core tree's root chain as candidates,
and ``make final`` in the same clone at that commit ran the ECO stage again
from the routed database. The chain was ``clk_core_delay`` (BUFx3),
``clocks_core_mux_select_gate_driver`` (BUFx16f), ``wire6353`` (BUFx12f)
and ``clkbuf_0_clocks_core_mux_select_gate_driver_out`` (BUFx16f), all
SLVT. Their swaps to LVT moved both divided domains by -3.8, -3.5, -5.7
and -6.2 ps at SS and -1.3, -1.0, -2.0 and -2.3 ps at FF in ``func``. The
trim chose all four and seven of the register domain's nine buffers
(``clk_reg_delay_0`` to ``_5`` and its root driver), 11 swaps in all, and
every routed net kept its wires. The crossing means against the core's,
measured before and after:

====== ====== =========== ========== =============== ==============
mode   corner port before port after register before register after
====== ====== =========== ========== =============== ==============
func   SS     +18.7 ps    -0.8 ps    -6.8 ps         +4.5 ps
shift  SS     +21.2 ps    +1.8 ps    -4.0 ps         +7.3 ps
func   FF     +16.5 ps    +9.8 ps    -10.6 ps        -7.0 ps
shift  FF     +17.6 ps    +10.9 ps   -9.0 ps         -5.4 ps
====== ====== =========== ========== =============== ==============

The core chain's swaps make every core register later by about 19 ps at
SS, and the trim does not hold the core's insertion to its limit itself;
the clock-tree report at sign-off measures it.

The stage reports, one corner to a session on the ECO extraction after
the trim:

====== ====== =========== ==========
mode   corner setup       hold
====== ====== =========== ==========
func   SS     +20.0 ps    +36.5 ps
func   TT     +251.0 ps   +20.3 ps
func   FF     +294.3 ps   +8.4 ps
shift  SS     +1,090.5 ps +28.9 ps
shift  TT     +1,135.1 ps +17.2 ps
shift  FF     +1,161.5 ps +8.7 ps
====== ====== =========== ==========

The second ECO stage took 2,676 s, 1,178 s of it in measuring the
crossing means and each candidate's move at SS and FF in both modes.


The final stage
---------------

The final stage gave 166,942 cells and 22,436.4 um² of cell area, 63% of
the core with the macros, and named 208 flops of widened memories as the
RTL does. ``24_final.png`` is the final database. The views were then
written by ``make -j3 views`` in the same clone at 9f90692, and
``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` started after
them, at 22:25 on the day's clock.

Sign-off, unfinished
--------------------

At 23:00 the command had passed 15 groups and failed none::

    PASS  drc          3 of 3 items passed, 1111 s
    PASS  placement    4 of 4 items passed, 1742 s
    PASS  rtl          7 of 7 items passed, 1839 s
    PASS  power        3 of 3 items passed, 1983 s

The others before them were size, structure, design, bench, coverage,
equiv, grid, mutants, crossings, gatesim and lvs. The own steps had given:

============================ ============================================
step                         result
============================ ============================================
crossing report              passed at SS and FF; worst pair skew 50.6 ps
                             at SS (``clk_port`` to ``clk_core``) and
                             33.0 ps at FF
clock-tree report            passed in both modes; ``clk_core`` latest
                             348.0 ps at SS in ``func`` (limit 350), skew
                             39.2 ps; crossing means -0.7 (port) and +4.5
                             ps (register) at SS, +9.8 and -7.0 ps at FF
SLVT share                   1.3% (2,249 cells)
starting utilization         failed, 53.5% against 52%, as listed
scan check, scan shift       passed, 16 chains
four-state run               passed
============================ ============================================

The rest of the run had not finished when this record was written. It
ended after the record's last commit with ``SIGNOFF PASS stream_engine:
27 passed``, but the build folder, its report and the copy of its figures
were lost before they could be committed. Run 25
(``25_doorbell_fix_repeat.rst``) built the same RTL and flow again from
an empty build folder and is the signed-off layout of the fix.


Netlists
--------

``make release-cases-netlist`` with all 36 release cases, the four
``doorbell_fetch_`` cases of review row L1 among them, passed on the
synthesized netlist (commit 3046da9's bench) and on the final netlist
(commit 56c5a7f's bench, which is the same), each run by hand.
