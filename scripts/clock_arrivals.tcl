# ==============================================================================
# clock_arrivals.tcl : core_clk arrival at every register clock pin
# ==============================================================================

source flow/platform.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
read_platform_liberty $corner
read_db $::env(CLOCK_DB)
set_platform_rc
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Nominal, as make clock-report reads them
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# One line a pin: arrival in ps, pin, cell, clock net, cell origin in um.
# Falling-edge flops and lockup latches take their falling edge less half a
# period, as in make clock-report.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set out [open $::env(ARRIVALS_OUT) w]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
    set arrival [expr {[get_property $pin arrival_max_fall] - $half_period}]
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  puts $out [format "%.1f %s %s %s %.1f %.1f" $arrival [get_full_name $pin] $master \
    [get_full_name [get_nets -of_objects $pin]] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $out
