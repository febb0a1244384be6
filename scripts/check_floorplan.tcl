# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan targets on the placed and routed design
# ---------------------------------------------------------------------------
set failures 0
set passes   0
set not_run  0

proc judge {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS  $name  $detail"
    } else {
        incr failures
        puts "FAIL  $name  $detail"
    }
}

proc skip {name reason} {
    global not_run
    incr not_run
    puts "NOT RUN  $name  $reason"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc corners {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
# A speed grade's settings file follows the common one and may override it.
set settings [dict create]
foreach path $::env(FLOW_SETTINGS) {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}

set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
judge settings/max_routing_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is $top_layer, target M7"

# ---------------------------------------------------------------------------
# Starting utilization and outline, at the floorplan
# ---------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu       [$floorplan getDbUnitsPerMicron]

set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core   [$floorplan getCoreArea]
set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * $area / ($width * $height)}]
judge outline/utilization [expr {abs($utilization - 54.0) <= 1.0}] \
    [format "%.2f%% of a %.3f x %.3f um core, target 54 +- 1%%" $utilization $width $height]
judge outline/aspect [expr {abs($width / $height - 1.6) <= 0.005}] \
    [format "width over height %.4f, target 1.6" [expr {$width / $height}]]

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------
read_db $::env(PLACED_DB)

# A bad input may change the placed design in memory before it is judged.
if {[info exists ::env(FLOORPLAN_CHANGE)]} {
    source $::env(FLOORPLAN_CHANGE)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [corners [$block getDieArea]]
set core  [corners [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

judge placed/max_routing_layer [expr {[$block getMaxRoutingLayer] == [[$tech findLayer M7] getRoutingLevel]}] \
    "routing level [$block getMaxRoutingLayer] in the database"

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
set keepout [list [expr {$die_x1 - 20.0}] $die_y0 $die_x1 [expr {$die_y0 + 20.0}]]
set keepout_area [overlap $keepout $keepout]

set inside {}
foreach inst [$block getInsts] {
    if {[overlap [corners [$inst getBBox]] $keepout] > 0} { lappend inside [$inst getName] }
}
judge keepout/cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside: [lrange $inside 0 4]"

set covered 0.0
foreach blockage [$block getBlockages] {
    set covered [expr {$covered + [overlap [corners [$blockage getBBox]] $keepout]}]
}
judge keepout/placement_blockage [expr {$covered >= $keepout_area - 1e-6}] \
    [format "%.1f of %.1f um2 covered" $covered $keepout_area]

foreach layer {M1 M2 M3 M4} {
    set covered 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set covered [expr {$covered + [overlap [corners $box] $keepout]}]
    }
    judge keepout/routing_blockage/$layer [expr {$covered >= $keepout_area - 1e-6}] \
        [format "%.1f of %.1f um2 covered" $covered $keepout_area]
}

# ---------------------------------------------------------------------------
# Keep-out on the routed design
# ---------------------------------------------------------------------------
# No shape of the final database on M1 to M4, or on the cuts between them,
# may enter the corner: signal wires and vias, special wires and vias of the
# supplies, pins and cells. The placed design has no routing, so without
# ROUTED_DB these items are reported as not run and leave the result to the
# items above. make check-floorplan-final gives them the final database.
set routed_items   {cells pins signal_wires signal_vias special_wires special_vias}
set keepout_layers {M1 V1 M2 V2 M3 V3 M4}
set listed         50

proc offend {item owner layer x0 y0 x1 y1} {
    global offenders keepout_dbu
    lassign $keepout_dbu kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        dict lappend offenders $item [list $owner $layer $x0 $y0 $x1 $y1]
    }
}

proc merge {extent x0 y0 x1 y1} {
    if {![llength $extent]} {
        return [list $x0 $y0 $x1 $y1]
    }
    lassign $extent ex0 ey0 ex1 ey1
    return [list [expr {min($ex0, $x0)}] [expr {min($ey0, $y0)}] [expr {max($ex1, $x1)}] [expr {max($ey1, $y1)}]]
}

# A via's boxes on the keep-out's layers and their extent, about its origin
proc via_boxes {via} {
    global via_cache keepout_layers
    if {![info exists via_cache($via)]} {
        set boxes {}
        set extent {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $keepout_layers} continue
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend boxes $layer {*}$corners
            set extent [merge $extent {*}$corners]
        }
        set via_cache($via) [list $extent $boxes]
    }
    return $via_cache($via)
}

