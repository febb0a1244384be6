# ---------------------------------------------------------------------------
# change.tcl  Cells and connections of the drain interrupt
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Fill out, start cells locked
# ---------------------------------------------------------------------------
remove_fillers

set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
puts "eco: [dict size $placement] start cells without fill"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ---------------------------------------------------------------------------
# Released nets
# ---------------------------------------------------------------------------
proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the released database" }
    return $net
}

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the released database" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Sinks of a register's output, counted at the ends of buffer and inverter
# trees as the fanout check counts them
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { incr count [sink_count $output] }
    }
    return $count
}

# The inverted output of a register or of its clone with the fewest sinks,
# counting the sinks that the change has given each copy. No register may
# drive more than 24 sinks after cloning, and every copy of the address and
# core reset registers drives 22 to 24. In the first build of the change one
# copy took every new sink, and the core reset's reached 28 and address bit
# 1's 25, so each new sink takes the copy with the most room.
set base_sinks  [dict create]
set added_sinks [dict create]
proc register_output {name} {
    global block base_sinks added_sinks
    set copies [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getName] eq $name || [string first "${name}_clone" [$inst getName]] == 0} {
            dict set copies [$inst getName] $inst
        }
    }
    set best ""
    foreach copy [lsort [dict keys $copies]] {
        set net [[[dict get $copies $copy] findITerm QN] getNet]
        if {$net eq "NULL"} continue
        if {![dict exists $base_sinks $copy]} { dict set base_sinks $copy [sink_count $net] }
        set sinks [dict get $base_sinks $copy]
        if {[dict exists $added_sinks $copy]} { incr sinks [dict get $added_sinks $copy] }
        if {$best eq "" || $sinks < [lindex $best 1]} { set best [list $net $sinks $copy] }
    }
    if {$best eq ""} { error "eco: no register $name in the released database" }
    lassign $best net sinks copy
    dict incr added_sinks $copy
    puts "eco: $copy gains a sink, [expr {$sinks + 1}] in all"
    return $net
}

# The address registers' inverted outputs stand for the address bits, since
# cloning renamed some of the bits' own nets.
set access       [net_of access]
set access_write [net_of access_write]
set data_3       [net_of {access_data\[3\]}]
set data_10      [net_of {access_data\[10\]}]
set drain_done   [net_of drain_done]
proc address_n {bit} { return [register_output "u_config_port/access_address\\\[$bit\\\]\$_SDFF_PP0_"] }
proc reset {} { return [register_output {core_reset_n$_DFF_P_}] }

set irq_flop  [inst_of {u_register_file/irq$_SDFF_PP0_}]
set read_10   [inst_of {u_register_file/read_data\[10\]$_SDFF_PP0_}]
set read_3    [inst_of {u_register_file/read_data\[3\]$_SDFF_PP0_}]
set irq_d     [pin_net $irq_flop D]
set read_10_d [pin_net $read_10 D]
set read_3_d  [pin_net $read_3 D]

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
set new_cells {}
proc cell {master name} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] u_register_file/$name]
    lappend new_cells $inst
    return $inst
}

proc wire {name} {
    global block
    return [odb::dbNet_create $block u_register_file/$name]
}

proc connect {inst pins} {
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
}

# Flops, named as synthesis names them
set drained_flop [cell SDFHx1_ASAP7_75t_L {drained_flag$_SDFF_PP0_}]
set enable_flop  [cell SDFHx1_ASAP7_75t_L {irq_enable\[3\]$_SDFFE_PP0P_}]
set drained_n    [wire drained_flag_n]
set enable_n     [wire irq_enable_3_n]
set drained_next [wire drained_flag_next]
set enable_next  [wire irq_enable_3_next]
connect $drained_flop [list D $drained_next QN $drained_n]
connect $enable_flop  [list D $enable_next  QN $enable_n]

