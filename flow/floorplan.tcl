# ==============================================================================
# floorplan.tcl : core, keep-out, rows, macros, pins, taps, grid
# ==============================================================================

source flow/platform.tcl
read_platform_liberty SS

set build $::env(FLOW_BUILD)
read_db $build/scan.odb
set block [ord::get_db_block]
set_platform_rc

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Standard cells and macros fill CORE_UTILIZATION of the core less the
# keep-out, which takes KEEPOUT_WIDTH by KEEPOUT_HEIGHT of the core.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set keepout_share [expr {$::env(KEEPOUT_WIDTH) * $::env(KEEPOUT_HEIGHT)}]
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION) / (1.0 - $keepout_share)}]
set site_width 0.054
set row_height 0.270
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set core_width  [expr {$site_width * round($core_height * $::env(CORE_ASPECT) / $site_width)}]

# The outline fixed at RTL freeze wins over the one computed here, which is
# only reported.
set computed [format "%.3f x %.3f" $core_width $core_height]
if {$::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}

set margin [expr {$row_height * round($::env(CORE_MARGIN_UM) / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set sizing [open $build/reports/floorplan.txt w]
puts $sizing [format "cell area        %10.1f um2" $cell_area]
puts $sizing [format "macro area       %10.1f um2" $macro_area]
puts $sizing [format "core             %10.2f x %.2f um (computed %s um)" $core_width $core_height $computed]
puts $sizing [format "utilization      %10.1f %% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height * (1.0 - $keepout_share))}]]
puts $sizing [format "die              %10.2f x %.2f um" $die_width $die_height]

# ------------------------------------------------------------------------------
# Keep-out for the trace-clock PLL
# ------------------------------------------------------------------------------

# The north-east corner takes no cell and no wire on any layer.
set keepout_x0 [expr {$margin + $site_width * round($core_width * (1.0 - $::env(KEEPOUT_WIDTH)) / $site_width)}]
# The south edge sits half a row above a rail. On a rail, pdngen would drop
# that rail where it enters the keep-out and leave the row below unpowered.
set keepout_y0 [expr {$margin + $row_height * round($core_height * (1.0 - $::env(KEEPOUT_HEIGHT)) / $row_height) + $row_height / 2.0}]
set keepout_x1 $die_width
set keepout_y1 $die_height
puts $sizing [format "keep-out         %10.2f %.2f %.2f %.2f um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
close $sizing

set keepout [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
  [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
      [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
  }
}

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows that reach the keep-out end at its west edge. tapcell cuts rows at
# macros but not at placement blockages, and would put end caps inside it.
set keepout_x0_dbu [ord::microns_to_dbu $keepout_x0]
set keepout_y0_dbu [ord::microns_to_dbu $keepout_y0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0_dbu || [$box xMax] <= $keepout_x0_dbu} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([$box xMin] < $keepout_x0_dbu) ? ($keepout_x0_dbu - [$box xMin]) / [$site getWidth] : 0}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# A 25 um tap pitch keeps every cell within the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------

write_db $build/floorplan.odb
