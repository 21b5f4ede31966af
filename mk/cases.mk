# Test cases and the staging-depth workload sweep

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 3
BENCH_BUILD ?= build/tb
BENCH_DEPTHS ?= 3 4 5

BENCH_RTL = $(wildcard rtl/*.sv)
BENCH_MODELS = $(wildcard tb/sram/*.v)
BENCH_SOURCES = tb/axi_memory_model.sv tb/link_device.sv tb/register_driver.sv tb/stream_engine_tb.sv
BENCH_CELLS = $(BENCH_BUILD)/kit_cells.v

.PHONY: cases model-test bench-depths open-cases

# regenerate tests/cases from the reference model
cases: model-test
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/order_cases.py --out tests/cases
	$(PYTHON) model/release_cases_link.py --out tests/cases
	$(PYTHON) model/in_ack_cases.py --out tests/cases
	$(PYTHON) model/doorbell_fetch_cases.py --out tests/cases
	$(PYTHON) model/end_withdraw_cases.py --out tests/cases

model-test:
	$(PYTHON) model/self_test.py

# Verilator needs behaviour for the kit cells of the clock mux and clock gate; sign-off brings its own.
$(BENCH_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module INVx2_ASAP7_75t_L (input A, output Y); assign Y = ~A; endmodule' \
	  'module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y); assign Y = (A1 & A2) | (B1 & B2); endmodule' \
	  'module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); logic latched; always_latch if (!CLK) latched = ENA | SE; assign GCLK = CLK & latched; endmodule' \
	  > $@

# workload at each staging depth, outside sign-off, with each link's sustained rate in both directions
bench-depths: $(BENCH_CELLS)
	@failed=""; \
	for depth in $(BENCH_DEPTHS); do \
	  echo "STAGING_DEPTH $$depth: building"; \
	  $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --top-module stream_engine_tb -DBENCH_DEPTH_SWEEP -GSTAGING_DEPTH=$$depth \
	    -Mdir $(BENCH_BUILD)/depth$$depth $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	    > $(BENCH_BUILD)/depth$$depth.build.log 2>&1 || { echo "STAGING_DEPTH $$depth: build failed"; exit 1; }; \
	  $(BENCH_BUILD)/depth$$depth/Vstream_engine_tb +test=workload +period_ns=1.25 \
	    > $(BENCH_BUILD)/depth$$depth.log 2>&1; \
	  echo "STAGING_DEPTH $$depth: $$(grep '^FIGURE' $(BENCH_BUILD)/depth$$depth.log | tr '\n' ' ')$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/depth$$depth.log | tail -n 1)"; \
	  grep -E '^rate:|^idle check:' $(BENCH_BUILD)/depth$$depth.log | sed 's/^/  /'; \
	  grep '^ERROR' $(BENCH_BUILD)/depth$$depth.log | head -n 3 | sed 's/^/  /'; \
	  grep -q '^BENCH PASS' $(BENCH_BUILD)/depth$$depth.log || failed="$$failed $$depth"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-depths: workload failed at STAGING_DEPTH$$failed"; exit 1; fi

# Build the bench in $(BENCH_BUILD)/$(1) for target $(2)
define build_bench
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_THREADS) --top-module stream_engine_tb \
  -Mdir $(BENCH_BUILD)/$(1) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
  > $(BENCH_BUILD)/$(1).build.log 2>&1 || { echo "$(2): build failed, see $(BENCH_BUILD)/$(1).build.log"; exit 1; }
endef

# Cases that fail on the current RTL stand in signoff/pending, one a line: the run's +test name,
# then the text of its recorded ERROR line. A row counts as a case when tests/cases holds a case
# of its name; the other rows are sign-off items. The cases stay outside sign-off until the design
# is fixed, then move into its runs.
OPEN_LIST := signoff/pending
OPEN_CASES ?= $(foreach name,$(shell awk '!/^\#/ && NF >= 2 { print $$1 }' $(OPEN_LIST) 2>/dev/null),$(if $(wildcard tests/cases/$(name).cmd),$(name)))
OPEN_SECONDS ?= 120

ifeq ($(strip $(OPEN_CASES)),)
open-cases:
	@echo "open-cases: the list of open cases is empty, nothing to check"
else
open-cases: $(BENCH_CELLS)
	@echo "open cases: building"
	@$(call build_bench,open,open cases)
	@changed=""; \
	for name in $(OPEN_CASES); do \
	  message=$$(awk -v name="$$name" '$$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; exit }' $(OPEN_LIST)); \
	  log=$(BENCH_BUILD)/open.$$name.log; \
	  if [ -z "$$message" ]; then echo "$$name: no recorded message"; changed="$$changed $$name"; continue; fi; \
	  if [ ! -f tests/cases/$$name.cmd ]; then echo "$$name: no case file tests/cases/$$name.cmd"; changed="$$changed $$name"; continue; fi; \
	  echo "open cases: running $$name"; \
	  timeout $(OPEN_SECONDS) $(BENCH_BUILD)/open/Vstream_engine_tb +test=$$name +period_ns=1.25 > $$log 2>&1; \
	  state=$$(awk -v message="$$message" ' \
	    /^ERROR/ { errors++; if (first == "") first = $$0 } \
	    /^BENCH (PASS|FAIL)$$/ { verdict = $$2 } \
	    END { \
	      if (verdict == "PASS") print "passes"; \
	      else if (verdict != "FAIL") print "gives no verdict"; \
	      else if (first == "") print "fails without an ERROR line"; \
	      else if (!index(first, message)) print "fails first for another reason: " first; \
	      else print "fails as recorded, " errors " ERROR lines"; \
	    }' $$log); \
	  echo "$$name: $$state"; \
	  grep '^ERROR' $$log | head -n 3 | sed 's/^/  /'; \
	  case "$$state" in "fails as recorded"*) ;; *) changed="$$changed $$name";; esac; \
	done; \
	if [ -n "$$changed" ]; then echo "open-cases: update the list for$$changed"; exit 1; fi; \
	echo "open-cases: every open case fails as recorded"
endif

# Copy the RTL and the testbench to $$copy, apply tests/cases/$$patch.patch and build it there
define build_bad_copy
rm -rf $$copy; \
mkdir -p $$copy; \
cp -r rtl tb $$copy/; \
patch -s -p1 -d $$copy < tests/cases/$$patch.patch || { echo "$$patch: the patch does not apply"; exit 1; }; \
echo "$(1): building $$patch"; \
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_THREADS) --top-module stream_engine_tb -Mdir $$copy/obj $(BENCH_CELLS) \
  $(foreach source,$(BENCH_RTL) $(BENCH_SOURCES),$$copy/$(source)) $(BENCH_MODELS) > $$copy/build.log 2>&1 \
  || { echo "$$patch: build failed, see $$copy/build.log"; exit 1; }
endef

# Judge the run of case $$name in log $(1): it must fail first with $$message, else $$name joins $$changed
define judge_bad_run
first=$$(grep -m1 '^ERROR' $(1)); \
if grep -q '^BENCH PASS' $(1); then \
  echo "$$name: passes on the bad copy"; changed="$$changed $$name"; \
elif ! grep -q '^BENCH FAIL' $(1); then \
  echo "$$name: gives no verdict"; changed="$$changed $$name"; \
elif [ -n "$$first" ] && [ -z "$${first##*$$message*}" ]; then \
  echo "$$name: fails as recorded: $$first"; \
else \
  echo "$$name: fails first with another error: $$first"; changed="$$changed $$name"; \
fi
endef

# The reselect run with link devices that mishandle a copy of a DP they have taken: one takes the
# copy as the next DP, one leaves it without an answer. Each must fail with its recorded first ERROR.
DEVICE_BAD_PATCHES := device_copy_taken device_copy_unanswered
DEVICE_BAD_MESSAGE_device_copy_taken := stream 1 DP 2 beyond the credit of 1 from 1
DEVICE_BAD_MESSAGE_device_copy_unanswered := timed out waiting for a DP or END of OUT stream 1

.PHONY: device-copy-bad
device-copy-bad: $(BENCH_CELLS)
	@changed=""; \
	for entry in $(foreach name,$(DEVICE_BAD_PATCHES),'$(name):$(DEVICE_BAD_MESSAGE_$(name))'); do \
	  name=$${entry%%:*}; \
	  message=$${entry#*:}; \
	  patch=$$name; \
	  copy=$(BENCH_BUILD)/bad/$$name; \
	  $(call build_bad_copy,device-copy-bad); \
	  timeout $(OPEN_SECONDS) $$copy/obj/Vstream_engine_tb +test=reselect +period_ns=1.25 > $$copy/reselect.log 2>&1; \
	  $(call judge_bad_run,$$copy/reselect.log); \
	done; \
	if [ -n "$$changed" ]; then echo "device-copy-bad: not as recorded for$$changed"; exit 1; fi; \
	echo "device-copy-bad: every bad device fails as recorded"

# OUT ACKs dropped in a row, two and four of them, with copies under a credit of 1 and of 4. An
# open case is checked by make open-cases, and every other one must pass.
DROPPED_ACKS_CASES := dropped_acks_two_nump1 dropped_acks_two_nump4 dropped_acks_four_nump1 dropped_acks_four_nump4

.PHONY: dropped-acks dropped-acks-bad
dropped-acks: $(BENCH_CELLS)
	@echo "dropped-acks: building"
	@$(call build_bench,dropped,dropped-acks)
	@failed=""; \
	for name in $(DROPPED_ACKS_CASES); do \
	  if echo " $(OPEN_CASES) " | grep -q " $$name "; then echo "$$name: open, checked by make open-cases"; continue; fi; \
	  log=$(BENCH_BUILD)/dropped.$$name.log; \
	  timeout $(OPEN_SECONDS) $(BENCH_BUILD)/dropped/Vstream_engine_tb +test=$$name +period_ns=1.25 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: passes ($$(grep -c '^link0 answers a copy' $$log) copies answered, $$(grep -c '^event ' $$log) events)"; \
	  else \
	    echo "$$name: FAILED, see $$log"; grep '^ERROR' $$log | head -n 3 | sed 's/^/  /'; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "dropped-acks: failed:$$failed"; exit 1; fi; \
	echo "dropped-acks: every case that is not open passes"

# The passing cases on a link device whose ERDY after the dropped ACKs carries its own next number.
# The engine then sends the first dropped DP's data under that number, and each case must fail
# first on the device's payload check with its recorded text.
DROPPED_BAD_PATCH := device_erdy_expected
DROPPED_BAD_CASES := dropped_acks_two_nump4 dropped_acks_four_nump4
DROPPED_BAD_MESSAGE_dropped_acks_two_nump4 := stream 1 packet 2 byte 0 is
DROPPED_BAD_MESSAGE_dropped_acks_four_nump4 := stream 1 packet 4 byte 0 is

dropped-acks-bad: $(BENCH_CELLS)
	@patch=$(DROPPED_BAD_PATCH); \
	copy=$(BENCH_BUILD)/bad/$(DROPPED_BAD_PATCH); \
	$(call build_bad_copy,dropped-acks-bad); \
	changed=""; \
	for entry in $(foreach name,$(DROPPED_BAD_CASES),'$(name):$(DROPPED_BAD_MESSAGE_$(name))'); do \
	  name=$${entry%%:*}; \
	  message=$${entry#*:}; \
	  log=$$copy/$$name.log; \
	  timeout $(OPEN_SECONDS) $$copy/obj/Vstream_engine_tb +test=$$name +period_ns=1.25 > $$log 2>&1; \
	  $(call judge_bad_run,$$log); \
	done; \
	if [ -n "$$changed" ]; then echo "dropped-acks-bad: not as recorded for$$changed"; exit 1; fi; \
	echo "dropped-acks-bad: every case fails as recorded on the bad device"

# RTL faults that once passed every test, each a patch in tests/cases applied to a copy of rtl/,
# with the bench runs that must now fail and the text of the first ERROR line each must fail with.
RTL_FAULTS := fault_state_other_endpoint fault_fetch_doorbell_out fault_fetch_doorbell_in fault_end_skid
RTL_FAULT_RUN_fault_state_other_endpoint := reset_port
RTL_FAULT_MESSAGE_fault_state_other_endpoint_reset_port := register 0000100c reads 00090001, expected 00070001
RTL_FAULT_RUN_fault_fetch_doorbell_out := doorbell_fetch_out_posted
RTL_FAULT_MESSAGE_fault_fetch_doorbell_out_doorbell_fetch_out_posted := END of OUT stream 4 after packet 16 follows the PRIME of the doorbell whose TRBs end after packet 18
RTL_FAULT_RUN_fault_fetch_doorbell_in := doorbell_fetch_in_posted
RTL_FAULT_MESSAGE_fault_fetch_doorbell_in_doorbell_fetch_in_posted := END of IN stream 4 after packet 11 follows the PRIME of the doorbell whose TRBs end after packet 12
RTL_FAULT_RUN_fault_end_skid := release_end_withdraw_nrdy release_end_withdraw_reselect
RTL_FAULT_MESSAGE_fault_end_skid_release_end_withdraw_nrdy := END of OUT stream 17 of DEVICE_EP 2 starts 9 port cycles after the last word of the NRDY that deselected it, beyond 8
RTL_FAULT_MESSAGE_fault_end_skid_release_end_withdraw_reselect := END of OUT stream 17 of DEVICE_EP 2 starts 9 port cycles after the last word of the NRDY that deselected it, beyond 8, and before the TRB read of the selection that ERDY(17) made 3 port cycles after that NRDY

.PHONY: rtl-faults
rtl-faults: $(BENCH_CELLS)
	@changed=""; \
	for name in $(RTL_FAULTS); do \
	  patch=$$name; \
	  copy=$(BENCH_BUILD)/fault/$$name; \
	  $(call build_bad_copy,rtl-faults); \
	done; \
	for entry in $(foreach name,$(RTL_FAULTS),$(foreach run,$(RTL_FAULT_RUN_$(name)),'$(name):$(run):$(RTL_FAULT_MESSAGE_$(name)_$(run))')); do \
	  fault=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  run=$${rest%%:*}; \
	  message=$${rest#*:}; \
	  name="$$fault on $$run"; \
	  copy=$(BENCH_BUILD)/fault/$$fault; \
	  echo "rtl-faults: running $$run on $$fault"; \
	  timeout $(OPEN_SECONDS) $$copy/obj/Vstream_engine_tb +test=$$run +period_ns=1.25 > $$copy/$$run.log 2>&1; \
	  $(call judge_bad_run,$$copy/$$run.log); \
	done; \
	if [ -n "$$changed" ]; then echo "rtl-faults: not as recorded for$$changed"; exit 1; fi; \
	echo "rtl-faults: every fault fails its runs as recorded"

# Order runs that pass: where two requests meet on one resource (doc/interface.rst). The order
# runs that fail on the RTL are open cases in signoff/pending.
ORDER_RUNS := order_erdy order_prime order_events order_fetch order_fetch_turns order_cache order_fabric order_prefetch order_doorbell_end

.PHONY: order-runs
order-runs: $(BENCH_CELLS)
	@echo "order runs: building"
	@$(call build_bench,order,order runs)
	@failed=""; \
	for name in $(ORDER_RUNS); do \
	  log=$(BENCH_BUILD)/$$name.log; \
	  timeout $(OPEN_SECONDS) $(BENCH_BUILD)/order/Vstream_engine_tb +test=$$name +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  grep -E '^order( verdict)?:' $$log | grep -v 'selects\|PRIME of\|takes a packet' | sed 's/^/  /'; \
	  grep '^ERROR' $$log | head -n 3 | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "order-runs: failed:$$failed"; exit 1; fi; \
	echo "order-runs: $(words $(ORDER_RUNS)) of $(words $(ORDER_RUNS)) pass"

# Order checks on a bench copy with a deliberate bug: patch, run, and the text of the run's first
# ERROR line, without quotes. Each must fail there.
ORDER_BAD := order_reversed:order_erdy order_reversed:order_prime order_reversed:order_events \
	order_reversed:order_fetch order_reversed:order_cache order_reversed:order_fabric \
	order_trb_reads_open:order_prefetch order_writeback_unanswered:order_cache \
	order_writeback_overlap:order_cache
ORDER_BAD_MESSAGE_order_reversed_order_erdy := link 0 selects OUT endpoint 7 while endpoint 9, with a lower index, waits
ORDER_BAD_MESSAGE_order_reversed_order_prime := the PRIME of doorbell 2, for link 1, leaves before link 0 takes the PRIME it holds
ORDER_BAD_MESSAGE_order_reversed_order_events := event 0 is of endpoint 7 stream 1, where endpoint 4 stream 1 comes first
ORDER_BAD_MESSAGE_order_reversed_order_fetch := link 3 waited for its TRB read until link 0 or 1 had no TRBs left
ORDER_BAD_MESSAGE_order_reversed_order_cache := later ERDY is read before that of link 2
ORDER_BAD_MESSAGE_order_reversed_order_fabric := AR starts before link 2
ORDER_BAD_MESSAGE_order_trb_reads_open_order_prefetch := AR ID 4 at
ORDER_BAD_MESSAGE_order_writeback_unanswered_order_cache := before the B of its write-back
ORDER_BAD_MESSAGE_order_writeback_overlap_order_cache := before the B of the one to

.PHONY: order-bad
order-bad: $(BENCH_CELLS)
	@changed=""; \
	for patch in $(sort $(foreach entry,$(ORDER_BAD),$(firstword $(subst :, ,$(entry))))); do \
	  copy=$(BENCH_BUILD)/bad/$$patch; \
	  $(call build_bad_copy,order-bad); \
	done; \
	for entry in $(foreach entry,$(ORDER_BAD),'$(entry):$(ORDER_BAD_MESSAGE_$(subst :,_,$(entry)))'); do \
	  patch=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  run=$${rest%%:*}; \
	  message=$${rest#*:}; \
	  name=$$patch:$$run; \
	  copy=$(BENCH_BUILD)/bad/$$patch; \
	  timeout $(OPEN_SECONDS) $$copy/obj/Vstream_engine_tb +test=$$run +period_ns=1.25 > $$copy/$$run.log 2>&1; \
	  $(call judge_bad_run,$$copy/$$run.log); \
	done; \
	if [ -n "$$changed" ]; then echo "order-bad: not as recorded for$$changed"; exit 1; fi; \
	echo "order-bad: every bad bench copy fails as recorded"
