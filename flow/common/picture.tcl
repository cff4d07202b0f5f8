# ============================================================================
# picture.tcl : PNG of a layout stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] cells.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply nets hidden, so that cells and signal wires show
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
