# ==============================================================================
# timing.tcl : one mode at one corner on a placed database
# ==============================================================================

source flow/platform.tcl

set build  $::env(FLOW_BUILD)
set mode   $::env(MODE)
set corner $::env(CORNER)
set design $::env(TIMING_DB)
set prefix $build/reports/timing_${mode}_$corner
file mkdir $build/reports

read_platform_liberty $corner
read_db $design
set_platform_rc

# Extracted parasitics after routing, estimates before. They are in place
# before the SDC, which picks its port reference registers from the clock
# arrival at that moment.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# After the tree, the port budgets count from the propagated clock arrival.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/$mode.sdc

if {$mode eq "scan_shift"} {
  hold_shift_on_scan_flops
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_setup -verbose > $prefix.check_setup.txt

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
# Clock-gating checks of the rate mux branch gates, whose enable pin is A
report_checks -path_delay min_max -to [get_pins {u_rate_mux.u_gate_a/A u_rate_mux.u_gate_b/A}] \
  -group_path_count 2 -digits 1 > $prefix.gating.txt

proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
set hold_wns  [in_ps [sta::worst_slack_cmd min]]
set hold_tns  [in_ps [sta::total_negative_slack_cmd min]]

if {$::clock_tree_built} {
  report_clock_latency > $prefix.latency.txt
  report_clock_skew -setup > $prefix.skew.txt
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

# Insertion and skew count the flop clock pins alone. Clock gates and SRAMs
# are clocked early on purpose and are listed apart.
proc clock_figures {clock} {
  set groups {flops {^(SDF|DFF)} gates {^ICG} macros {^fake}}
  foreach {group pattern} $groups {
    set low($group) 1e9
    set high($group) -1e9
    set count($group) 0
  }
  set worst_slew 0.0
  set latest ""
  set earliest ""
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    # A master clock also lists the registers of its generated clocks.
    if {[get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} {
      continue
    }
    foreach {group pattern} $groups {
      if {![regexp $pattern $reference]} {
        continue
      }
      incr count($group)
      if {$arrival > $high($group)} {
        set high($group) $arrival
        if {$group eq "flops"} {
          set latest [get_full_name $pin]
        }
      }
      if {$arrival < $low($group)} {
        set low($group) $arrival
        if {$group eq "flops"} {
          set earliest [get_full_name $pin]
        }
      }
      if {$group eq "flops"} {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
    }
  }
  set line [format "%-10s" $clock]
  foreach {group pattern} $groups {
    if {$count($group)} {
      append line [format "  %-6s %5d %7.1f %7.1f %6.1f" $group $count($group) $low($group) $high($group) \
        [expr {$high($group) - $low($group)}]]
    }
  }
  append line [format "  slew %5.1f" $worst_slew]
  return [list $line "           earliest $earliest" "           latest   $latest"]
}

if {$::clock_tree_built} {
  set figures [open $prefix.clocks.txt w]
  puts $figures "clock       group  pins     min     max   skew (ps, arrival from the clock port)"
  foreach clock [all_clocks] {
    if {[llength [all_registers -clock $clock]]} {
      puts $figures [join [clock_figures [get_name $clock]] "\n"]
    }
  }
  close $figures
}

set summary [open $prefix.summary.txt w]
puts $summary [format "%-11s %-3s setup_wns %9s setup_tns %11s hold_wns %9s hold_tns %11s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Gating slack of each rate mux branch gate. The PLL clocks are stopped in
# scan_shift, so only the functional modes must have these checks.
foreach gate {u_rate_mux.u_gate_a u_rate_mux.u_gate_b} {
  foreach kind {max min} {
    set path_end [lindex [find_timing_paths -path_delay $kind -to [get_pins $gate/A]] 0]
    if {$path_end eq ""} {
      if {$mode ne "scan_shift"} {
        error "timing: no clock-gating check on $gate/A ($kind) in $mode"
      }
      continue
    }
    puts $summary [format "%-11s %-3s gating_%s %-20s %9s" $mode $corner \
      [expr {$kind eq "max" ? "setup" : "hold "}] $gate [format %.1f [get_property $path_end slack]]]
  }
}
close $summary