# A via in the corner is one offender, named with its layers there and the
# extent of its boxes on them. Returns whether the via has a box on the
# keep-out's layers at all.
proc offend_via {item owner via x y} {
    global offenders keepout_dbu keepout_layers
    lassign [via_boxes $via] extent boxes
    if {![llength $extent]} {
        return 0
    }
    lassign $extent ex0 ey0 ex1 ey1
    lassign $keepout_dbu kx0 ky0 kx1 ky1
    if {$x + $ex0 >= $kx1 || $x + $ex1 <= $kx0 || $y + $ey0 >= $ky1 || $y + $ey1 <= $ky0} {
        return 1
    }
    set layers {}
    set inside {}
    foreach {layer x0 y0 x1 y1} $boxes {
        set x0 [expr {$x + $x0}]
        set y0 [expr {$y + $y0}]
        set x1 [expr {$x + $x1}]
        set y1 [expr {$y + $y1}]
        if {$x0 >= $kx1 || $x1 <= $kx0 || $y0 >= $ky1 || $y1 <= $ky0} continue
        if {$layer ni $layers} {
            lappend layers $layer
        }
        set inside [merge $inside $x0 $y0 $x1 $y1]
    }
    if {[llength $layers]} {
        set layers [lmap layer $keepout_layers {expr {$layer in $layers ? $layer : [continue]}}]
        dict lappend offenders $item [list $owner "[$via getName] [join $layers /]" {*}$inside]
    }
    return 1
}

# A segment covers half its width on either side of its centre line and its
# extension beyond either end point.
proc offend_segment {owner layer half x0 y0 ext0 x1 y1 ext1} {
    if {$x0 > $x1 || $y0 > $y1} {
        lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
    }
    if {$y0 == $y1} {
        offend signal_wires $owner $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]
    } else {
        offend signal_wires $owner $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]
    }
}

# The decoder's getRect returns its offsets through reference arguments,
# which Tcl cannot pass, so a patch's offsets from the current point are read
# from the wire's opcode stream instead. There a patch is opcode 14 (RECT),
# followed by its four offsets, in the decoder's order.
proc patch_offsets {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) != 14} continue
        for {set operand 0} {$operand < 4} {incr operand} {
            lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        incr index 3
    }
    return $offsets
}

# Walks every signal wire with the decoder and returns the number of
# segments and patches, and of vias, on the keep-out's layers.
proc scan_signal_wires {block} {
    global keepout_layers
    set end_decode $::odb::dbWireDecoder_END_DECODE
    set point      $::odb::dbWireDecoder_POINT
    set point_ext  $::odb::dbWireDecoder_POINT_EXT
    set tech_via   $::odb::dbWireDecoder_TECH_VIA
    set block_via  $::odb::dbWireDecoder_VIA
    set rect       $::odb::dbWireDecoder_RECT
    set rule_op    $::odb::dbWireDecoder_RULE
    set path_ops   [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]

    set decoder  [odb::dbWireDecoder]
    set segments 0
    set vias     0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set owner   [$net getName]
        set patches {}
        set read    0
        $decoder begin $wire
        while {[set op [$decoder next]] != $end_decode} {
            if {$op == $point || $op == $point_ext} {
                if {$op == $point} {
                    lassign [$decoder getPoint] x y
                    set ext $half
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$first} {
                    set first 0
                } elseif {$op == $point_ext && $x == $x0 && $y == $y0} {
                    set ext0 $ext
                    continue
                } elseif {$low} {
                    incr segments
                    offend_segment $owner $name $half $x0 $y0 $ext0 $x $y $ext
                }
                set x0   $x
                set y0   $y
                set ext0 $ext
            } elseif {$op in $path_ops} {
                set layer [$decoder getLayer]
                set name  [$layer getName]
                set low   [expr {$name in $keepout_layers}]
                set half  [expr {[$layer getWidth] / 2}]
                set rule  NULL
                set first 1
            } elseif {$op == $tech_via || $op == $block_via} {
                set via [expr {$op == $tech_via ? [$decoder getTechVia] : [$decoder getVia]}]
                incr vias [offend_via signal_vias $owner $via $x0 $y0]
                set layer [$decoder getLayer]
                set name  [$layer getName]
                set low   [expr {$name in $keepout_layers}]
                set half  [expr {[$layer getWidth] / 2}]
                if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                    set half [expr {[$layer_rule getWidth] / 2}]
                }
                set ext0 $half
            } elseif {$op == $rect} {
                if {!$read} {
                    set patches [patch_offsets $wire]
                    set read 1
                }
                set patches [lassign $patches dx0 dy0 dx1 dy1]
                if {$low} {
                    incr segments
                    offend signal_wires $owner $name [expr {$x0 + $dx0}] [expr {$y0 + $dy0}] \
                        [expr {$x0 + $dx1}] [expr {$y0 + $dy1}]
                }
            } elseif {$op == $rule_op} {
                set layer_rule [$decoder getRule]
                set rule [$layer_rule getNonDefaultRule]
                set half [expr {[$layer_rule getWidth] / 2}]
            }
        }
    }
    return [list $segments $vias]
}

