# Stream engine build

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/stream_engine.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: all lint check-bench ci

# Everything that the committed files rebuild
all: views

# Lint the RTL as Verilator reads it
lint:
	verilator --lint-only -Wall --top-module stream_engine $(sort $(wildcard rtl/*.sv)) tb/sram/*.v tb/cells/*.v

# Specification checks on the RTL, its testbench and the testbench's mutants
check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/bench

# What CI runs on every landing, with a count of the steps that passed
# The function checks and the flow share no file, so the flow steps run beside them with their
# own log, which is printed once both are done.
CI_FUNCTION_STEPS := lint check-memory-names check-eco-swap check-eco-trim check-eco-wires check-eco-access check-bench check-coverage release-cases rtl-faults fourstate fourstate-bad
CI_FLOW_STEPS := place check-floorplan stitch scan-check early
CI_LOG := build/ci

# $(1) steps; prints 'ci: step NAME passed' or 'failed' for each, with the time of each that
# passed, and stops at the first failure
define ci_steps
	for step in $(1); do \
		echo "ci: step $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then echo "ci: step $$step passed"; else echo "ci: step $$step failed"; exit 1; fi; \
		echo "ci: step $$step took $$(( $$(date +%s) - start )) s"; \
	done
endef

ci:
	@mkdir -p $(CI_LOG)
	@echo "ci: flow steps in the background, log $(CI_LOG)/flow.log"
	@( $(call ci_steps,$(CI_FLOW_STEPS)) ) > $(CI_LOG)/flow.log 2>&1 & flow=$$!; \
	( $(call ci_steps,$(CI_FUNCTION_STEPS)) ) 2>&1 | tee $(CI_LOG)/function.log; \
	echo "ci: waiting for the flow steps"; \
	wait $$flow; \
	cat $(CI_LOG)/flow.log; \
	passed=$$(grep -ch '^ci: step .* passed$$' $(CI_LOG)/function.log $(CI_LOG)/flow.log | awk '{ total += $$1 } END { print total }'); \
	failed=$$(grep -ch '^ci: step .* failed$$' $(CI_LOG)/function.log $(CI_LOG)/flow.log | awk '{ total += $$1 } END { print total }'); \
	total=$$(echo $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS) | wc -w); \
	missing=$$((total - passed - failed)); \
	echo "ci: $$passed passed, $$((failed + missing)) failed"; \
	[ $$passed -eq $$total ]
