# ==============================================================================
# grt_post.tcl
# dfe_clk and ring_clk root delays on global-route wires
# ==============================================================================

# The tree stage set the root delays on the placement estimate, which read the
# ring_clk tree 2 ps behind core_clk at FF where extraction later read 13.6 ps.
# Here the mean latency of each tree is read again at the fast corner on
# global-route parasitics, and root buffers are added or taken off at the
# port until each tree leads core_clk's mean by root_lead plus the part that
# extraction is known to add. A small lead favours the many core_clk to
# ring_clk and core_clk to dfe_clk hold paths of mode shift over the
# synchronizer paths the other way.
#
# Global-route wires do not match extraction either. Against core_clk's mean
# at the fast corner, run close12 read the ring_clk tree 8.9 ps ahead on
# global-route wires and 5.7 ps behind once extracted, a shift of 14.6 ps,
# and the dfe_clk tree 16.8 ps ahead and then 9.1 ps ahead, a shift of
# 7.7 ps. Each tree is allowed its own shift, rounded up.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set root_lead  5.0
set extraction_allowance [dict create dfe_clk 8.0 ring_clk 15.0]

proc grt_mean_arrival { clock_name which } {
  set values {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    lappend values [sta::pin_property $pin $which]
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc grt_root_buffer_at_port { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match "*_root_*" [$inst getName]] } {
      return $inst
    }
  }
  return NULL
}

# Root buffers stand at the pin, so only the wire from the pin to the first
# buffer changes.
proc grt_remove_root { block bterm buffer } {
  set port_net [$bterm getNet]
  set out_net  [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

proc grt_add_root { block bterm name } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 3 * $dbu), [$core xMax] - 3 * $dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 3 * $dbu), [$core yMax] - 3 * $dbu) }]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
}

set core_fast [grt_mean_arrival core_clk arrival_min_rise]
utl::info FLW 960 [format "core_clk mean latency on global-route wires: %.1f ps fast, %.1f ps slow." \
  $core_fast [grt_mean_arrival core_clk arrival_max_rise]]

foreach clock_name {dfe_clk ring_clk} {
  set bterm  [$block findBTerm $clock_name]
  set target [expr { $core_fast - $root_lead - [dict get $extraction_allowance $clock_name] }]
  set mean   [grt_mean_arrival $clock_name arrival_min_rise]
  utl::info FLW 961 [format "%s before: %.1f ps fast (target %.1f), %.1f ps slow." \
    $clock_name $mean $target [grt_mean_arrival $clock_name arrival_max_rise]]

  set step 9.0
  for { set change 0 } { $change < 8 } { incr change } {
    set gap [expr { $mean - $target }]
    if { abs($gap) <= $step / 2 } {
      break
    }
    global_route -start_incremental
    if { $gap > 0 } {
      set buffer [grt_root_buffer_at_port $bterm]
      if { $buffer == "NULL" } {
        global_route -end_incremental
        break
      }
      grt_remove_root $block $bterm $buffer
    } else {
      grt_add_root $block $bterm ${clock_name}_root_grt_$change
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set previous $mean
    set mean [grt_mean_arrival $clock_name arrival_min_rise]
    set step [expr { max(abs($mean - $previous), 2.0) }]
  }
  utl::info FLW 962 [format "%s after %d changes: %.1f ps fast (core_clk %.1f), %.1f ps slow." \
    $clock_name $change $mean $core_fast [grt_mean_arrival $clock_name arrival_max_rise]]
}
global_connect
estimate_parasitics -global_routing
