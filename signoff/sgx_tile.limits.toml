# Salvia-SGX tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # twice the tile's estimate of 28,000

[limits]
ir_drop_pct = 0.8                  # tile share of 2.4% at the virus power (3% at 1.25 times it)

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 10400                        # frozen 3:2 outline at 52% utilization: 124.4 x 83.4 um
