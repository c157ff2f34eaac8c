# ==============================================================================
# route.tcl : detailed routing, fill and the final database
# ==============================================================================

set build $::env(FLOW_BUILD)
read_db $build/global_route.odb
set_thread_count 8

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)
read_guides $build/route.guide
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/routed.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, so that no decap shape meets a routed wire. Each gap
# takes the fillers of its neighbours' Vt, so all three sets are offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Routed and filled database, ahead of the ECO rounds
# ------------------------------------------------------------------------------

write_db  $build/filled.odb
write_def $build/filled.def
write_verilog -remove_cells $fillers $build/filled.v
