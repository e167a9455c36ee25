# Dagupan-DIR synthesis settings for OpenROAD-flow-scripts
# Paths come from flow/Makefile.inc, which runs only the synthesis steps of the stock flow.

export DESIGN_NAME     = dagupan_dir
export DESIGN_NICKNAME = dagupan_dir
export PLATFORM        = asap7

export VERILOG_FILES        = $(FLOW_RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(FLOW_RTL_INCLUDES)
export SDC_FILE             = $(FLOW_SDC_FILE)
export SYNTH_HDL_FRONTEND   = slang

# corner and cells
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# mapping
# The stock adder map (FAx1, HAxp5) and ABC inside the coarse synth pass both gave slow logic on this kit
# at our size, so adders go through ABC's own delay mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0

# hierarchy
# Every module stays a module, so cell counts by unit come straight from the netlist and the
# synchronizers can be found by their module name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
