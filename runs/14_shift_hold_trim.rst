Run 14: shift hold against the shift constraints, and the crossing-mean trim
============================================================================

Run 14 built commit c8488ea from the synthesis of 9c1d708, whose inputs it
shares, through ``make final`` and ``make signoff`` at 8 threads (detailed
routing at 14). It was a trial of three changes against a second build of
main at 9c1d708, which had missed hold in ``shift`` at sign-off (-12.4 ps at
FF, -5.2 ps at TT, on link inputs) and the crossing-mean window at SS.

- Hold in ``shift`` is repaired against ``constraints/shift.sdc`` after the
  tree and after global routing, at SS, TT and FF in one session
  (``flow/shift_hold.tcl``), and ``func`` is reported at each corner in a
  session of its own (``flow/stage_timing.tcl``).
- The ECO stage trims the divided domains' crossing means on the extracted
  wires by threshold swaps (``flow/eco_trim.tcl``), and ends with both modes
  at all three corners, stopping on any miss.
- The matching buffers alternated between SLVT and LVT, so that the trim
  could move a mean either way.

Shift hold
----------

The shift session found the miss of the second build before any routing:

================================= ======== ======== ========
shift hold (ps)                   SS       TT       FF
================================= ======== ======== ========
after the tree, before its repair +2.9     -8.2     -13.8
after the tree, after it          +15.1    +18.3    +8.9
after global routing, before      +9.3     +7.2     +10.9
after global routing, after       +23.1    +15.7    +15.0
extracted, after the ECO          +30.8    +16.7    +8.5
================================= ======== ======== ========

The repair after the tree took 481 buffers and the one after global routing
44. After the tree it stopped at +8.9 ps at FF with RSZ-0064 on scan paths
whose launching flop drives the next flop's SI directly
(``g_link[2].engine.collector.packet_header[6]`` to ``[5]``), short of the
15 ps margin but met. Extracted, the worst hold in ``shift`` is +8.5 ps at
FF, ``g_link[0].engine.drain.token[3]`` to ``token[4]``. The stage timing
sessions read, in ps:

=========== ======= ======= ======= ======= ======= =======
stage       func                    shift
----------- ----------------------- -----------------------
            setup   hold TT hold FF setup   hold TT hold FF
=========== ======= ======= ======= ======= ======= =======
tree        +22.9   +22.0   +8.9    n/a     +18.3   +8.9
global rt.  +21.9   +23.0   +15.0   n/a     +15.7   +15.0
ECO         +8.8    +16.7   +8.5    +1084.4 +16.7   +8.5
=========== ======= ======= ======= ======= ======= =======

Setup is at SS. Extraction read +8.8 ps of setup in ``func`` with no swap
(+21.9 ps at global routing), so the ECO stage made no threshold swap for
setup.

Crossing means
--------------

The matching put the divided trees, estimated at SS, 4.1 ps (port) and
5.6 ps (register) after their targets, with the register root's nine BUFx4
buffers alternately SLVT and LVT. Extracted, the means against the core's
were, in ps:

====== ===== ====== ======== ======= ========
corner mode  port   register port    register
                    before   after the trim
====== ===== ====== ======== ======= ========
SS     func  +15.1  +35.0    +15.1   +20.5
SS     shift +18.2  +36.5    +18.2   +22.0
FF     func  +6.3   -2.9     +6.3    -6.5
FF     shift +8.4   -2.1     +8.4    -5.7
====== ===== ====== ======== ======= ========

Each swap between SLVT and LVT of a BUFx4 in the register chain moved that
domain's mean by 3.6 ps at SS and 0.85 ps at FF, a root driver by 3.7 and
1.0 ps, and a test-leg BUFx2 by 3.1 and 1.15 ps in ``shift``. The undone
trial swaps left every mean where it was. The trim chose the four LVT
buffers of the register chain back to SLVT, which it estimated at 22.0 ps
from the core's at worst, and the measurement after the swaps read 21.96 ps.
That is over the trim's 17 ps limit, so the committed flow stops here. The
run went on past it with ``CLOCK_TRIM_LIMIT=40``, set on the command line
for this trial only, to reach sign-off.

The LVT buffers widened the register domain's move from SS to FF to 37.9 ps
in ``func`` (run 13: 28.5 ps), since a swap moves SS four times as far as
FF. The matching therefore uses SLVT buffers again (3815771), and aims the
port domain 10 ps earlier (467a688), from this run, run 13 and the second
build. The register domain's mean landed 13.2 (run 13), 26.9 (second build)
and 35.0 ps (here) after the core's at SS, so with a move of 28 to 31 ps
from SS to FF its window has room for about 10 ps of the matching's error,
less than the runs spread over.

Sign-off
--------

``make signoff CLOCK_TRIM_LIMIT=40`` ran the whole sign-off on the final
database::

    SIGNOFF PASS stream_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 7 passed, failed: clock-tree-report

The command read setup +8.8 ps at SS and hold +8.5 ps at FF, +16.7 ps at TT
and +30.8 ps at SS in both modes, the figures of the ECO stage's own
sessions to 0.1 ps, with 161,788 cells, 21,603 um² of cell area and
78.2 mW. The clock-tree report failed only on the register domain's
crossing mean at SS (+20.5 ps in ``func``, +22.0 ps in ``shift``). The
``clk_core`` insertion was 332.2 ps at SS and 247.6 ps at FF, with a core
skew of 59.1 ps. The crossing report, the SLVT share, utilization (60.6% with the macros),
the scan check, the scan shift and the four-state run passed. The run was
not recorded (no ``--record``), so ``runs/signoff.csv`` stays run 13's.

Repeatability
-------------

Synthesis, the floorplan, the scan swap and the power grid gave the same
databases in two checkouts. Placement gave +12.8 ps and -16.6 ps as in run 13
and the second build, but 26 cells apart between checkout paths, since the
clock cells beside the clock pin were sorted by their handles' addresses.
Trees and matching repeated byte for byte three times on one input. The
repair after the tree did not: four runs of one input mirrored 68,430 to
68,433 cells, because ``optimize_mirroring`` orders equal-length nets by
address, and one of the flipped cells was the register root's delay buffer
``clk_reg_delay_6``. On a database read afresh the mirroring repeated in
six sessions. Commit 2cd6596 sorts the clock cells by name and mirrors in a
session of its own after the placement and after the repair. Built in two
checkouts at different paths, 2cd6596 wrote DEFs equal byte for byte
(``write_def`` of each saved database) at every step from placement through
the clock-tree stage: ``3_place``, ``4_1_cts_tree``, ``4_1_cts``,
``4_2_cts_func``, ``4_3_cts_shift`` and ``4_cts``. Both mirrored 68,483
cells after the tree, and both shift repairs took 179 buffers, which brought
shift hold from -10.3 ps at FF and -4.2 ps at TT to +15.0 ps at each.

The final SPEF leaves 238 drivers unannotated: 116 outputs of the tree's
dummy loads (``clkload*``), 119 SRAM read-data bits that nothing reads, and
three BUFx2 (``rebuffer5580``, ``rebuffer5600``, ``rebuffer5606``) that the
repair after the tree hung on scan nets and whose outputs drive nothing. None
is a routed signal net, and no timing path runs through them. The three dead
buffers are left in place.

Not run
-------

Global and detailed routing and the ECO stage were not run twice, so their
repeatability is not shown. The trees of 2cd6596, with the port's new aim,
have not been routed.
