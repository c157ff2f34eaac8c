# ==============================================================================
# check_views.tcl : hand-off views against each other and the block
# ==============================================================================

set views  $::env(VIEWS_DIR)
set work   $::env(CHECK_DIR)
set top    $::env(TOP)
set check  $::env(CHECK)
file mkdir $work

# The resets are bounded by a maximum delay that ignores clock latency. The
# model holds that latency inside its arcs, so their slack is not compared.
set unmatched_ports {core_rst_n trace_rst_n apb_rst_n}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return $lines
}

# Ports of the netlist view: {name direction msb lsb}, lsb empty for a bit
proc netlist_ports {file} {
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|assign|endmodule)} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

# Reads an SDC view and fails on any warning, which would mean that it names
# something the session does not hold.
proc read_view_sdc {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  if {[regexp {Warning|Error} $messages]} {
    puts $messages
    error "[file tail $file] does not read cleanly"
  }
}

# Ports with a budget in a boundary SDC: an input or output delay, no case
# analysis, and no clock on them
proc budget_ports {file} {
  set budgets {}
  set excluded {}
  foreach line [read_lines $file] {
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      lappend budgets $port
    } elseif {[regexp {^(set_case_analysis|create_clock) } $line]} {
      lappend excluded $port
    }
  }
  set ports {}
  foreach port [lsort -unique $budgets] {
    if {$port ni $excluded} {
      lappend ports $port
    }
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Pins and keep-out of the final database
# ------------------------------------------------------------------------------

if {$check eq "database"} {
  read_db $::env(FLOW_BUILD)/final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
  }

  set lines [list "die [um [$die dx]] [um [$die dy]]"]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines "keepout [um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]] [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lappend lines "port $name [string tolower [$bterm getIoType]] [llength [[$bterm getNet] getITerms]]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "shape $name [[$box getTechLayer] getName] [um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]] [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]]"
      }
    }
  }
  write_lines $work/database.txt $lines
  exit
}

# ------------------------------------------------------------------------------
# Port slack of the flat block, one mode and corner
# ------------------------------------------------------------------------------

# Each port gets its worst setup and hold slack, and the part of the
# difference to the model that follows from how the model is built. Its check
# arcs are nominal, so they miss the 5% derate on the block's own data delay
# and capture clock insertion. It has no clock reconvergence credit. A
# clock-to-output arc holds the nominal latest arrival, which the boundary
# derate makes early. Every timed port is compared, since a model error can
# sit on any port, and the model is least accurate on long port nets, which
# it holds as one lumped pin capacitance.
set ocv_derate 0.05

proc path_report {port side direction} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks $ends [get_ports $port] -path_delay $side -format json
  return [sta::redirect_string_end]
}

proc json_number {text key {start 0}} {
  if {![regexp -start $start "\"$key\": (\[^,\\s\]+)," $text -> value]} {
    error "no $key in the path report"
  }
  return [expr {$value * 1e12}]
}

# Returns the known difference (model less block, ps) and its parts: the
# block's data delay and capture clock arrival, the clock reconvergence
# credit and the arrival at the port.
proc known_difference {port side direction} {
  global ocv_derate
  set text [path_report $port $side $direction]
  set crpr [json_number $text crpr]
  set data_arrival [json_number $text data_arrival_time]

  if {$direction eq "output"} {
    set known [expr {0.0 - abs($crpr)}]
    if {$side eq "min"} {
      set latest [json_number [path_report $port max $direction] data_arrival_time]
      set known [expr {$known + $latest * (1.0 - $ocv_derate) / (1.0 + $ocv_derate) - $data_arrival}]
    }
    return [list $known 0.0 0.0 $crpr $data_arrival]
  }

  set port_arrival [json_number $text arrival [string first "\"source_path\"" $text]]
  set target_start [string first "\"target_clock_path\"" $text]
  set target_end   [string first "\"data_arrival_time\"" $text]
  set clock_arrivals [regexp -all -inline {"arrival": ([^,\s]+),} [string range $text $target_start $target_end]]
  set data  [expr {$data_arrival - $port_arrival}]
  set clock [expr {[lindex $clock_arrivals end] * 1e12}]
  if {$side eq "max"} {
    set share [expr {$data * $ocv_derate / (1.0 + $ocv_derate) + $clock * $ocv_derate / (1.0 - $ocv_derate)}]
  } else {
    set share [expr {$data * $ocv_derate / (1.0 - $ocv_derate) + $clock * $ocv_derate / (1.0 + $ocv_derate)}]
  }
  return [list [expr {$share - abs($crpr)}] $data $clock $crpr $port_arrival]
}

