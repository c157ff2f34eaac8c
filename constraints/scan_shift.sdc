# ==============================================================================
# scan_shift.sdc : scan shift on scan_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Hold test_mode at 1. The rate mux and both test clock muxes then pass
# scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en at 1. Every scan flop then takes SI and every clock gate is
# open through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# With SE at 1 a scan flop loads SI and never D, as the !SE conditions of the
# Liberty's own D checks state. Its unconditioned D check is turned off too, so
# that shift hold repair pads no path that ends only at D pins (trace ready).
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# Tie the functional clocks low because the tester stops them while it shifts.
# The rate mux flops on clk_a and clk_b hold their state and are in no chain.
set_case_analysis 0 [get_ports {clk_a clk_b trace_clk apb_clk}]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 100.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

source constraints/electrical.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_inputs  [get_ports {up_lane_* down_lane_* trace_up_ready trace_down_ready apb_addr* apb_sel apb_enable
                              apb_write apb_wdata* scan_in* core_rst_n trace_rst_n apb_rst_n}]
set shift_outputs [all_outputs]
set shift_clock   [at_mean_arrival scan_clk]

# The tester drives every input from scan_clk with 2.0 ns of the period outside
# the block. scan_in reaches the chain heads. The reset pins reach only the D
# pins of the first reset synchronizer flops, which shift does not select.
set_input_delay  {*}$shift_clock -max 2000.0 $shift_inputs
# Zero hold budget on the same inputs, scan_in and the reset pins included
set_input_delay  {*}$shift_clock -min 0.0    $shift_inputs
# The tester samples every output 2.0 ns before the next scan_clk edge, which
# times scan_out from the last flop of each chain.
set_output_delay {*}$shift_clock -max 2000.0 $shift_outputs
# Zero hold budget on the same outputs, scan_out included
set_output_delay {*}$shift_clock -min 0.0    $shift_outputs
