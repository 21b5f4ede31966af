Run 06: SRAM pins on the routing tracks, and the first routed database
======================================================================

This run takes the frozen RTL (commit 63e3e7f) from the floorplan through
detailed routing with the stage scripts of commit 689f6cc, through the ECO,
fill and GDS with those of commit 94bc5a1, and through the views with those
of a05f87d. The sign-off ran with the configuration of 94bc5a1. Synthesis
was not repeated, since its inputs were unchanged since run 05.
Every stage ran at 8 threads, detailed routing at 12.

Why run 05 stopped
------------------

Run 05's detailed routing stopped in its first iteration with 31 DRT-0255
errors, all on the pins of three SRAMs (the resolver's context memory and the
buffers of links 0 and 3). Most were data pins, and one was a clock pin. The
macros' pins are 24 nm squares on M4 at the pin edge, and the router can reach
each one only along an M4 track or through a V4 from an M5 track. The floorplan
had put each macro's top on the core's north edge at y = 162.27 um, so the
macro origin lay at 78.270 um, and every pin centre was 30 nm off the M4 track
grid (offset 12 nm, pitch 48 nm). The earlier reading of that stop, that clock
nets held to M4 and above could not reach an SRAM clock pin, was wrong, and
clock nets are back on M4 to M7.

The floorplan now moves each macro down to the first position that puts its
pin centres on an M4 track (30 nm here) and along the row to the nearest
position that puts them on an M5 track. ``check_floorplan.py`` checks every
macro signal pin against both grids. On run 05's placed database it fails on
every macro (267 of 267 pins off on each 256x128 macro), and on run 06's it
passes.

Placement to global route
-------------------------

========================= =========== ========== ======== ========== ==============
stage                     setup WNS   TNS        hold     cells      time
========================= =========== ========== ======== ========== ==============
placement                 -13.5 ps    -0.32 ns   -16.5 ps 141,501    611 s
clock tree and matching   n/a         n/a        n/a      n/a        83 s + 631 s
repair after the tree     -25.9 ps    -0.75 ns   +5.8 ps  154,685    1,696 s
global route              -39.8 ps    -5.19 ns   +2.5 ps  155,860    3,219 s
========================= =========== ========== ======== ========== ==============

The tree matching put four buffers at the core root, two at the port root and
twelve at the register root, and measured crossing means of 525.8 ps (core),
539.8 ps (port) and 523.3 ps (register) at SS with placement parasitics.
Repair after the tree buffered ``scan_en`` (833 buffers) and added 7,586 hold
buffers, against 4,211 in run 05. Global routing finished without overflow at
59% utilization with the macros. Its congestion map is ``06_congestion.png``,
and the design after global routing is ``06_grt.png``.

Detailed routing
----------------

Detailed routing on M2 to M7 took 78 minutes at 12 threads and ended with no
violation after its eighth pass (49,363 violations after the first, 7,336
after the second). It has 1,224,522 um of wire and 1,734,163 vias, and
``check_antennas`` finds nothing, since the kit's technology LEF has no
antenna rules. Peak memory was 24.6 GB.

ECO and fill
------------

The ECO stage extracted the routed wires with the platform's extraction rules.
The extracted timing is much worse than the global route's estimate::

    worst slack max -89.2
    worst slack min 0.7
    tns max -29346.4

The first ``repair_timing`` move then stopped the stage with RSZ-0074 (no tree
from the global route for net ``_048435_``, one pin of ten found). A separate
session on the same database with the SPEF read and no incremental global
route crashed in the same move, buffer removal, while it estimated slews from
the global route, and with buffer removal skipped it crashed in the first
resize, in the global router's callback for the changed instance. The stage now repairs only with ``ECO_REPAIR=1``, so this
run's final database carries the routed timing unrepaired. Fill added 660,712
filler cells, and the GDS merge took 35 s.

The worst setup path runs inside the core domain, from an OUT unit's state
register to its slot sequence register. About 67 ps of it is clock skew, since
the launching leaf is reached at 535.5 ps and the capturing one at 468.4 ps::

      7.9    7.9 ^ clk_core (in)
     27.1   60.9 ^ clk_core_delay_0/Y (BUFx4_ASAP7_75t_L)
     ...    three more matching buffers
     44.7  156.6 ^ clk_core_delay_3/Y (BUFx4_ASAP7_75t_L)
     61.3  280.7 ^ clkbuf_0_clk_core_root/Y (BUFx12_ASAP7_75t_L)
     ...    five more levels
     53.2  534.1 ^ clkbuf_leaf_108_clk_core_root/Y (BUFx12_ASAP7_75t_L)
     66.6  602.0 v control.scheduler.g_units[3].out_unit.main[3]$_SDFFE_PP0P_/QN
      ...
      0.0 1784.0 ^ control.scheduler.g_units[3].out_unit.slot_seq[7]$_DFFE_PP_/D
    1718.4  capture clock at the register, -38.0 uncertainty, -23.7 setup
     -89.2   slack (VIOLATED)

The trunk from the pin to the first BUFx12 takes 281 ps before the tree
fans out: four matching BUFx4 for the late port tree and an unbuffered wire
of about 63 ps from the last of them to the root buffer in the middle of the
core.

Whole sign-off
--------------

