# ==============================================================================
# cts.tcl : core_clk trunk, clock trees, gate and macro offsets
# ==============================================================================

source flow/platform.tcl
read_platform_liberty SS

set build $::env(FLOW_BUILD)
read_db $build/placed.odb
set_thread_count 8
set_platform_rc
set_dont_use [get_lib_cells $::env(DONT_USE)]
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set report [open $build/reports/cts.txt w]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc note {text} {
  global report
  puts "cts: $text"
  puts $report $text
}

# Greedy clusters of points {item x y}: the westmost point left seeds a group
# of the points within reach of it; the group is then taken again around its
# centre. Returns a list of {x y items}.
proc cluster_points {points reach} {
  set groups {}
  set left [lsort -real -index 1 $points]
  while {[llength $left]} {
    lassign [lindex $left 0] seed seed_x seed_y
    set center_x $seed_x
    set center_y $seed_y
    for {set round 0} {$round < 2} {incr round} {
      set members {}
      set rest {}
      set x_sum 0.0
      set y_sum 0.0
      foreach point $left {
        lassign $point item x y
        if {$item eq $seed || abs($x - $center_x) + abs($y - $center_y) <= $reach} {
          lappend members $point
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
        } else {
          lappend rest $point
        }
      }
      set center_x [expr {$x_sum / [llength $members]}]
      set center_y [expr {$y_sum / [llength $members]}]
    }
    set items {}
    foreach point $members {
      lappend items [lindex $point 0]
    }
    lappend groups [list $center_x $center_y $items]
    set left $rest
  }
  # Largest group first
  return [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $groups]
}

# Splits a leaf net by where its sinks stand. The leaf buffer moves to the
# centre of the largest group of sinks, and each other group gets a copy of
# the buffer at its own centre, fed from the same input net. No stage is
# added, so the sinks keep their arrival; only the wire from the tree to the
# leaf grows. Returns the number of copies made.
set ::leaf_copies 0
proc split_leaf {driver sinks} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] x y
    lappend points [list $iterm $x $y]
  }
  set groups [cluster_points $points $::env(LEAF_GROUP_UM)]
  set master [$driver getMaster]
  set input [[$driver findITerm A] getNet]
  set first 1
  foreach group $groups {
    lassign $group x y items
    set location [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    if {$first} {
      $driver setLocation {*}$location
      $driver setPlacementStatus PLACED
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block $master leaf_copy_$::leaf_copies]
    set output [odb::dbNet_create $block leaf_copy_net_$::leaf_copies]
    $output setSigType CLOCK
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    foreach iterm $items {
      $iterm disconnect
      $iterm connect $output
    }
    incr ::leaf_copies
  }
  return [expr {[llength $groups] - 1}]
}

# The driver, clock pin sinks and dummy loads of a leaf net, or an empty list
# where the net has any other load. The tree builder hangs dummy loads
# (clkload*, an input pin alone) on some leaves to balance them; in run 19 two
# slow APB leaves were left as they were for one such load, and two counter
# flops 76 um from their leaf buffer read 68.989 ps of clock pin slew at TT
# (limit 60 ps). A dummy load stays on the leaf buffer's net and moves with it.
proc leaf_loads {net} {
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      return {}
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return {}
  }
  return [list $driver $sinks $dummies]
}

