# Stream engine

The stream engine is the xHCI bulk-stream engine of a USB 3 host
controller. It moves bulk-stream data between system memory, through a
128-bit AXI4 manager port, and four USB 3.2 Gen 2 link layers. It resolves
each stream ID to its stream context through a two-way context cache, walks
the stream's transfer ring, runs the stream protocol (PRIME, ERDY, NRDY, DP,
ACK, END) for 32 endpoints, shares the fabric among the links with a slot
table, and writes completion events. It is one flat block in ASAP7 with
eight SRAM macros, to be closed at 800 MHz on `clk_core` at the slow corner
(SS, 0.63 V, 100 C). `clk_port` (divide by 2) and `clk_reg` (divide by 4)
are made on the block by clock gates on the pin clock.

![Stream engine, final layout of run 12, release 1.0](runs/12_final.png)

The picture is run 12's final database, release 1.0: the eight macros in one
row along the north edge, the fabric and link pins along the south edge. Its
design after global routing is `runs/12_grt.png` and the congestion map
`runs/12_congestion.png`.

**Status: release 1.0, signed off by the sign-off command.** Release 1.0 is
commit d9ce750. Run 12 built it from an empty build folder in a clean
checkout of that commit (`runs/12_release.rst`): `make signoff` gave

    SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/stream_engine.toml --release` on the same results
gave

    SIGNOFF PASS stream_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

One of the project's own checks still fails on that database: the
clock-tree report reads the `clk_core` insertion at 369.3 ps at SS against
the 350 ps of the clock plan, so `make signoff` ends with 7 of its 8 own
steps passed. The sign-off command has no limit on insertion delay, and the
item stays open in `signoff/pending` with its cause. The ECO stage's repair
with new cells is the other open item. The figures below are run 12's
unless the table names another run.

**Main after release 1.0: repeatable to the ECO stage, not released.** Run
13 (`runs/13_closure.rst`) built commit e6368ae and passed every check:
`make signoff` gave `SIGNOFF PASS stream_engine: 28 passed` and `signoff: 8
passed, failed: none`, with the `clk_core` insertion at 343.7 ps at SS,
setup +19.8 ps and hold +1.3 ps. A second build of main at commit 9c1d708,
whose build inputs equal run 13's, did not repeat it: sign-off failed on
hold in `shift` (-12.4 ps at FF and -5.2 ps at TT on link inputs), and the
clock-tree report on the register and port crossing means at SS (+26.9 and
+24.0 ps against 20 ps).

Main now repairs `shift` hold against the shift constraints at SS, TT and FF
after the tree and after global routing, reports every stage at every corner
in both modes, stops the ECO stage on any timing miss, trims the crossing
means on the extracted wires, and mirrors cells in sessions of their own so
that placement repeats. Run 14 (`runs/14_shift_hold_trim.rst`) tried the
first of these changes from the synthesis of 9c1d708: `signoff run` gave
`SIGNOFF PASS stream_engine: 29 passed`, but the register domain's crossing
mean stayed 20.5 ps (`func`) and 22.0 ps (`shift`) after the core's at SS,
and run 14 went past the trim's stop with a trial setting.

Run 15 (`runs/15_release_attempt.rst`) was to be release 1.1: `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 2cbc4b3 with an
empty build folder. It stopped at the ECO stage's crossing trim, before any
`signoff run`: the port domain's crossing mean came 32.3 ps after the
core's at SS in `func` (35.7 ps in `shift`), which threshold swaps cannot
make earlier. A second checkout of the same code built the same databases,
byte for byte, from synthesis to that stop, so runs now repeat that far.
The port domain's error sits in its 250 um trunk, whose extracted
capacitance was 30% over the estimate where signal wires ran beside it.
Run 16 (`runs/16_trunk_rule.rst`), a trial from run 15's tree database,
kept one free track beside each clock trunk: the extracted means then
followed the estimate within 7 ps, but the trim still stopped (port
+21.5 ps, register +29.3 ps at SS), since the matching's allowance for the
old error now makes the register domain late and the port tree is late by
itself. That rule is on main; release 1.1 has not been made.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| testbench runs on the RTL | all pass | 15 of 15 bench items (12 runs) pass | run 12, `signoff run` |
| ERDY to first AR on a hit | at most 13 core cycles | 12 | testbench `erdy`, run 12 `signoff run` |
| 1,024-byte packet on a link | at most 256 port cycles | 256 | testbench `workload`, run 12 `signoff run` |
| fabric stalls (R refused, W gaps) | 0 | 0 | testbench `workload`, run 12 `signoff run` |
| line and branch coverage, all runs | at least 90% each | 96.98% lines, 95.16% branches; run 12 passes 8 of 8 coverage items on the same RTL and bench | run 10, `signoff run`; `make check-coverage` in CI |
| mutants caught | at least 26 of 30 and 14 of 20 in control logic | 28 of 30, and 19 of 20 in control logic; run 12 passes 2 of 2 mutant items on the same RTL and bench | run 10, `signoff run` |
| bench on the netlists, from random starts | all pass | 24 of 24 items pass, on the synthesized and the final netlist | run 12, `signoff run` |
| no control output unknown after reset | none | none on the final netlist | run 12, `make fourstate NETLIST=...` in `make signoff` |
| instances | about 140,600 planned, at most 150,000 | 142,023 synthesized, 161,564 after routing | run 12 |
| macro area | at least 9,490 um² | 9,490.3 um² | run 12, `signoff run` |
| die area | at most 53,400 um² | 53,364.1 um² (324.54 x 164.43 um) | run 12, `signoff run` |
| starting utilization | 52% | 52.3%; 60.7% with macros after routing | run 12, `make utilization` |
| outline | 2:1, long edge south | core 320.2 x 160.1 um | run 12, `signoff run` |
| routing violations | none | none after detailed routing | run 12 |
| setup slack, `clk_core`, SS | 0 or more after routing | +2.9 ps after three threshold swaps (-25.6 ps on 4 endpoints before them) | run 12, `signoff run` |
| hold slack, all corners and modes | 0 or more after routing | +5.5 ps | run 12, `signoff run` |
| insertion delay, SS | 350 ps core, 420 ps divided | 369.3 ps core (miss; 368.0 ps in `shift`), 380.0 ps port, 335.1 ps register | run 12, `make clock-tree-report` with extracted wires |
| insertion delay, FF | 350 ps core, 420 ps divided | 279.8, 281.9, 220.7 ps | run 12, `make clock-tree-report` |
| skew within a domain | at most 80 ps | core 62.7 ps at SS, 59.6 ps at FF; every domain passes | run 12, `make clock-tree-report`; `signoff run` clocks 16 of 16 |
| crossing-pair skew, SS and FF | at most 80 ps | 61.6 ps at SS, 55.7 ps at FF; every pair's setup and hold met, no untimed endpoint | run 12, `make crossing-report` |
| crossing means against the core tree | within 20 ps | `func`: port +16.2 and register +2.1 ps at SS, +8.5 and -18.1 ps at FF; `shift`: +2.9 and +10.8 ps at SS, +0.2 and -12.1 ps at FF | run 12, `make clock-tree-report` |
| port skew at port registers, `divider_sync` included | at most 62.5 ps or 30 ps from the mean | every port passes | run 12, `signoff run` clocks |
| slew, capacitance, fanout | at most 0.32 ns at SS | every item passes (13 of 13) | run 12, `signoff run` electrical |
| scan chains | 16, one domain each, within 10% of their domain's mean | 16, one domain each | run 12, `make scan-check`; the scan shift passes all 16 |
| SLVT share | at most 28% | 1.8% (2,920 cells) | run 12, `make vt-share` |
| static IR drop per rail | at most 3% | passes (2 of 2 items) at 78.6 mW (TT) | run 12, `signoff run`, an estimate (SRAM power from Liberty only); run 10 read 0.90% |
| DRC | clean | no marker in the judged rules on 113 of 561 windows (69,119 markers in 17 rules that the command does not judge) | run 12, `signoff run` |
| LVS | clean | every item passes (7 of 7; the kit has no device-level deck, so metal and vias are traced to the cells' pins) | run 12, `signoff run` |
| routing rules on the database | none | every item passes (6 of 6), no open, no short | run 12, `signoff run` |
| port budgets of the timing models | fabric 625 ps, links 1.0 ns, registers 2.25 ns | met at SS, TT and FF | run 12, `make views-check` (7 of 7 steps) |
| CI time | about 20 minutes | 14 of 14 steps in 13 min 27 s on a clean clone with an empty HOME | rehearsal of commit d062dcd (the same code and checks as main; the commit after it changes only this row) |

Figures marked with `signoff run` come from the whole sign-off run on run
12's final database (commit d9ce750), whose figures are in
`runs/signoff.csv`. Run 12 ran on the RTL and bench of run 10, so the
coverage and mutant percentages of run 10 stand for it. The SRAMs have only
a typical timing view, derated in the SDC, so every timing figure that
passes through an SRAM is an estimate.

## RTL freeze

The RTL was frozen at commit 63e3e7f. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is listed here.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 139,813 (142,023 with the changes below up to fe4e2b1) | run 04 (runs 10 to 12) |
| synthesized cell area | 17,087.6 um² (17,333.9 um²) | run 04 (runs 10 to 12) |
| macro area, eight SRAMs | 9,490.3 um² | floorplan |
| core at 52% utilization, 2:1 | 51,111.3 um², 319.72 x 159.86 um (51,190.6 um², 319.97 x 159.99 um) | floorplan derivation |
| core on the row grid | 320.220 x 160.110 um (593 rows), 51.9% with run 07's cells | run 04 |
| die, with 2.16 um for the pins | 324.540 x 164.430 um | run 04 |

The outline stays as frozen, and the locked limits hold the die to
53,400 um². Run 10's synthesized cells and the macros fill its core to
52.3%, within a point of the target, and `flow/floorplan.tcl` stops if a
synthesis leaves that band.

Changes after the freeze:

| commit | change | reason |
|---|---|---|
| 235b80b | every ready and valid output gate also takes the reset pins, bypassed in shift | the architecture asks for the gates to act from the asynchronous side of each synchronizer, and the RTL took only the synchronized reset, so an output could stay high for two edges after its pin fell (found while reading run 06's gatesim failure, which itself came from the bench) |
| 235b80b | the write strobes' end bits, the IN unit's completion code and the event type field are constants outside the registers | `signoff run` rtl on run 06: synthesis tied those register bits off, and the check left what they feed unproved |
| bb5b7e5 | `next_seq` and `ack_next` in the OUT unit are reset | `make fourstate` on run 07's synthesized netlist: `m_axi_arvalid` unknown from core cycle 330 after release, through those two registers; the same run on a synthesis of this change passes |
| 578fdf1 | `divider_sync` is sampled by a core register beside its pin, which loads the dividers one core edge later with load values shifted by one edge | the clocks check on run 09: the divider flops took `divider_sync` straight from the pin while clocked ahead of the core tree, 385.8 ps of port skew at SS against 62.5 ps |
| d697017 | the divided clocks are the pin clock through an integrated clock gate (wrapper `clock_gate`) whose enable comes from the divider flops, in place of the divider flops' outputs | trial trees on run 09's placement: with no delay at the core root, `clk_port` came 59.5 ps after the core tree, because a divider flop adds its clock-to-output, an inverter and a buffer (about 85 ps at SS); run 09 had met it with three delay buffers at the core root and missed the core insertion limit (424.5 ps against 350 ps) |
| 29337c4 | the receive collector passes no transaction packet that arrives with `rx_error` | reading the RTL: the scheduler took the receive-error flag only on the IN unit's DP path, so an errored ERDY, NRDY or ACK was acted on, against the interface specification |
| 3ab7d41 | the waiting ERDY list keeps the ERDY's sequence number, and the OUT and IN units number from it | protocol model finding on sequence numbers that restart at each selection; the case `reselect` failed with 'stream 7 DP seq_number 3, expected 0' |
| 1848625 | the IN unit keeps the end of its grant and accepts a DP only inside it | protocol model finding on an IN grant from an earlier selection |
| 0a139aa | the OUT unit's DP record reads use `ack_slot`, a copy of `ack_next[1:0]` kept apart in synthesis | run 09's worst setup path after the ECO, `ack_next[1]` through four BUFx2 on its fan-out to `tx_fill_length[5]` (-52.6 ps before the threshold swaps) |
| fe4e2b1 | the IN unit sends a retry ACK only for a DP with the expected number, and every grant or retry ACK carries the larger of the rest of the grant and the free slots | review findings P5 and P6 (`doc/design_review.rst`) |
| 20f31f3 | the OUT unit keeps copies of its FAST and RUN steps, kept apart in synthesis, one for each group of registers that a DP start loads, and each group forms its own start from its copy. The sums of both DP sources are formed before the source pick | run 10's setup report after the ECO: 116 of the 120 failing endpoints are OUT unit registers loaded at a DP start, and the worst (-71.2 ps, `main[2]` to `tx_fill_valid`) takes the decoded state and the start through chains of BUFx2 with a fan-out of ten. A trial placement with the stage scripts of 392c30a had 1,690 endpoints under the 20 ps margin before repair, against 3,491 with the RTL before it |
| a1bbeba | the OUT unit's event request reads `event_next`, a copy of `ack_next` kept apart in synthesis, and a RUN copy | the trial placement of 20f31f3: its worst link-unit paths after repair ran from one OUT unit's `ack_next` through its event request and the shared event grant into another unit (+16.9 ps at the 20 ps margin). With both changes the placement before setup repair has 49 failing link-unit endpoints (worst -157.2 ps, from the core reset) against 2,417 (worst -457.6 ps) |

## Size

`STAGING_DEPTH` may be 3, 4 or 5. The workload passes at all three with
1,024-byte packets in 256 port cycles and no fabric stall (`make
bench-depths` on commit cfd38ac), and depth 3, the smallest, is the default. The hand-off sheet estimated
about 50,000 instances; with every unit at full function the block maps to
about 140,600 cells, and the specification takes that synthesis as the
planned size. No function was cut and nothing was added.

| `STAGING_DEPTH` | Yosys cells | flops | cells after ORFS synthesis |
|---|---|---|---|
| 3 | 89,388 | 20,631 | 140,226 (run 03), 139,813 (run 04), 142,023 (run 10, with the changes after the freeze) |
| 4 | 93,280 | 21,691 | 145,662 (run 02) |
| 5 | 96,878 | 22,775 | not synthesized |

The Yosys counts are generic cells from `synth -flatten` on commit efdfe23
with the macros as black boxes. The ORFS counts are mapped ASAP7 cells,
buffers and inverters included. Run 04 has fourteen copies of the core
link-reset flop, which synthesis merged before.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`, `doc/specification.rst`,
  `doc/units.rst`) with the clock plan and its latency budget, the review
  table (`doc/design_review.rst`), including the review of the clock-gate
  and protocol changes, and the protocol models (`doc/models.rst`,
  `make model`).
- The whole RTL at full size, frozen with the changes listed above. The
  protocol models' two findings are fixed in it: sequence numbers count a
  stream's DPs across selections, and an IN DP is taken only inside the
  current grant. A transaction packet with `rx_error` is dropped.
- A self-checking testbench written from the specification, whose cases
  come from the reference model in `model/`, in 12 runs: the reselect run
  (OUT ACKs that the engine drops while their stream is not selected,
  three reselection delays, the IN earlier grant, errored DPs, a short IN
  packet, an ERDY without NRDY and sequence numbers that wrap), errored
  transaction packets with the link's retry, a test-mode run in the core
  reset run, and the start-up sequence's `divider_sync` pulse in and out of
  phase in the register reset run. The link device model answers a copy of
  a DP that it has already taken with ACK(expected, NUMP).
- Review findings P2 and C2 (`doc/design_review.rst`): the reselect run
  covers the dropped OUT ACK and the register reset run the divider load,
  and both pass. `make device-copy-bad` shows the P2 scenarios failing on
  a link device that takes the copy as new data or leaves it unanswered.
  The short `clk_reg` period of a pulse out of phase outside reset is a
  timing hazard that RTL simulation cannot show, so the integration rule
  stays its fix.
- Timing: setup +2.9 ps at SS and hold +5.5 ps over every corner and mode
  on the routed and extracted database, with the repair on scaled estimates
  and margins (`doc/specification.rst`, "Repair margins") and three
  threshold swaps in the ECO stage (run 12).
- Electrical: no pin over the slew, capacitance or fanout limits, with every
  signal port buffered beside its pin and `test_mode` set free while slew is
  repaired (run 12).
- The clock structure: the divided clocks are clock gates on the buffered
  pin clock, the divider flops have a clock buffer of their own,
  `divider_sync` is sampled on the core tree, and the core root takes no
  delay. The matching puts each domain's crossing mean within 20 ps of the
  core's in both modes at SS and FF, the core skew is 62.7 ps, and the
  clocks check passes 16 of 16 (run 12).
- Constraints for `func` and `shift`, the pin file, and the flow stages from
  synthesis to GDS and the hand-off views, each saving a database; run 12
  took the whole design through them from an empty build folder.
- The hand-off views of run 12's final database (`make views`,
  `doc/integration.rst`): GDS, an abstract, timing models at SS, TT and FF,
  each written in a session with one corner loaded, both netlists, SPEF, the
  constraints of both modes after the tree, the pin file and the crossing
  report. `make views-check` read each back (7 of 7 steps pass), and the
  models meet every port budget.
- Scan stitching by location into 16 chains with its checks in CI;
  `make scan-check`, the scan shift and `make fourstate` pass on run 12's
  final netlist.
- Routing, DRC and LVS on run 12's final database and GDS.
- Release 1.0, below.

Open:

- In release 1.0 the `clk_core` insertion is 369.3 ps at SS against
  350 ps (run 12), after three attempts (delay at the core root in run 09,
  new trees with no root delay in run 10, the matching biased against the
  extracted wires in runs 11 and 12). Main since release 1.0 meets it:
  343.7 ps in run 13 and 332.2 ps in run 14, with the tree changes of
  `runs/11_core_tree.rst`.
- The ECO stage repairs by threshold swaps alone in the release. Its repair
  with new and resized cells (on main since release 1.0, `ECO_REPAIR=1`, off
  by default) met setup and hold on a copy of run 10's routed database with
  estimated wires on the 800 changed nets (338 new and 56 resized cells,
  `runs/10_eco_repair.rst`), but the detailed route of those nets has not
  finished: it stopped on DRT-1231 at an untouched scan-enable pin, then
  ran out of memory, then was stopped at 1,545 violations. It needs about
  23 GB. Listed in `signoff/pending`.
- Release 1.1 has not been made. Run 15, from a fresh clone of 2cbc4b3,
  stopped at the ECO stage's crossing trim (`runs/15_release_attempt.rst`),
  and no run of main's code since has reached sign-off.
- The divided domains' crossing means miss their window after routing.
  Three things are left, each measured in runs 15 and 16. (1) The matching
  adds 16 ps to every divided target for the estimate's error of run 10;
  with the clock-trunk rule that error is +2 to +7 ps the other way, so the
  register domain lands late (+29.3 ps at SS in run 16). (2) The port tree
  alone arrives 2.4 ps after its target on the estimate and takes no
  matching buffer, so neither the matching nor the trim can make it
  earlier; it came +21.5 ps at SS in run 16. (3) The register domain moves
  28 to 33 ps earlier against the core from SS to FF, since its path is
  cell delay (nine BUFx4 at its root) and the core tree carries about
  95 ps of wire delay at SS. Delay stages that drive H-tree lengths of wire
  took 4 to 9 ps off that move on the estimate, and a register clock taken
  from the core tree found no core net near the register tree that arrives
  early enough (both probes in `runs/15_release_attempt.rst`, not kept).
  The ECO stage's threshold swaps only make a domain later.
- The clock-trunk rule (`flow/grt.tcl`) has been routed once, in run 16,
  which stopped at the trim; sign-off (DRC and the rest) has not read a
  layout with it. The core tree's skew at SS rose from 56.0 to 61.7 ps with
  it.
- Runs repeat up to the ECO stage's trim. Run 15 and a second checkout of
  the same code at another path wrote equal DEFs for placement, the clock
  tree, global routing and detailed routing, an equal extracted SPEF but
  for its date line, and equal crossing measurements with the same stop.
  No run of this code has gone past the trim, so the stages after it have
  not been run twice. The mirroring's order rests on the allocator: with
  changed malloc settings, a session read afresh mirrored four cells
  differently.
- Three BUFx2 that the repair after the tree hangs on scan nets
  (`rebuffer5580`, `rebuffer5600`, `rebuffer5606` in run 14) drive nothing.
  They, the tree's dummy loads and 119 unread SRAM read-data bits are the
  238 drivers that the final SPEF leaves unannotated; no timing path runs
  through any of them.
- `make scan-check` follows each chain through buffers and inverters on
  the stitched and the final database and holds both to the chains report.
  Its final-database check has run on one development build's database
  only, not on a release's or a recorded run's. There it passed, through the
  8,364 hold buffers and 71 other buffers on chain links and one to six
  buffers between each `scan_out` gate and its pin, and each of the seven
  `make scan-check-broken` cases failed on its own message.
- Three mutants survive the bench. Bit 2 of a staging FIFO's write count
  (`rtl/staging_fifo.sv`) can be set only while the core reset is applied
  at depth 3. The OUT unit's start condition on `prepare`
  (`rtl/out_transfer.sv`) is redundant, since a start keeps `issuing` high
  until `prepare` is back at 0. The port mux's test select stuck at the
  functional leg (`rtl/clock_mux.sv`) no longer changes any clock since the
  divided clocks became clock gates: in test mode the mux then passes the
  gated clock and the pin clock together, which is the pin clock.
- The SRAMs have a typical timing view only, so timing through them, power
  and IR drop are estimates.
- The stage scripts repeat their timing-report block, and the four-state
  bench repeats the main bench's port connections; neither is factored out.

## Release 1.0

Release 1.0 is commit d9ce750. From a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` built the design from
the RTL to the hand-off views and ran the whole sign-off, and `signoff run
signoff/stream_engine.toml --release` ran on its results (run 12,
`runs/12_release.rst`). Both gave SIGNOFF PASS, with the verdict lines
above; the release run's lock check passed and its record check compared
the figures that `--record` wrote to `runs/signoff.csv`. The project's own
clock-tree report fails on the core insertion in that run, as listed
above. The hand-off views are those that `make views` writes from run 12's
final database into `build/stream_engine/views`.

## Since release 1.0

Commits after d9ce750 on main:

- 20f31f3, a1bbeba: the OUT unit's state and event copies (RTL freeze table
  above). The bench passes 15 of 15 items on them, with 28 of 30 and 20 of
  20 mutants and 96.99% line and 95.43% branch coverage; a trial placement
  took the failing link-unit endpoints before setup repair from 2,417 to 49.
- b19bc70: the core tree's branch buffers centred on far leaf buffers, each
  SRAM on two buffers, and the buffers of two core H-tree levels removed
  (`runs/11_core_tree.rst`, estimated only).
- c9c208c to 8331646: the ECO stage in sessions of its own, with repair by
  new cells and an incremental route that is retried on DRT-1231
  (`ECO_REPAIR=1`, off by default), and `make check-eco-access`.
- e6368ae: the clock matching sizes the last delay buffer of each chain to
  its target, and aims each divided domain between its SS and FF crossing
  means; the hold repair keeps the setup repair's 20 ps margin.

Run 13 routed them all and passed (`runs/13_closure.rst`); the ECO
stage's repair with new cells stayed off in it. After run 13:

- c8488ea: `shift` hold repaired against `constraints/shift.sdc` at SS, TT
  and FF after the tree and after global routing (`flow/shift_hold.tcl`);
  `func` reported at each corner in a session of its own after each stage
  (`flow/stage_timing.tcl`); the ECO stage's crossing-mean trim
  (`flow/eco_trim.tcl`, `make check-eco-trim`) and its stop on any setup or
  hold miss in either mode at any corner. Run 14 tried it.
- 3815771, 467a688: the matching buffers in SLVT alone again, and the port
  domain aimed 10 ps earlier, from run 14.
- abefe5d, 2cd6596: the crossing pins and the clock cells beside the pin
  sorted by name, and the mirroring in sessions of its own, so that runs
  repeat.

Run 15 built 2cbc4b3, the code of those commits, and stopped at the ECO
stage's trim. After run 15:

- the clock-trunk rule: every clock net that drives no register or macro is
  routed with one free track each side (`flow/grt.tcl`). Run 16 tried it
  from run 15's tree database.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, testbench and mutant checks, coverage, the four-state run and its bad case and the ECO checks, with the flow through placement, the floorplan check, the scan stitch and its checks and early sign-off beside them; it ends with a count of the steps that passed |
| `make` | the whole flow to GDS and the hand-off views in `build/stream_engine/views` |
| `make views`, `make views-check` | the hand-off views of the final database in `build/stream_engine/views`, and their read-back in the tools that use them (`VIEWS_THREADS`, 4 by default) |
| `make port-budgets` | the timing models' port arcs against the port budgets |
| `make signoff` | the views, then `signoff run` on every check beside the project's own checks on the final database (`SIGNOFF_CORES`, 8 by default, for the command; the own checks take up to 4 threads) |
| `make check-bench`, `make check-coverage` | `signoff run --only` the bench and mutants, or coverage |
| `make place`, `stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage in `build/stream_engine` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-check [FINAL_DB=...]` | holds the stitched and the final database to the scan targets and the chains report |
| `make scan-shift NETLIST=...` | shifts a pattern through every chain of a netlist |
| `make fourstate [NETLIST=...]` | four-state Icarus run of the RTL or a netlist |
| `make reports DB=... [SPEF_SLOW=... SPEF_FAST=...]` | crossing, clock-tree (in `func` and `shift`), SLVT and utilization reports on a database |
| `make hold-buffers DB=... [STAGE_DIR=... SIGNOFF_DIR=... SPEF_FAST=...]` | the hold buffers that each repair left in a final database, by the endpoint class they serve, with their area and their share of the sign-off power at TT (`hold-buffers-cases`: its stop on a missing stage database) |
| `make report-cases`, `views-cases`, `scan-check-broken`, `scan-shift-broken`, `fourstate-bad` | each own check on its bad inputs, expected to fail |
| `make device-copy-bad` | the reselect run with a link device that takes a copy of a DP as new data, and with one that leaves the copy unanswered, each expected to fail with its recorded first error |
| `make check-outline` | the floorplan's frozen-outline stop on run 10's areas and two outside the 52% band |
| `make check-eco-swap` | the ECO stage's swap check on one good and six bad edits |
| `make check-eco-trim` | the ECO stage's choice of crossing-mean trims on measured tables, and its stops on tables that it cannot trim or parse |
| `make cts-match-cases` | the clock-tree matching's overshoot stop on a target below the register root's mean, on the tree database |
| `make check-eco-wires` | the ECO stage's lost-wire stop on a small block, with an unchanged, a swapped and a lost wire |
| `make check-eco-access` | the ECO route's retry on DRT-1231 and its stop on a net without wires or guides, on a small block |
| `make cases`, `make open-cases`, `make model` | test cases from the reference model, the cases that fail on an open item (none now), the Murphi models |
| `make bench-depths` | the workload at `STAGING_DEPTH` 3, 4 and 5 |

Each flow stage saves a database and is redone only when the content of its
inputs changes, and so is the GDS merge and each hand-off view. Runs use 8
threads, and detailed routing 14. Cells are mirrored in a session of their
own after placement and after the repair after the tree, since
`optimize_mirroring` breaks ties in the order of the nets' addresses, which
repeats only on a database read afresh. After the repairs in `func`, each of
those two stages repairs hold in `shift` against `constraints/shift.sdc` at
SS, TT and FF in one session (`shift` has no generated clock, so its corners
do not mix latencies), and then reports `func` at each corner in a session
of its own, as sign-off reads it (`build/stream_engine/reports/*_timing_*`). Synthesis maps to LVT; the stages after it
also read the SLVT cells (`FLOW_VT`), for the clock trees and for timing
repair. The stages before routing repair on estimated wires scaled to run
09's extraction, with margins (`flow/repair.tcl`, settings in
`mk/flow.mk`). Global routing gives every clock net that drives no register
or macro a rule with one free track each side (`clock_trunk`), so that the
trunks' extracted capacitance stays near the estimate's. The ECO stage runs each step in an openroad session of its
own. It extracts the routed wires and makes threshold swaps for setup
(`ECO_VT_SWAP=1`), which leave every wire in place, and stops if a swap
moved, added or changed a cell. With `ECO_REPAIR=1` it then repairs hold
in `shift` and slew, capacitance, setup and hold in `func` on the swapped
database, places the new and resized cells with every other cell locked,
and routes the changed nets in an incremental detailed route. A route that
stops on DRT-1231 is tried again with the named nets' wires taken off
(`ECO_ROUTE_TRIES`), and the stage stops if any net is left without wires.
It extracts the result again. It then measures each divided domain's
crossing mean against the core's at SS and FF in both modes and, where one
lies more than `CLOCK_TRIM_AIM` (12 ps) from it, swaps matching buffers and
root drivers between SLVT and LVT, measures again and stops beyond
`CLOCK_TRIM_LIMIT` (17 ps). The stage ends with both modes at SS, TT and FF,
one corner to a session, and stops on any setup or hold miss. The repair stays off
by default until its route has finished on this design, which needs about
23 GB. `make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`.

`make scan-check` traces every chain from `scan_in` to `scan_out` through
buffers and inverters and compares it with `reports/scan_chains.txt` flop
for flop, first on the stitched database and then on the final one, since
the repairs after the stitch add buffers to the chains. The final database
is checked whenever the flow has written it. From a clean checkout, as in
CI, only the stitched database exists, and the target says that it checked
that one alone. Give `FINAL_DB=...` or `SCAN_CHECK_FINAL=1` to require the
final database, as `make signoff` does, and a missing one then fails.
`make scan-check-broken` runs its cases on each database that
`make scan-check` would check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the four-state and scan-shift benches, SRAM and cell models |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | generated test cases, the models' deliberate-bug patches and the own checks' bad inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the pin-file generator, the floorplan and scan checks, the scan-shift driver and the reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, integration notes, review table and models |
| `runs/` | run records, report excerpts and layout pictures |
