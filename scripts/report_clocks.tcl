# ==============================================================================
# report_clocks.tcl : clock insertion delay and skew at the registers
# ==============================================================================

source flow/platform.tcl

set mode     $::env(MODE)
set corner   $::env(CORNER)
set database $::env(CLOCK_DB)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit      $::env(CLOCK_SKEW_LIMIT_PS)
set judged_clocks   $::env(CLOCK_TARGETS)
set judged_corners  $::env(CLOCK_JUDGED_CORNERS)

set failures   0
set parasitics none

proc finish {} {
  global mode corner parasitics insertion_limit skew_limit judged_clocks judged_corners failures
  set judging [expr {$corner in $judged_corners ? "judged" : "for information"}]
  puts [format "report_clocks: %s %s %s, parasitics %s, limits %s ps insertion and %s ps skew on %s at %s, %d failures" \
        $mode $corner $judging $parasitics $insertion_limit $skew_limit [join $judged_clocks " and "] \
        [join $judged_corners " and "] $failures]
  exit [expr {$failures ? 1 : 0}]
}

proc stop {text} {
  global mode corner failures
  puts [format "FAIL  %-10s %-10s %-3s %s" parasitics $mode $corner $text]
  incr failures
  finish
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_platform_liberty $corner
read_db $database
set_platform_rc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed database is judged on its extraction alone. On run 13's final
# database, placement estimates read 95.8 ps of core_clk skew at SS and the
# extraction 78.9 ps.
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "[file tail $database] has no extraction: $spef is missing"
  }
  set parasitics "extracted [file tail $spef]"
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      stop "[file tail $database] is routed and no SPEF was given (CLOCK_SPEF)"
    }
  }
  set parasitics "placement estimates"
}
puts "parasitics: $parasitics"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC is read before the parasitics. Its port budgets time the whole
# design once, which takes minutes on the extraction, whereas the arrivals
# below time the clock network alone.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift the scan flops are held instead of the scan_en port.
if {$mode eq "scan_shift"} {
  hold_shift_on_scan_flops
}

# The figures are nominal at each corner. The SDC's 5% OCV derates would
# stretch every insertion delay and skew by that much.
unset_timing_derate

if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef

  # An extraction of another database leaves driven nets bare, and their
  # arrivals would read short. Drivers with no load (the tree builder's dummy
  # loads, unused macro outputs and ports) carry no parasitics in any SPEF.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set driver [get_pins -quiet $name]
    } else {
      set driver [get_ports -quiet $name]
      if {[llength $driver]} {
        set driver [sta::get_port_pin $driver]
      }
    }
    if {![llength $driver]} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    set count [llength $bare]
    stop [format "%s leaves %d driven %s without parasitics, the first driven by %s" \
          [file tail $spef] $count [expr {$count == 1 ? "net" : "nets"}] [lindex $bare 0]]
  }
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# ------------------------------------------------------------------------------
# Start points
# ------------------------------------------------------------------------------

proc arrival_at {pin} {
  return [get_property $pin arrival_max_rise]
}

# A generated clock starts at the port of its master, which is the PLL clock
# found on an input of the cell that carries the generated clock.
proc source_port {clock} {
  set sources [get_property $clock sources]
  if {![get_property $clock is_generated]} {
    return [get_full_name [lindex $sources 0]]
  }
  set cell [get_cells -of_objects [lindex $sources 0]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach master [get_property $pin clocks] {
      if {![get_property $master is_generated]} {
        return [get_full_name [lindex [get_property $master sources] 0]]
      }
    }
  }
  return ""
}

proc point_line {clock source arrival text} {
  global mode corner
  return [format "%-5s %-10s %-10s %-3s %-9s %6s %8s %8s %8.1f %8s   %s" \
          info $clock $mode $corner $source - - - $arrival - $text]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# A PLL clock also reaches the registers of core_clk, which is generated from
# it. Each such pin is counted under the generated clock alone.
set generated_pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      dict set generated_pins [get_full_name $pin] 1
    }
  }
}

