# ---------------------------------------------------------------------------
# sdc_slack_bad.sed  clk without hold uncertainty at the slow corner
# ---------------------------------------------------------------------------
s/^set_clock_uncertainty -hold 8\.0000 clk$/set_clock_uncertainty -hold 0.0000 clk/
