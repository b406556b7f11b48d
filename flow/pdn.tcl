# ==============================================================================
# pdn.tcl
# Power grid from M1 rails to the M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 straps are 0.544 um and M8 and M9 straps 1.6 um. Each rail's M9 straps
# repeat every 25.2 um, so a 50 um bump pitch lands on a strap of its own net.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.600 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.600 -pitch 25.2 -offset 2.000

# Via arrays between M6 and M7 and between M8 and M9 are spread to the cut
# spacing of the rule deck (V6 0.045 um, V8 0.057 um); the generator's default
# packs them closer.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAM supplies are M4 stripes across the whole macro. M5 straps inside
# the outline pick them up and join the core grid on M6.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