proc slack_text {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

if {$check eq "flat"} {
  source flow/platform.tcl
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  read_platform_liberty $corner
  read_db $::env(FLOW_BUILD)/final.odb
  read_spef $views/$top.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "scan_shift"} {
    hold_shift_on_scan_flops
  }

  set budgets [budget_ports $views/${top}_${corner}_$mode.sdc]
  set lines [list [format "worst %.3f %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  set timed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name ni $budgets || [llength [[$bterm getNet] getITerms]] == 0} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    set port [get_ports $name]
    set setup [slack_text $port max]
    set hold  [slack_text $port min]
    lappend lines "port $name $setup $hold"
    if {$name in $unmatched_ports} {
      continue
    }
    foreach side {max min} slack [list $setup $hold] {
      if {$slack ne "none"} {
        lappend timed [list $name $direction $side $slack]
      }
    }
  }

  foreach entry $timed {
    lassign $entry name direction side slack
    lassign [known_difference $name $side $direction] difference data clock crpr arrival
    lappend lines [format "sample %s %s %s %.3f %.3f %.1f %.1f %.2f %.2f" \
      $name $direction $side $slack $difference $data $clock $crpr $arrival]
  }
  write_lines $work/flat_$::env(MODE)_$::env(CORNER).txt $lines
  exit
}

# ------------------------------------------------------------------------------
# Port slack of the model with its boundary SDC, one mode and corner
# ------------------------------------------------------------------------------

# A fresh OpenSTA session that reads the views and the kit library holding
# the port driver cell, and nothing else. The top module holds one instance
# of the model, with ports of the same names.
if {$check eq "model"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  set name   ${top}_${corner}_$mode

  read_liberty [lindex [glob $::env(LIB_COPY)/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib] 0]
  read_liberty $views/$name.lib

  set ports [netlist_ports $views/$top.v]
  set wrapper [list "module ${top}_boundary ([join [lmap port $ports {lindex $port 0}] {, }]);"]
  foreach port $ports {
    lassign $port port_name direction msb lsb
    set range [expr {$lsb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend wrapper "  $direction $range$port_name;"
  }
  lappend wrapper "  $top u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  lappend wrapper "endmodule"
  write_lines $work/boundary_$name.v $wrapper
  read_verilog $work/boundary_$name.v
  link_design ${top}_boundary

  read_view_sdc $views/$name.sdc

  # The arrival at each timed input is read at the port, before the port
  # driver, so it is the budget as the boundary SDC resolved it.
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    lappend lines "port $name [slack_text $port max] [slack_text $port min]"
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set arrivals {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$path_end eq "" || [$path_end is_unconstrained]} {
        lappend arrivals none
      } else {
        lappend arrivals [format %.3f [get_property [lindex [get_property $path_end points] 0] arrival]]
      }
    }
    lappend lines "arrival $name [join $arrivals]"
  }
  write_lines $work/model_${mode}_$corner.txt $lines
  exit
}

# ------------------------------------------------------------------------------
# Block SDC on the netlist view, one mode at SS
# ------------------------------------------------------------------------------

# A fresh OpenSTA session with the kit and SRAM Liberty, the netlist view,
# its SPEF and the block SDC of the mode, and nothing else.
if {$check eq "block"} {
  set mode $::env(MODE)
  foreach vt $::env(VT_LIST) {
    foreach lib [lsort [glob $::env(LIB_COPY)/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]] {
      read_liberty $lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_COPY)/$macro.lib
  }
  read_verilog $views/$top.v
  link_design $top
  read_view_sdc $views/${top}_$mode.sdc
  read_spef $views/$top.spef
  write_lines $work/block_$mode.txt [list [format "worst %.3f %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  exit
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

if {$check ne "compare"} {
  error "unknown check $check"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "pass  $message"
}

set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$top.lef"}]
set runs $::env(CHECK_RUNS)

# Pin shapes are written from the database grid of 1 nm, so a shape that
# moved by one grid step or more is a mismatch.
set pin_tolerance_um 0.0005

# The model's slack must lie within this of its expected range, in ps. A
# Liberty model turns every port net into a lumped pin capacitance, so the
# shielding of the driver by the wire resistance is lost. On run 15's
# database, with models written from the port transitions, that leaves up to
# 2.6 ps (scan_out[7] at SS in scan_shift); the tolerance is about twice that.
# A long, resistive port net is outside this tolerance. The top level charges
# the whole net through the port driver while the model still holds the net's
# own delay and transition, so the model's hold slack there is several ps
# high. Such a port fails the check until its buffer stands beside the pin.
set slack_tolerance_ps 5.0

# ------------------------------------------------------------------------------
# Ports of netlist, Liberty and LEF
# ------------------------------------------------------------------------------

# Bits as {name direction}, buses as {name msb lsb}
set netlist_bits {}
set netlist_buses {}
foreach port [netlist_ports $views/$top.v] {
  lassign $port name direction msb lsb
  if {$lsb eq ""} {
    lappend netlist_bits [list $name $direction]
    continue
  }
  lappend netlist_buses [list $name $msb $lsb]
  for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
    lappend netlist_bits [list "$name\[$index\]" $direction]
  }
}
set netlist_bits  [lsort $netlist_bits]
set netlist_buses [lsort $netlist_buses]

proc liberty_ports {file} {
  set types {}
  set buses {}
  set bits {}
  set type ""
  set pin ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*type \("([^"]+)"\)} $line -> type]} {
      continue
    }
    if {$type ne "" && [regexp {bit_from : (\d+);} $line -> from]} {
      dict set types $type from $from
    }
    if {$type ne "" && [regexp {bit_to : (\d+);} $line -> to]} {
      dict set types $type to $to
      set type ""
    }
    if {[regexp {^\s*bus\("([^"]+)"\)} $line -> bus]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*bus_type : (\S+);} $line -> bus_type]} {
      lappend buses [list $bus [dict get $types $bus_type from] [dict get $types $bus_type to]]
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*direction : (\S+);} $line -> direction]} {
      lappend bits [list $pin $direction]
      set pin ""
    }
  }
  return [list [lsort $bits] [lsort $buses]]
}

