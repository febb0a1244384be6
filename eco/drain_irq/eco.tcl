# ---------------------------------------------------------------------------
# eco.tcl  Drain interrupt, made on the released database
# ---------------------------------------------------------------------------

# The first round makes the change on the released database. A later round
# routes again the nets of the new markers that the round before left.
set flow  $::env(FLOW_DIR)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? $::env(ECO_START) : "$flow/5_2_change_round[expr {$round - 1}].odb"}]
read_db $input
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
puts "eco: round $round on [file tail $input]"

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $flow/reports
source eco/drain_irq/route.tcl

# ---------------------------------------------------------------------------
# Released markers
# ---------------------------------------------------------------------------
# The router's check of the released database is the baseline. A marker
# between two nets that the change adds stops the ECO, since the hold
# repair's own check takes its input's markers as its baseline and would
# pass such a marker on.
proc read_markers {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*\n} $text]
    if {[llength $markers] != [regexp -all {violation type:} $text]} { error "eco: $report holds a marker that the stage cannot read" }
    return $markers
}

set baseline [dict create]
if {$round == 1} {
    check_die $::env(ECO_START) $flow/reports/5_2_change_baseline.rpt
}
foreach marker [read_markers $flow/reports/5_2_change_baseline.rpt] { dict set baseline $marker 1 }
puts "eco: [dict size $baseline] markers on the released database"

if {$round > 1} {
    # -----------------------------------------------------------------------
    # Nets of the markers left
    # -----------------------------------------------------------------------
    # Clock nets keep their wires, as in the hold repair. Routed again alone,
    # the two long nets of a corner-spacing marker on M3 in the 1.1 GHz grade
    # took the same wires and the same marker, so every other net with a wire
    # within 1 um of a marker is routed again with them.
    set changed [dict create]
    set again   [dict create]
    set unit    [$block getDbUnitsPerMicron]
    set areas   {}
    foreach marker [read_markers $flow/reports/5_2_change_new_round[expr {$round - 1}].rpt] {
        foreach name [marker_nets $marker] {
            set net [find_net $name]
            if {$net eq "NULL"} { error "eco: no net $name in the database, named by a marker" }
            if {[$net getSigType] ne "CLOCK"} { dict set again [$net getName] $net }
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker all x1 y1 x2 y2]} {
            error "eco: a marker without a box: $marker"
        }
        lappend areas [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] {
            expr {round($value * $unit)}
        }]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[dict exists $again [$net getName]] || [llength [$net getITerms]] == 0} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[llength $shape] == 3} {
                lassign $shape via x1 y1
                lassign [list $x1 $y1] x2 y2
            } else {
                lassign $shape layer x1 y1 x2 y2
            }
            set hit 0
            foreach area $areas {
                lassign $area left bottom right top
                if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} { set hit 1 }
            }
            if {$hit} {
                dict set again [$net getName] $net
                break
            }
        }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    dict for {name net} $again {
        puts "eco: $name is routed again for a marker that the round before left, or beside one"
        route_again $net
        dict set changed $name $net
    }
    global_route -end_incremental
    dict for {name net} $again {
        if {[llength [$net getGuides]] == 0} { own_guides $net }
    }
} else {
    source eco/drain_irq/change.tcl
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
proc route_once {} {
    detailed_route \
        -output_drc           $::env(FLOW_DIR)/reports/5_2_change_drc.rpt \
        -output_maze          $::env(FLOW_DIR)/reports/5_2_change_maze.log \
        -drc_report_iter_step 10 \
        -droute_end_iter      10 \
        -verbose              1
}

set report $flow/reports/5_2_change_drc.rpt
set rounds 0
while 1 {
    incr rounds
    drop_guides
    foreach name [unrouted_nets $changed] {
        if {[llength [[dict get $changed $name] getGuides]] == 0} { error "eco: $name has no guides to route on" }
    }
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
        if {$violations == 0} break
        set stream [open $report]
        set faults [read $stream]
        close $stream
        if {[info exists last_faults] && $faults eq $last_faults} break
        set last_faults $faults
        set again [marked_nets $report]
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
    dict for {name net} $again {
        if {[llength [$net getGuides]] == 0} { own_guides $net }
    }
}
if {$failed} { error "eco: detailed route failed: $message" }
if {$violations > 0} { error "eco: $violations routing violations left after $rounds rounds" }
set open [unrouted_nets $changed]
if {[llength $open] > 0} { error "eco: [llength $open] nets left without a wire: [lrange $open 0 9]" }
restore_guides
check_antennas

# ---------------------------------------------------------------------------
# Check of the die
# ---------------------------------------------------------------------------
set routed $flow/5_2_change_round$round.odb
write_db $routed
set new {}
foreach marker [check_die $routed $flow/reports/5_2_change_check_round$round.rpt] {
    if {[dict exists $baseline $marker] || [llength [marker_nets $marker]] < 2} continue
    lappend new $marker
}
set stream [open $flow/reports/5_2_change_new_round$round.rpt w]
puts -nonewline $stream [join $new ""]
close $stream
foreach marker $new { puts -nonewline "eco: new marker $marker" }

set list [open $flow/reports/5_2_change_nets.txt [expr {$round == 1 ? "w" : "a"}]]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "eco: round $round, [dict size $changed] nets routed in $rounds route rounds, [llength $new] new markers between two nets"
puts [format "eco: round %d, %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]

# ---------------------------------------------------------------------------
# Next round
# ---------------------------------------------------------------------------
# The router keeps the design that its last route loaded, so another round
# starts in a session of its own on this round's database.
if {[llength $new] > 0 && $round < 3} {
    set ::env(ECO_ROUND) [expr {$round + 1}]
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
        >@ stdout 2>@ stderr
    exit
}
if {[llength $new] > 0} { error "eco: [llength $new] new markers between two nets after $round rounds" }
puts "eco: no new marker between two nets in the check of the die"
file rename -force $routed $flow/5_2_route.odb
