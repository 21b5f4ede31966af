# Whole sign-off of the final database and the project's own target checks

FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
# The extraction of the final database, which the views deliver: its flops carry the RTL's names
FINAL_SPEF := $(FLOW_BUILD)/6_final.spef
SIGNOFF_STEPS := signoff-run crossing-report clock-tree-report vt-share utilization scan-check scan-shift fourstate \
  release-cases-netlist

.PHONY: signoff signoff-run

# The sign-off command on every check; its verdict is the last line of the log
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run to be committed.
SIGNOFF_FLAGS ?=
signoff-run: views
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff.log

# Every step runs, and the target fails when any of them failed. The sign-off command runs beside
# the own steps, which take at most 4 threads each, so that the whole target takes about as long
# as the command; give it SIGNOFF_CORES=11 when nothing else runs.
SIGNOFF_OWN_STEPS := $(filter-out signoff-run,$(SIGNOFF_STEPS))

signoff: views
	@mkdir -p $(FLOW_BUILD)/logs; \
	echo "signoff: step signoff-run, in the background, log $(FLOW_BUILD)/logs/signoff.log"; \
	$(MAKE) --no-print-directory signoff-run > $(FLOW_BUILD)/logs/signoff-run.out 2>&1 & run=$$!; \
	passed=0; failed=""; \
	for step in $(SIGNOFF_OWN_STEPS); do \
		echo "signoff: step $$step"; \
		if $(MAKE) --no-print-directory $$step DB=$(FINAL_DB) SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) \
			NETLIST=$(FLOW_BUILD)/6_final.v SCAN_CHECK_FINAL=1; then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$step"; \
		fi; \
	done; \
	echo "signoff: waiting for signoff-run"; \
	if wait $$run; then passed=$$((passed + 1)); else failed="$$failed signoff-run"; fi; \
	tail -n 1 $(FLOW_BUILD)/logs/signoff-run.out; \
	echo "signoff: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]
