# ============================================================================
# top_parasitics.tcl : estimated top parasitics until the top is routed
# ============================================================================

set build_dir $::env(FLAT_BUILD)
set out_dir   $::env(FLAT_OUT)
set top_dir   $build_dir/sgx_top
file mkdir $out_dir
file delete -force $out_dir/sgx_top_estimated.v $out_dir/sgx_top_estimated.spef \
  $out_dir/sgx_top_estimated.stage

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------
foreach stage {final route} {
  if {[file exists $top_dir/$stage.v] && [file exists $top_dir/$stage.spef]} {
    puts "top routed ($stage): its extracted parasitics are used, nothing to estimate"
    exit 0
  }
}

# ----------------------------------------------------------------------------
# Latest placed stage
# ----------------------------------------------------------------------------
# The floorplan alone is refused: its spine cells are not placed yet.
set stage ""
foreach candidate {global_route cts place} {
  if {[file exists $top_dir/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  puts "FLAT TIMING FAIL: missing input, the top has no placed database in $top_dir"
  exit 1
}

# ASAP7 has one set of wire values, so one corner serves both.
set platform_corners ss
source flow/common/platform.tcl
read_liberty -corner ss $build_dir/sgx_tile/views/sgx_tile_ss.lib
read_db $top_dir/$stage.odb
set_platform_rc

# ----------------------------------------------------------------------------
# Estimate and write
# ----------------------------------------------------------------------------
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing -spef_file $out_dir/sgx_top_estimated.spef
} else {
  estimate_parasitics -placement -spef_file $out_dir/sgx_top_estimated.spef
}
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/sgx_top_estimated.v

set channel [open $out_dir/sgx_top_estimated.stage w]
puts $channel $stage
close $channel
puts "top parasitics estimated from its $stage stage"
