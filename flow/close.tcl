# ==============================================================================
# close.tcl
# Mode func setup on extracted wires by threshold swaps
# ==============================================================================

# The routed-database ECO repairs hold in mode shift only. What setup then
# misses in mode func is won back here by swaps between the LVT, RVT and
# SLVT cells of one size, which keep each cell's footprint and pins, so no
# cell moves and no wire changes. Hold buffers are never swapped, and the
# worst hold slack of the session must not fall.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(CLOSE_INPUT_DB)
source $::env(FLOW_DIR)/close_names.tcl

# Scan enable is held low, as sign-off times mode func.
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The parasitics come from close_extract.tcl, which ran on the same database
# in a session of its own, because extraction here would rewrite the wires
# that are written back below.
read_spef $::env(CLOSE_SPEF)

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min
set hold_before [sta::worst_slack -min]

# Setup passes
set slvt_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set slvt_masters [$master getName] $master
  }
}
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set ends [find_timing_paths -path_delay max -slack_max $::env(CLOSE_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst == "NULL" || [string match hold* [$inst getName]] } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor] } {
        continue
      }
      if { [dict exists $slvt_masters ${base}SL] } {
        $inst swapMaster [dict get $slvt_masters ${base}SL]
        incr changed
      }
    }
  }
  utl::info FLW 8172 "Pass $pass: [llength $ends] endpoints below the margin, $changed cells swapped."
  if { $changed == 0 } {
    break
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict get $masters [$inst getName]] ne $master } {
    incr swapped
    utl::info FLW 8171 "[$inst getName]: [dict get $masters [$inst getName]] to $master"
  }
}
utl::info FLW 8173 "$swapped cells swapped to another threshold voltage."
report_worst_slack -max
report_worst_slack -min

# A faster cell shortens the hold paths through it as well. Sign-off then
# reads hold one corner at a time in both modes.
set hold_after [sta::worst_slack -min]
if { $hold_after < $hold_before - 1e-3 } {
  utl::error FLW 8174 "Worst hold slack fell from $hold_before to $hold_after by the swaps."
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
check_placement -verbose
write_db $::env(CLOSE_OUTPUT_DB)
