# ============================================================================
# sgx_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/sgx_top.limits.toml"
design  = "designs/sgx_top.json"

[files]
synth = "build/sgx_top/synth.v"
def   = "build/sgx_top/final.def"
gds   = "build/sgx_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgx_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "sgx_tile"
lef  = "build/sgx_tile/views/sgx_tile.lef"
gds  = "build/sgx_tile/final.gds"
lib  = { slow = "build/sgx_tile/views/sgx_tile_slow.lib", fast = "build/sgx_tile/views/sgx_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
