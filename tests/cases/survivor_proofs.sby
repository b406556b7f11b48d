# ==============================================================================
# survivor_proofs.sby
# Proofs that two drawn mutants change no output
# ==============================================================================

[tasks]
restore_finish                restore
restore_finish_no_reset       restore
energy_acknowledge            energy
energy_acknowledge_any_clocks energy

[options]
mode prove
restore: depth 4
restore_finish_no_reset: expect fail
energy: multiclock on
energy_acknowledge_any_clocks: expect fail

[engines]
restore: smtbmc z3
energy: abc pdr

[script]
plugin -i slang

restore_finish: read_slang --top serving_state --blackboxed-module fakeram7_128x64 serving_state.sv skid_buffer.sv sram_128x64.sv fakeram7_128x64.sv restore_finish_check.sv
restore_finish_no_reset: read_slang -DNO_RESET --top serving_state --blackboxed-module fakeram7_128x64 serving_state.sv skid_buffer.sv sram_128x64.sv fakeram7_128x64.sv restore_finish_check.sv
restore: hierarchy -top serving_state
restore: proc
restore: flatten
restore: cutpoint -blackbox
restore: prep -top serving_state

energy: read_slang --top energy_acknowledge_system energy_acknowledge_system.sv ring_node.sv core_registers.sv sync_2ff.sv reset_sync.sv
energy_acknowledge: read_verilog -sv -formal energy_acknowledge_harness.sv
energy_acknowledge_any_clocks: read_verilog -sv -formal -DANY_CLOCKS energy_acknowledge_harness.sv
energy: prep -top energy_acknowledge_harness

[files]
../../rtl/serving_state.sv
../../rtl/skid_buffer.sv
../../rtl/sram_128x64.sv
../../tb/models/fakeram7_128x64.sv
../../rtl/ring_node.sv
../../rtl/core_registers.sv
../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
restore_finish_check.sv
energy_acknowledge_system.sv
energy_acknowledge_harness.sv
