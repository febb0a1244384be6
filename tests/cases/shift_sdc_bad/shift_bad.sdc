# ---------------------------------------------------------------------------
# shift_bad.sdc  Shift mode with scan_en held at its port
# ---------------------------------------------------------------------------
set_units -time ps -capacitance fF

create_clock -name clk -period 10000 [get_ports {clk}]
set_clock_uncertainty -setup 300 clk
set_clock_uncertainty -hold 10 clk

set_input_delay 5000 -clock [get_clocks {clk}] [get_ports {scan_in enable data_in}]
set_output_delay 5000 -clock [get_clocks {clk}] [get_ports {scan_out}]

set_case_analysis 1 [get_ports {scan_en}]
