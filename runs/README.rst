Runs
====

Each run that decided something has a record here. Timing is at the slow
corner (SS) for setup and the fast corner (FF) for hold, with ideal clocks
before the clock tree and propagated clocks after it. Run 05 uses the stage
scripts of commit 8decbac, and the routing stage of 85d285c, on run 04's
RTL, run 06 those of commits 689f6cc to a05f87d on the same RTL, and run 07
those of commits 0282f71 to e052387 on the RTL of 235b80b, run 08 those of
commits e7055f8 to c081f3f and run 09 those of commit 6951478, both on the
RTL of bb5b7e5, and run 10 those of commits 70ae84f to 6a880a7 on the RTL of
fe4e2b1, with clock trees chosen by the trials of ``10_clock_trees.rst``;
runs 11 and 12 use the stage scripts of commits 392c30a and d9ce750 on the
RTL of fe4e2b1, and run 12 is release 1.0. Run 17 is release 1.1, commit
e8e134a. Run 18 built that commit again from an empty build folder, and
every stage gave run 17's result (``18_repeat.rst``), so it has no rows of
its own. Runs 19 and 20 are the fixed RTL of release 1.2, commit 795ccc9; run
20 has the floorplan's utilization band widened by hand. Run 21 is the
release run of commit 26541a1, the same RTL and flow with the floorplan's
listed miss. Run 23 is the release run of commit fd28bc8, whose flow reads
the constraints on the wires and whose OUT unit stores less; its ECO stage
ran again at 40a624e with the clock-pin buffer, and it is release 1.2. Run 24
is the layout of commit aad4781, whose link units keep a doorbell across
their TRB fetch; its ECO stage ran again at 9f90692 with the core root
chain in the trim. Run 25 built commit 3c43249, which has run 24's RTL
and flow, from an empty build folder, and every stage gave run 24's
figures, so it has only the row of its sign-off; it is release 1.3
(``25_doorbell_fix_repeat.rst``). The DRC
column counts the detailed router's violations; the sign-off deck's markers
are in the record.

=== ======== ========== ========= ========= ======== ========= ===== ============ ========================
run commit   stage      WNS (ps)  TNS (ns)  hold     overflow  DRC   cell area    record
=== ======== ========== ========= ========= ======== ========= ===== ============ ========================
01  before   placement  -72.5     -0.25     -14.7    n/a       n/a   22,553.7 um² ``01_trial_placement.rst``
    46a9bda
02  36a7269  placement  -62.5     -9.26     -16.6    n/a       n/a   19,730.0 um² ``02_reset_copy.rst``
03  e7d0a8e  placement  -44.6     -7.66     -16.5    n/a       n/a   18,967.4 um² ``03_depth3.rst``
04  63e3e7f  placement  -42.0     -2.32     -16.6    n/a       n/a   18,929.4 um² ``04_reset_copies.rst``
05  63e3e7f  clock tree -21.5     -0.56     +6.0     n/a       n/a   20,413.4 um² ``05_first_full_pass.rst``
05  63e3e7f  global     -38.1     -2.22     +9.7     none      n/a   see record   ``05_first_full_pass.rst``
             route
05  63e3e7f  detailed   n/a       n/a       n/a      n/a       n/a   n/a          stopped on DRT-0255 in the
             route                                                                  first iteration
06  63e3e7f  global     -39.8     -5.19     +2.5     none      n/a   see record   ``06_routed.rst``
             route
06  63e3e7f  detailed   -89.2     -29.3     +0.7     n/a       0     20,464.2 um² ``06_routed.rst``
             route                                                                  (extracted)
07  235b80b  placement  -43.2     -0.12     -16.6    n/a       n/a   see record   ``07_second_pass.rst``
07  235b80b  clock tree -28.4     -0.92     +2.1     n/a       n/a   20,663.6 um² ``07_second_pass.rst``
07  235b80b  global     -40.5     -1.66     -4.8     none      n/a   20,762.2 um² ``07_second_pass.rst``
             route
08  bb5b7e5  placement  -1.9      -0.01     -16.5    n/a       n/a   see record   ``08_slvt_trees.rst``
08  bb5b7e5  clock tree +0.3      0         +5.8     n/a       n/a   see record   ``08_slvt_trees.rst``
08  bb5b7e5  global     +2.9      0         +4.5     none      n/a   see record   ``08_slvt_trees.rst``
             route
08  bb5b7e5  ECO        -14.5     -0.03     +2.5     n/a       0     see record   ``08_slvt_trees.rst``
                                                                                    (extracted)
