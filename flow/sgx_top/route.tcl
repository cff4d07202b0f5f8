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
# The global route repaired hold with no margin, and a few scan paths then
# missed by about 1 ps at sign-off. Hold alone is repaired once more, and
# only the nets that this touches are routed again. Setup is left as routed:
# repaired here it sized down some 12,000 cells, and the broadcast then
# missed by 100 ps once routed again.
#
# Timing sees the extracted wires only through a SPEF that is read back.
# Without that the repair ran on placement estimates, and four PE return
# inputs into tiles missed hold by 2 ps at sign-off. Read back, this
# extraction gave hold within 0.1 ps of sign-off's, so the margin is 0.5 ps.
# The repair then adds about 3,000 delay cells to the PE return and scan
# paths, against 4,000 with a margin of 4 ps.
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
repair_timing -hold -hold_margin 0.5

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
