# ---------------------------------------------------------------------------
# eco.tcl  Hold and slew repair on the routed block's wires
# ---------------------------------------------------------------------------

# A round reads the routed database or the round before's, and repairs it.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "$::env(FLOW_DIR)/5_2_route.odb" : "$::env(FLOW_DIR)/5_3_eco_round[expr {$round - 1}].odb"}]
read_db $input

set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# ---------------------------------------------------------------------------
# Libraries and wire models
# ---------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/padding.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir $::env(FLOW_DIR)/reports

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------
# Extraction rewrites every routed wire of its session in its own order and
# drops the router's patches (all 91,750 on run 09's database), so a
# database written after it loses shapes on the way to the GDS. The wires
# are therefore extracted from a written database in a session of their own,
# and this one only reads the SPEF. Both corners read it, since the kit has
# one set of extraction rules.
proc extract {odb spef} {
    set ::env(EXTRACT_DB)   $odb
    set ::env(EXTRACT_SPEF) $spef
    exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) \
        -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# ---------------------------------------------------------------------------
# Hold by mode and corner
# ---------------------------------------------------------------------------
# Each mode's SDC is read in turn.
proc report_hold {label} {
    foreach mode {func shift} {
        read_sdc constraints/$mode.sdc
        foreach corner {slow fast} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
            set misses [find_timing_paths -path_delay min -scenes $corner \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
            set endpoint ""
            if {[llength $misses] > 0} { set endpoint [get_full_name [[lindex $misses 0] pin]] }
            puts [format "eco: %-6s %-5s %-4s hold %6.2f ps, %d endpoints below 0 %s" \
                $label $mode $corner $worst [llength $misses] $endpoint]
        }
    }
}

# The repair sees both modes at once: the functional SDC with scan_en and
# test_mode free, and the shift mode's 10 ps of hold uncertainty on clk.
proc repair_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_clock_uncertainty -hold 10 [get_clocks clk]
}

proc worst_hold {} {
    return [tcl::mathfunc::min \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

# ---------------------------------------------------------------------------
# Hold target
# ---------------------------------------------------------------------------
# The target and the number of rounds are set and stamped in the Makefile.
set hold_target   $::env(ECO_HOLD_TARGET_PS)
set repair_rounds $::env(ECO_HOLD_ROUNDS)
puts "eco: round $round of at most $repair_rounds on [file tail $input], hold target $hold_target ps"

extract $input $::env(FLOW_DIR)/reports/5_3_eco_before.spef
report_hold before
repair_constraints
set worst_before [worst_hold]
set slew_before  [sta::max_slew_violation_count]
puts [format "eco: worst hold with both modes' paths %.2f ps" $worst_before]
puts "eco: $slew_before pins over the slew limit"

# ---------------------------------------------------------------------------
# Slew by threshold voltage
# ---------------------------------------------------------------------------
# A driver of a net over the slew limit first takes a faster flavour of its
# own cell (R to L to SL). The flavours share one layout, so the wires stay
# as routed, where a buffer would need new wires.
proc slew_violators {} {
    tee -quiet -variable ::slew_report {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $::slew_report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# ECO_SLEW_REPAIR=buffer leaves the flavours alone and sends every slew
# miss to the buffering path below.
set slew_repair swap
if {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR) ne ""} { set slew_repair $::env(ECO_SLEW_REPAIR) }
if {$slew_repair ni {swap buffer}} { error "eco: ECO_SLEW_REPAIR is $slew_repair, not swap or buffer" }
puts "eco: slew repair by $slew_repair"
set flavours [expr {$slew_repair eq "swap" ? {L SL} : {}}]

set db [ord::get_db]
set swapped {}
foreach flavour $flavours {
    set drivers [dict create]
    foreach name [slew_violators] {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
        }
    }
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $master "_ASAP7_75t_$flavour" faster] || $faster eq $master} continue
        set replacement [$db findMaster $faster]
        if {$replacement eq "NULL"} continue
        $inst swapMaster $replacement
        lappend swapped $inst
        puts "eco: $name $master swapped to $faster for slew"
    }
}
set slew_after_swap [sta::max_slew_violation_count]
puts "eco: [llength [lsort -unique $swapped]] drivers swapped to a faster flavour, $slew_after_swap pins over the slew limit left"

