# ============================================================================
# layout_sgx_top.tcl : laypnr settings of the top's layout stages
# ============================================================================
# Sourced by each layout stage of the top once its database is open.

# Cures against crosstalk stay off. With them the repairs put some 20,900
# buffers on nets into the tiles and over them, for noise that no limit of
# the top asks about, and the spine overflowed.
set_signoff_parts -noise_cures 0
