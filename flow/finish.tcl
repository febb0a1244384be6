# ---------------------------------------------------------------------------
# finish.tcl  Fill, final views, GDS and layout picture
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/5_3_eco.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
source flow/supplies.tcl
check_placement -verbose

# ---------------------------------------------------------------------------
# Database, netlist and DEF
# ---------------------------------------------------------------------------
# The router's keep-outs around the grid's M3 via pads (flow/pad_keepouts.tcl)
# draw nothing and go before the final database is written. The keep-out's
# obstructions are 20 um squares and stay.
set dbu [$block getDbUnitsPerMicron]
set pad_keepouts 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3" && [$box getDX] < $dbu && [$box getDY] < $dbu} {
        odb::dbObstruction_destroy $obstruction
        incr pad_keepouts
    }
}
puts "finish: $pad_keepouts keep-outs around the grid's M3 via pads removed"

write_db $::env(FLOW_DIR)/6_final.odb

# Fill and taps are physical only and stay out of the netlist.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FLOW_DIR)/6_final.v

# The keep-out's routing obstructions stay in the database but would stream
# to the GDS as blockage shapes, so the DEF for streaming goes without them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_DIR)/6_final.def

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The cells' layout comes from the kit's GDS. The fakeregfile has none and is
# let through empty by GDS_ALLOW_EMPTY. The technology file's LEF paths count
# from the DEF's folder, or the vias are lost.
file mkdir $::env(FLOW_DIR)/objects
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template  $::env(KLAYOUT_TECH_FILE) \
    --output    $::env(FLOW_DIR)/objects/klayout.lyt \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir [file normalize $::env(FLOW_DIR)]

exec klayout -zz \
    -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$::env(FLOW_DIR)/6_final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$::env(FLOW_DIR)/6_final.gds \
    -rd tech_file=$::env(FLOW_DIR)/objects/klayout.lyt \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
file mkdir $::env(FLOW_DIR)/reports
exec klayout -zz \
    -rd gds=$::env(FLOW_DIR)/6_final.gds \
    -rd png=$::env(FLOW_DIR)/reports/6_final.png \
    -r flow/layout_image.py >@ stdout 2>@ stderr

puts "finish: [llength [$block getInsts]] instances with fill"
