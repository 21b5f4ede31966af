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

![Placed stream engine](runs/place.png)

The picture is the placed database of run 03 (commit e7d0a8e): the eight
macros in one row along the north edge, the fabric and link pins along the
south edge. Run 05's congestion map after global routing is in
`runs/05_congestion.png`.

**Status: not signed off.** The RTL is frozen. Run 05 (RTL of commit
63e3e7f, stage scripts of commit 8decbac, routing stage of 85d285c) took the
full-size design through scan stitching, the three clock trees, their repair and global routing
without overflow. Its detailed routing stopped in the first iteration on an
SRAM clock pin that the clock nets, held to M4 and above, could not reach, so
there is no routed database, GDS, hand-off view or whole sign-off run yet.
The stages now let clock nets use M3, which has not been run. Testbench,
coverage and mutant figures come from `make ci` on commits b2e5fbd and
cefd33e, each rehearsed on a clean clone with an empty `HOME` (10 steps
passed, 44 and 36 minutes).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| testbench runs on the RTL | all pass | 11 of 11 pass | `make check-bench` |
| ERDY to first AR on a hit | at most 13 core cycles | 12 | testbench `erdy` |
| 1,024-byte packet on a link | at most 256 port cycles | 256 | testbench `workload` |
| fabric stalls (R refused, W gaps) | 0 | 0 | testbench `workload` |
| line and branch coverage, all runs | at least 90% each | 96.9% lines, 94.9% branches | `make check-coverage` |
| mutants caught, all modules | at least 26 of 30 | 27 of 30 | mutant check |
| mutants caught, control logic | at least 14 of 20 | 15 of 20 | mutant check |
| no control output unknown after reset | none | none on the RTL and on run 05's synthesized netlist | `make fourstate` |
| instances | about 50,000 (ceiling 100,000) | 139,813 synthesized, 156,501 after global routing | runs 04, 05 |
| macro area | at least 9,490 um² | 9,490.3 um² | run 04 |
| starting utilization | 52% | 52.0% by the floorplan derivation, 51.8% measured | runs 04, 05 |
| outline | 2:1, long edge south | core 320.2 x 160.1 um | run 04 |
| setup slack, `clk_core`, SS | 0 or more after routing | -38.1 ps (TNS -2.22 ns) at global route | run 05 |
| hold slack, FF | 0 or more after routing | +9.7 ps at global route | run 05 |
| insertion delay, SS | 350 ps core, 420 ps divided | 535.2 ps core, 554.3 ps port, 492.8 ps register (misses) | run 05, clock trees |
| insertion delay, FF | 350 ps core, 420 ps divided | 341.2, 345.3, 282.3 ps | run 05, clock trees |
| skew within a domain | at most 80 ps | 60.1, 54.3, 3.5 ps at SS | run 05, clock trees |
| crossing-pair skew, SS and FF | at most 80 ps | 73.1 ps at SS, 53.6 ps at FF; no untimed endpoint | run 05, `make crossing-report` at global route |
| crossing means against the core tree | within 20 ps | port 22.6 ps at SS (miss), register 18.6 ps at FF | run 05, clock trees |
| scan chains | 16, one domain each, within 10% of the mean | 16, one domain each; 0.1% within a domain, 93.4% across all | run 05 |
| SLVT share | at most 28% | 0% (LVT only) of 156,501 cells | run 05 at global route |
| static IR drop per rail | at most 3% | not run | none |
| DRC and LVS | clean | not routed | none |

## RTL freeze

The RTL is frozen at commit 63e3e7f. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is listed here.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 139,813 | run 04 |
| synthesized cell area | 17,087.6 um² | run 04 |
| macro area, eight SRAMs | 9,490.3 um² | floorplan |
| core at 52% utilization, 2:1 | 51,111.3 um², 319.72 x 159.86 um | floorplan derivation |
| core on the row grid | 320.220 x 160.110 um (593 rows) | run 04 |
| die, with 2.16 um for the pins | 324.540 x 164.430 um | run 04 |

