# Hand-off views of the final database

VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_WORK = $(FLOW_BUILD)/views_work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_SESSION = -threads $(VIEWS_THREADS)
SDC_HELPER := /opt/signoff/sdc.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stream_engine_$(corner).spef)

VIEW_FILES := $(VIEWS_DIR)/stream_engine.gds $(VIEWS_DIR)/stream_engine.lef \
	$(VIEWS_DIR)/stream_engine.v $(VIEWS_DIR)/stream_engine_physical.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stream_engine_$(corner).lib) $(VIEW_SPEFS) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/stream_engine_$(mode).sdc) \
	$(VIEWS_DIR)/stream_engine_pins.tcl \
	$(VIEWS_DIR)/stream_engine_crossing_ss.rpt $(VIEWS_DIR)/stream_engine_crossing_ff.rpt

.PHONY: views views-check views-cases port-budgets

views: $(VIEW_FILES)
	@ls -l $(VIEWS_DIR)

# Merged GDS
$(VIEWS_DIR)/stream_engine.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlists with and without the physical cells, and the abstract
$(STAMPS)/views_layout.inputs: FORCE | $(FLOW_BUILD)/6_final.odb
	$(call stamp,$@,$(STAMPS)/final.inputs $(PROJECT_DIR)/flow/views_layout.tcl,)

$(VIEWS_DIR)/stream_engine.lef $(VIEWS_DIR)/stream_engine.v $(VIEWS_DIR)/stream_engine_physical.v &: $(STAMPS)/views_layout.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/views_layout.tcl,6_views_layout,,$(VIEWS_SESSION))

# Parasitics at SS, TT and FF
# The kit's extraction rules hold one RC corner, so one extraction serves all three and the files
# are equal. The rule stops if the rules ever hold more.
$(STAMPS)/views_spef.inputs: FORCE | $(FLOW_BUILD)/6_final.odb
	$(call stamp,$@,$(STAMPS)/final.inputs $(PROJECT_DIR)/flow/extract.tcl $(EXTRACTION_RULES),)

$(VIEW_SPEFS) &: $(STAMPS)/views_spef.inputs
	@rc_corners=$$(awk '$$1 == "DensityRate" {print $$2}' $(EXTRACTION_RULES)); \
	if [ "$$rc_corners" != 1 ]; then echo "views: $(EXTRACTION_RULES) holds '$$rc_corners' RC corners, not one"; exit 1; fi
	$(call run_stage,$(PROJECT_DIR)/flow/extract.tcl,6_views_extract,EXTRACT_NAME=6_final,$(VIEWS_SESSION))
	@mkdir -p $(VIEWS_DIR)
	@for corner in $(VIEW_CORNERS); do cp $(FLOW_BUILD)/6_final.spef $(VIEWS_DIR)/stream_engine_$$corner.spef; done
	@echo "views: SS, TT and FF parasitics are one extraction, since the kit has one RC corner"

# Timing models, one corner to a session, from the functional constraints without input drivers
$(STAMPS)/views_timing.inputs: FORCE | $(VIEW_SPEFS)
	$(call stamp,$@,$(STAMPS)/views_spef.inputs $(PROJECT_DIR)/flow/views_timing.tcl \
		$(PROJECT_DIR)/constraints/func.sdc $(SDC_HELPER),)

$(VIEWS_DIR)/stream_engine_%.lib: $(STAMPS)/views_timing.inputs $(VIEWS_DIR)/stream_engine_%.spef
	@mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell/d' $(PROJECT_DIR)/constraints/func.sdc > $(VIEWS_WORK)/func_model_$*.sdc
	$(call run_stage,$(PROJECT_DIR)/flow/views_timing.tcl,6_views_timing_$*,\
		FLOW_CORNERS=$* VIEW_SDC=$(VIEWS_WORK)/func_model_$*.sdc,$(VIEWS_SESSION))

# Constraints of each mode as after the clock tree, written at SS
$(STAMPS)/views_sdc.inputs: FORCE | $(VIEW_SPEFS)
	$(call stamp,$@,$(STAMPS)/views_spef.inputs $(PROJECT_DIR)/flow/views_sdc.tcl \
		$(foreach mode,$(VIEW_MODES),$(PROJECT_DIR)/constraints/$(mode).sdc) $(SDC_HELPER),)

$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/stream_engine_$(mode).sdc): $(VIEWS_DIR)/stream_engine_%.sdc: \
		$(STAMPS)/views_sdc.inputs $(VIEWS_DIR)/stream_engine_ss.spef
	$(call run_stage,$(PROJECT_DIR)/flow/views_sdc.tcl,6_views_sdc_$*,FLOW_CORNERS=slow VIEW_MODE=$*,$(VIEWS_SESSION))

