# ==============================================================================
# macros.tcl
# Macro placement by region and orientation
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Macro origins go on the site grid in x and on the M4 track pitch in y, so
# that the pins, which are M4 stubs on a 48 nm grid, sit on tracks.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_y    [[[ord::get_db_tech] findLayer M4] getPitch]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Hooks run inside a procedure, so the grid is passed in rather than global.
proc snap_x { x_dbu origin step } {
  return [expr { $origin + int(ceil(double($x_dbu - $origin) / $step)) * $step }]
}

proc snap_y { y_dbu step direction } {
  if { $direction eq "up" } {
    return [expr { int(ceil(double($y_dbu) / $step)) * $step }]
  }
  return [expr { int(floor(double($y_dbu) / $step)) * $step }]
}

proc macros_of { master_name name_pattern expected } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name
         && [string match $name_pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != $expected } {
    utl::error FLW 901 "Found [llength $found] $master_name instances matching\
      $name_pattern, expected $expected."
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_at { inst x_dbu y_dbu orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 [format "%-52s %-3s %8.3f %8.3f" [$inst getName] $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

set capture [macros_of fakeram_256x64  *u_capture_store*   8]
set energy  [macros_of fakeram_256x64  *u_energy_combiner* 3]
set serving [macros_of fakeram7_128x64 *u_serving_state*   1]

set macro_width  [[[lindex $capture 0] getMaster] getWidth]
set macro_height [[[lindex $capture 0] getMaster] getHeight]
set pin_channel  [um 8.0]
set back_gap     [um 2.0]

# ------------------------------------------------------------------------------
# Capture store
# ------------------------------------------------------------------------------

# Window w is held by banks 2w and 2w+1, which face each other across one pin
# channel. Two pairs stand back to back in each of two rows, flush with the
# south edge of the core. The 2.16 um between the rows is a whole number of
# M4 tracks and narrower than the two row halos, so it holds no row.
set row_gap   [um 2.16]
set pair_x0   [snap_x [expr { $core_x0 + [um 38.0] }] $core_x0 $site_width]
set row_y     [list [snap_y $core_y0 $track_y up] \
                    [snap_y [expr { $core_y0 + $macro_height + $row_gap }] $track_y up]]

set slots {}
foreach y $row_y {
  set x $pair_x0
  foreach pair {0 1} {
    set x_right [snap_x [expr { $x + $macro_width + $pin_channel }] $core_x0 $site_width]
    lappend slots [list $x $y MY] [list $x_right $y R0]
    set x [snap_x [expr { $x_right + $macro_width + $back_gap }] $core_x0 $site_width]
  }
}

foreach inst $capture slot $slots {
  lassign $slot x y orient
  place_at $inst $x $y $orient
}

# ------------------------------------------------------------------------------
# Energy
# ------------------------------------------------------------------------------

# One macro faces west to the sequencer and ring logic, and the other two form
# a facing pair behind it. All three are flush with the north edge.
set energy_y  [snap_y [expr { $core_y1 - $macro_height }] $track_y down]
set energy_x0 [snap_x [expr { $core_x0 + [um 100.0] }] $core_x0 $site_width]
set energy_x1 [snap_x [expr { $energy_x0 + $macro_width + $back_gap }] $core_x0 $site_width]
set energy_x2 [snap_x [expr { $energy_x1 + $macro_width + $pin_channel }] $core_x0 $site_width]

foreach inst $energy x [list $energy_x0 $energy_x1 $energy_x2] orient {R0 MY R0} {
  place_at $inst $x $energy_y $orient
}

# ------------------------------------------------------------------------------
# Serving state
# ------------------------------------------------------------------------------

# Flush with the northeast corner, pins facing west into the core.
set serving_master [[lindex $serving 0] getMaster]
set serving_x [expr { $core_x0 + (($core_x1 - $core_x0 - [$serving_master getWidth]) \
  / $site_width) * $site_width }]
set serving_y [snap_y [expr { $core_y1 - [$serving_master getHeight] }] $track_y down]
place_at [lindex $serving 0] $serving_x $serving_y R0
