# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM clocks and timing repair
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/4_2_scan.odb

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

# The platform's clock wire model is 51 ohm/um, but the tree routes on M4 to
# M7, and M5 is the middle of that stack.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the flops. Their clock pins leave the net now and hang on
# the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
    }
}
foreach sram $srams {
    foreach pin {rclk wclk} {
        set iterm [$sram findITerm $pin]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "cts: [$sram getName]/$pin is not on clk"
        }
        $iterm disconnect
    }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# clk enters at the north middle and reg_clk beside it. Each gets its own tree.
# The builder's dummy loads are off, since it finds no layout for the SLVT
# inverter that it picks (CTS-0118).
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Leaf reach
# ---------------------------------------------------------------------------
# The builder clusters sinks only on nets of 200 sinks or more. Below a clock
# gate it halves the region until a leaf holds about 15 sinks and leaves the
# leaf buffer at the split point, however far away the sinks lie. Every leaf
# that reaches farther than leaf_reach is split into compact groups of sinks.
# Its buffer moves to the first group, and each other group gets a copy of it
# on the same parent net, so that every sink keeps its depth in the tree.
set leaf_reach      [expr {round(30.0 * $dbu)}]
set group_span      [expr {round(20.0 * $dbu)}]
set group_sinks     16
set leaf_master     [$db findMaster BUFx12_ASAP7_75t_L]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register and clock gate pins on the net, each as {x y iterm}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    }
    return $sinks
}

proc reach {driver sinks} {
    lassign [pin_centre $driver] x y
    set far 0
    foreach sink $sinks {
        set far [expr {max($far, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}]
    }
    return $far
}

proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves along the longer side until each group is small enough
proc sink_groups {points} {
    global group_span group_sinks
    if {[llength $points] <= $group_sinks && [span $points] <= $group_span} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [sink_groups [lrange $sorted $half end]]]
}

proc group_centre {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

proc place_centred {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Nets from a tree buffer or a clock gate to register pins, each as
# {driver net sinks}
proc tree_leaves {} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {!([regexp {^BUF} $master] && [regexp {^(clkbuf_|clock_leaf_buffer)} $name]) && ![regexp {^ICG} $master]} continue
        set output [$inst getFirstOutput]
        set net    [$output getNet]
        if {$net eq "NULL"} continue
        set sinks [leaf_sinks $net]
        if {[llength $sinks] > 0} {
            lappend leaves [list $output $net $sinks]
        }
    }
    return $leaves
}

proc worst_leaf_reach {} {
    set worst 0
    foreach leaf [tree_leaves] {
        lassign $leaf output net sinks
        set worst [expr {max($worst, [reach $output $sinks])}]
    }
    return $worst
}

set leaves {}
foreach leaf [tree_leaves] {
    lassign $leaf output net sinks
    if {[reach $output $sinks] > $leaf_reach} {
        lappend leaves $leaf
    }
}

set reach_before [worst_leaf_reach]
set moved        0
set added        0
foreach leaf $leaves {
    lassign $leaf output net sinks
    set driver [$output getInst]
    set groups [sink_groups $sinks]

    # A gate that drives registers directly has no parent net, so its groups
    # get buffers of their own below it.
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        place_centred $driver [group_centre [lindex $groups 0]]
        set groups [lrange $groups 1 end]
        incr moved
    } else {
        set parent $net
    }

    foreach group $groups {
        set buffer    [odb::dbInst_create $block $leaf_master "clock_leaf_buffer$added"]
        set group_net [odb::dbNet_create $block "clock_leaf$added"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $group_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $group_net
        }
        place_centred $buffer [group_centre $group]
        incr added
    }
}
source flow/supplies.tcl
detailed_placement
estimate_parasitics -placement

puts [format "cts: %d leaves reached past %.0f um (worst %.1f um): %d leaf buffers moved, %d added beside them" \
    [llength $leaves] [expr {$leaf_reach / double($dbu)}] [expr {$reach_before / double($dbu)}] $moved $added]
puts [format "cts: worst leaf reach %.1f um after legalization" [expr {[worst_leaf_reach] / double($dbu)}]]

# ---------------------------------------------------------------------------
# Delay buffers
# ---------------------------------------------------------------------------
# The builder's latency balancer times the gated branches 35 to 73 ps later
# than the timer does once the tree is built, the two stage-1 gates most. The
# delay buffers that it adds for the difference leave the smaller gated
# branches and the ungated tree up to 70 ps late at the slow corner. Delay
# buffers are taken out, their loads joining their input nets, and buffers are
# put in front of the earliest branches, one at a time and only where the
# timer then shows a narrower spread of the register latencies.

