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

The first sign-off
------------------

The views and the sign-off step were then run in the same checkout, moved
to commit 5486853: that commit is 26541a1 with the bench cases that catch
two of the mutants and documents, and no input of any stage changed, so
every stage stood and only the views and the sign-off ran, with
``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record``. The sign-off
command passed every group that it reached before its timing but two::

    FAIL  rtl          5 of 6 items passed, 2847 s
            fail registers: 308 of 22917 registers' next states differ from the RTL: g_link[0].engine.sender.stored_header[0][59], g_link[0].engine.sender.stored_header[0][60], g_link[0].engine.sender.stored_header[0][61], g_link[0].engine.sender.stored_header[0][62], g_link[0].engine.sender.stored_header[0][63] and 303 more
    FAIL  slack        35 of 36 items passed, 5783 s
            fail hold/shift/FF: -0.003451 ns (at least 0), reg_wdata[29] to control.registers.request_data[29]$_DFFE_PP_/D; 19 of 45651 endpoints miss, by 0.03115 ns in all

Its ``mutants`` group found two survivors, those that the README argues
(``rtl/staging_fifo.sv:50``, ``rtl/clock_mux.sv:12``); on 26541a1, whose
bench lacks the two cases, it had found four. The run was stopped before
its last groups, because the final stage below had rewritten the final
database under it, so it gave no verdict line.

Flop names of the transmit sender's stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 308 registers are every sender's ``stored_header[0]`` bits 59 to 95
and the link skids' data that they feed, on all four links. Synthesis had
mapped each two-store array of the sender (``stored_header[2]`` of 96 bits,
``stored_data[2]``, ``stored_start_entries[2]``) to a memory, narrowed the
header store to the bits that are read, [58:0], and widened the two stores
into one word of 118 bits, whose flops are named by the word's bit
(``mem.json`` of the synthesis: width 118, and write data bit j is
``command_header`` bit j mod 59). So the flop ``stored_header[0][59]``
holds bit 0 of store 1, and the check paired it by name with the RTL's
``stored_header[0][59]``, an unread bit of store 0. The netlist was right,
as the bench on both netlists (24 of 24) had shown; its names were not.

Commit dfe2de8 gives these flops the RTL's names in the final stage:
``scripts/memory_names.py`` reads synthesis's memories, takes each one-word
memory whose write data repeats as an array widened by that factor, stops
unless word bit j is written from bit j mod w of one net of the memory's
scope, and lists the flops that the synthesized netlist holds; the final
stage renames them and changes nothing else::

    memory_names: 208 flops of widened memories to rename (52 word bits have no flop); 208 of them in the scan chains
    final: 208 flops of widened memories take the RTL's names

The scan chains report takes the same names for the checks of the final
database, and the own steps read the extraction of the final database.
``make check-memory-names`` (in CI) runs the script on a small memory and
stops on one whose write data is reversed. The sign-off command's ``equiv``
(6 of 6) and ``rtl`` (7 of 7, 48 of 69,103 points resting on random cycles)
passed on the renamed final database, each with ``--only`` and its own
``--out``.

Hold of the register inputs in ``shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 19 missing endpoints are register-port inputs (``reg_wdata``) into
``control.registers.request_data`` in ``shift`` at FF. The ECO stage's own
report gave that path +5.9 ps, with the same wires and cells. The two
differ in the register that the constraints' ``at_mean_arrival`` takes as
the reference of the input delays: the stage's session reads the
constraints before the SPEF, so the mean of ``scan_clk`` is measured
without wires and the chosen register's clock arrives at 214.5 ps at FF;
the sign-off command chooses it with the wires annotated, and its register
arrives at 205.2 ps. The launch is therefore 9.3 ps earlier in the sign-off,
against a capture on the register tree at 250.0 ps. The stage's timing
script run again on the ECO database with the constraints read after the
SPEF (an uncommitted copy) gave the sign-off's figure and reference::

    6_1_eco shift fast: setup 1135.8 ps, hold -3.5 ps
                    13.6    1.8  205.2 ^ g_link[1].engine.drain.beat_queue.storage[3][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Every session of the flow that repairs or reports timing reads the
constraints before its wires, so every repair so far aimed at references
chosen without wires; in release 1.1 the margins covered the difference.
The ECO stage's threshold swaps cannot add delay to these paths, whose
cells are LVT already, so run 21 cannot meet this hold without new cells.

The second sign-off
-------------------

With the checkout at dfe2de8, the final stage (125 s) renamed the 208 flops
and every view was written again (``make -j3 views``, about 22 minutes),
then ``make signoff SIGNOFF_CORES=9 SIGNOFF_FLAGS=--record`` ran. Its
groups, in the order they ended::

    PASS  lock 2 of 2, size 2 of 2, design 14 of 14, bench 15 of 15, structure 7 of 7
    PASS  coverage 8 of 8, placement 4 of 4, equiv 6 of 6, mutants 2 of 2, grid 7 of 7
    PASS  lvs 7 of 7, gatesim 24 of 24, drc 3 of 3, rtl 7 of 7, crossings 4 of 4
    PASS  electrical 13 of 13, parasitics 3 of 3, corners 11 of 11, power 3 of 3
    PASS  macros 15 of 15, ir 2 of 2
    FAIL  slack        35 of 36 items passed, 5372 s
            fail hold/shift/FF: -0.003451 ns (at least 0), reg_wdata[29] to control.registers.request_data[29]$_DFFE_PP_/D; 19 of 45651 endpoints miss, by 0.03115 ns in all

The run was stopped at 2 h 45 min, before the groups ``routing``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``,
``faults`` and ``record`` had ended, so it gave no verdict line and wrote
no ``runs/signoff.csv``; with ``slack`` failed its verdict could not have
been a pass. ``mutants`` left the two argued survivors. The worst slack of each timing
session of the sign-off (first path of its reports, in ns): hold +0.031,
+0.017 and +0.009 in ``func`` at SS, TT and FF, and +0.025, +0.008 and
-0.0035 in ``shift``.

The own steps: the crossing report passed at both corners with no untimed
endpoint; the clock-tree report passed in both modes at both corners
(``clk_core`` 326.8 ps latest and 38.0 ps skew at SS, ``clk_port`` 335.3 and
50.3 ps, ``clk_reg`` 325.3 and 3.2 ps; at FF 236.9, 246.7 and 234.0 ps);
the crossing means against the core tree were those of the ECO stage's trim
(port 13.0 and register 8.0 ps at SS, 13.9 and 6.7 ps at FF in ``func``;
14.9 and 10.5 ps at SS in ``shift``); the SLVT share is 1.2% (1,992
cells); ``make scan-check`` passed on the stitched and the final database
(the final one against the renamed chains report), the scan shift passed
all 16 chains (13 of 1,471 or 1,472 flops in ``clk_core``, 2 of 1,568 in
``clk_port``, 1 of 85 in ``clk_reg``) and the four-state run passed. The
utilization step failed as listed: ``FAIL starting utilization 54.3%,
target 52% within 1 point``. ``make scan-check-broken`` at dfe2de8 failed
each case with its own message on the stitched and the renamed final
database.

