# ---------------------------------------------------------------------------
# hold_endpoints.tcl  Hold endpoints under a margin, by class
# ---------------------------------------------------------------------------
# Usage: make hold-endpoints [HOLD_ENDPOINT_STAGE=6_final] [HOLD_ENDPOINT_PS=6].
# Every endpoint whose hold slack lies under the margin in func or shift, at
# SS, TT or FF, is counted by what it feeds, with the worst setup slack at SS
# of its functional paths. Times are in ps. The table of every endpoint goes
# to HOLD_ENDPOINT_TABLE.

set database $::env(HOLD_ENDPOINT_DB)
set spef     $::env(HOLD_ENDPOINT_SPEF)
set table    $::env(HOLD_ENDPOINT_TABLE)
set margin   $::env(HOLD_ENDPOINT_PS)

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "hold_endpoints: $file does not exist"
        exit 1
    }
}
read_db $database

# ---------------------------------------------------------------------------
# Libraries and parasitics
# ---------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners SS TT FF
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner SS $lib }
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner TT $lib }
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner FF $lib }

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
foreach corner {SS TT FF} { read_spef -corner $corner $spef }
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# The classes of make hold-buffers: SRAM inputs, port registers, scan links,
# other registers, logic and output ports.
proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} { return output }
    set iterm  [sta::sta_to_db_pin $pin]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
    if {[regexp {^(SDF|DFF)} $master] && [regexp {^(u_voxel_input|u_accumulator_swap|u_config_port)/} [$inst getName]]} {
        return port_register
    }
    if {[regexp {^(SDF|DFF|ICG)} $master]} { return register }
    return logic
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
set classes {sram port_register scan register logic output}
set ends {}
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    foreach corner {SS TT FF} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $margin]
        foreach path $paths {
            lappend ends [list $mode $corner [get_full_name [$path pin]] [endpoint_class [$path pin]] \
                [sta::time_sta_ui [$path slack]]]
        }
    }
}

# A hold buffer also delays the functional paths to its endpoint, so every
# endpoint gets its setup slack at SS in func.
read_sdc constraints/func.sdc
set setup [dict create]
foreach end $ends {
    set name [lindex $end 2]
    if {[dict exists $setup $name]} continue
    set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    set paths [find_timing_paths -path_delay max -scenes SS -to $pin -endpoint_path_count 1]
    dict set setup $name [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
}

# ---------------------------------------------------------------------------
# Table and counts
# ---------------------------------------------------------------------------
set output [open $table w]
puts $output "mode\tcorner\tendpoint\tclass\thold_ps\tfunc_setup_ss_ps"
foreach end $ends {
    lassign $end mode corner name class hold
    set slack [dict get $setup $name]
    puts $output [format "%s\t%s\t%s\t%s\t%.2f\t%s" $mode $corner $name $class $hold \
        [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]]
}
close $output

foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set counts [dict create]
        foreach class $classes { dict set counts $class 0 }
        set total 0
        set worst ""
        foreach end $ends {
            lassign $end end_mode end_corner name class hold
            if {$end_mode ne $mode || $end_corner ne $corner} continue
            incr total
            dict incr counts $class
            set slack [dict get $setup $name]
            if {$slack ne "none" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        set line [format "hold_endpoints: %-5s %-2s %5d under %g ps" $mode $corner $total $margin]
        foreach class $classes { append line [format "  %s %d" $class [dict get $counts $class]] }
        if {$worst ne ""} { append line [format "  worst func setup at SS %.1f" $worst] }
        puts $line
    }
}
