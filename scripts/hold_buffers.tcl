# ---------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of a database, by what they feed
# ---------------------------------------------------------------------------

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Sinks reached through buffers
proc sinks {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $depth < 32} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[sinks $output [expr {$depth + 1}]]
            }
        } else {
            lappend found $iterm
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend found port
    }
    return $found
}

# Classes
# A buffer counts once, in the first class that one of its sinks falls in.
set classes {sram port_register scan register logic output}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
    incr total
    set kinds {}
    foreach sink [sinks [[$inst getFirstOutput] getNet] 0] {
        if {$sink eq "port"} {
            lappend kinds output
            continue
        }
        set target [$sink getInst]
        set pin    [[$sink getMTerm] getName]
        set master [[$target getMaster] getName]
        if {[$target isBlock]} {
            lappend kinds sram
        } elseif {$pin eq "SI"} {
            lappend kinds scan
        } elseif {[regexp {^(SDF|DFF)} $master] && [regexp {^(u_voxel_input|u_accumulator_swap|u_config_port)/} [$target getName]]} {
            lappend kinds port_register
        } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
            lappend kinds register
        } else {
            lappend kinds logic
        }
    }
    foreach class $classes {
        if {$class in $kinds} {
            dict incr counts $class
            break
        }
    }
}

puts [format "hold_buffers: %d in %s" $total $::env(HOLD_DB)]
foreach class $classes {
    puts [format "hold_buffers: %-14s %5d" $class [dict get $counts $class]]
}