# ---------------------------------------------------------------------------
# The router's check before the repair
# ---------------------------------------------------------------------------
# The router takes the held wires for fixed shapes and misses the corner
# spacing between them and its own, which left two M2 markers at sign-off on
# run 17's first 1.1 GHz database. Once a round routes clean, the router's
# check therefore runs over the whole die with every wire given back, and
# each marker between two nets that the round's input did not have (the
# baseline, checked in the same tiles when the session starts) has its nets
# routed again in the next round. Run 17's stage kept a marker only if it
# named a net among those routed, and dropped both sign-off markers, which
# the router's check reports on the first round's database and not on the
# routed one; a comparison with the input does not depend on which nets a
# round routed. A marker of one net alone is not the router's miss, since it
# sees every wire of a net that it routes, and the check marks such shapes
# on release 1.1's routed database too, which sign-off passes. Each check
# runs on a written database in a session of its own (flow/eco_check.tcl),
# since the router keeps the design that its check loads, and a later route
# in the same session would take that stale copy.
proc check_die {odb report} {
    set ::env(ECO_CHECK_DB)     $odb
    set ::env(ECO_CHECK_REPORT) $report
    file delete -force $report
    exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) \
        -exit flow/eco_check.tcl >@ stdout 2>@ stderr
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*\n} $text]
    if {[llength $markers] != [regexp -all {violation type:} $text]} { error "eco: $report holds a marker that the stage cannot read" }
    return $markers
}

# A net as the router's report names it. The report may give a name with or
# without the escapes of the database's hierarchical names.
proc find_net {name} {
    global block
    foreach form [list $name [regsub -all {\\(.)} $name {\1}] [regsub -all {([][])} $name {\\\1}]] {
        set net [$block findNet $form]
        if {$net ne "NULL"} { return $net }
    }
    return "NULL"
}

proc marker_nets {marker} {
    return [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $marker] { set name }]]
}

# The baseline: the markers of the round's input, checked in a session of
# its own (flow/eco_check.tcl) on the input database.
set baseline [dict create]
foreach marker [check_die $input $::env(FLOW_DIR)/reports/5_3_eco_baseline.rpt] { dict set baseline $marker 1 }

# The new markers that the round before left (see the route below) are not
# part of the baseline, and their nets are routed again in this round.
set carried [dict create]
set carried_file $::env(FLOW_DIR)/reports/5_3_eco_carried_round[expr {$round - 1}].rpt
if {$round > 1 && [file exists $carried_file]} {
    set stream [open $carried_file]
    set text [read $stream]
    close $stream
    set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*\n} $text]
    if {[llength $markers] != [regexp -all {violation type:} $text]} { error "eco: $carried_file holds a marker that the stage cannot read" }
    foreach marker $markers {
        if {![dict exists $baseline $marker]} {
            puts -nonewline "eco: a marker that the round before left is no longer on its database: $marker"
            continue
        }
        dict unset baseline $marker
        foreach name [marker_nets $marker] {
            set net [find_net $name]
            if {$net eq "NULL"} { error "eco: no net $name in the database, named by a marker" }
            # Clock nets keep their wires (see the route below).
            if {[$net getSigType] ne "CLOCK"} { dict set carried [$net getName] $net }
        }
    }
    puts "eco: [llength $markers] markers left by the round before, [dict size $carried] of their nets to route again"
}

