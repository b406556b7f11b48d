# ==============================================================================
# views.tcl
# Hand-off timing view of one corner
# ==============================================================================

# Run from the project root with CHECK_CORNER set, one corner a session,
# because with several corners loaded the fast view gets slow delays.
set own_tag VIEWS
set ::env(CHECK_MODE) func
source scripts/own_checks_load.tcl

# The clock ports get an ideal edge, so that the integrator's own driver is
# not counted into every arc of the model.
set_input_transition 0 [get_ports {core_clk dfe_clk ring_clk}]

set view_dir [own_setting VIEW_DIR build/views]
file mkdir $view_dir
write_timing_model -library_name ernak_mgs_$check_corner $view_dir/ernak_mgs_$check_corner.lib
puts "VIEWS wrote $view_dir/ernak_mgs_$check_corner.lib"
