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

![Stream engine, final layout of runs 24 and 25, release 1.3](runs/24_final.png)

The picture is run 24's final database, and run 25's, release 1.3, gives
the same picture byte for byte: the eight macros in one row along the
north edge, the fabric and link pins along the south edge. Its design
after global routing is `runs/24_grt.png` and the congestion map
`runs/24_congestion.png`.

**Status: release 1.3 is signed off: `SIGNOFF PASS` on run 25's final
database, built at commit 3c43249. It holds the fix of review row L1, the
doorbell that release 1.2 lost. Of the project's own sign-off steps, the
starting utilization fails (53.5% against 52%), listed as open. Main's RTL
is newer than that layout: commit 59b31af fixes review row L2, an OUT END
of a deselected stream that could start 9 port cycles after the
deselecting NRDY, against 8. No layout holds that fix yet.**

Release 1.2's RTL loses a doorbell that the register port samples while
the ring walker reports an empty TRB read of the selected stream (review
row L1), so the stream can end with the posted TRBs left behind. Commit
aad4781 fixes it. Run 24 (`runs/24_doorbell_fix.rst`) laid out the fix
from an empty build folder and routed it cleanly. Its first ECO stage
stopped on the port domain's crossing mean, 21.2 ps after the core's at
SS against the stage's limit of 17 ps, because the trim could only make a
divided domain later. Commit 9f90692 lets the trim swap the core tree's
root chain, and the ECO stage ran again and ended with every crossing
mean within 10.9 ps of the core's. Run 24's sign-off passed, but its
build folder was lost before the result was recorded. Run 25
(`runs/25_doorbell_fix_repeat.rst`) built commit 3c43249, which has run
24's RTL and flow, from an empty build folder, and every stage figure
equalled run 24's. `make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`
then gave

    SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 8 passed, failed: utilization

The starting utilization is listed in `signoff/pending` with its cause
(below). `signoff run --release` has not been run on releases 1.2 and
1.3. Release 1.2 is commit 40a624e (run 23, `runs/23_release_1_2.rst`),
and release 1.1 is commit e8e134a (run 17, `runs/17_release.rst`).

Release 1.1 was checked at its ports and failed eleven cases, and its
throughput figure could not fail (review rows K1 to K12 in
`doc/design_review.rst`). Main fixes each of them and the first DP of an
OUT selection that cannot start at once (K13), and every case passes at
`STAGING_DEPTH` 3, 4 and 5 (`make release-cases`, then 32 cases). All 32
also pass on run 23's synthesized and final netlists
(`make release-cases-netlist`), and the four first-DP cases fail on run
21's final netlist, whose RTL is from before the fix. The workload measures each link's sustained
rate in each direction, and the locked limits hold it at 262 port cycles a
DP.

Run 21 (`runs/21_release_1_2.rst`), the first layout of release 1.2's RTL,
missed hold in `shift` at FF by 3.5 ps at sign-off, because the flow's
timing sessions read their constraints before their wires and so chose the
register that references the port delays from arrivals without wires.
Since commit 27e279c every session after the tree reads its constraints on
its wires, and run 23 met hold by +6.8 ps at sign-off. Commit fd28bc8
derives the OUT unit's DP end offsets, fill sizes and stop residual instead
of storing them, which takes the synthesized cells from 18,346.3 to
17,900.7 um² and the frozen outline's start from 54.3% to 53.4%. Run 23
read -10.9 ps of setup at SS after global routing and -46.3 ps on the
extracted wires of the routed database, and the ECO stage's three
threshold swaps met it (+4.4 ps in the report of its second run, +4.4 ps
at sign-off). The layout and sign-off figures below are run 25's, the
layout of release 1.3. The starting utilization, three findings on
fixed orders (O1 to O3) and the ECO stage's repair with new cells stand in
`signoff/pending`.

## Releases

