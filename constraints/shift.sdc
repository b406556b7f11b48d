# ============================================================================
# shift.sdc
# Scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# One tester clock drives all three clock pins during shift.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports {core_clk dfe_clk ring_clk}]

set_clock_uncertainty -setup 160 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Clock-path slew at SS, the same limit as in mode func
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
# Tester interface
# ----------------------------------------------------------------------------

set tester [at_mean_arrival scan_clk]

# Scan enable is left free, not held high, so that the capture cycle
# (scan enable low, one tester edge on all three clock pins) is timed too,
# including hold on the functional paths between clock domains.
set_input_delay  {*}$tester -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$tester -min 0    [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$tester -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0    [get_ports {scan_out[*]}]

# Functional pins keep their registers in the chains, so they are timed
# against the tester clock with the same share of its period.
set functional_inputs [get_ports {dfe_data[*] dfe_valid state_in_data[*] state_in_valid state_out_ready ring_in_data[*] ring_in_valid frame_strobe}]
set functional_outputs [get_ports {state_in_ready state_out_data[*] state_out_valid ring_out_data[*] ring_out_valid results_irq}]

set_input_delay  {*}$tester -max 2000 $functional_inputs
set_input_delay  {*}$tester -min 0    $functional_inputs
set_output_delay {*}$tester -max 2000 $functional_outputs
set_output_delay {*}$tester -min 0    $functional_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Reset pins go only into two-flop reset synchronizers and are held
# inactive by the tester during shift.
set reset_inputs [get_ports {core_rst_n dfe_rst_n ring_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
