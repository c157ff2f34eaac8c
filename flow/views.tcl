# ==============================================================================
# views.tcl : one hand-off view from the final database
# ==============================================================================

source flow/platform.tcl

set build  $::env(FLOW_BUILD)
set views  $::env(VIEWS_DIR)
set view   $::env(VIEW)
set top    $::env(TOP)
file mkdir $views

proc write_text {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Whether an SDC line names one of the given objects
proc names_any {line names} {
  set words [regsub -all {[\{\}\[\]]} $line " "]
  foreach name $names {
    if {$name in $words} {
      return 1
    }
  }
  return 0
}

# Generated clock name to its master and source pin query, from write_sdc output
proc generated_clocks {text} {
  set masters {}
  foreach line [split $text \n] {
    if {[regexp {^create_generated_clock .*-name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\].*(\[get_pins \{[^\}]*\}\])} \
            $line -> name master pins]} {
      dict set masters $name [list $master [string range $pins 1 end-1]]
    }
  }
  return $masters
}

# ------------------------------------------------------------------------------
# Abstract LEF and the folder's README
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef $views/$top.lef

  set block [ord::get_db_block]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  if {[llength $keepout] != 1} {
    error "expected one placement blockage, the keep-out, and found [llength $keepout]"
  }
  set keepout [lindex $keepout 0]
  set die [$block getDieArea]
  set die_size [format "%.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set commit [expr {[catch {exec git describe --always --dirty} hash] ? "unknown" : $hash}]
  set files {}
  foreach {file contents} [list \
    $top.gds                  "Layout, $die_size" \
    $top.lef                  "Abstract with pins, obstructions and the keep-out" \
    $top.v                    "Netlist after the last ECO round" \
    $top.spef                 "Parasitics, one extraction for every corner" \
    ${top}_CORNER_MODE.lib    "Timing model of one mode at one corner" \
    ${top}_CORNER_MODE.sdc    "Boundary constraints for that model" \
    ${top}_MODE.sdc           "Block constraints for the netlist with its SPEF" \
  ] {
    lappend files [format "  %-28s %s" $file $contents]
  }

  write_text $views/README.txt [list \
    "$top hand-off views, written by make views at $commit from the final database" \
    "" \
    "1. Files" \
    "" \
    "The folder holds the views listed below. CORNER is SS, TT or FF and MODE" \
    "is mode_a, mode_b or scan_shift." \
    "" \
    [format "  %-28s %s" File Contents] \
    {*}$files \
    "" \
    "2. Parasitics" \
    "" \
    "The kit has one set of extraction rules (rcx_patterns.rules, a single" \
    "model with no process or temperature corners). $top.spef is therefore" \
    "one OpenRCX extraction of the routed database, and it serves SS, TT and" \
    "FF alike, with the wire resistance of the rules' own conditions." \
    "" \
    "3. Timing models" \
    "" \
    "Each model is written by write_timing_model in a session of its own," \
    "with one corner loaded and the extracted parasitics. core_clk is" \
    "generated inside the block at the rate mux output, so the core" \
    "registers are modelled against the PLL clock port of the mode (clk_a in" \
    "mode_a, clk_b in mode_b). Every input is driven ideally with the" \
    "transition that its BUFx2_ASAP7_75t_R driver gives at the port, so the" \
    "driver delay is counted once, at the top level." \
    "" \
    "The models carry nominal delays, because write_timing_model sets the" \
    "session's derates aside. The boundary SDC applies the 5% derate again," \
    "which covers the clock-to-output arcs. The setup and hold arcs of the" \
    "inputs are checks and take no derate, so they leave out 5% of the" \
    "block's own data delay and capture clock insertion, and the clock" \
    "reconvergence credit as well. A clock-to-output arc holds the latest" \
    "arrival only, so output hold read from a model is optimistic by the" \
    "early-late spread of the path. Each port net becomes a lumped pin" \
    "capacitance. make check-views lists the differences on this build." \
    "The models also list VDD and VSS as plain input pins." \
    "" \
    "4. Constraints" \
    "" \
    "Port budgets in the design count from the mean clock arrival at the" \
    "block's registers, through a reference register pin. A boundary file" \
    "has every budget resolved into a plain number against the clock port," \
    "with the clock arrival of its corner added, so each corner has its own" \
    "file. It names only ports and clocks on ports, and it reads standalone" \
    "with the model of the same name and the kit's INVBUF library of that" \
    "corner, which holds the port driver. The reset ports keep a maximum" \
    "delay that ignores clock latency, which a model with the latency inside" \
    "its arcs cannot reproduce, so their slack read from a model is" \
    "optimistic by the capture clock insertion delay." \
    "" \
    "A block file is the write_sdc output of the design constraints at SS," \
    "with library cells named without their corner's library." \
    "It keeps the reference register pins, which are cells of $top.v, and" \
    "the constraints inside the block (core_clk, the stopped PLL branch, the" \
    "crossings). It sources nothing and uses no variable." \
    "" \
    "5. Keep-out" \
    "" \
    [format "The keep-out for the trace-clock PLL is the rectangle (%.3f, %.3f) to" {*}[lrange $keepout 0 1]] \
    [format "(%.3f, %.3f) um. The block has no cell, wire or pin there, and the" {*}[lrange $keepout 2 3]] \
    "abstract covers it with an obstruction on every routing layer, as the" \
    "database does. The kit's technology LEF defines no OVERLAP layer, so the" \
    "macro outline stays rectangular, and a PLL placed over that corner" \
    "needs an overlap allowance at the top level." \
  ]
  exit
}

