# ==============================================================================
# zydeco_psq_eco2.limits.toml  Zydeco-PSQ metal revision 2 sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                       # ceiling: twice the corrected estimate of 18,000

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
period_ns      = 11.111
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
min    = 90.0

# The outline that 52% utilization over the L gives for the frozen RTL's
# 2.94 mm2 of standard cells and SRAM, with a 370 um pad ring on each side
[[goal]]
figure = "die_area_um2"
max    = 10640000