# The dummy loads of a leaf go beside its buffer once that has moved.
proc move_dummies {driver dummies} {
  foreach dummy $dummies {
    $dummy setLocation {*}[$driver getLocation]
    $dummy setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins off the trees
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far from their flops. Their pins are taken off here and hung on the
# finished register trees below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
note "[llength $macro_pins] macro clock pins taken off"

# ------------------------------------------------------------------------------
# PLL port buffers
# ------------------------------------------------------------------------------

# The rate mux flops get a buffer of their own, so that each port buffer
# drives its branch gate alone.
foreach {input name} {u_rate_mux.u_gate_a/C flop_clock_a u_rate_mux.u_gate_b/C flop_clock_b} {
  set net   [get_nets -of_objects [get_pins $input]]
  set flops [get_pins -of_objects $net -filter "direction == input && is_clock"]
  lassign [center_of [$block findInst [lindex [split $input /] 0]]] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $flops -location [list [expr {$x + 2.0}] $y] \
    -buffer_name u_rate_mux.$name
}

# The branch enables come from small logic cells with slow edges (103 to
# 125 ps at SS in run 19). The timer gives a gate's output the worst slew
# over all its arcs, so that edge reached the clock out of each branch gate
# and cost 9 ps at every core_clk register. Each enable gets a buffer of its
# own beside its gate. The gates are dont-touch, which insert_buffer
# respects, so the flag is lifted around the insertion.
foreach gate {u_rate_mux.u_gate_a u_rate_mux.u_gate_b} {
  set inst [$block findInst $gate]
  set net [get_nets -of_objects [get_pins $gate/A]]
  lassign [center_of $inst] x y
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(RATE_ENABLE_BUFFER) -net $net -load_pins [get_pins "$gate/A $gate/B"] \
    -location [list $x [expr {$y + 0.27}]] -buffer_name $gate.enable_buffer
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------

# The tree is rooted at the centre of every core_clk flop, gated ones
# included, and the trunk runs there from the rate mux at the west edge.
set x_sum 0.0
set y_sum 0.0
set sinks 0
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [center_of $inst] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  incr sinks
}
set root_x [expr {$x_sum / $sinks}]
set root_y [expr {$y_sum / $sinks}]
lassign [center_of [$block findInst u_rate_mux.u_join]] mux_x mux_y
note [format "%d core_clk registers, centre (%.1f, %.1f) um, rate mux at (%.1f, %.1f) um" \
  $sinks $root_x $root_y $mux_x $mux_y]

# Each trunk buffer takes every load of the net before it. The first stands
# beside the NAND3 join, which cannot drive a long wire.
set trunk_net [get_nets -of_objects [get_pins u_rate_mux.u_join/Y]]
set trunk_nets {}
set stage 0
foreach share $::env(TRUNK_STAGES) {
  set x [expr {$mux_x + $share * ($root_x - $mux_x)}]
  set y [expr {$mux_y + $share * ($root_y - $mux_y)}]
  set loads [get_pins -of_objects $trunk_net -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $::env(TRUNK_CELL) -net $trunk_net -load_pins $loads \
    -location [list $x $y] -buffer_name core_clk_trunk_$stage -net_name core_clk_trunk_net_$stage]
  lappend trunk_nets [get_full_name $trunk_net]
  set trunk_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  note [format "trunk buffer %s at (%.1f, %.1f) um" [get_full_name $buffer] $x $y]
  incr stage
}
set tap_net [[sta::sta_to_db_net $trunk_net] getName]

# Double width and spacing on the trunk wires
create_ndr -name clock_trunk -width {M4:2* M5:2* M6:2* M7:2*} -spacing {M4:2* M5:2* M6:2* M7:2*}
foreach name [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net $name
}
lappend trunk_nets $tap_net

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The RTL instantiates ICGx1. Behind it every gated tree starts with a slow
# edge (run 09: 55 to 65 ps and 100 ps of slew at SS into an 8-load root), and
# the gated flops landed up to 139 ps after the ungated mean. Each gate takes
# the drive strength CLOCK_GATE_CELL here, in the same threshold.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
note "$swapped clock gates take $::env(CLOCK_GATE_CELL)"

set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------------------
# Core clock tree
# ------------------------------------------------------------------------------

# CORE_TREE selects how the core_clk tree is built: "own" places the upper
# levels and the leaf drivers by script and copies each clock gate by
# location, "copies" copies the gates and leaves the rest to the tree builder,
# and "builder" leaves the whole tree to it, gates behind their own trees.
# Run 14 records the three on one placement.

# Splits points {item x y} in halves across their longer side until each
# part holds at most size points and spans at most span um. Returns the parts.
proc bisect {points size span} {
  if {![llength $points]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ([llength $points] == 1 || max($width, $height) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

# The boxes of the macros, {x_min y_min x_max y_max} in um.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# Splits points {item x y} where a macro stands between them: while the box
# around a part overlaps a macro, the part is cut at the widest gap between
# its points along either axis. Returns the parts. In run 22 the latest
# core_clk group, 33 registers of one gate copy, stood on both sides of a
# tracker bank SRAM (x 194.4 to 226.5 um, the macro 199.5 to 216.2 um): the
# copy stood at the macro's east edge, 23 um across it from half of its
# cluster buffers and 41 um from its level driver on the west side.
proc split_at_macros {points boxes} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set across 0
  foreach box $boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$box_x_min < $x_max && $box_x_max > $x_min && $box_y_min < $y_max && $box_y_max > $y_min} {
      set across 1
      break
    }
  }
  if {!$across} {
    return [list $points]
  }
  set best_gap -1.0
  foreach index {1 2} {
    set sorted [lsort -real -index $index $points]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best_cut [list $sorted $i]
      }
    }
  }
  lassign $best_cut sorted cut
  return [concat [split_at_macros [lrange $sorted 0 [expr {$cut - 1}]] $boxes] \
    [split_at_macros [lrange $sorted $cut end] $boxes]]
}

