# ==============================================================================
# supply_connect.tcl
# Supply pins of cells added during placement
# ==============================================================================

# Buffers from port buffering and repair arrive without supply connections,
# so the rules stored by pdn.tcl are applied again.
global_connect
