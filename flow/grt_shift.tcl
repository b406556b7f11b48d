# ==============================================================================
# grt_shift.tcl
# Hold repair in mode shift on global-route wires
# ==============================================================================

# The placement estimate set the shift-mode hold repair of the tree stage,
# and extraction later read the trees' offsets up to 35 ps apart from it. The
# repair is run again here on global-route parasitics with a wider margin,
# before detailed routing, so that little is left for the routed-database ECO.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_1_grt.odb

if { ![grt::have_routes] } {
  utl::error FLW 950 "5_1_grt.odb holds no global routes."
}

set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_SHIFT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_shift.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_1_grt_shift.odb