# Address decode
set address_0  [wire drain_irq_address_0]
set address_1  [wire drain_irq_address_1]
set high_zero  [wire drain_irq_high_zero]
set low_zero   [wire drain_irq_low_zero]
set status_sel [wire drain_irq_status_select]
set enable_sel [wire drain_irq_enable_select]
connect [cell INVx1_ASAP7_75t_R  drain_irq_address_0_inv]  [list A [address_n 0] Y $address_0]
connect [cell INVx1_ASAP7_75t_R  drain_irq_address_1_inv]  [list A [address_n 1] Y $address_1]
connect [cell AND3x1_ASAP7_75t_R drain_irq_high_decode]    [list A [address_n 7] B [address_n 6] C [address_n 5] Y $high_zero]
connect [cell AND3x1_ASAP7_75t_R drain_irq_low_decode]     [list A [address_n 4] B [address_n 3] C [address_n 2] Y $low_zero]
connect [cell AND4x1_ASAP7_75t_R drain_irq_status_decode]  [list A $high_zero B $low_zero C [address_n 1] D $address_0 Y $status_sel]
connect [cell AND4x1_ASAP7_75t_R drain_irq_enable_decode]  [list A $high_zero B $low_zero C $address_1 D [address_n 0] Y $enable_sel]

# Write strobe, and the core reset inverted once for each of its five uses,
# each from another copy of its register
set write [wire drain_irq_write]
connect [cell AND2x2_ASAP7_75t_R drain_irq_write_and] [list A $access B $access_write Y $write]
foreach use {drained enable irq read_10 read_3} {
    set reset_n($use) [wire drain_irq_reset_n_$use]
    connect [cell INVx1_ASAP7_75t_R drain_irq_reset_inv_$use] [list A [reset] Y $reset_n($use)]
}

# drained: set by a counted drain, which wins against a W1C in the same cycle
set clear_10 [wire drain_irq_clear_10]
set kept     [wire drain_irq_drained_kept]
connect [cell AND3x1_ASAP7_75t_R drain_irq_clear_and]    [list A $write B $status_sel C $data_10 Y $clear_10]
connect [cell NOR2x1_ASAP7_75t_R drain_irq_drained_keep] [list A $drained_n B $clear_10 Y $kept]
connect [cell OA21x2_ASAP7_75t_R drain_irq_drained_next] [list A1 $drain_done A2 $kept B $reset_n(drained) Y $drained_next]

# irq_enable[3]: loaded by a write to IRQ_ENABLE
set enable_write_n [wire drain_irq_enable_write_n]
set enable_kept    [wire drain_irq_enable_kept]
connect [cell NAND2x1_ASAP7_75t_R drain_irq_enable_write] [list A $write B $enable_sel Y $enable_write_n]
connect [cell NAND2x1_ASAP7_75t_R drain_irq_enable_keep]  [list A $enable_n B $enable_write_n Y $enable_kept]
connect [cell OA211x2_ASAP7_75t_R drain_irq_enable_next]  [list A1 $data_3 A2 $enable_write_n B $enable_kept C $reset_n(enable) Y $enable_next]

# True outputs
set drained [wire drain_irq_drained]
set enable  [wire drain_irq_enable]
connect [cell INVx1_ASAP7_75t_R drain_irq_drained_inv] [list A $drained_n Y $drained]
connect [cell INVx1_ASAP7_75t_R drain_irq_enable_inv]  [list A $enable_n Y $enable]

# One more term in irq, read_data[10] and read_data[3]
proc add_term {flop name inputs} {
    set old [[$flop findITerm D] getNet]
    set new [wire ${name}_next]
    [$flop findITerm D] disconnect
    lassign $inputs first second third
    connect [cell AO31x2_ASAP7_75t_R ${name}_term] [list A1 $first A2 $second A3 $third B $old Y $new]
    [$flop findITerm D] connect $new
    puts "eco: [$flop getName]/D moved from [$old getName] to [$new getName]"
}
add_term $irq_flop drain_irq_irq     [list $reset_n(irq) $enable $drained]
add_term $read_10  drain_irq_read_10 [list $reset_n(read_10) $status_sel $drained]
add_term $read_3   drain_irq_read_3  [list $reset_n(read_3) $enable_sel $enable]

puts "eco: [llength $new_cells] cells added"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The new cells start at the middle of the interrupt's flops, beside the
# register file, and only they are legalized.
set control [list $irq_flop [inst_of {u_register_file/irq_enable\[0\]$_SDFFE_PP0P_}] \
    [inst_of {u_register_file/irq_enable\[1\]$_SDFFE_PP0P_}] [inst_of {u_register_file/irq_enable\[2\]$_SDFFE_PP0P_}]]
