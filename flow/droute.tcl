# ---------------------------------------------------------------------------
# droute.tcl  Detailed route
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/5_1_grt.odb

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $::env(FLOW_DIR)/reports
# Vias onto M1 pins stay inside the pins' shapes (flow/groute.tcl).
detailed_route \
    -output_drc              $::env(FLOW_DIR)/reports/5_2_route_drc.rpt \
    -output_maze             $::env(FLOW_DIR)/reports/5_2_route_maze.log \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer    M1 \
    -drc_report_iter_step    10 \
    -verbose                 1

check_antennas

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set violations 0
if {[file exists $::env(FLOW_DIR)/reports/5_2_route_drc.rpt]} {
    set report [open $::env(FLOW_DIR)/reports/5_2_route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $report
}
puts "droute: $violations violations left"
report_design_area

write_db $::env(FLOW_DIR)/5_2_route.odb