proc centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 1]}]
    set y_sum [expr {$y_sum + [lindex $point 2]}]
  }
  return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

# Puts a new buffer of master at the centroid of the points, which are input
# pins (dbITerm) moved from their nets to the buffer's output. Returns the
# buffer's input pin as a new point {iterm x y}.
set ::tree_buffers 0
proc drive_group {master prefix points} {
  set block [ord::get_db_block]
  lassign [centroid $points] x y
  set name ${prefix}_$::tree_buffers
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  incr ::tree_buffers
  return [list [$buffer findITerm A] $x $y]
}

proc pin_point {iterm} {
  lassign [center_of [$iterm getInst]] x y
  return [list $iterm $x $y]
}

if {$::env(CORE_TREE) in {own copies}} {
  set leaf_master [[ord::get_db] findMaster $::env(TREE_LEAF_CELL)]
  set top_master  [[ord::get_db] findMaster $::env(TREE_TOP_CELL)]
  set gate_master [[ord::get_db] findMaster $::env(TREE_GATE_CELL)]
  set span        $::env(TREE_LEAF_SPAN_UM)
  set tap [$block findNet $tap_net]

  # Ungated registers in groups, each with a leaf driver at its centre
  set free_points {}
  set gate_pins {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } elseif {$::env(CORE_TREE) eq "own"} {
      lappend free_points [pin_point $iterm]
    }
  }
  set leaf_points {}
  foreach group [bisect $free_points $::env(TREE_LEAF_SIZE) $span] {
    lappend leaf_points [drive_group $leaf_master core_clk_leaf $group]
  }
  set free_count [llength $leaf_points]

  # Each clock gate is copied by location, one copy for each group of its
  # registers, standing where a leaf driver would. A group never spans a
  # macro (split_at_macros), so a copy can stand at its clusters. The copies
  # share the gate's ENA and SE nets, so the function and the scan path are
  # unchanged, and gated registers see as many stages as ungated ones.
  set copy_count 0
  set boxes [macro_boxes]
  foreach iterm $gate_pins {
    set gate  [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend points [pin_point $load]
      }
    }
    $gate swapMaster $gate_master
    set cell $gate
    set groups {}
    foreach part [split_at_macros $points $boxes] {
      lappend groups {*}[bisect $part $::env(TREE_GATE_SIZE) $span]
    }
    foreach group $groups {
      lassign [centroid $group] x y
      if {$cell eq ""} {
        set cell   [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copy_count"]
        set output [odb::dbNet_create $block "[$gate getName]_copy${copy_count}_net"]
        $output setSigType CLOCK
        foreach pin {ENA SE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$cell findITerm GCLK] connect $output
        foreach point $group {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $output
        }
        incr copy_count
      }
      $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $cell setPlacementStatus PLACED
      if {[[$cell findITerm CLK] getNet] eq "NULL"} {
        [$cell findITerm CLK] connect $tap
      }
      lappend leaf_points [list [$cell findITerm CLK] $x $y]
      set cell ""
    }
  }
  note [format "core_clk: %d ungated leaf drivers, %d clock gates with %d copies" $free_count [llength $gate_pins] $copy_count]

  # Upper levels, each given as cell:size from the leaves up, then the top
  # buffers on the trunk's end. Their nets take the trunk's rule.
  if {$::env(CORE_TREE) eq "own"} {
    set points $leaf_points
    set level 0
    foreach item $::env(TREE_LEVELS) {
      lassign [split $item :] cell size
      set master [[ord::get_db] findMaster $cell]
      set next {}
      foreach group [bisect $points $size 1e9] {
        lappend next [drive_group $master core_clk_level$level $group]
      }
      note [format "core_clk level %d: %d %s over %d drivers" $level [llength $next] $cell [llength $points]]
      set points $next
      incr level
    }
    set top_group [expr {int(ceil([llength $points] / double($::env(TREE_TOP_SIZE))))}]
    foreach group [bisect $points $top_group 1e9] {
      set input [lindex [drive_group $top_master core_clk_top $group] 0]
      $input connect $tap
      set output [[[$input getInst] findITerm Y] getNet]
      assign_ndr -ndr clock_trunk -net [$output getName]
    }
    assign_ndr -ndr clock_trunk -net $tap_net
    note "core_clk: $::tree_buffers tree buffers placed"

    # Each upper buffer moves from the centre of its loads towards its driver
    # by TREE_PLACE_SHARE, top level first. A long wire of the upper levels is
    # then split between the two stages at its ends, and its RC delay, which
    # grows with the square of the length, falls.
    set share $::env(TREE_PLACE_SHARE)
    set patterns [list core_clk_top_*]
    for {set level [expr {[llength $::env(TREE_LEVELS)] - 1}]} {$level >= 0} {incr level -1} {
      lappend patterns core_clk_level${level}_*
    }
    foreach pattern $patterns {
      foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        lassign [center_of $driver] driver_x driver_y
        lassign [center_of $inst] x y
        $inst setLocation [ord::microns_to_dbu [expr {$x + $share * ($driver_x - $x)}]] \
          [ord::microns_to_dbu [expr {$y + $share * ($driver_y - $y)}]]
      }
    }
  }
  detailed_placement
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Trees are built on the trace and APB test mux outputs and, by CORE_TREE,
# below each core_clk leaf driver and gate copy, on the trunk tap, or on the
# trunk tap and every gate output. A net that is left out of this list keeps
# no tree, and the trunk would be buffered again.
set tree_nets [list \
  [[[[$block findInst u_trace_clock_mux.u_select] findITerm Y] getNet] getName] \
  [[[[$block findInst u_apb_clock_mux.u_select] findITerm Y] getNet] getName]]
