# ============================================================================
# route.tcl : top detailed routing, repair on extracted wires, fill
# ============================================================================

source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl

open_stage global_route 1
source $::env(FLOW_TOOL_SETTINGS)

set_routing_layers -signal $signal_layer_lowest-M7 -clock M4-M7
set report_dir $build_dir/reports/route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router follows the global route's guides kept in the database.
detailed_route -output_drc $report_dir/drc_first.rpt

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired here alone, once, and only the nets that this touches
# are routed again. The global route's wires read the clock trunk to the
# tiles up to 80 ps slower than extraction does, and hold repaired on them
# put some 8,000 delay cells on PE paths that kept 50 to 90 ps once
# extracted. Setup is left as routed: repaired here it sized down some
# 12,000 cells, and the broadcast then missed by 100 ps once routed again.
#
# Timing sees the extracted wires only through a SPEF that is read back.
# Sign-off's extraction keeps the clock tree's coupling to its neighbours,
# which this one lumps to ground, and at FF it reads hold up to 9 ps worse
# where launch and capture part near the root, as between the stream input
# and the west broadcast, or at the tile pins. The margin is 12 ps, which
# ends about 3 ps over at sign-off. A margin of 17 ps ended 8 ps over but
# took 2,160 more delay cells.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}
read_top_constraints
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}

global_route -start_incremental
repair_timing -hold -hold_margin 12 {*}$hold_repair_options

# A delay cell put at the driver end of a long activation wire broke the
# slew limit (0.42 ns) and setup by 23 ps, so slew and load are repaired
# once more over the new cells.
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap go in before the last routing pass, which clears any decap
# that meets a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage route
