# ==============================================================================
# close.tcl
# Mode func setup and SRAM lead by threshold swaps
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

# SRAM clock lead
# A macro whose clock leads the registers that drive its inputs by less than
# the floor gets the leaf buffers of those registers swapped to their LVT
# twins, which delays their clock by a few ps on the same footprint. The
# capture-store banks share their input registers, so every bank gains the
# same lead. The lead is read from early arrivals here, which put it 23 to
# 38% under the late arrivals of the clock report at FF in run release11, so
# the floor is given apart from the report's 15 ps.
proc close_mean_arrival { pins } {
  set values {}
  foreach pin $pins {
    lappend values [sta::pin_property $pin arrival_min_rise]
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set name       [$inst getName]
  set clock_pin  [get_pins $name/clk]
  set inputs     [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set registers  {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_full_name $start] ne [get_full_name $clock_pin] && [get_property $start is_register_clock] } {
      lappend registers $start
    }
  }
  set lead [expr { [close_mean_arrival $registers] - [sta::pin_property $clock_pin arrival_min_rise] }]
  utl::info FLW 8175 [format "%s leads its %d input registers by %.1f ps (early arrivals)." \
    $name [llength $registers] $lead]
  if { $lead >= $::env(CLOSE_LEAD_FLOOR) } {
    continue
  }
  foreach register $registers {
    set driver [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set leaf_buffers [$leaf getName] $leaf
  }
}
set lvt_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set lvt_masters [$master getName] $master
  }
}
dict for {name inst} $leaf_buffers {
  if { [regexp {^(BUF.*_ASAP7_75t_)(SL|R)$} [[$inst getMaster] getName] -> base flavor]
       && [dict exists $lvt_masters ${base}L] } {
    $inst swapMaster [dict get $lvt_masters ${base}L]
  }
}
utl::info FLW 8176 "[dict size $leaf_buffers] leaf buffers of registers that drive a macro with too little lead."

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
