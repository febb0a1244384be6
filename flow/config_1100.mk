# ---------------------------------------------------------------------------
# config_1100.mk  Settings of the 1.1 GHz speed grade for ORFS
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# constraints/func.sdc reads the period from CLK_PERIOD_PS. ORFS would take
# the period for ABC from the SDC's text, which holds only the default.
export CLK_PERIOD_PS          = 909
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Read by the clock tree and global route stages. At 909 ps the global route
# holds 85 endpoints within 25 ps, and its hold repair and legalization take
# back 5 ps of the repaired setup slack, so the repairs aim 20 ps above zero.
export SETUP_REPAIR_MARGIN_PS = 20
