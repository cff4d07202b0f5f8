# ============================================================================
# floorplan.tcl : tile outline, pins, taps, power grid and scan flops
# ============================================================================

source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_platform_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_flow_constraints
set_platform_rc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count  [swap_scan_flops $scan_enable]
puts "scan flops: $scan_count"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A 3:2 core at 52% of the cells' area, scan flops included; rows of 0.27 um
# and a width on the 0.432 um step that suits sites, M3 and M5 tracks.
set utilization 0.52
set aspect      1.5
set row_height  0.270
set width_step  0.432
set margin_x    0.432
set margin_y    0.540

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area   [expr {$cell_area / double($dbu) / $dbu}]
set core_area   [expr {$cell_area / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$width_step * round($aspect * $core_height / $width_step)}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                   [expr {$margin_y + $core_height}]]
make_platform_tracks

# ----------------------------------------------------------------------------
# PE pins (north)
# ----------------------------------------------------------------------------
# Port p's 60 pins lie in the sixteenth of the edge above port p: the
# destination link, then the return link.
set lanes 16
set slice [expr {$die_width / $lanes}]

for {set p 0} {$p < $lanes} {incr p} {
  set names {}
  foreach bus {pe_dst_valid pe_dst_value pe_dst_coord pe_dst_ready \
               pe_ret_valid pe_ret_psum pe_ret_coord pe_ret_ready} {
    set bits [expr {[bus_width $bus] / $lanes}]
    lappend names {*}[bus_bits $bus [expr {$p * $bits}] [expr {($p + 1) * $bits - 1}]]
  }
  place_pin_row $names [expr {($p + 0.5) * $slice}] north
}

# ----------------------------------------------------------------------------
# Broadcast pins (south)
# ----------------------------------------------------------------------------
# Lane i enters below lane i of the beat buffer and route setup.
for {set i 0} {$i < $lanes} {incr i} {
  set names {}
  foreach bus {bcast_valid bcast_value bcast_coord} {
    set bits [expr {[bus_width $bus] / $lanes}]
    lappend names {*}[bus_bits $bus [expr {$i * $bits}] [expr {($i + 1) * $bits - 1}]]
  }
  place_pin_row $names [expr {($i + 0.5) * $slice}] south
}

# ----------------------------------------------------------------------------
# Centre pins (south)
# ----------------------------------------------------------------------------
# The result stream with clk at the centre, between lanes 7 and 8, and clk
# on M5; the table bus and the broadcast credit one sixteenth to the west
# and reset and scan one to the east, each in the gap between two lane
# groups.
set centre [expr {$die_width / 2}]

set result [concat res_valid [bus_bits res_psum 0 15] clk \
                   [bus_bits res_coord 0 15] res_ready]
place_pin_row $result $centre south 1

set table [concat tbl_we [bus_bits tbl_addr 0 4] [bus_bits tbl_wdata 0 15] \
                  [bus_bits tbl_rdata 0 15] bcast_retire]
place_pin_row $table [expr {$centre - $slice}] south

set test [concat rst_n scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
place_pin_row $test [expr {$centre + $slice}] south

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 straps over them and M6 straps across,
# which are the tile's supply pins; the top joins them from M7. The pitches
# hold the tile's static drop near 0.4% at an estimated 30 mW (a vectorless
# estimate with input activity 0.5), half its share of 0.8%: with M5 at
# 5.4 um and M6 at 10.8 um the drop was about 1.3%, most of it along the
# rails between M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# The VDD and VSS straps on M5 stand in pairs, 0.072 um apart, so that a
# clock cell placed across a pair meets the stacks of both rails. At 0.216 um
# a strap takes 6, 4 and 3 cuts in its V2, V3 and V4 arrays, where 0.120 um
# took 3, 2 and 2. The last VDD strap keeps its east edge, which sets the
# east end of the M6 pins.
add_pdn_stripe -layer M5 -width 0.216 -pitch 2.700 -offset 1.689 -spacing 0.072
add_pdn_stripe -layer M6 -width 0.288 -pitch 8.100 -offset 2.025

add_pdn_connect -layers {M1 M2}
# The wide via rule puts one bar cut in V4, which the drop analysis counts
# as a single cut, so the stacks take arrays of plain cuts.
add_pdn_connect -layers {M2 M5} -dont_use_vias {M5_M4widePWR.*}
add_pdn_connect -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan
