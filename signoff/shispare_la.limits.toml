# ==============================================================================
# shispare_la.limits.toml : specification limits of the analyzer slice
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                  # ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2.0              # per rail

[routing]
top_layer = "M7"               # signal routing M1 to M7

[power.macro_mw]
fakeram_256x128    = 4.0
fakeram7_128x64    = 1.5
fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 0.8889          # crossing bound: one core_clk period in mode A

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_a", "core_clk"]
modes          = ["mode_a"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_b"]
modes          = ["mode_a"]
period_ns      = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["clk_b", "core_clk"]
modes          = ["mode_b"]
period_ns      = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["clk_a"]
modes          = ["mode_b"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["trace_clk"]
modes          = ["mode_a", "mode_b"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["mode_a", "mode_b"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# West lanes on core_clk, 40% of the period
[[timing.port]]
name     = ["up_lane_*", "down_lane_*"]
modes    = ["mode_a"]
input_ns = [0.0, 0.356]

[[timing.port]]
name     = ["up_lane_*", "down_lane_*"]
modes    = ["mode_b"]
input_ns = [0.0, 0.533]

# East trace ports on trace_clk
[[timing.port]]
name      = ["trace_*"]
modes     = ["mode_a", "mode_b"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# South APB3 on apb_clk
[[timing.port]]
name      = ["apb_*"]
modes     = ["mode_a", "mode_b"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift on scan_clk
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained workload: one flit every 8 core cycles per direction
[[goal]]
figure = "bench_cycles_per_flit"
max    = 8.0

# Outline fixed at RTL freeze: die 271.30 x 171.18 um, 1.6:1, 54% of the core
# less the keep-out from the frozen netlist after scan replacement
[[goal]]
figure = "die_area_um2"
max    = 46441.0