set gates [get_cells -filter "ref_name =~ ICG*"]
if {$::env(CORE_TREE) eq "own"} {
  if {$::env(TREE_BUILDER_BELOW)} {
    foreach inst [$block getInsts] {
      if {[string match core_clk_leaf_* [$inst getName]]} {
        lappend tree_nets [[[$inst findITerm Y] getNet] getName]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
  set gates {}
} elseif {$::env(CORE_TREE) eq "copies"} {
  lappend tree_nets $tap_net
  set gates {}
} else {
  lappend tree_nets $tap_net
}
foreach gate $gates {
  lappend tree_nets [[[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet] getName]
}
note "[llength $tree_nets] nets get trees, [llength $gates] of them behind clock gates"

# The tree builder splits its net list at spaces and takes the names as they
# stand in the database, escapes included.
clock_tree_synthesis -clk_nets [join $tree_nets " "] {*}$::env(CTS_OPTIONS)
detailed_placement

# ------------------------------------------------------------------------------
# Builder roots below the leaves
# ------------------------------------------------------------------------------

# The builder starts each tree below a leaf driver or gate copy with a root
# buffer beside it, whose only driver is that cell. Where the root buffer
# drives only buffers, its loads move to the leaf net and the root goes, so
# the leaf cell drives the builder's clusters itself and one stage falls
# away. A root that drives registers stays, or its group would come early.
set merged 0
if {$::env(CORE_TREE) eq "own" && $::env(TREE_MERGE_ROOTS)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match core_clk_leaf_* $name]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [string match core_clk_level* [[[$inst findITerm CLK] getNet] getName]]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$root getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    set moved {}
    set only_buffers 1
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set only_buffers 0
        }
        lappend moved $iterm
      }
    }
    if {!$only_buffers || ![llength $moved]} {
      continue
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr merged
  }
}
note "$merged builder root buffers merged into their leaf drivers and gate copies"

# ------------------------------------------------------------------------------
# Far leaves
# ------------------------------------------------------------------------------

# The builder can leave a leaf buffer tens of um from its cluster, or give
# one leaf sinks that stand in groups tens of um apart; the long wires then
# break the clock pin slew limit at TT. Such a leaf is split by its groups of
# sinks (split_leaf). Run 09's relay buffers added a stage to these leaves,
# and insert_buffer left them beside their drivers.
set reach $::env(LEAF_REACH_UM)
set split 0
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads [leaf_loads $net]
  if {![llength $loads]} {
    continue
  }
  lassign $loads driver sinks dummies
  if {![string match clkbuf* [$driver getName]] || [llength $sinks] < 2} {
    continue
  }
  lassign [center_of $driver] driver_x driver_y
  set far 0.0
  foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far <= $reach} {
    continue
  }
  incr copies [split_leaf $driver $sinks]
  move_dummies $driver $dummies
  incr split
}
note "$split leaf nets with sinks over $reach um from their buffer split, $copies leaf buffer copies"
detailed_placement

# ------------------------------------------------------------------------------
# Gate copies at their clusters
# ------------------------------------------------------------------------------

