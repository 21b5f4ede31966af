Run 05: first pass through the clock trees and routing
=======================================================

This run takes run 04's placement (commit 63e3e7f, 8 threads) through the
scan stitch, the three clock trees, their matching, repair after the tree
and global routing, with the stage scripts of commit 8decbac (the routing
stage of 85d285c).

Clock trees
-----------

The tree builder found 17,403 core sinks, 3,138 port sinks and 87 register
sinks, clustered them into 871, 159 and a few leaf groups, and built each
tree with BUFx12 in 12, 9 and 14 levels counted from the pin (matching
buffers included). Matching at the slow corner then measured these means at
the crossing registers::

    clk_core: 5034 crossing registers, mean latency 449.5 ps
    clk_port: 2989 crossing registers, mean latency 519.3 ps
    clk_reg: 37 crossing registers, mean latency 225.6 ps

The port tree arrives late, because its source passes the divider flop and
an inverter before its mux. The stage put four BUFx4 at the core root, two at
the port root and twelve at the register root. An earlier attempt took the
step of a single buffer as the estimate and overshot ``clk_reg`` by 316 ps,
so the stage now measures the step from the second buffer on.

``make clock-tree-report`` on ``4_1_cts.odb`` (placement parasitics, one
corner to a session):

============== ============ ============ ============ ============
domain         insertion SS mean SS      skew SS      insertion FF
============== ============ ============ ============ ============
``clk_core``   535.2 ps     492.2 ps     60.1 ps      341.2 ps
``clk_port``   554.3 ps     513.0 ps     54.3 ps      345.3 ps
``clk_reg``    492.8 ps     491.2 ps     3.5 ps       282.3 ps
============== ============ ============ ============ ============

Skew within each domain meets the 80 ps limit at both corners. Insertion
misses 350 ps on ``clk_core`` and 420 ps on the divided clocks at SS by 114
to 185 ps, and meets them at FF. The port crossing mean is 22.6 ps after the
core's at SS (limit 20 ps) and 6.5 ps at FF; the register domain is within
1 ps at SS and 18.6 ps at FF. The insertion delay comes from the trunk
between the west-edge pin and the middle of each domain's sinks, from eight
to ten BUFx12 levels of about 37 ps each at SS, and from the matching delay
that the late port tree forces on the core root.

``make crossing-report`` on ``4_cts.odb`` passed at both corners:

====================== ======= ========== ============ =========== ===========
direction              pairs   endpoints  worst setup  worst hold  worst skew
====================== ======= ========== ============ =========== ===========
core to port, SS       14,713  2,989      260.0 ps     127.2 ps    74.5 ps
port to core, SS       11,260  2,978      191.0 ps     57.2 ps     -64.4 ps
core to register, SS   70      37         553.5 ps     103.0 ps    -10.0 ps
register to core, SS   2,102   2,053      130.1 ps     76.7 ps     10.7 ps
====================== ======= ========== ============ =========== ===========

Repair after the tree
---------------------

The SDC was read again with ``::clock_tree_built`` set and ``scan_en`` left
free. Before repair, setup WNS was -86.1 ps (TNS -12.8 ns) and hold WNS
-71.5 ps. Repair buffered ``scan_en`` (835 buffers), worked setup down to
-21.5 ps (TNS -0.56 ns, 41 endpoints) and repaired hold on 4,211 endpoints,
most of them scan inputs, to +6.0 ps. The stage took 29 minutes, and the cell
count rose from 141,487 to 155,214 (20,413 um², 59% of the core with the
macros).

The worst endpoints left are the scheduler's pending flags, from one pending
flag into the others (-21.5 ps). During repair the port divider's own D input
was for a while the worst endpoint, at -22.7 ps. ``divider_sync`` is budgeted
from the mean arrival of the core tree, about 500 ps, while the dividers are
clocked straight from the pin at about 8 ps, so the input keeps only the time
between the two. This is an open item of the clock plan.

Global route
------------

Global routing on M2 to M7 with the platform's adjustment of 0.25 finished
without overflow (the stage stops on overflow). Setup read -52.1 ps with the
global route's parasitics before its repair, and the 100 moves allowed took
it to -37.2 ps (230 endpoints); hold repair then brought hold to +9.7 ps on
1,181 endpoints, nearly all of them scan inputs. The stage ended at 156,501
cells, with setup WNS -38.1 ps and TNS -2.22 ns at SS.

``05_congestion.png`` is the global route's congestion map. It is warm over
the whole standard-cell area and warmest west of the middle, under the
resolver and ring-walker macros.

.. image:: 05_congestion.png

``make reports`` on ``5_1_grt.odb`` (placement parasitics, one corner to a
session) gave:

========================== ==================================================
report                     result
========================== ==================================================
crossings                  passed at SS and FF; worst pair skew 73.1 ps at
                           SS and 53.6 ps at FF; worst hold 62.1 ps at SS and
                           10.7 ps at FF; no untimed endpoint
clock trees                failed at SS on insertion (535.3, 554.3 and
                           492.8 ps) and the port crossing mean (22.5 ps);
                           passed at FF
SLVT share                 0% of 156,501 cells
utilization                51.8% at the floorplan, 58.5% with the macros
                           after global routing (49.1% of the free core)
========================== ==================================================

``make scan-check`` passed on the stitched database (16 chains, one domain
each), and ``make scan-shift`` on a netlist written from ``5_1_grt.odb``
reported ``SCAN SHIFT PASS: 16 chains`` in 136 s.

Detailed routing
----------------

The first start of the routing stage stopped at once on an option that
``detailed_route`` no longer takes (DRT-0509, ``-bottom_routing_layer``). The
second ran pin access and track assignment at 12 threads and then stopped in
the first optimization iteration, 25% through and at 17 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_346_clk_core_root
    in worker of routeBox ( 271320 159600 ) ( 275310 163590 ).

That net is the core-tree leaf on which the clock pin of
``g_link[3].engine.buffer.memory`` was hung. The pin is a 24 x 24 nm shape on
M4 at the macro's west edge, 0.4 um below its top, and the clock nets were
held to M4 to M7. The likely cause is that the only ways in from those
layers, along M4 or down from M5, are taken near the macro's top edge, where
the macro grid's M5 straps cross, while a signal pin can also be reached by
a via from M3. This was read from the positions and not confirmed by a run.
The global-route, routing and ECO stages now let clock nets use M3. The
change needs global routing again, and it was not run in this pass.

Not run
-------

Detailed routing, the ECO stage, fill, GDS, the hand-off views, the whole
sign-off run and ``make signoff`` did not run on this design, so routing,
antenna, DRC, LVS, power, IR drop and extracted timing have no figure yet.
