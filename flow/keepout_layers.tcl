# ---------------------------------------------------------------------------
# keepout_layers.tcl  Keep-out box and the layers drawn in it
# ---------------------------------------------------------------------------

# The floorplan's placement blockage at the die's southeast corner
proc keepout_box {block} {
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "keepout_box: no placement blockage at the southeast corner of [$block getName]"
}

proc keepout_overlaps {keepout x0 y0 x1 y1} {
    lassign $keepout kx0 ky0 kx1 ky1
    return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

# Layers of a via's boxes in the keep-out, the via placed at x y
proc keepout_via_layers {keepout via x y} {
    set layers {}
    foreach box [$via getBoxes] {
        if {[keepout_overlaps $keepout [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            lappend layers [$box getTechLayer]
        }
    }
    return $layers
}

# Layers on which a pin, special wire, signal wire or via of the block has a
# shape in the keep-out, in the technology's order. A cell in the keep-out
# is an error, since the floorplan must leave it empty.
proc keepout_layers {block keepout} {
    set layers {}

    # Cells
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[keepout_overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "keepout_layers: [$inst getName] lies in the keep-out"
        }
    }

    # Pins
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[keepout_overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend layers [$box getTechLayer]
                }
            }
        }
    }

    # Special wires
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend layers {*}[keepout_via_layers $keepout $via {*}[$box getViaXY]]
                } elseif {[keepout_overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend layers [$box getTechLayer]
                }
            }
        }
    }

    # Signal wires
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend layers {*}[keepout_via_layers $keepout $via {*}[$shape getViaXY]]
                } elseif {[keepout_overlaps $keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend layers [$shape getTechLayer]
                }
            }
        }
    }

    set numbered {}
    foreach layer [lsort -unique $layers] {
        lappend numbered [list [$layer getNumber] [$layer getName]]
    }
    return [lmap entry [lsort -integer -index 0 $numbered] { lindex $entry 1 }]
}
