# ==============================================================================
# eco.tcl : timing repair of one mode on the routed database
# ==============================================================================

source flow/platform.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(ECO_MODE)
read_db $::env(ECO_IN).odb
set_thread_count 8
set_platform_rc
set_dont_use [get_lib_cells $::env(DONT_USE)]
allow_hold_cells
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "scan_shift"} {
  hold_shift_on_scan_flops
} else {
  unset_case_analysis [get_ports scan_en]
}
set block [ord::get_db_block]

# The kit has one set of extraction rules, so one SPEF serves both corners.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_IN).spef
}
set prefix $build/reports/eco_$mode
report_worst_slack -max -digits 1 >  $prefix.before.txt
report_worst_slack -min -digits 1 >> $prefix.before.txt
report_tns -digits 1              >> $prefix.before.txt
report_check_types -max_slew -max_capacitance -violators >> $prefix.before.txt

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc write_result {fillers} {
  write_db  $::env(ECO_OUT).odb
  write_def $::env(ECO_OUT).def
  write_verilog -remove_cells $fillers $::env(ECO_OUT).v
}

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)
remove_fillers
global_route -start_incremental
repair_design
if {$mode ne "scan_shift"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
puts "eco: $mode, [llength $changed] new or resized cells"

if {![llength $changed]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  write_result $fillers
  return
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets routed again
# ------------------------------------------------------------------------------

# Every net on a new, resized or moved cell is routed again. So is every net
# on a cell that abuts one of them, because a new neighbour can take the
# access points of a pin whose old wire then no longer fits (DRT-1231).
set moved_boxes {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend moved_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

set reach [ord::microns_to_dbu 0.5]
set rows [dict create]
foreach box $moved_boxes {
  dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  set near 0
  foreach span [dict get $rows [$box yMin]] {
    if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]]} {
      dict set neighbours [$net getName] $iterm
    }
  }
}

# A neighbour's net is disconnected and joined again at one pin, so that the
# incremental global route takes it as changed.
proc reroute {nets neighbours} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach iterm $neighbours {
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $iterm disconnect
    $iterm connect $net
  }
}
reroute [dict values $touched] [dict values $neighbours]
puts "eco: [dict size $touched] changed nets and [dict size $neighbours] neighbour nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A pin left without an access point stops the router. Its net is routed
# again from the global route, twice at most.
set attempt 0
while {[catch {detailed_route -output_drc $prefix.drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  incr attempt
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  puts "eco: detailed route stopped: $message"
  if {$attempt > 2 || ![llength $pins]} {
    error "eco: detailed route failed in $mode after $attempt attempts"
  }
  global_route -start_incremental
  set again {}
  foreach {whole pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    lappend again $iterm
  }
  reroute {} $again
  global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $fillers
check_placement -verbose
global_connect
write_result $fillers