set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap inst $control { lindex [$inst getLocation] 0 }]]] / [llength $control])}]
set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap inst $control { lindex [$inst getLocation] 1 }]]] / [llength $control])}]
foreach inst $new_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock nets keep their wires, so a new cell under a clock wire on M1 or M2
# can be left without access to a pin. In the first 1.1 GHz try the SE net of
# drained_flag shorted a gated leaf's M2 wire across the flop, and the router
# did not report it. The sites within one M2 track of such wires near the
# new cells are blocked while the new cells are legalized.
set pitch  [[[ord::get_db_tech] findLayer M2] getPitch]
set reach  [expr {20 * [$block getDbUnitsPerMicron]}]
set blockages {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {[llength $shape] == 3} {
            lassign $shape via x1 y1
            if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
            lassign [list $x1 $y1] x2 y2
        } else {
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getName] ni {M1 M2}} continue
        }
        if {$x2 < $x - $reach || $x1 > $x + $reach || $y2 < $y - $reach || $y1 > $y + $reach} continue
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] \
            [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
    }
}
puts "eco: [llength $blockages] clock wire shapes on M1 and M2 blocked near the new cells"

source flow/supplies.tcl
source flow/padding.tcl
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} continue
    lassign [dict get $placement $name] status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
if {[llength $moved] > 0} { error "eco: [llength $moved] start cells moved: [lrange $moved 0 9]" }
check_placement -verbose

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# A clock net is ungated when its drivers lead back to the clk port through
# buffers and inverters alone.
proc ungated {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc distance {a b} {
    lassign [$a getLocation] x1 y1
    lassign [$b getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The leaf net of the ungated scan flop nearest the new flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend flops [list [distance $inst $drained_flop] $inst]
}
set leaf ""
foreach entry [lsort -integer -index 0 $flops] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {[ungated $net]} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} { error "eco: no ungated leaf net found" }
set sinks_before [llength [$leaf getITerms]]
[$drained_flop findITerm CLK] connect $leaf
[$enable_flop findITerm CLK] connect $leaf
puts "eco: clock leaf [$leaf getName], [expr {$sinks_before - 1}] sinks before, [expr {[llength [$leaf getITerms]] - 1}] after"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The new flops go in the chain ahead of the ungated register file flop
# nearest them whose scan input comes from another ungated flop: the net
# into its SI feeds the first new flop, and the second new flop's QN feeds
# its SI.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while 1 {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

set follower ""
foreach entry [lsort -integer -index 0 $flops] {
    set inst [lindex $entry 1]
    if {![string match u_register_file/* [$inst getName]]} continue
    if {![ungated [[$inst findITerm CLK] getNet]]} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq "" || ![string match u_register_file/* [$source getName]]} continue
    if {![ungated [[$source findITerm CLK] getNet]]} continue
    set follower $inst
    break
}
if {$follower eq ""} { error "eco: no ungated register file flop found to join the chain" }
set scan_in     [[$follower findITerm SI] getNet]
set scan_enable [[$follower findITerm SE] getNet]
[$follower findITerm SI] disconnect
connect $drained_flop [list SI $scan_in SE $scan_enable]
connect $enable_flop  [list SI $drained_n SE $scan_enable]
[$follower findITerm SI] connect $enable_n
puts "eco: scan [$source getName] -> [$drained_flop getName] -> [$enable_flop getName] -> [$follower getName]"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Every net with a pin on a new cell is routed, and so is every net with a
# wire on M1 or M2 over a new cell, whose held wires would leave the new
# pins no access.
set changed [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set over [nets_over_cells $new_cells]
dict for {name net} $over {
    route_again $net
    dict set changed $name $net
}
global_route -end_incremental
puts "eco: [dict size $changed] nets to route, [dict size $over] of them over the new cells"

# ---------------------------------------------------------------------------
# Cell list
# ---------------------------------------------------------------------------
set list [open $flow/reports/5_2_change_cells.tsv w]
puts $list "cell\tmaster\tx_um\ty_um"
set unit [$block getDbUnitsPerMicron]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $list [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
close $list
