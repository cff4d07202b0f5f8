# ============================================================================
# power_grid.tcl : top supply grid from cell rails to bump straps
# ============================================================================
# Sourced by the floorplan after the tiles, taps and port strip are placed.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, with M5 and M6 straps over the spine and the
# strip. M7 crosses the whole die and every M6 strap of the tiles below it.
# One M6 pair is centred on the strip's rows; the spine's pairs repeat from
# it every 10.8 um.
#
# M8 and M9 carry the bumps' current across the die. Straps of 1.6 um need
# 1.0 um to their neighbours (the kit's rule for wide metal), so a pitch of
# 5.2 um gives each rail 31% of both layers, the share that the worst bump
# alignment calls for.
set strip_middle [expr {$strip_y + $strip_rows * $row_height / 2}]
set m6_pair      [expr {0.288 + 1.512 + 0.288}]
set m6_offset    [expr {fmod($strip_middle - $m6_pair / 2 - $core_margin_y, 10.8)}]

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 5.280 -pitch 10.80 -offset 2.700
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.512 -pitch 10.80 -offset $m6_offset
add_pdn_stripe -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 5.400
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000
add_pdn_stripe -layer M9 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# The router's default cut arrays break the kit's via spacing on V6 (45 nm)
# and V8, so both connections get an explicit cut pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps; the top's M7 straps drop onto
# them wherever they cross.
define_pdn_grid -macro -name tiles -cells sgx_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Nominal map: 16 um bumps on a 50 um grid from (25, 25) um, VDD and VSS
# alternating as a checkerboard with VDD at the first. Each bump feeds the
# M9 straps of its own net under it, at points every 4 um along each strap;
# these points are written as sign-off's power sources.
set bump_pitch  50.0
set bump_first  25.0
set bump_size   16.0
set point_step  4.0

set die_box  [$block getDieArea]
set die_xmax [expr {[$die_box xMax] / double($dbu)}]
set die_ymax [expr {[$die_box yMax] / double($dbu)}]

set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net_name [list \
          [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
}

set sources [dict create VDD {} VSS {}]
set bump_count 0
for {set i 0} {$bump_first + $i * $bump_pitch - $bump_size / 2 < $die_xmax} {incr i} {
  for {set j 0} {$bump_first + $j * $bump_pitch - $bump_size / 2 < $die_ymax} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set bump_x   [expr {$bump_first + $i * $bump_pitch}]
    set bump_y   [expr {$bump_first + $j * $bump_pitch}]
    set left     [expr {$bump_x - $bump_size / 2}]
    set right    [expr {$bump_x + $bump_size / 2}]
    set bottom   [expr {$bump_y - $bump_size / 2}]
    set top      [expr {min($bump_y + $bump_size / 2, $die_ymax)}]
    incr bump_count
    foreach strap [dict get $m9_straps $net_name] {
      lassign $strap x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$x < $left || $x > $right} {
        continue
      }
      for {set y [expr {max($bottom, $y0) + $point_step / 2}]} \
          {$y < min($top, $y1)} {set y [expr {$y + $point_step}]} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
}

set bump_file [open $build_dir/bump_sources.toml w]
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $bump_file "sources.$net_name = \["
  puts $bump_file "  [join [dict get $sources $net_name] ",\n  "]"
  puts $bump_file "\]"
}
close $bump_file
puts [format "bumps: %d on the die, %d VDD and %d VSS source points" $bump_count \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
