# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# usage: openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB and
# PLACED_DB set, and the flow settings from flow/flow.mk in the environment.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "pass  $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

read_db [setting PLACED_DB]

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [setting FLOORPLAN_DB]
set block [[$floorplan_db getChip] getBlock]
set core  [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set keepout_share [expr {[setting KEEPOUT_WIDTH] * [setting KEEPOUT_HEIGHT]}]
set free_area   [expr {$core_width * $core_height * (1.0 - $keepout_share)}]
set utilization [expr {$cell_area / $free_area}]
set target      [setting CORE_UTILIZATION]
if {abs($utilization - $target) > 0.01} {
  fail [format "utilization at the floorplan %.3f, target %.3f" $utilization $target]
} else {
  pass [format "utilization at the floorplan %.3f" $utilization]
}

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - [setting CORE_ASPECT]) > 0.01} {
  fail [format "core aspect %.3f, target %s" $aspect [setting CORE_ASPECT]]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The keep-out is the north-east corner, a quarter of the core width by a
# third of the core height, out to the die edge.
set keepout_x0 [expr {[$core xMax] - round([$core dx] * [setting KEEPOUT_WIDTH])}]
set keepout_y0 [expr {[$core yMax] - round([$core dy] * [setting KEEPOUT_HEIGHT])}]
set tolerance  [ord::microns_to_dbu 0.3]

set found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box xMin] - $keepout_x0) <= $tolerance && abs([$box yMin] - $keepout_y0) <= $tolerance
      && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] && ![$blockage isSoft]} {
    set found 1
    set keepout $box
  }
}
if {!$found} {
  fail "no hard placement blockage on the north-east keep-out"
  set keepout [odb::Rect]
  $keepout init $keepout_x0 $keepout_y0 [$core xMax] [$core yMax]
} else {
  pass [format "keep-out from (%.2f, %.2f) um" [um [$keepout xMin]] [um [$keepout yMin]]]
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
      && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    fail "keep-out does not block routing on [$layer getName]"
  }
}

proc inside_keepout {box} {
  global keepout
  return [expr {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
                && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}]
}

set wire_paths [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set intruders 0
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    incr intruders
    if {$intruders <= 5} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[inside_keepout $wire]} {
        incr intruders
        if {$intruders <= 5} {
          fail "supply wire of [$net getName] on [[$wire getTechLayer] getName] runs in the keep-out"
        }
      }
    }
  }
  # A routed net's wire is read shape by shape: the wire's own box accessor
  # gives Tcl no value.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    set inside 0
    while {!$inside && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        if {[inside_keepout [$wire_shape cget -shape]]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      incr intruders
      if {$intruders <= 5} {
        fail "signal wire of [$net getName] runs in the keep-out"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell or wire in the keep-out"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west_part [expr {[$core xMin] + [$core dx] / 3}]
set side_rules {
  up_lane_*      west  south_half
  down_lane_*    west  north_half
  clk_a          west  middle
  clk_b          west  middle
  core_rst_n     west  middle
  trace_up_*     east  below_keepout
  trace_down_*   east  below_keepout
  trace_clk      east  below_keepout
  trace_rst_n    east  below_keepout
  apb_*          south west_part
  scan_*         south west_part
  test_mode      south west_part
}
set misplaced 0
set supply_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_ports
    continue
  }
  set rule ""
  foreach {pattern edge band} $side_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $band]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $rule edge band
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_edge [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  set in_band [dict create \
    south_half    [expr {$y < $middle}] \
    north_half    [expr {$y > $middle}] \
    middle        [expr {abs($y - $middle) < [ord::microns_to_dbu 5.0]}] \
    below_keepout [expr {$y < $keepout_y0}] \
    west_part     [expr {$x < $west_part}]]
  if {![dict get $on_edge $edge] || ![dict get $in_band $band]} {
    incr misplaced
    if {$misplaced <= 10} {
      fail [format "port %s at (%.2f, %.2f) um is not on the %s edge, %s" $name [um $x] [um $y] $edge $band]
    }
  }
}
if {$misplaced == 0} {
  pass "[expr {[llength [$block getBTerms]] - $supply_ports}] signal ports on their interface edges"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], only R0 or MY keeps its pins east or west"
    incr bad_macros
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr bad_macros
  }
  if {[inside_keepout $box]} {
    fail "macro $name lies in the keep-out"
    incr bad_macros
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
      incr bad_macros
    }
  }
}
if {$bad_macros == 0} {
  pass "[llength $macros] macros inside the core, fixed, R0 or MY, no overlap"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [$tech findLayer [setting SIGNAL_TOP_LAYER]]
if {$top_layer eq "NULL" || [setting SIGNAL_TOP_LAYER] ne "M7"} {
  fail "signal top layer is [setting SIGNAL_TOP_LAYER], the specification's is M7"
}
set top_level [$top_layer getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  # Read shape by shape, as for the keep-out: the decoder's end code was
  # taken as 11, which is its rule code, and the loop never ended on a
  # routed net without a rule.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    set high 0
    while {!$high && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        set layer [$wire_shape cget -layer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          set high 1
          break
        }
      }
    }
    incr high_wires $high
  }
}
if {$high_pins || $high_wires} {
  fail "$high_pins signal pins and $high_wires signal nets above [setting SIGNAL_TOP_LAYER]"
} else {
  pass "no signal pin or wire above [setting SIGNAL_TOP_LAYER]"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flop is a scan flop with SE on the scan_en tree, except those clocked
# straight from the PLL ports, which belong to the rate mux. After the tree
# and repair, buffers and inverters of any depth may stand between a port and
# those flops, so the PLL nets are followed through them.
set pll_nets {}
set front {}
foreach port {clk_a clk_b} {
  lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || $net in $pll_nets} {
      continue
    }
    lappend pll_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
set plain 0
set scan  0
set unsure 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    if {[[$inst findITerm CLK] getNet] ni $pll_nets} {
      incr plain
      if {$plain <= 5} {
        fail "flop [$inst getName] ($master) is not a scan flop"
      }
    }
  } elseif {[regexp {^SDF} $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unsure
    }
  }
}
if {$unsure} {
  fail "$unsure scan flops with SE or SI unconnected"
}
if {$plain == 0 && $unsure == 0} {
  pass "$scan scan flops, every other flop on a PLL clock"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
