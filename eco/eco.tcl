# ==============================================================================
# eco.tcl : timing repair of one mode on the routed database
# ==============================================================================

source flow/platform.tcl
source flow/route_access.tcl
read_platform_liberty {SS FF}

set build $::env(FLOW_BUILD)
set mode  $::env(ECO_MODE)
read_db $::env(ECO_IN).odb
set_thread_count 8
set_platform_rc
set_dont_use [get_lib_cells $::env(DONT_USE)]
allow_hold_cells

# The kit has one set of extraction rules, so one SPEF serves both corners.
# The SPEF is read before the SDC, whose port budgets take as reference the
# register nearest the mean clock arrival at that moment: read after it, as
# in run 23's first pass, the round picked that register on arrivals without
# wires and read the hold of two lane inputs at FF as +7.2 and +8.5 ps where
# make timing-final read -1.6 and -0.2 ps.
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

# Nets that the router of the round before left with a violation are routed
# again too.
set marked [dict create]
set report [open $::env(ECO_DRC)]
foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
  if {[string match net:* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of $::env(ECO_DRC) not found"
  }
  dict set marked $name $net
}
close $report
puts "eco: [dict size $marked] nets with a router violation"

if {![llength $changed] && ![dict size $marked]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  write_result $fillers
  close [open $prefix.drc.rpt w]
  return
}

# New cells keep a site clear on each side, so that they take no access point
# from the pins of the cells beside them (DRT-1231 in run 06).
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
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

# Signal nets of the cells within reach of a new or moved cell, in its own
# row and, from one row of reach on, in the rows beside it
proc neighbours_of {boxes reach_um skip} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set row   [ord::microns_to_dbu 0.27]
  set rows  [dict create]
  foreach box $boxes {
    for {set y [expr {[$box yMin] - ($reach >= $row ? $row : 0)}]} {$y <= [$box yMin] + ($reach >= $row ? $row : 0)} {incr y $row} {
      dict lappend rows $y [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set found [dict create]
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $skip [$net getName]]} {
        dict set found [$net getName] $iterm
      }
    }
  }
  return $found
}
set neighbours [neighbours_of $moved_boxes 0.5 $touched]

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
dict for {name net} $marked {
  if {![dict exists $touched $name] && ![dict exists $neighbours $name]} {
    dict set neighbours $name [lindex [$net getITerms] 0]
  }
}
reroute [dict values $touched] [dict values $neighbours]
puts "eco: [dict size $touched] changed nets and [dict size $neighbours] neighbour nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A pin left without an access point stops the router (DRT-1231), often on a
# net that the round did not touch. The router's log is captured, and each such
# pin's cell has the wires of all its signal nets destroyed; the nets of a
# wider ring of cells around the new ones are routed again too. Twice at most.

set attempt 0
set done [dict merge $touched $neighbours]
set rerouted $neighbours
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $prefix.drc.rpt -droute_end_iter 64 -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempt
  set blocked [pins_without_access $router_log]
  puts "eco: detailed route stopped: $message, [llength $blocked] pins of cells without access"
  if {$attempt > 2} {
    error "eco: detailed route failed in $mode after $attempt attempts"
  }
  global_route -start_incremental
  set again [neighbours_of $moved_boxes [expr {$attempt * 2.0}] $done]
  set done [dict merge $done $again]
  # Every net of the stopped attempt is routed again from the global route:
  # run 07's retry kept the first ring's partial wires and ended at 4,164
  # violations.
  set rerouted [dict merge $rerouted $again]
  reroute [dict values $touched] [concat [dict values $rerouted] $blocked]
  puts "eco: attempt [expr {$attempt + 1}], [dict size $again] more nets and [llength $blocked] blocked cells' pins routed again"
  global_route -end_incremental
}

# The router writes no report when it leaves no violation. A round that
# leaves any violation fails: run 07's round ended with 4,164 after a stop,
# where the routed database it started from had none.
if {![file exists $prefix.drc.rpt]} {
  close [open $prefix.drc.rpt w]
}
set report [open $prefix.drc.rpt]
set left [regexp -all {violation type:} [read $report]]
close $report
if {$left > 0} {
  error "eco: $left router violations left in $mode (see $prefix.drc.rpt)"
}

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $fillers
check_placement -verbose
global_connect
write_result $fillers
