# ==============================================================================
# ernak_mgs.toml
# Sign-off configuration of the flat block
# ==============================================================================

include  = ["signoff/ernak_mgs.limits.toml", "signoff/ernak_mgs.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ernak_mgs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ernak_mgs/base/6_final.odb"
gds   = "build/flow/results/asap7/ernak_mgs/base/6_final.gds"
