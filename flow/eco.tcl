# ==============================================================================
# eco.tcl
# Routed-database ECO: scan ports, data slew and shift hold
# ==============================================================================

# The last repair of the flow, on extracted wires: a buffer for any scan port
# that meets a flop with none, design repair for data pins over the input
# slew limit, and hold in mode shift, where the trees of the three clock
# ports meet with no common path. When none of these is found the database is
# written unchanged. Otherwise only new and resized cells move, global
# routing is updated for the nets whose pins changed, and detailed routing
# runs again from the guides.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Hold is judged on extracted wires. The placement estimate read the trees'
# offsets some 35 ps apart from the extraction and saw no miss at all.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef

# The port budgets count from the mean clock arrival, so the SDC is read once
# the extracted wires are in.
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/repair_limits.tcl

# Pins of every signal net, with the places of their cells
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Routing layers as the floorplan stage set them
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# What is left
# ------------------------------------------------------------------------------

proc bare_scan_ports { block } {
  set bare {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match scan_in* $name] && ![string match scan_out* $name] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Data pins over Liberty's input slew limit, as {pin slew} pairs. Clock pins
# carry the SDC's 80 ps clock-path limit and are the tree's concern, not
# design repair's, so only limits above 100 ps are read.
proc data_slew_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack] } {
      utl::error FLW 977 "Unread slew report line: $line"
    }
    if { $limit > 100.0 } {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

set hold_before [worst_slack -min]
set bare_ports  [bare_scan_ports $block]
set slew_before [data_slew_violations]
utl::info FLW 973 [format "Extracted shift-mode hold slack %.1f ps, %d bare scan ports,\
  %d data pins over the slew limit." $hold_before [llength $bare_ports] [llength $slew_before]]
foreach entry [lrange [lsort -real -decreasing -index 1 $slew_before] 0 19] {
  utl::info FLW 975 [format "Slew %s ps at %s" [lindex $entry 1] [lindex $entry 0]]
}
report_worst_slack -min
report_worst_slack -max
if { $hold_before >= 0 && [llength $bare_ports] == 0 && [llength $slew_before] == 0 } {
  utl::info FLW 974 "Nothing to repair: the routed database is written unchanged."
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Cells already placed are locked, so that only the new ones move.
set fixed_status [dict create]
foreach inst [$block getInsts] {
  dict set fixed_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm $bare_ports {
  set name [$bterm getName]
  if { ![string match scan_in* $name] && ![string match scan_out* $name] } {
    continue
  }
  set net [$bterm getNet]

  # The buffer stands just inside the core beside the pin.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) }]
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${base}_port]

  if { [$bterm getIoType] eq "INPUT" } {
    # The port keeps its net and drives the buffer, which takes every load.
    set loads [$net getITerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    # The buffer taps the flop output, and the port moves to its output.
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  incr added
}
utl::info FLW 970 "Added $added scan port buffers."
global_connect

# ------------------------------------------------------------------------------
# Data slew
# ------------------------------------------------------------------------------

# Resized cells may grow, so they are left free to move with the new ones.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if { [llength $slew_before] > 0 } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# ------------------------------------------------------------------------------
# Hold in mode shift
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $fixed_status $name] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
dict for {name status} $fixed_status {
  set inst [$block findInst $name]
  if { $inst != "NULL" && $status eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
report_worst_slack -min
report_worst_slack -max
set slew_after [data_slew_violations]
utl::info FLW 976 [format "Data pins over the slew limit: %d before, %d after repair (estimate for new wires)." \
  [llength $slew_before] [llength $slew_after]]

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 971 "$touched nets with changed pins."

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# The detailed router does not take up the wires of a routed database: it
# assigns tracks to every guide again, and the old wires then read as 1.7
# million violations in its first pass. Every signal wire is taken off, and
# the router works from the updated guides as in the route stage.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 972 "The ECO left unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
