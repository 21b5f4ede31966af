Run 10 trials: clock gates for the divided clocks and a faster core tree
=======================================================================

Run 09 met the crossing means only with three delay buffers at the core
root, and its core insertion was 424.5 ps at SS against 350 ps. These trials
built the trees alone (``flow/cts_tree.tcl`` at 4 threads) on stitched
databases and read them with ``scripts/clock_tree_report.tcl`` at SS, with
placement-estimated wires. The figures are the report's, midway between the
early and late arrival, and none is extracted.

Calibration
-----------

The same report on run 09's matched tree database gave 389.7 ps of core
mean and 432.7 ps of latest insertion, against 393.4 and 424.5 ps with the
extracted wires of its final database. The estimate is therefore about 8 ps
high on the latest sink and 4 ps low on the mean.

Divider flops against clock gates
---------------------------------

The first trials kept run 09's netlist, whose divided clocks come from the
divider flops, and took every delay buffer off the core root. The pin got a
buffer of its own and the divider flops a BUFx4.

===== ======================================== ========= ========= ==========
trial trees                                    core mean latest    port minus
                                                                   core
===== ======================================== ========= ========= ==========
a     BUFx12, clusters of 20 within 50 um      360.5     403.5     +59.5
d     BUFx12, clusters of 40 within 80 um      366.1     418.0     +52.5
e     BUFx16f and BUFx12, 30 within 60 um      334.5     382.6     +67.6
===== ======================================== ========= ========= ==========

The port tree's crossing mean came 52 to 68 ps after the core's whatever the
clusters. Its path carries the divider buffer (22 ps), the divider flop's
clock-to-output (55 ps) and an inverter (10 ps), while the core tree carries
only its mux, and the smaller port tree saves only about 30 ps of levels. So
the divided clocks were made clock gates on the buffered pin clock, whose
latch adds about 20 ps (commit d697017), and the flow was run to the tree
on a synthesis of that RTL.

Clock-gate netlist
------------------

========== ===================================== ========= ========= ==========
trial      trees                                 core mean latest    port minus
                                                                     core
========== ===================================== ========= ========= ==========
flow       BUFx12, 20 within 50 um, matched      363.2     397.8     +13.5
t1         as flow, BUFx16f after each mux       345.6     380.3     -3.4
t2         t1, BUFx16f and BUFx12, 30 within 60  320.4     367.8     +2.9
t3         t1, BUFx16f and BUFx12, 24 within 30  322.2     363.0     -2.1
t4         t1, BUFx16f and BUFx12, 30 within 40  320.9     366.8     +0.5
t5         t3, late leaves pulled up a level     324.8     395.6     -6.8
t7         t3 with BUFx24 roots and mux drivers  352.6     397.8     -11.3
========== ===================================== ========= ========= ==========

In the matched flow tree the port tree came 7.2 ps before the core tree at
its crossing registers before any delay (late arrival, the matching stage's
own figure), so the clock gates removed the need for delay at the core
root. The core mux's AO22x2 drove the trunk wire itself, 18.7 fF with a
106 ps slew, and took 57 ps; a BUFx16f beside each mux took 35 ps off. The
latest core sinks were flops along a port buffer's write-data pins, on a
leaf of 30 flops spread over about 60 um whose buffer took 77 ps, so smaller
clusters (24 within 30 um) took most of the rest. Pulling the leaves that
arrived 20 or 12 ps after the mean up a level loaded the nets above them
and made them later (t5, and t6 at 12 ps with 404.1 ps), and BUFx24 roots
were slower than BUFx16f, so neither is kept.

The flow takes t3's trees. With the calibration above its latest core sink
would be about 355 ps extracted, still over the 350 ps limit, so the core
insertion is not expected to close on this tree alone.
