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

# The parasitics come from eco1_extract.tcl, which ran on the same database
# in a session of its own: extraction in this session would rewrite the
# wires that are written back below and drop their patches (M2 minimum area
# and via enclosure, 22,212 and 29,228 markers in the sign-off of run eco1).
read_spef $::env(ECO_SPEF)

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min
set hold_before [sta::worst_slack -min]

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
for { set pass 1 } { $pass <= 10 } { incr pass } {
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

# Slew: the patch loads nets of release 1.0, and the reset synchronizer's
# QN, with 23 loads, read 362 ps at SS against Liberty's 320 ps. Each net
# with a pin over the limit gets its driver swapped to the SLVT twin, whose
# output edge is faster on the same footprint.
proc slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match "*VIOLATED*" $line] } {
      utl::error FLW 8164 "Unread slew report line: $line"
    }
  }
  return $pins
}

for { set pass 1 } { $pass <= 3 } { incr pass } {
  set pins [slew_pins]
  if { [llength $pins] == 0 } {
    break
  }
  set changed 0
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [[$inst getMaster] getName]
    if { [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor] && [dict exists $slvt_masters ${base}SL] } {
      $inst swapMaster [dict get $slvt_masters ${base}SL]
      incr changed
    }
  }
  utl::info FLW 8163 "Slew pass $pass: [llength $pins] pins over the limit, $changed drivers swapped."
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
# A faster cell shortens the hold paths through it as well. The worst hold
# slack of the session (both corners loaded) must not fall; sign-off then
# reads hold one corner at a time in both modes.
set hold_after [sta::worst_slack -min]
if { $hold_after < $hold_before - 1e-3 } {
  utl::error FLW 8165 "Worst hold slack fell from $hold_before to $hold_after ps by the swaps."
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {input_pin} -digits 1
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
