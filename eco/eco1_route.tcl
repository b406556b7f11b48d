# ==============================================================================
# eco1_route.tcl
# Routing of the nets that ECO 1 changed
# ==============================================================================

# The earlier ECO stages took the wires off every net whose pins changed, so
# the nets to route are the signal nets without wires. The detailed router
# keeps no wire of a net that it does not route cleanly apart, so this
# session routes the open nets in a scratch copy and writes two DEF files:
# the database as it came in, and the routed copy. eco1_route_merge.tcl then
# builds the routed database from the first, with the wiring of the routed
# nets taken from the second, so every other net keeps its wire exactly.
#
# In the scratch copy every held net gives up its wire, and a pinless special
# net per held net carries a copy of its shapes as special wires, which the
# router takes as fixed obstacles. Left as routed nets without guides, the
# held nets were swept in every worker of every iteration (17 min an
# iteration on 12 threads, 2,883 violations after the first). Marked special
# themselves, with their pins, they stopped the router with a segmentation
# fault while it wrote the access points (dbITerm::setAccessPoint), and a
# special net's own wire does not survive the router.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
write_def $::env(ECO_DEF_IN)

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Nets to route and nets held
# ------------------------------------------------------------------------------

# The patch's cells sit in sites that were filler, under wires of other
# nets. A held net whose M1 or M2 shapes, or the vias between them, cross a
# patch cell would block its pins, so its wire is taken off and it is
# routed again with the open nets. The patch cells are hashed into 2 um bins.
set dbu       [$block getDbUnitsPerMicron]
set bin       [expr { 2 * $dbu }]
set pin_layers {M1 M2 V1 V2}
set patch_bins [dict create]
set channel [open $::env(ECO_CELLS_FILE)]
foreach line [split [string trim [read $channel]] "\n"] {
  set inst [$block findInst [lindex [split $line] 0]]
  if { $inst == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
    for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
      dict lappend patch_bins "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $channel

proc crosses_patch { net } {
  global patch_bins bin pin_layers
  set walker [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set step   [odb::new_dbWirePathShape]
  $walker begin [$net getWire]
  set found 0
  while { !$found && [$walker getNextPath $path] } {
    while { !$found && [$walker getNextShape $step] } {
      set shape [odb::dbWirePathShape_shape_get $step]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if { "M1" ni $layers && "M2" ni $layers } {
          continue
        }
      } elseif { [[$shape getTechLayer] getName] ni $pin_layers } {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for { set bx [expr { $x0 / $bin }] } { !$found && $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin }] } { !$found && $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $patch_bins "$bx,$by"] } {
            continue
          }
          foreach box [dict get $patch_bins "$bx,$by"] {
            lassign $box px0 py0 px1 py1
            if { $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0 } {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  return $found
}

set to_route {}
set held     {}
set released 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" && [crosses_patch $net] } {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  if { [$net getWire] != "NULL" } {
    lappend held $net
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend to_route $net
  }
}
utl::info FLW 8140 "[llength $to_route] nets to route ($released of them cross a patch cell\
  on M1 or M2), [llength $held] nets keep their wires."

# Shapes of a held wire, vias included, copied into special wires
proc copy_shapes { net swire } {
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
}

# Each held net gets a pinless special holder net with a copy of its shapes
# as special wires. One holder for all the shapes kept global routing on one
# thread for over 7 min.
set holders {}
set index   0
foreach net $held {
  $net clearGuides
  set holder [odb::dbNet_create $block "eco1_held_[incr index]"]
  $holder setSpecial
  copy_shapes $net [odb::dbSWire_create $holder ROUTED]
  lappend holders $net $holder
}

# ------------------------------------------------------------------------------
# Routing of the open nets
# ------------------------------------------------------------------------------

# Global routing skips special nets, so the held nets are special while it
# runs. For detailed routing they are ordinary nets again without wires or
# guides, so they are not routed.
foreach net $held {
  $net setSpecial
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt -allow_congestion -verbose
# The router's checker applies no corner-spacing or end-of-line rule between
# a routed wire and a special wire, so held nets shown only as special
# holders let the router place 218 corners and line ends too close to them
# (run eco1c). With ECO_ROUTE_NEAR=1, every held net with a shape in a 2 um
# bin that a guide of the nets to route touches keeps its own wire as an
# ordinary do-not-touch net, which the checker sees in full, and loses its
# holder. The router then meets violations between held nets that it may
# not change and is stopped after 10 passes.
set near_bins [dict create]
set near 0
if { [info exists ::env(ECO_ROUTE_NEAR)] && $::env(ECO_ROUTE_NEAR) } {
  foreach net $to_route {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
        for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
          dict set near_bins "$bx,$by" 1
        }
      }
    }
  }
}
proc holder_is_near { holder } {
  global near_bins bin
  foreach swire [$holder getSWires] {
    foreach box [$swire getWires] {
      for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
        for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
          if { [dict exists $near_bins "$bx,$by"] } {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set far_holders {}
foreach {net holder} $holders {
  $net clearSpecial
  if { [dict size $near_bins] > 0 && [holder_is_near $holder] } {
    odb::dbNet_destroy $holder
    $net setDoNotTouch 1
    incr near
  } else {
    odb::dbWire_destroy [$net getWire]
    lappend far_holders $net $holder
  }
}
set holders $far_holders
if { $near > 0 } {
  utl::info FLW 8146 "$near held nets beside the nets to route keep their wires as do-not-touch nets."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco1_route_drc.rpt -verbose 1 -droute_end_iter 10
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco1_route_drc.rpt -verbose 1
}
foreach net $held {
  $net setDoNotTouch 0
}

set unrouted 0
foreach net $to_route {
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 8142 "$unrouted nets are left unrouted after the ECO route."
}

foreach {net holder} $holders {
  odb::dbNet_destroy $holder
}
set channel [open $::env(ECO_ROUTED_NETS) w]
foreach net $to_route {
  puts $channel [$net getName]
}
close $channel
write_def $::env(ECO_DEF_ROUTED)
