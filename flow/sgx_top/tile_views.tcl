# ============================================================================
# tile_views.tcl : abstract and timing views of the hardened tile
# ============================================================================
# The tile's flow writes its views into its own build folder, beside the
# top's, each corner's timing model in a session of its own.

set tile_views [file join [file dirname $build_dir] sgx_tile views]
set tile_lef   $tile_views/sgx_tile.lef

foreach corner $platform_corners {
  read_liberty -corner $corner $tile_views/sgx_tile_$corner.lib
}
