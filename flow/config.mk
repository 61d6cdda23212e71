# ------------------------------------------------------------------
# config.mk : synthesis settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------

ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(ROOT)/design.json

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export DESIGN_NAME        = bsu
export DESIGN_NICKNAME    = bsu
export PLATFORM           = asap7
export VERILOG_FILES      = $(shell $(ROOT)/flow/sources.py $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 8
export SDC_FILE           = $(ROOT)/constraints/bsu_flow.sdc

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

MACROS = fakeregfile_128x64 fakeram_256x64 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The register file macros ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# multipliers at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Every module is mapped on its own, so that each gate keeps its instance
# path once the netlist is flattened. Placement regions find their cells by
# that path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS    = 1
