# ==============================================================================
# functional.sdc : clocks, crossings and ports of modes A and B
# ==============================================================================

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Hold test_mode at 0, which is its only value in this mode. The rate mux then
# passes the PLL branches and the trace and APB test clock muxes pass their
# functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0. Every scan flop then takes D and every clock gate follows
# its own enable.
set_case_analysis 0 [get_ports scan_en]

# Tie scan_clk and scan_in low because the tester leaves them idle outside
# shift. This removes the scan branch of the rate mux, the scan inputs of both
# test clock muxes and the paths from scan_in to the chain heads.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# ------------------------------------------------------------------------------
# PLL clocks and the rate mux
# ------------------------------------------------------------------------------

create_clock -name clk_a -period 888.9  [get_ports clk_a]
create_clock -name clk_b -period 1333.3 [get_ports clk_b]

set rate_mux_output u_rate_mux.u_join/Y
set branch_gate(clk_a) u_rate_mux.u_gate_a
set branch_gate(clk_b) u_rate_mux.u_gate_b

# Core clock at the NAND3 join, following the selected PLL clock
create_generated_clock -name core_clk -combinational \
  -source [get_ports $core_source] -master_clock [get_clocks $core_source] \
  [get_pins $rate_mux_output]

# Stop the unselected PLL clock at the output of its NAND3 branch gate. Its
# enable keeps the gating check on that gate, and the clock never reaches the
# join or the core_clk tree.
set_sense -type clock -stop_propagation -clocks [get_clocks $stopped_source] \
  [get_pins $branch_gate($stopped_source)/Y]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk_a]
set_clock_uncertainty -setup 40.0 [get_clocks clk_b]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_a clk_b core_clk}]

# ------------------------------------------------------------------------------
# Trace clock
# ------------------------------------------------------------------------------

create_clock -name trace_clk -period 1000.0 [get_ports trace_clk]
set_clock_uncertainty -setup 30.0 [get_clocks trace_clk]
set_clock_uncertainty -hold  8.0  [get_clocks trace_clk]

# ------------------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------------------

create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
set_clock_uncertainty -setup 100.0 [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0   [get_clocks apb_clk]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

source constraints/electrical.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing is bounded to one clk_a period without clock latency, which
# keeps the bits of a Gray pointer or a held bus within one cycle of the
# receiving clock. The receiving flops sample at any phase of an unrelated
# clock, and none of the crossings has a hold check.

# Gray write pointers of both trace FIFOs into their trace_clk synchronizers,
# and scan chain links into trace_clk flops, which are idle outside shift
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks trace_clk]
# No hold check on the write pointers and chain links into trace_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks trace_clk]

# Gray read pointers of both trace FIFOs back into their core_clk synchronizers
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks trace_clk] -to [get_clocks core_clk]
# No hold check on the read pointers into core_clk
set_false_path -hold -from [get_clocks trace_clk] -to [get_clocks core_clk]

# Bridge request into its synchronizer, and the address, write flag and write
# data that the request qualifies, which must settle before it is seen
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check on the bridge request and operands into core_clk
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bridge acknowledge into its synchronizer, the read data and error that it
# qualifies into apb_rdata and apb_slverr, the event Gray counters into
# their synchronizers, and scan chain links into apb_clk flops
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check on the acknowledge, read data, Gray counters and chain links
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RATE select and the power-on term into their synchronizers in each PLL branch
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks {clk_a clk_b}]
# No hold check on the rate select or the power-on term into either branch
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {clk_a clk_b}]

# Branch A enable into its synchronizer in branch B
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
# No hold check on the branch A enable into branch B
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]

# Branch B enable into its synchronizer in branch A
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# No hold check on the branch B enable into branch A
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

# Both branch enables into the RATE_STATUS synchronizer on apb_clk
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks apb_clk]
# No hold check on the branch enables into RATE_STATUS
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks apb_clk]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n trace_rst_n apb_rst_n}]

# The reset pins are asynchronous and reach only the first flop of the seven
# reset synchronizers in core_clk, trace_clk and apb_clk. A zero input delay
# on core_clk gives them a start point.
set_input_delay 0.0 -clock core_clk $reset_ports

# Reset pins to the synchronizers of every domain, core_clk included, bounded
# to one clk_a period. A late pin only moves the synchronized reset by a cycle.
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports

# No hold check from the reset pins, which each synchronizer samples at any phase
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set lane_inputs [get_ports {up_lane_* down_lane_*}]
set lane_clock  [at_mean_arrival core_clk]
set_input_delay {*}$lane_clock -max $lane_input_delay $lane_inputs
set_input_delay {*}$lane_clock -min 0.0               $lane_inputs

set trace_inputs  [get_ports {trace_up_ready trace_down_ready}]
set trace_outputs [get_ports {trace_up_data* trace_up_valid trace_down_data* trace_down_valid}]
set trace_clock   [at_mean_arrival trace_clk]
set_input_delay  {*}$trace_clock -max 500.0 $trace_inputs
set_input_delay  {*}$trace_clock -min 0.0   $trace_inputs
set_output_delay {*}$trace_clock -max 500.0 $trace_outputs
set_output_delay {*}$trace_clock -min 0.0   $trace_outputs

set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set apb_clock   [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_clock -max 4500.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0    $apb_inputs
set_output_delay {*}$apb_clock -max 4500.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0    $apb_outputs

set scan_outputs [get_ports {scan_out[*]}]

# Outside shift, scan_out shows the last flop of each chain. The zero output
# delay on core_clk only gives the timer an end point.
set_output_delay 0.0 -clock core_clk $scan_outputs

# Nothing samples scan_out outside shift, so the paths from the chain ends to
# scan_out are not timed against a functional clock.
set_false_path -to $scan_outputs
