# ============================================================================
# picture.tcl : PNG of a layout stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] cells.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A picture of part of a layout: with PICTURE_KEEP set, only the blocks and
# the cells and nets whose names match it stay, in this session alone.
if {[info exists ::env(PICTURE_KEEP)] && $::env(PICTURE_KEEP) ne ""} {
  set keep  $::env(PICTURE_KEEP)
  set block [ord::get_db_block]
  set cells [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] || [regexp $keep [$inst getName]] ? [continue] : $inst}
  }]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  set kept 0
  foreach net [$block getNets] {
    if {[regexp $keep [$net getName]]} {
      incr kept
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$kept == 0} {
    error "picture: no net matches $keep"
  }
  puts "picture: [llength [$block getInsts]] instances and $kept nets kept"
}

# 0.1 um a pixel, coarser on a die over 200 um wide, so that no picture is
# more than 2,000 pixels across
set block      [ord::get_db_block]
set die_width  [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {max(0.1, $die_width / 2000.0)}]

# supply nets hidden, so that cells and signal wires show
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