# ------------------------------------------------------------------------------
# Boundary SDC of one corner and mode, block SDC of the mode at SS
# ------------------------------------------------------------------------------

# A budget against a reference pin counts from that pin's clock arrival, and
# a budget against a generated clock from the arrival at its source pin. The
# timer takes the late arrival for -max and the early one for -min, on both
# input and output delays, so the resolved number does too.
proc resolve_budget {line masters} {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value rest]} {
    return [list $line]
  }
  set reference ""
  if {[regexp {^(.*)-reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} $rest -> before query after]} {
    set reference [eval [string range $query 1 end-1]]
    set rest "$before$after"
  }
  regexp {\[get_clocks \{(\S+)\}\]} $rest -> clock
  if {$reference eq "" && [dict exists $masters $clock]} {
    lassign [dict get $masters $clock] master query
    set reference [eval $query]
  }
  if {[dict exists $masters $clock]} {
    set rest [string map [list "{$clock}" "{[lindex [dict get $masters $clock] 0]}"] $rest]
  }
  if {$reference eq ""} {
    return [list "set_${direction}_delay $value $rest"]
  }

  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" "$rest "]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {max min}
    set rest "-SIDE $rest"
  }
  set sign [expr {$direction eq "input" ? 1.0 : -1.0}]
  set lines {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_rise]
    set resolved [format %.4f [expr {$value + $sign * $arrival}]]
    lappend lines "set_${direction}_delay $resolved [string map [list -SIDE -$side] $rest]"
  }
  return $lines
}

# A boundary holds clocks on ports, uncertainty, port budgets, case analysis
# on ports, exceptions between ports, drivers, loads and the global derates.
# Lines that name a pin, cell, net or library cell inside the block, or a
# clock generated inside it, are left out, and so are exceptions between
# clocks, which only act on paths inside the block. current_design goes too,
# because the file is read in a top level that holds the model.
proc boundary_lines {text} {
  set masters [generated_clocks $text]
  set kept {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} {
      continue
    }
    foreach resolved [resolve_budget $line $masters] {
      if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $resolved]
          || [names_any $resolved [dict keys $masters]]} {
        continue
      }
      if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path)} $resolved]
          && [string match *get_clocks* $resolved]} {
        continue
      }
      lappend kept $resolved
    }
  }
  return $kept
}

if {$view eq "sdc"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  set name   ${top}_${corner}_$mode
  read_platform_liberty $corner
  read_db $build/final.odb
  read_spef $build/final.spef

  # The parasitics are read first, because the SDC picks its port reference
  # registers from the clock arrival at the moment it is read.
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "scan_shift"} {
    hold_shift_on_scan_flops
  }

  # Library cells are named without their library, which carries the corner
  # in its name.
  file mkdir $build/views
  write_sdc -no_timestamp $build/views/$name.written
  set channel [open $build/views/$name.written]
  set written [regsub -all {get_lib_cells \{[^/\}]+/} [read $channel] "get_lib_cells \{*/"]
  close $channel
  set text [string map [list "\\\n" " "] $written]

  write_text $views/$name.sdc [concat [list \
    "# $name.sdc : boundary constraints of $top, $mode at $corner" \
    "# Budgets are against the clock ports and include the clock arrival at $corner." \
  ] [boundary_lines $text]]

  # The reference pins of the block SDC are those chosen at SS, and the
  # timer evaluates them at every corner.
  if {$corner eq "SS"} {
    write_text $views/${top}_$mode.sdc [list \
      "# ${top}_$mode.sdc : block constraints of $top, $mode, for $top.v and $top.spef" \
      [string trimright $written]]
  }

  # Constraints for the model session. write_timing_model makes no arc to a
  # clock defined on a pin inside the block, so core_clk is left out and
  # the PLL port clock reaches the core registers. The port budgets go too:
  # the model sets them aside in any case, and deleting core_clk after a full
  # read would leave input delays with reference pins on a deleted clock,
  # on which OpenSTA crashes. Each port driver is replaced by the transition
  # it gives at the port, because write_timing_model counts a driving cell
  # into every arc from its input, and set_drive 0 does not remove one.
  # set_drive is not used either: it replaces each input transition with an
  # ideal edge, and a clock port with an ideal edge makes every clock-to-output
  # arc about 6 ps short at SS.
  set masters [generated_clocks $text]
  set model {}
  foreach line [split $text \n] {
    if {[regexp {^(#|create_generated_clock|set_input_delay|set_output_delay|set_driving_cell)} $line]
        || [names_any $line [dict keys $masters]]} {
      continue
    }
    lappend model $line
  }
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [format %.3f [get_property $port slew_${side}_$edge]]
        lappend model "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  write_text $build/views/$name.sdc $model
  file delete $build/views/$name.written
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner and mode
# ------------------------------------------------------------------------------

if {$view eq "liberty"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  set name   ${top}_${corner}_$mode
  read_platform_liberty $corner
  read_db $build/final.odb
  read_sdc $build/views/$name.sdc
  read_spef $build/final.spef

  # Nothing is timed before write_timing_model: it sets the port loads aside
  # and recomputes, and delays already computed with the loads would count
  # them twice into each clock-to-output table.
  write_timing_model -library_name $name -cell_name $top $views/$name.lib
  exit
}

error "unknown view $view"
