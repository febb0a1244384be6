# ---------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of render_engine
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10  [get_clocks {clk reg_clk}]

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
# Scan flops shift. Their SE pins are held rather than scan_en, which is also
# the clock gates' test enable: with it held at 1 the kit's clock gate passes
# no edge in the timer, though every gate passes every edge in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# The reset synchronizers are bypassed, so that the tester controls both resets.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# clk: scan chains 0 to 14
# ---------------------------------------------------------------------------
set core [at_mean_arrival clk]

set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core -max 5000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 5000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# ---------------------------------------------------------------------------
# clk: voxel and accumulator streams
# ---------------------------------------------------------------------------
# The stream ports keep their functional budgets while the tester shifts.
set voxel_inputs [get_ports {voxel_tdata[*] voxel_tvalid voxel_tlast}]
set_input_delay  {*}$core -max 550 $voxel_inputs
set_input_delay  {*}$core -min 0   $voxel_inputs
set_output_delay {*}$core -max 550 [get_ports voxel_tready]
set_output_delay {*}$core -min 0   [get_ports voxel_tready]

set acc_inputs  [get_ports {acc_in_tdata[*] acc_in_tvalid acc_in_tlast acc_out_tready}]
set acc_outputs [get_ports {acc_in_tready acc_out_tdata[*] acc_out_tvalid acc_out_tlast acc_out_tuser}]
set_input_delay  {*}$core -max 400 $acc_inputs
set_input_delay  {*}$core -min 0   $acc_inputs
set_output_delay {*}$core -max 400 $acc_outputs
set_output_delay {*}$core -min 0   $acc_outputs

# ---------------------------------------------------------------------------
# reg_clk: scan chain 15 and register port
# ---------------------------------------------------------------------------
set register [at_mean_arrival reg_clk]

set_input_delay  {*}$register -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[15]}]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay  {*}$register -max 4000 $cfg_inputs
set_input_delay  {*}$register -min 0    $cfg_inputs
set_output_delay {*}$register -max 4000 $cfg_outputs
set_output_delay {*}$register -min 0    $cfg_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# With the synchronizers bypassed, rst_n and reg_rst_n reach the first
# retiming flops directly. They still change with no relation to either clock,
# so bound every path from them to 1 ns without regard to clock latency.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
# Their changes have no hold relation to either clock.
set_false_path -hold -from $resets

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_en is steady while the tester shifts and changes only between shift
# and capture, so its paths to the clock gates' test enables are bounded to
# 1 ns without regard to clock latency, like the resets.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to $gate_enables
# Its changes have no hold relation to either clock.
set_false_path -hold -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ---------------------------------------------------------------------------
# No scan chain crosses between the clocks, which stay asynchronous in shift.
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
