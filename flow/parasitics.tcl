# ==============================================================================
# parasitics.tcl
# Wire parasitics and macro derates for every stage
# ==============================================================================

# ORFS sources this after reading the SDC at each stage, so every setting
# below survives a restart from any saved database.

# ------------------------------------------------------------------------------
# Layer and wire RC
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5 (19 ohm/um) and not on the platform's
# 51 ohm/um average, because the trees are routed on M5 and above.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro derate
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so their delays and checks carry 10% at
# every corner.
set macro_derate $::env(MACRO_DERATE)
set macro_early  [expr { 2.0 - $macro_derate }]
foreach macro_name {fakeram_256x64 fakeram7_128x64} {
  set lib_cells [get_lib_cells -quiet */$macro_name]
  if { [llength $lib_cells] == 0 } {
    continue
  }
  set_timing_derate -cell_delay -late  $macro_derate $lib_cells
  set_timing_derate -cell_delay -early $macro_early  $lib_cells
  set_timing_derate -cell_check -late  $macro_derate $lib_cells
  set_timing_derate -cell_check -early $macro_derate $lib_cells
}
