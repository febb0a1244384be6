# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/4_1_clone.odb

# ---------------------------------------------------------------------------
# Libraries, constraints and wire models
# ---------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/padding.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
# Synchronizer and reset synchronizer stages are plain flops and stay out of
# the chains, so no chain can end on a first stage.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops     [scan_flops clk]
set register_flops [scan_flops reg_clk]

set scan_count 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_count }
}
if {[llength $core_flops] + [llength $register_flops] != $scan_count} {
    error "scan_stitch: $scan_count scan flops, but [llength $core_flops] on clk and [llength $register_flops] on reg_clk"
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour path through points {x y item} from a start point
proc nearest_path {points start} {
    lassign $start x y
    set order {}
    while {[llength $points] > 0} {
        set best      0
        set best_cost -1
        set index     0
        foreach point $points {
            set cost [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best      $index
                set best_cost $cost
            }
            incr index
        }
        lassign [lindex $points $best] x y item
        lappend order $item
        set points [lreplace $points $best $best]
    }
    return [list $order [list $x $y]]
}

# Flops behind one clock gate share a branch of the tree, and a scan link from
# one branch to another needs hold buffers for the skew between them. The core
# flops are therefore grouped by the net at their CLK pins, the groups taken in
# nearest-neighbour order of their centres from the northwest corner, and each
# group's flops in a nearest-neighbour path from where the last group ended.
# The path is cut into 15 chains of equal count, so a chain changes branch
# only where two groups meet.
set groups [dict create]
foreach inst $core_flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}

set centres {}
dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
        lassign [location $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
}

set core     [$block getCoreArea]
set position [list [$core xMin] [$core yMax]]
set path     {}
foreach net [lindex [nearest_path $centres $position] 0] {
    set points [lmap inst [dict get $groups $net] { concat [location $inst] [list $inst] }]
    lassign [nearest_path $points $position] order position
    lappend path {*}$order
}

set core_chains 15
set total       [llength $path]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [list $chain clk [lrange $path $first $last]]
}

# Register clock chain, gate by gate in serpentine bands
set band_height [expr {round(2.16 * $dbu)}]

proc serpentine {points downward} {
    global band_height
    set bands [dict create]
    foreach point $points {
        dict lappend bands [expr {[lindex $point 1] / $band_height}] $point
    }
    set order {}
    set eastward 1
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} { set keys [lreverse $keys] }
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}[lmap point $row {lindex $point 2}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc column_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [location $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
    }
    set centres [lsort -integer -index 0 $centres]
    set half    [expr {[llength $centres] / 2}]
    set nets    [concat [serpentine [lrange $centres 0 [expr {$half - 1}]] 1] \
                        [serpentine [lrange $centres $half end] 0]]
    set order {}
    foreach net $nets {
        set points [lmap inst [dict get $groups $net] { concat [location $inst] [list $inst] }]
        lappend order {*}[serpentine $points 1]
    }
    return $order
}

lappend chains [list $core_chains reg_clk [column_order $register_flops]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# ASAP7 scan flops have QN only, so every flop inverts the shifted bit. Each
# scan input gets a buffer at its pin. Each scan output already has one from
# synthesis, which drove it from a tie cell; the buffer now takes the chain's
# last QN and the tie cell goes.
proc pin_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst point} {
    global block
    set core [$block getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set removed_ties  0

foreach entry $chains {
    lassign $entry chain clock flops

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
    set link      [odb::dbNet_create $block "scan_in_buffer${chain}_y"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $link
    place_near $in_buffer [pin_point $in_port]

    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$flop findITerm QN] getNet]
    }

    set out_net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[lindex [$out_net getITerms] 0] getInst]
    if {[llength [$out_net getITerms]] != 1 || ![regexp {^BUF} [[$out_buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is not driven by a single buffer"
    }
    set buffer_input [$out_buffer findITerm A]
    set tie_net      [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $link
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            incr removed_ties
        }
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

source flow/supplies.tcl

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, so the placement repair left its net
# unbuffered. Without the case analysis the repair builds its tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Every flop's SE and every clock gate's test enable must reach scan_en
# through buffers only.
proc source_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# No net may drive both, since the clock gates' test enables keep a tree of
# their own.
set enables [dict create SDFH 0 ICG 0]
set enable_nets [dict create SDFH {} ICG {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master -> kind]} continue
    set net [[$inst findITerm SE] getNet]
    if {[source_port $net] ne "scan_en"} {
        error "scan_stitch: [$inst getName]/SE is not driven from scan_en"
    }
    dict incr enables $kind
    dict lappend enable_nets $kind [$net getName]
}
set shared {}
foreach net [lsort -unique [dict get $enable_nets ICG]] {
    if {$net in [dict get $enable_nets SDFH]} { lappend shared $net }
}
if {[llength $shared]} {
    error "scan_stitch: clock gates and scan flops share the enable nets $shared"
}
puts "scan_stitch: [dict get $enables SDFH] scan flops and [dict get $enables ICG] clock gates take scan_en"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set table [open $::env(FLOW_DIR)/scan_chains.tsv w]
puts $table "# Generated by flow/scan_stitch.tcl: scan chains, each flop inverting (SI to QN)"
puts $table "chain\tclock\tlength\tfirst\tlast"
set order [open $::env(FLOW_DIR)/scan_chain_flops.tsv w]
puts $order "# Generated by flow/scan_stitch.tcl: scan flops in shift order from scan_in"
puts $order "chain\tposition\tflop"
foreach entry $chains {
    lassign $entry chain clock flops
    puts $table [format "%d\t%s\t%d\t%s\t%s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set position 0
    foreach flop $flops {
        puts $order [format "%d\t%d\t%s" $chain $position [$flop getName]]
        incr position
    }
    puts [format "scan_stitch: chain %2d  %-7s %5d flops" $chain $clock [llength $flops]]
}
close $table
close $order
puts "scan_stitch: $removed_ties tie cells removed from the scan outputs"

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db $::env(FLOW_DIR)/4_2_scan.odb
