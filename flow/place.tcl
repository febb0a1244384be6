# ---------------------------------------------------------------------------
# place.tcl  Timing-driven global placement and placed timing
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/2_3_pdn.odb

set_thread_count $::env(NUM_CORES)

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

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Synthesis leaves one tie cell per module, which would pull its loads together.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# The global placer plans for the padding that legalization applies.
source flow/padding.tcl
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every switching port meets one buffer of its own, so that the port's driver
# and load see a single known cell. Synthesis and repair leave some ports
# wired straight to logic (acc_in_tready, cfg_ack and reg_rst_n among them).
# The scan ports get theirs when the chains are stitched, the clock ports
# get the tree's root buffers, and unread inputs and tied outputs never switch. The buffers are kept from removal by later
# repairs.
set db            [ord::get_db]
set block         [ord::get_db_block]
set port_buffer   [$db findMaster BUFx2_ASAP7_75t_L]
set buffered      0
set port_buffers  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|reg_clk|scan_in|scan_out)} $name]} continue
    set net    [$bterm getNet]
    set iterms [$net getITerms]
    set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]])} continue

    set buffer [odb::dbInst_create $block $port_buffer "port_buffer$buffered"]
    set inner  [odb::dbNet_create $block "port_buffer${buffered}_net"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    incr buffered
}
source flow/supplies.tcl
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}
puts "place: $buffered ports given a buffer"

# The functional SDC holds scan_en and test_mode constant, and repair_design
# then leaves their nets unbuffered. Free them for the repair so that the
# 13,000 scan enables get a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The register file's region guides only the global placer. The detailed
# placer crashes on grouped cells with padding (signal 11 in checkPadding), so
# the group and its region go before legalization, and later stages see none.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
file mkdir $::env(FLOW_DIR)/reports
estimate_parasitics -placement

set report $::env(FLOW_DIR)/reports/3_place_timing.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Setup binds at the slow corner and hold at the fast one.
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "place: [llength [get_cells *]] instances, [llength [get_cells -filter {ref_name =~ BUF*}]] buffers"

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
exec $::env(PYTHON_EXE) flow/placement_image.py $::env(FLOW_DIR)/3_place.def $::env(FLOW_DIR)/reports/3_place.png
