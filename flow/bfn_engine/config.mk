# Engine top synthesis

export DESIGN_NAME = bfn_engine
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/bfn_*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/bfn_engine.func.sdc

# Hardened tile
# The tile is read from its RTL for its ports and kept as a black box. Synthesis of the top needs
# no timing from inside it, so the top is not synthesised again whenever the tile's views change.
export SYNTH_BLACKBOXES = bfn_tile

# SRAM macros
# Their Liberty makes them black boxes as well. The kit's model of fakeram7_64x256 is an empty
# stub and the project's own model is for simulation only, so neither is read here.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, low Vt
# RVT is loaded for the clock gate wrapper, which names ICGx1_ASAP7_75t_R, and SLVT for later
# repair. Both are barred from mapping by DONT_USE_CELLS on the command line.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
# The stock full-adder map is slow at this clock, so ABC maps the flattened cones instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Pass-through buffers
# Yosys's insbuf numbered its buffers in an order that followed the process's memory layout, so
# clones at other paths got other netlists. The make rule buffers the assign statements instead.
export SYNTH_INSBUF = 0
