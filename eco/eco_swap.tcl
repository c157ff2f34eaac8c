# ==============================================================================
# eco_swap.tcl : hold repair of one mode by same-width cell swaps
# ==============================================================================

# A hold miss that no threshold swap can mend is mended here without a new
# cell: a buffer on the failing path takes the hold buffer of the same width
# (BUFx2, BUFx3 and BUFx4 to HB2xp67, HB3xp67 and HB4xp67, at the buffer's
# threshold), which has about twice its delay. No cell moves, so only the
# nets on the swapped cells' pins are routed again. The routing round of
# eco.tcl inserts cells instead; in run 23 it took 93 hold buffers for the
# lane inputs under its margin, its detailed route stopped on a pin without
# access (DRT-1231) and its second attempt stood at 11,893 violations after
# 16 minutes.

source flow/platform.tcl
source flow/route_access.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(ECO_MODE)
read_db $::env(ECO_IN).odb
set_thread_count 8
set_platform_rc
# The SPEF comes before the SDC, so that the port budgets take their reference
# register from the extracted clock arrivals (see eco.tcl).
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_IN).spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "scan_shift"} {
  hold_shift_on_scan_flops
} else {
  unset_case_analysis [get_ports scan_en]
}
set block [ord::get_db_block]
set db    [ord::get_db]
set hold_margin  $::env(SWAP_ECO_HOLD_MARGIN_PS)
set setup_margin $::env(SWAP_ECO_SETUP_MARGIN_PS)
set prefix $build/reports/eco_swap_$mode
set log [open $prefix.txt w]

proc say {text} {
  global log
  puts "eco_swap: $text"
  puts $log $text
}

proc write_result {} {
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_db  $::env(ECO_OUT).odb
  write_def $::env(ECO_OUT).def
  write_verilog -remove_cells $fillers $::env(ECO_OUT).v
}

# The hold buffer of the same width as a buffer, at its threshold, or "".
proc hold_twin {name} {
  if {![regexp {^BUFx([234])_ASAP7_75t_(L|R)$} $name -> drive vt]} {
    return ""
  }
  set twin HB${drive}xp67_ASAP7_75t_$vt
  set old [$::db findMaster $name]
  set new [$::db findMaster $twin]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  return $twin
}

proc cell_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc end_name {path_end} {
  return [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
}

# Cells on a path from the endpoint back, as sta instances
proc cells_on {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cells [linsert $cells 0 [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

report_worst_slack -max -digits 1 >  $prefix.before.txt
report_worst_slack -min -digits 1 >> $prefix.before.txt

# The incremental global route starts before the swaps, so that it sees
# which nets they touch.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The worst hold path is taken again and again. Its buffer nearest the
# endpoint that has a twin takes it, unless that breaks setup on the cell
# (under the setup margin and worse than before); an endpoint with no such
# buffer left is passed over.
set swapped {}
set passed [dict create]
for {set round 0} {$round < $::env(SWAP_ECO_MAX_SWAPS)} {incr round} {
  set path_end ""
  foreach candidate [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $passed [end_name $candidate]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    break
  }
  set slack [get_property $path_end slack]
  if {$slack >= $hold_margin} {
    break
  }
  set end [end_name $path_end]
  set done 0
  foreach inst [cells_on $path_end] {
    set odb_inst [sta::sta_to_db_inst $inst]
    set old [get_property $inst ref_name]
    set new [hold_twin $old]
    if {$new eq "" || [$odb_inst isDoNotTouch]} {
      continue
    }
    set setup_before [cell_slack $inst max]
    $odb_inst swapMaster [$db findMaster $new]
    set setup_after [cell_slack $inst max]
    if {$setup_after < $setup_margin && $setup_after < $setup_before} {
      $odb_inst swapMaster [$db findMaster $old]
      say [format "%s: %s to %s undone, setup slack %.1f ps" [get_full_name $inst] $old $new $setup_after]
      continue
    }
    lappend swapped $odb_inst
    say [format "%s: %s to %s on a path at %.1f ps to %s" [get_full_name $inst] $old $new $slack $end]
    set done 1
    break
  }
  if {!$done} {
    say [format "no buffer with a hold twin left on the worst path to %s (%.1f ps); next endpoint" $end $slack]
    dict set passed $end 1
  }
}
foreach kind {max min} {
  set path_end [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  say [format "%s worst slack after the swaps: %.1f ps" $kind [get_property $path_end slack]]
}
say "$mode: [llength $swapped] swaps"

# ------------------------------------------------------------------------------
# Nets routed again
# ------------------------------------------------------------------------------

# Each net on a given pin loses its wire and is joined again at that pin, so
# that the incremental global route takes it as changed.
proc reroute {iterms} {
  foreach iterm $iterms {
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $iterm disconnect
    $iterm connect $net
  }
}
set iterms {}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
}
reroute $iterms
say "[llength $iterms] nets routed again"
global_route -end_incremental

# A pin without an access point stops the router (DRT-1231). In run 23 it was
# the SI pin of a register that no swap touched, as in the routing round
# before. Each such pin's cell has its signal nets routed again, with the
# swapped cells' nets, twice at most.
if {[llength $swapped]} {
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $prefix.drc.rpt -droute_end_iter 64 -verbose 1} message]
    set router_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr attempt
    set blocked [pins_without_access $router_log]
    say "detailed route stopped: $message, [llength $blocked] pins of cells without access"
    if {$attempt > 2 || ![llength $blocked]} {
      error "eco_swap: detailed route failed in $mode after $attempt attempts"
    }
    global_route -start_incremental
    reroute [concat $iterms $blocked]
    global_route -end_incremental
  }
  if {![file exists $prefix.drc.rpt]} {
    close [open $prefix.drc.rpt w]
  }
  set report [open $prefix.drc.rpt]
  set left [regexp -all {violation type:} [read $report]]
  close $report
  if {$left > 0} {
    error "eco_swap: $left router violations left in $mode (see $prefix.drc.rpt)"
  }
}
check_placement -verbose
write_result
