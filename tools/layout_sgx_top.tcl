# ============================================================================
# layout_sgx_top.tcl : laypnr settings of the top's layout stages
# ============================================================================
# Sourced by each layout stage of the top once its database is open.

# Cures against crosstalk stay off. With them the repairs put some 20,900
# buffers on nets into the tiles and over them, for noise that no limit of
# the top asks about, and the spine overflowed.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss its margin. By default it also
# keeps slack in hand at ends that meet the margin narrowly, which put some
# 3,500 delay cells on PE paths that met hold by 5 to 15 ps.
set hold_repair_options -hold_missed_only
