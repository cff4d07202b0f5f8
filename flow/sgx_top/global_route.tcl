# ============================================================================
# global_route.tcl : global route of the top and its congestion
# ============================================================================

source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl

open_stage cts 1
source $::env(FLOW_TOOL_SETTINGS)

set_routing_layers -signal $signal_layer_lowest-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 are kept mostly for cell pins and local nets. Otherwise the
# spine's long buses, which enter the tiles at the spine's top edge, crowd
# onto M2 there while the lower M4 and M6 tracks stay free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Congestion is accepted here so that the report shows where the spine
# overflows, rather than the run stopping at the first overfull cell.
set report_dir $build_dir/reports/global_route
file mkdir $report_dir

global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Paths through long spine nets that the router put on M2 are repaired on
# their routed parasitics, and the touched nets are routed once more. Hold
# waits for extracted wires after detailed routing.
estimate_parasitics -global_routing
read_top_constraints
estimate_parasitics -global_routing
report_worst_slack -max

global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -guide_file $build_dir/global_route.guide

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