# Each clock gate and gate copy was placed at the centre of its registers,
# before the builder made its clusters and the far leaves above were split,
# and legalization can push it off that spot. Each gate on the register tree
# now moves to the centre of the input pins that its output drives: its
# cluster buffers, leaf copies or registers. That spot is mostly taken by
# registers, so the gate is put there on the nearest row, FIRM for one
# legalization, and the cells in its way move aside. In a trial on run 22's
# placement a gate moved so but legalized as PLACED went back to the nearest
# gap, 7.6 um off.

# Puts inst with its origin on the row site nearest to x y (dbu), in the
# row's orientation.
proc place_on_row {inst x y} {
  set width [[$inst getBBox] getDX]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box   [$row getBBox]
    set pitch [[$row getSite] getWidth]
    if {[$box dx] < $width} {
      continue
    }
    set row_x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
    set row_x [expr {min(max($row_x, [$box xMin]), [$box xMin] + ([$box dx] - $width) / $pitch * $pitch)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_x $row_x
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "place_on_row: no row for [$inst getName]"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $best_x [[$best getBBox] yMin]
}

set centred 0
set moved_um 0.0
set firm {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated_net eq "NULL" || ![string match core_clk_level* [$clock_net getName]]} {
    continue
  }
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  if {![llength $points]} {
    continue
  }
  lassign [centroid $points] x y
  lassign [center_of $inst] old_x old_y
  set box [$inst getBBox]
  place_on_row $inst [expr {[ord::microns_to_dbu $x] - [$box getDX] / 2}] [expr {[ord::microns_to_dbu $y] - [$box getDY] / 2}]
  $inst setPlacementStatus FIRM
  lappend firm $inst
  set moved_um [expr {$moved_um + abs($x - $old_x) + abs($y - $old_y)}]
  incr centred
}
note [format "%d clock gates moved to the centre of their loads, %.1f um on average" $centred \
  [expr {$centred ? $moved_um / $centred : 0.0}]]
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

proc flops_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc arrival_at {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Each gate adds its own delay and the tree below it, so its flops land late.
# The gate is fed instead from a buffer of its own, which hangs on the level
# of the register tree that brings its flops nearest the ungated mean. The
# buffer stands beside that level's driver, so the level takes one pin and no
# long wire.
set gated_flops {}
foreach gate $gates {
  lappend gated_flops {*}[flops_below [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
}
set gated_set [lsort -unique $gated_flops]
set plain {}
foreach name [lsort -unique [flops_below [$block findNet $tap_net]]] {
  if {[lsearch -sorted $gated_set $name] < 0} {
    lappend plain $name
  }
}
set target [mean_arrival $plain]
note [format "ungated core_clk flops %d, mean arrival %.1f ps" [llength $plain] $target]

set tap_delay $::env(GATE_TAP_DELAY_PS)
set moves {}
foreach gate $gates {
  set inst  [sta::sta_to_db_inst $gate]
  set clock [$inst findITerm CLK]
  set excess [expr {[mean_arrival [flops_below [[$inst findITerm GCLK] getNet]]] - $target}]
  set here   [arrival_at $clock]
  set best_driver ""
  set best_error  [expr {abs($excess)}]
  set best_levels 0
  set net    [$clock getNet]
  set levels 0
  while {1} {
    set driver [buffer_driver $net]
    if {$driver eq "NULL" || [string match core_clk_trunk* [$driver getName]]} {
      break
    }
    incr levels
    set error [expr {abs($excess - ($here - [arrival_at [$driver findITerm Y]] - $tap_delay))}]
    if {$error < $best_error} {
      set best_driver $driver
      set best_error  $error
      set best_levels $levels
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$best_driver ne ""} {
    lappend moves [list $clock $best_driver]
  }
  note [format "gate %-60s late %6.1f ps, tap %d levels up, left %6.1f ps" [$inst getName] $excess $best_levels \
    [expr {$excess < 0 ? -$best_error : $best_error}]]
}
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set tap 0
# Each tap stands on the line from its driver towards its gate, at most
# GATE_TAP_REACH_UM from the driver. Taps that all stood on one driver made a
# hot spot on the supply rails.
set tap_reach $::env(GATE_TAP_REACH_UM)
foreach move $moves {
  lassign $move clock driver
  set buffer [odb::dbInst_create $block $tap_master gate_tap_$tap]
  set output [odb::dbNet_create $block gate_tap_$tap]
  lassign [center_of $driver] driver_x driver_y
  lassign [center_of [$clock getInst]] gate_x gate_y
  set distance [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]
  set share [expr {$distance > $tap_reach ? $tap_reach / $distance : 1.0}]
  $buffer setLocation [ord::microns_to_dbu [expr {$driver_x + $share * ($gate_x - $driver_x)}]] \
    [ord::microns_to_dbu [expr {$driver_y + $share * ($gate_y - $driver_y)}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
  [$buffer findITerm Y] connect $output
  $clock disconnect
  $clock connect $output
  incr tap
}
note "[llength $moves] gates fed from their own tap buffers"

# Leaf buffers left without a load go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
note "$removed leaf buffers left without loads removed"

# The tap delay above is an estimate. With the taps in place, a gate whose
# flops still land late moves its tap one level up the register tree, while
# that brings its flops nearer the ungated mean.
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set target [mean_arrival $plain]
  set moved 0
  for {set index 0} {$index < $tap} {incr index} {
    set buffer [$block findInst gate_tap_$index]
    foreach iterm [[$block findNet gate_tap_$index] getITerms] {
      if {[$iterm isInputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set excess [expr {[mean_arrival [flops_below [[$gate findITerm GCLK] getNet]]] - $target}]
    set input  [[$buffer findITerm A] getNet]
    set driver [buffer_driver $input]
    set upper  [buffer_driver [[$driver findITerm A] getNet]]
    if {$excess > 0 && $upper ne "NULL" && ![string match core_clk_trunk* [$upper getName]]} {
      set step [expr {[arrival_at [$driver findITerm Y]] - [arrival_at [$upper findITerm Y]]}]
      if {abs($excess - $step) < $excess} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$upper findITerm Y] getNet]
        incr moved
      }
    }
  }
  note [format "tap pass %d: ungated mean %.1f ps, %d taps moved up" $pass $target $moved]
  if {!$moved} {
    break
  }
}

# Gates that stand together and hang on one driver share one tap. In run 09
# each of 52 gates had its own tap within GATE_TAP_REACH_UM of the tree root,
# 52 wires of 40 to 125 um were charged from one spot, and the supply drop
# there read 2.20% against 2%. A shared tap stands GATE_TAP_SHARE of the way
# from its driver to its gates, so the root charges one wire a group. A group
# of GATE_TAP_TRUNK_GROUP gates or more (the flit hold buffers' 16 row gates)
# hangs on the trunk's end itself: on this placement that took those rows'
# flops from about 80 ps after the ungated mean to about 40, and the core_clk
# skew at SS with estimated wires from 116.9 to 89.5 ps (taps on every group
# or on groups of three and more loaded the trunk's end and read 131.1 and
# 106.1 ps).
set groups_by_driver [dict create]
for {set index 0} {$index < $tap} {incr index} {
  set buffer [$block findInst gate_tap_$index]
  foreach iterm [[$block findNet gate_tap_$index] getITerms] {
    if {[$iterm isInputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set driver [buffer_driver [[$buffer findITerm A] getNet]]
  lassign [center_of $gate] x y
  dict lappend groups_by_driver [$driver getName] [list $index $x $y]
}
set kept 0
foreach driver_name [dict keys $groups_by_driver] {
  lassign [center_of [$block findInst $driver_name]] driver_x driver_y
  foreach group [cluster_points [dict get $groups_by_driver $driver_name] $::env(GATE_TAP_SHARE_UM)] {
    lassign $group x y indices
    set keep [$block findInst gate_tap_[lindex $indices 0]]
    set keep_net [$block findNet gate_tap_[lindex $indices 0]]
    foreach index [lrange $indices 1 end] {
      set other [$block findInst gate_tap_$index]
      set other_net [$block findNet gate_tap_$index]
      foreach iterm [$other_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $keep_net
        }
      }
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
    }
    set from_name $driver_name
    set from_x $driver_x
    set from_y $driver_y
    if {[llength $indices] >= $::env(GATE_TAP_TRUNK_GROUP)} {
      # A large group hangs on the trunk's end, one stage above the gate
      # tree's root, with the trunk's tree cell.
      set trunk_end [buffer_driver [$block findNet $tap_net]]
      [$keep findITerm A] disconnect
      [$keep findITerm A] connect [$block findNet $tap_net]
      $keep swapMaster [[ord::get_db] findMaster $::env(GATE_TAP_TRUNK_CELL)]
      set from_name [$trunk_end getName]
      lassign [center_of $trunk_end] from_x from_y
    } elseif {[llength $indices] >= 3} {
      $keep swapMaster [[ord::get_db] findMaster $::env(CLOCK_RELAY_CELL)]
    }
    set share $::env(GATE_TAP_SHARE)
    $keep setLocation [ord::microns_to_dbu [expr {$from_x + $share * ($x - $from_x)}]] \
      [ord::microns_to_dbu [expr {$from_y + $share * ($y - $from_y)}]]
    $keep setPlacementStatus PLACED
    note [format "gate tap %s feeds %d gates around (%.1f, %.1f) from %s" [$keep getName] [llength $indices] $x $y $from_name]
    incr kept
  }
}
note "$tap gate taps merged into $kept"

# ------------------------------------------------------------------------------
# Macro clock pins on the trees
# ------------------------------------------------------------------------------

# Each macro pin gets a buffer of its own beside the pin, fed from the input
# net of the nearest ungated leaf buffer of its clock. The macro is then
# clocked with its flops, and the stub from the tree to the pin keeps a clean
# edge. Gated leaves are never used, since they would stop the SRAM clock.
proc leaf_buffers_of {root_net_name} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $root_net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      foreach load [$next getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend found $inst
          break
        }
      }
      lappend pending $next
    }
  }
  return $found
}

set macro_tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set leaves [dict create]
foreach item $macro_pins {
  lassign $item iterm net_name
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_buffers_of $net_name]
  }
  set pin_box [$iterm getBBox]
  set pin_x [um [$pin_box xCenter]]
  set pin_y [um [$pin_box yCenter]]
  set best ""
  set best_distance 1e9
  foreach buffer [dict get $leaves $net_name] {
    lassign [center_of $buffer] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under $net_name for [[$iterm getInst] getName]"
  }
  set target_net [[$best findITerm A] getNet]
  set name [string map {. _ \\ "" [ _ ] _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $macro_tap_master macro_tap_$name]
  set output [odb::dbNet_create $block macro_tap_$name]
  $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $target_net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  note [format "%s/%s on %s through macro_tap_%s, %.1f um from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$target_net getName] $name $best_distance [$best getName]]
}
# ------------------------------------------------------------------------------
# Test clock mux inputs
# ------------------------------------------------------------------------------

# The tree builder moves each test clock mux's AO22 to the centre of its
# tree. Its select inverter and the buffers that placement gave its scan_clk
# and test_mode pins follow it, so that the nets into the gate, which the
# resizer may not buffer, stay short (run 07: 622 ps at SS on the APB mux's
# select net).
foreach mux {u_trace_clock_mux u_apb_clock_mux} {
  set select [$block findInst $mux.u_select]
  lassign [$select getLocation] x y
  foreach iterm [$select getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] &&
          ([string match clock_mux_stub_* [$inst getName]] || [$inst getName] eq "$mux.u_mode_invert")} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        note "[$inst getName] moved beside $mux.u_select"
      }
    }
  }
  set invert [$block findInst $mux.u_mode_invert]
  set input [[$invert findITerm A] getNet]
  foreach driver [$input getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [string match clock_mux_stub_* [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      note "[$inst getName] moved beside $mux.u_mode_invert"
    }
  }
}

# ------------------------------------------------------------------------------
# Lone registers behind gates
# ------------------------------------------------------------------------------

# The tree builder leaves a gate output with one register unbuffered, so that
# register lands a stage early. In run 21 two such registers read 262.5 and
# 268.5 ps at SS, against 283.3 ps for the next earliest. Each gets a buffer
# of its own beside it.
set lone_master [[ord::get_db] findMaster $::env(LONE_SINK_CELL)]
set lone 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set sink [lindex $loads 0]
  if {[[$sink getMTerm] getName] ne "CLK" || [string match BUF* [[[$sink getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $lone_master lone_sink_$lone]
  set output [odb::dbNet_create $block lone_sink_$lone]
  $output setSigType CLOCK
  lassign [center_of [$sink getInst]] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $sink disconnect
  $sink connect $output
  note "lone register [[$sink getInst] getName] behind [$inst getName] gets lone_sink_$lone"
  incr lone
}
note "$lone lone registers behind gates buffered"

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

# A scan lockup latch takes the clock of the flop ahead of it in the chain and
# acts on the falling edge, which reaches it about 20 ps after the rising
# edge at SS. In run 21 two latches on one gated leaf read 347.5 ps, 6.5 ps
# after the latest flop. A latch passes shift data alone, and in shift every
# gate is open, so each latch moves to the leaf within LATCH_REACH_UM that
# brings its falling edge nearest the ungated mean, where that is nearer than
# its own. Leaves are judged by their flops near the latch.
#
# The leaf's driver must also stand within LATCH_WIRE_UM of the latch. In run
# 23 a latch took a leaf whose registers came within reach but whose BUFx16f
# stood 80 um away, and that wire gave its clock pin 71.2 ps of slew at TT
# (limit 60 ps). The placement estimate had read it below CLOCK_SLEW_RELAY_PS.
detailed_placement
estimate_parasitics -placement
set target [mean_arrival $plain]
set flop_nets [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center_of $inst] x y
  dict lappend flop_nets [[[$inst findITerm CLK] getNet] getName] [list [get_full_name $pin] $x $y]
}
set leaf_drivers [dict create]
foreach net_name [dict keys $flop_nets] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaf_drivers $net_name [center_of [$driver getInst]]
  }
}
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set moved_latches 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latch [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match DLL* [[$latch getMaster] getName]]} {
    continue
  }
  set falling [expr {[get_property $pin arrival_max_fall] - $half_period}]
  set offset  [expr {$falling - [get_property $pin arrival_max_rise]}]
  set iterm [$latch findITerm CLK]
  set from [[$iterm getNet] getName]
  lassign [center_of $latch] latch_x latch_y
  set best $from
  set best_error [expr {abs($falling - $target)}]
  set best_wire -
  dict for {net_name points} $flop_nets {
    if {![dict exists $leaf_drivers $net_name]} {
      continue
    }
    lassign [dict get $leaf_drivers $net_name] driver_x driver_y
    set wire [expr {abs($driver_x - $latch_x) + abs($driver_y - $latch_y)}]
    if {$wire > $::env(LATCH_WIRE_UM)} {
      continue
    }
    set near {}
    foreach point $points {
      lassign $point name x y
      if {abs($x - $latch_x) + abs($y - $latch_y) <= $::env(LATCH_REACH_UM)} {
        lappend near $name
      }
    }
    if {![llength $near]} {
      continue
    }
    set error [expr {abs([mean_arrival $near] + $offset - $target)}]
    if {$error < $best_error} {
      set best $net_name
      set best_error $error
      set best_wire [format %.1f $wire]
    }
  }
  if {$best ne $from} {
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved_latches
  }
  note [format "lockup latch %s at %.1f ps (falling edge %.1f ps after rising) on %s, now %.1f ps from the ungated mean, driver %s um away" \
    [$latch getName] $falling $offset $best $best_error $best_wire]
}
note "$moved_latches lockup latches moved"

