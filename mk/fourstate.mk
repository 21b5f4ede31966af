# Four-state simulation of the control outputs

FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_SECONDS ?= 900
NETLIST ?=

FOURSTATE_BAD_PATCH = tests/cases/fourstate_irq_no_reset.patch

.PHONY: fourstate fourstate-bad

# Elaborate the RTL with Yosys, then simulate it in Icarus
# Icarus 13 does not finish the RTL as written: it rejects the part-select of an indexed
# array element in stream_scheduler and, with that rewritten, loops at one time step after
# the first doorbell. Yosys keeps the hierarchy and every register, and leaves X to Icarus.
# $(1) build folder, $(2) RTL folder
define fourstate_rtl
	@mkdir -p $(1)
	@echo "fourstate: elaborating the RTL in $(2)"
	@sources="$$(ls $(2)/*.sv | sort | tr '\n' ' ')"; \
	yosys -q -l $(1)/elaborate.log -p "read_slang --keep-hierarchy --top stream_engine $$sources tb/sram/*.v tb/cells/*.v; hierarchy -top stream_engine; proc; bwmuxmap; opt_clean; write_verilog -noattr $(1)/stream_engine.v" \
	  || { echo "fourstate: elaboration failed, see $(1)/elaborate.log"; exit 1; }
	@echo "fourstate: compiling"
	@iverilog -g2012 -o $(1)/fourstate.vvp -s fourstate_tb $(1)/stream_engine.v tb/fourstate_tb.sv \
	  > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	@echo "fourstate: simulating, log $(1)/fourstate.log"
	@timeout $(FOURSTATE_SECONDS) vvp -n $(1)/fourstate.vvp > $(1)/fourstate.log 2>&1; \
	  grep -E '^(fourstate|ERROR|FOURSTATE)' $(1)/fourstate.log | tail -n 25
endef

ifeq ($(NETLIST),)
fourstate:
	$(call fourstate_rtl,$(FOURSTATE_BUILD)/rtl,rtl)
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/rtl/fourstate.log
else
# The kit ships regular-threshold models only, so each is copied under the low and
# super-low threshold names that the netlist may use.
fourstate:
	@test -f $(NETLIST) || { echo "fourstate: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_BUILD)/netlist
	@echo "fourstate: kit cell models from $(FOURSTATE_KIT)"
	@ls $(FOURSTATE_KIT)/asap7sc7p5t_*.v $(FOURSTATE_KIT)/empty.v > /dev/null
	@for threshold in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(FOURSTATE_KIT)/asap7sc7p5t_*.v $(FOURSTATE_KIT)/empty.v; \
	done > $(FOURSTATE_BUILD)/netlist/kit_cells.v
	@echo "fourstate: compiling $(NETLIST)"
	@iverilog -g2012 -o $(FOURSTATE_BUILD)/netlist/fourstate.vvp -s fourstate_tb $(NETLIST) \
	  $(FOURSTATE_BUILD)/netlist/kit_cells.v tb/sram/*.v tb/fourstate_tb.sv > $(FOURSTATE_BUILD)/netlist/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(FOURSTATE_BUILD)/netlist/compile.log; exit 1; }
	@echo "fourstate: simulating, log $(FOURSTATE_BUILD)/netlist/fourstate.log"
	@timeout $(FOURSTATE_SECONDS) vvp -n $(FOURSTATE_BUILD)/netlist/fourstate.vvp > $(FOURSTATE_BUILD)/netlist/fourstate.log 2>&1; \
	  grep -E '^(fourstate|ERROR|FOURSTATE)' $(FOURSTATE_BUILD)/netlist/fourstate.log | tail -n 25
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/netlist/fourstate.log
endif

# The same run on RTL whose IRQ_STATUS register has lost its reset must fail on reg_irq
fourstate-bad:
	@rm -rf $(FOURSTATE_BUILD)/bad
	@mkdir -p $(FOURSTATE_BUILD)/bad
	@cp -r rtl $(FOURSTATE_BUILD)/bad/rtl
	@patch -s -p1 -d $(FOURSTATE_BUILD)/bad < $(FOURSTATE_BAD_PATCH)
	$(call fourstate_rtl,$(FOURSTATE_BUILD)/bad,$(FOURSTATE_BUILD)/bad/rtl)
	@if grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/bad/fourstate.log; then \
	  echo "fourstate-bad: the run without the IRQ_STATUS reset passed"; exit 1; fi
	@grep -m1 '^ERROR fourstate' $(FOURSTATE_BUILD)/bad/fourstate.log | grep -q 'reg_irq is' \
	  || { echo "fourstate-bad: the first error is not an unknown reg_irq"; exit 1; }
	@echo "fourstate-bad: fails as expected on reg_irq"
