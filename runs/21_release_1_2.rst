Run 21: release 1.2
===================

Run 21 is the release run of commit 26541a1, which holds every fix of
review rows K1 to K12. It ran in a fresh clone of that commit with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record``. Every stage ran at 8
threads and detailed routing at 14, beside testbench and document work on
up to 6 further cores. The sign-off steps were to be started again with
``SIGNOFF_CORES=11`` in the same checkout once the hand-off views stood,
every stage being up to date, so that the sign-off command had 11 cores.

The floorplan
-------------

Synthesis gave 149,848 cells and 18,330.1 um² of cell area, as in run 19.
The frozen outline therefore starts at 54.3% against 52%, which the
``utilization`` row of ``signoff/pending`` lists, and the floorplan went on
with the miss shown as open::

    outline: OPEN the frozen outline gives 54.3% utilization, more than a point from 52%, listed in signoff/pending as utilization
    outline: frozen at 593 rows, 320.220 x 160.110 um, 54.3% utilization

Flow
----

Setup and hold are the stage timing sessions' in ``func``, one corner to a
session (estimated wires before routing, extracted wires after it):

========================= =========== ======== ======== ========== ===========
stage                     setup SS    hold TT  hold FF  cells      time
========================= =========== ======== ======== ========== ===========
synthesis                 n/a         n/a      n/a      149,848    546 s
placement and stitch      n/a         n/a      n/a      156,260    802 + 221 s
clock tree and matching   n/a         n/a      n/a      157,436    114 + 994 s
tree, after its repairs   +23.6 ps    +19.5 ps +9.4 ps  168,029    1,871 + 289 s
global route, after       +29.8 ps    +21.4 ps +15.0 ps 169,033    3,342 + 284 s
its repairs
detailed route            n/a         n/a      n/a      169,033    4,828 s
extracted, after the ECO  +9.9 ps     +17.2 ps +9.0 ps  169,033    2,957 s
========================= =========== ======== ======== ========== ===========

Each stage up to global routing gave run 20's figures, so the widened band
of run 20 changed nothing but the floorplan's verdict. The cell area was
20,925.2 um² after placement, 22,607.0 um² after the tree and 22,735.5 um²
after global routing (release 1.1: 21,604.8 um² after routing). Global
routing had no overflow. ``shift`` hold after the tree read +3.6 ps at FF
before its repair (103 cells) and +14.9 ps after it.

Detailed routing took 4,828 s against release 1.1's 2,371 s: its first pass
left 60,710 violations (the cells start 1.8 points denser), and the passes
after it 9,018, then 203, 4 and none. The ECO stage's check on the extracted
wires read +9.9 ps of setup and +7.9 ps of hold before any change and found
no endpoint to repair, so it made no threshold swap. Its reports, one
corner to a session, give ``shift`` hold +9.1 ps at TT and +5.9 ps at FF.
The stage took 2,957 s, 1,631 s of it measuring the crossing means at SS
and FF beside each other::

    ECO: 0 threshold swaps on the routed database, 170149 routed nets kept their wires

Its crossing trim measured the extracted crossing means before any change
(``6_1_eco_trim_before_slow.txt`` and ``_fast.txt``), in ps from the
core's:

====== ===== ======== ========
corner mode  port     register
====== ===== ======== ========
SS     func  13.0     8.0
SS     shift 14.9     10.5
FF     func  13.9     6.7
FF     shift 14.9     8.1
====== ===== ======== ========

Every mean is inside the 20 ps limit. The register domain lies within the
trim's 12 ps aim, and the port domain is up to 2.9 ps past it, where no
threshold swap of its root buffers brings it nearer, so the trim left both::

    ECO: clk_port crossing means up to 14.9 ps from the core's; 0 swaps bring them to 14.9 ps (estimate)
    ECO: clk_reg crossing means within 10.5 ps of the core's, aim 12.0 ps: no swap

In release 1.1 every mean was within 5.1 ps.

Pictures
--------

``21_final.png`` is the final database, ``21_grt.png`` the design after
global routing and ``21_congestion.png`` its congestion map, whose red
columns are the macros.

Not done
--------

When this record was written the hand-off views were being written (the
timing models at SS, TT and FF stood, the constraints were in progress) and
the sign-off step had not started, so run 21 has no sign-off verdict, DRC,
LVS, IR drop or power yet, and ``signoff run --release`` has not been run
on it. The run was then stopped during the views. Its build folder keeps
every stage's database up to the final one, and ``make signoff`` in the
same checkout goes on from the views.
