# ==============================================================================
# global_route.tcl : global routing, congestion, and repair of one mode
# ==============================================================================

# One session per mode, each on the database of the one before (ROUTE_IN,
# ROUTE_OUT, MODE). Every session routes globally, so that the repair reads
# routed wire estimates in its own mode; only the first one, mode_a, repairs
# setup and the design rules, and every mode repairs hold. The last session
# writes the guides for detailed routing.

source flow/platform.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(MODE)
read_db $::env(ROUTE_IN)
set_thread_count 8
set_platform_rc
set_dont_use [get_lib_cells $::env(DONT_USE)]
allow_hold_cells
source flow/repair_sdc.tcl
read_repair_sdc $mode

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals on M2 to M7. Clock nets stay on M4 and above, where the tree was
# estimated. M1 carries pins and rails alone.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(SIGNAL_TOP_LAYER) $::env(GRT_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set prefix $build/reports/global_route_$mode
global_route -congestion_iterations 50 -congestion_report_file $prefix.congestion.rpt -verbose

estimate_parasitics -global_routing

# The SDC once more, so that the port budgets' reference register is picked
# on the routed estimates.
read_repair_sdc $mode
report_worst_slack -max -digits 1 >  $prefix.slack.txt
report_worst_slack -min -digits 1 >> $prefix.slack.txt
report_tns -digits 1              >> $prefix.slack.txt

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

# The hold margin here is wider than after the tree: run 07 read hold 10 ps
# worse at sign-off than at global route in mode_a, and its shift mode had
# no hold repair on routed estimates at all. Only the nets that the repair
# touched are routed again.
global_route -start_incremental
if {$mode eq "mode_a"} {
  # The test clock mux inputs (scan_clk, test_mode and the select inverter's
  # output) are constant in the functional modes, and the design rule repair
  # leaves a constant net alone; their slew is judged all the same.
  unset_case_analysis [get_ports {test_mode scan_clk}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_clk}]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)

# Hold buffers can leave slow edges behind them: run 08 read 39 pins over the
# 320 ps slew limit at SS at sign-off, up to 355 ps. The design rules are
# repaired again with a margin, and hold once more after that.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental -congestion_report_file $prefix.congestion_repair.rpt
global_connect
if {[info exists ::env(GUIDES_OUT)]} {
  write_guides $::env(GUIDES_OUT)
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $prefix.slack.txt
report_worst_slack -min -digits 1 >> $prefix.slack.txt
report_tns -digits 1              >> $prefix.slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
report_design_area

check_placement -verbose
write_db $::env(ROUTE_OUT)
