# Implementation flow stages

SHELL := /bin/bash

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/stream_engine
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Results change with the thread count, so it is fixed
override NUM_CORES := 8

# Threshold flavours: synthesis maps to ASAP7_USE_VT alone; the stages from the floorplan on also
# read FLOW_VT's other flavours, for the clock trees and timing repair (SLVT at most 28% of cells).
ASAP7_USE_VT ?= LVT
FLOW_VT ?= $(ASAP7_USE_VT) SLVT
FLOW_VT_TAGS := $(patsubst %VT,%,$(FLOW_VT))

# The platform's list plus DFFHQx4, which has no scan twin; the platform overwrites a list from the
# environment, so it goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/stream_engine/base
STAMPS := $(FLOW_BUILD)/stamps

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export PROJECT_DIR FLOW_BUILD PLATFORM_DIR ASAP7_USE_VT FLOW_VT NUM_CORES
export FLOW_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
export FLOW_NETLIST_DB := $(ORFS_RESULTS)/1_synth.odb

# Write a stamp holding the hash of each input and the settings, replacing it only when that
# content changed, so that a stage reruns on a changed input and never on a date alone.
# $(1) stamp, $(2) input files, $(3) settings
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's| $(FLOW_BUILD)/| |; s| $(PROJECT_DIR)/| |'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Run one Tcl stage with its log
# $(1) script, $(2) log name, $(3) settings for the environment, $(4) a thread count in place of
# the usual one
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(2) ($(if $(4),$(4),$(NUM_CORES) threads))"
	@start=$$(date +%s); \
	set -o pipefail; $(3) $(if $(4),$(subst -threads $(NUM_CORES),$(4),$(OPENROAD)),$(OPENROAD)) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/stage_times.txt
endef

.PHONY: synth floorplan place stitch cts grt route eco final gds views check-sdc check-floorplan early picture congestion FORCE
FORCE:

# Delete a stage's database when a later step of its recipe fails, such as its timing check, so
# that the next make runs the stage again
.DELETE_ON_ERROR:

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(PROJECT_DIR)/flow/config.mk
SYNTH_SETTINGS = vt=$(ASAP7_USE_VT) dont_use=$(DONT_USE_CELLS) orfs=$(FLOW_HOME)

$(STAMPS)/synth.inputs: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_BUILD)/1_synth.done: $(STAMPS)/synth.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "stage synth ($(NUM_CORES) threads)"
	@start=$$(date +%s); \
	$(ORFS) clean_synth >/dev/null && $(ORFS) synth && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/stage_times.txt
	@set -o pipefail; $(OPENROAD) $(PROJECT_DIR)/flow/cell_count.tcl 2>&1 | tee $(FLOW_BUILD)/logs/1_cell_count.log
	@touch $@

synth: $(FLOW_BUILD)/1_synth.done

# Floorplan: outline, macros, pins and taps
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(PROJECT_DIR)/flow/setup.tcl $(PROJECT_DIR)/flow/floorplan.tcl $(PROJECT_DIR)/flow/outline.tcl \
	$(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/constraints/func.sdc

# The floorplan reads whether the pending list holds the starting utilization as open; that row
# alone, not the rest of the list, is one of its settings.
UTILIZATION_LISTED = $(shell awk '$$1 == "utilization"' $(PROJECT_DIR)/signoff/pending 2>/dev/null | wc -l)

$(STAMPS)/floorplan.inputs: FORCE | $(FLOW_BUILD)/1_synth.done
	$(call stamp,$@,$(FLOORPLAN_INPUTS),vt=$(ASAP7_USE_VT) flow_vt=$(FLOW_VT) utilization_listed=$(UTILIZATION_LISTED))

$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/floorplan.tcl,2_1_floorplan)

# Scan flop swap
$(STAMPS)/scan_swap.inputs: FORCE | $(FLOW_BUILD)/2_1_floorplan.odb
	$(call stamp,$@,$(STAMPS)/floorplan.inputs $(PROJECT_DIR)/flow/scan_swap.tcl,)

$(FLOW_BUILD)/2_2_scan_swap.odb: $(STAMPS)/scan_swap.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/scan_swap.tcl,2_2_scan_swap)