| release | commit | `make signoff` | `--release` | own checks | what changed |
|---|---|---|---|---|---|
| 1.0 | d9ce750 | `SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | `SIGNOFF PASS stream_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | 7 of 8 passed; the clock-tree report failed on the `clk_core` insertion, 369.3 ps at SS against 350 ps | first release (run 12, `runs/12_release.rst`) |
| 1.1 | e8e134a | `SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | `SIGNOFF PASS stream_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | 8 of 8 passed; after the run `make views-check` 7 of 7 and `make scan-check-broken` 7 of 7 cases on both databases | the OUT unit's copies of its state (RTL freeze table); the core tree's branch buffers and SRAM feeds; `shift` hold repaired against the shift constraints; stage reports at every corner; the ECO stage's crossing trim and its stop on any miss; runs that repeat; the clock-trunk routing rule; the matching's core root delay, register wire pairs and targets; the scan check on the final database (run 17, `runs/17_release.rst`) |
| 1.2 | 40a624e | `SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | not run | 8 of 9 passed; the starting utilization failed (53.4% against 52%, listed in `signoff/pending`) | the fixes of review rows K1 to K13 (W order, receive buffers after a link reset, deselection bounds, dropped ACKs, TRB reads in turns, OUT credit, IN fill, IN grant, transmit idle, output edges, clock-unit scan, first OUT DP); the locked sustained rate; every session after the tree reading its constraints on its wires; the ECO stage's clock-pin buffers at TT; the release cases on the netlists (run 23, layout from fd28bc8, `runs/23_release_1_2.rst`) |
| 1.3 | 3c43249 | `SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | not run | 8 of 9 passed; the starting utilization failed (53.5% against 52%, listed in `signoff/pending`) | the fix of review row L1, a doorbell kept across each link unit's TRB fetch, with its four release cases; the ECO trim's swaps of the core tree's root chain (run 25, which repeated run 24 from an empty build folder, `runs/25_doorbell_fix_repeat.rst`) |

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| testbench runs on the RTL | all pass | 15 of 15 bench items (12 runs) pass | run 25, `signoff run` |
| ERDY to first AR on a hit | at most 13 core cycles | 12 | testbench `erdy`, run 25 `signoff run` |
| sustained rate on every link, both directions at once (`bench_tx_port_cycles_per_dp`, `bench_rx_port_cycles_per_dp`) | at most 262 port cycles a 1,024-byte DP (the link rate: 259 a DP plus 3 for each transaction packet in the window) | 262.00 port cycles a DP received and sent on every link, at `STAGING_DEPTH` 3, 4 and 5, so the link is never idle in the window of 14 DPs; 262 and 262 in `signoff run` | testbench `workload`, `make bench-depths` on commit 2dc42ed; run 25 `signoff run` |
| 1,024-byte DP on a link, `sop` to `eop` | 256 port cycles | 256 | testbench `workload`, run 25 `signoff run` |
| fabric stalls (R refused, W gaps) | 0 | 0 | testbench `workload`, run 25 `signoff run` |
| line and branch coverage, all runs | at least 90% each | 96.75% lines, 95.97% branches (8 of 8 items) | run 25, `signoff run` |
| mutants caught | at least 85% of all and 70% in control logic | 28 of 30, and 20 of 20 in control logic; the sign-off's draw leaves the two survivors named below | run 25 `signoff run` mutants; `make check-bench` in the CI rehearsal of commit ecf870a gave the same |
| bench on the netlists, from random starts | all pass | 24 of 24 items pass, on the synthesized and the final netlist | run 25, `signoff run` |
| release cases on the netlists | all pass | 36 of 36 release cases of commit 3c43249 on the final netlist; the three cases of review row L2 have not been run on a netlist | run 25, `make release-cases-netlist` in `make signoff` |
| no control output unknown after reset | none | none on the final netlist | run 25, `make fourstate` in `make signoff` |
| instances | about 140,600 planned, at most 150,000 | 146,763 synthesized, 166,942 after routing | run 25 |
| macro area | at least 9,490 um² | 9,490.3 um² | run 25, `signoff run` |
| die area | at most 53,400 um² | 53,364.1 um² (324.54 x 164.43 um) | run 25, `signoff run` |
| starting utilization | 52% | 53.5%, open and listed in `signoff/pending`; 62.7% with macros after routing | run 25, `make utilization` |
| outline | 2:1, long edge south | core 320.2 x 160.1 um | run 25, `signoff run` |
| routing violations | none | none after detailed routing and the ECO stage; no open or short over 168,117 signal nets; 1,335,951 um of wire and 1,895,773 vias | run 25, `signoff run` routing |
| setup slack, `clk_core`, SS | 0 or more after routing | +20.0 ps, with no threshold swap for setup in the ECO stage | run 25, `signoff run` |
| hold slack, all corners and modes | 0 or more after routing | +8.4 ps | run 25, `signoff run` |
| insertion delay, SS | 350 ps core, 420 ps divided | 348.0 ps core (346.7 ps in `shift`), 342.0 ps port, 342.9 ps register | run 25, `make clock-tree-report` with extracted wires |
| insertion delay, FF | 350 ps core, 420 ps divided | 250.9, 255.5, 233.3 ps | run 25, `make clock-tree-report` |
| skew within a domain | at most 80 ps | core 39.2 ps at SS, 38.2 ps at FF; port 54.5 and 46.0 ps; register 3.6 and 3.7 ps | run 25, `make clock-tree-report` |
| clock-pin slew at TT | at most 60 ps | 35.7 ps worst, in both modes; none of 21,973 clock pins over | run 25, `signoff run` clocks |
| crossing-pair skew, SS and FF | at most 80 ps | 50.6 ps at SS, 33.0 ps at FF; every pair's setup and hold met, no untimed endpoint | run 25, `make crossing-report` |
| crossing means against the core tree | within 20 ps | `func`: port -0.7 and register +4.5 ps at SS, +9.8 and -7.0 ps at FF; `shift`: +1.7 and +7.3 ps at SS, +10.9 and -5.4 ps at FF, after the ECO stage's trim | run 25, `make clock-tree-report` |
| port skew at port registers, `divider_sync` included | at most 62.5 ps or 30 ps from the mean | every port passes (worst 17.0 ps, at FF in `shift`) | run 25, `signoff run` clocks |
| slew, capacitance, fanout | at most 0.32 ns at SS | every item passes (13 of 13); worst slew 0.276 ns | run 25, `signoff run` electrical |
| scan chains | 16, one domain each, within 10% of their domain's mean | 16, one domain each (13 core, 2 port, 1 register), within 0.1% of their domain's mean, equal on the stitched and the final database | run 25, `make scan-check`; the scan shift passes all 16 |
| SLVT share | at most 28% | 1.3% (2,249 cells) | run 25, `make vt-share` |
| static IR drop per rail | at most 3% | 0.90% (VDD), 0.84% (VSS) at 82.5 mW (TT) | run 25, `signoff run`, an estimate (SRAM power from Liberty and the limits only) |
| DRC | clean | no marker in the judged rules on 113 of 561 windows (71,680 markers in 18 rules that the command does not judge) | run 25, `signoff run` |
| LVS | clean | every item passes (7 of 7 (the kit has no device-level deck, so metal and vias are traced to the cells' pins) | run 25, `signoff run` |
| port budgets of the timing models | fabric 625 ps, links 1.0 ns, registers 2.25 ns | met at SS, TT and FF in run 23; not read back on run 25's views | run 23, `make views-check` (7 of 7 steps, on the views of the final database at 40a624e) |
| CI time | about 20 minutes | 17 min 35 s (1,055 s), 17 of 17 steps passed | commit af4b331 run as CI runs it (`.ci/run` in a clean clone with an empty HOME, nothing else running); commit ecf870a took 19 min 31 s beside run 25's global routing; the last CI, of commit 3c43249, took 22 min 21 s (1,341 s) |

Figures marked with `signoff run` come from `make signoff`'s sign-off run
on run 25's final database at commit 3c43249; `runs/signoff.csv` holds
that run's figures. Every stage figure of run 25 equals run 24's. The
SRAMs have only a typical timing view, derated in the SDC, so every
timing figure that passes through an SRAM is an estimate.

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
| 312d4cd | the control part takes each single W beat of IDs 4 and 5 from the source that the manager's write order holds at its head | review row K1: an event and a context write-back started in consecutive cycles behind a payload burst swapped their beats |
| d6268db, 908e700 | a link reset frees every receive buffer of the link, and the IN unit frees its buffers on every path back to idle; a DP whose ACK has gone is written in full and kept | review row K2: after a link reset during an IN DP the link's receive buffers stayed taken |
| ed7e40d, 29923f1, 14bc97b, 8524d33, ccfc994 | the OUT unit takes ACKs at once, keeps its credit end as a sequence number, queues up to four owed completion events, stops the old selection on a deselecting NRDY or ERDY and drops later ACKs of it; the transmit side drops a held END that such a packet makes stale | review rows K3, K4 (P9) and K6 |
| b27d95f, f293f54 | TRB reads of the selected streams and the doorbells' prefetches take turns | review row K5 (O4) |
| 0f3a757 | a short IN DP that fills its TRB completes it | review row K7 |
| 3304d4f, aeca339, 4e799b3 | the IN grant counts a buffer being written as free, the ACK of a 1,024-byte DP goes once its write bursts have started, and on the transmit side it goes ahead of a waiting OUT DP | review row K8: one IN DP every 292 to 297 port cycles alone, 653 beside OUT |
| 69c9848, f38ad69 | the transmit sender keeps two headers and stages a DP while a transaction packet goes out | review row K9 |
| 1f47531, 85675a6 | the link and register output gates take the synchronized resets alone, the false path from `rst_core_n` covers only the five `m_axi_*` valid and ready outputs, and the scan swap keeps only the synchronizer stages and the dividers plain | review rows K10 (S2) and K11 |
| aad4781 | each link unit keeps a doorbell for its stream from the walker's taking of its TRB fetch to the result, and fetches again on an empty result; the OUT unit stays in RUN on a doorbell in the cycle in which it would go to FINISH | review row L1: release 1.2 lost a doorbell sampled while the walker reported an empty TRB read, and sent END after the doorbell's PRIME |
| 8d3e869, 59b31af | the transmit framer moves an OUT END's first word only at an edge that loads its link skid's output register, so the END is offered as it moves and a withdrawal drops it until then | review row L2: an END of a deselected stream started 9 port cycles after the deselecting NRDY, against 8, from the skid's second entry, where no withdrawal reached it |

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
  `make model`), which pass with the OUT ACK rule and the IN grant of
  release 1.2.
- The whole RTL at full size, frozen with the changes listed above. The
  protocol models' two findings are fixed in it: sequence numbers count a
  stream's DPs across selections, and an IN DP is taken only inside the
  current grant. A transaction packet with `rx_error` is dropped.
- A self-checking testbench written from the specification, whose cases
  come from the reference model in `model/`, in 12 runs: the reselect run
  (OUT ACKs that the engine drops while their stream is not selected,
  three reselection delays, the IN earlier grant, errored DPs, a short IN
  packet, an ERDY without NRDY, sequence numbers that wrap, and IN ACKs
  held at a stalled link while the engine walks over TRBs of another type), errored
  transaction packets with the link's retry, a test-mode run in the core
  reset run, the start-up sequence's `divider_sync` pulse in and out of
  phase in the register reset run, and `EP_STATE` read in the port reset
  run while an OUT and an IN endpoint hold their streams and for an
  endpoint that no unit has selected. The link device model answers a copy
  of a DP that it has already taken with ACK(expected, NUMP).
- Review finding F1 (`doc/design_review.rst`): a one-line fault in the
  scheduler's `EP_STATE` read (`!=` for `==`) passed every test in CI,
  since no run read `EP_STATE` while a stream was selected. The port reset
  run's reads now fail on it, first with `register 0000100c reads 00090001,
  expected 00070001`, and `make rtl-faults` (in CI) applies the fault to a
  copy of the RTL and expects that error. The RTL is unchanged, so run 23's
  layout and sign-off stand. The port reset run with the new reads passes
  on the synthesized netlist of commit 959d9c8's CI rehearsal
  (`make release-cases-netlist NETLIST_CASES=reset_port`); it has not been
  run on a final netlist.
- Review row L1 (`doc/design_review.rst`): release 1.2 lost a doorbell
  that the register port sampled while the walker reported an empty TRB
  read of the selected stream, or in the cycle in which the result reached
  the link unit, and sent END after the doorbell's PRIME, so the posted
  TRBs were left behind. Since commit aad4781 each link unit keeps such a
  doorbell from the walker's taking of its fetch to the result and fetches
  again, and the OUT unit stays in RUN on a doorbell in the cycle in which
  it would go to FINISH. The four `doorbell_fetch_` release cases sweep the
  doorbell from 4 core cycles before to 4 after the read's R beat, with
  the read's data taken at AR. Before the fix the OUT cases fail at +1 and
  +2 and the IN cases at +1, at `STAGING_DEPTH` 3, 4 and 5; with it all
  four pass at each depth, and `make rtl-faults` (in CI) applies the units
  before the fix and expects each to fail as recorded. Release 1.3 (run
  25) is the signed-off layout of the fix, and the 36 release cases of
  that commit pass on its final netlist.
- Review row L2 (`doc/design_review.rst`): an OUT END of a deselected
  stream could start 9 or more port cycles after the deselecting NRDY or
  ERDY, against the 8 of OUT step 5, when the transmit framer had moved
  its first word into the second entry of the link skid behind a word
  that `tx_ready` held. Since commit 59b31af the first word of an OUT END
  moves only at an edge that loads the skid's output register, so the
  END is offered as it moves and a withdrawal drops it until then. The
  release cases `release_end_withdraw_nrdy`, `release_end_withdraw_erdy`
  and `release_end_withdraw_reselect` hold an IN ACK ahead of the END and
  sweep the deselecting packet, an ERDY that selects the stream again and
  the time `tx_ready` stays low, and the link device's END bound fails an
  END of the old selection that starts later than 8 port cycles after the
  deselecting packet. Before the fix the three cases fail at
  `STAGING_DEPTH` 3, 4 and 5; with it all 39 release cases pass at each
  depth, and `make rtl-faults` (in CI) applies the framer before the fix
  as `fault_end_skid` and expects it to fail as recorded. No layout holds
  this fix yet (see Open).
- Review findings P2 and C2 (`doc/design_review.rst`): the reselect run
  covers the dropped OUT ACK and the register reset run the divider load,
  and both pass. `make device-copy-bad` shows the P2 scenarios failing on
  a link device that takes the copy as new data or leaves it unanswered.
  The short `clk_reg` period of a pulse out of phase outside reset is a
  timing hazard that RTL simulation cannot show, so the integration rule
  stays its fix.
- Where requests meet: the interface specification gives the outcome, or
  says that the order is free, for every resource that two requests share
  (the selections and waiting ERDYs of each link, the fabric table, the
  AXI IDs and write channel, the context cache, the ring walker, the
  packet buffers, the event writer and the register port), with the runs
  that show each. `make order-runs` passes 9 of 9 runs, and
  `make order-bad` fails each of its 9 bad bench copies as recorded. Three
  of the stated orders are findings, listed below as open. TRB reads take
  turns since release 1.2's fixes (finding O4).
- Power by class, unit and load-enable flop from the sign-off's power
  table (`make power-breakdown`, run 18): of 78.1 mW at TT, 39.4 mW are the
  SRAMs (an estimate), 19.3 mW flops, 15.5 mW the clock tree, 3.8 mW logic
  and 0.13 mW hold buffers; 19,825 of 20,895 flops hold their value through
  a load enable, and the 16,452 of them loaded in under 10% of the cycles
  take 15.3 mW (`runs/18_repeat.rst`).
- Timing: setup +20.0 ps at SS and hold +8.4 ps over every corner and mode
  on the routed and extracted database, with the repair on scaled estimates
  and margins (`doc/specification.rst`, "Repair margins"); `shift` hold is
  repaired against `constraints/shift.sdc` at SS, TT and FF after the tree
  and after global routing, every session after the tree reads its
  constraints on its wires, every stage reports both modes at every corner,
  and the ECO stage stops on any miss (run 25).
- Electrical: no pin over the slew, capacitance or fanout limits, with every
  signal port buffered beside its pin and `test_mode` set free while slew is
  repaired (run 25).
- The clock structure: the divided clocks are clock gates on the buffered
  pin clock, the divider flops have a clock buffer of their own, and
  `divider_sync` is sampled on the core tree. The matching puts a sized
  buffer at the core root for the late port tree and builds the register
  root from buffers that drive 80 um of wire, so that each divided domain
  moves with the core from SS to FF; global routing keeps a free track
  beside every clock trunk; the ECO stage measures the extracted crossing
  means and trims them by threshold swaps, of the divided trees' buffers
  and, for a divided domain that comes late, of the core tree's root chain
  (9f90692). In run 25 the trim's 11 swaps bring every crossing mean
  within 10.9 ps of the core's in both modes at SS and FF, the core
  insertion is 348.0 ps at SS and the core skew 39.2 ps. The ECO stage
  buffers every register clock pin over 50 ps of slew at TT and stops on
  any over 60 ps; in run 25 the worst is 35.7 ps, so no buffer was
  placed, and the clocks check passes 16 of its 16 items.
- Constraints for `func` and `shift`, the pin file, and the flow stages from
  synthesis to GDS and the hand-off views, each saving a database; run 25
  took the whole design through them from an empty build folder.
- Runs repeat. Run 18 built release 1.1 again in a fresh clone of e8e134a
  with an empty build folder and `make signoff SIGNOFF_FLAGS=--record`, and
  every stage's result equalled run 17's: the synthesis netlist, each
  database up to the clock tree byte for byte, the DEFs and guides of
  global and detailed routing, the ECO stage's measurements, swaps and
  SPEF, the final DEF, netlists and GDS, every hand-off view, every stage
  report, and the sign-off figures in `runs/signoff.csv` line for line
  (SPEF and GDS but for their dates, `runs/18_repeat.rst`). Run 25 built
  run 24's commit again on another machine, and every stage figure and
  the ECO stage's swaps equalled run 24's (`runs/25_doorbell_fix_repeat.rst`).
- The hand-off views of run 25's final database (`make views`,
  `doc/integration.rst`): GDS, an abstract, timing models at SS, TT and FF,
  each written in a session with one corner loaded, both netlists, SPEF, the
  constraints of both modes after the tree, the pin file and the crossing
  report. `make views-check` read each back on run 23's views (7 of 7
  steps), and the models met every port budget; it was not run on run
  25's.
- Scan stitching by location into 16 chains with its checks in CI.
  `make scan-check` follows each chain through buffers and inverters on the
  stitched and the final database and holds both to the chains report; on
  run 25 both passed, and on run 23 each of the eight
  `make scan-check-broken` cases failed its check on both databases. The
  scan shift and `make fourstate` pass on run 25's final netlist.
- Routing, DRC and LVS on run 25's final database and GDS.
- The hold buffers of run 17 counted by endpoint class and repair
  (`make hold-buffers`, `runs/17_release.rst`): 10,321 cells, 4.9% of the
  cell area and 0.17% of the power at TT, three quarters of them on
  scan-data inputs.
- Releases 1.0, 1.1 and 1.2, above.
- The fixes of release 1.2 in the RTL, the constraints and the scan swap,
  one for each case that release 1.1 failed at its ports (review rows K1 to
  K11): W beats of IDs 4 and 5 in AW order, receive buffers after a link
  reset, a deselecting NRDY or ERDY acted on within 6 port cycles whatever
  the event ring holds, ACKs dropped in a row (P9), TRB reads in turns
  (O4), the OUT credit while an ACK is applied, a short IN DP that fills
  its TRB, the IN grant at the link rate beside OUT, no idle transmit cycle
  after a transaction packet, link and register outputs that change only at
  their own clock's edges (S2), and every functional flop of the clock and
  reset unit in the chains, and the first DP of an OUT selection that
  cannot start at once (K13). `make release-cases` (in CI) runs these 32
  cases, the four of review row L1 and the three of review row L2 at
  `STAGING_DEPTH` 3, 4 and 5 and
  passes, and `make release-cases-netlist` passes the 32 on run 23's
  synthesized and final netlists and fails K13's four on run 21's final
  netlist. The case of each fix, named in its
  review row, failed on release 1.1's RTL; the list also holds dropped-ACK
  cases at credits 2 and 3, the full queue of owed events and the early IN
  ACK's case (`in_ack_walk`), of which some pass on release 1.1 too. The
  scan fix is held by the floorplan check and `scan_check_clock_unit_plain`.
- The throughput check: the workload measures each link's sustained rate
  in each direction with both directions running and fails above the link
  rate (review row K12): 262.00 port cycles a DP on every link in each
  direction at depth 3, 4 and 5 on commit 2dc42ed. The locked limits hold
  it as `bench_tx_port_cycles_per_dp` and `bench_rx_port_cycles_per_dp`,
  at most 262, and `signoff run --only lock,design,bench,mutants` on commit
  fd28bc8 passed with 262 for both and the two survivors named below.

Open:

- No layout holds the fix of review row L2 (commit 59b31af): the last
  signed-off layout is run 25, of commit 3c43249, whose RTL is aad4781's,
  and main's RTL is newer than it. A synthesis of the fixed RTL in the CI
  rehearsal of commit ecf870a gave 147,159 cells and 17,937.9 um², so the
  frozen outline starts at 53.5%, as in run 25. The new path from a link's
  `tx_ready` to the framer's header walk has been timed only in that
  rehearsal's placement, with estimated wires, where the worst `clk_port`
  path had +265.6 ps at SS, and the three `release_end_withdraw_` cases
  have not been run on a netlist.
- The END sweeps of review row L2 hold only an IN ACK ahead of the END,
  never a PRIME or a DP. They cannot place the END's hand-over 3 to 6
  port cycles after the deselecting packet, since the ACK that ends the
  TRBs must come first. The reselect sweep uses idle gaps of 0, 1, 2, 4
  and 9 port cycles and `NUMP` 4. The link device watches an END across a
  reselection by ERDY only in that sweep; other runs stop watching the
  stream at the ERDY. The sweep takes an END as the new selection's once
  the TRB read after the ERDY has returned, which rests on the engine
  reading the ring again after every ERDY (OUT step 5), and an END in the
  port edge of that read's last R beat counts as new. The link device
  copies that showed the new checks failing were built by hand and are
  not kept as patches. The link device's added code moved the IN NRDY at
  the end of each round by one port cycle, through an existing race
  between its threads in one time step; no check depends on it.
- The trim's core-chain swaps make every core register later, by about
  19 ps at SS in runs 24 and 25, and the trim does not hold the core's
  insertion to its 350 ps limit itself; only the clock-tree report after
  the stage measures it. Run 25's latest core sink is at 348.0 ps at SS,
  close to the limit (run 23's was at 336.6 ps, and run 24's routed
  database before the trim at 328.5 ps).
- A doorbell for a stream that its link unit is leaving on a deselecting
  NRDY or ERDY (the OUT unit's DRAIN, the IN unit's stop) is not acted on:
  its PRIME may have reached the link while the stream was still selected,
  where the device ignores it, and the unit then leaves without an END.
  The interface specification does not give the outcome of a doorbell
  that meets such a deselection. Found by reasoning, not simulated.
- `signoff run --release` has not been run on releases 1.2 and 1.3; its
  last run was on release 1.1 (run 17). Run 23's layout has not been
  repeated. Its
  second ECO stage ran its clock-buffer session from commit d09c9a1 and its
  final check from 40a624e, whose change leaves the buffering path as it
  was, and the stage's input stamp was rewritten to 40a624e's script by
  hand so that no stage ran again (`runs/23_release_1_2.rst`). One
  unregistered decision, from the IN unit's request to the transmit
  sender's header stores (`rtl/stream_scheduler.sv`), was not looked at on
  its own.
- The placement, tree-building and matching sessions still read their
  constraints before the tree's wires exist; they run with ideal port
  budgets or before the tree and were left as they were when the later
  sessions moved to reading on the wires (27e279c).
- The OUT unit's first DP of a selection starts its fabric read even while
  a stop is pending (`fast_ready` does not test `stop_pending`); the DP is
  not sent, so nothing changes at the link. Found by reading the RTL, not
  simulated.
- CI took 22 min 21 s on commit 3c43249, 18 min 4 s on 1eceaff, 27 min
  2 s on e0ac0f2 and 31 min 46 s on d09c9a1, against the aim of about 20
  minutes; commit d4d1486, run by hand as CI runs it, took 21 min 43 s. The flow steps set that
  time: `place`, which runs synthesis, the floorplan, the grid and
  placement, took 943 s, `stitch` 135 s and `early` 208 s, while the
  function steps beside them took 651 s in all, `check-bench` 258 s,
  `release-cases` 164 s and `rtl-faults` 164 s of it.
- No run reads `EP_STATE` while a stream is switching (state 2), so a
  fault that swaps the moving and switching codes of the scheduler's state
  read would pass the tests; found by reasoning after review row F1, not
  tried.
- Read latency near the bounds of the specification's Throughput section,
  with all four links at full rate in both directions: in uncommitted
  runs on main the links' IN direction fell to 350 to 520 port cycles a DP
  at about 76 core cycles of latency (four bursts a packet), rather than
  slowing by a few cycles, because a link's waiting read wins over its
  waiting write at the fabric table and an IN DP's last write burst waits
  behind an OUT DP's reads. Not changed.
- The OUT unit leaves DRAIN after a retry ACK by checking only the held
  ACK registers, so an advancing ACK taken in the very cycle it leaves
  would leave the next sequence number behind the acknowledged one. Only a
  device that contradicts its own retry sends that ACK; found by reading
  the RTL, not simulated. The DRAIN mutant's second effect, no wait for a
  read burst in flight when a link reset comes, was not analysed.
- Starting utilization: the fixes grow the synthesized cells to
  18,346.3 um², and deriving the OUT unit's DP end offsets, fill sizes and
  stop residual instead of storing them (fd28bc8) brings them back to
  17,900.7 um², so the frozen outline, which the locked die limit holds,
  starts at 53.4% against 52% (run 23). The doorbell kept across each
  link unit's TRB fetch (review row L1) takes them to 17,918.6 um² and
  53.5% (runs 24 and 25), and the fix of review row L2 to 17,937.9 um²,
  also 53.5% (the CI rehearsal's synthesis at ecf870a). The band of a point needs at most
  about 17,680 um². A further attempt, which also steps the IN unit's sums
  by 1,024 bytes, reached 17,790.4 um² and 53.2% in synthesis and the
  floorplan, and is not in release 1.2. The rest is the OUT units' queues
  of owed events, about 580 um², which the DP records cannot hold without
  holding back a DP. It is listed in `signoff/pending`, and the floorplan
  and `make check-floorplan` show it as open.
- Review findings O1 to O3 (`doc/design_review.rst`): three fixed orders
  hold a request back for as long as the requests ahead of it keep coming.
  A waiting ERDY of a higher endpoint waits through later ERDYs of lower
  endpoints (`order_erdy_turns`), a link that holds its transmit side holds
  back the PRIMEs of every later doorbell (`order_prime_held`), and an
  event waiting for room goes behind later events of lower links
  (`order_event_turns`). Each case fails as recorded and is listed in
  `signoff/pending`.
- The ECO stage repairs by threshold swaps alone in the release. Its repair
  with new and resized cells (on main since release 1.0, `ECO_REPAIR=1`, off
  by default) met setup and hold on a copy of run 10's routed database with
  estimated wires on the 800 changed nets (338 new and 56 resized cells,
  `runs/10_eco_repair.rst`), but the detailed route of those nets has not
  finished: it stopped on DRT-1231 at an untouched scan-enable pin, then
  ran out of memory, then was stopped at 1,545 violations. It needs about
  23 GB. Listed in `signoff/pending`.
- Setup at SS is +20.0 ps in release 1.3, with no threshold swap for setup,
  and +4.4 ps in release 1.2. Run 23's global route ended at
  -10.9 ps, after its setup repair had reached +20.1 ps before the second
  electrical and the hold repairs, and the routed database's extracted
  wires read -46.3 ps, which three threshold swaps met. Release 1.1 had
  +0.6 ps with no swap. A run whose extraction reads further off leans on
  the ECO stage's threshold swaps alone, capped at 250 moves.
- The mirroring's order rests on the allocator: with changed malloc
  settings, a session read afresh mirrored four cells differently. Runs 17
  and 18 ran with the default settings. The release run with `--release`
  was run once, in run 17.
- The port domain's extracted crossing mean came 5.7 ps earlier than its
  estimate in run 17 and 7.0 ps later in run 16, so the matching's error on
  it is not of one sign; the window held it either way.
- Three BUFx2 that the repair after the tree hangs on scan nets
  (`rebuffer5580`, `rebuffer5600`, `rebuffer5606` in run 14) drive nothing.
  They, the tree's dummy loads and 119 unread SRAM read-data bits are the
  238 drivers that run 14's final SPEF left unannotated; no timing path
  runs through any of them. Run 23's final SPEF leaves 207 unannotated,
  which were not sorted by kind.
- Two mutants survive the bench in the current draw, and neither changes
  anything at the ports. Bit 2 of a staging FIFO's write count
  (`rtl/staging_fifo.sv`) can be set at depth 3 only while the core reset
  holds the transmit sender, the count's only reader, in reset with its
  credit cleared, since the write side advances only while the FIFO is not
  full. The port mux's test select stuck at the functional leg
  (`rtl/clock_mux.sv`) leaves the functional mode as it is, and in test mode
  the mux then passes the gated pin clock and the pin clock together, which
  is the pin clock. `make check-bench SIGNOFF_CORES=4` on commit f1b9ae1
  caught 28 of 30 mutants in all and 20 of 20 in control logic, and the
  sign-off runs of run 21 at commits 5486853 and dfe2de8 left the same two
  survivors (at 26541a1, before the `reset_port` and `reselect` cases, four). The OUT
  unit's wait in DRAIN for an ACK that it still applies or keeps
  (`rtl/out_transfer.sv`) is tested where a link reset meets the ACK, in
  the `reset_port` run. After an NRDY or ERDY the unit writes
  the context back two core cycles after DRAIN at the earliest, and by then
  it has applied every ACK that came before the deselecting packet, because
  packets reach it at least two core cycles apart and an ACK steps one DP a
  cycle. This rests on reading the RTL, not on a proof.
- The SRAMs have a typical timing view only, so timing through them, power
  and IR drop are estimates.
- Simple tables in the older documents and run records whose first column
  wraps onto a second line render as extra rows, since a simple table reads
  each such line as a row. The tables of the interface specification where
  requests meet were rewritten as list-tables; the others were not.
- `scripts/power_breakdown.py` is about 1,100 lines, most of them readers
  of the Liberty, netlist and SPEF files. Its unit shares rest on a stated
  path-count rule, its enable duties are bounds, not samples at the clock
  edge, and 69 enable flops have no enable found within its 14-input cones
  (`runs/18_repeat.rst`).
- The stage scripts repeat their timing-report block, and the four-state
  bench repeats the main bench's port connections; neither is factored out.
  The case generators share one command-line entry, but their scenario
  set-up and the bench's per-case check blocks still repeat in shape.

## Release runs

Each release is built from a clean checkout of its commit with an empty
build folder: `make signoff SIGNOFF_FLAGS=--record` once, which builds the
design from the RTL to the hand-off views, runs the whole sign-off and
writes its figures to `runs/signoff.csv`, and then `signoff run
signoff/stream_engine.toml --release` with its own `--out` on the same
results, whose record check compares those figures. The hand-off views are
those that `make views` writes from the release's final database into
`build/stream_engine/views`.

Release 1.0 (run 12) reached the `clk_core` insertion of 369.3 ps at SS
against 350 ps after three attempts, so its own clock-tree report failed.
Runs 13 to 16 on the way to release 1.1 met the insertion but not, every
time, the crossing means or `shift` hold: runs of one commit differed by up
to 16 ps, the port tree came late by itself, and the register domain moved
28 to 33 ps against the core from SS to FF. Release 1.1 (run 17) has each
of these at its cause: runs repeat, `shift` hold is repaired against the
constraints that sign-off reads, and the matching of commits 66e44ec and
e8e134a puts delay of the kind the core tree has into the divided roots
(`doc/specification.rst`, "Clock trees").

Release 1.2 took two layouts. Run 21 (commit 26541a1) routed cleanly and
met setup but missed hold in `shift` at FF by 3.5 ps at sign-off, since
the flow's sessions chose the port budgets' reference registers from
arrivals without wires; run 23 (layout from commit fd28bc8) has every
session after the tree read its constraints on its wires. Its first
sign-off, in the clone of the layout at 56252b5, failed one clock pin's
slew at TT; the clone then moved to 40a624e, whose ECO stage buffers such
pins, ran the ECO stage, the final stage and the views again, and signed
off. The release run with `--release` was not made for it.

Release 1.3 is run 25, which built commit 3c43249 (run 24's RTL and
flow) from an empty build folder and gave run 24's result at every stage.
Its `--record` figures are in `runs/signoff.csv`, and the release run with
`--release` was not made for it either.

## Since release 1.1

Main holds release 1.2's fixes, listed as changes after the freeze above,
and run 23 is their layout. Besides the fixes, main has:

- the release cases (`model/release_cases.py`, `model/release_cases_link.py`,
  `make release-cases`, in CI) and their checks in the bench: the W order of
  single beats, the code-26 residual after a link reset, the deselect bounds
  of OUT step 5, the credit rule on every OUT DP, a TRB's end by a short DP,
  the idle transmit side after a transaction packet, the output edges in
  reset on every run, and the sustained rate in the workload;
- the order runs where two requests meet on one resource, with the outcome
  of each in the interface specification, `make order-runs` and
  `make order-bad`, and three open runs for findings O1 to O3;
- the OUT protocol model with the selection lookup, credits of 1 to 4 and
  the device's answer to a copy, and the IN model with the grant of two
  buffers;
- `make hold-buffers`, `make power-breakdown` and their bad cases, and the
  bench cases for review findings P2 and C2;
- the bench cases for an OUT ACK that meets a link reset (`reset_port`) and
  for an END that has started when NRDY comes (`reselect`);
- `EP_STATE` reads of selected and unselected endpoints in the `reset_port`
  run, and `make rtl-faults` with the fault of review row F1;
- the fix of review row L1, a doorbell kept across each link unit's TRB
  fetch, with its four `doorbell_fetch_` release cases, the memory model's
  held TRB read whose R beat the host places, the link device's check of an
  END against the PRIMEs before it, and the units before the fix in
  `make rtl-faults`;
- the fix of review row L2, an OUT END's first word held at the transmit
  framer until the link skid's output register loads, with the three
  `release_end_withdraw_` release cases, the link device's END bound after
  a deselecting NRDY or ERDY and across a reselection, and the framer
  before the fix in
  `make rtl-faults`;
- the RTL's names for the flops of widened memories in the final stage
  (`scripts/memory_names.py`), with the scan chains report of the final
  database in those names, the own sign-off steps on the final database's
  extraction, and `make check-memory-names` in CI;
- every timing session after the tree reading its constraints on its
  wires (`read_constraints_on_wires` in `flow/setup.tcl`);
- the first-DP fix of review row K13 with its four release cases and
  three copies that miss their situation, and the OUT unit's derived DP
  end offsets, fill sizes and stop residual;
- the locked sustained-rate goals;
- the release cases on the netlists (`make release-cases-netlist`, one of
  `make signoff`'s own steps);
- the ECO stage's clock buffers for register clock pins over the slew aim
  at TT and its stop on any over the sign-off's 60 ps (run 23's second ECO
  stage);
- the ECO trim's swaps of the core tree's root chain, which can make a late
  divided domain earlier against the core (run 24's second ECO stage);
- the records of runs 18 to 24.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, testbench and mutant checks, coverage, the release cases, the RTL faults, the four-state run and its bad case, the widened memories' names check and the ECO checks, with the flow through placement, the floorplan check, the scan stitch and its checks and early sign-off beside them; it ends with a count of the steps that passed |
| `make` | the whole flow to GDS and the hand-off views in `build/stream_engine/views` |
| `make views`, `make views-check` | the hand-off views of the final database in `build/stream_engine/views`, and their read-back in the tools that use them (`VIEWS_THREADS`, 4 by default) |
| `make port-budgets` | the timing models' port arcs against the port budgets |
| `make signoff` | the views, then `signoff run` on every check beside the project's own checks on the final database and netlist (`SIGNOFF_CORES`, 8 by default, for the command; the own checks take up to 4 threads) |
| `make check-bench`, `make check-coverage` | `signoff run --only` the bench and mutants, or coverage |
| `make place`, `stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage in `build/stream_engine` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-check [FINAL_DB=...]` | holds the stitched and the final database to the scan targets and the chains report |
| `make scan-shift NETLIST=...` | shifts a pattern through every chain of a netlist |
| `make fourstate [NETLIST=...]` | four-state Icarus run of the RTL or a netlist |
| `make reports DB=... [SPEF_SLOW=... SPEF_FAST=...]` | crossing, clock-tree (in `func` and `shift`), SLVT and utilization reports on a database |
| `make hold-buffers DB=... [STAGE_DIR=... SIGNOFF_DIR=... SPEF_FAST=...]` | the hold buffers that each repair left in a final database, by the endpoint class they serve, with their area and their share of the sign-off power at TT (`hold-buffers-cases`: its stop on a missing stage database) |
| `make power-breakdown [FLOW_BUILD=... POWER_SIGNOFF_DIR=... POWER_REPORT=...]` | the sign-off power at TT by kind, cell class (clock tree with its wire and pin share, flops, logic, hold buffers, SRAMs) and unit, and each unit's load-enable flops with their enable duty in the workload, held to the sign-off figures; it writes `build/reports/power_breakdown.rst` (`power-breakdown-bad`: its stops on a power table cut off in a row and on one that does not reconcile) |
| `make report-cases`, `views-cases`, `scan-check-broken`, `scan-shift-broken`, `fourstate-bad` | each own check on its bad inputs, expected to fail |
| `make rtl-faults` | a one-line RTL fault that once passed every test (review row F1) and the OUT and IN units before the fix of review row L1, each a patch in `tests/cases` applied to a copy of the RTL, each expected to fail its bench run with its recorded first error |
| `make device-copy-bad` | the reselect run with a link device that takes a copy of a DP as new data, and with one that leaves the copy unanswered, each expected to fail with its recorded first error |
| `make check-outline` | the floorplan's frozen-outline stop on run 10's areas, two outside the 52% band and one listed as open, and the reader of the pending list |
| `make check-eco-swap` | the ECO stage's swap check on one good and six bad edits |
| `make check-eco-trim` | the ECO stage's choice of crossing-mean trims on tables of measured moves, with and without the core root chain's swaps, and its stops on tables that it cannot trim or parse |
| `make cts-match-cases` | the clock-tree matching's overshoot stop on a target below the register root's mean, on the tree database |
| `make check-eco-wires` | the ECO stage's lost-wire stop on a small block, with an unchanged, a swapped and a lost wire |
| `make check-eco-access` | the ECO route's retry on DRT-1231 and its stop on a net without wires or guides, on a small block |
| `make cases`, `make open-cases`, `make model` | test cases from the reference model, the cases that fail on an open item (the rows of `signoff/pending` that name a case in `tests/cases`, each with the text of its first ERROR line; three now), the Murphi models |
| `make dropped-acks`, `make dropped-acks-bad` | the cases with OUT ACKs dropped in a row that are not open, expected to pass, and the passing ones on a link device whose ERDY carries its own next number, expected to fail with their recorded first error |
| `make order-runs`, `make order-bad` | the bench runs where two requests meet on one resource (`doc/interface.rst`, Where requests meet), and their checks on bench copies with a deliberate bug, each expected to fail with its recorded first error |
| `make bench-depths` | the workload at `STAGING_DEPTH` 3, 4 and 5, with each link's sustained rate in each direction |
| `make release-cases`, `make release-cases-bad` | the cases that release 1.1 failed at its ports, the dropped-ACK and link cases and the doorbell cases of review row L1, at `STAGING_DEPTH` 3, 4 and 5 (`RELEASE_DEPTHS`), each expected to pass, and copies that miss what their case must reach, each expected to fail with its recorded first error |
| `make release-cases-netlist NETLIST=...` | the release cases (`NETLIST_CASES`, by default all 39) on a synthesized or final netlist at the default `STAGING_DEPTH`, built once, with the kit's cells modelled from its slow Liberty by Yosys; `make signoff` runs it on the final netlist |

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
moved, added or changed a cell. Each register clock pin whose slew at TT on
the extracted wires exceeds `CLOCK_SLEW_AIM` (50 ps) then gets a clock
buffer of its own beside it (`flow/eco_clock_slew.tcl`,
`CLOCK_SLEW_BUFFER`), whose nets the incremental detailed route routes
before the wires are extracted again, and at its end the stage stops on any
register clock pin over `CLOCK_SLEW_LIMIT` (60 ps, the sign-off's) at TT. With `ECO_REPAIR=1` it then repairs hold
in `shift` and slew, capacitance, setup and hold in `func` on the swapped
database, places the new and resized cells with every other cell locked,
and routes the changed nets in an incremental detailed route. A route that
stops on DRT-1231 is tried again with the named nets' wires taken off
(`ECO_ROUTE_TRIES`), and the stage stops if any net is left without wires.
It extracts the result again. It then measures each divided domain's
crossing mean against the core's at SS and FF in both modes and, where one
lies more than `CLOCK_TRIM_AIM` (12 ps) from it, swaps matching buffers,
root drivers and the buffers of the core tree's root chain (whose swaps move
both divided domains against the core) between SLVT and LVT, measures again
and stops beyond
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
