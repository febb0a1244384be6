# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database, one corner a session
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/6_final.odb

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_DIR)/views
file mkdir $views

# ---------------------------------------------------------------------------
# Libraries and constraints
# ---------------------------------------------------------------------------
# With several corners loaded the fast model would get the slow clock-to-output
# delays, so each corner is written in a session of its own.
switch $corner {
    slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
    typical { set libraries $::env(TC_NLDM_LIB_FILES) }
    fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# write_timing_model counts an input's driving cell into every arc from that
# port, clk included, so the model is written without the SDC's drivers. The
# chip's own drivers then time the block's ports.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {$corner eq "slow"} {
    write_spef $views/render_engine.spef
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set model $views/render_engine_$corner.lib
write_timing_model -library_name render_engine_$corner -cell_name render_engine $model

# write_timing_model orders the timing groups of a pin that both clocks
# constrain (rst_n) as the clocks lie in memory, which changes from run to
# run. The groups of each pin are sorted by related pin and type, so that a
# model rebuilt from the same database equals the committed one.
set file [open $model]
set lines [split [read $file] \n]
close $file
set ordered {}
set groups  {}
set group   {}
foreach line [concat $lines [list ""]] {
    if {[llength $group]} {
        lappend group $line
        if {[regexp {^\s*(related_pin|timing_type|timing_sense|when) :} $line]} { append key $line }
        if {$line eq "$indent\}"} {
            lappend groups [list $key [join $group \n]]
            set group {}
        }
        continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        set group [list $line]
        set key ""
        continue
    }
    foreach entry [lsort -index 0 $groups] {
        lappend ordered [lindex $entry 1]
    }
    set groups {}
    lappend ordered $line
}
set file [open $model w]
puts -nonewline $file [join [lrange $ordered 0 end-1] \n]
close $file

if {$corner eq "slow"} {
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/render_engine.v
    file copy -force $::env(FLOW_DIR)/6_final.gds $views/render_engine.gds
    file copy -force $::env(FLOW_DIR)/clones.tsv $views/render_engine_clones.tsv
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# write_abstract_lef obstructs each layer that the block draws on over the
# whole die. The chip places its thermal monitor in the keep-out, so every
# obstruction is cut round the keep-out, except on the layers on which the
# block has a shape there (the supply grid and a few wires on M5 to M9).
if {$corner eq "slow"} {
    source flow/keepout_layers.tcl
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set keepout [keepout_box $block]
    set drawn   [keepout_layers $block $keepout]
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    puts "views: layers drawn in the keep-out: $drawn"

    set abstract $views/render_engine.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    proc microns {value} {
        global dbu
        return [regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""]
    }

    set file [open $abstract]
    set lines [split [read $file] \n]
    close $file
    set edited {}
    set obstruction 0
    set layer ""
    foreach line $lines {
        if {$line eq "  OBS"} { set obstruction 1 }
        if {$line eq "  END"} { set obstruction 0 }
        regexp {^\s+LAYER (\S+) ;$} $line -> layer
        if {!$obstruction || $layer in $drawn ||
            ![regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
            lappend edited $line
            continue
        }
        lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
        if {![keepout_overlaps $keepout $x0 $y0 $x1 $y1]} {
            lappend edited $line
            continue
        }
        set pieces {}
        if {$x0 < $keepout_x0} { lappend pieces [list $x0 $y0 $keepout_x0 $y1] }
        if {$x1 > $keepout_x1} { lappend pieces [list $keepout_x1 $y0 $x1 $y1] }
        set middle_x0 [expr {max($x0, $keepout_x0)}]
        set middle_x1 [expr {min($x1, $keepout_x1)}]
        if {$y0 < $keepout_y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $keepout_y0] }
        if {$y1 > $keepout_y1} { lappend pieces [list $middle_x0 $keepout_y1 $middle_x1 $y1] }
        foreach piece $pieces {
            lappend edited "$indent[join [lmap value $piece { microns $value }]] ;"
        }
    }
    set file [open $abstract w]
    puts -nonewline $file [join $edited \n]
    close $file
}

puts "views: $corner written to $views"