# ---------------------------------------------------------------------------
# Nothing to repair
# ---------------------------------------------------------------------------
if {$worst_before >= $hold_target && $slew_after_swap == 0 && [llength $swapped] > 0 && [dict size $carried] == 0} {
    puts "eco: no hold under the target, 0 buffers added, 0 nets rerouted, [llength [lsort -unique $swapped]] drivers swapped"
    report_hold after
    repair_constraints
    puts [format "eco: worst hold with both modes' paths %.2f ps before, %.2f ps after" $worst_before [worst_hold]]
    puts "eco: $slew_before pins over the slew limit before, [sta::max_slew_violation_count] after"

    # The swaps are made again on a fresh read of the round's input, so the
    # stage's database differs from it only in those masters.
    set script [open $::env(FLOW_DIR)/5_3_eco_swaps.tcl w]
    puts $script "read_db $input"
    puts $script "set block \[ord::get_db_block\]"
    puts $script "set db \[ord::get_db\]"
    foreach inst [lsort -unique $swapped] {
        puts $script "\[\$block findInst [list [$inst getName]]\] swapMaster \[\$db findMaster [[$inst getMaster] getName]\]"
    }
    puts $script "write_db $::env(FLOW_DIR)/5_3_eco.odb"
    close $script
    exec [info nameofexecutable] -no_init -no_splash -exit $::env(FLOW_DIR)/5_3_eco_swaps.tcl >@ stdout 2>@ stderr
    puts [format "eco: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    exit
}
if {$worst_before >= $hold_target && $slew_after_swap == 0 && [dict size $carried] == 0} {
    puts "eco: no hold under the target and no slew miss, 0 buffers added, 0 nets rerouted, [file tail $input] copied through"
    # The copy keeps the source's time, which make would take for a stale target.
    file copy -force $input $::env(FLOW_DIR)/5_3_eco.odb
    file mtime $::env(FLOW_DIR)/5_3_eco.odb [clock seconds]
    puts [format "eco: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    exit
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
# The endpoints under the target on the extracted wires, with their worst
# slack over both corners, read before anything re-estimates the wires.
proc endpoints_under {target} {
    set ends [dict create]
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $target] {
            set name  [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
        }
    }
    return $ends
}
set extracted_ends [endpoints_under $hold_target]
puts "eco: [dict size $extracted_ends] endpoints under the hold target on the extracted wires"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] \
        [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Run 09's global-route repair left register file nets up to 2.6 ps over the
# 320 ps slew limit once routed. The repair aims 3% under the limit.
repair_design -slew_margin 3

repair_timing -hold -hold_margin $hold_target

# ---------------------------------------------------------------------------
# Endpoints that the repair passes over
# ---------------------------------------------------------------------------
# Once it has run, repair_timing rates hold on wires that it estimates
# itself, and those can read above the extracted ones: in run 29's third
# 1.0 GHz round the extracted wires gave g_lane[0].u_lane/u_gradient/
# g_wait[6].old[7]/D 2.97 ps, the repair read it at 7.01 ps against the 7 ps
# target and added nothing, and the round ended where it began. Each
# endpoint that was under the target on the extracted wires, and whose worst
# hold path after the repair passes no cell that the repair added, therefore
# gets a hold buffer of its own in front of the pin: the repair's BUFx2,
# named hold_load<N>, placed at the pin's cell. An endpoint on a port, or
# with less than ECO_LOAD_SETUP_PS of setup at the slow corner to give, keeps
# its path and is listed. The extracted wires of the next round, or of the
# stage's end, judge the result.
proc repair_added {end_name} {
    global placement
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -scenes $corner -to [get_pins $end_name] \
                         -group_path_count 1 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                if {![dict exists $placement [[$iterm getInst] getName]]} { return 1 }
            }
        }
    }
    return 0
}

proc setup_slack {pin} {
    set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return 1e30 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set load_setup $::env(ECO_LOAD_SETUP_PS)
set load_buffers 0
set load_master BUFx2_ASAP7_75t_R
set micron [$block getDbUnitsPerMicron]
dict for {end_name slack} $extracted_ends {
    if {[repair_added $end_name]} continue
    set pin [get_pins -quiet $end_name]
    if {[llength $pin] == 0} {
        puts [format "eco: %s under the target at %.2f ps is a port, and keeps its path" $end_name $slack]
        continue
    }
    set setup [setup_slack $pin]
    if {$setup < $load_setup} {
        puts [format "eco: %s under the target at %.2f ps keeps its path, with %.1f ps of setup" $end_name $slack $setup]
        continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    incr load_buffers
    insert_buffer -buffer_cell $load_master -load_pins $pin -location [list $x $y] \
        -buffer_name hold_load -net_name hold_load_net
    puts [format "eco: %s under the target at %.2f ps, passed over by the repair, gets a hold buffer (%.1f ps of setup)" \
        $end_name $slack $setup]
}
puts "eco: $load_buffers hold buffers in front of endpoints that the repair passed over"

# Only the new cells are legalized: every other cell is locked meanwhile and
# gets its own status back after.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $placement [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
source flow/supplies.tcl
detailed_placement
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} continue
    lassign [dict get $placement $name] status location orient master
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $inst }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------
set layer_width [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set layer_width [$layer getName] [$layer getWidth] }
}