# Power grid
$(STAMPS)/pdn.inputs: FORCE | $(FLOW_BUILD)/2_2_scan_swap.odb
	$(call stamp,$@,$(STAMPS)/scan_swap.inputs $(PROJECT_DIR)/flow/pdn.tcl,)

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/pdn.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/pdn.tcl,2_3_pdn)

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Repair on estimated wires
# Run 09's extracted wires carried more capacitance than either estimate, mostly coupling, so the
# slow corner's estimate is scaled: 1.20 times the signal wire capacitance after placement and
# 1.10 times the layer capacitance after global routing matched the extracted setup slack near
# the limit. The margins cover the spread that is left, and the wire length bounds the nets of
# the scan flops, which the resizer never sizes. Margins in ps and percent, lengths in um.
PLACE_WIRE_CAP_SCALE ?= 1.20
GRT_WIRE_CAP_SCALE ?= 1.10
ESTIMATED_SETUP_MARGIN ?= 20
SLEW_MARGIN ?= 20
CAP_MARGIN ?= 20
MAX_WIRE_LENGTH ?= 80
export PLACE_WIRE_CAP_SCALE GRT_WIRE_CAP_SCALE ESTIMATED_SETUP_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH
ESTIMATE_SETTINGS = place_cap=$(PLACE_WIRE_CAP_SCALE) grt_cap=$(GRT_WIRE_CAP_SCALE) setup_margin=$(ESTIMATED_SETUP_MARGIN) \
	slew_margin=$(SLEW_MARGIN) cap_margin=$(CAP_MARGIN) wire_length=$(MAX_WIRE_LENGTH)

# Placement
# Timing-driven global placement and setup repair after detailed placement, 1 or 0
# Timing-driven placement spent over 70 minutes in its first pass at 170,000 cells, so it is off.
PLACE_TIMING_DRIVEN ?= 0
PLACE_REPAIR_TIMING ?= 1
export PLACE_TIMING_DRIVEN PLACE_REPAIR_TIMING

$(STAMPS)/place.inputs: FORCE | $(FLOW_BUILD)/2_floorplan.odb
	$(call stamp,$@,$(STAMPS)/pdn.inputs $(PROJECT_DIR)/flow/place.tcl $(PROJECT_DIR)/flow/repair.tcl $(PROJECT_DIR)/flow/mirror.tcl,timing_driven=$(PLACE_TIMING_DRIVEN) repair_timing=$(PLACE_REPAIR_TIMING) $(ESTIMATE_SETTINGS))

# Cells are mirrored in a session of their own, on the saved database: optimize_mirroring breaks
# ties in address order, which repeats only in a session that reads the database afresh.
$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/place.tcl,3_place)
	$(call run_stage,$(PROJECT_DIR)/flow/mirror.tcl,3_2_mirror,MIRROR_IN=3_2_place.odb MIRROR_OUT=3_place.odb)

place: $(FLOW_BUILD)/3_place.odb

# Scan chains stitched by location
# The register domain holds 85 scan flops against a mean chain of about 1,290, so no chain can
# come within 10% of the mean of all chains, and chains are balanced within each domain instead.
SCAN_BALANCE_SCOPE ?= domain
export SCAN_BALANCE_SCOPE

$(STAMPS)/stitch.inputs: FORCE | $(FLOW_BUILD)/3_place.odb
	$(call stamp,$@,$(STAMPS)/place.inputs $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/constraints/func.sdc,balance=$(SCAN_BALANCE_SCOPE))

$(FLOW_BUILD)/3_3_stitch.odb: $(STAMPS)/stitch.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/scan_stitch.tcl,3_3_stitch)

stitch: $(FLOW_BUILD)/3_3_stitch.odb

# Clock trees, built and then matched at the slow corner alone
# Clusters of 24 sinks within 30 um and BUFx16f buffers gave the core tree 322 ps of mean and
# 363 ps of latest insertion in trial trees on the stitched database, against 360 and 404 ps with
# clusters of 20 within 50 um and BUFx12 alone: wide clusters along a macro's pins made the latest
# leaves.
export CTS_INPUT := 3_3_stitch.odb

CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 30
CTS_BUFFERS ?= BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_OPTIONS ?= -balance_levels
# The buffer beside each test mux that drives its tree's trunk
CTS_ROOT_DRIVER ?= BUFx16f_ASAP7_75t_SL
# A branch buffer whose leaf buffers reach farther than this (um) moves to their middle. Most
# leaf buffers sat within 30 um of their branch buffer in run 10, and the latest up to 75 um away.
CTS_BRANCH_REACH ?= 30
# H-tree levels of the core tree that lose their buffers, level 0 being the tree's root buffer.
# Taking out levels 1 and 3 took 15 ps off the core's estimated mean and latest sink on run 10's
# placement; the divided trees keep theirs, since the port tree came 44 ps later without them.
CTS_CORE_UNBUFFERED_LEVELS ?= 1 3
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFERS CTS_OPTIONS CTS_ROOT_DRIVER CTS_BRANCH_REACH CTS_CORE_UNBUFFERED_LEVELS

$(STAMPS)/cts_tree.inputs: FORCE | $(FLOW_BUILD)/3_3_stitch.odb
	$(call stamp,$@,$(STAMPS)/stitch.inputs $(PROJECT_DIR)/flow/cts_tree.tcl,cluster=$(CTS_CLUSTER_SIZE)/$(CTS_CLUSTER_DIAMETER) buffers=$(CTS_BUFFERS) options=$(CTS_OPTIONS) root=$(CTS_ROOT_DRIVER) reach=$(CTS_BRANCH_REACH) unbuffered=$(CTS_CORE_UNBUFFERED_LEVELS))

$(FLOW_BUILD)/4_1_cts_tree.odb: $(STAMPS)/cts_tree.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/cts_tree.tcl,4_1_cts_tree,FLOW_CORNERS=slow)

# The most delay that the matching may put at the core root for a late port tree (ps at SS): the
# core's latest sink was 331.8 ps extracted in run 16, and its limit is 350 ps.
CORE_DELAY_LIMIT ?= 15
export CORE_DELAY_LIMIT

$(STAMPS)/cts.inputs: FORCE | $(FLOW_BUILD)/4_1_cts_tree.odb
	$(call stamp,$@,$(STAMPS)/cts_tree.inputs $(PROJECT_DIR)/flow/cts_match.tcl,core_delay=$(CORE_DELAY_LIMIT))

$(FLOW_BUILD)/4_1_cts.odb: $(STAMPS)/cts.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/cts_match.tcl,4_1_cts_match,FLOW_CORNERS=slow)

# The matching's overshoot stop on a target below the register root's crossing mean; the case
# passes when the stop fires
.PHONY: cts-match-cases
cts-match-cases: $(FLOW_BUILD)/4_1_cts_tree.odb
	@mkdir -p $(FLOW_BUILD)/cases
	set -o pipefail; FLOW_CORNERS=slow CTS_MATCH_CASE=$(PROJECT_DIR)/tests/cases/cts_match_overshoot.tcl \
		$(OPENROAD) $(PROJECT_DIR)/flow/cts_match.tcl 2>&1 | tee $(FLOW_BUILD)/cases/cts_match_overshoot.log

# Repair margins in ps
# SETUP_MARGIN is the ECO stage's, on extracted wires; the stages before routing take
# ESTIMATED_SETUP_MARGIN. A repair of every failing endpoint took about 6 s an endpoint after the
# tree at 140,000 cells, so setup repair works on the worst endpoints only (REPAIR_TNS percent of
# them).
# The hold margin covers run 11's drop of 8.4 ps in the worst hold slack from the global route's
# estimate to extraction.
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 15
REPAIR_TNS ?= 0
# After the tree's own repair, each later setup repair stops after this many moves.
REPAIR_ITERATIONS ?= 100
GRT_ADJUSTMENT ?= 0.25
export SETUP_MARGIN HOLD_MARGIN GRT_ADJUSTMENT REPAIR_TNS REPAIR_ITERATIONS
REPAIR_SETTINGS = setup_margin=$(SETUP_MARGIN) hold_margin=$(HOLD_MARGIN) tns=$(REPAIR_TNS)

