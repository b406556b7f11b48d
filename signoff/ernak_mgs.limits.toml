# ==============================================================================
# ernak_mgs.limits.toml
# Sign-off limits from the Ernak-MGS specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Corners: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Macro power for IR analysis
# ------------------------------------------------------------------------------

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9042
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "dfe_clk"
modes          = ["func"]
period_ns      = 8.1378
uncertainty_ns = [0.010, 0.160]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.080]

# One tester clock on core_clk, dfe_clk and ring_clk
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.160]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Serving-state port
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "state_in_data*"
modes    = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name     = "state_in_valid"
modes    = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name      = "state_in_ready"
modes     = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "state_out_data*"
modes     = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "state_out_valid"
modes     = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name     = "state_out_ready"
modes    = ["func"]
input_ns = [0.0, 0.360]

# ------------------------------------------------------------------------------
# Frame strobe and DFE stream
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "frame_strobe"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "dfe_data*"
modes    = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name     = "dfe_valid"
modes    = ["func"]
input_ns = [0.0, 3.7]

# ------------------------------------------------------------------------------
# Register ring and results interrupt
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "ring_in_data*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name     = "ring_in_valid"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_data*"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_valid"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "results_irq"
modes     = ["func"]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Throughput and restore latency
# ------------------------------------------------------------------------------

# One window at LANES = 12, set at the first synthesis: 1.03 x 1,088 x ceil(256 / 12)
[[goal]]
figure = "bench_window_cycles"
max    = 24654

[[goal]]
figure = "bench_restore_cycles"
max    = 140

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 227.52 x 170.64 um (4:3)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 38823
max    = 38825
