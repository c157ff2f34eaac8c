# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 and M8 at twice run 07's density: with the trace FIFO grid alone, the
# south-east corner still read 2.3% (VDD) and 2.8% (VSS) of drop, since its
# VSS is fed from the bump column 30 um west of it; with these, 1.84% on both
# rails (sign-off's ir check on run 07's routed database with this grid).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.525 -pitch 6.25 -offset 2.0

# The M9 straps follow the bumps: a VDD strap 6.25 um east of each VDD bump
# centre and a VSS strap 6.25 um west of each VSS bump centre, both under the
# 16 um pads. pdngen draws VSS first, VDD 12.5 um after it.
set block [ord::get_db_block]
set bump_x [lindex [bump_origin $block] 0]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m9_offset [expr {fmod($bump_x + 6.25 - 12.5 - $core_x + 50.0, 25.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 10.9  -pitch 25.0 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the M6-M7 cuts 34 nm apart and the M8-M9 cuts too close for
# the GDS merge; these pitches meet the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The trace FIFO memories draw the most current a square (run 07: 2.82% VDD
# and 2.98% VSS drop at them, against 2% for the rail), and the core's M5
# straps cross their 8.4 um width only once or twice. Their grid adds five
# M5 pairs over the body of each, clear of the pin edge on the east side
# (the memories stand mirrored) and of the halo, so that each M4 supply bar
# meets M5 every 1.08 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {MY} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 2.5 -number_of_straps 5
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

# The SRAM supply pins run east-west on M4; the core M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
