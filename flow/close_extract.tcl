# ==============================================================================
# close_extract.tcl
# Extracted parasitics for the closing swaps
# ==============================================================================

# Extraction rewrites the wires of the database it runs on and drops their
# patches, so this session writes the SPEF only and never the database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(CLOSE_INPUT_DB)
source $::env(FLOW_DIR)/close_names.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOSE_SPEF)
