Run 10 probes: repair margins, port buffers and hold cells on run 09's databases
===============================================================================

These probes ran the repair changes of commits 70e9b1d to 2042adb on copies
of run 09's databases at 4 threads, from its floorplan through global
routing. At 4 threads run 09's own scripts gave run 09's figures again
(repair after the tree in 865 s, global route +4.8 and +6.4 ps), so they
are the baseline. Nothing here was detail-routed or extracted, and run 10's
stages did not use these changes.

Correlation
-----------

Global-route estimate against extracted slack on run 09's database, in ps;
in the cause column a negative figure costs slack:

========================================== ========= ========= ========= ==========================================
endpoint                                   estimate  extracted change    cause
========================================== ========= ========= ========= ==========================================
``g_units[3].out_unit.slot_seq[3]``        +30.4     -52.6     -83.0     cells -41.5, wires -41.3: six BUFx2 and
                                                                         BUFx3 stages of 20 to 28 fF each
``g_units[3].out_unit.record_address[109]`` +32.7    -42.5     -75.2     cells -51.5, wires -23.6
``g_units[3].out_unit.prepare[0]``         +19.4     -45.1     -64.6     cells -45.3, wires -20.4
``scheduler.pending[9]``                   +17.9     -33.9     -51.8     cells -33.1, wires -11.0, clocks -7.7
``registers.reg_rdata[17]``                +574.8    +559.0    -15.8     wires -7.2, clocks -6.2
mean of the 40 worst                                           -66.2     cells -42.1, wires -22.6, clocks -1.6
========================================== ========= ========= ========= ==========================================

The gap is capacitance, mostly coupling in the crowded scheduler, which
slows both the cells and the wires. Extracted wire resistance was 0.84 of
the estimate's, vias were equal, and the clocks ran 5 to 7 ps faster
extracted at launch and capture alike. The specification's section on
repair margins gives the scaling and the margins derived from this.

Before and after
----------------

============================= ===================================== =====================================
stage                         run 09's scripts                      with the changes
============================= ===================================== =====================================
placement                     142,355 cells, setup -106.2 ps on the 146,403 cells, setup +15.6 ps scaled,
                              scaled estimate, 45 ports meeting     791 port buffers and 66 moved to
                              logic, 28 of 32 ``access_rdata`` nets their pins, all 32 ``access_rdata``
                              over 60 um and unbuffered             nets buffered
repair after the tree         11,260 BUFx2 hold cells, hold +5.8 ps 5,582 delay cells (HB4xp67), hold
                                                                    +7.7 ps, setup +14.6 ps scaled
global route                  scaled: -50.1 ps, TNS -2.97 ns, 388   +20.4 ps scaled, TNS 0, hold +10.0 ps
                              slew violations; shift hold -20.7 ps  in func and +9.9 ps in shift, no pin
                                                                    over 256 ps of slew
============================= ===================================== =====================================

The long wire from ``control.registers.access_rdata[29]`` ran from its flop
at about x = 115 um, where its read mux pulls it, to the register port's
capture flop beside the west pins. The crossing had 559 ps of setup slack,
the SDFHx1 driver is never resized, and the estimates read its slew under
the limit (301 ps after placement, 347 ps after global routing, 442 ps
extracted), so nothing buffered it. The scaled estimate with the 20% margin
buffers all 32 such nets at placement.

Hold cells after the tree
-------------------------

The log counted 8,353 in run 09's first hold pass; the database holds 9,742.

=============================== ========== ============ ================ ==================
class                           run 09     run 09,      delay cells      delay cells,
                                           test_mode    allowed          test_mode
=============================== ========== ============ ================ ==================
SRAM inputs                     3,344      0            1,087            0
other paths within a clock      2,501      599          1,315            487
scan-data inputs                1,900      6            1,664            2
paths from input ports          1,846      0            617              0
crossings between clocks        151        913          41               276
total                           9,742      1,518        4,724            765
=============================== ========== ============ ================ ==================

The SRAM inputs were the largest class, 4.45 BUFx2 on each of 751 inputs:
the macro model asks 50 ps of hold, and its clock pin arrives after the
launching flops. The kit's delay cells, barred by the platform's pattern
and allowed for hold repair alone, halve the count. Every scan-data hold
buffer sits on a chain link between two leaf clusters of the tree (1,793 of
6,170 such links, none of 14,372 within one leaf), so ordering each chain by
leaf cluster after the tree is the next fix, not yet tried. The test-mode
crossings are the shift legs, which run 10's test-leg matching took from
1,518 buffers to 277.

The global route's hold repair did not loop: it fixes one endpoint a pass,
worst first, and the endpoint it printed stayed worst because its net, fed
from a scan input through a buffer the same pass had added, had no global
route yet. With the scan ports buffered after the tree it reached +10.0 ps
in both modes.