proc report_offenders {item count what} {
    global offenders listed
    set found [expr {[dict exists $offenders $item] ? [dict get $offenders $item] : {}}]
    if {$count == 0} {
        judge keepout/routed/$item 0 "no $what in the database, which is not the routed design"
        return
    }
    judge keepout/routed/$item [expr {[llength $found] == 0}] "[llength $found] of $count $what inside"
    foreach offender [lrange $found 0 [expr {$listed - 1}]] {
        lassign $offender owner layer x0 y0 x1 y1
        puts [format "      %-40s %-24s %s" $owner $layer [box_text $x0 $y0 $x1 $y1]]
    }
    if {[llength $found] > $listed} {
        puts "      and [expr {[llength $found] - $listed}] more"
    }
}

proc box_text {x0 y0 x1 y1} {
    global routed_dbu
    return [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $routed_dbu}}]]
}

if {![info exists ::env(ROUTED_DB)]} {
    foreach item $routed_items {
        skip keepout/routed/$item "no routed database given (ROUTED_DB)"
    }
} elseif {![file readable $::env(ROUTED_DB)]} {
    foreach item $routed_items {
        judge keepout/routed/$item 0 "cannot read $::env(ROUTED_DB)"
    }
} else {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(ROUTED_DB)
    set routed     [[$routed_db getChip] getBlock]
    set routed_dbu [$routed getDbUnitsPerMicron]

    # A bad input may change the routed design in memory before it is judged.
    if {[info exists ::env(ROUTED_CHANGE)]} {
        source $::env(ROUTED_CHANGE)
    }

    set keepout_dbu [lmap value $keepout {expr {round($value * $routed_dbu)}}]
    set offenders   [dict create]

    # Cells and pins
    set cells [llength [$routed getInsts]]
    foreach inst [$routed getInsts] {
        set box [$inst getBBox]
        offend cells [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set pins 0
    foreach bterm [$routed getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $keepout_layers} continue
                incr pins
                offend pins [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Signal wires
    lassign [scan_signal_wires $routed] segments signal_vias

    # Special wires
    set special_wires 0
    set special_vias  0
    foreach net [$routed getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    incr special_vias [offend_via special_vias [$net getName] $via $x $y]
                    continue
                }
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni $keepout_layers} continue
                incr special_wires
                offend special_wires [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }

    report_offenders cells         $cells         "instances"
    report_offenders pins          $pins          "pin shapes on M1 to M4"
    report_offenders signal_wires  $segments      "signal wire segments and patches on M1 to M4"
    report_offenders signal_vias   $signal_vias   "signal vias on V1 to V3 or with an end on M1 to M4"
    report_offenders special_wires $special_wires "special wires on M1 to M4"
    report_offenders special_vias  $special_vias  "special vias on V1 to V3 or with an end on M1 to M4"
}

# ---------------------------------------------------------------------------
# Pin edges and layers
# ---------------------------------------------------------------------------
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [corners [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
    lassign $box x0 y0 x1 y1
    set edges [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                           south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    return [list $nearest [expr {($y0 + $y1) / 2}]]
}

set groups {
    voxel_*   west
    acc_in_*  east
    acc_out_* east
    cfg_*     north
    clk       north
    reg_clk   north
    rst_n     north
    reg_rst_n north
    scan_*    north
    test_mode north
}

set acc_out_top    -1.0
set acc_in_bottom  1e9
set acc_lowest     1e9
foreach {pattern edge} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
        incr count
        if {![llength [$bterm getBPins]]} {
            lappend wrong "[$bterm getName] unplaced"
            continue
        }
        lassign [pin_edge $bterm] side y
        if {$side ne $edge} { lappend wrong "[$bterm getName] $side" }
        if {$pattern eq "acc_out_*"} { set acc_out_top [expr {max($acc_out_top, $y)}] }
        if {$pattern eq "acc_in_*"}  { set acc_in_bottom [expr {min($acc_in_bottom, $y)}] }
        if {$edge eq "east"}         { set acc_lowest [expr {min($acc_lowest, $y)}] }
    }
    judge pins/$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins, target $edge edge; wrong: [lrange $wrong 0 4]"
}
judge pins/acc_order [expr {$acc_out_top < $acc_in_bottom}] \
    [format "acc_out up to %.2f um, acc_in from %.2f um" $acc_out_top $acc_in_bottom]
judge pins/above_keepout [expr {$acc_lowest >= [lindex $keepout 3]}] \
    [format "lowest east pin at %.2f um" $acc_lowest]

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > 7) || ($supply && $level < 8)} {
                lappend high "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
judge pins/layers [expr {[llength $high] == 0}] "signal pins up to M7, supply pins on M8 and M9; wrong: [lrange $high 0 4]"

# ---------------------------------------------------------------------------
# SRAM columns, orientation and pin-edge clearance
# ---------------------------------------------------------------------------
lassign $core core_x0 core_y0 core_x1 core_y1
set lanes 2
set band  [expr {($core_y1 - $core_y0) / $lanes}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge srams/count [expr {[llength $macros] == 2 * $lanes}] "[llength $macros] macros, target [expr {2 * $lanes}]"

# Slice RAMs face east from the west edge, ray RAMs face west and leave a
# strip of at least 22 um to the east edge.
set clearance  10.0
set halo       1.08
set east_strip 22.0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {![regexp {(\d+)\D*/u_(slice|ray)_ram/} $name -> lane memory]} {
        judge srams/$name/name 0 "no lane's slice or ray RAM"
        continue
    }
    lassign [corners [$inst getBBox]] x0 y0 x1 y1

    set target [expr {$memory eq "slice" ? "MY" : "R0"}]
    judge srams/$memory$lane/orientation [expr {$orient eq $target}] "$orient, target $target"

    set centre      [expr {($y0 + $y1) / 2}]
    set band_centre [expr {$core_y0 + ($lane + 0.5) * $band}]
    judge srams/$memory$lane/band [expr {abs($centre - $band_centre) <= 0.27}] \
        [format "centre at %.2f um, band centre %.2f um" $centre $band_centre]

    if {$memory eq "slice"} {
        judge srams/$memory$lane/column [expr {abs($x0 - $core_x0) < 0.001}] \
            [format "west side at %.3f um, core edge at %.3f um" $x0 $core_x0]
    } else {
        judge srams/$memory$lane/column [expr {$core_x1 - $x1 >= $east_strip - 1e-6}] \
            [format "%.2f um to the core's east edge, at least %.0f" [expr {$core_x1 - $x1}] $east_strip]
        judge srams/$memory$lane/keepout [expr {$x1 < [lindex $keepout 0]}] \
            [format "east side at %.2f um, keep-out from %.2f um" $x1 [lindex $keepout 0]]
    }

    if {$orient eq "R0"} {
        set front [list [expr {$x0 - $halo - $clearance}] $y0 [expr {$x0 - $halo}] $y1]
    } else {
        set front [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $clearance}] $y1]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set rows [expr {$rows + [overlap [corners [$row getBBox]] $front]}]
    }
    set blocked 0.0
    foreach other $macros {
        if {$other ne $inst} { set blocked [expr {$blocked + [overlap [corners [$other getBBox]] $front]}] }
    }
    set share [expr {$rows / [overlap $front $front]}]
    judge srams/$memory$lane/clearance [expr {$share >= 0.95 && $blocked == 0.0}] \
        [format "rows cover %.0f%% of the %.0f um in front of the pin edge" [expr {100 * $share}] $clearance]
}

