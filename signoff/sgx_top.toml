# ============================================================================
# sgx_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/sgx_top.limits.toml", "$bump_map"]
design  = "designs/sgx_top.json"

# The nominal bump map's feed points, written by scripts/bump_map.py from the
# final layout. The IR alignment runs give a moved map in its place.
[vars]
bump_map = "signoff/sgx_top.bumps.toml"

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
name   = "sgx_tile"
lef    = "build/sgx_tile/views/sgx_tile.lef"
gds    = "build/sgx_tile/final.gds"
lib    = { slow = "build/sgx_tile/views/sgx_tile_ss.lib", typical = "build/sgx_tile/views/sgx_tile_tt.lib", fast = "build/sgx_tile/views/sgx_tile_ff.lib" }
report = "build/signoff/sgx_tile/report.json"

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# The committed feed points must equal those taken from the final layout.
[[rebuilt]]
committed = "signoff/sgx_top.bumps.toml"
built     = "build/sgx_top/sgx_top.bumps.toml"

# ----------------------------------------------------------------------------
# Power virus
# ----------------------------------------------------------------------------
# Power and drop are measured over the workload's steady window, which the
# testbench prints, as at the tile: the whole run would also average in the
# resets and the table writes. The feed points come from the bump map.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The entry covers functional mode alone. Sign-off searches no crossing in
# shift mode, which only shifts the scan chains, so a shift entry would match
# nothing and fail.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each taken only by two-flop reset synchronizers"

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_front.request$*"]
reason = "request level from reg_clk into clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_core.done$*"]
reason = "done level from clk back into reg_clk, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_front.hold_write*", "u_regport.u_front.hold_addr*",
          "u_regport.u_front.hold_wdata*"]
reason = "held access, loaded as the request rises and taken in clk after its synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_core.done_rdata*"]
reason = "read data, loaded before the done level rises and taken in reg_clk after its synchronized level"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The tiles' models give their scan inputs a setup arc to clk, though in
# functional mode every tile scan flop holds its data input.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_tile[*].u_tile.scan_in"]
modes  = ["func"]
reason = "tile chain inputs carry nothing in functional mode, where scan_en is 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------------
# Bench runs of the counter clear and of shift mode
# ----------------------------------------------------------------------------
# The design's bench is held to twelve runs and may not reach inside the
# design, so the runs of the clear stand in benches of their own. Those of
# the register port use the top's bench. The edge-exact runs use a bench of
# the tile alone, which holds tbl_addr on one counter and so sees it on
# tbl_rdata after every edge. The run of shift mode, which shifts with
# nonzeros inside the block and then resets both domains, has a bench of
# its own.
[[extra_bench]]
top      = "sgx_tb"
files    = ["tb/sgx_model_pkg.sv",
            "tb/sgx_bench_pkg.sv",
            "tb/sgx_tb.sv"]
inc      = ["tb/sgx_clear_review.svh"]
plusargs = ["+test=clear_idle", "+test=clear_reset", "+test=clear_window", "+test=clear_procedure",
            "+test=clear_decode", "+test=clear_reset_phases"]

[[extra_bench]]
top      = "sgx_shift_tb"
files    = ["tb/sgx_model_pkg.sv",
            "tb/sgx_bench_pkg.sv",
            "tb/sgx_shift_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top      = "sgx_clear_tb"
files    = ["tb/sgx_model_pkg.sv", "tb/sgx_clear_tb.sv"]
plusargs = ["+test=clear_traffic", "+test=clear_saturated"]