# Repair in func, then shift hold against the shift constraints at every corner that sign-off
# judges, then report func at each corner in a session of its own, as sign-off reads it
SHIFT_HOLD_SCRIPTS = $(PROJECT_DIR)/flow/shift_hold.tcl $(PROJECT_DIR)/flow/stage_timing.tcl $(PROJECT_DIR)/flow/mirror.tcl \
	$(PROJECT_DIR)/constraints/shift.sdc
STAGE_CORNERS := slow typical fast
CTS_SHIFT_HOLD_ENV = FLOW_CORNERS="$(STAGE_CORNERS)" SHIFT_HOLD_IN=4_2_cts_func.odb SHIFT_HOLD_OUT=4_3_cts_shift.odb \
	SHIFT_HOLD_NAME=4_3_cts_shift SHIFT_HOLD_PARASITICS=placement
GRT_SHIFT_HOLD_ENV = FLOW_CORNERS="$(STAGE_CORNERS)" SHIFT_HOLD_IN=5_1_grt_func.odb SHIFT_HOLD_OUT=5_1_grt.odb \
	SHIFT_HOLD_NAME=5_1_grt_shift SHIFT_HOLD_PARASITICS=global_routing

# $(1) stage database without .odb, $(2) parasitics, $(3) modes, $(4) more settings, $(5) a file
# to delete on a failure
define stage_timing
	@for mode in $(3); do for corner in $(STAGE_CORNERS); do \
		$(MAKE) --no-print-directory stage-timing-one STAGE_NAME=$(1) STAGE_PARASITICS=$(2) STAGE_MODE=$$mode \
			STAGE_CORNER=$$corner $(4) || { $(if $(5),rm -f $(5);) exit 1; }; \
	done; done
endef

.PHONY: stage-timing-one
STAGE_TIMING_ENV = FLOW_CORNERS=$(STAGE_CORNER) STAGE_NAME=$(STAGE_NAME) STAGE_MODE=$(STAGE_MODE) \
	STAGE_PARASITICS=$(STAGE_PARASITICS) STAGE_SPEF=$(STAGE_SPEF) STAGE_STRICT=$(STAGE_STRICT) STAGE_EXTRA_SDC=$(STAGE_EXTRA_SDC)
stage-timing-one:
	$(call run_stage,$(PROJECT_DIR)/flow/stage_timing.tcl,$(STAGE_NAME)_timing_$(STAGE_MODE)_$(STAGE_CORNER),$(STAGE_TIMING_ENV))

$(STAMPS)/cts_repair.inputs: FORCE | $(FLOW_BUILD)/4_1_cts.odb
	$(call stamp,$@,$(STAMPS)/cts.inputs $(PROJECT_DIR)/flow/cts_repair.tcl $(PROJECT_DIR)/flow/repair.tcl $(SHIFT_HOLD_SCRIPTS),$(REPAIR_SETTINGS) $(ESTIMATE_SETTINGS))

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/cts_repair.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/cts_repair.tcl,4_2_cts_repair)
	$(call run_stage,$(PROJECT_DIR)/flow/shift_hold.tcl,4_3_cts_shift_hold,$(CTS_SHIFT_HOLD_ENV))
	$(call run_stage,$(PROJECT_DIR)/flow/mirror.tcl,4_4_cts_mirror,MIRROR_IN=4_3_cts_shift.odb MIRROR_OUT=4_cts.odb)
	$(call stage_timing,4_cts,placement,func)

cts: $(FLOW_BUILD)/4_cts.odb

# Global route
$(STAMPS)/grt.inputs: FORCE | $(FLOW_BUILD)/4_cts.odb
	$(call stamp,$@,$(STAMPS)/cts_repair.inputs $(PROJECT_DIR)/flow/grt.tcl $(PROJECT_DIR)/flow/repair.tcl $(SHIFT_HOLD_SCRIPTS),$(REPAIR_SETTINGS) $(ESTIMATE_SETTINGS) iterations=$(REPAIR_ITERATIONS) adjustment=$(GRT_ADJUSTMENT))

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/grt.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/grt.tcl,5_1_grt)
	$(call run_stage,$(PROJECT_DIR)/flow/shift_hold.tcl,5_1_grt_shift_hold,$(GRT_SHIFT_HOLD_ENV))
	$(call stage_timing,5_1_grt,global_routing,func)

