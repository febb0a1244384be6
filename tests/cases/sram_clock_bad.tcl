# ---------------------------------------------------------------------------
# sram_clock_bad.tcl  Lane 0's ray RAM clocked through a weak buffer
# ---------------------------------------------------------------------------
# scripts/sram_clock.tcl sources this after the SDC. The buffer that drives
# the RAM's rclk and wclk becomes the smallest RVT buffer.

set block [ord::get_db_block]
set driver ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {(\d+)\D*/u_ray_ram/} [$inst getName] -> lane] || $lane != 0} continue
    foreach term [[[$inst findITerm rclk] getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
    }
}
if {$driver eq ""} {
    error "sram_clock_bad: no driver of lane 0's ray RAM clock"
}
replace_cell $driver BUFx2_ASAP7_75t_R
