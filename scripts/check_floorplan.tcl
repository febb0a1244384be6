# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan targets on the placed design
# ---------------------------------------------------------------------------
set failures 0
set passes   0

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
set settings [dict create]
set file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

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
puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
