# ==============================================================================
# abstract.tcl
# Hand-off LEF abstract of the routed block
# ==============================================================================

read_db $::env(CHECK_DB)
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ernak_mgs.lef
puts "VIEWS wrote $::env(VIEW_DIR)/ernak_mgs.lef"
