# ----------------------------------------------------------------------------
# bvt_eco.limits.toml
# Sign-off limits of the bvt timing ECO revision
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
max_slew_ns = 0.8

# Functional clocks, 60 ps hold uncertainty
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.060, 0.222]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.060, 0.225]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.060, 1.2]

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

# Outline of the base revision
[[goal]]
figure = "die_area_um2"
max    = 3616160

# ECO extent: cells added or moved, in percent of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value  = "(cells_added + cells_moved) * 100.0 / placed_cells"
max    = 3.0