# ---------------------------------------------------------------------------
# Register file and voxel pins
# ---------------------------------------------------------------------------
# The clk-domain register file sits at the middle of the block on the band
# boundary. Its cells' centroid must lie within a tenth of the core's height.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_register_file/* [$inst getName]]} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    incr count
}
if {$count > 0} {
    set offset_x [expr {$sum_x / $count - ($core_x0 + $core_x1) / 2}]
    set offset_y [expr {$sum_y / $count - ($core_y0 + $core_y1) / 2}]
    set reach    [expr {0.1 * ($core_y1 - $core_y0)}]
    judge placed/register_file [expr {abs($offset_x) <= $reach && abs($offset_y) <= $reach}] \
        [format "%d cells, centroid %.1f um east and %.1f um north of the core's centre, within %.1f" \
            $count $offset_x $offset_y $reach]
} else {
    judge placed/register_file 0 "no cell of u_register_file found"
}

set gap_low  1e9
set gap_high -1e9
foreach inst $macros {
    if {![string match *u_slice_ram* [$inst getName]]} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set gap_low  [expr {min($gap_low, $y1)}]
    set gap_high [expr {max($gap_high, $y0)}]
}
set outside {}
foreach bterm [$block getBTerms] {
    if {![string match voxel_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
    lassign [pin_edge $bterm] side y
    if {$y < $gap_low || $y > $gap_high} { lappend outside [$bterm getName] }
}
judge pins/voxel_gap [expr {$gap_low < $gap_high && [llength $outside] == 0}] \
    [format "gap between the slice RAMs %.2f to %.2f um; outside: %s" $gap_low $gap_high [lrange $outside 0 4]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "check_floorplan: $passes passed, $failures failed, $not_run not run"
if {$failures} {
    exit 1
}
