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

.PHONY: views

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
