# ==============================================================================
# region_report.tcl
# Macros, pin sides and unit spans of a placement
# ==============================================================================

# Run in openroad from the project root. CHECK_DB names the database and
# REGION_REPORT the report file. Positions are in um from the southwest
# corner of the core.

source [file join [file dirname [info script]] own_checks_common.tcl]

set results    build/flow/results/asap7/ernak_mgs/base
set check_db   [own_setting CHECK_DB $results/3_place.odb]
set report_dir [own_setting REPORT_DIR build/own_checks]
set report     [own_setting REGION_REPORT $report_dir/region_report.txt]

set units {dfe_frontend capture_store correlator energy_combiner serving_state
           gap_sequencer ring_node core_registers}

proc weighted_quantile { pairs fraction } {
  set total 0.0
  foreach pair $pairs {
    set total [expr { $total + [lindex $pair 1] }]
  }
  set sum 0.0
  foreach pair [lsort -real -index 0 $pairs] {
    set sum [expr { $sum + [lindex $pair 1] }]
    if { $sum >= $fraction * $total } {
      return [lindex $pair 0]
    }
  }
  return [lindex [lindex $pairs end] 0]
}

proc span { low high } {
  return [format "%6.1f-%-6.1f" $low $high]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set keepout_um ""
set config [open flow/config.mk r]
while { [gets $config line] >= 0 } {
  regexp {^\s*export\s+PLL_KEEPOUT_UM\s*=\s*(\S+)} $line -> keepout_um
}
close $config
if { $keepout_um eq "" } {
  puts "REGION FAIL flow/config.mk does not set PLL_KEEPOUT_UM"
  exit 2
}
if { ![file readable $check_db] } {
  puts "REGION FAIL database $check_db is not readable"
  exit 2
}
read_db $check_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]

proc um { value origin } {
  return [expr { double($value - $origin) / $::dbu }]
}

set lines {}
lappend lines [string repeat = 78]
lappend lines "Regions of $check_db"
lappend lines [string repeat = 78]

# ------------------------------------------------------------------------------
# Outline and area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
             && ![$master isEndCap] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area   [expr { double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_um * $keepout_um }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

lappend lines [format "%-36s %8.2f x %-8.2f um" die [um [$die dx] 0] [um [$die dy] 0]]
lappend lines [format "%-36s %8.2f x %-8.2f um" core [um [$core dx] 0] [um [$core dy] 0]]
lappend lines [format "%-36s %8.2f %8.2f um" "core margin west, south" [um $x0 [$die xMin]] [um $y0 [$die yMin]]]
lappend lines [format "%-36s %8d" "standard cells" $cells]
lappend lines [format "%-36s %10.1f um2" "standard-cell area" $cell_area]
lappend lines [format "%-36s %10.1f um2" "macro area" $macro_area]
lappend lines [format "%-36s %10.1f um2" "core less ${keepout_um} x ${keepout_um} um keep-out" $core_area]
lappend lines [format "%-36s %10.1f %%" utilization $utilization]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-44s %-6s %-15s %-15s" macro orient x y]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $macros] {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  lappend lines [format "%-44s %-6s %s %s" [lindex $entry 0] [$inst getOrient] \
    [span [um [$box xMin] $x0] [um [$box xMax] $x0]] [span [um [$box yMin] $y0] [um [$box yMax] $y0]]]
}

# ------------------------------------------------------------------------------
# Pins by side
# ------------------------------------------------------------------------------

# Ports of one bus are reported together. The span runs along the edge, in
# core coordinates, so a pin in the margin can read below zero.
set sides [dict create]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set side [lindex [lsort -real -index 0 [list \
    [list [expr { $centre_x - [$die xMin] }] west  $centre_y $y0] \
    [list [expr { [$die xMax] - $centre_x }] east  $centre_y $y0] \
    [list [expr { $centre_y - [$die yMin] }] south $centre_x $x0] \
    [list [expr { [$die yMax] - $centre_y }] north $centre_x $x0]]] 0]
  set position [um [lindex $side 2] [lindex $side 3]]
  regsub {\[\d+\]$} [$bterm getName] {} bus
  set key [list [lindex $side 1] $bus]
  if { [dict exists $sides $key] } {
    lassign [dict get $sides $key] count low high
    dict set sides $key [list [incr count] [expr { min($low, $position) }] [expr { max($high, $position) }]]
  } else {
    dict set sides $key [list 1 $position $position]
  }
}

lappend lines ""
lappend lines [format "%-6s %-20s %5s %-15s" side port pins span]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $sides]]] {
  lassign [dict get $sides $key] count low high
  lappend lines [format "%-6s %-20s %5d %s" {*}$key $count [span $low $high]]
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Synthesis flattens the design and only registers and wrapper cells keep
# their unit in the name, so each unit is located by those cells. The bulk is
# the span of the middle 80% of their area along each axis.
lappend lines ""
lappend lines [format "%-16s %6s %9s  %-15s %-15s %-15s %-15s" unit cells "area" \
  "x all" "y all" "x bulk" "y bulk"]
foreach unit $units {
  set xs {}
  set ys {}
  set area 0.0
  set box_x0 Inf
  set box_y0 Inf
  set box_x1 -Inf
  set box_y1 -Inf
  foreach inst [$block getInsts] {
    if { ![string match "u_${unit}\[._\]*" [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set cell_area [expr { double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
    set area [expr { $area + $cell_area }]
    lappend xs [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }] $x0] $cell_area]
    lappend ys [list [um [expr { ([$box yMin] + [$box yMax]) / 2 }] $y0] $cell_area]
    set box_x0 [expr { min($box_x0, [um [$box xMin] $x0]) }]
    set box_y0 [expr { min($box_y0, [um [$box yMin] $y0]) }]
    set box_x1 [expr { max($box_x1, [um [$box xMax] $x0]) }]
    set box_y1 [expr { max($box_y1, [um [$box yMax] $y0]) }]
  }
  if { [llength $xs] == 0 } {
    lappend lines [format "%-16s %6d" $unit 0]
    continue
  }
  lappend lines [format "%-16s %6d %9.1f  %s %s %s %s" $unit [llength $xs] $area \
    [span $box_x0 $box_x1] [span $box_y0 $box_y1] \
    [span [weighted_quantile $xs 0.1] [weighted_quantile $xs 0.9]] \
    [span [weighted_quantile $ys 0.1] [weighted_quantile $ys 0.9]]]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "Report written to $report"
exit 0