# The models list the supply pins VDD and VSS as plain inputs. The LEF
# names the supply pins, and they are left out of the Liberty comparison.
set supply_pins {}
foreach line [read_lines $lef_file] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set current $pin
  } elseif {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    lappend supply_pins $current
  }
}

foreach run $runs {
  lassign [split $run :] mode corner
  set file $views/${top}_${corner}_$mode.lib
  lassign [liberty_ports $file] bits buses
  set bits [lmap bit $bits {expr {[lindex $bit 0] in $supply_pins ? [continue] : $bit}}]
  if {$bits ne $netlist_bits} {
    set only_liberty [lmap bit $bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
    set only_netlist [lmap bit $netlist_bits {expr {$bit in $bits ? [continue] : $bit}}]
    fail "[file tail $file]: ports differ from $top.v (Liberty only: [lrange $only_liberty 0 4], netlist only: [lrange $only_netlist 0 4])"
  } elseif {$buses ne $netlist_buses} {
    fail "[file tail $file]: bus ranges differ from $top.v"
  } else {
    pass "[file tail $file]: [llength $bits] port bits and [llength $buses] buses as in $top.v"
  }
}

# LEF pins, shapes and obstructions
set lef_bits {}
set lef_shapes {}
set lef_obstructions {}
set lef_size {}
set section ""
foreach line [read_lines $lef_file] {
  set line [string trim $line]
  if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set lef_size [list $width $height]
  } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
    set section pin
    set direction ""
    set use SIGNAL
  } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;} $line -> direction]} {
  } elseif {$section eq "pin" && [regexp {^USE (\S+) ;} $line -> use]} {
  } elseif {$section eq "pin" && $line eq "END $pin"} {
    if {$use eq "SIGNAL"} {
      lappend lef_bits [list $pin [string tolower $direction]]
    }
    set section ""
  } elseif {$line eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $line eq "END"} {
    set section ""
  } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin" && $use eq "SIGNAL"} {
      dict lappend lef_shapes $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "obstruction"} {
      dict lappend lef_obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}
