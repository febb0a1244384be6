# ---------------------------------------------------------------------------
# clone.tcl  Register cloning to at most 24 sinks
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/3_place.odb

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

estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Fanout through repeater trees
# ---------------------------------------------------------------------------
# Buffers from placement and inverters from synthesis belong to the fanout of
# the register ahead of them, so sinks are counted at the ends of that tree,
# each with its polarity against QN.
proc tree_sinks {net parity} {
    set sinks     {}
    set repeaters {}
    set port      [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master -> kind]} {
            lappend sinks [list $iterm $parity]
            continue
        }
        lappend repeaters $inst
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        lassign [tree_sinks $output [expr {$kind eq "INV" ? !$parity : $parity}]] more_sinks more_repeaters more_port
        lappend sinks {*}$more_sinks
        lappend repeaters {*}$more_repeaters
        set port [expr {$port || $more_port}]
    }
    return [list $sinks $repeaters $port]
}

# The register's own SI is its scan link, not a data sink.
proc data_sinks {register} {
    lassign [tree_sinks [[$register findITerm QN] getNet] 0] sinks repeaters port
    set data {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getInst] eq $register && [[$iterm getMTerm] getName] eq "SI"} continue
        lappend data $sink
    }
    return [list $data $repeaters $port]
}

proc worst_slack {registers} {
    set worst 1e9
    foreach register $registers {
        set slack [get_property [sta::find_pin "[$register getName]/QN"] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection along the longer side, with the cut placed so that
# both halves fill whole groups.
proc split_groups {points limit} {
    set count [llength $points]
    if {$count <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut    [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_groups [lrange $sorted $cut end] $limit]]
}

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# Every scan register is datapath or datapath control and is cloned. The
# plain flops are synchronizer and reset synchronizer stages: a copy would
# break the crossing structure, and their load is left to buffering.
set max_sinks 24

# Each copy takes one scan link at stitching, so a group holds one sink less.
set group_limit [expr {$max_sinks - 1}]

set slack_before [dict create]
set excluded     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        dict set slack_before [$inst getName] [worst_slack [list $inst]]
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        set fanout [llength [lindex [data_sinks $inst] 0]]
        if {$fanout > $max_sinks} {
            lappend excluded [list [$inst getName] $fanout "synchronizer stage, left to buffering"]
        }
    }
}

# ---------------------------------------------------------------------------
# Cloning
# ---------------------------------------------------------------------------
# A clone takes the D, clock and scan enable nets of its register, shifts its
# own output until the chains are stitched, and stands at its group's centroid.
# The register keeps the group nearest to it. Sinks of the other polarity get
# an inverter at the group's centroid. Clones add loads to the nets ahead of
# them, so rounds repeat until no register is over the limit.
set cloned      [dict create]
set origin      [dict create]

proc clone_register {register sinks} {
    global block db group_limit
    set name   [$register getName]
    set master [$register getMaster]
    set flavor [lindex [split [$master getName] _] end]
    set points [lmap sink $sinks {
        concat [centre [[lindex $sink 0] getInst]] [list $sink]
    }]
    set groups [split_groups $points $group_limit]

    lassign [centre $register] register_x register_y
    set nearest 0
    set best    inf
    set index   0
    foreach group $groups {
        set x [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / [llength $group]}]
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $index
        }
        lappend centroids [list $x $y]
        incr index
    }

    set copies [list $register]
    set number 0
    foreach group $groups centroid $centroids {
        lassign $centroid x y
        if {$number == $nearest} {
            set driver $register
            set output [[$register findITerm QN] getNet]
        } else {
            set driver [odb::dbInst_create $block $master "${name}_clone$number"]
            foreach pin {CLK D SE} {
                [$driver findITerm $pin] connect [[$register findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block "${name}_clone${number}_qn"]
            [$driver findITerm QN] connect $output
            [$driver findITerm SI] connect $output
            $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $driver setPlacementStatus PLACED
            lappend copies $driver
        }

        set inverted {}
        foreach point $group {
            lassign [lindex $point 2] iterm parity
            if {$parity} {
                lappend inverted $iterm
            } elseif {[$iterm getNet] ne $output} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        if {[llength $inverted] > 0} {
            set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$flavor"] "${name}_inverter$number"]
            set true_net [odb::dbNet_create $block "${name}_true$number"]
            [$inverter findITerm A] connect $output
            [$inverter findITerm Y] connect $true_net
            set inverter_master [$inverter getMaster]
            $inverter setLocation [expr {$x - [$inverter_master getWidth] / 2}] [expr {$y - [$inverter_master getHeight] / 2}]
            $inverter setPlacementStatus PLACED
            foreach iterm $inverted {
                $iterm disconnect
                $iterm connect $true_net
            }
        }
        incr number
    }
    return $copies
}

# Repeaters left without loads are removed, leaves first.
proc remove_dead {repeaters} {
    foreach inst [lreverse $repeaters] {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads > 0 || [llength [$output getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            odb::dbInst_destroy $inst
        }
    }
}

for {set round 1} {$round <= 4} {incr round} {
    set over {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        lassign [data_sinks $inst] sinks repeaters port
        if {[llength $sinks] > $group_limit} {
            lappend over [list $inst $sinks $repeaters $port]
        }
    }
    puts "clone: round $round, [llength $over] registers over $group_limit data sinks"
    if {[llength $over] == 0} break

    foreach entry $over {
        lassign $entry register sinks repeaters port
        set name [$register getName]
        if {$port} {
            lappend excluded [list $name [llength $sinks] "drives an output port through its tree"]
            continue
        }
        set copies [clone_register $register $sinks]
        remove_dead $repeaters

        # A clone that goes over the limit in a later round counts under its
        # first register.
        set root [expr {[dict exists $origin $name] ? [dict get $origin $name] : $name}]
        foreach copy [lrange $copies 1 end] {
            dict set origin [$copy getName] $root
        }
        if {[dict exists $cloned $root]} {
            dict with cloned $root {
                lappend copies_all {*}[lrange $copies 1 end]
            }
        } else {
            dict set cloned $root [dict create fanout [llength $sinks] copies_all $copies]
        }
    }
}

source flow/supplies.tcl

# ---------------------------------------------------------------------------
# Legalization and repair
# ---------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
puts "clone: before repair"
report_wns -digits 1
report_tns -digits 1

repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
file mkdir $::env(FLOW_DIR)/reports
set table [open $::env(FLOW_DIR)/clones.tsv w]
puts $table "# Generated by flow/clone.tcl: registers cloned after placement, slow-corner setup slack in ps"
puts $table "register\tfanout_before\tslack_before_ps\tclones\tfanout_after\tslack_after_ps"
set clone_count 0
dict for {name entry} $cloned {
    dict with entry {
        set clones [expr {[llength $copies_all] - 1}]
        set largest 0
        foreach copy $copies_all {
            set largest [expr {max($largest, [llength [lindex [data_sinks $copy] 0]])}]
        }
        incr clone_count $clones
        puts $table [format "%s\t%d\t%.1f\t%d\t%d\t%.1f" $name $fanout \
            [dict get $slack_before $name] $clones $largest [worst_slack $copies_all]]
    }
}
close $table

set table [open $::env(FLOW_DIR)/clones_excluded.tsv w]
puts $table "# Generated by flow/clone.tcl: registers over $max_sinks sinks left to buffering"
puts $table "register\tfanout\treason"
foreach entry $excluded {
    puts $table [join $entry "\t"]
}
close $table

puts "clone: [dict size $cloned] registers cloned, $clone_count clones, [llength $excluded] excluded"

set report $::env(FLOW_DIR)/reports/4_1_clone_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(FLOW_DIR)/4_1_clone.odb
