# ==============================================================================
# place.tcl : global placement, repair and legalization
# ==============================================================================

source flow/platform.tcl
read_platform_liberty SS

set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb
set_thread_count 8
set_platform_rc

set_dont_use [get_lib_cells $::env(DONT_USE)]

# Every port gets its own buffer, clocks included, before the SDC holds any
# port by case analysis and before the clock mux gates are frozen; either
# would make buffer_ports skip the port.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The rate mux and test clock mux gates are sized for matched edges and keep
# their cells. Clock gates stay free, so that scan_en can be buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(rate_mux|trace_clock_mux|apb_clock_mux)\.u_\w+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# Rate mux at the west middle
# ------------------------------------------------------------------------------

# The PLL port buffers and the mux gates stand fixed beside the clk_a and
# clk_b pins, so that the core_clk trunk starts at the west edge and the two
# PLL clocks never cross the core before the mux.
set block      [ord::get_db_block]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc fix_cell {name x y} {
  global block site_width
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock cell $name not found"
  }
  set y_dbu [ord::microns_to_dbu $y]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y_dbu && $y_dbu < [$box yMax]} {
      set row_found $row
      break
    }
  }
  set x [expr {$site_width * round($x / $site_width)}]
  place_inst -name $name -location [list $x [ord::dbu_to_microns [[$row_found getBBox] yMin]]] \
    -orientation [$row_found getOrient] -status FIRM
}

proc port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port has no buffer"
}

set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set clk_a_y [ord::dbu_to_microns [[[lindex [[$block findBTerm clk_a] getBPins] 0] getBBox] yMin]]
set clk_b_y [ord::dbu_to_microns [[[lindex [[$block findBTerm clk_b] getBPins] 0] getBBox] yMin]]

# The PLL port buffers belong to the rate mux's edge matching and to the
# core_clk insertion delay, so they take the cell of the flow settings.
foreach port {clk_a clk_b} {
  set inst [$block findInst [port_buffer $port]]
  $inst swapMaster [[ord::get_db] findMaster $::env(PLL_PORT_BUFFER)]
}
# The new buffers take their supply pins before they are frozen, since
# global_connect passes over a dont-touch instance.
global_connect
foreach port {clk_a clk_b} {
  [$block findInst [port_buffer $port]] setDoNotTouch 1
}

fix_cell [port_buffer clk_a]    [expr {$core_x0 + 1.0}] $clk_a_y
fix_cell [port_buffer clk_b]    [expr {$core_x0 + 1.0}] $clk_b_y
fix_cell u_rate_mux.u_gate_a                   [expr {$core_x0 + 3.0}] $clk_a_y
fix_cell u_rate_mux.u_join                     [expr {$core_x0 + 5.0}] $clk_a_y
fix_cell u_rate_mux.u_gate_b                   [expr {$core_x0 + 3.0}] $clk_b_y
fix_cell u_rate_mux.u_gate_scan                [expr {$core_x0 + 7.0}] $clk_b_y

# The power-on register drives only the rate mux synchronizers and the reset
# of RATE. Left free, it drew the rate mux flops 30 um into the core and the
# tree then split their clock buffer off the PLL port net (run 21's tree
# stage: the clk_a port buffer drove 34 um and core_clk arrived 35 ps late).
# It stands fixed beside the mux, so that those flops stay at the west edge.
set power_on [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {power_on_rst*}]
fix_cell $power_on [expr {$core_x0 + 9.0}] [expr {$clk_b_y + 8.0}]

read_sdc $::env(FLOW_SDC)

# scan_en is left free here, so that its net is repaired and shift paths are
# seen; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  global_connect
}
write_db $build/global.odb

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell per constant, which in run 06 drove about 36
# loads with a 2.69 ns transition (electrical). Each load gets a tie of its
# own beside it.
set tie_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master whole kind]} {
    dict set tie_ports $master/[expr {$kind eq "LO" ? "L" : "H"}] 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 1 $port
}
puts "place: tie fanout repaired on [dict size $tie_ports] tie cell kinds"

# Each test clock mux's select inverter stands beside its AO22. Global
# placement pulls the inverter to the test_mode pin, and its output then ran
# 180 um to the APB mux in run 07 (622 ps at SS); the test_mode net that
# takes its place is an ordinary net that the repair below buffers.
foreach mux {u_trace_clock_mux u_apb_clock_mux} {
  set select [$block findInst $mux.u_select]
  set invert [$block findInst $mux.u_mode_invert]
  lassign [$select getLocation] x y
  $invert setLocation $x $y
  $invert setPlacementStatus PLACED
}

# scan_clk and test_mode reach the fixed clock mux gates, which the resizer
# may not touch and so cannot buffer in front of (RSZ-3006). Each such pin
# gets a buffer of its own beside its gate, so that the long nets end on
# ordinary cells that the repair below can buffer.
set stub_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set stub 0
foreach port {scan_clk test_mode} {
  set net [[[$block findInst [port_buffer $port]] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![$inst isDoNotTouch]} {
      continue
    }
    set buffer [odb::dbInst_create $block $stub_master clock_mux_stub_$stub]
    set output [odb::dbNet_create $block clock_mux_stub_net_$stub]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The database refuses to reconnect a pin of a dont_touch cell; the mark
    # is lifted for the reconnection alone and the cell keeps its master.
    $inst setDoNotTouch 0
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $inst setDoNotTouch 1
    incr stub
  }
}
puts "place: $stub clock mux pins on scan_clk and test_mode got a buffer of their own"

# The test clock mux inputs (scan_clk, test_mode) are constant in the flow's
# mode, and the design rule repair leaves a constant net alone; their slew is
# judged all the same. They are set free for the repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_clk}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_clk}]
global_connect
write_db $build/repaired.odb

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/placed.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
