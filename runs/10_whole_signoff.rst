Run 10: clock gates, the new trees and the protocol fixes to a routed database
==============================================================================

Run 10 took the RTL of commit fe4e2b1, which holds every RTL change after
the freeze listed in the README, from synthesis to the hand-off views and a
whole sign-off. It started on an empty build folder, and each stage read its
scripts as it started: synthesis at commit 70ae84f, the floorplan at
40ccf0d, placement, the stitch and the tree at 3da0fc8, and the matching
and every later stage at 6a880a7. The matching ran twice (below), and no
other stage was redone. Every stage ran at 8 threads and detailed routing at
14. The trials that chose the clock structure are in ``10_clock_trees.rst``.

Flow
----

========================= =========== ========== ======== ========== ==============
stage                     setup WNS   TNS        hold     cells      time
========================= =========== ========== ======== ========== ==============
synthesis                 n/a         n/a        n/a      142,023    218 s
placement                 -3.9 ps     -0.03 ns   -17.3 ps 143,906    335 s
clock tree and matching   n/a         n/a        n/a      145,080    50 s + 185 s
repair after the tree     +1.9 ps     0          -0.3 ps  153,484    443 s
global route              -6.9 ps     -0.01 ns   -7.1 ps  155,139    2,073 s
detailed route            n/a         n/a        n/a      155,139    2,686 s
extracted, before the ECO -86.1 ps    -13.40 ns  -6.4 ps  155,139    531 s (ECO)
after the ECO             -71.2 ps    -1.03 ns   -6.4 ps  155,139
========================= =========== ========== ======== ========== ==============

Setup and hold are the flow's own figures at SS (setup) and FF (hold) in
``func`` with ``scan_en`` free. Synthesis of the changed RTL gave
17,333.9 um² of cells, from which the derived outline would have grown to
595 rows and a die of 53,714 um², over the frozen 53,400 um², so the
floorplan now keeps the frozen 593 rows, at 52.3% utilization.

The first matching left the register root 5.5 ps early at SS and 20.2 ps
early at FF on estimated wires, because its delay buffers shrink more than
the tree between the corners. The rule was changed to end each divided root
no more than 5 ps early at SS (commit 6a880a7), the matching and the repair
after the tree were run again, and the register root took nine buffers and
the port root one. With ``test_mode`` held high the test legs needed none.

Repair after the tree put in 7,290 hold buffers and 277 more with
``test_mode`` high (run 09: 8,353 and 1,518). The test-leg matching is what
took the shift-mode hold buffers down. Global routing had no overflow. Its
setup repair stopped at its 100-move cap at -17.2 ps, and its hold repair
looped again on one scan input, ``control.resolver.writeback_address[17]``
at -7.2 ps, until the 1% buffer cap (1,563 buffers).

Detailed routing took 2,686 s at 14 threads and ended with no violation.
With the extracted wires 516 endpoints missed setup, 445 of them in the
link units of the scheduler (``control.scheduler.g_units``), by up to
86.1 ps. The worst path runs from the OUT unit's state register
``g_units[3].out_unit.main[2]`` to its ``tx_fill_valid`` through two chains
of BUFx2 with a fan-out of ten at each stage, which the estimates priced
about 80 ps lower than extraction::

    g_units[3].out_unit.main[2]$_SDFFE_PP0P_/CLK                   359.8
    ... AND4, AND3 and five BUFx2 on the decoded state             1063.1
    ... AOI21, two BUFx3 and two BUFx2                             1491.5
    g_units[3].out_unit.tx_fill_valid$_SDFFE_PP0P_/D               1584.8

The ECO's threshold swaps changed 333 cells and took setup to -71.2 ps and
the total to -1.03 ns, keeping the wires of all 156,161 routed nets. Repair
with new cells stays off in this run.

Own checks on the final database
--------------------------------

``make signoff`` ran these beside the sign-off command, and ended with
``signoff: 5 passed, failed: clock-tree-report scan-shift signoff-run``.

======================= ======== ===============================================
check                   result   figures
======================= ======== ===============================================
crossing report         pass     every pair met at SS and FF, worst skew 56.6 ps
                                 (SS) and 60.3 ps (FF), no untimed endpoint
clock-tree report       fail     ``clk_core`` insertion 387.6 ps and skew
                                 82.2 ps at SS; register crossing mean 22.0 ps
                                 early at FF in func; in shift, port 20.7 ps
                                 early at SS and register 29.4 ps early at FF
SLVT share              pass     1.7% (2,571 of 155,139 cells)
utilization             pass     52.3% at the start, 58.7% with the macros now
scan check              pass     16 chains, one domain each, within 0.1% in a
                                 domain
scan shift              fail     stopped on 'no model for ICGx2_ASAP7_75t_SL';
                                 with the clock-gate model of commit d7e1b23 it
                                 shifts all 16 chains of the same netlist
four-state run          pass     508 core cycles, no control output unknown
======================= ======== ===============================================

