# ==============================================================================
# eco1_route.tcl
# Routing of the nets that ECO 1 changed
# ==============================================================================

# The earlier ECO stages took the wires off every net whose pins changed, so
# the nets to route are the signal nets without wires. Global routing gives
# guides to every net, and the guides of all other nets are then dropped:
# the detailed router routes only nets with guides and keeps the wires of
# the rest as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set to_route [dict create]
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set to_route [$net getName] 1
  } else {
    incr kept
  }
}
utl::info FLW 8140 "[dict size $to_route] nets to route, $kept nets keep their wires."

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt -verbose

set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $to_route [$net getName]] && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 8141 "Guides dropped from $cleared nets with wires."

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco1_route_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 8142 "Nets are left unrouted after the ECO route."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
