# ==============================================================================
# shift_hold.tcl
# Hold repair in mode shift after the tree
# ==============================================================================

# In mode shift one tester clock drives all three clock pins, so paths between
# the domains, which the functional constraints bound only for setup, need
# hold. ORFS reads one SDC a session, so this stage reads the shift
# constraints on the tree-stage database and repairs hold alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