The clock-tree report with the extracted wires::

    domain     sinks SRAMs  levels    latest      mean  earliest    skew   (SS)
    clk_core   17615     8     8-9     387.6     336.6     305.4    82.2
    clk_port    3138     0     8-8     362.0     328.5     314.1    47.9
    clk_reg       87     0   13-13     332.3     330.4     328.2     4.1

    domain     registers       mean  core registers       core mean difference
    clk_port        2989      328.0            3011           335.4       -7.5
    clk_reg           86      330.4            2086           333.8       -3.4

Against run 09 the core mean fell from 393.4 to 336.6 ps and the latest core
sink from 424.5 to 387.6 ps, with no delay at the core root. The latest
sink is now a flop, ``control.resolver.fill_read[30]``, 51 ps after the
mean. The SRAMs, fed a level above the leaves, are the earliest sinks, so
the skew rose from 49.4 to 82.2 ps. The register root's nine delay buffers
left it 3.4 ps early at SS and 22.0 ps early at FF, and the shift legs,
which took no buffer on the estimate, 20.7 ps (port, SS) and 29.4 ps
(register, FF) early. The matching runs on estimated wires, which read the
long core trunk faster than extraction.

The hand-off views were built from the final database, and ``make
views-check`` read each back (7 of 7 steps pass): the
abstract's 874 pins lie where the pin file puts them, with the supply on
M9, and a router at a small top reached all of them; the netlist with its
constraints and SPEF gives the sign-off's slack at SS (func -71.2 and
+17.1 ps, shift +1,131.8 and +24.6 ps, setup and hold); and the timing
models meet every port budget at SS, TT and FF (``make port-budgets``).

Whole sign-off
--------------

``signoff run signoff/stream_engine.toml -j 10 --record`` ran whole on the
final database and GDS, in ``func`` and ``shift`` at SS, TT and FF, with the
configuration of commit 6a880a7, beside the own checks above. It took 4,437 s, and its verdict line is::

    SIGNOFF FAIL stream_engine (not signed off): 24 passed; failed: clocks;
    open: slack, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. With the stale row of run 09 removed,
``signoff run --only clocks`` on the same database passed 16 of 16 items in
2,840 s.

============ ======= ==============================================================
check        verdict what it found
============ ======= ==============================================================
lock, design pass
size, bench  pass    15 of 15 bench items (12 runs)
coverage     pass    96.98% lines, 95.16% branches
mutants      pass    28 of 30, and 19 of 20 in control logic
equiv        pass    the final netlist equals the synthesized one (with scan_en 0)
structure    pass
crossings    pass
gatesim      pass    24 of 24 items, the bench on the synthesized and the final netlist
rtl          pass    7 of 7
placement    pass
grid         pass
macros       pass
drc          pass    0 markers in judged rules on 113 of 561 windows (67,860 in the
                     17 rules that stock blocks break too, not judged)
lvs          pass    7 of 7 (metal and vias traced to the cells' pins; the kit has no
                     device-level deck)
corners      pass
parasitics   pass
exceptions   pass
constrained  pass
sdc          pass
clocks       fail    only the pending row of run 09, with nothing under it: the tree
                     check and every port's skew pass, divider_sync included; the
                     row and the divider_sync_budget row are removed
slack        open    setup -71.2 ps at SS in func (120 endpoints, -1.03 ns); hold
                     -6.4 ps at FF in func and shift (7 endpoints, the scan input of
                     control.resolver.writeback_address[17])
electrical   open    514 pins over the slew limit at SS, 1 to 2 over capacitance
power        pass    78.4 mW at TT, an estimate (SRAM power from Liberty only)
ir           pass    0.90% (6.3 mV), an estimate
routing      pass    6 of 6, no open, no short
goals        pass    5 of 5, the die at 53,364.1 um² against 53,400
============ ======= ==============================================================

The worst slack of each mode and corner::

    mode   corner  setup (ns)  hold (ns)
    func   SS      -0.071230    0.017138
    func   TT       0.245075    0.005135
    func   FF       0.318659   -0.006421
    shift  SS       1.131760    0.024627
    shift  TT       1.152207    0.005135
    shift  FF       1.164058   -0.006421

The setup misses are those of the ECO stage above. The hold misses are seven
endpoints behind one scan input, ``control.resolver.writeback_address[17]``,
where the global route's hold repair spent 1,563 buffers without moving the
slack. The 36 shift-mode crossing misses of run 09, from the port tree into
the core tree, are gone: with the test legs matched the port tree no longer
runs ahead in shift.

What was not checked
--------------------

The DRC deck ran on the 113 windows that sign-off draws, not on the whole
die. The SRAMs have only a typical timing view and Liberty power, so every
path through them, the power and the IR drop are estimates. The repair
changes merged after run 10 (port buffers, repair on scaled estimates with
margins, hold repair with delay cells) were judged on run 09's databases
through global routing only, and no routed database carries them yet.
