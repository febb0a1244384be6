# ---------------------------------------------------------------------------
# config.mk  Synthesis settings of render_engine for ORFS
# ---------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME        = render_engine
export DESIGN_NICKNAME    = render_engine
export PLATFORM           = asap7

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY    = fake.*

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The stock adder map and ABC's own adder handling leave the 8-bit multipliers
# short of 1.0 ns at the slow corner, so both are off.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Module boundaries stay, so lanes keep their own registers and instance names
# keep their module path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