``signoff run signoff/stream_engine.toml -j 6 --record`` ran whole on the final
database and GDS, in ``func`` and ``shift`` at SS, TT and FF, with the
configuration of commit b4de2ac, and took 11,821 s (3 h 17 min). Its verdict
line is::

    SIGNOFF FAIL stream_engine (not signed off): 19 passed; failed: ir, record;
    open: gatesim, rtl, routing, drc, lvs, slack, clocks, electrical

``ir`` and ``record`` fail only on pending rows with nothing under them, since
both now pass. The run wrote ``runs/signoff.csv``. An earlier run on the same
database with the configuration of 94bc5a1 was stopped after two hours.

============ ======= ==============================================================
check        verdict what it found
============ ======= ==============================================================
lock, design pass
size, bench  pass    14 of 14 bench items
coverage     pass
mutants      pass    27 of 30, and 16 of 20 in control logic
equiv        pass    the final netlist equals the synthesized one
structure    pass    42 constant AXI outputs listed
crossings    pass
grid         pass
placement    pass
macros       pass
power        pass    74.1 mW at TT, an estimate (SRAM power from Liberty only)
ir           pass    0.894% on VDD, 0.837% on VSS (at most 3%)
corners      pass
parasitics   pass
exceptions   pass
constrained  pass
sdc          pass
goals        pass
gatesim      open    every test fails from the third random start at 0.625 ns
rtl          open    2,562 of 20,942 registers unproved
routing      open    56,611 rule violations on the database (Min Area 34,137 on M2,
                     Corner Spacing 12,618 on M3 and more); no open, no short
drc          open    39,222 markers in six rules on 113 of 561 windows; 28 shapes
                     missing from the GDS
lvs          open    the same 28 shapes; nothing else
electrical   open    515 pins over the slew limit at SS, one over capacitance
slack        open    setup -89.2 ps at SS; hold -2.1 and -4.8 ps in func, down to
                     -33.4 ps in shift
clocks       open    the three divider flops are clocked from the pin with no tree
                     (port skew 494.5 ps at SS on ``divider_sync``), and one clock
                     pin has 62.3 ps of slew at TT against 60 ps
============ ======= ==============================================================

The own checks ran with ``make signoff`` on the same database: the crossing
report passed at SS and FF (worst pair skew 46.2 and 41.8 ps, no untimed
endpoint), as did the SLVT share (0%), the utilization report (58.4% with the
macros), ``scan-check`` and ``scan-shift``. The clock-tree report failed on
insertion only, and ``make fourstate`` failed on the final netlist, whose
``scan_out`` is unknown after reset on 14 of 16 chains.

Causes
------

The routing, DRC and LVS misses have one cause. The ECO stage ran
``extract_parasitics`` in the session that then saved ``6_1_eco.odb``, and
extraction rewrites every net's wires into plain paths, dropping the router's
min-area patches. The routed database's DEF has 260,511 ``RECT`` patches and
the final DEF none. Without them a V1 has exactly 5 nm of M2 end cap, which
the deck's V1.M2.EN.2 rejects, and short M2 and M3 pieces break Min Area and
corner spacing. The 3 nm end segments that the rewrite leaves are the 28 M2
shapes that the GDS merge dropped. The routing check's own note says the
same: no wire has a patch. On four windows, the flow's deck finds none of
these markers on a GDS streamed from the routed database with the same fill.

The gate-level failures come from the testbench, not the netlist. The memory
model's event output had no initial value, so a run from random values saw
an event at the first clock edge. With that output starting low, the
synthesized netlist of run 07 passes 11 of the 12 gatesim items (the twelfth
needs a final database that did not exist yet).

The slew misses come mostly from one TIELO cell that drives the buffers of
all 42 constant AXI outputs along the south edge (1.13 ns). The shift-mode
hold misses are paths from the register and port trees into the core tree,
which lose the divider's clock-to-output delay when the test muxes pass the
pin clock. The clock-tree misses are the dividers, which are clocked from the
pin by design, and their ``divider_sync`` input is budgeted from the core
tree's mean arrival.

ECO and fill again, with extraction apart
-----------------------------------------

The ECO and final stages of commit 70804d4, which extract in a session of
their own, ran again on run 06's routed database with ``ECO_REPAIR=0`` at 4
threads (call it run 06b), followed by the GDS merge and
``signoff run --only drc,lvs`` with the configuration of b4de2ac. The saved
ECO database is byte for byte as large as the routed one, and the final DEF
has all 260,511 patches. Timing in the ECO log is unchanged (setup -89.2 ps,
hold +0.7 ps).

====================== ================= =================
item                   run 06            run 06b
====================== ================= =================
routing rule checks    56,611            0
V1.M2.EN.2             35,105            0
M3.S.6                 3,550             0
M2.S.6                 545               0
V1.S.3                 18                0
M2.S.2, M4.S.2         2 each            0
GDS shapes missing     28                0
LVS opens, shorts,     pass              pass (0 of 157,046 nets open,
ports, wells                             0 of 876 ports unlabelled)
====================== ================= =================

Both checks ran on the same 113 of 561 windows as in run 06 and failed only
on their pending rows, which nothing failed under any more; those rows are
gone now. The stock markers that sign-off counts but does not judge moved:
M4.S.5 rose from 650 to 2,699 and M5.S.5 from 42 to 148, while M4.S.3 and
M4.S.4 fell from 729 and 571 to 26 and 14. The DRC took 2,958 s and LVS
601 s. ``signoff run --only routing`` on the same database then found 0 rule
violations (56,611 on run 06), no open and no short, in 1,664 s, and failed
only on its pending row, which is gone now.
