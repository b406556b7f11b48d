# ==============================================================================
# tapcell.tcl
# Tap cells, including rows in macro pin channels
# ==============================================================================

set tap_name $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_name \
  -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Short rows
# ------------------------------------------------------------------------------

# The 8 um pin channels leave rows about 4 um long, and the clock-root column
# beside the keep-out rows of about 12 um. They stay open for the registers
# and hold buffers that drive the macro pins. The endcaps normally tap them,
# but any row left without a tap gets one at its west end here, so no cell in
# them is more than a row length from a tap.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_name]

set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps_by_y [$box yMin]] } {
    foreach span [dict get $taps_by_y [$box yMin]] {
      if { [lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { $tapped } {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 931 "Added $added taps to rows that had none."