set lef_bits [lsort $lef_bits]

if {$lef_bits ne $netlist_bits} {
  set only_lef     [lmap bit $lef_bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
  set only_netlist [lmap bit $netlist_bits {expr {$bit in $lef_bits ? [continue] : $bit}}]
  fail "[file tail $lef_file]: pins differ from $top.v (LEF only: [lrange $only_lef 0 4], netlist only: [lrange $only_netlist 0 4])"
} else {
  pass "[file tail $lef_file]: [llength $lef_bits] signal pins with the netlist's names and directions"
}

# ------------------------------------------------------------------------------
# LEF pins and keep-out against the database
# ------------------------------------------------------------------------------

set database_shapes {}
set keepouts {}
foreach line [read_lines $work/database.txt] {
  switch -- [lindex $line 0] {
    die     { set die_size [lrange $line 1 2] }
    keepout { lappend keepouts [lrange $line 1 4] }
    shape   { dict lappend database_shapes [lindex $line 1] [lrange $line 2 6] }
  }
}

if {abs([lindex $lef_size 0] - [lindex $die_size 0]) > $pin_tolerance_um
    || abs([lindex $lef_size 1] - [lindex $die_size 1]) > $pin_tolerance_um} {
  fail "LEF size $lef_size, die $die_size um"
}

proc same_shape {first second tolerance} {
  if {[lindex $first 0] ne [lindex $second 0]} {
    return 0
  }
  foreach a [lrange $first 1 4] b [lrange $second 1 4] {
    if {abs($a - $b) > $tolerance} {
      return 0
    }
  }
  return 1
}

set moved 0
dict for {pin shapes} $database_shapes {
  if {![dict exists $lef_shapes $pin]} {
    fail "pin $pin of the database has no shape in the LEF"
    incr moved
    continue
  }
  set lef_pin_shapes [dict get $lef_shapes $pin]
  set unmatched {}
  foreach shape $shapes {
    set found 0
    foreach other $lef_pin_shapes {
      if {[same_shape $shape $other $pin_tolerance_um]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend unmatched $shape
    }
  }
  if {[llength $unmatched] || [llength $lef_pin_shapes] != [llength $shapes]} {
    fail "pin $pin: database [join $shapes {, }] against LEF [join $lef_pin_shapes {, }] um"
    incr moved
  }
}
if {!$moved} {
  pass "[dict size $database_shapes] pin shapes in the LEF equal the database within $pin_tolerance_um um"
}

# Every routing layer of the abstract must cover the keep-out.
if {[llength $keepouts] != 1} {
  fail "expected the keep-out as the one placement blockage, found [llength $keepouts]"
} else {
  lassign [lindex $keepouts 0] kx0 ky0 kx1 ky1
  set keepout_area [expr {($kx1 - $kx0) * ($ky1 - $ky0)}]
  set uncovered {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered 0.0
    foreach box [expr {[dict exists $lef_obstructions $layer] ? [dict get $lef_obstructions $layer] : {}}] {
      lassign $box x0 y0 x1 y1
      set width  [expr {min($x1, $kx1) - max($x0, $kx0)}]
      set height [expr {min($y1, $ky1) - max($y0, $ky0)}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + $width * $height}]
      }
    }
    if {$covered < 0.9999 * $keepout_area} {
      lappend uncovered [format "%s %.1f%%" $layer [expr {100.0 * $covered / $keepout_area}]]
    }
  }
  if {[llength $uncovered]} {
    fail "keep-out ($kx0 $ky0 $kx1 $ky1) not covered in the abstract: [join $uncovered {, }]"
  } else {
    pass "keep-out ($kx0 $ky0 $kx1 $ky1) um covered on M1 to M9 in the abstract"
  }
}

# ------------------------------------------------------------------------------
# Block SDC against the design SDC
# ------------------------------------------------------------------------------

