# Stream engine

The stream engine is the xHCI bulk-stream engine of a USB 3 host
controller. It moves bulk-stream data between system memory, through a
128-bit AXI4 manager port, and four USB 3.2 Gen 2 link layers. It resolves
each stream ID to its stream context through a two-way context cache, walks
the stream's transfer ring, runs the stream protocol (PRIME, ERDY, NRDY, DP,
ACK, END) for 32 endpoints, shares the fabric among the links with a slot
table, and writes completion events. It is one flat block in ASAP7 with
eight SRAM macros, to be closed at 800 MHz on `clk_core` at the slow corner
(SS, 0.63 V, 100 C), with `clk_port` (divide by 2) and `clk_reg` (divide by 4)
made on the block.

![Stream engine after global routing](runs/09_grt.png)

The picture is run 09's database after global routing: the eight macros in
one row along the north edge, the fabric and link pins along the south edge.
Its congestion map is in `runs/09_congestion.png` and the final layout in
`runs/09_final.png`.

**Status: not signed off.** Run 09 (RTL of commit bb5b7e5, stage scripts and
sign-off configuration of commit 6951478) is the latest routed database,
built by `make signoff` from an empty build folder, and the whole
`signoff run` in `func` and `shift` at SS, TT and FF ran on it
(`runs/09_whole_signoff.rst`). Its verdict is SIGNOFF FAIL: 24 checks pass,
`rtl` fails only on a pending row with nothing under it (now removed; `signoff run --only rtl` then passes), and
`slack`, `clocks` and `electrical` are open. Setup is met at every corner in
both modes, with 0.7 ps to spare at SS. Hold misses by 17.6 ps at FF in
`shift`, the divider flops have no clock tree, and 469 pins are over the
slew limit at SS. Each open item is in `signoff/pending` with its figures
and cause. The figures below name their run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| testbench runs on the RTL | all pass | 14 of 14 bench items pass | run 09, `signoff run` |
| ERDY to first AR on a hit | at most 13 core cycles | 12 | testbench `erdy`, run 09 `signoff run` |
| 1,024-byte packet on a link | at most 256 port cycles | 256 | testbench `workload`, run 09 `signoff run` |
| fabric stalls (R refused, W gaps) | 0 | 0 | testbench `workload`, run 09 `signoff run` |
| line and branch coverage, all runs | at least 90% each | 96.9% lines, 94.9% branches | run 09, `signoff run`; `make check-coverage` in CI |
| mutants caught | at least 26 of 30 and 14 of 20 in control logic | 29 of 30, and 19 of 20 in control logic, with the bench of commit 9e29523; 27 of 30 and 16 of 20 with run 09's bench | `signoff run --only lock,design,bench,mutants` on commit 9e29523; run 09, `signoff run` |
| bench on the netlists, from random starts | all pass | 22 of 22 items pass, on the synthesized and the final netlist | run 09, `signoff run` |
| no control output unknown after reset | none | none on run 09's final netlist (508 core cycles) | run 09, `make fourstate NETLIST=...` in `make signoff` |
| instances | about 50,000 (ceiling 100,000) | 140,646 synthesized, 156,410 after routing | run 09 |
| macro area | at least 9,490 um² | 9,490.3 um² | run 09, `signoff run` |
| starting utilization | 52% | 52.0%; 58.5% with macros after routing | run 09, `make utilization` |
| outline | 2:1, long edge south | core 320.2 x 160.1 um | run 09, `signoff run` |
| routing violations | none | none after detailed routing (six passes) | run 09 |
| setup slack, `clk_core`, SS | 0 or more after routing | +0.7 ps after the threshold-swap ECO (60 cells; -52.6 ps before it); met at TT and FF and in `shift` | run 09, `signoff run` |
| hold slack, all corners and modes | 0 or more after routing | func: +4.7 ps at FF, +13.3 ps at TT, +22.3 ps at SS; shift: -17.6 ps at FF (36 endpoints), +1.5 ps at TT | run 09, `signoff run` |
| insertion delay, SS | 350 ps core, 420 ps divided | 424.5 ps core (miss), 416.8 ps port, 396.5 ps register | run 09, `make clock-tree-report` with extracted wires |
| insertion delay, FF | 350 ps core, 420 ps divided | 295.8, 279.0, 249.1 ps | run 09, `make clock-tree-report` |
| skew within a domain | at most 80 ps | 49.4, 40.8, 5.4 ps at SS; 47.2, 41.0, 5.4 ps at FF | run 09, `make clock-tree-report` |
| crossing-pair skew, SS and FF | at most 80 ps | 36.3 ps at SS, 51.6 ps at FF; every pair's setup and hold met, no untimed endpoint | run 09, `make crossing-report` |
| crossing means against the core tree | within 20 ps | port -3.3 and register +1.1 ps at SS; -14.1 and -16.0 ps at FF | run 09, `make clock-tree-report` |
| divider flops' port skew | at most 62.5 ps | 385.8 ps at SS (miss), no tree between the pin and the three flops | run 09, `signoff run` |
| slew | at most 0.32 ns at SS | 469 pins over, worst 0.442 ns (miss) | run 09, `signoff run` |
| scan chains | 16, one domain each, within 10% of the mean | 16, one domain each; 0.1% within a domain, 93.4% across all | run 09, `make scan-check` |
| SLVT share | at most 28% | 1.3% (2,097 of 156,410 cells) | run 09, `make vt-share` |
| static IR drop per rail | at most 3% | 0.96% (6.7 mV) at 76.3 mW (TT) | run 09, `signoff run`, an estimate (SRAM power from Liberty only) |
| DRC | clean | no marker in the judged rules on 113 of 561 windows | run 09, `signoff run` |
| LVS | clean | every item passes (7 of 7; the kit has no device-level deck, so metal and vias are traced to the cells' pins) | run 09, `signoff run` |
| routing rules on the database | none | every item passes (6 of 6), no open, no short | run 09, `signoff run` |

Figures marked with `signoff run` come from the whole sign-off run on run 09's
final database (commit 6951478 for the configuration), whose figures are in
`runs/signoff.csv`. The SRAMs have only a typical timing view, derated in
the SDC, so every timing figure that passes through an SRAM is an estimate.

## RTL freeze

The RTL was frozen at commit 63e3e7f. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is listed here.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 139,813 (140,464 after the changes below) | run 04 (run 07) |
| synthesized cell area | 17,087.6 um² (17,128.8 um²) | run 04 (run 07) |
| macro area, eight SRAMs | 9,490.3 um² | floorplan |
| core at 52% utilization, 2:1 | 51,111.3 um², 319.72 x 159.86 um (51,190.6 um², 319.97 x 159.99 um) | floorplan derivation |
| core on the row grid | 320.220 x 160.110 um (593 rows), 51.9% with run 07's cells | run 04 |
| die, with 2.16 um for the pins | 324.540 x 164.430 um | run 04 |

The outline stays as frozen, since run 07's synthesized cells and the macros
fill its core to 51.9%.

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

## Size

`STAGING_DEPTH` may be 3, 4 or 5. Every testbench run passes at all three,
and depth 3, the one nearest the planned size, is the default. The whole
block is still about three times the planned 50,000 instances, so the
figure is reported as it is: no function was cut and nothing was added.

| `STAGING_DEPTH` | Yosys cells | flops | cells after ORFS synthesis |
|---|---|---|---|
| 3 | 89,388 | 20,631 | 140,226 (run 03), 139,813 (run 04) |
| 4 | 93,280 | 21,691 | 145,662 (run 02) |
| 5 | 96,878 | 22,775 | not synthesized |

The Yosys counts are generic cells from `synth -flatten` on commit efdfe23
with the macros as black boxes. The ORFS counts are mapped ASAP7 cells,
buffers and inverters included. Run 04 has fourteen copies of the core
link-reset flop, which synthesis merged before.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`, `doc/specification.rst`,
  `doc/units.rst`), the review table (`doc/design_review.rst`) and the
  protocol models (`doc/models.rst`, `make model`).
- The whole RTL at full size, frozen with the changes listed above, and a
  self-checking testbench written from the specification, whose cases come
  from the reference model in `model/`, with 96.9% line and 94.9% branch
  coverage in CI.
- Constraints for `func` and `shift`, the pin file, and the flow stages from
  synthesis to GDS and the hand-off views, each saving a database. Run 09
  took the whole design through them with `make signoff` from an empty build
  folder in 2 h 6 min (`runs/09_whole_signoff.rst`).
- The hand-off views of run 09's final database (`doc/integration.rst`):
  GDS, an abstract whose pins a router at a small top reached all 874 of,
  timing models at SS, TT and FF with arcs on every link and register port,
  both netlists, SPEF, the constraints of both modes after the tree, the pin
  file and the crossing report. `make views-check` reads each back; the
  netlist with its constraints and SPEF gives sign-off's slack at SS (func
  +0.7 and +22.3 ps, shift +1,155.3 and +15.2 ps, setup and hold), and the
  models meet every port budget at each corner.
- The macros' pins on the M4 and M5 tracks, which detailed routing needs, and
  a floorplan check for it.
- Scan stitching by location into 16 chains, one domain each, with its checks
  in CI; `make scan-check`, `make scan-shift` and `make fourstate` pass on
  run 09's final netlist.
- Three SLVT clock trees with the SRAM clocks on the core tree, matched at
  their crossing registers: on run 09's final database every crossing pair is
  within 51.6 ps of skew and each domain's crossing mean within 16.0 ps of the
  core's, at SS and FF, and the divided clocks meet their insertion limit.
  The project's own crossing, clock-tree, SLVT and utilization reports, each
  seen to fail on a bad input (`runs/checks.rst`).
- Setup at every corner and in both modes after routing, by the ECO stage's
  threshold swaps on the routed database (run 09, +0.7 ps at SS).
- Routing, DRC and LVS on run 09's final database and GDS: no open, no short,
  no router violation, no marker in the judged DRC rules on the sampled
  windows, and every LVS item.
- A whole `signoff run` in both modes at SS, TT and FF on run 09, with every
  miss in `signoff/pending`. It passes lock, design, size, bench, coverage,
  mutants, equiv, structure, crossings, gatesim, placement, grid, macros,
  routing, drc, lvs, power, ir, corners, parasitics, exceptions, constrained,
  sdc and goals, and `rtl` passes but for its stale pending row.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- Hold in `shift` misses by 17.6 ps at FF on 36 endpoints, from the port
  domain's receive staging into the arbiter (run 09). The ECO stage swaps
  thresholds for setup only, and its repair with new cells stays off, since
  their detailed route stopped on DRT-1231 in a probe on run 06.
- Insertion delay on `clk_core` is 424.5 ps at SS against 350 ps (run 09).
  The latest core sink is an SRAM, and the core root carries three delay
  buffers to meet the port tree.
- The clocks check: the three divider flops are clocked from the pin with no
  tree, so `divider_sync` shows 385.8 ps of port skew at SS (run 09).
- Electrical: 469 pins over the slew limit at SS, the worst a long wire from
  a register-port flop to the west edge, and 45 ports that meet logic with
  no buffer between (run 09).
- The scan chains are balanced within each domain, not across all sixteen:
  the register domain has 85 scan flops.
- The synthesized block is about three times the planned size. No function
  was cut to reach the plan's figure.
- Two mutants survive the bench of commit 9e29523 (29 of 30 and 19 of 20
  in control logic caught, `signoff run --only lock,design,bench,mutants`).
  Each was read and judged unobservable at the ports, so no test was added
  for it: bit 2 of a staging FIFO's write count (`rtl/staging_fifo.sv`),
  which at depth 3 can be set only while the core reset is applied, and the
  OUT unit's start condition on `prepare` (`rtl/out_transfer.sv`), since a
  start keeps `issuing` high until the DP's last burst is accepted, long
  after `prepare` is back at 0. A monitor in a scratch bench saw the other
  start conditions met with `prepare` nonzero in none of the 12 bench runs.
- The global route's hold repair stops about 3.6 ps short of its 10 ps
  margin on the scan input of `control.resolver.fill_key[10]`, after adding
  over 600 buffers (runs 08 and 09).
- The stage scripts repeat their timing-report block, and the four-state
  bench repeats the main bench's port connections; neither is factored out.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, testbench and mutant checks, coverage, the four-state run and its bad case, the ECO checks, the flow through placement, the floorplan check, the scan stitch and its checks, and early sign-off |
| `make` | the whole flow to GDS and the hand-off views in `build/stream_engine/views` |
| `make views`, `make views-check` | the hand-off views of the final database in `build/stream_engine/views`, and their read-back in the tools that use them (`VIEWS_THREADS`, 4 by default) |
| `make port-budgets` | the timing models' port arcs against the port budgets |
| `make signoff` | the views, then `signoff run` on every check beside the project's own checks on the final database (`SIGNOFF_CORES`, 8 by default, for the command; the own checks take up to 4 threads) |
| `make check-bench`, `make check-coverage` | `signoff run --only` the bench and mutants, or coverage |
| `make place`, `stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage in `build/stream_engine` |
| `make check-floorplan`, `make scan-check` | hold the placed or stitched design to the floorplan and scan targets |
| `make scan-shift NETLIST=...` | shifts a pattern through every chain of a netlist |
| `make fourstate [NETLIST=...]` | four-state Icarus run of the RTL or a netlist |
| `make reports DB=... [SPEF_SLOW=... SPEF_FAST=...]` | crossing, clock-tree, SLVT and utilization reports on a database |
| `make report-cases`, `views-cases`, `scan-check-broken`, `scan-shift-broken`, `fourstate-bad` | each own check on its bad inputs, expected to fail |
| `make check-eco-swap` | the ECO stage's swap check on one good and six bad edits |
| `make cts-match-cases` | the clock-tree matching's overshoot stop on a target below the register root's mean, on the tree database |
| `make check-eco-wires` | the ECO stage's lost-wire stop on a small block, with an unchanged, a swapped and a lost wire |
| `make cases`, `make open-cases`, `make model` | test cases from the reference model, the cases that fail on an open item, the Murphi models |

Each flow stage saves a database and is redone only when the content of its
inputs changes, and so is the GDS merge and each hand-off view. Runs use 8 threads, and detailed routing 14 (12 up to run 08). Synthesis maps
to LVT; the stages after it also read the SLVT cells (`FLOW_VT`), for the
clock trees and for timing repair. The ECO stage extracts the routed wires
and repairs setup by threshold swaps alone (`ECO_VT_SWAP=1`), which leave
every wire in place, and stops if any cell moved, was added or became another
cell. Repair with buffers and new routing (`ECO_REPAIR=1`) stays off, since
the detailed route of its changes has not yet finished on this design. `make signoff SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`.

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
