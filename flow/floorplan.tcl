# ==============================================================================
# floorplan.tcl
# PLL keep-out, macros and scan swap after floorplan
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The keep-out is 24 um square from the core's southwest corner and reaches out
# to the die corner, so no pin or wire below M6 lands in the margin beside it.
set keepout [expr { round($::env(PLL_KEEPOUT_UM) * $dbu) }]
set keepout_x1 [expr { [$core xMin] + $keepout }]
set keepout_y1 [expr { [$core yMin] + $keepout }]

odb::dbBlockage_create $block 0 0 $keepout_x1 $keepout_y1
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] 0 0 $keepout_x1 $keepout_y1
}

# Rows start again at the keep-out's east edge, so that no tap, filler or
# follow-pin rail is put inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1 } {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set skip  [expr { int(ceil(double($keepout_x1 - [$box xMin]) / $site_width)) }]
  set sites [expr { [$row getSiteCount] - $skip }]
  set name   [$row getName]
  set orient [$row getOrient]
  set x      [expr { [$box xMin] + $skip * $site_width }]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# ------------------------------------------------------------------------------
# Macros and scan
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
