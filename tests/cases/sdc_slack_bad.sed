# ---------------------------------------------------------------------------
# sdc_slack_bad.sed  No hold uncertainty at the slow corner
# ---------------------------------------------------------------------------
s/^set_clock_uncertainty -hold 8\.0000 clk$/set_clock_uncertainty -hold 0.0000 clk/
s/^set_clock_uncertainty -hold 10\.0000 reg_clk$/set_clock_uncertainty -hold 0.0000 reg_clk/
