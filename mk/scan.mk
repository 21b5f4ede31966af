# Scan chain checks and the shift simulation

SCAN_BUILD ?= $(FLOW_BUILD)/scan
SCAN_NETLIST = $(if $(NETLIST),$(NETLIST),$(FLOW_BUILD)/6_final.v)
CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
STITCH_DB ?= $(FLOW_BUILD)/3_3_stitch.odb
FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_THREADS ?= 4
SCAN_MARGIN ?= 128

SCAN_SHIFT = python3 $(PROJECT_DIR)/scripts/scan_shift.py --chains $(CHAINS) --netlist $(SCAN_NETLIST) \
	--threads $(SCAN_THREADS) --margin $(SCAN_MARGIN)
SCAN_CHECK = openroad -python -no_splash -threads $(SCAN_THREADS) -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	--scan-only --chains required --order $(CHAINS)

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
		$(SCAN_CHECK) --odb $(FINAL_DB) || failed="$${failed:+$$failed }final"; \
	else \
		echo "scan-check: no final database at $(FINAL_DB), so the stitched database alone is checked"; \
	fi; \
	echo "scan-check: databases checked: $$checked; failed: $${failed:-none}"; \
	[ -z "$$failed" ]

# Each case edits a copy of the stitched database and must fail its own check
SCAN_CHECK_CASES ?= scan_check_broken_link scan_check_merged_chains scan_check_cross_domain \
	scan_check_unbalanced scan_check_synchronizer
SCAN_CHECK_MESSAGE_scan_check_broken_link ?= every scan flop in exactly one chain
SCAN_CHECK_MESSAGE_scan_check_merged_chains ?= chains join scan_in
SCAN_CHECK_MESSAGE_scan_check_cross_domain ?= every chain stays in one clock domain
SCAN_CHECK_MESSAGE_scan_check_unbalanced ?= chain lengths within
SCAN_CHECK_MESSAGE_scan_check_synchronizer ?= no synchronizer first stage in a chain

scan-check-broken:
	@mkdir -p $(SCAN_BUILD)/cases
	@echo "scan-check-broken: stitched database"
	@$(SCAN_CHECK) --odb $(STITCH_DB) > $(SCAN_BUILD)/cases/stitched.log 2>&1 || \
		{ grep FAIL $(SCAN_BUILD)/cases/stitched.log; echo "scan-check-broken: the stitched database fails already"; exit 1; }
	@for entry in $(foreach name,$(SCAN_CHECK_CASES),'$(name):$(SCAN_CHECK_MESSAGE_$(name))'); do \
		name=$${entry%%:*}; \
		message=$${entry#*:}; \
		log=$(SCAN_BUILD)/cases/$$name.log; \
		echo "scan-check-broken: $$name"; \
		CASE_INPUT=$(STITCH_DB) CASE_OUTPUT=$(SCAN_BUILD)/cases/$$name.odb \
			openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit $(PROJECT_DIR)/tests/cases/$$name.tcl \
			> $$log 2>&1 || { tail -5 $$log; echo "scan-check-broken: $$name did not apply"; exit 1; }; \
		grep '^case' $$log | sed 's/^/  /'; \
		$(SCAN_CHECK) --odb $(SCAN_BUILD)/cases/$$name.odb >> $$log 2>&1; \
		status=$$?; \
		grep '^FAIL' $$log | sed 's/^/  /'; \
		if [ $$status -eq 0 ]; then echo "scan-check-broken: $$name passed"; exit 1; fi; \
		grep -q "^FAIL $$message" $$log || { echo "scan-check-broken: $$name did not fail on '$$message'"; exit 1; }; \
	done; \
	echo "scan-check-broken: every case fails its check"
