# ---------------------------------------------------------------------------
# groute.tcl  Global route, repair and timing on routed estimates
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/4_3_cts.odb

# ---------------------------------------------------------------------------
# Libraries, constraints and wire models
# ---------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/padding.tcl

# scan_en stays free for the shift paths' hold repair, as in the clock tree
# stage.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Keep-outs around the supply grid's M3 via pads
# ---------------------------------------------------------------------------
# They hold the routes 25 nm from the pads' short edges (flow/pad_keepouts.tcl)
# through global, detailed and ECO routing; the final stage removes them.
source flow/pad_keepouts.tcl

# ---------------------------------------------------------------------------
# Pin access
# ---------------------------------------------------------------------------
# A V1 via's M1 pad is 18 x 22 nm. Where the router sets it on a cell pin's
# 18 nm bar, or at the end of a bar, the pad stands out of the pin and leaves
# short edges within 18 to 24 nm of other M1, against the design rule manual's
# 25 nm and 31 nm (section 3.12, M1.S.2, M1.S.4 and M1.S.5), which the
# technology LEF does not give the router. Vias onto M1 pins are held inside
# the pins' shapes, in pin access here and in every detailed route after
# (flow/droute.tcl, flow/eco.tcl).
pin_access -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals use M2 to M7. The clock stays on M4 to M7, above the pin layers and
# the M2 rails, where the tree's wire model was set.
set_routing_layers -signal M2-M7 -clock M4-M7
# Runs 04 and 05 left M2 and M3 with 336,000 of 476,000 um of wire at a flat
# adjustment of 0.25, and most detailed-route violations on M2. Less capacity
# on M2 and M3 moves the longer wires up to M4 to M7, and leaves M2 to the pin
# accesses.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

file mkdir $::env(FLOW_DIR)/reports
global_route \
    -congestion_iterations   50 \
    -congestion_report_file  $::env(FLOW_DIR)/reports/5_1_congestion.rpt \
    -verbose

# ---------------------------------------------------------------------------
# Repair on routed parasitics
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
set setup_margin [expr {[info exists ::env(SETUP_REPAIR_MARGIN_PS)] ? $::env(SETUP_REPAIR_MARGIN_PS) : 5}]
puts "groute: setup repair margin $setup_margin ps"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
source flow/hold_margin.tcl
repair_timing -hold -hold_margin 8
detailed_placement

# The incremental route reroutes only the nets that the repair touched, and
# can stop with congestion that a full route of the same placement does not
# have, so the routes for detailed routing come from a full route.
global_route -end_incremental -allow_congestion
global_route \
    -congestion_iterations   50 \
    -congestion_report_file  $::env(FLOW_DIR)/reports/5_1_congestion_repair.rpt \
    -verbose

# ASAP7's technology LEF has no antenna rules, so both commands find nothing
# there. They run so that a kit update that adds rules is seen.
repair_antennas
check_antennas

check_placement -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

save_image -width 960 \
    -display_option [list {Layers/*} false] \
    -display_option [list {Heat Maps/Routing Congestion} true] \
    $::env(FLOW_DIR)/reports/5_1_congestion.png

set report $::env(FLOW_DIR)/reports/5_1_grt.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "groute: $hold_buffers hold buffers"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

source flow/supplies.tcl
write_db $::env(FLOW_DIR)/5_1_grt.odb
