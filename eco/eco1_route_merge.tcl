# ==============================================================================
# eco1_route_merge.tcl
# Routed ECO 1 database from the spliced DEF
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_SPLICED)

if { ![design_is_routed] } {
  utl::error FLW 8150 "The spliced database has unrouted nets."
}

# A DEF carries no supply connection rules, so those of the floorplan stage
# (flow/pdn.tcl) are set again for the fillers and later stages.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
