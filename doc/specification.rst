Stream engine specification
===========================

The stream engine is the xHCI bulk-stream engine of a USB 3 host
controller. It moves bulk-stream data between system memory, reached through
a 128-bit AXI4 manager port, and four USB 3.2 Gen 2 link layers. For each
transfer it resolves the stream ID to a stream context, walks the stream's
transfer ring, schedules the endpoints and links, and writes completion
events. It is one flat block in ASAP7, closed at 800 MHz at the slow corner
(SS, 0.63 V, 100 C), with eight SRAM macros. The hand-off sheet estimated
about 50,000 instances. With every unit at full function and
``STAGING_DEPTH`` 3, synthesis maps the block to about 140,600 ASAP7 cells
(20,600 flops), and that figure is the planned size. Synthesis must stay
within the sign-off size check's ceiling of 150,000 cells.

What you see at the ports, in the registers and in memory is specified in
the interface specification (``doc/interface.rst``). The boundary between the control and data parts is in
the unit boundaries (``doc/units.rst``). This document gives the structure, clocking, floorplan and the
budgets behind them.

Structure
---------

=================== ====================== =======================================================
unit                module                 memories
=================== ====================== =======================================================
resolver            ``context_resolver``   tags 128x64 (``fakeram7_128x64``), contexts 256x128
ring walker         ``ring_walker``        descriptors 256x128, dequeue state 256x64
scheduler           ``stream_scheduler``,  none
                    ``fabric_table``
event writer        ``event_writer``       none
register port       ``register_port``      none
port engine (x4)    ``port_engine``        buffer 256x128 each
fabric manager      ``axi_manager``        none
clocks and resets   ``clock_reset``        none
=================== ====================== =======================================================

Every 256x128 memory is a ``fakeram_256x128``. The memories sit behind the
wrappers ``sram_256x128``, ``sram_256x64`` and ``sram_128x64``. The kit's
memories are single-ported, give read data 218 ps after the clock edge and
have no write mask, so a partial update is read, merged and written whole.
``fakeram7_128x64`` comes without a simulation model, so the project supplies
one for each macro in ``tb/sram``.

The resolver maps {endpoint, stream ID} to one of 128 sets of a two-way
cache. A lookup reads the set's 64-bit tag word, which holds both ways, and
compares both tags in the cycle the word returns. The registered hit way
and the set then address the context memory and the dequeue-state memory
in parallel. Each way's tag carries a pending bit, set while its context is
being filled, and a busy bit, set while the stream has a burst, a TRB fetch
or a write-back outstanding or is selected on a link. A lookup that meets a
pending way waits and replays. The victim of a miss is never pending or
busy, a miss whose set has no free way waits in the miss queue, and a tag
write is forwarded to a lookup of the same set one or two cycles behind it.

The ring walker prefetches the TRB at each cached stream's position into the
descriptor memory, follows link TRBs and stops at a TRB whose cycle bit does
not match. It never reads a ring before the resolver holds the stream's
context.

The scheduler holds the protocol state of 32 endpoints and the transfer
state of one OUT and one IN stream on each link. It keeps no sequence number
for a stream that is not selected, because every ERDY carries the number of
the stream's next DP. The fabric table decides which requester starts the
next burst, separately for AR and AW.

A port engine owns one 4 KB buffer, split into a transmit half and a receive
half of two 1,024-byte packet slots each. Fabric reads land in the transmit
half, and fabric writes are read from the receive half. The staging FIFOs,
``STAGING_DEPTH`` entries of 128 bits in each direction, carry the data
between the buffer on ``clk_core`` and the width converters on ``clk_port``.

Clocks and modes
----------------

============== ============================ ======== ===============================================
clock          source                       period   contents
============== ============================ ======== ===============================================
``clk_core``   pin ``clk_core``             1.25 ns  fabric, every SRAM, control part, register file
``clk_port``   divide by 2 of ``clk_core``  2.5 ns   link interfaces, converters, FIFO port sides
``clk_reg``    divide by 4 of ``clk_core``  5.0 ns   register-port handshake
``scan_clk``   pin ``clk_core``, shift mode 10 ns    every register, dividers bypassed
============== ============================ ======== ===============================================

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and all three trees are fed from the pin through the test
muxes. Each divided clock is the pin clock through an integrated clock gate,
which passes every second (``clk_port``) or every fourth (``clk_reg``) rising
edge, so a divided clock is high for half a core period. Its enable comes
from the divider flops. The gate's output passes a test mux, where the clock
is defined as a generated clock. The core branch passes an identical mux so
that the three trees start alike.

