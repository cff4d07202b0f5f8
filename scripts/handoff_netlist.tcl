# ============================================================================
# handoff_netlist.tcl : netlist of a level with its physical cells
# ============================================================================

read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
