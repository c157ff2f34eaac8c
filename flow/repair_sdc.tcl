# ==============================================================================
# repair_sdc.tcl : the mode's SDC in the repair sessions after the tree
# ==============================================================================

# The port budgets take as reference the register nearest the mean clock
# arrival at the moment the SDC is read. A repair session reads the SDC once
# before its parasitic estimates, which need the clocks to give clock nets
# their own wire model and the global router to keep clock nets on their
# layers, and once more after them, so that the reference register is picked
# on arrivals with wires. Picked on arrivals without wires, as up to run 24,
# it read the hold of up_lane_data[1] at FF in mode_a 12.4 ps better than
# the estimates did (+16.0 against +3.6 ps on run 24's global-route
# database), the repair left the lane inputs at its margin, and the
# extracted layout missed by 1.0 ps.
proc read_repair_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # scan_en stays free in the functional modes, so that shift paths get hold
  # repair with the rest. The shift mode holds the scan flops instead of
  # scan_en, which would stop the clock at every gate in OpenSTA.
  if {$mode eq "scan_shift"} {
    hold_shift_on_scan_flops
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}
