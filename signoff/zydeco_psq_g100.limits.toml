# ==============================================================================
# zydeco_psq_g100.limits.toml  Zydeco-PSQ grade 100 sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 37000                       # ceiling: twice the estimate of 18,500 (18,000 and per-half capture)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times the peak-load workload

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["vclk", "vclk_out", "rclk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.33]

# ------------------------------------------------------------------------------
# Board loads, every mode
# ------------------------------------------------------------------------------
[[timing.port]]
name    = ["vec_out*", "vec_clk_out", "stat_*"]
load_ff = 5000.0

[[timing.port]]
name    = ["host_tx*"]
load_ff = 10000.0

# ------------------------------------------------------------------------------
# Functional and memory BIST budgets
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["vec_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["stat_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.5]

[[timing.port]]
name     = ["ret_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 4.4]

[[timing.port]]
name     = ["host_rx*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["host_tx*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Scan shift budgets
# ------------------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_mvectors_per_s"
min    = 100.0

# The outline that 52% utilization over the L gives for about 3.03 mm2 of
# standard cells and SRAM (twelve macros, 2.46 mm2), with a 370 um pad ring
# on each side, and room for packing eight bank halves
[[goal]]
figure = "die_area_um2"
max    = 11000000
