# ==============================================================================
# write_sdf.tcl : SDF of the final netlist at one corner
# ==============================================================================

source flow/platform.tcl

set corner   $::env(SDF_CORNER)
set database $::env(SDF_DB)
set sdf_file $::env(SDF_FILE)

read_platform_liberty $corner
read_db $database
set_platform_rc

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The mode SDC is left out, because its case analysis and derates would change
# the arcs and delays written. Only the port slews and loads are taken from it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The simulation is only worth its run time on extracted parasitics, so a
# missing SPEF stops the script rather than falling back to estimates.
if {![info exists ::env(SDF_SPEF)] || ![file exists $::env(SDF_SPEF)]} {
  puts "write_sdf: no extracted SPEF given (SDF_SPEF)"
  exit 1
}
read_spef $::env(SDF_SPEF)
puts "write_sdf: parasitics from $::env(SDF_SPEF)"

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

# The SDF is written in ps, and four digits are finer than the 10 fs to which
# the netlist simulation rounds its delays.
file mkdir [file dirname $sdf_file]
write_sdf -digits 4 -no_timestamp $sdf_file
puts "write_sdf: $corner corner written to $sdf_file"
