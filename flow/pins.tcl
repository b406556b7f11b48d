# ==============================================================================
# pins.tcl
# Pin placement by die edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set keepout_x1 [expr { $core_x0 + $::env(PLL_KEEPOUT_UM) }]
set keepout_y1 [expr { $core_y0 + $::env(PLL_KEEPOUT_UM) }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 911 "No ports match $patterns."
  }
  return $names
}

# Span of the capture store, which is flush with the south edge
set store_x0 $die_x1
set store_x1 0.0
foreach inst [$block getInsts] {
  if { [string match *u_capture_store* [$inst getName]]
       && [[$inst getMaster] isBlock] } {
    set store_x0 [expr { min($store_x0, double([[$inst getBBox] xMin]) / $dbu) }]
    set store_x1 [expr { max($store_x1, double([[$inst getBBox] xMax]) / $dbu) }]
  }
}
if { $store_x1 < $store_x0 } {
  utl::error FLW 912 "Place the capture store before the pins."
}

# Foot of the serving macro in the northeast corner
set serving_y0 $die_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_128x64" } {
    set serving_y0 [expr { min($serving_y0, double([[$inst getBBox] yMin]) / $dbu) }]
  }
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

# The root sits just east of the PLL keep-out, on an M5 track (12 nm offset,
# 48 nm pitch).
set clock_x [expr { 0.012 + 0.048 * round(($keepout_x1 + 2.0 - 0.012) / 0.048) }]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

set west  [port_names {dfe_clk dfe_rst_n dfe_data* dfe_valid}]
set east  [port_names {state_in_* state_out_*}]
set north [port_names {ring_clk ring_rst_n ring_in_* ring_out_* results_irq frame_strobe}]
set reset [port_names {core_rst_n scan_en}]
set scan  [port_names {scan_in* scan_out*}]

# The DFE pins stay above the keep-out, the state pins below the serving
# macro, and the ring pins over the ring and sequencer region.
set_io_pin_constraint -pin_names $west \
  -region [format "left:%.2f-%.2f" [expr { $keepout_y1 + 2.0 }] [expr { $die_y1 - 2.0 }]]
set_io_pin_constraint -pin_names $east \
  -region [format "right:%.2f-%.2f" 2.0 [expr { $serving_y0 - 1.0 }]]
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.2f-%.2f" [expr { $core_x0 + 30.0 }] [expr { $core_x0 + 100.0 }]]
set_io_pin_constraint -pin_names $reset \
  -region [format "bottom:%.2f-%.2f" [expr { $clock_x + 1.0 }] [expr { $store_x0 - 1.0 }]]
set_io_pin_constraint -pin_names $scan \
  -region [format "bottom:%.2f-%.2f" [expr { $store_x1 + 2.0 }] [expr { $die_x1 - 2.0 }]]
