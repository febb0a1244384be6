# ---------------------------------------------------------------------------
# pad_keepouts.tcl  Router keep-outs around the supply grid's M3 via pads
# ---------------------------------------------------------------------------
# The grid joins the M2 rails to the M5 straps through via stacks whose M3
# pads are 90 x 34 nm. A pad's edges of 34 nm are short edges, and the kit's
# design rule manual (section 3.12, rule M1.S.2, which applies to M3) keeps a
# short edge 25 nm from any other edge, but the technology LEF lets the router
# come to 18 nm of an edge that is not an end of line narrower than 25 nm. An
# obstruction on M3 over each pad, 7 nm larger on every side, keeps the
# router's wires at 18 nm from the obstruction and so 25 nm from the pad.
# The obstructions are removed again before the final database is written
# (flow/finish.tcl), since they draw nothing.
#
# Sourced with the design loaded; leaves ::pad_keepouts at the count added.

proc pad_keepout_boxes {block layer_name} {
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} { continue }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { continue }
                lassign [$wire getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $layer_name} { continue }
                    set key "$x,$y"
                    set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[dict exists $boxes $key]} {
                        lassign [dict get $boxes $key] x0 y0 x1 y1
                        lassign $shape a0 b0 a1 b1
                        set shape [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                            [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    }
                    dict set boxes $key $shape
                }
            }
        }
    }
    return [dict values $boxes]
}

set pad_block [ord::get_db_block]
set pad_layer [[ord::get_db_tech] findLayer M3]
set pad_dbu   [$pad_block getDbUnitsPerMicron]
set pad_grow  [expr {round(0.007 * $pad_dbu)}]
set pad_short [expr {round(0.036 * $pad_dbu)}]
set ::pad_keepouts 0
foreach pad [pad_keepout_boxes $pad_block M3] {
    lassign $pad x0 y0 x1 y1
    # Only a pad with an edge of 36 nm or less has short edges.
    if {$x1 - $x0 > $pad_short && $y1 - $y0 > $pad_short} { continue }
    odb::dbObstruction_create $pad_block $pad_layer \
        [expr {$x0 - $pad_grow}] [expr {$y0 - $pad_grow}] [expr {$x1 + $pad_grow}] [expr {$y1 + $pad_grow}]
    incr ::pad_keepouts
}
puts "pad_keepouts: $::pad_keepouts obstructions on M3 around the supply grid's via pads"