09  bb5b7e5  placement  -1.9      -0.01     -16.5    n/a       n/a   18,970.3 um² ``09_whole_signoff.rst``
09  bb5b7e5  clock tree +0.3      0         +5.8     n/a       n/a   20,426.7 um² ``09_whole_signoff.rst``
09  bb5b7e5  global     +4.8      0         +6.4     none      n/a   20,481.5 um² ``09_whole_signoff.rst``
             route
09  bb5b7e5  ECO        +0.7      0         +2.0     n/a       0     20,481.5 um² ``09_whole_signoff.rst``
                                                                                    (extracted)
10  fe4e2b1  placement  -3.9      -0.03     -17.3    n/a       n/a   19,196.9 um² ``10_whole_signoff.rst``
10  fe4e2b1  clock tree +1.9      0         -0.3     n/a       n/a   20,461.2 um² ``10_whole_signoff.rst``
10  fe4e2b1  global     -6.9      -0.01     -7.1     none      n/a   20,588.3 um² ``10_whole_signoff.rst``
             route
10  fe4e2b1  ECO        -71.2     -1.03     -6.4     n/a       0     20,588.3 um² ``10_whole_signoff.rst``
                                                                                    (extracted)
10  fe4e2b1  ECO repair +5.3      0         +5.1     n/a       n/a   see record   ``10_eco_repair.rst``
             trial                                                                  (estimated on the
                                                                                    changed nets, route
                                                                                    not finished)
11  392c30a  placement  +7.7      0         -16.6    n/a       n/a   see record   ``11_routed_margins.rst``
11  392c30a  clock tree +23.0     0         +5.4     n/a       n/a   see record   ``11_routed_margins.rst``
11  392c30a  global     +22.6     0         +9.9     none      n/a   see record   ``11_routed_margins.rst``
             route
11  392c30a  ECO        +0.5      0         +1.5     n/a       0     see record   ``11_routed_margins.rst``
                                                                                    (extracted)
12  d9ce750  placement  +7.7      0         -16.6    n/a       n/a   see record   ``12_release.rst``
12  d9ce750  clock tree +22.2     0         +11.3    n/a       n/a   see record   ``12_release.rst``
12  d9ce750  global     +3.8      0         +14.4    none      n/a   see record   ``12_release.rst``
             route
12  d9ce750  ECO        +2.9      0         +5.5     n/a       0     21,623.6 um² ``12_release.rst``
                                                                                    (extracted)
13  e6368ae  global     +21.7     0         +15.0    none      n/a   see record   ``13_closure.rst``
             route
13  e6368ae  ECO        +19.8     0         +7.1     n/a       0     21,572.2 um² ``13_closure.rst``
                                                                                    (extracted)
14  c8488ea  clock tree +22.9     0         +8.9     n/a       n/a   21,481.5 um² ``14_shift_hold_trim.rst``
14  c8488ea  global     +21.9     0         +15.0    none      n/a   21,603.4 um² ``14_shift_hold_trim.rst``
             route
14  c8488ea  ECO        +8.8      0         +8.5     n/a       0     21,603.4 um² ``14_shift_hold_trim.rst``
                                                                                    (extracted)
15  2cbc4b3  clock tree +22.8     0         +10.3    n/a       n/a   21,415.7 um² ``15_release_attempt.rst``
15  2cbc4b3  global     +21.4     0         +15.0    none      n/a   21,565.0 um² ``15_release_attempt.rst``
             route
15  2cbc4b3  ECO        +7.4      0         n/a      n/a       0     21,565.0 um² ``15_release_attempt.rst``
                                                                                    (extracted; stopped at
                                                                                    the crossing trim)
16  trial    global     +22.8     0         +15.0    none      n/a   21,597.3 um² ``16_trunk_rule.rst``
             route
16  trial    ECO        +14.1     0         n/a      n/a       0     21,597.3 um² ``16_trunk_rule.rst``
                                                                                    (extracted; stopped at
                                                                                    the crossing trim)
17  e8e134a  clock tree +22.8     0         +10.3    n/a       n/a   21,419.0 um² ``17_release.rst``
17  e8e134a  global     +23.1     0         +15.0    none      n/a   21,604.8 um² ``17_release.rst``
             route
17  e8e134a  ECO        +0.6      0         +7.8     n/a       0     21,604.8 um² ``17_release.rst``
                                                                                    (extracted; release
                                                                                    1.1)
19  795ccc9  floorplan  n/a       n/a       n/a      n/a       n/a   18,330.1 um² ``19_release_1_2_attempt.rst``
                                                                                  (synthesized; stopped
                                                                                  at 54.3% starting
                                                                                  utilization)
20  795ccc9  placement  +20.3     0         -16.5    n/a       n/a   20,925.2 um² ``19_release_1_2_attempt.rst``
20  795ccc9  clock tree +23.6     0         +9.4     n/a       n/a   22,607.0 um² ``19_release_1_2_attempt.rst``
20  795ccc9  global     +29.8     0         +15.0    none      n/a   22,735.5 um² ``19_release_1_2_attempt.rst``
             route