# Both time the same netlist and parasitics, so the worst slacks must agree
# to the printed digit.
foreach run $runs {
  lassign [split $run :] mode corner
  if {$corner ne "SS"} {
    continue
  }
  set design [lrange [lindex [read_lines $work/flat_${mode}_SS.txt] 0] 1 2]
  set handed [lrange [lindex [read_lines $work/block_$mode.txt] 0] 1 2]
  set message "${top}_$mode.sdc on $top.v at SS: worst setup and hold [join $handed { and }] ps, design SDC [join $design { and }] ps"
  if {abs([lindex $design 0] - [lindex $handed 0]) > 0.01 || abs([lindex $design 1] - [lindex $handed 1]) > 0.01} {
    fail $message
  } else {
    pass $message
  }
}

# ------------------------------------------------------------------------------
# Port slack: model with boundary SDC against the flat block
# ------------------------------------------------------------------------------

puts ""
puts "Sampled port nearest the tolerance per run: how far the model's slack lies outside"
puts "its expected range (negative: inside), and the slack in ps."
puts [format "%-11s %-6s %5s %7s %7s  %-22s %-4s %9s %9s %9s" mode corner ports sampled outside port side block model known]
foreach run $runs {
  lassign [split $run :] mode corner
  set flat  {}
  set model {}
  set samples {}
  foreach line [read_lines $work/flat_${mode}_$corner.txt] {
    switch -- [lindex $line 0] {
      port   { dict set flat [lindex $line 1] [lrange $line 2 3] }
      sample { lappend samples [lrange $line 1 end] }
    }
  }
  set arrivals {}
  foreach line [read_lines $work/model_${mode}_$corner.txt] {
    switch -- [lindex $line 0] {
      port    { dict set model [lindex $line 1] [lrange $line 2 3] }
      arrival { dict set arrivals [lindex $line 1] [lrange $line 2 3] }
    }
  }

  set compared 0
  dict for {port slacks} $flat {
    if {$port in $unmatched_ports} {
      continue
    }
    if {![dict exists $model $port]} {
      fail "$mode $corner: port $port missing in the model session"
      continue
    }
    foreach side {setup hold} flat_slack $slacks model_slack [dict get $model $port] {
      if {($flat_slack eq "none") != ($model_slack eq "none")} {
        fail "$mode $corner: $port $side slack $flat_slack in the block, $model_slack with the model"
      }
    }
    incr compared
  }

  set worst {-1e9 - - - - -}
  foreach sample $samples {
    lassign $sample port direction side flat_slack known data clock crpr flat_arrival
    set index [expr {$side eq "max" ? 0 : 1}]
    set model_slack [lindex [dict get $model $port] $index]
    if {$model_slack eq "none"} {
      fail "$mode $corner: $port $side has no slack with the model"
      continue
    }

    # A later arrival at an input costs setup slack and gives hold slack.
    set driver 0.0
    if {$direction eq "input"} {
      set driver [expr {[lindex [dict get $arrivals $port] $index] - $flat_arrival}]
      set known [expr {$known + ($side eq "max" ? -$driver : $driver)}]
    }

    # The model takes its worst nominal endpoint, which need not be the
    # block's worst. Its slack is then lower than the known difference
    # predicts, but never below the lost reconvergence credit.
    set difference [expr {$model_slack - $flat_slack}]
    set lower [expr {($side eq "max" ? -$driver : $driver) - abs($crpr)}]
    set outside [expr {max($difference - $known, $lower - $difference)}]
    if {$outside > [lindex $worst 0]} {
      set worst [list $outside $port $side $flat_slack $model_slack $known]
    }
    if {$outside > $slack_tolerance_ps} {
      fail [format "%s %s: %s %s slack %.2f ps in the block, %.2f ps with the model, expected %.2f to %.2f ps more (data %.1f, clock %.1f, crpr %.2f, driver %.2f)" \
        $mode $corner $port $side $flat_slack $model_slack $lower $known $data $clock $crpr $driver]
    }
  }
  lassign $worst outside port side flat_slack model_slack known
  puts [format "%-11s %-6s %5d %7d %7.2f  %-22s %-4s %9s %9s %9s" $mode $corner $compared [llength $samples] \
    $outside $port $side $flat_slack $model_slack [format %.2f $known]]
}

puts ""
if {$failures} {
  puts "check_views: FAIL, $failures mismatches"
  exit 1
}
puts "check_views: PASS"
