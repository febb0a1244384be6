# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM columns, keep-out, pins and taps
# ---------------------------------------------------------------------------

read_db build/flow/2_1_scan.odb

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

# The outline is frozen with the RTL. It was sized from 13,600.9 um2 of cells
# and 2,247.2 um2 of SRAM at 54% and snapped to rows and sites, and the sizing
# below is kept only to report a change of the netlist.
set core_height 135.540
set core_width  216.864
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
# Each lane owns a horizontal band, with its slice RAM at the west end and its
# ray RAM at the east end. Each group of four stands in two columns back to
# back. Lanes 0 and 2 share one column and lanes 1 and 3 the other, so that
# every macro stays near the middle of its band.
set sram_width  8.36
set sram_height 33.6
set band        [expr {($core_y1 - $core_y0) / 4}]

# Rows in front of every pin edge take the pin escape and the hold buffers.
set pin_front 12.96

# The southern ray RAM stands clear of the keep-out and of its routing blockage.
set keepout_clearance 2.16

set west_r0_x [expr {$core_x0 + $pin_front}]
set west_my_x [expr {$west_r0_x + $sram_width}]
set east_my_x [expr {$core_x1 - $pin_front - $sram_width}]
set east_r0_x [expr {$east_my_x - $sram_width}]

set columns [dict create \
    slice,0 [list $west_r0_x R0] \
    slice,2 [list $west_r0_x R0] \
    slice,1 [list $west_my_x MY] \
    slice,3 [list $west_my_x MY] \
    ray,0   [list $east_my_x MY] \
    ray,2   [list $east_my_x MY] \
    ray,1   [list $east_r0_x R0] \
    ray,3   [list $east_r0_x R0]]

proc snap {value grid origin} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {(\d+)\D*/u_(slice|ray)_ram/} [$inst getName] -> lane memory]} {
        error "floorplan: [$inst getName] is no lane's slice or ray RAM"
    }
    dict set srams $memory,$lane $inst
}
if {[dict size $srams] != 8} {
    error "floorplan: found [dict size $srams] SRAMs, expected 8"
}

foreach memory {slice ray} {
    set floor $core_y0
    if {$memory eq "ray"} {
        set floor [expr {$keepout_size + $keepout_clearance}]
    }
    set column_top [dict create $west_r0_x $core_y0 $west_my_x $core_y0 \
                                $east_my_x $floor   $east_r0_x $core_y0]
    foreach lane {0 1 2 3} {
        lassign [dict get $columns $memory,$lane] x orientation
        set lowest [dict get $column_top $x]
        set centre [expr {$core_y0 + ($lane + 0.5) * $band}]
        set y [expr {min(max($centre - $sram_height / 2, $lowest), $core_y1 - $sram_height)}]
        set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
        if {$y < $lowest - 1e-6} {
            set y [expr {$y + $row_height}]
        }
        if {$y + $sram_height > $core_y1 + 1e-6} {
            error "floorplan: the $memory RAM of lane $lane does not fit in its column"
        }
        dict set column_top $x [expr {$y + $sram_height + $row_height}]
        place_macro -macro_name [[dict get $srams $memory,$lane] getName] \
            -location [list [snap $x $site_width $core_x0] $y] -orientation $orientation
    }
}

foreach inst [dict values $srams] {
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-36s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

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

# Voxel stream at the middle of the west edge
set voxel_pins [port_names {voxel_*}]
set_io_pin_constraint -pin_names $voxel_pins \
    -region left:[span [expr {0.30 * $die_height}] [expr {0.70 * $die_height}]]

# Accumulator streams on the east edge above the keep-out, acc_out south of acc_in
set east_low  [expr {$keepout_size + $keepout_clearance}]
set east_high [expr {$die_height - $margin}]
set east_mid  [expr {($east_low + $east_high) / 2}]
set_io_pin_constraint -pin_names [port_names {acc_out_*}] -region right:[span $east_low $east_mid]
set_io_pin_constraint -pin_names [port_names {acc_in_*}]  -region right:[span $east_mid $east_high]

# Register port, clocks, resets and test on the north edge. The core clock
# enters at the middle, above the register file.
set north_middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $north_middle $die_height] -pin_size {0.048 0.48}
set_io_pin_constraint -pin_names [port_names {cfg_* reg_clk rst_n reg_rst_n}] \
    -region top:[span [expr {0.30 * $die_width}] [expr {0.70 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en test_mode}] \
    -region top:[span [expr {0.10 * $die_width}] [expr {0.30 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region top:[span [expr {0.70 * $die_width}] [expr {0.90 * $die_width}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192

write_db build/flow/2_2_floorplan.odb
