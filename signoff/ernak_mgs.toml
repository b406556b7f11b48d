# ==============================================================================
# ernak_mgs.toml
# Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/ernak_mgs.limits.toml"
design  = "design.json"
patience = 4

related_clocks = [["core_clk", "dfe_clk"]]

[files]
synth = "build/flow/results/asap7/ernak_mgs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ernak_mgs/base/6_final.odb"
gds   = "build/flow/results/asap7/ernak_mgs/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Supply bumps for IR analysis
# ------------------------------------------------------------------------------

# Each rail is fed at bumps on a 50 um pitch: every second M9 strap of the
# rail (50.4 um apart) in rows 50 um apart, the two rails 25 um apart in x.
[power]
sources.VDD = [
  ["M9",   7.36,  35.32], ["M9",  57.76,  35.32], ["M9", 108.16,  35.32], ["M9", 158.56,  35.32], ["M9", 208.96,  35.32],
  ["M9",   7.36,  85.32], ["M9",  57.76,  85.32], ["M9", 108.16,  85.32], ["M9", 158.56,  85.32], ["M9", 208.96,  85.32],
  ["M9",   7.36, 135.32], ["M9",  57.76, 135.32], ["M9", 108.16, 135.32], ["M9", 158.56, 135.32], ["M9", 208.96, 135.32],
]
sources.VSS = [
  ["M9",  29.36,  35.32], ["M9",  79.76,  35.32], ["M9", 130.16,  35.32], ["M9", 180.56,  35.32],
  ["M9",  29.36,  85.32], ["M9",  79.76,  85.32], ["M9", 130.16,  85.32], ["M9", 180.56,  85.32],
  ["M9",  29.36, 135.32], ["M9",  79.76, 135.32], ["M9", 130.16, 135.32], ["M9", 180.56, 135.32],
]

# ------------------------------------------------------------------------------
# Tester port budgets in mode shift (the tester's own, 20% of its period)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# Functional pins in mode shift, against the tester clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dfe_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop reset synchronizer"
