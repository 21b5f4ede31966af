# Synthesis settings for ORFS

# PROJECT_DIR is the repository root, given by mk/flow.mk
export DESIGN_NAME      = stream_engine
export DESIGN_NICKNAME  = stream_engine
export PLATFORM         = asap7

# RTL and constraints
# RTL_FILES can name another file set, such as a flow stub in the build folder
RTL_FILES              ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES    = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAM macros from the platform
MACRO_NAMES             = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Slow corner and threshold flavours; the first flavour gives the flops and clock buffers
export CORNER          ?= WC
export ASAP7_USE_VT    ?= LVT

# Mapping: no adder cells, no Yosys-internal ABC pass, ABC's delay script
# The adder cells (FAx1, HAxp5) and the area script both gave slow paths at 800 MHz.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc -nordff -nofsm
export ABC_AREA        ?= 0

# Flat netlist; unit names survive in the instance paths
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
