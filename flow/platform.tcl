# ==============================================================================
# platform.tcl : ASAP7 views and parasitics for OpenROAD
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set libdir   $::env(LIB_COPY)

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

proc read_platform_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# ------------------------------------------------------------------------------
# Liberty, one set per corner
# ------------------------------------------------------------------------------

# The cell libraries go first so that the SDC units are ps and fF. The
# fakeram views are typical only, so the same file stands in every corner
# and the SDC derates those instances by 10%.
proc read_platform_liberty {corners} {
  global libdir
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach vt $::env(VT_LIST) {
      foreach lib [lsort [glob $libdir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
        read_liberty {*}$options $lib
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty {*}$options $libdir/$macro.lib
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis; the values are those of the extraction rules.
proc set_platform_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Shift mode in OpenSTA
# ------------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The scan flops alone are
# held in shift here and the gates' SE pins are left to scan_en.
proc hold_shift_on_scan_flops {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set_input_delay 0.0 -clock scan_clk [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# The platform bars every fractional drive (*xp*), the HB delay cells too.
# Hold repair gets them back in LVT and RVT: one of them stands for two or
# three plain buffers on a short scan path.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Each rail has bumps on a 50 um grid with 16 um pads, VSS offset from VDD by
# half a pitch in x and y, and the whole array centred on the die. Returns the
# centre of the lower left VDD bump in um.
set bump_pitch    50.0
set bump_pad_half 8.0

proc bump_origin {block} {
  global bump_pitch bump_pad_half
  set die  [$block getDieArea]
  set step [expr {$bump_pitch / 2.0}]
  set origin {}
  foreach size [list [$die dx] [$die dy]] {
    set size  [ord::dbu_to_microns $size]
    set count [expr {int(floor(($size - 2.0 * $bump_pad_half) / $step)) + 1}]
    lappend origin [expr {($size - ($count - 1) * $step) / 2.0}]
  }
  return $origin
}
