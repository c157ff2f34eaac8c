# ==============================================================================
# rate_mux_sweep.tcl : core_clk distortion at the rate mux for other cells
# ==============================================================================
#
# Reads the final database with its extraction at one corner, the way the
# mode-switch bench's SDF is written (BUFx2_ASAP7_75t_R driving each input,
# no mode SDC), and prints the distortion at u_rate_mux.u_join/Y: the arrival
# of its rising edge after a rising clk_a less that of its falling edge after
# a falling clk_a. The high phase of core_clk in mode A is half a clk_a period
# less this figure and the low phase half a period plus it. SS takes the late
# arrivals and FF the early ones, as the bench does.
#
# The clk_a port buffer, u_gate_a, u_join and the first trunk buffer are then
# swapped in the session (replace_cell, nothing is written) through every
# combination of the cells listed in PORT_CELLS, NAND_CELLS and TRUNK_CELLS,
# and each gives one line: "combo PORT GATE JOIN TRUNK d DIST RISE FALL" (ps).
#
# Environment: CORNER (SS or FF), SWEEP_DB, SWEEP_SPEF, PORT_CELLS, NAND_CELLS,
# TRUNK_CELLS, and those of flow/platform.tcl.

source flow/platform.tcl
set corner $::env(CORNER)
read_platform_liberty $corner
read_db $::env(SWEEP_DB)
read_spef $::env(SWEEP_SPEF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set_input_delay 0 [get_ports clk_a]
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Arrival at the join output for one clk_a edge, from the path report
proc join_arrival {edge} {
  global side
  sta::redirect_string_begin
  report_checks -unconstrained -from [get_ports clk_a] -${edge}_through [get_pins u_rate_mux.u_join/Y] \
    -path_delay $side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {\s(\S+)\s+[\^v] u_rate_mux\.u_join/Y } $text -> arrival]} {
    puts $text
    error "no $edge arrival at u_rate_mux.u_join/Y"
  }
  return $arrival
}

proc distortion {} {
  set rise [join_arrival rise]
  set fall [join_arrival fall]
  return [format "%.3f %.3f %.3f" [expr {$rise - $fall}] $rise $fall]
}

# The single input buffer on the clk_a port net and the single load of the join
proc only {objects what} {
  if {[llength $objects] != 1} {
    error "expected one $what, found [llength $objects]"
  }
  return [get_full_name [get_cells -of_objects [lindex $objects 0]]]
}
set port_buffer [only [get_pins -of_objects [get_nets clk_a] -filter "direction == input"] "clk_a port buffer"]
set trunk [only [get_pins -of_objects [get_nets -of_objects [get_pins u_rate_mux.u_join/Y]] -filter "direction == input"] \
  "load of u_join"]
set cells [list $port_buffer u_rate_mux.u_gate_a u_rate_mux.u_join $trunk]
puts "cells [join [lmap cell $cells {format %s=%s $cell [get_property [get_cells $cell] ref_name]}]]"
puts "as built d [distortion]"
foreach cell $cells {
  catch {unset_dont_touch $cell}
}

foreach port_cell $::env(PORT_CELLS) {
  replace_cell $port_buffer $port_cell
  foreach gate_cell $::env(NAND_CELLS) {
    replace_cell u_rate_mux.u_gate_a $gate_cell
    foreach join_cell $::env(NAND_CELLS) {
      replace_cell u_rate_mux.u_join $join_cell
      foreach trunk_cell $::env(TRUNK_CELLS) {
        replace_cell $trunk $trunk_cell
        puts "combo $port_cell $gate_cell $join_cell $trunk_cell d [distortion]"
      }
    }
  }
}
