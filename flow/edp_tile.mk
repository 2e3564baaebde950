# Tile synthesis settings for ORFS

export DESIGN_NAME = edp_tile
export DESIGN_NICKNAME = edp_tile
export PLATFORM = asap7

# Sources
EDP_SPINE_FILES = rtl/edp_slice.sv rtl/edp_spine.sv
export VERILOG_FILES ?= $(sort $(wildcard rtl/tile_*.sv) $(filter-out $(EDP_SPINE_FILES),$(wildcard rtl/edp_*.sv)))
export SDC_FILE = flow/edp_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
# SLVT is left to the placement repair, which swaps it in on critical paths only
# (mapping with SLVT gave half the cells SLVT, against a limit of 35%).
# The stock adder map and ABC inside synth gave slow adders and compares on
# this kit, so both are off and the final ABC run maps for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_REPEATABLE_BUILD = 1
