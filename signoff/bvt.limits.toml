# ----------------------------------------------------------------------------
# bvt.limits.toml
# Sign-off limits of the bvt block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.040, 0.222]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.040, 0.225]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.040, 1.2]

# Estimator
[[timing.port]]
name      = "me_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Interpolator
[[timing.port]]
name      = "ip_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Memory fabric
[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Throughput and lookup latency
[[goal]]
figure = "bench_cycles_per_block"
max    = 2.0

[[goal]]
figure = "bench_lookups_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max    = 6

# Outline fixed at RTL freeze: 2330 x 1552 um, about 3:2, 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 3616160
