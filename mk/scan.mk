# Scan chain checks and the shift simulation

SCAN_BUILD ?= $(FLOW_BUILD)/scan
SCAN_NETLIST = $(if $(NETLIST),$(NETLIST),$(FLOW_BUILD)/6_final.v)
CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
STITCH_DB ?= $(FLOW_BUILD)/3_3_stitch.odb
FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_THREADS ?= 4
SCAN_MARGIN ?= 128

# The final database and netlist name the flops of widened memories as the RTL does (the final
# stage in mk/flow.mk), and are checked against the chains report with those names.
CHAINS_FINAL ?= $(FLOW_BUILD)/reports/scan_chains_final.txt
SCAN_SHIFT_CHAINS = $(if $(filter $(FLOW_BUILD)/6_final.v,$(abspath $(SCAN_NETLIST))),$(CHAINS_FINAL),$(CHAINS))

SCAN_SHIFT = python3 $(PROJECT_DIR)/scripts/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_NETLIST) \
	--threads $(SCAN_THREADS) --margin $(SCAN_MARGIN)
SCAN_CHECK_BASE = openroad -python -no_splash -threads $(SCAN_THREADS) -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	--scan-only --chains required
SCAN_CHECK = $(SCAN_CHECK_BASE) --order $(CHAINS)
SCAN_CHECK_FINAL_DB = $(SCAN_CHECK_BASE) --order $(CHAINS_FINAL)

# The final database is checked once it has been built. FINAL_DB on the command line or
# SCAN_CHECK_FINAL=1 asks for it, and then a missing one fails.
SCAN_CHECK_FINAL ?= $(if $(filter command environment,$(origin FINAL_DB)),1,auto)
SCAN_FINAL_WANTED = [ "$(SCAN_CHECK_FINAL)" = 1 ] || [ -e $(FINAL_DB) ]

.PHONY: scan-shift scan-shift-broken scan-check scan-check-broken

# Shift a pattern through every chain of a netlist
scan-shift:
	$(SCAN_SHIFT) --build $(SCAN_BUILD)/shift

# Each broken-link case must fail the shift with lost bits, not for another reason
SCAN_SHIFT_CASES ?= $(sort $(wildcard $(PROJECT_DIR)/tests/cases/scan_shift_*.txt))

scan-shift-broken:
	@for case in $(SCAN_SHIFT_CASES); do \
		name=$$(basename $$case .txt); \
		log=$(SCAN_BUILD)/$$name.log; \
		mkdir -p $(SCAN_BUILD); \
		echo "scan-shift-broken: $$name"; \
		$(SCAN_SHIFT) --build $(SCAN_BUILD)/$$name --case $$case > $$log 2>&1; \
		status=$$?; \
		grep -E '^(ERROR|SCAN SHIFT|scan shift: case)' $$log | head -n 6 | sed 's/^/  /'; \
		if [ $$status -eq 0 ]; then echo "scan-shift-broken: $$name passed"; exit 1; fi; \
		grep -q '^SCAN SHIFT FAIL' $$log || { echo "scan-shift-broken: $$name failed for another reason, see $$log"; exit 1; }; \
	done; \
	echo "scan-shift-broken: every case fails the shift"

# Scan checks of the stitched and the final database
# Both run, so that one failure does not hide the other.
scan-check:
	@checked=stitched; failed=""; \
	echo "scan-check: stitched database $(STITCH_DB)"; \
	$(SCAN_CHECK) --odb $(STITCH_DB) || failed=stitched; \
	if $(SCAN_FINAL_WANTED); then \
		checked="stitched final"; \
		echo "scan-check: final database $(FINAL_DB)"; \
		$(SCAN_CHECK_FINAL_DB) --odb $(FINAL_DB) || failed="$${failed:+$$failed }final"; \
	else \
		echo "scan-check: no final database at $(FINAL_DB), so the stitched database alone is checked"; \
	fi; \
	echo "scan-check: databases checked: $$checked; failed: $${failed:-none}"; \
	[ -z "$$failed" ]

# Each case edits a copy of a database and must fail its own check. The cases run on the stitched
# database, and on the final one when scan-check would check it.
SCAN_CHECK_CASES ?= scan_check_broken_link scan_check_merged_chains scan_check_cross_domain \
	scan_check_unbalanced scan_check_synchronizer scan_check_inverted_link scan_check_reordered \
	scan_check_clock_unit_plain
SCAN_CHECK_MESSAGE_scan_check_broken_link ?= every scan flop in exactly one chain
SCAN_CHECK_MESSAGE_scan_check_merged_chains ?= chains join scan_in
SCAN_CHECK_MESSAGE_scan_check_cross_domain ?= every chain stays in one clock domain
SCAN_CHECK_MESSAGE_scan_check_unbalanced ?= chain lengths within
SCAN_CHECK_MESSAGE_scan_check_synchronizer ?= no synchronizer first stage in a chain
SCAN_CHECK_MESSAGE_scan_check_inverted_link ?= every link passes an even number of inverters
SCAN_CHECK_MESSAGE_scan_check_reordered ?= chains match the chains report
SCAN_CHECK_MESSAGE_scan_check_clock_unit_plain ?= every flop but the synchronizer stages and the dividers is a scan flop

scan-check-broken:
	@databases="stitched=$(STITCH_DB)"; checked=""; \
	if $(SCAN_FINAL_WANTED); then \
		databases="$$databases final=$(FINAL_DB)"; \
	else \
		echo "scan-check-broken: no final database at $(FINAL_DB), so the cases run on the stitched database alone"; \
	fi; \
	for database in $$databases; do \
		label=$${database%%=*}; \
		input=$${database#*=}; \
		folder=$(SCAN_BUILD)/cases/$$label; \
		order=$(CHAINS); [ $$label = final ] && order=$(CHAINS_FINAL); \
		mkdir -p $$folder; \
		echo "scan-check-broken: $$label database $$input"; \
		$(SCAN_CHECK_BASE) --order $$order --odb $$input > $$folder/unedited.log 2>&1 || \
			{ grep FAIL $$folder/unedited.log; echo "scan-check-broken: the $$label database fails already"; exit 1; }; \
		for entry in $(foreach name,$(SCAN_CHECK_CASES),'$(name):$(SCAN_CHECK_MESSAGE_$(name))'); do \
			name=$${entry%%:*}; \
			message=$${entry#*:}; \
			log=$$folder/$$name.log; \
			echo "scan-check-broken: $$name on the $$label database"; \
			CASE_INPUT=$$input CASE_OUTPUT=$$folder/$$name.odb \
				openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit $(PROJECT_DIR)/tests/cases/$$name.tcl \
				> $$log 2>&1 || { tail -5 $$log; echo "scan-check-broken: $$name did not apply"; exit 1; }; \
			grep '^case' $$log | sed 's/^/  /'; \
			$(SCAN_CHECK_BASE) --order $$order --odb $$folder/$$name.odb >> $$log 2>&1; \
			status=$$?; \
			grep '^FAIL' $$log | sed 's/^/  /'; \
			if [ $$status -eq 0 ]; then echo "scan-check-broken: $$name passed"; exit 1; fi; \
			grep -q "^FAIL $$message" $$log || { echo "scan-check-broken: $$name did not fail on '$$message'"; exit 1; }; \
		done; \
		checked="$$checked $$label"; \
	done; \
	echo "scan-check-broken: every case fails its check, databases:$$checked"