# The decoder gives no access to a patch's offsets, so they are read from
# the wire's own entries, in order.
proc patch_offsets {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        }
    }
    return $offsets
}

# Shapes of a routed wire: {layer x1 y1 x2 y2} for segments and patches,
# {via x y} for vias.
proc wire_shapes {wire} {
    global layer_width
    set shapes  {}
    set patches [patch_offsets $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last  {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last  {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            if {[llength $last] > 0} {
                set half [expr {[dict get $layer_width [$layer getName]] / 2}]
                lassign $last  x1 y1 begin
                lassign $point x2 y2 end
                if {$begin eq ""} { set begin $half }
                if {$end eq ""}   { set end $half }
                if {$x1 > $x2 || $y1 > $y2} {
                    lassign [list $x2 $y2 $end $x1 $y1 $begin] x1 y1 begin x2 y2 end
                }
                if {$y1 == $y2 && $x1 != $x2} {
                    lappend shapes [list $layer [expr {$x1 - $begin}] [expr {$y1 - $half}] [expr {$x2 + $end}] [expr {$y2 + $half}]]
                } elseif {$x1 == $x2 && $y1 != $y2} {
                    lappend shapes [list $layer [expr {$x1 - $half}] [expr {$y1 - $begin}] [expr {$x2 + $half}] [expr {$y2 + $end}]]
                }
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $last x y
            lappend shapes [list $via $x $y]
            set layer [$decoder getLayer]
            set last  [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [lindex $patches 0] left bottom right top
            set patches [lrange $patches 1 end]
            lassign $last x y
            lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        }
    }
    return $shapes
}

# ---------------------------------------------------------------------------
# Global route of the changed nets
# ---------------------------------------------------------------------------
# A net is routed again when one of its pins is on a new, moved or resized
# cell.
set changed [dict create]
foreach inst [concat $new_cells $moved $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The global router gives new guides only to a net whose pins change, so a
# net that is routed again for another reason has one pin connected anew.
proc route_again {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

# A new cell's pins reach M2 only on the tracks over the cell, and held
# wires there cannot move. Run 09's slew buffer kept an M2 short between its
# output via and a passing net through every round, even with that net
# routed again, because the other tracks over the cell stayed held. Every
# net with a wire on M1 or M2 over a changed cell, or one M2 track beside
# it, is therefore routed with the changed nets. Clock nets keep their wires,
# since run 17's first trial routed 27 of them again and moved the skew of
# the paths that they clock by up to a picosecond.
proc nets_over_cells {cells} {
    global block changed
    set tech  [ord::get_db_tech]
    set pitch [[$tech findLayer M2] getPitch]
    set bin   [expr {2 * [$block getDbUnitsPerMicron]}]
    set bins  [dict create]
    foreach inst $cells {
        set box    [$inst getBBox]
        set area   [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                         [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
        lassign $area left bottom right top
        for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
            for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
                dict lappend bins "$x $y" $area
            }
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
        if {[llength [$net getITerms]] == 0 || [$net getSigType] eq "CLOCK"} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[llength $shape] == 3} {
                lassign $shape via x1 y1
                if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
                lassign [list $x1 $y1] x2 y2
            } else {
                lassign $shape layer x1 y1 x2 y2
                if {[$layer getName] ni {M1 M2}} continue
            }
            set hit 0
            for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin && !$hit} {incr x} {
                for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin && !$hit} {incr y} {
                    if {![dict exists $bins "$x $y"]} continue
                    foreach area [dict get $bins "$x $y"] {
                        lassign $area left bottom right top
                        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} { set hit 1 }
                    }
                }
            }
            if {$hit} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
    return $nets
}

set over [nets_over_cells [concat $new_cells $moved $resized]]
dict for {name net} $over {
    route_again $net
    dict set changed $name $net
}
dict for {name net} $carried {
    puts "eco: $name is routed again for a marker that the round before left"
    route_again $net
    dict set changed $name $net
}
global_route -end_incremental

# The incremental global route gave no new guides to g_lane[0].u_lane/_0066_
# and g_lane[1].u_lane/opacity[2], two nets of the corner-spacing markers in
# run 18's first 1.1 GHz try, whose pins had not changed. Such a net gets
# guides of the stage's own.
dict for {name net} $carried {
    if {[llength [$net getGuides]] > 0} continue
    own_guides $net
    puts "eco: $name has no new guides and gets [llength [$net getGuides]] of the stage's own"
}
puts "eco: [llength $new_cells] buffers added, [llength $moved] other cells moved, [llength $resized] resized, [dict size $over] nets over them released, [dict size $changed] nets to route"

# ---------------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------------
# The router's first two passes visit every tile of the block and load every
# routed net found there, so on a routed block each costs about as much as a
# pass of the first route, however few nets have changed. Every wire that
# stays is therefore held as a special wire of its net during the route,
# which the router loads as a fixed shape, and is given back after. Clock
# nets are held too, so new wires beside them keep the default spacing, not
# their rule's double spacing.
proc hold_wires {} {
    global block
    set held  {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set wire  [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 3} {
                lassign $shape via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                lassign $shape layer x1 y1 x2 y2
                set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
            }
            incr boxes
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "eco: [expr {[llength $held] / 2}] nets held as $boxes special shapes"
    return $held
}

proc release_wires {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
}

# The new cells have no pin access in the router's catalog, and its
# write-back crashes on that mix (in dbITerm::setAccessPoint). The catalog
# is cleared, so that every cell gets its access points afresh.
proc clear_pin_access {} {
    global block
    set masters [dict create]
    set last -1
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        set last [expr {max($last, [$inst getPinAccessIdx])}]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index <= $last} {incr index} { $mpin clearPinAccess $index }
            }
        }
    }
    foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------
# Every routed net also keeps its guides, and the router assigns tracks to
# every net with guides, so the nets that keep their wires lose them for the
# route. They get them back after it, so that a later round's global router
# starts from the whole block's guides, as the first round does.
set saved_guides [dict create]
proc drop_guides {} {
    global block saved_guides
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set guides [$net getGuides]
        if {[llength $guides] == 0} continue
        if {![dict exists $saved_guides [$net getName]]} {
            dict set saved_guides [$net getName] [lmap guide $guides {
                list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                    [$guide isJumper] [$guide isConnectedToTerm]
            }]
        }
        foreach guide $guides { odb::dbGuide_destroy $guide }
    }
}

proc restore_net_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via box congested jumper term
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

# A box widened to the gcell lines outside it, and one gcell more.
proc gcell_box {left bottom right top xs ys die} {
    set i [expr {max(0, [lsearch -integer -bisect $xs $left] - 1)}]
    set j [expr {max(0, [lsearch -integer -bisect $ys $bottom] - 1)}]
    set k [lsearch -integer -bisect $xs $right]
    set l [lsearch -integer -bisect $ys $top]
    set x2 [expr {$k + 2 < [llength $xs] ? [lindex $xs [expr {$k + 2}]] : [$die xMax]}]
    set y2 [expr {$l + 2 < [llength $ys] ? [lindex $ys [expr {$l + 2}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $xs $i] [lindex $ys $j] $x2 $y2]
}

# Guides of the stage's own for a net that the incremental global route left
# without any: on M1 and M2 over each pin's gcells and one more all round, so
# that every access point that the router may choose lies inside, and on M2
# and M3 over the gcells of the box round all its pins, which joins them.
# The block's own guides of such a net did not serve: with its pins' access
# points chosen afresh, three of _0066_'s pins lay outside them (DRT-0215)
# and the router stopped (DRT-0218) in run 18's second 1.1 GHz try.
proc own_guides {net} {
    global block
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs    [lsort -integer [$grid getGridX]]
    set ys    [lsort -integer [$grid getGridY]]
    set die   [$block getDieArea]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { lappend boxes [$pin getBBox] } }
    if {[llength $boxes] == 0} { error "eco: [$net getName] has no pins to give guides" }

    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    foreach box $boxes {
        set rect [gcell_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $xs $ys $die]
        [odb::dbGuide_create $net $m1 $m2 $rect 0] setIsConnectedToTerm 1
        odb::dbGuide_create $net $m2 $m3 $rect 0
    }
    set rect [gcell_box [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
                        [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
                        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
                        [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] $xs $ys $die]
    odb::dbGuide_create $net $m2 $m3 $rect 0
    odb::dbGuide_create $net $m3 $m3 $rect 0
}

proc restore_guides {} {
    global block saved_guides
    dict for {name guides} $saved_guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getGuides]] > 0} continue
        restore_net_guides $net $guides
    }
}

# The router passes over a net without guides without a word and leaves it
# open, as it did with 95 of the 118 nets of run 09's third trial round. A
# net to route must therefore have guides, and every changed net must have a
# wire at the end.
proc unrouted_nets {nets} {
    set names {}
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} { lappend names $name }
    }
    return $names
}

proc count_violations {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" $line]} { incr count }
        }
        close $file
    }
    return $count
}

# A violation against a held wire outlasts any number of passes, since that
# wire cannot move: in the first trial one M2 short stayed from the third
# pass on. A round therefore ends after ten passes, and the nets named in
# its violations are routed again in the next.
# Vias onto M1 pins stay inside the pins' shapes, as in the first detailed
# route (flow/groute.tcl).
proc route_once {} {
    detailed_route \
        -output_drc              $::env(FLOW_DIR)/reports/5_3_eco_drc.rpt \
        -output_maze             $::env(FLOW_DIR)/reports/5_3_eco_maze.log \
        -via_in_pin_bottom_layer M1 \
        -via_in_pin_top_layer    M1 \
        -drc_report_iter_step    10 \
        -droute_end_iter         10 \
        -verbose                 1
}

# Nets named in a router report, as their database names
proc marked_nets {report} {
    global block
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [find_net $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    close $file
    return $nets
}

# A route can also stop on a pin of an unchanged net that has no access point
# (DRT-1231). That net is routed again too.
proc failed_nets {log} {
    global block
    set nets [dict create]
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
    }
    return $nets
}


# The markers of a clean round that the baseline lacks and that lie between
# two nets, written to the report in the router's format, so that the nets
# that they name are routed again. A net that the stage cannot find fails it.
proc check_new {report} {
    global baseline
    set new {}
    set checked $::env(FLOW_DIR)/5_3_eco_check.odb
    write_db $checked
    set markers [check_die $checked $report.die]
    file delete -force $checked
    foreach marker $markers {
        if {[dict exists $baseline $marker] || [llength [marker_nets $marker]] < 2} continue
        foreach name [marker_nets $marker] {
            if {[find_net $name] eq "NULL"} { error "eco: no net $name in the database, named by a marker" }
        }
        lappend new $marker
    }
    set stream [open $report w]
    puts -nonewline $stream [join $new ""]
    close $stream
    puts "eco: [llength $new] markers between two nets that the round's input did not have"
    foreach marker $new { puts -nonewline "eco: new marker $marker" }
    return [llength $new]
}

set rounds 0
set carry 0
set carry_file $::env(FLOW_DIR)/reports/5_3_eco_carried_round$round.rpt
file delete -force $carry_file
set report $::env(FLOW_DIR)/reports/5_3_eco_drc.rpt
set check  $::env(FLOW_DIR)/reports/5_3_eco_check.rpt
while 1 {
    incr rounds
    drop_guides
    set unrouted [unrouted_nets $changed]
    foreach name $unrouted {
        if {[llength [[dict get $changed $name] getGuides]] == 0} { error "eco: $name has no guides to route on" }
    }
    puts "eco: route round $rounds, [llength $unrouted] nets"
    set held [hold_wires]
    clear_pin_access
    set ::route_log ""
    set failed [catch {tee -variable ::route_log route_once} message]
    release_wires $held
    if {$failed} {
        set again [failed_nets $::route_log]
        if {[dict size $again] == 0} { error "eco: detailed route failed: $message" }
    } else {
        set violations [count_violations $report]
        puts "eco: route round $rounds, $violations routing violations"
        set faults_report $report
        if {$violations == 0} {
            # New markers of the check are left to the next round, which
            # routes their nets in a session of its own: the router keeps the
            # design of its last route, and a second route in this session
            # took that stale copy. With it, both nets of run 18's markers
            # that had kept their wires in the first route failed the second
            # with DRT-0218, on the block's own guides as on broad ones.
            set violations [check_new $check]
            puts "eco: route round $rounds, $violations new markers in the check of the die"
            if {$violations > 0} {
                file copy -force $check $carry_file
                set carry 1
            }
            break
        }
        # A round that leaves exactly the faults of the one before gains
        # nothing.
        set file [open $faults_report]
        set faults [read $file]
        close $file
        if {[info exists last_faults] && $faults eq $last_faults} break
        set last_faults $faults
        set again [marked_nets $faults_report]

        # Clock nets keep their wires, and the incremental global route gives
        # a clock net no guides to be routed again on (DRT-0218 on restored
        # ones in the first 1.1 GHz run with the tile check), so only the
        # other nets of a marker are routed again.
        dict for {name net} $again {
            if {[$net getSigType] eq "CLOCK"} { dict unset again $name }
        }
    }
    if {$rounds == 4} break

    global_route -start_incremental
    dict for {name net} $again {
        puts "eco: $name is routed again"
        route_again $net
        dict set changed $name $net
    }
    global_route -end_incremental

    # A net without new guides gets guides of the stage's own, as above.
    dict for {name net} $again {
        if {[llength [$net getGuides]] > 0} continue
        own_guides $net
        puts "eco: $name has no new guides and gets [llength [$net getGuides]] of the stage's own"
    }

}
if {$failed} { error "eco: detailed route failed: $message" }
set open [unrouted_nets $changed]
if {[llength $open] > 0} { error "eco: [llength $open] nets left without a wire: [lrange $open 0 9]" }
puts "eco: $violations routing violations left"
restore_guides

check_antennas

# ---------------------------------------------------------------------------
# Database and reports
# ---------------------------------------------------------------------------
# The database takes its own name only once its reports are made, so that
# make never takes a stage that failed for done.
set routed $::env(FLOW_DIR)/5_3_eco_round$round.odb
write_db $routed
extract $routed $::env(FLOW_DIR)/reports/5_3_eco_after.spef
report_hold after
repair_constraints
set worst_after [worst_hold]
puts [format "eco: worst hold with both modes' paths %.2f ps before, %.2f ps after" $worst_before $worst_after]
puts "eco: $slew_before pins over the slew limit before, [sta::max_slew_violation_count] after"

set timing $::env(FLOW_DIR)/reports/5_3_eco.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 > $timing
report_checks -scenes slow -path_delay min -group_path_count 10 -digits 1 >> $timing
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 >> $timing

report_design_area
puts "eco: round $round, [llength $new_cells] cells added, [dict size $changed] nets rerouted in $rounds route rounds, $violations routing violations left"
puts [format "eco: round %d, %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]

# ---------------------------------------------------------------------------
# Next round
# ---------------------------------------------------------------------------
# The extracted wires can read under the repair's estimate, mostly through
# coupling onto clock nets beside the new wires. Another round then starts in
# a session of its own on this round's database, as the first did on the
# routed one.
if {($worst_after < $hold_target || $carry) && $round < $repair_rounds} {
    set ::env(ECO_ROUND) [expr {$round + 1}]
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
        >@ stdout 2>@ stderr
    exit
}
if {$worst_after < $hold_target} {
    puts [format "eco: worst hold %.2f ps stays under the target of %s ps after %d rounds" $worst_after $hold_target $round]
}
if {$carry} {
    puts "eco: $violations new markers of the router's check left after the last round, for sign-off's routing check"
}
file rename -force $routed $::env(FLOW_DIR)/5_3_eco.odb
