# ============================================================================
# func.sdc
# Functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 904.2
set dfe_period  [expr {9 * $core_period}]
set ring_period 4000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dfe_clk  -period $dfe_period  [get_ports dfe_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27  [get_clocks core_clk]
set_clock_uncertainty -setup 160 [get_clocks dfe_clk]
set_clock_uncertainty -setup 80  [get_clocks ring_clk]
set_clock_uncertainty -hold  10  [get_clocks {core_clk dfe_clk ring_clk}]

# Clock-path slew at SS. The sign-off limit of 60 ps at TT, scaled by the
# 1.44 ratio of SS to TT output transition of the tree buffers, gives 86 ps.
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode. The flow leaves it free (no
# sign-off mode variable), so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM Liberty is typical only. Its delays get 10% either way, and its
# setup and hold checks are both lengthened by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set state_inputs  [get_ports {state_in_data[*] state_in_valid state_out_ready}]
set state_outputs [get_ports {state_out_data[*] state_out_valid state_in_ready}]

set_input_delay  {*}$core_outside -max 360 $state_inputs
set_input_delay  {*}$core_outside -min 0   $state_inputs
set_output_delay {*}$core_outside -max 360 $state_outputs
set_output_delay {*}$core_outside -min 0   $state_outputs

set_input_delay  {*}$core_outside -max 400 [get_ports frame_strobe]
set_input_delay  {*}$core_outside -min 0   [get_ports frame_strobe]

# In the flow, scan enable is timed against core_clk with no external delay,
# because the tester sets it long before a capture edge and mode shift holds
# it to the tester budget.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# dfe_clk interface
# ----------------------------------------------------------------------------

set dfe_outside [at_mean_arrival dfe_clk]
set dfe_inputs  [get_ports {dfe_data[*] dfe_valid}]

set_input_delay {*}$dfe_outside -max 3700 $dfe_inputs
set_input_delay {*}$dfe_outside -min 0    $dfe_inputs

# ----------------------------------------------------------------------------
# ring_clk interface
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid results_irq}]

set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

# Four-phase channels and status levels: every bit enters a two-flop
# synchronizer or is data held while a synchronized request is up, so only
# the skew between bits matters. It is bounded to one receiving period, and
# hold has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Reset pins go only into two-flop reset synchronizers. The bound keeps the
# pin-to-synchronizer wire short, and hold has no meaning for an
# asynchronous pin.
set reset_inputs [get_ports {core_rst_n dfe_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan data pins are static in functional mode; mode shift times them
# against the tester clock. The bound only keeps their wires short here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
