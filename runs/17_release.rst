Run 17: release 1.1
===================

Run 17 is the release run of commit e8e134a, release 1.1. It ran in a
fresh clone of that commit with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` once, and, once its hand-off views stood,
``signoff run signoff/stream_engine.toml --release -j 7 --out
build/signoff/release`` on the same results. The release run started while
``make signoff``'s own ``signoff run`` was in its last timing audits, and
ended after it, so its record check read the ``runs/signoff.csv`` that
``--record`` had written in that checkout. Every stage ran at 8 threads
and detailed routing at 14. The RTL and bench are main's at that commit; the
bench cases for review findings P2 and C2 came after it.

The matching
------------

Runs 15 and 16 stopped at the trim for three reasons, each measured there:
the matching's 16 ps allowance for the estimate's error had been measured
before the clock-trunk rule, the port tree arrived after the core's mean by
itself, and the register domain moved 28 to 33 ps earlier against the core
from SS to FF. Commits 66e44ec and e8e134a changed the matching
(``flow/cts_match.tcl``) at each cause:

- One SLVT buffer between the core mux and the core root driver, sized to
  bring the port domain nearest its target among the sizes that move the
  core's crossing mean by no more than 15 ps. A BUFx3 was chosen: it moved
  the core's crossing mean by 13.1 ps.
- At the register root, a BUFx16f beside the mux and two pairs of BUFx16f,
  one 80 um east of the mux and one beside it, so that four of its five
  buffers drive 80 um of wire. The last was sized to BUFx4 and no BUFx4
  chain followed.
- Targets from run 16's extracted errors: the port domain at the core's
  estimated mean, the register domain 5 ps before it.

Estimated crossing means against the core's on the database after the
matching (``make clock-tree-report`` on ``4_1_cts.odb``, placement
estimate), with run 15's database (the same trees before the change) for
comparison, in ps:

====== ===== ============ ============ ============ ============
corner mode  port, run 15 port, now    register,    register,
                                       run 15       now
====== ===== ============ ============ ============ ============
SS     func  +14.5        +1.9         +27.5        -1.6
SS     shift +17.3        +4.6         +30.5        +1.2
FF     func  +8.3         +0.4         -3.5         -6.7
FF     shift +10.1        +2.2         -1.6         -4.9
====== ===== ============ ============ ============ ============

The register domain's move from SS to FF fell from 31.0 to 5.1 ps in
``func``, and the port domain's from 6.2 to 1.5 ps. The core's latest sink
is estimated at 340.9 ps at SS.

The release run's matching repeated the trial's above to the last figure
(the same buffers, sizes and crossing means in its log), and the DEF of its
``4_1_cts.odb`` equals the trial's byte for byte. The trial ran in another
checkout from a copy of run 16's tree database (run 15's trees), while run
17 built its placement and trees afresh, so run 17 repeated run 15 up to
the tree and the trial's matching after it.

Flow
----

Setup and hold are the stage timing sessions' in ``func``, one corner to a
session (estimated wires before routing, ``6_1_eco.spef`` after it):

========================= =========== ======== ======== ========== =======
stage                     setup SS    hold TT  hold FF  cells      time
========================= =========== ======== ======== ========== =======
synthesis                 n/a         n/a      n/a      143,215    281 s
placement and stitch      n/a         n/a      n/a      148,822    339 + 88 s
clock tree and matching   n/a         n/a      n/a      149,959    50 + 494 s
tree, after its repairs   +22.8 ps    +20.6 ps +10.3 ps 160,243    748 + 135 s
global route, after       +23.1 ps    +22.2 ps +15.0 ps 161,661    1,842 + 146 s
its repairs
detailed route            n/a         n/a      n/a      161,661    2,371 s
extracted, after the ECO  +0.6 ps     +17.1 ps +7.8 ps  161,661    902 s
========================= =========== ======== ======== ========== =======

TNS was 0 at every stage shown. ``shift`` hold after the tree read -1.4 ps
at TT and -9.2 ps at FF before its repair (200 hold buffers) and +21.2 and
+15.0 ps after it; after global routing +16.8 and +5.7 ps before its repair
(20 buffers) and +22.2 and +15.0 ps after it; on the extracted wires after
the ECO +17.1 ps at TT and +7.9 ps at FF. Before its repairs global routing
read -26.2 ps of setup and -12.1 ps of hold (run 16: -33.4 ps of setup).
Detailed routing ended with no violation. The extracted setup slack at SS,
+0.6 ps, is 22.5 ps below global routing's: the ECO stage made no threshold
swap, since no endpoint missed. That margin is thin, and the release rests
on it. Global routing took 1,842 s against run 15's 1,609 s because a CI
rehearsal ran beside it.

Clock trees
-----------

``make clock-tree-report`` on the final database with the extracted wires,
one corner to a session, in ps:

====== ===== ========== ======== ======== ======== ============ ============
corner mode  domain     latest   mean     skew     crossing     core mean
                                                   mean against at its
                                                   the core's   crossings
====== ===== ========== ======== ======== ======== ============ ============
SS     func  clk_core   342.3    311.6    58.0     n/a          n/a
SS     func  clk_port   326.1    300.4    52.6     -3.8         304.2
SS     func  clk_reg    314.8    312.7    3.5      +0.1         312.6
SS     shift clk_core   341.0    310.3    58.0     n/a          n/a
SS     shift clk_port   328.3    302.6    52.6     -0.3         302.9
SS     shift clk_reg    316.8    314.7    3.5      +3.4         311.3
FF     func  clk_core   258.4    227.6    57.8     n/a          n/a
FF     func  clk_port   243.4    216.9    46.8     -4.1         221.1
FF     func  clk_reg    225.1    223.2    3.2      -5.1         228.4
FF     shift clk_core   257.3    226.5    57.8     n/a          n/a
FF     shift clk_port   244.5    218.0    46.8     -1.9         220.0
FF     shift clk_reg    226.1    224.2    3.2      -3.0         227.3
====== ===== ========== ======== ======== ======== ============ ============

Every crossing mean lies within 5.1 ps of the core's, against 20 ps, and
the register domain moved 5.2 ps from SS to FF in ``func`` and 6.4 ps in
``shift`` (runs 15 and 16: 29.0 and 33.4 ps). The core's latest sink is
342.3 ps at SS, 7.7 ps inside its 350 ps limit, and the divided trees stay
far inside 420 ps. Against the estimate on ``4_1_cts.odb`` the port domain
came out 5.7 ps earlier at SS in ``func`` and 4.5 ps earlier at FF, where
run 16 had found it 7.0 and 7.4 ps later; the register domain came out
1.7 ps later at SS and 1.6 ps later at FF. So the port domain's error is not
one sign from tree to tree, and the window held it on both sides.

ECO stage
---------

The ECO stage's setup and hold check on the extracted wires found no
endpoint to repair, so it made no threshold swap. Its crossing trim
measured the means before any change, at SS and FF in both modes, and left
them, since every one was within its 12 ps aim::

    ECO: clk_port crossing means within 4.1 ps of the core's, aim 12.0 ps: no swap
    ECO: clk_reg crossing means within 5.2 ps of the core's, aim 12.0 ps: no swap

Its measured moves in ``func`` show what the trim had in hand: a swap to
LVT of one of the register root's chain buffers would have moved that
domain by 3.6 to 6.0 ps at SS and 1.1 to 2.3 ps at FF, and of the port
root driver by 3.8 and 1.2 ps (``6_1_eco_trim_before_slow.txt`` and
``_fast.txt``).

Crossings
---------

``make crossing-report`` on the final database, worst figures over the
crossing pairs of each direction, in ps:

====================== ======= ========= ============ =========== ==========
direction              pairs   untimed   worst setup  worst hold  worst skew
====================== ======= ========= ============ =========== ==========
SS, core to port       14,737  0         403.6        103.1       -34.1
SS, port to core       11,529  0         150.4        52.2        +35.5
SS, core to register   70      0         636.5        109.6       -22.3
SS, register to core   2,100   0         260.3        92.8        +16.7
FF, core to port       14,737  0         758.4        43.2        -38.4
FF, port to core       11,529  0         655.7        7.8         +39.6
FF, core to register   70      0         829.5        58.8        -27.3
FF, register to core   2,100   0         690.8        23.7        +21.1
====================== ======= ========= ============ =========== ==========

Every pair lies within 39.6 ps of skew against 80 ps.

Pictures
--------

``17_final.png`` is the final database, ``17_grt.png`` the design after
global routing and ``17_congestion.png`` its congestion map.

Hold buffers
------------

``make hold-buffers`` on the final database (``scripts/hold_buffers.tcl``,
commit after the release) counts the ``hold*`` cells, the only name that
``repair_timing -hold`` gives, by the repair that placed them (the stage
after which each first appears; every one of them stayed to the final
database) and by the endpoints in its fanout: a buffer takes the class of
more than half of its endpoints, and is ``mixed`` otherwise. Power is the
sign-off's own figure for each instance at TT (``power/instances.tsv`` of
``make signoff``'s run). Every hold buffer is an HB4xp67 in LVT:

============================= ======== ======== ========= ======= ======= ========
class                         after    after    after     after   cells   power at
                              the tree the tree global    global  um²     TT, share
                              (func)   (shift)  route     route
                                                (func)    (shift)
============================= ======== ======== ========= ======= ======= ========
scan data (SI)                7,194    13       366       2       773.1   0.069%
crossing, core to port        644      0        87        0       74.6    0.013%
crossing, port to core        253      0        37        0       29.6    0.006%
crossing, core to register    2        0        0         0       0.2     0.000%
crossing, register to core    13       0        0         0       1.3     0.000%
SRAM inputs                   171      0        23        0       19.8    0.010%
input ports                   487      184      0         18      70.3    0.038%
output ports                  0        0        0         0       0       0
other flop to flop            192      2        34        0       23.3    0.005%
mixed                         583      1        15        0       61.1    0.029%
total                         9,539    200      562       20      1,053.4 0.170%
============================= ======== ======== ========= ======= ======= ========

The ECO stage placed none. The 10,321 hold buffers take 4.9% of the
standard-cell area (1,053.4 of 21,604.8 um²) and 0.133 mW, 0.17% of the
block's 78.1 mW at TT. Three quarters of them (7,575) serve scan-data
inputs, which the repair after the tree times with ``scan_en`` free: a flop's
QN runs straight to the next flop's SI, and the 10 ps hold uncertainty and
the 15 ps margin then need a delay cell on most links. The crossings take
1,036 and the input ports 689, of which 202 come from the ``shift``
repairs, where the functional inputs are referenced to ``scan_clk``'s mean
over all three trees. Most ``mixed`` buffers sit where a flop's output
feeds one functional endpoint and the next flop's SI. These counts are the
input to later work on area and power; no flow setting was changed for
them.

Own checks
----------

``make signoff`` ran its eight own steps on the final database, and all
passed::

    signoff: 8 passed, failed: none

The crossing report and the clock-tree report passed at both corners, in
both modes for the latter; the SLVT share is 1.2% of the cells (1,886); the
utilization is 60.6% with the macros; ``make scan-check`` passed on the
stitched and the final database (16 chains joined from ``scan_in`` to
``scan_out`` through the buffers after each ``scan_out`` gate, flop for flop
as the chains report gives them); the scan shift and the four-state run
passed on the final netlist.

After the run, ``make views-check`` read the hand-off views back (7 of 7
steps passed), and the timing models meet every port budget at SS, TT and
FF: at SS the fabric's worst setup is 377.6 ps against 587 ps, the links'
367.4 ps against 1,425 ps and the register port's 266.0 ps against 2,600 ps.
``make scan-check-broken`` on the release's stitched and final databases
failed each of its seven cases with its own message, among them a chain cut
in the final database (``FAIL every scan flop in exactly one chain``).

Sign-off
--------

``make signoff``'s ``signoff run``::

    SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run::

    SIGNOFF PASS stream_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run the lock check passed 2 of 2 items and the record check
18 of 18; every other group passed as in ``make signoff``'s run, among
them ``slack`` 36 of 36, ``clocks`` 16 of 16, ``drc`` 3 of 3 on 113 of
561 windows, ``lvs`` 7 of 7, ``routing`` 6 of 6 and ``ir`` 2 of 2.
Figures that ``--record`` wrote (``runs/signoff.csv``): cell area
21,604.8 um², setup slack +0.6 ps, hold slack +7.8 ps, power 78.1 mW,
143,215 synthesized cells, 86,286 timed endpoints, 1.292 m of wire.
