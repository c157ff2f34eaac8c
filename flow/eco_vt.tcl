# ==============================================================================
# eco_vt.tcl : threshold swaps of one mode on the routed database
# ==============================================================================

# The kit's threshold variants of a cell differ only in their implant layers:
# size, pins and obstructions are the same, so a swap leaves every wire in
# place and needs no routing. A round takes the worst path of its mode again
# and again and swaps one cell on it: for setup, the stage with the largest
# delay takes the next faster threshold (R, L, SL); for hold, the stage with
# the largest delay takes the next slower one. A swap that breaks the other
# check of the mode on that cell is undone. The cells that the platform bars
# stay barred, save the hold cells' LVT and RVT.

source flow/platform.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(ECO_MODE)
read_db $::env(ECO_IN).odb
set_platform_rc
# The SPEF comes before the SDC, so that the port budgets take their reference
# register from the extracted clock arrivals (eco.tcl gives the run).
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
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
# Slacks and margins in ps, the units of the SDC
set setup_margin $::env(VT_ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(VT_ECO_HOLD_MARGIN_PS)
set prefix $build/reports/eco_vt_$mode
set log [open $prefix.txt w]

proc say {text} {
  global log
  puts "eco_vt: $text"
  puts $log $text
}

proc barred {master_name} {
  if {[string match {HB*xp67_ASAP7_75t_[LR]} $master_name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The next threshold of a master towards faster (+1) or slower (-1) cells
proc next_master {name step} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next $stem[lindex $order $index]
  if {[barred $next] || [$::db findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

# The worst path whose endpoint is not in skip, among the worst path of each
# of the 100 worst endpoints.
proc worst_path {kind {skip {}}} {
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $skip [end_name $path_end]]} {
      return $path_end
    }
  }
  return ""
}

# Stages of a path, largest delay first: {instance delay}
proc stages_of {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend stages [list [get_cells -of_objects $pin] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc end_name {path_end} {
  return [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
}

proc swap_to {inst master_name} {
  set odb_inst [sta::sta_to_db_inst $inst]
  $odb_inst swapMaster [$::db findMaster $master_name]
}

# Each swap leaves its direction on the instance (eco_vt_step: 1 towards
# SLVT for setup, -1 towards RVT for hold), and the database keeps it. A
# later round, which sees only its own mode, does not turn a cell back: in
# run 12 the scan_shift round took the delay cell on trace_down_ready back
# from LVT to RVT, which the mode_a round had swapped for setup, and left
# mode_a setup at -22.6 ps in sign-off.
proc swapped_step {inst} {
  set property [odb::dbIntProperty_find [sta::sta_to_db_inst $inst] eco_vt_step]
  return [expr {$property eq "NULL" ? 0 : [$property getValue]}]
}

proc mark_step {inst step} {
  set odb_inst [sta::sta_to_db_inst $inst]
  set property [odb::dbIntProperty_find $odb_inst eco_vt_step]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $odb_inst eco_vt_step $step
  } else {
    $property setValue $step
  }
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

set checks [expr {$mode eq "scan_shift" ? {min} : {max min}}]
set swaps 0
set tried [dict create]
foreach kind $checks {
  set margin [expr {$kind eq "max" ? $setup_margin : $hold_margin}]
  set other  [expr {$kind eq "max" ? "min" : "max"}]
  set step   [expr {$kind eq "max" ? 1 : -1}]
  # An endpoint whose worst path has no swap left is passed over, and the
  # round goes on with the next worst endpoint.
  set exhausted [dict create]
  for {set round 0} {$round < $::env(VT_ECO_MAX_SWAPS)} {incr round} {
    set path_end [worst_path $kind $exhausted]
    if {$path_end eq ""} {
      break
    }
    set slack [get_property $path_end slack]
    if {$slack >= $margin} {
      break
    }
    # The path objects go stale once a cell is swapped.
    set end [end_name $path_end]
    set stages [stages_of $path_end]
    set done 0
    foreach stage $stages {
      set inst [lindex $stage 0]
      set name [get_full_name $inst]
      if {[dict exists $tried $kind,$name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        continue
      }
      if {[swapped_step $inst] == -$step} {
        continue
      }
      set old [get_property $inst ref_name]
      set new [next_master $old $step]
      if {$new eq ""} {
        continue
      }
      set other_before [cell_slack $inst $other]
      swap_to $inst $new
      set other_after [cell_slack $inst $other]
      set other_margin [expr {$other eq "max" ? $setup_margin : $hold_margin}]
      if {$other_after < $other_margin && $other_after < $other_before} {
        swap_to $inst $old
        dict set tried $kind,$name 1
        say [format "%s %s: %s to %s undone, %s slack %.1f ps" $kind $name $old $new $other $other_after]
        continue
      }
      mark_step $inst $step
      say [format "%s %s: %s to %s on a path at %.1f ps to %s" $kind $name $old $new $slack $end]
      incr swaps
      set done 1
      break
    }
    if {!$done} {
      say [format "%s: no swap left on the worst path to %s (%.1f ps); next endpoint" $kind $end $slack]
      dict set exhausted $end 1
    }
  }
  set path_end [worst_path $kind]
  if {$path_end ne ""} {
    say [format "%s worst slack after the round: %.1f ps" $kind [get_property $path_end slack]]
  }
}
say "$mode: $swaps threshold swaps"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# After the timing rounds, a pin whose slew reads over VT_ECO_SLEW_PS at
# either corner has the driver of its net swapped to the next faster
# threshold, pass after pass, until no pin is over or no driver has a faster
# threshold left. The target stands
# below the libraries' 320 ps so that sign-off, which reads the same
# parasitics, finds none over. In run 19 four pins read 322.6 to 329.4 ps at
# SS, on two nets of 66.6 and 83.3 um that an SDFHx1 LVT capture flop drives;
# the SLVT flop reads 286.0 and 281.6 ps there. The scan flops that the
# platform bars from repair (SDF*) keep their family and change threshold
# only. A swap that takes the cell's hold slack under the hold margin is
# kept and said, since a slew over the limit fails sign-off too. The
# target is set for this session alone: the database keeps no SDC.
proc slew_violators {target} {
  set_max_transition $target [current_design]
  set file [file join $::build reports eco_vt_slew.rpt]
  report_check_types -max_slew -violators -digits 1 > $file
  set report [open $file]
  set text [read $report]
  close $report
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_vt: slew line not read: $line"
    }
  }
  return $pins
}

proc faster_any {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + 1}]
  if {$index > 2} {
    return ""
  }
  set next $stem[lindex {R L SL} $index]
  if {([barred $next] && ![barred $name]) || [$::db findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

set slew_target $::env(VT_ECO_SLEW_PS)
set slew_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set over [slew_violators $slew_target]
  say [format "slew pass %d: %d pins over %.1f ps" $pass [llength $over] $slew_target]
  if {![llength $over]} {
    break
  }
  set drivers [dict create]
  foreach item $over {
    lassign $item pin_name slew
    if {[string first / $pin_name] < 0} {
      say "slew $pin_name ($slew ps): a port, left to the integration's load"
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[get_property $pin direction] eq "output"} {
      set driver_pin $pin
    } else {
      set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver_pin] != 1} {
      say "slew $pin_name ($slew ps): no single driving cell pin"
      continue
    }
    set cell [get_cells -of_objects $driver_pin]
    dict set drivers [get_full_name $cell] [list $cell "$pin_name $slew"]
  }
  set made 0
  dict for {name entry} $drivers {
    lassign $entry inst what
    set old [get_property $inst ref_name]
    set new [faster_any $old]
    if {$new eq "" || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      say "slew $name ($what): no faster threshold for $old"
      continue
    }
    swap_to $inst $new
    mark_step $inst 1
    incr made
    incr slew_swaps
    set hold [cell_slack $inst min]
    say [format "slew %s: %s to %s for %s ps, hold slack %.1f ps" $name $old $new $what $hold]
    if {$hold < $hold_margin} {
      say [format "slew %s: hold slack %.1f ps is under the %.1f ps margin" $name $hold $hold_margin]
    }
  }
  if {!$made} {
    break
  }
}
set left [llength [slew_violators $slew_target]]
say "$mode: $slew_swaps slew swaps, $left pins still over $slew_target ps"

close $log

write_db      $::env(ECO_OUT).odb
write_def     $::env(ECO_OUT).def
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $::env(ECO_OUT).v
