# ============================================================================
# global_route.tcl : global route of the top and its congestion
# ============================================================================

source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl

open_stage place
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
# their routed parasitics, and the touched nets are routed once more. Design
# repair is left out: on these wires it buffered some 19,000 nets over and
# into the tiles for edges that no limit asks for, and no slew or load
# limit is broken without it.
estimate_parasitics -global_routing
report_worst_slack -max

global_route -start_incremental
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -guide_file $build_dir/global_route.guide

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