No pair of clocks is asynchronous, and no path has an exception between
clocks. A core-to-port or port-to-core path is timed at the edge spacing of
the two clocks, which is one core period (1.25 ns) in both directions, and so
is a core-to-register or register-to-core path. There are no paths between
``clk_port`` and ``clk_reg``.

The divided trees carry the clock gate's delay, about 20 ps at the slow
corner, and are built apart from the core tree. A divider flop would add its
clock-to-output delay, an inverter and a clock buffer, about 85 ps at the
slow corner, which the smaller divided trees could not make up, so the core
root would need delay and the core insertion would pass its limit. After the
core tree is built, delay is added at each divided root until the mean
latency at that domain's crossing flops lies within 20 ps of the core tree's
mean at its own crossing flops, at both corners. That leaves 60 ps of the
80 ps crossing-skew limit for the spread of the leaves.

Timing budgets
~~~~~~~~~~~~~~

================== ============ ============ =============== ===========
clock              period (ps)  setup unc.   hold unc. (ps)  insertion
================== ============ ============ =============== ===========
``clk_core``       1,250        38           10              350 ps max
``clk_port``       2,500        75           10              420 ps max
``clk_reg``        5,000        150          10              420 ps max
``scan_clk``       10,000       300          10              n/a
================== ============ ============ =============== ===========

Timing is checked at the slow corner with 5% on-chip variation, and hold also
at the fast corner. The SRAM macros have only a typical timing view, so they
are derated by 10%, and every figure that rests on them is an estimate.

Every AXI channel and every link direction ends in a register slice beside
its pins. Outputs come from flops, and a ready input drives only the load
enable of a two-entry skid, one mux level deep. A link's ``tx_ready`` also
holds the first word of an OUT END until the skid's output register loads,
so that the END is offered as it moves and a withdrawal can drop it until
then (OUT step 5 of the interface specification). That path is a few gates
longer and stays within the link budget. With the port budgets this leaves
for the paths inside the block:

=========== =========== ========== =================================================
interface   period (ps) outside    inside, after setup uncertainty
=========== =========== ========== =================================================
fabric      1,250       625        587 ps for a ready input to its skid enable
links       2,500       1,000      1,425 ps
registers   5,000       2,250      2,600 ps
=========== =========== ========== =================================================

Resets
~~~~~~

Each reset pin passes a two-flop synchronizer on its own domain's clock. The
pin is sampled as data, so assertion and release both take effect at clock
edges. The clocks run through every reset, so the synchronizer output
changes at the second edge and the logic takes its reset at the third, and
logic that keeps running never sees the reset change between edges. Every register other than the synchronizers resets synchronously, so
every register can be a scan flop. The dividers are never reset. Their phase
is set only by ``divider_sync``, which a core register beside the pin samples
and which loads the dividers one core edge later. The interface specification
(``doc/interface.rst``) states what each reset does.

Throughput and latency
----------------------

The fabric moves one 128-bit beat per core cycle, so a 1,024-byte packet takes
64 core cycles there and 256 port cycles on a link. Three rules keep both
true with single-port buffers:

1. Bursts are at most 16 beats. A link has at most one fabric burst in
   flight. A read is in flight from its AR until its last beat is written
   into the buffer, and a write from the claim of its receive slot until its
   last beat is read from the buffer, which can be before its AW and W beats
   reach the pins.
2. At a buffer the fabric wins, and the staging FIFOs catch up in the gaps.
   Between two bursts of one link there are at least 4 free buffer cycles,
   counted at the buffer.
3. A burst therefore holds a buffer for at most 16 cycles, and a FIFO of
   depth D covers 8·D core cycles of link traffic, 24 cycles at D = 3. The 4
   free cycles give the two transmit refills and two receive drains that the
   link needed during the burst.