# Nets of the ungated clk tree, from the port down through the tree's buffers
proc clock_tree_nets {} {
    global block
    set nets    {}
    set pending [list [$block findNet clk]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $nets
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc pin_arrival {iterm} {
    return [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc is_clock_cell {inst} {
    return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# Nets below a tree cell and the register clock pins that they reach
proc branch {inst} {
    set nets    {}
    set sinks   {}
    set pending [list [[$inst getFirstOutput] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_clock_cell [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks]
}

# Every net and register clock pin below the clk port
proc clock_branch {} {
    global block
    set nets  {}
    set sinks {}
    foreach iterm [[$block findNet clk] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [branch [$iterm getInst]] below reached
        lappend nets  {*}$below
        lappend sinks {*}$reached
    }
    return [list $nets $sinks]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc deviation {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sum  0.0
    foreach value $values { set sum [expr {$sum + ($value - $mean) ** 2}] }
    return [expr {sqrt($sum / [llength $values])}]
}

# The builder leaves a register now and then on a net that also feeds the
# leaf buffers of its branch, a level above its neighbours. It moves to the
# nearest of those leaves.
set lifted 0
foreach net [lindex [clock_branch] 0] {
    set registers {}
    set leaves    {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_cell $inst]} {
            lappend registers $iterm
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach load [[[$inst getFirstOutput] getNet] getITerms] {
                if {[$load isInputSignal] && ![is_clock_cell [$load getInst]]} { lappend leaves $inst; break }
            }
        }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} continue
    foreach iterm $registers {
        lassign [iterm_centre $iterm] x y
        set nearest {}
        set best    inf
        foreach leaf $leaves {
            lassign [iterm_centre [$leaf findITerm A]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best    $distance
                set nearest $leaf
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest getFirstOutput] getNet]
        incr lifted
    }
}
estimate_parasitics -placement

proc latencies {sinks} {
    set latency {}
    foreach sink $sinks { dict set latency $sink [pin_arrival $sink] }
    return $latency
}

# A delay buffer out of the tree, and back in its place
proc bypass {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set record [list [$inst getName] [$inst getMaster] [$inst getOrient] [$inst getLocation] \
                     [$output getName] $input $loads]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $record
}

proc restore {record} {
    global block
    lassign $record name master orient location net_name input loads
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# A removal must narrow the spread of the latencies, or keep it and narrow
# their deviation, since several branches can stand at the spread's ends.
# Each trial is judged on the timer's own figures after the change, because a
# buffer's loads slow its input net and with it the other branches there.
proc better {values current current_deviation} {
    set trial [spread $values]
    return [expr {$trial < $current - 0.5 ||
                  ($trial < $current + 0.5 && [deviation $values] < $current_deviation - 0.1)}]
}

set sinks         [lindex [clock_branch] 1]
set spread_before [spread [dict values [latencies $sinks]]]
set bypassed      0
set tried         {}
while {1} {
    set latency [latencies $sinks]
    set current [spread [dict values $latency]]
    set current_deviation [deviation [dict values $latency]]

    # Spread with each delay buffer's registers earlier by its own delay
    set ranked {}
    foreach net [clock_tree_nets] {
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![string match *delaybuf_* [$inst getName]] || [$inst getName] in $tried} continue
        set delay [expr {[arrival $inst Y] - [arrival $inst A]}]
        set moved [dict create {*}[join [lmap sink [lindex [branch $inst] 1] { list $sink 1 }]]]
        set shifted [dict values [dict map {sink time} $latency {
            expr {[dict exists $moved $sink] ? $time - $delay : $time}
        }]]
        if {[better $shifted $current $current_deviation]} {
            lappend ranked [list [spread $shifted] [deviation $shifted] $inst]
        }
    }
    if {[llength $ranked] == 0} break

    set inst [lindex [lsort -real -index 0 [lsort -real -index 1 $ranked]] 0 2]
    lappend tried [$inst getName]
    set record [bypass $inst]
    estimate_parasitics -placement
    if {[better [dict values [latencies $sinks]] $current $current_deviation]} {
        incr bypassed
    } else {
        restore $record
        estimate_parasitics -placement
    }
}

# The branch that holds the earliest register takes a buffer in front of its
# gate, or of the register tree's top, while that narrows the spread.
set roots {}
foreach net [clock_tree_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            lappend roots $iterm
        }
    }
}
lappend roots [[[driver_pin [$block findNet clk_regs]] getInst] findITerm A]
set root_of {}
foreach root $roots {
    foreach sink [lindex [branch [$root getInst]] 1] { dict set root_of $sink $root }
}

set delayed 0
while {1} {
    set latency [latencies $sinks]
    set current [spread [dict values $latency]]
    set current_deviation [deviation [dict values $latency]]
    set earliest [lindex [lsort -real -stride 2 -index 1 $latency] 0]
    if {![dict exists $root_of $earliest]} break
    set root [dict get $root_of $earliest]

    set net    [$root getNet]
    set buffer [odb::dbInst_create $block $leaf_master "branch_delay_buffer$delayed"]
    set output [odb::dbNet_create $block "branch_delay$delayed"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $root disconnect
    $root connect $output
    place_centred $buffer [iterm_centre $root]
    estimate_parasitics -placement
    if {![better [dict values [latencies $sinks]] $current $current_deviation]} {
        $root disconnect
        $root connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
    }
    incr delayed
}

puts [format "cts: %d registers lifted to leaves, %d of %d delay buffers tried removed, %d added before early branches" \
    $lifted $bypassed [llength $tried] $delayed]
puts [format "cts: clk register latency spread %.1f ps before, %.1f ps after, at slow" \
    $spread_before [spread [dict values [latencies $sinks]]]]

# ---------------------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM takes a buffer in front of its pin edge, fed from the ungated clk
# tree at the point whose arrival, with the buffer, is closest to the flops'
# mean latency less the offset. Its inputs then gain the offset against their
# 50 ps hold time, and its read data gains it in setup.
set sram_offset 40.0
set reach       [expr {round(80.0 * $dbu)}]

set register_latency [mean_clock_arrival clk slow]
set target           [expr {$register_latency - $sram_offset}]

set tree_nets [clock_tree_nets]

proc candidates {sram} {
    global tree_nets reach
    lassign [iterm_centre [$sram findITerm rclk]] pin_x pin_y
    set found {}
    foreach net $tree_nets {
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        lassign [iterm_centre $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= $reach} {
            lappend found [list $net [arrival [$driver getInst] [[$driver getMTerm] getName]] $distance]
        }
    }
    if {[llength $found] == 0} {
        error "cts: no clk tree net within reach of [$sram getName]"
    }
    return $found
}

# First each buffer hangs on the nearest tree net, which gives its own delay
# to the SRAM pins. Then it moves to the net that meets the target best.
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set buffers {}
set index   0
foreach sram $srams {
    set nearest [lindex [lsort -real -index 2 [candidates $sram]] 0 0]
    set buffer  [odb::dbInst_create $block $buffer_master "sram_clock_buffer$index"]
    set net     [odb::dbNet_create $block "sram_clock$index"]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    [$sram findITerm rclk] connect $net
    [$sram findITerm wclk] connect $net

    lassign [iterm_centre [$sram findITerm rclk]] pin_x pin_y
    set box [$sram getBBox]
    set gap [expr {round(0.54 * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr index
}
source flow/supplies.tcl
detailed_placement
estimate_parasitics -placement

foreach sram $srams buffer $buffers {
    set own_delay [expr {[arrival $sram rclk] - [arrival $buffer A]}]
    set best       {}
    set best_error inf
    foreach candidate [candidates $sram] {
        lassign $candidate net driver_arrival distance
        set error [expr {abs($driver_arrival + $own_delay - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best       $net
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
}
estimate_parasitics -placement

puts [format "cts: clk mean register latency %.1f ps at slow, SRAM clocks set %.1f ps early" \
    $register_latency $sram_offset]
foreach sram $srams {
    set clock_arrival [arrival $sram rclk]
    puts [format "cts: %-44s clock at %6.1f ps, %5.1f ps before the flops' mean" \
        [$sram getName] $clock_arrival [expr {$register_latency - $clock_arrival}]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The port budgets count from the mean register latency, so the SDC is read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan_en is left free while the flow repairs, so that the shift paths from
# QN to SI get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
set cells_before [llength [$block getInsts]]

# The port buffers were kept whole through placement. Hold repair must be
# free to add delay between a port and its buffer, so they are released now,
# and setup repair removes no buffer, so that every port keeps one.
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
# A grade may repair to a wider setup margin than the 5 ps of the 1.0 GHz grade.
set setup_margin [expr {[info exists ::env(SETUP_REPAIR_MARGIN_PS)] ? $::env(SETUP_REPAIR_MARGIN_PS) : 5}]
puts "cts: setup repair margin $setup_margin ps"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
source flow/hold_margin.tcl
repair_timing -hold -hold_margin 5
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
file mkdir $::env(FLOW_DIR)/reports
set report $::env(FLOW_DIR)/reports/4_3_cts.rpt
report_clock_skew -setup -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
    puts [format "cts: clk mean register latency %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
    puts [format "cts: reg_clk mean register latency %.1f ps at %s" [mean_clock_arrival reg_clk $corner] $corner]
}
puts "cts: $hold_buffers hold buffers, [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

source flow/supplies.tcl
write_db $::env(FLOW_DIR)/4_3_cts.odb
