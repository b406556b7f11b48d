# ==============================================================================
# eco1_timing.tcl
# Setup on extracted wires by threshold-voltage swaps
# ==============================================================================

# The entry selects of the peak list sit behind the frozen logic of release
# 1.0, whose entry paths kept 43 ps of setup at SS. The select adds about
# 90 ps there, which only faster cells on those paths can win back. A swap
# between the LVT, RVT and SLVT cells of one size keeps the cell's footprint
# and pins, so no cell moves and no wire changes. The swaps are made on
# extracted wires, in mode func at the slow corner, and hold is checked at
# the fast corner afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

# Each pass swaps every LVT or RVT cell on a failing path to its SLVT twin.
# repair_timing's own swap stopped with a segmentation fault in the global
# router's callback (GlobalRouter::addDirtyNet) on this database, which
# holds no global routes, so the swaps are made here directly.
set slvt_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set slvt_masters [$master getName] $master
  }
}
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_VT_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst == "NULL" } {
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
  utl::info FLW 8162 "Pass $pass: [llength $ends] endpoints below the margin, $changed cells swapped."
  if { $changed == 0 } {
    break
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict get $masters [$inst getName]] ne $master } {
    incr swapped
    utl::info FLW 8160 "[$inst getName]: [dict get $masters [$inst getName]] to $master"
  }
}
utl::info FLW 8161 "$swapped cells swapped to another threshold voltage."
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