set corner_judged [expr {$corner in $judged_corners}]
set details {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    puts [format "FAIL  %-10s %-10s %-3s clock is not propagated" $name $mode $corner]
    incr failures
    continue
  }
  set generated [get_property $clock is_generated]
  set judged    [expr {$corner_judged && $name in $judged_clocks}]

  set port [source_port $clock]
  if {$port eq ""} {
    puts [format "FAIL  %-10s %-10s %-3s no master clock on the inputs of its source cell" $name $mode $corner]
    incr failures
    continue
  }

  # The rate mux and the trunk are reported for the tree's stages. The
  # arrival at the generated clock's pin is its source latency from the port,
  # and without it every register would read about 70 ps early.
  if {$generated} {
    set source_pin [lindex [get_property $clock sources] 0]
    set source_arrival [arrival_at $source_pin]
    lappend details [point_line $name $port $source_arrival "rate mux output [get_full_name $source_pin]"]
    if {$source_arrival <= 0.0} {
      puts [format "FAIL  %-10s %-10s %-3s no source latency from %s at %s" $name $mode $corner $port [get_full_name $source_pin]]
      incr failures
      continue
    }

    set trunk_pin $source_pin
    set stages 0
    while {1} {
      set net  [get_nets -of_objects $trunk_pin]
      set next [get_pins -quiet -of_objects $net -filter "direction == input && full_name =~ ${name}_trunk_*"]
      if {[llength $next] != 1} {
        break
      }
      set trunk_pin [get_pins [get_full_name [get_cells -of_objects $next]]/Y]
      incr stages
    }
    if {$stages} {
      lappend details [point_line $name $port [arrival_at $trunk_pin] "trunk end [get_full_name $trunk_pin], $stages buffers"]
    } else {
      lappend details [point_line $name $port $source_arrival "no ${name}_trunk_* buffer on [get_full_name $source_pin]"]
    }
  }

  # Falling-edge flops and the low-transparent lockup latches act on the
  # falling edge, which every clock here has at half its period.
  set half_period [expr {[get_property $clock period] / 2.0}]
  set registers {}
  set macros    {}
  set unreached 0
  set earliest  {}
  set latest    {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {!$generated && [dict exists $generated_pins [get_full_name $pin]]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $half_period}]
    } else {
      set arrival [arrival_at $pin]
    }
    if {abs($arrival) > 1e6} {
      incr unreached
    } elseif {$master in $macro_masters} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
      if {![llength $earliest] || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $arrival]
      }
      if {![llength $latest] || $arrival > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $arrival]
      }
    }
  }

  if {![llength $registers]} {
    set verdict [expr {$judged ? "FAIL" : "info"}]
    puts [format "%-5s %-10s %-10s %-3s %-9s no register clock pin with an arrival, %d without" \
          $verdict $name $mode $corner $port $unreached]
    incr failures $judged
    continue
  }
  lassign [summary $registers] minimum mean maximum
  set skew [expr {$maximum - $minimum}]
  set verdict info
  if {$judged} {
    set verdict [expr {$maximum <= $insertion_limit && $skew <= $skew_limit && !$unreached ? "PASS" : "FAIL"}]
  }
  set macro_text "-"
  if {[llength $macros]} {
    lassign [summary $macros] macro_minimum macro_mean macro_maximum
    set macro_text [format "%d pins %.1f to %.1f" [llength $macros] $macro_minimum $macro_maximum]
  }
  if {$unreached} {
    append macro_text ", $unreached pins without a clock arrival"
  }
  puts [format "%-5s %-10s %-10s %-3s %-9s %6d %8.1f %8.1f %8.1f %8.1f   %s" \
        $verdict $name $mode $corner $port [llength $registers] $minimum $mean $maximum $skew $macro_text]
  puts [format "      earliest %8.1f  %s" [lindex $earliest 1] [lindex $earliest 0]]
  puts [format "      latest   %8.1f  %s" [lindex $latest 1] [lindex $latest 0]]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

foreach line $details {
  puts $line
}

finish
