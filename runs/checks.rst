The project's own checks
========================

Each check that the project writes was run once on a bad input and seen to
fail. This page records how.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py``
     - one macro turned R90
     - 5 failures (orientation, pin side, north edge, channel, 1,516 cells in the halo), exit 1
   * - ``scripts/check_floorplan.py``
     - a pin file with ``m_axi_awid[0]`` and ``[1]`` swapped
     - 2 failures, exit 1
   * - ``scripts/check_floorplan.py``
     - run 05's placed database, whose macro pins lie 30 nm off the M4 tracks
     - 8 macro failures (267 of 267 signal pins off on each 256x128 macro), exit 1
   * - ``scripts/check_floorplan.py``
     - scan chains required while none is stitched
     - 1 failure, exit 1
   * - flow stage checks
     - a VDD pin disconnected; a macro moved to the origin; an SDC without the ``reg_*`` input delays; a clock pin name with a typo
     - each stage stopped with an error
   * - ``scripts/make_pins.py --check``
     - an edited pin file
     - reported as stale
   * - ``model/self_test.py``
     - one residual off by one (``--wrong``)
     - ``SELF-TEST FAIL``, exit 1
   * - ``make model``
     - each of the seven ``tests/cases/model_*.patch``; the OUT model's ``model_out_erdy_expected`` lets the device's ERDY carry its own next number
     - a counterexample from each model; ``model_out_erdy_expected`` stops on 'DP out of order or repeated' after one dropped ACK. With the ACK rule of release 1.2 the OUT model passes (finding P9 fixed)
   * - ``make open-cases``
     - the recorded message changed; the case made to pass
     - ``Error 1`` in both
   * - testbench
     - one OUT byte and one IN word corrupted in a copy of the workload case; a memory model whose B responses never clear owed bytes
     - payload and memory mismatches; an event-before-data error
   * - ``scripts/check_floorplan.py`` chains (``make scan-check-broken``)
     - edited copies of a database in ``tests/cases/scan_check_*.tcl``: a broken link, two chains merged, a flop of another domain at a chain end, 300 flops moved between chains, a synchronizer first stage in a chain; later an inverter on a link and two neighbouring flops swapped
     - each fails on its own message, exit 1; the first five again on run 07's stitched database, where each ``scan_out`` leaves through an AND with ``scan_en``, with the same result; all seven on a development build's stitched and final databases, the final one with 8,364 hold buffers on its links and one to six buffers after each ``scan_out`` gate, each on its own message on both (the merged chains also fail the balance, since an empty chain no longer passes it); all seven again on run 17's stitched and final databases, each on its own message
   * - ``scripts/check_floorplan.py`` plain flops (``make check-floorplan``, ``make scan-check``)
     - ``tests/cases/scan_check_clock_unit_plain.tcl``: the 24 scan flops of the clock and reset unit other than its synchronizer stages and dividers taken back to plain flops and joined around in their chains, as the earlier swap left the whole unit; and a floorplan database before the swap
     - ``every flop but the synchronizer stages and the dividers is a scan flop`` fails with 24 other plain flops, and the chains report no longer matches, on a development build's stitched database, exit 1; the seven earlier cases fail on their own messages on the same database. Before the swap the check fails with 20,886 other plain flops and 0 scan flops
   * - ``flow/scan_swap.tcl``, its list of plain flops
     - the synchronizers' second stages listed by their register name, ``synchronized``, which synthesis replaces by the name of the synchronizer's output
     - stopped: ``0 plain flops for clocks.core_sync.synchronized, 1 expected``
   * - ``scripts/check_floorplan.py --order``, the chains report
     - copies of a development build's report with a tab in place of one flop line's indent, and with one chain's length one short
     - ``cannot be read``, with the unparsed line and with the chain whose length disagrees, exit 1
   * - ``flow/scan_stitch.tcl``
     - the balance across all 16 chains asked for (``SCAN_BALANCE_SCOPE`` unset)
     - stopped on a spread of 93.4%
   * - ``scripts/scan_shift.py`` (``make scan-shift-broken``)
     - a link tied low and a flop bypassed, ``tests/cases/scan_shift_*.txt``
     - ``SCAN SHIFT FAIL`` with lost bits in both
   * - ``make fourstate`` (``make fourstate-bad``)
     - ``tests/cases/fourstate_irq_no_reset.patch``, which removes the reset of ``IRQ_STATUS``
     - ``reg_irq is x`` 248 core cycles after release, exit 1
   * - coverage check
     - the runs cut to three
     - 84.2% of lines and 80.4% of branches, failed
   * - ``scripts/crossing_report.tcl`` (``make report-cases``)
     - ``tests/cases/crossing_false_path.sdc``, a false path on the core-to-register crossings; and the placed database with ideal clocks
     - 37 endpoints untimed, exit 1; no clock tree, exit 1
   * - ``scripts/clock_tree_report.tcl``
     - ``tests/cases/clock_ideal.sdc``; and the placed database
     - ``clk_reg is ideal``, exit 1; no tree in any domain, exit 1
   * - ``scripts/vt_share.py``
     - ``tests/cases/vt_slvt_swap.tcl``, a third of the cells swapped to SLVT
     - 33.3% SLVT, exit 1
   * - ``scripts/utilization.tcl``
     - ``tests/cases/utilization_small_core.tcl``, a smaller core
     - starting utilization 57.7%, exit 1
   * - ``flow/eco_check.tcl`` (``make check-eco-swap``)
     - ``tests/cases/eco_swap_check.tcl``: a moved cell, a turned cell, a resized cell, an added cell and a renamed cell
     - each stopped with its error; a copy of the check without the move test failed two of the seven cases, exit 1
   * - ``flow/setup.tcl`` flavour list
     - ``FLOW_VT="LVT XVT"``
     - ``FLOW_VT names 'XVT', not LVT, RVT or SLVT``, exit 1
   * - ``flow/eco_check.tcl`` lost-wire stop, used by ``flow/eco_apply.tcl`` and ``flow/eco_route.tcl`` (``make check-eco-wires``)
     - ``tests/cases/eco_lost_wires.tcl``: a small block whose second net loses its wire, beside an unchanged block and a threshold swap by odb
     - ``ECO: 1 nets lost their wires``; a copy of the check with its stop taken out failed the lost case, exit 1
   * - ``flow/eco_check.tcl`` DRT-1231 retry, used by ``flow/eco.tcl`` (``make check-eco-access``)
     - ``tests/cases/eco_access_point.tcl``: a small block whose old wire lands on the stub of ``u2/A`` in one tile of the router's first pass while every access point of that pin lies in the next tile
     - one try stops with ``detailed route stopped on DRT-1231 at u2/A``, and three route clean after taking that net's wires off; a copy of ``route_changes`` that reads no pin from the log failed both cases, exit 1
   * - ``flow/eco_check.tcl`` stop on a net without wires or guides, used by ``flow/eco_shift.tcl`` and ``flow/eco_repair.tcl`` (``make check-eco-access``)
     - the same block with the guides of net ``b`` cleared
     - ``1 nets lost their wires and have no guides to route them again``; a copy of ``check_routable`` with its stop taken out returned 2 and failed the case, exit 1
   * - ``flow/cts_match.tcl`` overshoot stop (``make cts-match-cases``)
     - ``tests/cases/cts_match_overshoot.tcl``: the register root asked for a target 40 ps below its crossing mean, on run 09's tree database
     - ``clk_reg crossing mean overshot the target by 40.0 ps``; a copy of the script with the stop taken out let the case through, exit 1
   * - ``scripts/views_check.tcl``, abstract and models (``make views-cases``)
     - ``tests/cases/views_lef_missing_pin.tcl``: run 09's abstract without ``link2_rx_valid``; and the abstract that ``write_abstract_lef -bloat_occupied_layers`` wrote for run 09
     - ``pin link2_rx_valid of the pin file is not in the abstract`` and the pin left in each model, exit 1; all 874 signal pins under an obstruction and a cover on M9, exit 1
   * - ``scripts/views_gds.py``
     - run 09's GDS against an abstract 4.43 um shorter
     - ``the die area differs from the abstract's size``, exit 1
   * - ``scripts/port_budgets.py`` (``make views-cases``)
     - ``tests/cases/port_budget_late_input.tcl``: run 09's SS model with a 1,500 ps setup arc on ``link2_rx_data[7]``
     - ``links: setup 1877.2 ps at link2_rx_data[7], over the limit of 1425 ps``, exit 1
   * - ``flow/outline.tcl`` frozen-outline stop, used by ``flow/floorplan.tcl`` (``make check-outline``)
     - ``tests/cases/outline_check.tcl``: run 10's synthesized areas, and cell areas that put the frozen core at 53.8% and 50.7%
     - ``the frozen outline gives 53.8% utilization, more than a point from 52%``; a copy with the stop taken out let both bad cases through, exit 1
   * - the frozen-outline stop's open item, and ``pending_row`` (``make check-outline``)
     - run 19's synthesized area (54.3%) listed as ``utilization``; pending lists with the row, with a longer item name and empty
     - listed: ``outline: OPEN ...`` and the utilization returned; unlisted, run 19's floorplan stopped with ``the frozen outline gives 54.3% utilization``; the reader finds only the exact item
   * - ``scripts/check_floorplan.py`` open items
     - run 20's placed database (54.3% starting utilization) with and without the ``utilization`` row in ``signoff/pending``
     - without it ``FAIL starting utilization 54.3% ...`` and ``check_floorplan: 1 failed``; with it ``OPEN ...`` and ``check_floorplan: 0 failed, 1 open``
   * - ``make ci`` step count
     - a run with a target that does not exist among the function steps
     - ``ci: 2 passed, 1 failed``, exit 2
   * - ECO stage's crossing-mean trim (``make check-eco-trim``)
     - measured tables with the register domain 40 ps late, which two buffer swaps cannot bring within 17 ps; a table with the unfinished mark of a session that stopped; a table with an unknown line
     - "cannot come within 17.0 ps", "unparsed line" (twice); all five cases as expected
   * - ECO stage's crossing-mean trim with the core root chain (``make check-eco-trim``)
     - tables with the port domain 32 ps late at SS, which the core chain's two swaps cannot bring within 17 ps; a core line that gives the move of one domain only
     - "clk_port crossing means cannot come within 17.0 ps of the core's by threshold swaps (best 22.0 ps)", "unparsed line"; all eight cases as expected
   * - ``flow/eco_trim.tcl``, the undone-swap check
     - run of commit 9c1d708's matched trees (``4_1_cts.odb``) on placement estimates, which re-estimate a net's wires when its driver is swapped
     - stopped: "func: clk_port crossing mean moved by -0.6 ps over the trial swaps, which were undone"
   * - ``scripts/memory_names.py`` (``make check-memory-names``)
     - ``tests/cases/memory_names_reversed.json``: a widened memory whose write data net holds its bits reversed
     - "word bit 0 is written from u.command_header[2], not from bit 0 of a net", exit 1
   * - ``flow/final.tcl``, the renaming of widened memories' flops
     - run 21's ECO database with a table that names a flop the design lacks (``stored_header[0][999]``), and with one that renames a flop onto an existing name (``[0][100]`` to ``[0][0]``)
     - "flop ... of a widened memory is not in the design" and "... exists already", exit 1 each, before any file was written
   * - ``flow/stage_timing.tcl`` with ``STAGE_STRICT=1`` (a case of ``make report-cases``)
     - the tree database of 2cd6596 with ``tests/cases/stage_timing_hold.sdc``, a hold uncertainty of 300 ps
     - stopped: "timing missed: 4_cts func fast: setup 311.3 ps, hold -279.7 ps", exit 2
   * - ``scripts/hold_buffers.tcl`` (``make hold-buffers-cases``)
     - ``tests/cases/hold_buffers_missing_stage.tcl``: a copy of a build's stage folder without ``5_1_grt_func.odb``
     - ``hold buffers: missing .../5_1_grt_func.odb``, exit 1
   * - the dropped-ACK cases (``make dropped-acks-bad``)
     - ``tests/cases/device_erdy_expected.patch``: a link device whose ERDY after the dropped ACKs carries its own next number
     - ``stream 1 packet 2 byte 0 is 79, expected b4`` and ``stream 1 packet 4 byte 0 is 24, expected 66``, each the recorded first error; the target fails in turn when a recorded message is changed
   * - the order runs (``make order-bad``)
     - ``tests/cases/order_reversed.patch`` reverses each order check's expectation; three monitor patches open a second read of one ID, take a context read before its write-back's B, and start a second write-back before the first one's B
     - each of the 9 bad runs fails with its recorded first error
   * - ``make power-breakdown`` (``make power-breakdown-bad``)
     - ``tests/cases/power_table_truncated.tsv``, a power table cut off in a row; ``tests/cases/power_table_extra_switching.awk``, 1 mW of switching added to one SRAM's row of a real table
     - ``FAIL unparsed line 7``; ``FAIL the power table does not reconcile with the sign-off figures``, exit 1 each
   * - the link device model's answer to a copy of a DP (``make device-copy-bad``)
     - two patches of ``tb/link_device.sv``: one takes the copy as its next DP, one leaves it unanswered
     - ``stream 1 DP 2 beyond the credit of 1 from 1`` and ``timed out waiting for a DP or END of OUT stream 1``, each the recorded first error
   * - the bench's ``EP_STATE`` reads in the ``reset_port`` run, and ``make rtl-faults``
     - ``tests/cases/fault_state_other_endpoint.patch``, which makes the scheduler answer ``EP_STATE`` from the units whose endpoint differs from the one read; for the target, the same fault judged on the ``reset_reg`` run, which reads no ``EP_STATE`` while a stream is selected
     - ``reset_port`` fails on each of its three reads, first with ``register 0000100c reads 00090001, expected 00070001``, and ``make rtl-faults`` passes with that as its recorded first error; judged on ``reset_reg`` the target prints ``passes on the bad copy`` and ``Error 1``
   * - the ``doorbell_fetch_`` release cases: the link device's check of an END against the PRIMEs before it, the bench's checks of the doorbell's offset from the held read's R beat and of the held read's data, its check that the doorbell was sampled, and ``make rtl-faults``
     - ``tests/cases/fault_fetch_doorbell_out.patch`` and ``_in.patch`` (the OUT and IN units before the fix of review row L1); a bench copy that never writes the placed doorbell; a bench copy that never sees the held read's R beat; for the target, the IN fault judged on the ``in_fill_ioc`` run
     - ``doorbell_fetch_out_posted`` fails first with ``END of OUT stream 4 after packet 16 follows the PRIME of the doorbell whose TRBs end after packet 18`` and ``doorbell_fetch_in_posted`` with ``END of IN stream 4 after packet 11 follows the PRIME of the doorbell whose TRBs end after packet 12``, as ``make rtl-faults`` records; the copy without the doorbell fails with ``did not reach its case: the doorbell was sampled 61344 core cycles from the R beat of the held TRB read, not -4`` and ``returned the TRB that the host posts there, not the slot as it was``; the copy that misses the R beat fails with ``the doorbell placed at the R beat of a held TRB read was not sampled, or the R beat never came``; judged on ``in_fill_ioc`` the target prints ``passes on the bad copy`` and ``Error 1``
   * - the ``release_end_withdraw_`` release cases: the link device's bound on an OUT END of the old selection, 8 port cycles from the last word of the deselecting NRDY or ERDY to the END's first offer on ``tx_valid``; its checks that ``tx_ready`` rose after the deselecting packet, of the held IN ACK and of the sweep's reach; and ``make rtl-faults``
     - ``tests/cases/fault_end_skid.patch`` (the transmit framer before its END fix of commits 8d3e869 and 59b31af); a link device copy that watches for an NRDY of stream 18; a link device copy that expects the IN ACK one number ahead; ``release_end_withdraw_nrdy_brief``, which lets ``tx_ready`` rise at most 1 port cycle after the deselecting packet
     - on the fault both cases fail at ``STAGING_DEPTH`` 3, 4 and 5, first with ``END of OUT stream 17 of DEVICE_EP 2 starts 9 port cycles after the last word of the NRDY that deselected it, beyond 8`` (``of the ERDY`` in ``release_end_withdraw_erdy``), in the 60 rounds with two words of the IN ACK taken and ``tx_ready`` low 7 to 12 port cycles past the packet, where the END starts 9 to 14 port cycles after it, and ``make rtl-faults`` passes with that as its recorded first error; the first copy fails with ``tx_ready did not rise after the deselecting packet``, the second with ``packet 22800002 00000040 where ACK(0) of IN stream 2 was expected``, and the brief case with ``did not reach its case: the END of the old selection started in 30 rounds and was dropped behind a packet held past the bound in 0``; on the fixed framer the brief case starts the old END in 40 rounds, which ``make release-cases-bad`` records
   * - the ``release_end_withdraw_reselect`` release case: the link device's hold of an END of the old selection across ERDY for the same stream, up to the last R beat of the new selection's TRB read of the stream's ring; its checks of a second old END, of exactly one END of the new selection, that the ERDY was taken and the read returned, and of the reach; and ``make rtl-faults``
     - ``tests/cases/fault_end_skid.patch``; a link device copy that takes the ERDY itself as the read, run on that fault; a copy that looks for the read one ring length above the ring; a copy that never sends the ERDY; ``release_end_withdraw_reselect_late``, whose ERDY is taken only 9 or 10 port cycles after the NRDY
     - on the fault the case fails at ``STAGING_DEPTH`` 3, 4 and 5, first with ``END of OUT stream 17 of DEVICE_EP 2 starts 9 port cycles after the last word of the NRDY that deselected it, beyond 8, and before the TRB read of the selection that ERDY(17) made 3 port cycles after that NRDY``, in the 240 rounds with two words of the IN ACK taken and ``tx_ready`` low 7 to 12 port cycles past the NRDY, where the old END starts 9 to 14 port cycles after it. In 180 of them the ERDY is taken inside the bound, where the device used to stop watching. ``make rtl-faults`` passes with that as the run's recorded first error. The first copy fails in the first round, whose old END starts at the port edge that takes the ERDY, with ``2 ENDs of OUT stream 17 of DEVICE_EP 2 start after the TRB read of the selection that ERDY(17) made, where its empty ring gives exactly one``. The second fails first with ``a second END of OUT stream 17 of DEVICE_EP 2 starts 26 port cycles after the NRDY, before the TRB read of the selection that ERDY(17) made``, then with ``no TRB read of the ring of OUT stream 17 returned after the ERDY that selected it again`` and the bound. The third fails with ``the ERDY that selects OUT stream 17 again was not taken``, and the late case with ``did not reach its case: no round dropped the old END behind a packet held past the bound with the reselecting ERDY taken inside it``, as ``make release-cases-bad`` records
   * - ``make release-cases-netlist``
     - run 21's final netlist (commit 26541a1), whose RTL is from before the fix of review row K13
     - with K13's four cases (the target's default then), all four fail on DP 0's payload or length ('stream 17 packet 0 byte 0 is 22, expected 75', 'stream 1 packet 0 length 700, expected 512'), ``Error 1``; on run 23's synthesized and final netlists those four pass, and since every release case is the default, all 32 pass on both
   * - the ECO stage's clock-pin slew check (``flow/eco_clock_slew.tcl`` with ``ECO_CLOCK_SLEW_CHECK=1``)
     - run 23's first ECO database and, at commit 40a624e, its first final database, each with its extraction, in which ``clocks.port_sync.sampled`` has 115.4 ps of clock slew at TT
     - ``ECO: 1 register clock pins over 60 ps at TT, worst {clocks.port_sync.sampled$_DFF_P_/CLK} 115.357735``, exit 1, on both; on the ECO database of run 23's second ECO stage, whose buffer took that pin to 34.8 ps, ``ECO: no register clock pin over 60 ps at TT``, exit 0 (at 922f676 the passing case stopped on a ``return`` outside a procedure, mended in 40a624e)

The stops that ``flow/cts_match.tcl`` gained in run 10, a divided tree more
than 20 ps after the core (since e8e134a, after the core root's delay) and
a test leg still early after 12 buffers or more than 20 ps late, have not
been seen to fail.

The scan, four-state, report and views cases are make targets and can be run again.
The rest were run once by hand while the checks were written. ``make
fourstate-bad``, ``make rtl-faults``, ``make check-eco-swap``, ``make
check-eco-wires`` and ``make check-eco-access`` run in CI; the others do not.
