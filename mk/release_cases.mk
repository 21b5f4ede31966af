# Release cases at each staging depth

RELEASE_LIST := tests/cases/release_cases.list tests/cases/release_cases_link.list
RELEASE_CASES ?= $(shell awk '!/^\#/ && NF { print $$1 }' $(RELEASE_LIST) 2>/dev/null)
RELEASE_DEPTHS ?= 3 4 5
RELEASE_SECONDS ?= 60
RELEASE_DESELECT_BOUND ?= 64

# Build the bench at STAGING_DEPTH $$depth in $$folder for target $(1)
define build_release_bench
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_THREADS) --top-module stream_engine_tb -DBENCH_DEPTH_SWEEP -GSTAGING_DEPTH=$$depth \
  -Mdir $$folder $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(2) \
  > $$folder.build.log 2>&1 || { echo "$(1): build at STAGING_DEPTH $$depth failed, see $$folder.build.log"; exit 1; }
endef

# Run case $$name on $$folder into $$log and set $$verdict to PASS, FAIL or the reason there is none
define run_release_case
timeout $(RELEASE_SECONDS) $$folder/Vstream_engine_tb +test=$$name +period_ns=1.25 \
  +deselect_bound=$(RELEASE_DESELECT_BOUND) > $$log 2>&1; \
status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 | cut -d' ' -f2); \
if [ $$status -eq 124 ]; then verdict="no verdict, stopped after $(RELEASE_SECONDS) s"; \
elif [ -z "$$verdict" ]; then verdict="no verdict (exit $$status)"; \
elif grep -q '^BENCH FAIL$$' $$log; then verdict=FAIL; fi
endef

.PHONY: release-cases
release-cases: $(BENCH_CELLS)
	@[ -n "$(strip $(RELEASE_CASES))" ] || { echo "release-cases: $(RELEASE_LIST) names no case"; exit 1; }
	@failed=""; \
	for depth in $(RELEASE_DEPTHS); do \
	  folder=$(BENCH_BUILD)/release$$depth; \
	  echo "release cases: building at STAGING_DEPTH $$depth"; \
	  $(call build_release_bench,release-cases,$(BENCH_SOURCES)); \
	  for name in $(RELEASE_CASES); do \
	    log=$(BENCH_BUILD)/release$$depth.$$name.log; \
	    if [ ! -f tests/cases/$$name.cmd ]; then echo "$$name at STAGING_DEPTH $$depth: no case file"; failed="$$failed $$name@$$depth"; continue; fi; \
	    $(call run_release_case); \
	    echo "$$name at STAGING_DEPTH $$depth: $$verdict"; \
	    if [ "$$verdict" != PASS ]; then \
	      grep -m1 '^ERROR' $$log | sed 's/^/  first: /'; \
	      failed="$$failed $$name@$$depth"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "release-cases: failed:$$failed"; exit 1; fi; \
	echo "release-cases: $(words $(RELEASE_CASES)) cases pass at STAGING_DEPTH $(RELEASE_DEPTHS)"

# regenerate the release cases in tests/cases
.PHONY: release-cases-files
release-cases-files:
	$(PYTHON) model/release_cases.py --out tests/cases

# Copies of the release cases that miss what their case must reach, each expected to fail first
# on the check of its reach with the recorded text
RELEASE_BAD := release_write_order_unheld release_port_reset_in_early release_deselect_erdy_roomy release_fetch_share_brief \
  release_held_end_unheld release_event_queue_roomy release_first_dp_owed_roomy release_first_dp_nump0_granted \
  release_first_dp_nump0_early release_end_withdraw_nrdy_brief release_end_withdraw_reselect_late
