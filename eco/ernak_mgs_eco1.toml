# ==============================================================================
# ernak_mgs_eco1.toml
# Sign-off configuration of ECO 1 (release 1.1)
# ==============================================================================

include  = ["signoff/ernak_mgs.limits.toml", "signoff/ernak_mgs.common.toml"]
design   = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/asap7/ernak_mgs/base/1_2_yosys.v"
odb   = "build/eco1/flow/results/asap7/ernak_mgs/base/6_final.odb"
gds   = "build/eco1/flow/results/asap7/ernak_mgs/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen figures against release 1.0
# ------------------------------------------------------------------------------

# The ECO starts from the final database of release 1.0. Its new cells go
# into free sites with every cell of release 1.0 locked, so every start cell
# keeps its place, and the ports, pins and outline are those of release 1.0.
# The logic and the clock tree's sinks change with the new registers.
[frozen]
start  = "build/flow/results/asap7/ernak_mgs/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the routed database of release 1.0: new registers and their logic only"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# The change replaces no cell of release 1.0.
[[goal]]
figure = "cells_removed"
max    = 0

# 2% of the 91,538 signal nets of release 1.0
[[goal]]
figure = "nets_rerouted"
max    = 1830

# Twice the estimate of 650 cells made before the first ECO run (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max    = 1300
