# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM columns, keep-out, pins and taps
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/2_1_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Starting utilization counts the scan netlist before any buffering, so the
# outline is sized here, after the scan swap.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization  0.54
set aspect_ratio 1.6
set site_width   0.054
set row_height   0.270

# The margin holds the pins, and is a whole number of sites and rows.
set margin 2.16

# The outline is frozen with the RTL. It was sized from 7,434.3 um2 of cells
# and 1,123.6 um2 of SRAM at 54% and snapped to rows and sites, and the sizing
# below is kept only to report a change of the netlist.
set core_height 99.630
set core_width  159.408
set sized_area   [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [expr {round(sqrt($sized_area / $aspect_ratio) / $row_height) * $row_height}]
set sized_width  [expr {round($aspect_ratio * $sized_height / $site_width) * $site_width}]
if {abs($sized_width - $core_width) > 0.001 || abs($sized_height - $core_height) > 0.001} {
    puts [format "floorplan: the netlist sizes a core of %.3f x %.3f um, not the frozen one" $sized_width $sized_height]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# ---------------------------------------------------------------------------
# Thermal monitor keep-out
# ---------------------------------------------------------------------------
set keepout_size 20.0
set keepout_x0   [expr {round(($die_width - $keepout_size) * $dbu)}]
set keepout_y0   0
set keepout_x1   [expr {round($die_width * $dbu)}]
set keepout_y1   [expr {round($keepout_size * $dbu)}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows stop at the keep-out, so that neither taps nor rails enter it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    set site  [$row getSite]
    set sites [expr {($keepout_x0 - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------
# Each lane owns a horizontal band, lane 0 in the south, with its slice RAM at
# the west end and its ray RAM at the east end, each centred in its band. The
# slice RAMs stand flush with the west edge, mirrored so that their pins face
# east into the lanes. The ray RAMs face west towards the compositors and
# stand west of the keep-out, so that lane 0's ray RAM can be centred in its
# band and the accumulator swap keeps a strip along the east edge.
set sram_width  8.36
set sram_height 33.6
set lanes       2
set band        [expr {($core_y1 - $core_y0) / $lanes}]
set east_strip  22.0

proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

set slice_x $core_x0
set ray_x   [snap_down [expr {$core_x1 - $east_strip - $sram_width}] $site_width $core_x0]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {(\d+)\D*/u_(slice|ray)_ram/} [$inst getName] -> lane memory]} {
        error "floorplan: [$inst getName] is no lane's slice or ray RAM"
    }
    dict set srams $memory,$lane $inst
}
if {[dict size $srams] != 2 * $lanes} {
    error "floorplan: found [dict size $srams] SRAMs, expected [expr {2 * $lanes}]"
}

foreach lane {0 1} {
    set centre [expr {$core_y0 + ($lane + 0.5) * $band}]
    set y [snap_down [expr {$centre - $sram_height / 2}] $row_height $core_y0]
    place_macro -macro_name [[dict get $srams slice,$lane] getName] \
        -location [list $slice_x $y] -orientation MY
    place_macro -macro_name [[dict get $srams ray,$lane] getName] \
        -location [list $ray_x $y] -orientation R0
}

foreach inst [dict values $srams] {
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-36s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

# The rows between lane 0's ray RAM and the keep-out would be a sliver of a
# few sites, so the rows beside the RAM below the keep-out's top end at the
# RAM.
set ray_box [[dict get $srams ray,0] getBBox]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box yMax] <= [$ray_box yMin] || [$box xMax] <= [$ray_box xMin]} continue
    set site  [$row getSite]
    set sites [expr {([$ray_box xMin] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# ---------------------------------------------------------------------------
# Register file region
# ---------------------------------------------------------------------------
# The transfer function knots and the weights fan out to both lanes, so the
# clk-domain register file is held to a region at the middle of the block, on
# the boundary between the bands. The global placer treats the region as a fence
# and packs it to its target density, so the region is sized to the file's cells
# with their placement padding at that density, twice as wide as it is high. A
# larger region leaves its unused part bare. Clones made later join no group
# and move to their sinks.
set placer_density 0.60
set register_area 0.0
set register_cells {}
foreach inst [$block getInsts] {
    if {![string match u_register_file/* [$inst getName]]} continue
    set master [$inst getMaster]
    set padded_width [expr {[$master getWidth] + 2 * $site_width * $dbu}]
    set register_area [expr {$register_area + double($padded_width) * [$master getHeight] / $dbu / $dbu}]
    lappend register_cells $inst
}
set region_height [expr {sqrt($register_area / $placer_density / 2)}]
set region_width  [expr {2 * $region_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

set region [odb::dbRegion_create $block register_file]
odb::dbBox_create $region \
    [expr {round(($centre_x - $region_width / 2) * $dbu)}] [expr {round(($centre_y - $region_height / 2) * $dbu)}] \
    [expr {round(($centre_x + $region_width / 2) * $dbu)}] [expr {round(($centre_y + $region_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region register_file]
foreach inst $register_cells {
    $group addInst $inst
}
puts [format "floorplan: register file of %d cells, %.1f um2 padded, in a region of %.1f x %.1f um" \
    [llength $register_cells] $register_area $region_width $region_height]

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# Rows stop a micron short of every macro.
set macro_halo 1.08
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

# Voxel stream at the middle of the west edge, in the gap between the slice
# RAMs, whose backs face the edge
set gap_low  [expr {double([[[dict get $srams slice,0] getBBox] yMax]) / $dbu}]
set gap_high [expr {double([[[dict get $srams slice,1] getBBox] yMin]) / $dbu}]
set voxel_pins [port_names {voxel_*}]
set_io_pin_constraint -pin_names $voxel_pins -region left:[span $gap_low $gap_high]

# Accumulator streams on the east edge above the keep-out, acc_out south of acc_in
set east_low  [expr {$keepout_size + 1.0}]
set east_high [expr {$die_height - $margin}]
set east_mid  [expr {($east_low + $east_high) / 2}]
set_io_pin_constraint -pin_names [port_names {acc_out_*}] -region right:[span $east_low $east_mid]
set_io_pin_constraint -pin_names [port_names {acc_in_*}]  -region right:[span $east_mid $east_high]

# Register port, clocks, resets and test on the north edge. The core clock
# enters at the middle, above the register file, on the M5 track nearest the
# middle at or west of it.
# place_pin takes the pin's centre, so the centre lies half the pin's length
# inside the edge, and the pin ends on the die's boundary.
# The pin is one track wide (the layer's minimum width): the kit's design rule
# manual (section 3.14, rules M4.W.3 and M4.W.4, which apply to M5 across its
# direction) allows an odd multiple of the minimum width, centred on a track,
# and the technology LEF's width table lists 0.024 um first.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
if {[$m5_grid getNumGridPatternsX] != 1} {
    error "floorplan: expected one M5 track pattern, found [$m5_grid getNumGridPatternsX]"
}
lassign [$m5_grid getGridPatternX 0] m5_x0 m5_count m5_pitch
set north_middle_dbu [expr {round($die_width / 2 * $dbu)}]
set clock_track_dbu  [expr {$m5_x0 + (($north_middle_dbu - $m5_x0) / $m5_pitch) * $m5_pitch}]
set north_middle [expr {double($clock_track_dbu) / $dbu}]
set clock_pin_width  [expr {double([[[ord::get_db_tech] findLayer M5] getWidth]) / $dbu}]
set clock_pin_length 0.48
place_pin -pin_name clk -layer M5 -location [list $north_middle [expr {$die_height - $clock_pin_length / 2}]] \
    -pin_size [list $clock_pin_width $clock_pin_length]
puts [format "floorplan: clk pin %.3f x %.3f um on M5, centred on the track at x = %.3f um (die middle %.3f um)" \
    $clock_pin_width $clock_pin_length $north_middle [expr {$die_width / 2}]]
set_io_pin_constraint -pin_names [port_names {cfg_* reg_clk rst_n reg_rst_n}] \
    -region top:[span [expr {0.30 * $die_width}] [expr {0.70 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en test_mode}] \
    -region top:[span [expr {0.10 * $die_width}] [expr {0.30 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region top:[span [expr {0.70 * $die_width}] [expr {0.90 * $die_width}]]

# The pin placer does not keep clear of the clk pin placed above, and would put
# a pin on the next M5 track, so a micron of the edge around clk takes no pin.
set clock_clear [span [expr {$north_middle - 0.5}] [expr {$north_middle + 0.5}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192 -exclude top:$clock_clear

write_db $::env(FLOW_DIR)/2_2_floorplan.odb
