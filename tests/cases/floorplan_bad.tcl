# ---------------------------------------------------------------------------
# floorplan_bad.tcl  Lane 0's ray RAM turned and moved into the east strip
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {(\d+)\D*/u_ray_ram/} [$inst getName] -> lane] || $lane != 0} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [expr {$x + round(12.0 * $dbu)}] $y
}
