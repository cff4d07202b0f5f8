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
# The M5 straps repeat every 2.7 um for each rail, as in the tile. At
# 10.8 um the spine's worst drop lay along the rails: the west activation
# stage's clock leaves stand in one column 3.5 um from the nearest VSS
# strap, and the rail from them to its stack held 2.8 mV of the 7.3 mV.
#
# M8 and M9 carry the bumps' current across the die. Sign-off's drop model
# takes each tile's current in at its centre, where it goes up the M7 pair
# astride the centre to the nearest M8 strap of its rail; in the layout
# every M7 pair over a tile shares it. M8 straps of 0.96 um, 0.52 um apart
# (the kit asks 0.50 um beside straps this wide), bring one of each rail
# within 1.5 um of every point of an M7 strap, where 1.6 um straps on a
# 5.2 um pitch left up to 2.6 um, and still give each rail 32% of the
# layer. M9 keeps 1.6 um straps, which need 1.0 um to their neighbours, on
# a 5.2 um pitch (31% a rail), under the bumps. Each layer keeps the share
# of at least 30% that the worst bump alignment calls for.

set strip_middle [expr {$strip_y + $strip_rows * $row_height / 2}]
set m6_pair      [expr {0.288 + 1.512 + 0.288}]
set m6_offset    [expr {fmod($strip_middle - $m6_pair / 2 - $core_margin_y, 10.8)}]

# Sign-off takes each tile's whole current in at the tile's centre column,
# one point on each of its M6 straps, and the grant logic sits there too.
# The M7 pitch is a twelfth of the tile pitch, so that every tile has a VDD
# and VSS pair of M7 straps at the kit's least spacing astride its centre.
set m7_width     0.544
set m7_spacing   0.072
set m7_pitch     [expr {$tile_pitch / 12}]
set tile_centre  [expr {$tile_x0 + $tile_width / 2}]
set m7_offset    [expr {fmod($tile_centre - ($m7_spacing + $m7_width) / 2 - $core_margin_x, $m7_pitch)}]

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 1.230 -pitch 2.700 -offset 0.675
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.512 -pitch 10.80 -offset $m6_offset
add_pdn_stripe -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -layer M8 -width 0.960 -spacing 0.520 -pitch 2.960 -offset 1.000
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