A link keeps at most one burst in flight at the fabric, so its bursts
follow each other and the read latency bounds its rate. Here L is the read
latency in core cycles from the AR handshake to the handshake of the
burst's first R beat, with the beats of a burst back to back. A read burst
of b beats holds the link for L + b + 8 cycles from its AR to the link's
next AR: L to the first beat, b - 1 further beats, 4 cycles from the last
beat at the pins through the R pin register, the R fan-out register and the
fill stage to the buffer's input registers and the end of the burst, the
2-cycle gap, and 3 cycles for the next AR through the fabric table and the
AR slice to the pins. A write burst of b beats holds the link for b + 10
cycles from the claim of its receive slot to the next claim: 2 cycles to
size it, b buffer reads, 3 cycles to the end of the burst, the 5-cycle gap.
A read followed by a write takes one cycle more, and a write followed by a
read one cycle less. A 1,024-byte DP on a 16-byte boundary is 64 beats in n
bursts, four where it starts on a 256-byte boundary and five otherwise.

With one direction active the link sends a DP every 259 port cycles, 518
core cycles, and the OUT stream keeps that rate while n (L + 8) + 64 ≤ 518,
that is while L ≤ 105 with four bursts a packet and L ≤ 82 with five. Writes
do not wait for the read latency, so the IN direction alone is not bound
by it. With both directions active the link carries a DP and a transaction
packet every 262 port cycles, 524 core cycles, in each direction. The reads
of an OUT DP and the writes of an IN DP, with n bursts each, then share them
while n (L + 8) + 10 n + 128 ≤ 524, that is while L ≤ 81 with four bursts
and L ≤ 61 with five. At the USB 3.2 Gen 2 payload rate, about 75% of the
link interface, a DP takes about 690 core cycles in one direction and 700
in both, and the bounds are about 148 and 117 cycles in one direction and
124 and 96 in both.

The R and W channels are shared by the four links and the control traffic.
A burst whose beats wait behind another burst adds that wait to L, for a
read, or to its own hold, for a write, and with all four links at full rate
in both directions each channel is busy about half the time. The bounds
therefore hold for the latency that a link sees, waits included. The
testbench's workload answers reads 41 core cycles after the AR and does not
probe the bounds.

On the link a 1,024-byte DP takes 259 port cycles with its three header
words, and a transaction packet 3. The workload runs both directions of
every link at once and measures each link's sustained rate in each
direction over the window in which both run, leaving out four DPs at each
end. A run fails when a link takes more than 259 port cycles a DP plus 3 for
each transaction packet in the window, in either direction. With one ACK
for each DP that is 262 port cycles a DP, which is the link rate, so the
link must never be idle in that window.

The fabric table has 16 slots of 16 core cycles, one burst each. Three owned
slots per link per channel give 768 bytes per 256 cycles, 1.5 times the link
rate, which covers a packet split into five bursts by a 4 KB boundary or an
unaligned buffer. Issue is work-conserving: the owner of a slot wins only
against other requesters, and a request with no competitor starts at once.
This follows the slot tables of the Æthereal network on chip ("Systems on
Chip and Networks on Chip: Bridging the Gap with QoS", section 4,
contention-free routing), with best-effort reuse of idle slots.

An ERDY on a context hit, with its TRB prefetched and no other traffic,
reaches its first AR within 13 core cycles. The count starts at the core edge
that ends the port cycle in which the ERDY's last word is accepted.

======================================================== ===========
step                                                     core cycles
======================================================== ===========
decode the ERDY and register it (one port cycle)         2
cross into the scheduler                                 1
update the endpoint and pick the stream                  1
issue the tag read                                       1
compare both ways and register the hit way               1
read the context and the dequeue state in parallel       1
read the prefetched TRB                                  1
form the address and win the fabric table                1
drive ``m_axi_arvalid`` from its output flop             1
margin                                                   3
======================================================== ===========

Floorplan
---------

The core is a 2:1 rectangle with its long edge south, sized for 52%
utilization from the synthesized cell area and the macros:

=============================== =============================================
item                            area
=============================== =============================================
six ``fakeram_256x128``         6 x 16.72 x 84.0 um = 8,426.9 um²
one ``fakeram_256x64``          16.72 x 42.0 um = 702.2 um²
one ``fakeram7_128x64``         16.72 x 21.6 um = 361.2 um²
macros                          9,490.3 um²
=============================== =============================================

The first estimate of about 8,100 um² of cells gave a core of about
260 x 130 um. The outline is derived again from each synthesis by
``flow/floorplan.tcl``, which prints the derivation. At ``STAGING_DEPTH`` 3
synthesis gives 17,126 um² of cells (run 03), so the core needs 51,185 um²
and is 320.2 x 160.1 um (593 rows). The macro row then leaves spare width,
which goes between the resolver macros and the port buffers, so that the
buffers stay over the R and link pins and the channels are 24 um.

::

            west                                                             east
   north  +------+------------------------------+-------------------------------+
          | reg  | TD>  ring  <deq  ctx> resol  | pb0>  ch01  <pb1  pb2>  ch23  <pb3 |
          | port |      walker <tag      ver    |                               |
          | clk  +------------------------------+-------------------------------+
          | rst  | scheduler, event writer, R fan-out, W mux, buffer arbiters   |
          |      | AXI write regs | AXI read regs | link0 | link1 | link2 | link3 |
   south  +------+------------------------------+-------------------------------+
                   AW    W    B   AR     R        link0   link1   link2   link3

The macros sit in one row with their tops on the north edge. Their pins are
on one side, on M4, so each is turned to face the logic that uses it (R0
faces west, MY faces east), and pairs face each other across a channel of
20 to 24 um. Macros placed back to back keep a 4 um gap for their halos, and
the west column is about 10 um wide. Eight macros (133.8 um), four channels,
three back-to-back gaps and the west column take about 250 um of the core's
width. The macros are never turned by 90 degrees. The port buffers sit over
the R pins and links 0 and 1, where the 128-bit R and W buses and the
narrow link buses meet. The resolver and ring-walker macros sit over the AW
to AR pins. The register port, the clock root, the clock gates, the dividers and the reset
synchronizers sit at the west edge beside their pins. The band under the
macros, about 40 um deep, holds the pin registers, one stage of R fan-out
registers and the W mux. Each macro has a halo for the hold buffers that its
pins need.

Pins
~~~~

The south edge carries the 440 fabric pins and the 308 link pins, in the
order AW, W, B, AR, R, then link 0 to link 3, transmit before receive, bit 0
westmost. On the 320 um edge of run 03 that is an average pitch of 0.43 um,
so the pins alternate between M5 and M7. The register port, clock, resets,
``divider_sync``, the phase outputs and the test pins sit on the west edge.
``scripts/make_pins.py`` writes the pin file ``flow/pins.tcl``.

Power
~~~~~

The grid has M1 and M2 rails, M5 straps over the cells and across the macros'
M4 supply pins, M6 straps, M7 straps 0.544 um wide at a 10.8 um pitch, which
join M6 and M8 since both run east to west, and M8 and M9 straps, with the
block's supply pins on M9. Signals use M1 to M7. The static drop limit is 3% of the supply on each
rail, taking 3 mW for each 256x128 macro and 1.5 mW for each smaller one, 21 mW
in all. The 3% is this block's own share. In a hierarchy the drops of the
levels add, so the top's share is set apart from it.

Clock trees
~~~~~~~~~~~

The ``clk_core`` pin meets one SLVT BUFx12f beside it. That buffer drives
the three test muxes, the two clock gates and a BUFx4 of the divider flops'
own, all of which are fixed beside the pin before the trees are built,
because the tree builder otherwise moves each root's driver to the middle of
its sinks. Each mux drives its tree through a BUFx16f beside it, since the
mux's AO22x2 driving the trunk wire itself took 57 ps. Each tree is built
apart from the others with SLVT BUFx16f and BUFx12 buffers, clusters of at
most 24 sinks within 30 um, balanced levels and clock wires estimated on M5
(``flow/cts_tree.tcl``). The muxes, the clock gates and the divider flops
are SLVT as well, the three muxes alike. The rest of the design is mapped to
LVT, and the later stages may swap a cell to SLVT to repair setup, within
the limit of 28% of the cells.

The tree builder puts a buffer at every branch point of its H-tree, 35 to 45
um apart, and places the lowest branch buffers on a grid that does not see
the macro row. Two corrections follow the build. The core tree's H-tree
loses the buffers of its levels 1 and 3, counted from its root buffer, so
that the drivers above them take their loads over 100 to 150 um of wire,
which is faster than a buffer at each branch point. Every branch buffer
whose leaf buffers reach more than 30 um from it then moves to the middle of
them, stepping out of any macro, because a branch buffer left across a macro
from its leaf buffers drove them through a long wire loaded at its far end.