grt: $(FLOW_BUILD)/5_1_grt.odb

# Detailed route
$(STAMPS)/route.inputs: FORCE | $(FLOW_BUILD)/5_1_grt.odb
	$(call stamp,$@,$(STAMPS)/grt.inputs $(PROJECT_DIR)/flow/route.tcl,)

# Detailed routing is most of the run and scales with threads, so it takes fourteen, also fixed
# (runs 06 to 08 took twelve).
$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/route.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/route.tcl,5_2_route,,-threads 14)

route: $(FLOW_BUILD)/5_2_route.odb

# ECO on the routed database
# The stage extracts the routed wires, makes threshold swaps that keep every wire
# (ECO_VT_SWAP=1), and with ECO_REPAIR=1 then repairs hold in shift and slew, capacitance, setup
# and hold in func with new and resized cells, and routes the changed nets. Margins in ps and
# percent; the new nets carry estimated wires until the stage extracts them again.
# The repair stays off until the detailed route of its changes has finished on this design: on
# run 10's database it needs about 23 GB, and the trial's route was stopped in its second pass.
ECO_REPAIR ?= 0
ECO_VT_SWAP ?= 1
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_ELECTRICAL_MARGIN ?= 5
# Each detailed route that stops on DRT-1231 is tried again with the named nets' wires taken off.
ECO_ROUTE_TRIES ?= 4
export ECO_REPAIR ECO_VT_SWAP ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN ECO_ROUTE_TRIES
# The trim swaps the matching buffers where a divided domain's crossing mean lies more than
# CLOCK_TRIM_AIM from the core's at SS or FF in either mode, and stops the stage beyond
# CLOCK_TRIM_LIMIT, which leaves 3 ps of the 20 ps limit to spare (ps).
CLOCK_TRIM_AIM ?= 12
CLOCK_TRIM_LIMIT ?= 17
export CLOCK_TRIM_AIM CLOCK_TRIM_LIMIT
# Each register clock pin over CLOCK_SLEW_AIM of slew at TT on the extracted wires gets a
# CLOCK_SLEW_BUFFER of its own, and the stage stops on any pin over CLOCK_SLEW_LIMIT, the
# sign-off's clock-pin slew at TT for ASAP7 (ps).
CLOCK_SLEW_AIM ?= 50
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
export CLOCK_SLEW_AIM CLOCK_SLEW_LIMIT CLOCK_SLEW_BUFFER
ECO_SCRIPTS = $(foreach script,eco eco_check eco_swap eco_apply eco_clock_slew eco_shift eco_repair eco_route eco_report eco_trim extract repair,$(PROJECT_DIR)/flow/$(script).tcl) \
	$(PROJECT_DIR)/scripts/timing_session.tcl $(PROJECT_DIR)/flow/stage_timing.tcl
$(STAMPS)/eco.inputs: FORCE | $(FLOW_BUILD)/5_2_route.odb
	$(call stamp,$@,$(STAMPS)/route.inputs $(ECO_SCRIPTS) $(PROJECT_DIR)/constraints/shift.sdc,$(REPAIR_SETTINGS) iterations=$(REPAIR_ITERATIONS) repair=$(ECO_REPAIR) vt_swap=$(ECO_VT_SWAP) eco_setup=$(ECO_SETUP_MARGIN) eco_hold=$(ECO_HOLD_MARGIN) eco_electrical=$(ECO_ELECTRICAL_MARGIN) tries=$(ECO_ROUTE_TRIES) place_cap=$(PLACE_WIRE_CAP_SCALE) trim=$(CLOCK_TRIM_AIM)/$(CLOCK_TRIM_LIMIT) clock_slew=$(CLOCK_SLEW_AIM)/$(CLOCK_SLEW_LIMIT)/$(CLOCK_SLEW_BUFFER))

# The stage ends with every mode at every corner that sign-off judges, one session each, and
# stops on any setup or hold miss.
$(FLOW_BUILD)/6_1_eco.odb: $(STAMPS)/eco.inputs
	$(call run_stage,$(PROJECT_DIR)/flow/eco.tcl,6_1_eco)
	$(call stage_timing,6_1_eco,spef,func shift,STAGE_SPEF=6_1_eco.spef STAGE_STRICT=1,$@)

