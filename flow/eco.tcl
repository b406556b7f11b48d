# ==============================================================================
# eco.tcl
# Routed-database ECO: scan port buffers and shift hold
# ==============================================================================

# The chains were stitched after port buffering, so twelve scan_in pins drove
# a flop's SI and seven scan_out pins hung on a flop output shared with logic.
# Each such port gets a buffer of its own. In mode shift the first flop of
# each chain then missed hold from its scan_in pin by up to 62 ps at SS, so
# hold is repaired with the shift constraints. Functional paths are not
# touched: scan_in and scan_out are false paths for hold in mode func. Only the
# nets whose pins changed or moved are routed again.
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

remove_fillers
set before [net_pins $block]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_in* $name] && ![string match scan_out* $name] } {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }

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
# Hold in mode shift
# ------------------------------------------------------------------------------

detailed_placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min
report_worst_slack -max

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
utl::info FLW 971 "$touched nets routed again."

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 972 "The ECO left unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
