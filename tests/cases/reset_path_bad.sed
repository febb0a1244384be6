# ---------------------------------------------------------------------------
# reset_path_bad.sed  Reset ports bounded to 1 ns, as in release 1.3
# ---------------------------------------------------------------------------
/^set_max_delay -ignore_clock_latency\\$/,/\]\] [0-9.]* -comment/ s/\]\] 250\.0000 -comment/]] 1000.0000 -comment/