The SRAM clock pins are taken off their nets while the trees are built. Each
SRAM then gets two tree buffers of its own in series, fed from the net above
the branch buffer of the nearest core leaf buffer, so that its clock passes
as many buffers as a flop's. The first sits beside that net's driver and
carries the wire up to the clock pin, and the second drives the pin. A
single buffer fed from the same net came 31 ps before the core mean in run
10, and a single buffer at the leaf level 55 ps after it in run 09, because
the macro's clock pin is a large load.

Each divided tree is then matched to the core tree at the crossing
registers (``flow/cts_match.tcl``). The crossing registers of a domain are
the launch and capture flops of every timed path between that clock and
``clk_core``. The mean late latency of the rising edge at each domain's
crossing registers is measured at the slow corner on estimated wires, and
each domain is brought to a target offset from the core's mean: 0 ps for
the port domain and -5 ps for the register domain.

A divided domain's crossing mean moves against the core's from SS to FF
whenever the two paths split their delay differently between cells and
wire, because cell delay shrinks by about a third at FF and wire delay does
not. The core tree carries about 95 ps of wire delay at SS down to its
level 4 buffers, so a register root made of BUFx4 beside its mux moved the
register domain 28 to 33 ps earlier against the core from SS to FF (runs 13
to 16), most of the 40 ps that the 20 ps limit leaves. The matching
therefore builds delay of both kinds:

- The port tree arrives after the core by itself (12.4 ps on run 15's trees,
  estimated). One SLVT buffer goes between the core mux and the core root
  driver, sized from BUFx2 to BUFx12f to bring the port domain nearest its
  target, among the sizes that move the core's crossing mean by no more
  than 15 ps (``CORE_DELAY_LIMIT``), since the core's latest sink must stay
  within its 350 ps insertion limit. Since that delay is a cell's, it also
  takes most of the port domain's own move away.
- The register root leads with a BUFx16f beside its mux, followed by pairs
  of BUFx16f, one 80 um east of the mux and one beside it, while the delay
  still missing exceeds a pair's. Each of these buffers drives 80 um of
  wire, so the chain scales between corners as the core tree does.
- SLVT BUFx4 buffers then follow until the mean is no more than 5 ps before
  its target, and the last buffer of the chain is sized, from BUFx2 to
  BUFx12f, to bring the mean nearest the target.

On run 15's tree database the register domain's estimated move from SS to
FF fell from 31.0 ps to 5.1 ps in ``func`` and 6.1 ps in ``shift``, and the
port domain's from 6.2 and 7.2 ps to 1.5 and 2.4 ps. The core root took a
BUFx3, which moved the core's crossing mean by 13.1 ps, and the register
root two pairs, with the last pair's second buffer sized to BUFx4. A divided tree that still arrives more than 20 ps after the core
stops the stage. The delay buffers share the tree's flavour so that all
three trees scale alike between corners. Each LVT buffer in a chain moves
its domain's mean by about 3.6 ps at SS and 0.85 ps at FF more than an SLVT
one, so run 14's register root, with four LVT buffers in nine, moved
37.9 ps from SS to FF against 28.5 ps in run 13.

In ``shift`` the test muxes pass the buffered pin clock, so the divided trees
lose the clock gate's delay. The test leg of each divided mux therefore gets
SLVT BUFx4 buffers, measured with ``test_mode`` held high, until its crossing
mean again meets the same target, and its last buffer is sized in the same
way. ``make clock-tree-report`` measures both modes at both corners, one
corner to a session.

