# ==============================================================================
# eco1_route.tcl
# Routing of the nets that ECO 1 changed
# ==============================================================================

# The earlier ECO stages took the wires off every net whose pins changed, so
# the nets to route are the signal nets without wires. Every other signal
# net keeps its wire and is held for the detailed router as a special net,
# whose shapes are fixed obstacles, with a copy of its shapes as special
# wires. With the held nets left as ordinary routed nets without guides, the
# router kept their wires but swept them in every worker of every iteration
# (17 min an iteration, 2,883 violations after the first). Global routing
# then gives guides to the open nets only.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Nets to route and nets held
# ------------------------------------------------------------------------------

set to_route {}
set held     {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    lappend held $net
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend to_route $net
  }
}
utl::info FLW 8140 "[llength $to_route] nets to route, [llength $held] nets keep their wires."

# Each held net gets special wires that copy its wire shape by shape, vias
# included, and is marked special. Its own wire is left as it is.
proc hold_net { net } {
  set swire  [odb::dbSWire_create $net ROUTED]
  set walker [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set step   [odb::new_dbWirePathShape]
  $walker begin [$net getWire]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $step] } {
      set shape [odb::dbWirePathShape_shape_get $step]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $step]
        set via   [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  $net setSpecial
}

foreach net $held {
  $net clearGuides
  hold_net $net
}

# ------------------------------------------------------------------------------
# Routing of the open nets
# ------------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco1_route_drc.rpt -verbose 1

# The held nets become ordinary nets again, with their own wires.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
if { ![design_is_routed] } {
  utl::error FLW 8142 "Nets are left unrouted after the ECO route."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