eco: $(FLOW_BUILD)/6_1_eco.odb

# The floorplan's frozen-outline stop on run 10's areas and two that leave the 52% band
.PHONY: check-outline
check-outline:
	tclsh tests/cases/outline_check.tcl

# The ECO stage's swap check on one good and six bad edits
.PHONY: check-eco-swap check-eco-wires check-eco-access check-eco-trim
check-eco-swap:
	tclsh tests/cases/eco_swap_check.tcl

# The ECO stage's choice of crossing-mean trims on measured tables, and its stops on tables that
# no swap can bring within the limit or that it cannot parse
check-eco-trim:
	tclsh tests/cases/eco_trim_check.tcl

# The ECO stage's lost-wire stop on a small block with a kept, a swapped and a lost wire
check-eco-wires:
	openroad -no_init -no_splash -threads 1 -exit tests/cases/eco_lost_wires.tcl

# The widened memories' names on a small memory of two elements of three bits: the table and the
# chains report of the good case, and a stop where a word bit is not written from its own bit
.PHONY: check-memory-names
MEMORY_NAMES_CASE = python3 $(PROJECT_DIR)/scripts/memory_names.py --netlist tests/cases/memory_names_netlist.v \
	--chains tests/cases/memory_names_chains.txt --names-out $(FLOW_BUILD)/memory_names_case/names.txt \
	--chains-out $(FLOW_BUILD)/memory_names_case/chains.txt
check-memory-names:
	@mkdir -p $(FLOW_BUILD)/memory_names_case
	$(MEMORY_NAMES_CASE) --memories tests/cases/memory_names_good.json
	diff tests/cases/memory_names_good.exp $(FLOW_BUILD)/memory_names_case/names.txt
	grep -q 'u.stored\[1\]\[2\]' $(FLOW_BUILD)/memory_names_case/chains.txt
	@if $(MEMORY_NAMES_CASE) --memories tests/cases/memory_names_reversed.json 2> $(FLOW_BUILD)/memory_names_case/reversed.log; then \
		echo "check-memory-names: the reversed case passed"; exit 1; fi; \
	grep -q 'not from bit 0 of a net' $(FLOW_BUILD)/memory_names_case/reversed.log || \
		{ cat $(FLOW_BUILD)/memory_names_case/reversed.log; echo "check-memory-names: the reversed case failed for another reason"; exit 1; }; \
	echo "check-memory-names: the good case names 2 flops, the reversed case stops"

# The ECO route's retry on DRT-1231, on a small block whose old wire lands on a pin away from its
# access points (one try stops, a second routes), and its stop on a net without wires or guides
check-eco-access:
	openroad -no_init -no_splash -threads 1 -exit tests/cases/eco_access_point.tcl

# Fill and views
# The stage first gives the flops of widened memories the RTL's names: synthesis widens each
# two-store array of the transmit sender into one word, so that its flop stored_header[0][59]
# holds bit 0 of store 1, and a check that pairs flops with the RTL's registers by name paired it
# with the RTL's unread bit 59 of store 0 (run 21). The scan chains report takes the same names
# for the checks of the final database.
MEMORY_NAMES := $(FLOW_BUILD)/reports/memory_names.txt
CHAINS_FINAL := $(FLOW_BUILD)/reports/scan_chains_final.txt

$(STAMPS)/final.inputs: FORCE | $(FLOW_BUILD)/6_1_eco.odb
	$(call stamp,$@,$(STAMPS)/eco.inputs $(PROJECT_DIR)/flow/final.tcl $(PROJECT_DIR)/scripts/memory_names.py,)

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.inputs
	@mkdir -p $(FLOW_BUILD)/reports
	python3 $(PROJECT_DIR)/scripts/memory_names.py --memories $(ORFS_RESULTS)/mem.json --netlist $(FLOW_NETLIST) \
		--chains $(FLOW_BUILD)/reports/scan_chains.txt --names-out $(MEMORY_NAMES) --chains-out $(CHAINS_FINAL)
	$(call run_stage,$(PROJECT_DIR)/flow/final.tcl,6_final,MEMORY_NAMES=$(MEMORY_NAMES))

