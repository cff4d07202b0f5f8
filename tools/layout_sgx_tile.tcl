# ============================================================================
# layout_sgx_tile.tcl : laypnr settings of the tile's layout stages
# ============================================================================
# Sourced by each layout stage of the tile once its database is open.

# Hold repair pads only the ends that miss its margin. By default it also
# keeps slack in hand at ends that meet the margin narrowly.
set hold_repair_options -hold_missed_only
