# ==============================================================================
# cell_report.tcl
# Utilization and SLVT share of the final database
# ==============================================================================

# Run in openroad from the project root. CHECK_DB names the database and
# CELL_REPORT the report file.

source [file join [file dirname [info script]] own_checks_common.tcl]

set results    build/flow/results/asap7/ernak_mgs/base
set check_db   [own_setting CHECK_DB $results/6_final.odb]
set report_dir [own_setting REPORT_DIR build/own_checks]
set report     [own_setting CELL_REPORT $report_dir/cell_report.txt]

set slvt_limit_pct 35.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set keepout_um ""
set utilization_target ""
set config [open flow/config.mk r]
while { [gets $config line] >= 0 } {
  regexp {^\s*export\s+PLL_KEEPOUT_UM\s*=\s*(\S+)} $line -> keepout_um
  regexp {^\s*export\s+UTILIZATION_TARGET\s*=\s*(\S+)} $line -> utilization_target
}
close $config
if { $keepout_um eq "" || $utilization_target eq "" } {
  puts "CELL FAIL flow/config.mk does not set PLL_KEEPOUT_UM and UTILIZATION_TARGET"
  exit 2
}
if { ![file readable $check_db] } {
  puts "CELL FAIL database $check_db is not readable"
  exit 2
}
read_db $check_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------

# Standard cells are every core cell but taps, fillers and decaps (both
# CORE_SPACER in the kit) and end caps. The same set is the utilization's
# cell area and the SLVT share's population, because the share limits logic
# cells and taps are all LVT.
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
set skipped    [dict create]
set by_vt      [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap] } {
    dict incr skipped [$master getType]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  switch -regexp -- [$master getName] {
    {_SL$}  { dict incr by_vt SLVT; incr slvt }
    {_L$}   { dict incr by_vt LVT }
    {_R$}   { dict incr by_vt RVT }
    default { dict incr by_vt other }
  }
}
if { $cells == 0 } {
  puts "CELL FAIL no standard cells in $check_db"
  exit 2
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_um * $keepout_um }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set slvt_pct    [expr { 100.0 * $slvt / $cells }]

set lines {}
lappend lines [string repeat = 78]
lappend lines "Cells of $check_db"
lappend lines [string repeat = 78]
lappend lines [format "%-40s %12.1f um2" "standard cells ($cells)" $cell_area]
lappend lines [format "%-40s %12.1f um2" "macros" $macro_area]
lappend lines [format "%-40s %12.1f um2" "core less ${keepout_um} x ${keepout_um} um keep-out" $core_area]
lappend lines [format "%-40s %11.1f %%   target %.0f %%" "utilization" $utilization \
  [expr { 100.0 * $utilization_target }]]
lappend lines ""
lappend lines [format "%-10s %8s %8s" "threshold" cells percent]
dict for {vt count} $by_vt {
  lappend lines [format "%-10s %8d %8.1f" $vt $count [expr { 100.0 * $count / $cells }]]
}
lappend lines [format "SLVT limit: at most %.0f%% of standard cells." $slvt_limit_pct]
dict for {type count} $skipped {
  lappend lines [format "Not counted: %d %s cells" $count $type]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "Report written to $report"

if { [dict get $by_vt other] } {
  puts "CELL FAIL [dict get $by_vt other] standard cells have no LVT, RVT or SLVT suffix"
  exit 1
}
if { $slvt_pct > $slvt_limit_pct } {
  puts [format "CELL FAIL SLVT cells are %.1f%% of %d standard cells, limit %.0f%%" \
    $slvt_pct $cells $slvt_limit_pct]
  exit 1
}
puts [format "CELL PASS SLVT %.1f%% of %d standard cells, utilization %.1f%%" $slvt_pct $cells $utilization]
exit 0
