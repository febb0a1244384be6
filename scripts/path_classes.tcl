# ---------------------------------------------------------------------------
# path_classes.tcl  Setup misses of a stage database by unit and cause
# ---------------------------------------------------------------------------
# Usage: make path-classes [PATH_STAGE=5_1_grt]. Every endpoint below
# PATH_SLACK ps (default 0) at the slow corner is put in a class by the units
# of its start and end, and each class gets its path figures averaged. Times
# are in ps. The table of every endpoint goes to PATH_TABLE.

set database $::env(PATH_DB)
set table    $::env(PATH_TABLE)
set limit    [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 0}]

if {![file exists $database]} {
    puts "path_classes: $database does not exist"
    exit 1
}
read_db $database

# ---------------------------------------------------------------------------
# Libraries, constraints and wire models
# ---------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The global route's guides are kept in the database, so a routed stage is
# timed on them as in its own session. Earlier stages use placement estimates.
if {[grt::have_routes]} {
    set parasitics global_routing
    estimate_parasitics -global_routing
} elseif {$::clock_tree_built} {
    set parasitics placement
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set parasitics placement
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
puts [format "path_classes: %s, clk %.0f ps, %s parasitics, propagated clocks %d" \
    $database $period $parasitics $::clock_tree_built]

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# Lanes are merged, so lane 0 and lane 1 fall in one class.
set units {
    {/u_trilinear/}        trilinear
    {/u_gradient/}         gradient
    {/u_opacity_function/} transfer
    {/u_colour_function/}  transfer
    {/u_opacity/}          opacity
    {/u_compositor/}       compositor
    {/u_slice_ram/}        slice_ram
    {/u_ray_ram/}          ray_ram
    {^g_lane\\?\[}          lane
    {^u_register_file/}    register_file
    {^u_voxel_input/}      voxel_input
    {^u_accumulator_swap/} accumulator_swap
    {^u_brick_sequencer/}  sequencer
    {^u_config_port/}      config_port
    {^u_lane_exchange/}    exchange
    {^u_(core|reg)_reset}  reset
    {^(core|reg)_reset}    reset
}

proc unit_of {name} {
    foreach {pattern unit} $::units {
        if {[regexp $pattern $name]} { return $unit }
    }
    return top
}

proc db_pin {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
        return ""
    }
    return $iterm
}

# register, clock gate, SRAM or port, with the unit
proc point_kind {pin} {
    set iterm [db_pin $pin]
    if {$iterm eq ""} { return [list port port] }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set unit   [unit_of [$inst getName]]
    if {[$inst isBlock]} { return [list sram $unit] }
    if {[regexp {^ICG} $master]} { return [list gate $unit] }
    return [list register $unit]
}

proc net_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr loads }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
# Each path is copied out of the timer first, because a pin arrival query
# starts a new search that frees the paths found.
set window [expr {max($limit, 100)}]
set path_ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]