RELEASE_BAD_MESSAGE_release_write_order_unheld := release_write_order did not reach its case: the event and the write-back did not start back to back in both orders behind a payload burst
RELEASE_BAD_MESSAGE_release_port_reset_in_early := release_port_reset_in did not reach its case: no link reset came while a received DP was being written
RELEASE_BAD_MESSAGE_release_deselect_erdy_roomy := release_deselect_erdy_roomy did not reach its case: no deselection came with the event ring full
RELEASE_BAD_MESSAGE_release_fetch_share_brief := release_fetch_share did not reach its case: links 0 and 1 were not still polling when the stream of link 3 had moved
RELEASE_BAD_MESSAGE_release_held_end_unheld := release_held_end_unheld did not reach its case: the NRDY did not come once the END was the packet the link takes next
RELEASE_BAD_MESSAGE_release_event_queue_roomy := release_event_queue_roomy did not reach its case: the OUT unit never owed four events with the event ring full
RELEASE_BAD_MESSAGE_release_first_dp_owed_roomy := release_first_dp_owed_roomy did not reach its case: the waiting ERDY did not select stream 17 with four events owed and the event ring full
RELEASE_BAD_MESSAGE_release_first_dp_nump0_granted := release_first_dp_nump0_granted did not reach its case: the ERDY that selected stream 1 did not carry NUMP 0
RELEASE_BAD_MESSAGE_release_first_dp_nump0_early := release_first_dp_nump0_early did not reach its case: stream 1 was not selected on a context hit with its first TRB prefetched
RELEASE_BAD_MESSAGE_release_end_withdraw_nrdy_brief := release_end_withdraw_nrdy_brief did not reach its case: the END of the old selection started in 40 rounds and was dropped behind a packet held past the bound in 0
RELEASE_BAD_MESSAGE_release_end_withdraw_reselect_late := release_end_withdraw_reselect_late did not reach its case: no round dropped the old END behind a packet held past the bound with the reselecting ERDY taken inside it

# Bench copies whose check opens one edge early or allows one owed event less, each run on a case
# that gives that check an output to catch, and each expected to fail first with the recorded text
RELEASE_BAD_BENCH := reset_window_port_early reset_window_core_port_early reset_window_reg_early \
  reset_window_core_reg_early release_queue_owed_three
RELEASE_BAD_CASE_reset_window_port_early := reset_edges
RELEASE_BAD_CASE_reset_window_core_port_early := reset_core_irq
RELEASE_BAD_CASE_reset_window_reg_early := reset_edges
RELEASE_BAD_CASE_reset_window_core_reg_early := reset_core_irq
RELEASE_BAD_CASE_release_queue_owed_three := release_event_queue
RELEASE_BAD_MESSAGE_reset_window_port_early := high at clk_port edge 1 after rst_port_n and 0 after rst_core_n fell, with rst_port_n low
RELEASE_BAD_MESSAGE_reset_window_core_port_early := high at clk_port edge 0 after rst_port_n and 2 after rst_core_n fell, with rst_core_n low
RELEASE_BAD_MESSAGE_reset_window_reg_early := high at clk_reg edge 1 after rst_reg_n and 0 after rst_core_n fell, with rst_reg_n low
RELEASE_BAD_MESSAGE_reset_window_core_reg_early := high at clk_reg edge 0 after rst_reg_n and 1 after rst_core_n fell, with rst_core_n low
RELEASE_BAD_MESSAGE_release_queue_owed_three := DP 6 of an IOC TRB of OUT stream 1 starts while 2 events are owed and 1 DPs are beyond the acknowledged one, 3 in all

