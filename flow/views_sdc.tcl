# ---------------------------------------------------------------------------
# views_sdc.tcl  Delivered SDC of one mode at one corner
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/6_final.odb

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $::env(FLOW_DIR)/views

switch $corner {
    slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
    typical { set libraries $::env(TC_NLDM_LIB_FILES) }
    fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
    default { error "views_sdc: unknown corner $corner" }
}
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Port references
# ---------------------------------------------------------------------------
# The mode's SDC counts port budgets from the register whose clock arrival is
# nearest the mean, which it finds with a procedure of the sign-off tool. The
# register is found here on the delivered SPEF, read from its file as sign-off
# reads it, since parasitics extracted in the session pick a different one.
read_spef $views/render_engine.spef
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Reasons
# ---------------------------------------------------------------------------
# write_sdc drops comments, so every exception takes the comment above it in
# the mode's SDC along as its -comment, and case analysis, which has no such
# option, gets it back as a comment in the written file.
set sdc constraints/$mode.sdc
set file [open $sdc]
set sdc_lines [split [read $file] \n]
close $file

proc reason {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq [file normalize $::sdc]} break
    }
    if {$level == 0} { return "" }
    set comment {}
    for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
        set line [string trim [lindex $::sdc_lines $index]]
        if {[regexp {^#\s*-*$} $line]} break
        if {[string index $line 0] eq "#"} {
            set comment [linsert $comment 0 [string trim [string range $line 1 end]]]
        } elseif {[llength $comment] || ![string match "set *" $line]} {
            break
        }
    }
    return [join $comment " "]
}

# The wrappers call the real command as a plain list, because the timer reads
# the calling frames' commands as lists to find the SDC's line.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command sdc_$command
    proc $command {args} [format {
        set reason [reason]
        if {$reason ne "" && "-comment" ni $args} { lappend args -comment $reason }
        uplevel 1 [linsert $args 0 sdc_%s]
    } $command]
}

# Case analysis has no -comment option, so its reason goes back into the
# written file as a comment, above each port's line and above the first of
# the pins' lines.
set case_reasons {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {
    set reason [reason]
    foreach object [lindex $args 1] {
        if {[sta::object_type $object] eq "Port"} {
            dict set ::case_reasons [get_full_name $object] $reason
        } else {
            dict set ::case_reasons pins $reason
        }
    }
    uplevel 1 [linsert $args 0 sdc_set_case_analysis]
}

source $sdc

# ---------------------------------------------------------------------------
# Delivered SDC
# ---------------------------------------------------------------------------
# write_sdc gives plain SDC commands, with each budget held to the register's
# clock pin by -reference_pin.
set written $views/render_engine_${mode}_$corner.sdc

# write_sdc would carry the timer's preset and clear setting as a set command,
# which is not SDC. The chip's timer enables those arcs itself.
set ::sta_preset_clear_arcs_enabled 0
write_sdc -no_timestamp -digits 4 $written.body

set body [open $written.body]
set lines [split [read $body] \n]
close $body
file delete $written.body

set file [open $written w]
puts $file "# $mode mode of render_engine at the $corner corner, written by flow/views_sdc.tcl"
puts $file "# from constraints/$mode.sdc on the final database"
puts $file "set_units -time ps -capacitance fF"
foreach line [lrange $lines 0 end-1] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]$} $line -> port] && [dict exists $case_reasons $port]} {
        puts $file "# [dict get $case_reasons $port]"
    }
    if {[regexp {^set_case_analysis \S+ \[get_pins } $line] && [dict exists $case_reasons pins]} {
        puts $file "# [dict get $case_reasons pins]"
        dict unset case_reasons pins
    }
    puts $file $line
}
close $file
puts "views_sdc: $mode at $corner written to $written"