set records {}
foreach path_end $path_ends {
    if {[$path_end is_path_delay]} {
        set check bound
    } elseif {[$path_end is_output_delay]} {
        set check output
    } elseif {[$path_end is_gated_clock]} {
        set check gate
    } else {
        set check setup
    }
    set points [lmap point [get_property $path_end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    set pins [lreverse [[$path_end path] pins]]
    set index [lsearch -exact $pins [lindex $points 0 0]]
    set clock_pin [expr {$index > 0 ? [lindex $pins [expr {$index - 1}]] : ""}]
    set capture_pin [expr {[$path_end is_check] ? [[$path_end target_clk_path] pin] : ""}]
    lappend records [list [expr {[$path_end slack] * 1e12}] $check $points $clock_pin $capture_pin]
}
set path_ends {}

# ---------------------------------------------------------------------------
# Path figures
# ---------------------------------------------------------------------------
# Cell delay goes by the cell's Vt and drive, and the launch's clock-to-output
# is counted apart. Wire delay is the step from a driver to the next input.
# Skew is the capture register's clock arrival minus the launch's, each the
# mean of its early and late arrival, so that the derate on the shared part of
# the tree does not count. Next is the worst slack of the paths that the
# capture register launches, which a later capture clock would spend.
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc path_figures {points clock_pin capture_pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set figures [dict create launch 0 L 0 R 0 SL 0 small 0 medium 0 large 0 repeater 0 wire 0 \
        depth 0 fanout 0 launch_fanout 0 skew "" next "" distance ""]

    set start_iterm [db_pin [lindex $points 0 0]]
    set end_iterm   [db_pin [lindex $points end 0]]

    if {$clock_pin ne ""} {
        dict set figures launch [expr {[lindex $points 0 1] - [get_property $clock_pin arrival_max_rise]}]
        if {$capture_pin ne ""} {
            dict set figures skew [expr {[clock_arrival $capture_pin] - [clock_arrival $clock_pin]}]
            set outputs [get_pins -quiet -of_objects [get_cells -of_objects $capture_pin] -filter "direction == output"]
            if {[llength $outputs] == 1} {
                set next [get_property $outputs slack_max]
                if {$next ne "INF"} { dict set figures next $next }
            }
        }
    }
    if {$start_iterm ne "" && $end_iterm ne ""} {
        lassign [centre [$start_iterm getInst]] x0 y0
        lassign [centre [$end_iterm getInst]] x1 y1
        dict set figures distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }

    set previous_arrival [lindex $points 0 1]
    set previous_inst    [expr {$start_iterm ne "" ? [$start_iterm getInst] : ""}]
    if {$start_iterm ne ""} {
        dict set figures fanout [net_loads $start_iterm]
        dict set figures launch_fanout [net_loads $start_iterm]
    }
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        set step [expr {$arrival - $previous_arrival}]
        set previous_arrival $arrival
        set iterm [db_pin $pin]
        if {$iterm eq "" || [$iterm isInputSignal] || [$iterm getInst] ne $previous_inst} {
            dict set figures wire [expr {[dict get $figures wire] + $step}]
            set previous_inst [expr {$iterm eq "" ? "" : [$iterm getInst]}]
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name   [$master getName]
        dict incr figures depth
        dict set figures fanout [expr {max([dict get $figures fanout], [net_loads $iterm])}]
        if {[$master isBlock]} continue
        regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
        dict set figures $flavour [expr {[dict get $figures $flavour] + $step}]
        set drive 1
        regexp {x(\d+)[a-z0-9]*_ASAP7} $name -> drive
        set size [expr {$drive <= 1 ? "small" : ($drive == 2 ? "medium" : "large")}]
        dict set figures $size [expr {[dict get $figures $size] + $step}]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            dict set figures repeater [expr {[dict get $figures repeater] + $step}]
        }
    }
    return $figures
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
set thresholds {0 25 50 100}
foreach threshold $thresholds { set below($threshold) 0 }
set classes [dict create]
set rows {}
foreach record $records {
    lassign $record slack check points clock_pin capture_pin
    foreach threshold $thresholds {
        if {$slack < $threshold} { incr below($threshold) }
    }

    set start_name [get_full_name [lindex $points 0 0]]
    set end_name   [get_full_name [lindex $points end 0]]
    lassign [point_kind [lindex $points 0 0]] start_kind start_unit
    lassign [point_kind [lindex $points end 0]] end_kind end_unit
    set class [expr {$start_unit eq $end_unit ? $end_unit : "$start_unit>$end_unit"}]
    if {$check eq "bound"} { set class "$class (bound)" }

    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst $slack total 0 below25 0 below50 0 below100 0 \
            failing {} kinds {}]
    }
    dict with classes $class {
        set worst [expr {min($worst, $slack)}]
        foreach threshold {25 50 100} {
            if {$slack < $threshold} { incr below$threshold }
        }
    }
    if {$slack >= $limit} continue

    set figures [path_figures $points $clock_pin $capture_pin]
    dict with classes $class {
        incr count
        set total [expr {$total + min($slack, 0)}]
        lappend failing $figures
        if {"$start_kind>$end_kind" ni $kinds} { lappend kinds "$start_kind>$end_kind" }
    }
    dict with figures {
        lappend rows [list $start_name $end_name $class $check $slack \
            $launch $launch_fanout $L $R $SL $small $medium $large $repeater $wire $depth $fanout $skew $next $distance]
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
puts [format "path_classes: endpoints below 0 / 25 / 50 / 100 ps: %d / %d / %d / %d" \
    $below(0) $below(25) $below(50) $below(100)]
report_worst_slack -max -digits 1
report_tns -max -digits 1

set cells 0
foreach flavour {L R SL} { set by_flavour($flavour) 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr by_flavour($flavour) }
}
puts [format "path_classes: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (%d)" $cells \
    [expr {100.0 * $by_flavour(L) / $cells}] [expr {100.0 * $by_flavour(R) / $cells}] \
    [expr {100.0 * $by_flavour(SL) / $cells}] $by_flavour(SL)]
report_design_area

proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {[llength $values] == 0} { return "" }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc column {list key} {
    return [lmap figures $list {dict get $figures $key}]
}

proc figure {value} {
    if {$value eq ""} { return "-" }
    return [format %.0f $value]
}

# Classes with a miss, worst first, then those within 100 ps
set order [lsort -real -index 1 [lmap class [dict keys $classes] {
    list $class [dict get $classes $class worst]
}]]

puts "path_classes: classes below $limit ps, means over their endpoints below $limit ps"
puts [format "%-26s %5s %4s %4s %5s %6s %6s | %5s %3s | %4s %4s %4s %4s | %4s %4s %4s | %4s %5s %3s %5s %5s %4s  %s" \
    class below <25 <50 <100 worst tns launch lfo LVT RVT SLVT wire x1 x2 x3+ rep depth fo skew next dist kinds]
foreach entry $order {
    set class [lindex $entry 0]
    dict with classes $class {
        if {$count == 0} continue
        set means [dict create]
        foreach key {launch launch_fanout L R SL wire small medium large repeater depth skew next distance} {
            dict set means $key [mean [column $failing $key]]
        }
        set fanout [tcl::mathfunc::max {*}[column $failing fanout]]
        puts [format "%-26s %5d %4d %4d %5d %6.1f %6.0f | %5s %3s | %4s %4s %4s %4s | %4s %4s %4s | %4s %5s %3d %5s %5s %4s  %s" \
            $class $count $below25 $below50 $below100 $worst $total \
            {*}[lmap key {launch launch_fanout L R SL wire small medium large repeater depth} {figure [dict get $means $key]}] \
            $fanout {*}[lmap key {skew next distance} {figure [dict get $means $key]}] [join $kinds ,]]
    }
}

puts "path_classes: classes within 100 ps with no endpoint below $limit ps"
puts [format "%-26s %4s %4s %5s %6s" class <25 <50 <100 worst]
foreach entry $order {
    set class [lindex $entry 0]
    dict with classes $class {
        if {$count > 0} continue
        puts [format "%-26s %4d %4d %5d %6.1f" $class $below25 $below50 $below100 $worst]
    }
}

file mkdir [file dirname $table]
set file [open $table w]
puts $file "# Generated by scripts/path_classes.tcl from $database: setup endpoints below $limit ps at the slow corner, in ps"
puts $file [join {startpoint endpoint class check slack launch launch_fanout lvt rvt slvt x1 x2 x3_up repeaters wire \
    depth fanout skew next_slack distance_um} \t]
foreach row $rows {
    puts $file [join [lmap value $row {
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
    }] \t]
}
close $file
puts "path_classes: [llength $rows] endpoints written to $table"
