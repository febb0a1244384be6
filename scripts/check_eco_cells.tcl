# ---------------------------------------------------------------------------
# check_eco_cells.tcl  Cells an ECO added, against its targets
# ---------------------------------------------------------------------------
# Sign-off's cells_added counts the change's cells and the hold buffers
# together, so the two targets are held here apart. Hold buffers are the
# repair's cells named hold, and every other new cell counts as logic. Fill
# and taps are not counted. START_DB and FINAL_DB name the databases.

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] { dict set start_names [$inst getName] 1 }

set logic_limit 40
set hold_limit  20
set logic {}
set hold  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $start_names [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        lappend hold "[$inst getName] $master"
    } else {
        lappend logic "[$inst getName] $master"
    }
}
foreach entry [concat $logic $hold] { puts "eco cells: added $entry" }

set failed 0
proc verdict {item pass text} {
    global failed
    puts [format "%-5s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {!$pass} { set failed 1 }
}
verdict cells/logic [expr {[llength $logic] <= $logic_limit}] "[llength $logic] logic cells and flops, at most $logic_limit"
verdict cells/hold  [expr {[llength $hold] <= $hold_limit}] "[llength $hold] hold buffers, at most $hold_limit"
exit $failed
