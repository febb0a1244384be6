# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flop swap on the synthesized database
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/1_synth.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The flops' SE pins take scan_en through a buffer of their own, so that the
# clock gates' test enables keep a short tree from the port. Shift mode holds
# the SE pins and bounds the path to the test enables to 1 ns.
set flop_enable [odb::dbNet_create $block scan_en_flops]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_en_flops_buffer]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm Y] connect $flop_enable

# ---------------------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------------------
# ASAP7 scan flops have QN only, like DFFHQN. The Q flop DFFHQx4 gets SDFHx4
# and an inverter.
set twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}

# Synchronizer stages stay plain flops, because a mux or a chain link on their
# output would break the two-stage structure.
set kept_modules {^(reset_)?synchronizer\$}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
array set swapped {}
set kept 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(\w+)$} [$master getName] -> function flavor]} continue

    set module [[$inst getModule] getName]
    if {[regexp $kept_modules $module]} {
        incr kept
        continue
    }

    set twin   [$db findMaster "[dict get $twins $function]_ASAP7_75t_$flavor"]
    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst getFirstOutput] getNet]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm SE]  connect $flop_enable

    if {$function eq "DFFHQx4"} {
        set inverted [odb::dbNet_create $block "${name}_qn"]
        set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$flavor"] "${name}_q"]
        [$scan findITerm QN]    connect $inverted
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $output
        set output $inverted
    } else {
        [$scan findITerm QN] connect $output
    }

    # Each flop shifts its own output until the chains are stitched after
    # placement, which keeps every SI pin driven in the meantime.
    [$scan findITerm SI] connect $output

    incr swapped([$twin getName])
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
foreach name [lsort [array names swapped]] {
    puts [format "scan_swap: %-24s %6d" $name $swapped($name)]
}
puts [format "scan_swap: %-24s %6d" "synchronizer flops kept" $kept]

set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} { dict incr plain $name }
}
dict for {name count} $plain {
    puts [format "scan_swap: %-24s %6d left without scan" $name $count]
}

write_db $::env(FLOW_DIR)/2_1_scan.odb
