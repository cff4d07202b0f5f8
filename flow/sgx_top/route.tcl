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
# missed by about 1 ps at sign-off. Hold alone is repaired once more with
# 1 ps in hand, and only the nets that this touches are routed again. Setup
# is left as routed: repaired here it sized down some 12,000 cells, and the
# broadcast then missed by 100 ps once routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_top_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

global_route -start_incremental
repair_timing -hold -hold_margin 1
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