No RTL change has been made since the freeze. `make fourstate` passes on run
05's synthesized netlist. It failed on the netlist of commit 23fb291, where
`m_axi_arvalid` went unknown because `next_seq` and `ack_next` in
`out_transfer` have no reset. The RTL selects a stream before it reads them,
so that was the gate model's pessimism, and run 05's synthesis happens not to
show it. Giving the two registers a reset also passes (tried on a copy, with
every bench run passing); it is not applied, because the freeze asks for a
failing test on the frozen design.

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
- The whole RTL at full size, frozen, and a self-checking testbench written
  from the specification, whose cases come from the reference model in
  `model/`, with 96.9% line and 94.9% branch coverage in CI.
- Constraints for `func` and `shift`, the pin file, and the flow stages from
  synthesis to global routing, each saving a database and run on the whole
  design. The stages after it (detailed routing, ECO, fill, GDS, views) are
  written but have not yet run through.
- Scan stitching by location into 16 chains, one domain each, with its checks
  in CI. On run 05 `make scan-check` passed on the stitched database and
  `make scan-shift` shifted every chain of the global-route netlist, hold
  buffers included, without a lost bit.
- Three clock trees with the SRAM clocks on the core tree and the trees
  matched at their crossing registers (every crossing pair within 74.5 ps
  of skew at SS and FF after the tree), and the project's own crossing,
  clock-tree, SLVT and utilization reports, each seen to fail on a bad input
  (`runs/checks.rst`).

Open, each listed in `signoff/pending` where the sign-off command judges it:

- Detailed routing of run 05 stopped on DRT-0255 at an SRAM clock pin
  (`runs/05_first_full_pass.rst`). The ECO stage, fill, GDS, the views and
  the whole sign-off run have not run, so routing, DRC, LVS, power, IR drop
  and extracted timing are not measured, and `make signoff` has not been run.
- Setup at global route is -38.1 ps on `clk_core` at SS, on the scheduler's
  pending flags.
- Insertion delay misses its limits at SS on all three clocks, and the port
  tree's crossing mean is 22.6 ps after the core's at SS (`runs/05_first_full_pass.rst`).
- `divider_sync` is budgeted from the core tree's mean arrival while the
  dividers are clocked from the pin, so its path has only the difference.
- The scan chains are balanced within each domain, not across all sixteen:
  the register domain has 85 scan flops.
- The four-state result on a netlist depends on how synthesis restructures
  two registers without reset (see RTL freeze).
- The synthesized block is about three times the planned size. No function
  was cut to reach the plan's figure.
- Two findings of the protocol models are not yet in the design: sequence
  numbers that restart at each selection can deliver a packet twice, and an
  IN grant from an earlier selection can be used after a new ERDY
  (`doc/models.rst`).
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
| `make ci` | the test command: lint, testbench and mutant checks, coverage, the four-state run and its bad case, the flow through placement, the floorplan check, the scan stitch and its checks, and early sign-off |
| `make` | the whole flow to GDS and the hand-off views in `build/stream_engine/views` |
| `make signoff` | the views, then `signoff run` on every check and the project's own checks on the final database |
| `make check-bench`, `make check-coverage` | `signoff run --only` the bench and mutants, or coverage |
| `make place`, `stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage in `build/stream_engine` |
| `make check-floorplan`, `make scan-check` | hold the placed or stitched design to the floorplan and scan targets |
| `make scan-shift NETLIST=...` | shifts a pattern through every chain of a netlist |
| `make fourstate [NETLIST=...]` | four-state Icarus run of the RTL or a netlist |
| `make reports DB=... [SPEF_SLOW=... SPEF_FAST=...]` | crossing, clock-tree, SLVT and utilization reports on a database |
| `make report-cases`, `scan-check-broken`, `scan-shift-broken`, `fourstate-bad` | each own check on its bad inputs, expected to fail |
| `make cases`, `make open-cases`, `make model` | test cases from the reference model, the cases that fail on an open item, the Murphi models |

Each flow stage saves a database and is redone only when the content of its
inputs changes. Runs use 8 threads, and detailed routing 12.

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
