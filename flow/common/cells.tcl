# ============================================================================
# cells.tcl : ASAP7 files, cell names and routing layers
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high_cell  TIEHIx1_ASAP7_75t_L
set tie_low_cell   TIELOx1_ASAP7_75t_L
set port_driver    BUFx4_ASAP7_75t_L
set clock_buffers  [list BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L]
set clock_root     BUFx24_ASAP7_75t_L
set fill_cells     {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Plain flops and their scan twins. SDFH has QN only, as DFFHQN does, so a
# swap keeps the polarity of every output.
set scan_twins     [dict create \
                     DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L \
                     DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L \
                     DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L \
                     DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
                     DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL \
                     DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL]

# Flops without a scan twin and clock gates (instantiated only) stay out of
# synthesis and repair; scan flops come only by the swap, and repair may
# then size them.
set layout_dont_use [list DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*]
set synth_dont_use  [concat $layout_dont_use SDF*]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 holds the cells' pins; signal routing starts on M2. Each level names
# its own top layer.
set signal_layer_lowest M2

# ----------------------------------------------------------------------------
# Liberty by corner and threshold
# ----------------------------------------------------------------------------
# Corner ss is 0.63 V at 100 C and ff is 0.77 V at 0 C. Both thresholds are
# read in each; the share of SLVT is held by synthesis.
proc platform_liberty {corner vt} {
  global platform_dir
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set pattern  asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2*.lib*
    lappend files {*}[lsort [glob $platform_dir/lib/NLDM/$pattern]]
  }
  return $files
}
