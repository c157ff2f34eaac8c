# ==============================================================================
# post_cts.tcl : setup and hold repair of one mode after the tree
# ==============================================================================

source flow/platform.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(MODE)
read_db $::env(REPAIR_IN)
set_thread_count 8
set_platform_rc
set_dont_use [get_lib_cells $::env(DONT_USE)]
allow_hold_cells

# Port budgets count from the propagated register arrival from here on, and
# from a reference register picked with the estimates in place.
source flow/repair_sdc.tcl
read_repair_sdc $mode
estimate_parasitics -placement
read_repair_sdc $mode

# ------------------------------------------------------------------------------
# Trace tree in the shift mode
# ------------------------------------------------------------------------------

# In scan_shift every tree hangs on scan_clk, and port delays count from the
# mean register arrival, which the long core_clk tree sets. The trace tree
# arrived about 150 ps earlier at FF in run 08, so the trace data outputs
# needed hold delay that then broke their mode_a output setup (-112 ps at
# SS). A chain of buffers on the trace mux's scan_clk input, which only the
# shift mode uses, brings the trace registers' mean arrival at FF to the
# mean of all registers.
proc tree_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc mean_fast_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

if {$mode eq "scan_shift"} {
  set block [ord::get_db_block]
  set select [$block findInst u_trace_clock_mux.u_select]
  set trace_names [dict create]
  foreach name [tree_sinks [[$select findITerm Y] getNet]] {
    dict set trace_names $name 1
  }
  set trace_pins {}
  set all_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend all_pins $pin
    if {[dict exists $trace_names "[$inst getName]/CLK"]} {
      lappend trace_pins $pin
    }
  }
  if {[llength $trace_pins] != [dict size $trace_names]} {
    error "post_cts: [dict size $trace_names] trace tree sinks, [llength $trace_pins] found in timing"
  }
  set master [[ord::get_db] findMaster $::env(SCAN_BALANCE_CELL)]
  set scan_pin [$select findITerm B1]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [mean_fast_arrival $trace_pins] trace_mean trace_count
    lassign [mean_fast_arrival $all_pins] all_mean all_count
    set gap [expr {$all_mean - $trace_mean}]
    puts [format "post_cts: scan_shift FF mean arrival %.1f ps over %d registers, trace tree %.1f ps over %d, %d buffers" \
      $all_mean $all_count $trace_mean $trace_count $added]
    if {$gap < $::env(SCAN_BALANCE_TOLERANCE_PS)} {
      break
    }
    # One buffer first, to measure its step, then as many as the gap needs.
    set step_count [expr {$added == 0 ? 1 : max(1, int(floor($gap / $step)))}]
    for {set index 0} {$index < $step_count} {incr index} {
      set net [$scan_pin getNet]
      set buffer [odb::dbInst_create $block $master scan_balance_$added]
      set output [odb::dbNet_create $block scan_balance_net_$added]
      lassign [$select getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $select setDoNotTouch 0
      $scan_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $scan_pin connect $output
      $select setDoNotTouch 1
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
    if {$added == 1} {
      set step [expr {$gap - ($all_mean - [lindex [mean_fast_arrival $trace_pins] 0])}]
      if {$step <= 0.5} {
        error "post_cts: a balance buffer moved the trace tree by $step ps"
      }
    }
  }
}

set prefix $build/reports/post_cts_$mode
report_worst_slack -max -digits 1 >  $prefix.before.txt
report_worst_slack -min -digits 1 >> $prefix.before.txt
report_tns -digits 1              >> $prefix.before.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup at SS and hold at SS and FF in one session. The shift mode runs on a
# 5 ns scan_clk and gets hold repair alone.
if {$mode ne "scan_shift"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
write_db $::env(REPAIR_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 >  $prefix.after.txt
report_worst_slack -min -digits 1 >> $prefix.after.txt
report_tns -digits 1              >> $prefix.after.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
report_design_area