final: $(FLOW_BUILD)/6_final.odb

# GDS, merged by the flow's KLayout script from the final DEF and the kit's cell layouts
# The SRAM macros have no layout in the kit, so they stay empty cells; GDS_ALLOW_EMPTY names them
# and no other cell.
# The merge places each cell by its LEF outline, so it reads the other flavours' cell LEF as well:
# without it, run 08's GDS had every mirrored SLVT cell one row height off its place. The macro
# LEF list repeats the synthesis settings', which the command line replaces.
GDS_OTHER_TAGS := $(filter-out $(firstword $(FLOW_VT_TAGS)),$(FLOW_VT_TAGS))
GDS_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_ALLOW_EMPTY := fakeram.*
GDS_ADDITIONAL_GDS := $(foreach tag,$(GDS_OTHER_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ADDITIONAL_LEFS := $(GDS_MACRO_LEFS) $(foreach tag,$(GDS_OTHER_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# The merge's recipe: the kit's technology, layer table and every flavour's cell layouts and LEF,
# the macro LEF, the flow's merge scripts and the settings above
GDS_INPUTS = $(STAMPS)/final.inputs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	$(GDS_MACRO_LEFS) $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/scripts/klayout.sh
GDS_SETTINGS = allow_empty=$(GDS_ALLOW_EMPTY) gds=$(GDS_ADDITIONAL_GDS) lefs=$(GDS_ADDITIONAL_LEFS)

$(STAMPS)/gds.inputs: FORCE | $(FLOW_BUILD)/6_final.odb
	$(call stamp,$@,$(GDS_INPUTS),$(GDS_SETTINGS))

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/gds.inputs
	@mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/logs $(ORFS_WORK)/logs/asap7/stream_engine/base
	cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	set -o pipefail; $(ORFS) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' ADDITIONAL_GDS="$(GDS_ADDITIONAL_GDS)" \
		ADDITIONAL_LEFS="$(GDS_ADDITIONAL_LEFS)" do-gds 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

gds: $(FLOW_BUILD)/6_final.gds

# Constraints of both modes on the placed design
check-sdc: $(FLOW_BUILD)/3_place.odb
	@for mode in func shift; do \
		echo "constraints: $$mode"; \
		MODE=$$mode CHECK_DB=3_place.odb $(OPENROAD) $(PROJECT_DIR)/flow/check_sdc.tcl \
			> $(FLOW_BUILD)/logs/check_sdc_$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
		grep -A8 "worst slack" $(FLOW_BUILD)/logs/check_sdc_$$mode.log | head -40; \
	done

# Checks of the placed design against the floorplan targets
# Scan chains are stitched in a later stage, so they are reported as pending here.
check-floorplan: $(FLOW_BUILD)/3_place.odb
	set -o pipefail; openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
		--odb $(FLOW_BUILD)/3_place.odb --synth $(FLOW_NETLIST_DB) --chains pending \
		| tee $(FLOW_BUILD)/reports/check_floorplan.txt

# Early sign-off on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/stream_engine.toml --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early

# Layout pictures for runs/: the placed design, any stage's database, and the congestion map of
# the global route
picture: $(FLOW_BUILD)/3_place.odb
	@rm -f $(FLOW_BUILD)/reports/place.png
	PICTURE_DB=$(FLOW_BUILD)/3_place.odb PICTURE_PNG=$(FLOW_BUILD)/reports/place.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

picture-%: $(FLOW_BUILD)/%.odb
	@rm -f $(FLOW_BUILD)/reports/$*.png
	PICTURE_DB=$(FLOW_BUILD)/$*.odb PICTURE_PNG=$(FLOW_BUILD)/reports/$*.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

congestion: $(FLOW_BUILD)/5_1_grt.odb
	@rm -f $(FLOW_BUILD)/reports/congestion.png
	PICTURE_DB=$(FLOW_BUILD)/5_1_grt.odb PICTURE_PNG=$(FLOW_BUILD)/reports/congestion.png PICTURE_CONGESTION=1 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl
