# ---------------------------------------------------------------------------
# route.tcl  Routing procedures of the drain interrupt ECO
# ---------------------------------------------------------------------------
# These are the procedures of flow/eco.tcl, which stays as released with
# release 1.2, copied so that the ECO routes its nets the way the hold
# repair does: every other wire held as a fixed shape, and the router's check
# of the die in a session of its own.

set block [ord::get_db_block]

set layer_width [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set layer_width [$layer getName] [$layer getWidth] }
}

set saved_guides [dict create]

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

proc patch_offsets {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        }
    }
    return $offsets
}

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

proc route_again {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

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

proc gcell_box {left bottom right top xs ys die} {
    set i [expr {max(0, [lsearch -integer -bisect $xs $left] - 1)}]
    set j [expr {max(0, [lsearch -integer -bisect $ys $bottom] - 1)}]
    set k [lsearch -integer -bisect $xs $right]
    set l [lsearch -integer -bisect $ys $top]
    set x2 [expr {$k + 2 < [llength $xs] ? [lindex $xs [expr {$k + 2}]] : [$die xMax]}]
    set y2 [expr {$l + 2 < [llength $ys] ? [lindex $ys [expr {$l + 2}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $xs $i] [lindex $ys $j] $x2 $y2]
}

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

proc failed_nets {log} {
    global block
    set nets [dict create]
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
    }
    return $nets
}