21  26541a1  clock tree +23.6     0         +9.4     n/a       n/a   22,607.0 um² ``21_release_1_2.rst``
21  26541a1  global     +29.8     0         +15.0    none      n/a   22,735.5 um² ``21_release_1_2.rst``
             route
21  26541a1  ECO        +9.9      0         +5.9     n/a       0     22,735.5 um² ``21_release_1_2.rst``
                                                                                    (extracted)
21  dfe2de8  sign-off   n/a       n/a       -3.5     n/a       n/a   22,735.5 um² ``21_release_1_2.rst``
                                                                                    (sign-off command's
                                                                                    hold, shift at FF;
                                                                                    stopped before its
                                                                                    last groups)
23  fd28bc8  clock tree +22.7     0         +10.7    n/a       n/a   22,100.5 um² ``23_release_1_2.rst``
23  fd28bc8  global     -10.9     -0.05     +15.0    none      n/a   22,349.1 um² ``23_release_1_2.rst``
             route
23  fd28bc8  ECO        +4.3      0         +6.8     n/a       0     22,349.2 um² ``23_release_1_2.rst``
                                                                                    (extracted)
23  56252b5  sign-off   +4.3      0         +6.8     n/a       n/a   22,349.2 um² ``23_release_1_2.rst``
                                                                                    (fails clocks: one
                                                                                    clock pin's slew at
                                                                                    TT)
23  40a624e  ECO again  +4.4      0         +6.8     n/a       0     22,349.3 um² ``23_release_1_2.rst``
                                                                                    (extracted; one
                                                                                    clock-pin buffer)
23  40a624e  sign-off   +4.4      0         +6.8     n/a       n/a   22,349.3 um² ``23_release_1_2.rst``
                                                                                    (SIGNOFF PASS,
                                                                                    release 1.2)
24  aad4781  clock tree +11.3     0         +7.6     n/a       n/a   22,185.7 um² ``24_doorbell_fix.rst``
24  aad4781  global     +39.6     0         +14.9    none      n/a   22,436.4 um² ``24_doorbell_fix.rst``
             route
24  aad4781  ECO        +20.2     0         +8.7     n/a       0     22,436.4 um² ``24_doorbell_fix.rst``
                                                                                    (extracted; stopped
                                                                                    on the port
                                                                                    crossing mean)
24  9f90692  ECO again  +20.0     0         +8.4     n/a       0     22,436.4 um² ``24_doorbell_fix.rst``
                                                                                    (extracted; 11
                                                                                    clock swaps)
25  3c43249  sign-off   +20.0     0         +8.4     n/a       n/a   22,436.4 um² ``25_doorbell_fix_repeat.rst``
                                                                                    (SIGNOFF PASS,
                                                                                    release 1.3)
=== ======== ========== ========= ========= ======== ========= ===== ============ ========================

``place.png`` is the placed database of run 03, ``05_congestion.png`` and
``06_congestion.png`` the congestion maps of runs 05 and 06 after global
routing, ``06_grt.png`` run 06's design after global routing, and
``07_grt.png`` and ``07_congestion.png`` the same for run 07, and
``08_grt.png``, ``08_congestion.png``, ``09_grt.png`` and
``09_congestion.png`` for runs 08 and 09, and ``10_grt.png`` and
``10_congestion.png`` for run 10, and ``12_grt.png`` and
``12_congestion.png`` for run 12. ``09_final.png``, ``10_final.png`` and
``12_final.png`` are the final databases of runs 09, 10 and 12.
``checks.rst`` records how each of the project's own checks was seen to fail.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote at the end
of the whole sign-off run on run 17 (release 1.1); the sign-off command
generated it.
``13_final.png`` is run 13's final database, and ``14_final.png`` run 14's.
``15_route.png`` and ``16_route.png`` are the routed databases of runs 15
and 16, neither of which got past the ECO stage's trim. Run 16 is run 15's
code with the clock-trunk rule in ``flow/grt.tcl`` (committed after it),
from run 15's tree database. ``17_final.png``, ``17_grt.png`` and
``17_congestion.png`` are run 17's final database, its design after global
routing and its congestion map, ``23_grt.png`` and ``23_congestion.png``
run 23's design after global routing and its congestion map, and
``24_grt.png``, ``24_congestion.png`` and ``24_final.png`` run 24's;
run 25's final database gives ``24_final.png`` byte for byte.
From run 14 on, hold in the table is the worst of both modes at FF, each
stage's ``func`` figures coming from a session with one corner loaded.
