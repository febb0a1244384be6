# ---------------------------------------------------------------------------
# eco_check.tcl  The router's check over the whole die, for the ECO stage
# ---------------------------------------------------------------------------
# Reads ECO_CHECK_DB and writes every marker of the router's check, once
# each and in the router's own format, to ECO_CHECK_REPORT. The ECO stage
# runs it in a session of its own: the router keeps the design that its
# check loaded, and a detailed_route in the same session took that stale
# copy (1,072 violations after the first pass and DRT-1231 on an untouched
# net in run 18's first 1.0 GHz try, where run 17 routed the same round
# clean). A check of the whole block at once needed over 40 GB, so it runs
# in 40 um tiles with a margin of 2 um.

read_db $::env(ECO_CHECK_DB)
set_thread_count $::env(NUM_CORES)

set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set tile   [expr {40 * $unit}]
set margin [expr {2 * $unit}]
set die    [$block getDieArea]
set report $::env(ECO_CHECK_REPORT)

set markers [dict create]
set tiles 0
for {set x [expr {[$die xMin] / $tile}]} {$x * $tile < [$die xMax]} {incr x} {
    for {set y [expr {[$die yMin] / $tile}]} {$y * $tile < [$die yMax]} {incr y} {
        set box [list [expr {max([$die xMin], $x * $tile - $margin)}] \
                      [expr {max([$die yMin], $y * $tile - $margin)}] \
                      [expr {min([$die xMax], ($x + 1) * $tile + $margin)}] \
                      [expr {min([$die yMax], ($y + 1) * $tile + $margin)}]]
        set file $report.tile
        file delete -force $file
        drt::check_drc -box $box -output_file $file
        # A tile whose check wrote no report fails the stage, since a check
        # that did not run would read as a clean one.
        if {![file exists $file]} { error "eco check: the router's check of tile $box wrote no report" }
        set stream [open $file]
        set text [read $stream]
        close $stream
        file delete -force $file
        set found [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*\n} $text]
        if {[llength $found] != [regexp -all {violation type:} $text]} {
            error "eco check: the router's check of tile $box wrote a marker that the stage cannot read"
        }
        foreach marker $found { dict set markers $marker 1 }
        incr tiles
    }
}

set stream [open $report w]
puts -nonewline $stream [join [dict keys $markers] ""]
close $stream
puts "eco check: $tiles tiles checked, [dict size $markers] markers on [file tail $::env(ECO_CHECK_DB)]"