# Pin file, as the floorplan placed it, once it matches the interface specification
$(STAMPS)/views_pins.inputs: FORCE | $(FLOW_BUILD)/6_final.odb
	$(call stamp,$@,$(STAMPS)/final.inputs $(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/doc/interface.rst \
		$(PROJECT_DIR)/scripts/make_pins.py,)

$(VIEWS_DIR)/stream_engine_pins.tcl: $(STAMPS)/views_pins.inputs
	@mkdir -p $(VIEWS_DIR)
	python3 $(PROJECT_DIR)/scripts/make_pins.py --check
	cp $(PROJECT_DIR)/flow/pins.tcl $@

# Crossing report at SS and FF
# A report with a failure is left in the work folder and not copied, so that the next make
# runs it again.
$(STAMPS)/views_crossing.inputs: FORCE | $(VIEW_SPEFS)
	$(call stamp,$@,$(STAMPS)/views_spef.inputs $(PROJECT_DIR)/scripts/crossing_report.tcl \
		$(PROJECT_DIR)/scripts/timing_session.tcl $(PROJECT_DIR)/constraints/func.sdc $(SDC_HELPER),)

$(VIEWS_DIR)/stream_engine_crossing_ss.rpt $(VIEWS_DIR)/stream_engine_crossing_ff.rpt &: $(STAMPS)/views_crossing.inputs \
		$(VIEWS_DIR)/stream_engine_ss.spef $(VIEWS_DIR)/stream_engine_ff.spef
	@rm -f $(VIEWS_DIR)/stream_engine_crossing_ss.rpt $(VIEWS_DIR)/stream_engine_crossing_ff.rpt
	$(MAKE) --no-print-directory crossing-report DB=$(FLOW_BUILD)/6_final.odb \
		SPEF_SLOW=$(VIEWS_DIR)/stream_engine_ss.spef SPEF_FAST=$(VIEWS_DIR)/stream_engine_ff.spef \
		REPORT_DIR=$(VIEWS_WORK)/crossing REPORT_THREADS=$(VIEWS_THREADS)
	cp $(VIEWS_WORK)/crossing/crossing_slow.rpt $(VIEWS_DIR)/stream_engine_crossing_ss.rpt
	cp $(VIEWS_WORK)/crossing/crossing_fast.rpt $(VIEWS_DIR)/stream_engine_crossing_ff.rpt

# Read-back of every view in the tool that uses it
VIEWS_CHECK_DIR = $(VIEWS_WORK)/check
VIEWS_LEF ?= $(VIEWS_DIR)/stream_engine.lef
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)
VIEWS_CHECK_STEPS := abstract-models netlist-func netlist-shift netlist-physical parasitics gds port-budgets

# Each step runs, and the target fails when any of them failed
views-check: views
	@passed=0; failed=""; \
	for step in $(VIEWS_CHECK_STEPS); do \
		echo "views-check: $$step"; \
		if $(MAKE) --no-print-directory views-check-$$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "views-check: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

.PHONY: $(foreach step,$(VIEWS_CHECK_STEPS),views-check-$(step))

views-check-abstract-models:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; $(VIEWS_CHECK_ENV) VIEWS_LEF=$(abspath $(VIEWS_LEF)) openroad -no_init -no_splash $(VIEWS_SESSION) \
		-exit $(PROJECT_DIR)/scripts/views_check.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/abstract_models.log \
		| grep -v '^\[INFO\|^\[WARNING \(IFP\|PPL\|DRT\)\|^  \|^$$\|^Layer\|^Units\|^Number'

views-check-netlist-func views-check-netlist-shift: views-check-netlist-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; $(VIEWS_CHECK_ENV) VIEW_MODE=$* sta -no_init -no_splash $(VIEWS_SESSION) \
		-exit $(PROJECT_DIR)/scripts/views_timing.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/netlist_$*.log | grep -v 'STA-1212'

views-check-netlist-physical:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; $(VIEWS_CHECK_ENV) openroad -no_init -no_splash $(VIEWS_SESSION) \
		-exit $(PROJECT_DIR)/scripts/views_netlist.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/netlist_physical.log | grep -v '^\[INFO'

# The three corners' parasitics are one extraction, so they must be equal
views-check-parasitics:
	@for corner in $(filter-out ss,$(VIEW_CORNERS)); do \
		cmp -s $(VIEWS_DIR)/stream_engine_ss.spef $(VIEWS_DIR)/stream_engine_$$corner.spef \
			|| { echo "FAIL stream_engine_$$corner.spef differs from stream_engine_ss.spef"; exit 1; }; \
	done; \
	echo "parasitics: $(VIEW_CORNERS) equal, $$(grep -c '^\*D_NET' $(VIEWS_DIR)/stream_engine_ss.spef) nets"

views-check-gds:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; klayout -b -r $(PROJECT_DIR)/scripts/views_gds.py -rd gds=$(VIEWS_DIR)/stream_engine.gds \
		-rd lef=$(VIEWS_DIR)/stream_engine.lef 2>&1 | tee $(VIEWS_CHECK_DIR)/gds.log

# Port timing of the models against the port budgets
VIEWS_MODELS ?= $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stream_engine_$(corner).lib)

views-check-port-budgets port-budgets:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; python3 $(PROJECT_DIR)/scripts/port_budgets.py $(VIEWS_MODELS) 2>&1 | tee $(VIEWS_CHECK_DIR)/port_budgets.log

# Each read-back fails on its bad input
views-cases: views
	$(call expect_failure,views_lef_missing_pin,link2_rx_valid of the pin file is not in the abstract,\
		tclsh $(PROJECT_DIR)/tests/cases/views_lef_missing_pin.tcl $(VIEWS_DIR)/stream_engine.lef $(CASE_DIR)/missing_pin.lef \
		&& $(MAKE) --no-print-directory views-check-abstract-models VIEWS_LEF=$(CASE_DIR)/missing_pin.lef \
			VIEWS_CHECK_DIR=$(CASE_DIR)/views_check)
	$(call expect_failure,port_budget_late_input,links: setup,\
		tclsh $(PROJECT_DIR)/tests/cases/port_budget_late_input.tcl $(VIEWS_DIR)/stream_engine_ss.lib $(CASE_DIR)/late_input_ss.lib \
		&& python3 $(PROJECT_DIR)/scripts/port_budgets.py $(CASE_DIR)/late_input_ss.lib)
	@echo "views-cases: every read-back fails on its bad input"