# ------------------------------------------------------------------------------
# Slow clock pins
# ------------------------------------------------------------------------------

# In run 07 five counter flops on one 30-sink APB leaf net read 65.4 ps of
# clock pin slew at TT (limit 60 ps), 80.6 ps at SS with estimated wires. Any
# multi-sink leaf net whose sinks read more than CLOCK_SLEW_RELAY_PS at SS
# here is split by its groups of sinks, or, with one group, gets a stronger
# buffer.
detailed_placement
estimate_parasitics -placement
# The drive strength in a buffer's name: 12 for BUFx12f_ASAP7_75t_L.
proc drive_of {master_name} {
  if {![regexp {^BUFx([0-9]+)} $master_name -> drive]} {
    error "drive_of: no drive strength in $master_name"
  }
  return $drive
}
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_RELAY_PS)} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set slow_nets [[$iterm getNet] getName] 1
    }
  }
}
set relayed 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  set loads [leaf_loads $net]
  if {![llength $loads] || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    note "slow clock net $name left as it is: not a buffered leaf of clock pins and dummy loads alone"
    continue
  }
  lassign $loads driver sinks dummies
  # A shared gate tap keeps its place half way to its gates, and a single
  # sink has no groups: both get the stronger cell. Any other leaf is split
  # by its groups of sinks; one whose sinks stand together gets the stronger
  # cell at their centre.
  set made 0
  if {![string match gate_tap_* [$driver getName]] && [llength $sinks] > 1} {
    set made [split_leaf $driver $sinks]
    move_dummies $driver $dummies
  }
  # The stronger cell only ever replaces a weaker one: run 10's pass took
  # the two trunk-end taps from BUFx24 down to BUFx12f.
  if {!$made && [drive_of [[$driver getMaster] getName]] < [drive_of $::env(CLOCK_RELAY_CELL)]} {
    $driver swapMaster [[ord::get_db] findMaster $::env(CLOCK_RELAY_CELL)]
  }
  note "slow clock net $name: [expr {$made + 1}] leaves, driven by [[$driver getMaster] getName]"
  incr relayed
}
note "$relayed leaf nets slower than $::env(CLOCK_SLEW_RELAY_PS) ps at SS split or resized"
close $report

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
write_db $build/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_cts
report_clock_latency > $build/reports/cts_latency.txt