The matching works on estimated wires, and its error moves from tree to
tree. In run 15 the port domain came out 17.8 ps later against the core
than its estimate, at SS in ``func``, and the register domain 5.2 ps
earlier. The port trunk's second net, 119 um on M4 beside dense signal
wires, carried 26.3 fF where the estimate, which takes every clock wire at
M5's 0.172 fF/um, gave it about 20 fF; the long clock nets of that run
carried 0.09 to 0.22 fF/um on every layer. Global routing therefore gives
every clock net that drives no register or macro a rule with one free track
each side (``clock_trunk``: spacing of 0.072 um on M4 and M5, 0.096 um on
M6 and M7). In run 16, a trial of it on run 15's tree database, the errors
were +7.0 ps (port) and +1.8 ps (register) at SS and +7.4 and -0.6 ps at FF.
The targets above are set from those errors. The port domain aims at the
core's mean, which puts its extracted means near +7 ps. The register
domain aims 5 ps early, because no run before run 17 had extracted its wire
pairs and the ECO stage's trim can make a domain later but never earlier.
In run 17 (release 1.1) the extracted crossing means came within 5.1 ps of
the core's in both modes at SS and FF: the port domain 5.7 ps earlier than
its estimate at SS in ``func`` and the register domain 1.7 ps later, and
the register domain moved 5.2 ps from SS to FF. In run 23 (release 1.2)
they came within 10.1 ps: in ``func`` the port domain at -0.7 ps and the
register domain at -3.6 ps at SS, and -2.5 and -10.1 ps at FF, so the
register domain moved 6.5 ps from SS to FF; in ``shift`` +0.9, -0.7, -1.7
and -8.3 ps.

Before the rule and the present matching, run 13, a second build of main at
commit 9c1d708, run 14 and run 15 ended with the port domain's crossing
mean at +7.9, +24.0, +15.1 and +32.3 ps at SS in ``func``, and the register
domain's at +13.2, +26.9, +35.0 and +22.3 ps (run 14 with LVT buffers in
its register chain). The first two built the same inputs, before runs
repeated, and ended 16.1 ps apart on the port domain and 13.7 ps apart on
the register domain.

The ECO stage trims the extracted means (``flow/eco_trim.tcl``).
It measures each divided domain's crossing mean against the core's at SS
and FF in both modes, one corner to a session. Where any of a domain's four
means lies more than 12 ps from the core's, it measures how far each
matching buffer, test-leg buffer and root driver moves them when swapped
between SLVT and LVT. It also measures the core tree's root chain: the
core's matching delay, its root driver and each buffer after them that
alone loads its net, down to the first buffer that drives several. A swap
there moves every core register alike, so it moves both divided domains'
means against the core's. The stage tries every set of the core chain's
swaps, each with the set of each domain's own swaps that brings that
domain's largest distance nearest zero, keeps the plan whose larger
distance is the smallest, with the fewest swaps among equal ones, makes
it on the routed database and measures again. A threshold swap keeps the cell's outline and pins, so no wire
changes. The stage stops if a mean is still more than 17 ps from the
core's, which leaves 3 ps of the 20 ps limit. In run 14 a BUFx4 swap moved
a mean by 3.6 ps at SS and 0.85 ps at FF, a root driver by 3.7 and 1.0 ps.
With SLVT buffers a swap can only make a domain later, and it widens the
move from SS to FF, so the divided trees' own swaps correct a mean that is
early at SS by a few ps. A mean that is late needs the core chain's swaps,
which make the core later, and the register domain's own swaps then take
it back. In run 24 the port domain came out 18.7 ps after the core at SS
in ``func`` and 21.2 ps in ``shift``: on the extracted wires the core
tree's crossing registers were clocked 13.3 ps earlier than the matching's
estimate and the port domain's 4.0 ps later. On a sample of 41 core
crossing registers, 12.1 ps of the core's move lay on the trunk from its
root driver down to the tree's third level of buffers (``clkbuf_4_*``). The trim had only
the divided trees' swaps then and stopped the stage.

