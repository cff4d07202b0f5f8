# ============================================================================
# views.tcl : abstract LEF and one corner's timing model of a level
# ============================================================================

# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output.
set platform_corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] stage.tcl]

set ::timing_views 1
open_stage route 1
read_spef $build_dir/route.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -corner $platform_corners -library_name ${level}_$platform_corners \
  $view_dir/${level}_$platform_corners.lib

if {$platform_corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
