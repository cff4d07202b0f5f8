# ============================================================================
# platform.tcl : ASAP7 cells, corners, wire RC and tracks
# ============================================================================

source [file join [file dirname [info script]] cells.tcl]

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
if {![info exists platform_corners]} {
  set platform_corners {ss ff}
}

define_corners {*}$platform_corners
foreach corner $platform_corners {
  foreach vt {LVT SLVT} {
    foreach file [platform_liberty $corner $vt] {
      read_liberty -corner $corner $file
    }
  }
}

# ----------------------------------------------------------------------------
# Procedures for the stages
# ----------------------------------------------------------------------------
# LEFs go in before the netlist, in the floorplan stage only; later stages
# read them back from the database.
proc read_platform_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Layer RC from the kit. Clock wires are estimated on M5 (19 mohm/um) in
# place of the kit's 51 mohm/um average, since the tree is routed high.
proc set_platform_rc {} {
  global platform_dir layout_dont_use
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $layout_dont_use
}

# M2 carries the cell grid's irregular pattern of tracks: seven in each
# 270 nm row, at 36 nm steps from 45 nm and one on the row boundary.
proc make_platform_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}
