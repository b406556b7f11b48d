# ==============================================================================
# repair_limits.tcl
# Fanout limit for design repair
# ==============================================================================

# Timing-driven placement buffered control nets to 75 to 107 loads, and the
# routed wires of those nets broke the 320 ps input slew. Design repair splits
# every net above this fanout, in placement, global routing and the ECO.
set_max_fanout 24 [current_design]