.PHONY: release-cases-bad
release-cases-bad: $(BENCH_CELLS)
	@depth=$(firstword $(RELEASE_DEPTHS)); \
	folder=$(BENCH_BUILD)/release_bad; \
	echo "release-cases-bad: building at STAGING_DEPTH $$depth"; \
	$(call build_release_bench,release-cases-bad,$(BENCH_SOURCES)); \
	changed=""; \
	for entry in $(foreach name,$(RELEASE_BAD),'$(name):$(RELEASE_BAD_MESSAGE_$(name))'); do \
	  name=$${entry%%:*}; \
	  message=$${entry#*:}; \
	  log=$$folder.$$name.log; \
	  $(call run_release_case); \
	  $(call judge_bad_run,$$log); \
	done; \
	for entry in $(foreach name,$(RELEASE_BAD_BENCH),'$(name):$(RELEASE_BAD_CASE_$(name)):$(RELEASE_BAD_MESSAGE_$(name))'); do \
	  patch=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  test=$${rest%%:*}; \
	  message=$${rest#*:}; \
	  copy=$(BENCH_BUILD)/bad/$$patch; \
	  $(call build_bad_copy,release-cases-bad); \
	  log=$$copy/$$test.log; \
	  timeout $(RELEASE_SECONDS) $$copy/obj/Vstream_engine_tb +test=$$test +period_ns=1.25 > $$log 2>&1; \
	  name="$$patch on $$test"; \
	  $(call judge_bad_run,$$log); \
	done; \
	if [ -n "$$changed" ]; then echo "release-cases-bad: not as recorded for$$changed"; exit 1; fi; \
	echo "release-cases-bad: every copy fails as recorded"

# The release cases on a netlist of the layout, at the default STAGING_DEPTH: NETLIST names the
# synthesized or the final netlist. The kit's cells are Yosys's models of the slow Liberty of each
# threshold flavour in FLOW_VT (each cell's function, flops and latches). Liberty gives the clock
# gate as a state table, which Yosys does not model, so each clock gate of the netlist takes the
# model in tb/cells under its own name; cells without ports (fill and taps) are empty modules. The
# cases default to every release case; one build of the bench serves them all.
NETLIST ?=
NETLIST_CASES ?= $(RELEASE_CASES)
NETLIST_CASES_BUILD ?= $(BENCH_BUILD)/netlist_cases
NETLIST_CASES_SECONDS ?= 1800
NETLIST_LIBERTY = $(foreach vt,$(FLOW_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))

.PHONY: release-cases-netlist
release-cases-netlist: RELEASE_SECONDS = $(NETLIST_CASES_SECONDS)
release-cases-netlist:
	@[ -n "$(NETLIST)" ] && [ -f "$(NETLIST)" ] || { echo "release-cases-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@[ -n "$(strip $(NETLIST_LIBERTY))" ] || { echo "release-cases-netlist: no slow Liberty for $(FLOW_VT)"; exit 1; }
	@rm -rf $(NETLIST_CASES_BUILD); mkdir -p $(NETLIST_CASES_BUILD)
	@echo "release-cases-netlist: cell models from $(words $(NETLIST_LIBERTY)) Liberty files"
	@yosys -q -l $(NETLIST_CASES_BUILD)/models.log \
	  -p "$(foreach lib,$(NETLIST_LIBERTY),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $(NETLIST_CASES_BUILD)/cells.v" \
	  || { echo "release-cases-netlist: Yosys failed, see $(NETLIST_CASES_BUILD)/models.log"; exit 1; }
	@grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' $(NETLIST) | tr -d ' ' | sort -u > $(NETLIST_CASES_BUILD)/masters.txt; \
	grep -oE '^module [A-Za-z0-9_]+' $(NETLIST_CASES_BUILD)/cells.v | cut -d' ' -f2 | sort -u > $(NETLIST_CASES_BUILD)/modelled.txt; \
	for master in $$(comm -23 $(NETLIST_CASES_BUILD)/masters.txt $(NETLIST_CASES_BUILD)/modelled.txt); do \
	  case $$master in \
	    ICGx2_ASAP7_75t_*) sed "s/\bICGx2_ASAP7_75t_L\b/$$master/" tb/cells/ICGx2_ASAP7_75t_L.v ;; \
	    FILLER*|TAPCELL*|DECAP*) printf 'module %s;\nendmodule\n' $$master ;; \
	    *) echo "release-cases-netlist: no model for $$master" >&2; exit 1 ;; \
	  esac; \
	done > $(NETLIST_CASES_BUILD)/other_cells.v || exit 1
	@echo "release-cases-netlist: building the bench on $(NETLIST)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(BENCH_THREADS) --top-module stream_engine_tb -Mdir $(NETLIST_CASES_BUILD)/obj \
	  $(NETLIST_CASES_BUILD)/cells.v $(NETLIST_CASES_BUILD)/other_cells.v $(NETLIST) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(NETLIST_CASES_BUILD)/build.log 2>&1 \
	  || { echo "release-cases-netlist: build failed, see $(NETLIST_CASES_BUILD)/build.log"; exit 1; }
	@failed=""; folder=$(NETLIST_CASES_BUILD)/obj; \
	for name in $(NETLIST_CASES); do \
	  log=$(NETLIST_CASES_BUILD)/$$name.log; \
	  if [ ! -f tests/cases/$$name.cmd ]; then echo "$$name: no case file"; failed="$$failed $$name"; continue; fi; \
	  $(call run_release_case); \
	  echo "$$name on $(notdir $(NETLIST)): $$verdict"; \
	  if [ "$$verdict" != PASS ]; then grep -m1 '^ERROR' $$log | sed 's/^/  first: /'; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "release-cases-netlist: failed:$$failed"; exit 1; fi; \
	echo "release-cases-netlist: $(words $(NETLIST_CASES)) cases pass on $(NETLIST)"
