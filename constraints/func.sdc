# ---------------------------------------------------------------------------
# func.sdc  Functional mode constraints of render_engine
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The speed grade's flow settings and sign-off set CLK_PERIOD_PS. The 1.0 GHz
# grade leaves it unset.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000       [get_ports reg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM view is typical only, so its arcs take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan flops capture functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in this mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports {voxel_tready}]
set_load 5  [get_ports {acc_in_tready acc_out_tdata[*] acc_out_tvalid acc_out_tlast acc_out_tuser}]
set_load 10 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_load 10 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# clk: voxel stream
# ---------------------------------------------------------------------------
set core [at_mean_arrival clk]

set voxel_inputs [get_ports {voxel_tdata[*] voxel_tvalid voxel_tlast}]
set_input_delay  {*}$core -max 550 $voxel_inputs
set_input_delay  {*}$core -min 0   $voxel_inputs
set_output_delay {*}$core -max 550 [get_ports voxel_tready]
set_output_delay {*}$core -min 0   [get_ports voxel_tready]

# ---------------------------------------------------------------------------
# clk: accumulator streams
# ---------------------------------------------------------------------------
set acc_inputs  [get_ports {acc_in_tdata[*] acc_in_tvalid acc_in_tlast acc_out_tready}]
set acc_outputs [get_ports {acc_in_tready acc_out_tdata[*] acc_out_tvalid acc_out_tlast acc_out_tuser}]
set_input_delay  {*}$core -max 400 $acc_inputs
set_input_delay  {*}$core -min 0   $acc_inputs
set_output_delay {*}$core -max 400 $acc_outputs
set_output_delay {*}$core -min 0   $acc_outputs

# ---------------------------------------------------------------------------
# clk: scan chains 0 to 14
# ---------------------------------------------------------------------------
# Scan ports are idle in function. They keep half a period of their chain's
# clock, so that they need no exception.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core -max 500 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# ---------------------------------------------------------------------------
# reg_clk: register port and scan chain 15
# ---------------------------------------------------------------------------
set register [at_mean_arrival reg_clk]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay  {*}$register -max 4000 $cfg_inputs
set_input_delay  {*}$register -min 0    $cfg_inputs
set_output_delay {*}$register -max 4000 $cfg_outputs
set_output_delay {*}$register -min 0    $cfg_outputs

set_input_delay  {*}$register -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and reg_rst_n are asserted at any time and released through reset
# synchronizers. An assertion 250 ps before an edge must reach the first
# retiming flop through the synchronizer's clear, setup included, by that edge,
# so every path from them is bounded to 250 ps without regard to clock latency.
# The timer follows the clear arcs only when told to.
set ::sta_preset_clear_arcs_enabled 1
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 250 -ignore_clock_latency -from $resets
# Their assertion has no hold relation to either clock.
set_false_path -hold -from $resets

# ---------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ---------------------------------------------------------------------------
# The acknowledge and cfg_irq reach reg_clk through synchronizers, and the read
# data is held until the synchronized acknowledge captures it. Bound these paths
# to 1 ns so that held data settles well before its qualifier.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The request reaches clk through a synchronizer, and the write flag, address
# and data are held until the synchronized request captures them. Bound these
# paths to 1 ns for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