The latency budget below divides the insertion limits between the parts of
each tree. The core aims at 330 ps at the slow corner, 20 ps inside its
limit, and the divided trees follow the core at their crossing registers.
The fast corner takes about 0.7 of each figure (run 09's trees).

======================================= ========= ========= =========
part, slow corner (ps)                  core      port      register
======================================= ========= ========= =========
pin and its buffer                      25        25        25
clock gate                              n/a       20        20
test mux                                25        25        25
trunk to the tree's root buffer         90        90        20
distribution levels                     125       95        30
leaf buffers and SRAM buffers           40        40        30
matching delay after the mux            up to 15  up to 35  up to 180
spread of the leaves above the mean     25        25        10
insertion, latest sink                  330       355       340
limit                                   350       420       420
run 10, mean (extracted)                336.6     328.5     330.4
run 10, latest sink (extracted)         387.6     362.0     332.3
run 12, mean (extracted)                332.9     n/a       n/a
run 12, latest sink (extracted)         369.3     380.0     335.1
======================================= ========= ========= =========

Run 10 kept the core mean within 7 ps of its budget but not the spread: its
latest core sink, ``control.resolver.fill_read[30]``, came 51 ps after the
mean, against 25 ps budgeted, and the SRAMs fed a level above the leaves came
31 ps before it, so the core skew was 82.2 ps. The placement estimate had
put the core mean 16 ps lower and the latest sink 21 ps lower than the
extracted wires, so the trees are built against an estimate that is low on
the long core trunk.

Most of that spread was one wire: the branch buffer of the latest sink sat
across the context macro from three of its leaf buffers, and its wire took
36.7 ps against 9.9 ps at the mean. With the branch buffers centred on far
leaf buffers, the SRAMs on two buffers and the core tree's H-tree levels 1
and 3 unbuffered, the trees of trial tF on run 10's placement estimate the
core's latest sink at 324.8 ps, its mean at 305.4 ps and its skew at 41.4 ps
at SS. With run 10's difference between estimate and extraction that is
about 346 ps at the latest sink, within the limit but not the 330 ps aim.
These trees have not been routed. Runs 11 and 12 routed the earlier trees
with the 16 ps matching target: run 12 (release 1.0) reached 369.3 ps at
the latest core sink, ``g_link[2].engine.arbiter.buffer_write_data[103]``,
36 ps after its mean of 332.9 ps, with a core skew of 62.7 ps at SS and
every crossing mean within 20 ps in both modes at both corners (the
divided domains' means in run 12 were not kept).

Repair margins
~~~~~~~~~~~~~~

Repair before detailed routing works on estimated wires, so its margins are
set from the extracted wires of run 09's routed database, compared at SS in
``func`` with the global route's estimate of the same netlist. The
estimate's wire resistance was not the problem: extraction gave 0.84 of it,
with the same via resistance. Its capacitance was low, because about half
of the extracted wire capacitance is coupling, so the slow corner's estimate
is scaled by 1.20 on the wire model after placement and by 1.10 on the layer
capacitance after global routing. That moves the median setup error of the
endpoints within 150 ps of the limit from +36 and +60 ps to +1 and -3 ps.

What is left is spread: the 90th percentile of the setup error is 25 ps
after global routing and 17 ps after placement, so setup repair before
routing aims at +20 ps. After the scaling 0.3% of the pins over 150 ps read
more than 20% slower once extracted, so slew and capacitance are repaired to
80% of their limits, which flags 389 of the 395 pins that failed after
extraction in run 09. The scan flop (SDFHx1) is never resized, and its slew
reaches the limit at about 88 um of routed wire, so wires are cut at 80 um.
The fast corner is not scaled, since its hold slack already agreed with
extraction (median -0.5 ps). Neither Liberty nor the constraints limit
fanout. These settings are in ``mk/flow.mk`` and ``flow/repair.tcl``. They
were judged on run 09's databases through global routing (+20.4 ps of setup
on the scaled estimate, +10.0 ps of hold in both modes, no pin over 256 ps
of slew).

Run 11 routed them. Its extracted setup slack at SS was +0.5 ps, against
+22.6 ps after global routing, and its slew met the limit on every net but
one. That net, ``test_mode`` behind its port buffer, ran 160 um on a BUFx2
to 361.6 ps, because the resizer passes over a net that case analysis holds
constant. The repair therefore sets ``test_mode`` free while it repairs
slew and capacitance. The worst hold slack at FF fell from +9.9 ps after
global routing to +1.5 ps extracted, on a capture flop whose leaf buffer
took 81 ps on its extracted wires, so the hold margin is 15 ps, up from
10 ps.

Run 12 (release 1.0) routed those two changes. No pin was over the slew,
capacitance or fanout limits. The global route's estimate read +7.6 ps
of setup before its repairs and +3.8 ps after them, the last of which, the
hold repair, ran with no setup margin; extraction read -25.6 ps on four endpoints,
29.4 ps below the estimate, and three threshold swaps in the ECO stage left
+2.9 ps. Hold was +5.5 ps extracted, against +14.4 ps after global routing.
The hold repairs after the tree and after global routing therefore keep the
setup repair's 20 ps margin since release 1.0.

A second build of main at commit 9c1d708 missed hold in ``shift`` at
sign-off, by 12.4 ps at FF and 5.2 ps at TT on link inputs, while every
stage of the flow had read hold met. The repairs had judged ``shift`` with
the functional constraints and ``test_mode`` high, where each link input
counts from ``clk_port``'s mean arrival. In ``constraints/shift.sdc`` every
functional input counts from the mean arrival of ``scan_clk`` over all
three trees, and the port tree's late leaves sit about 50 ps after it at
FF. Hold in ``shift`` is therefore repaired against ``constraints/shift.sdc``
in a session of its own after each repair stage (``flow/shift_hold.tcl``),
with the 15 ps hold margin, at SS, TT and FF together. ``shift`` has no
generated clock, so its three corners can share a session without mixing
latencies. After each of those stages the flow also reports ``func`` at
SS, TT and FF, one corner to a session as sign-off reads it
(``flow/stage_timing.tcl``), and the ECO stage ends with both modes at all
three corners on the extracted wires and stops on any setup or hold miss.

Runs of one commit give one database at every stage, to the hand-off views.
The clock cells beside the pin are sorted by name, and cells are mirrored
in a session of their own after placement and after the repair after the
tree, because ``optimize_mirroring`` breaks ties in the order of the nets'
addresses. With that, run 15 and a second checkout of the same code at
another path wrote equal DEFs for placement, the clock tree, global
routing and detailed routing, an equal extracted SPEF but for its date
line, and equal crossing measurements at the ECO stage (run 15's record).
With the present matching, run 17 in a fresh clone and a trial in another
checkout, from the same placement, wrote equal ``4_1_cts`` DEFs. Run 18
built the same commit again from an empty build folder in a fresh clone, and
every stage from synthesis to the hand-off views and the sign-off figures
equalled run 17's (``runs/18_repeat.rst``).

Scan
~~~~

The flops are swapped for scan flops after the floorplan and stitched by
location after placement into 16 chains. No chain crosses a clock domain or
ends on a synchronizer's first stage. Nine flops of the clock and reset unit
stay plain flops, out of the chains, and every other flop, in that unit too,
is in a chain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - plain flops (netlist names under ``clocks.``)
     - reason
   * - ``core_sync.sampled``, ``port_sync.sampled``, ``reg_sync.sampled``
     - The first stages of the reset synchronizers. Each samples an
       asynchronous pin and may go metastable.
   * - ``core_sync.reset``, ``port_sync.reset``,
       ``reg_sync.reset``
     - The second stages. A scan multiplexer ahead of them would take its
       delay from the first stage's time to resolve, and with the test-mode
       bypass ahead of them they hold every reset inactive in test mode,
       where a scan flop would take shifted data.
   * - ``port_divider``, ``reg_divider``, ``reg_divider_lag``
     - The dividers. They run on the clock pin ahead of the core tree, so a
       chain link from them would need hold delay for the tree's whole
       insertion, and test mode bypasses the divided clocks that they make.

============ =========== ======== ===============
domain       scan flops  chains   chain length
============ =========== ======== ===============
``clk_core`` 18,735      13       1,441 or 1,442
``clk_port`` 3,136       2        1,568
``clk_reg``  85          1        85
============ =========== ======== ===============

These are the chains of release 1.2, which run 23 stitched on the RTL of
commit fd28bc8.

The chains are balanced within each domain and not across all sixteen. The
register domain has only 85 scan flops against a mean chain of about 1,300,
so no chain of that domain can come within 10% of the mean, and the stitch
stage runs with ``SCAN_BALANCE_SCOPE=domain``. Within a domain, chains are
ordered by location, and SDFH has only an inverted output, so every link
inverts. The stages after the stitch may put buffers, or inverters in pairs,
on a link, but they keep every chain's order and each link's one inversion.
``make scan-check`` holds the stitched and the final database to the stitch
stage's chains report, and ``make scan-shift`` shifts a pattern through every
chain of the final netlist.
