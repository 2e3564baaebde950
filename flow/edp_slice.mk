# Slice synthesis settings for ORFS

export DESIGN_NAME = edp_slice
export DESIGN_NICKNAME = edp_slice
export PLATFORM = asap7

# Sources
# The tile is hardened on its own, so the top keeps it as a black box. The
# front end still checks the tile's sources, so the SRAM's Liberty view is
# read to declare the macro, although no SRAM reaches the top's netlist.
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_BLACKBOXES = edp_tile
export SYNTH_CANONICALIZE_TCL = flow/top_synth_hook.tcl
export SDC_FILE = flow/edp_slice.sdc
export SYNTH_HDL_FRONTEND = slang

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
