# ==============================================================================
# eco1_drc.tcl
# Router rule check around the ECO's cells
# ==============================================================================

# The detailed router's own checker (drt::check_drc) on the database that
# ECO_INPUT_DB names, inside the box of the patch cells grown by 30 um on
# each side (the routed nets of ECO 1 reach about 20 um beyond it). The
# markers go to ECO_DRC_REPORT; eco/clean_markers.py reads them. This is a
# step of the cleanup stage, not a sign-off check: the marker report still
# holds markers between held nets of release 1.0, which the stage leaves
# alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set grow  [expr { 30 * $dbu }]
set box   {}
set channel [open $::env(ECO_CELLS_FILE)]
foreach line [split [string trim [read $channel]] "\n"] {
  set inst [$block findInst [lindex [split $line] 0]]
  if { $inst == "NULL" } {
    continue
  }
  set b [$inst getBBox]
  if { $box eq "" } {
    set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr { min($x0, [$b xMin]) }] [expr { min($y0, [$b yMin]) }] \
                  [expr { max($x1, [$b xMax]) }] [expr { max($y1, [$b yMax]) }]]
  }
}
close $channel
if { $box eq "" } {
  utl::error FLW 8170 "No patch cell of $::env(ECO_CELLS_FILE) is in the database."
}
lassign $box x0 y0 x1 y1
set box [list [expr { max([$die xMin], $x0 - $grow) }] [expr { max([$die yMin], $y0 - $grow) }] \
              [expr { min([$die xMax], $x1 + $grow) }] [expr { min([$die yMax], $y1 + $grow) }]]
drt::check_drc -box $box -output_file $::env(ECO_DRC_REPORT) -marker_name eco1
set category [$block findMarkerCategory eco1]
set count [expr { $category == "NULL" ? 0 : [$category getMarkerCount] }]
utl::info FLW 8171 "Rule check in ([join $box {, }]): $count markers."
if { ![file exists $::env(ECO_DRC_REPORT)] } {
  if { $count > 0 } {
    utl::error FLW 8172 "The rule check found $count markers and wrote no report."
  }
  close [open $::env(ECO_DRC_REPORT) w]
}
