# ==============================================================================
# cts_post.tcl
# SRAM clock lead, root delays, chain order, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The stored SDC has ideal clocks. It is read again with the tree in place, so
# that port budgets are counted from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

proc late_arrival { pin } {
  return [sta::pin_property $pin arrival_max_rise]
}

proc early_arrival { pin } {
  return [sta::pin_property $pin arrival_min_rise]
}

proc mean_of { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_arrival { net which } {
  set driver [driver_iterm $net]
  if { $driver == "NULL" } {
    return 0.0
  }
  set pin [sta_pin $driver]
  if { $which eq "late" } {
    return [late_arrival $pin]
  }
  return [early_arrival $pin]
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Clock pins of the registers that drive a macro's inputs, through repair
# buffers and inverters
proc input_registers { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
      set driver [driver_iterm $net]
      if { $driver == "NULL" } {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if { [regexp {^(SDF|DFF)} $cell] } {
        set clock_pin [[$driver getInst] findITerm CLK]
        if { [lsearch -exact $found $clock_pin] < 0 } {
          lappend found $clock_pin
        }
        break
      }
      if { ![regexp {^(BUF|INV|HB)} $cell] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $found
}

# Each macro gets a clock driver of its own, because a macro pin hung straight
# on the tree stretched a leaf net across the array and arrived 50 to 65 ps
# after its registers. The driver stands beside the cell that drives its
# input net, so that its strong output, not a leaf buffer or a clock gate,
# carries the wire to the macro. A driver placed at the macro left an ICGx1
# driving that wire with over 200 ps of slew. The driver's input starts on
# the leaf net of the nearest register that drives one of the macro's inputs
# and climbs that register's branch, one level a round, until the macro leads
# the mean arrival of its input registers on the same tree by 15 ps at the
# fast corner. The lead meets the macro hold time by skew, not by buffers on
# some 80 inputs a macro. A gated tree's own root, the clock gate output, may
# be taken; the port net may not.
# The driver goes just east of the cell that drives the net, inside the
# core; detailed placement legalizes it afterwards.
proc place_beside_source { block inst net } {
  set core   [$block getCoreArea]
  set source [driver_iterm $net]
  set box    [[$source getInst] getBBox]
  set x [expr { min([$box xMax], [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min([$box yMin], [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lead_floor   15.0
set driver_cell  BUFx8_ASAP7_75t_SL
set sram_branch  [dict create]
set sram_level   [dict create]
set sram_source  [dict create]
set sram_driver  [dict create]

foreach entry $::sram_clock_sources {
  lassign $entry inst_name source_name
  set inst   [$block findInst $inst_name]
  set source [$block findNet $source_name]

  set best_path {}
  set best_distance 1e30
  lassign [[$inst findITerm clk] getAvgXY] found macro_x macro_y
  foreach iterm [input_registers $inst] {
    set path {}
    set net [$iterm getNet]
    while { $net != $source && [llength $path] < 16 } {
      set driver [driver_iterm $net]
      if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      lappend path $net
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $net != $source } {
      continue
    }
    set driver [driver_iterm $source]
    if { $driver != "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]] } {
      lappend path $source
    }
    if { [llength $path] == 0 } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { abs($x - $macro_x) + abs($y - $macro_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_path $path
    }
  }
  if { [llength $best_path] == 0 } {
    utl::warn FLW 920 "$inst_name: no buffered input register under $source_name;\
      clock pin left on the source net."
    [$inst findITerm clk] connect $source
    continue
  }
  set base [string map {. _} $inst_name]
  set driver_inst [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] ${base}_clock_driver]
  set clock_net [odb::dbNet_create $block ${base}_clock]
  $clock_net setSigType CLOCK
  [$driver_inst findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  [$driver_inst findITerm A] connect [lindex $best_path 0]
  place_beside_source $block $driver_inst [lindex $best_path 0]

  dict set sram_branch $inst_name [lrange $best_path 0 3]
  dict set sram_level  $inst_name 0
  dict set sram_source $inst_name $source_name
  dict set sram_driver $inst_name [$driver_inst getName]
}

proc move_driver { block driver_name net } {
  set driver [$block findInst $driver_name]
  set input  [$driver findITerm A]
  $input disconnect
  $input connect $net
  place_beside_source $block $driver $net
}

# Whether a register's clock pin hangs below the net, through buffers
proc on_tree { iterm source } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    if { $net == $source } {
      return 1
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc sram_lead { inst source which } {
  set values {}
  foreach iterm [input_registers $inst] {
    if { ![on_tree $iterm $source] } {
      continue
    }
    if { $which eq "late" } {
      lappend values [late_arrival [sta_pin $iterm]]
    } else {
      lappend values [early_arrival [sta_pin $iterm]]
    }
  }
  set clock_pin [sta_pin [$inst findITerm clk]]
  if { $which eq "late" } {
    return [expr { [mean_of $values] - [late_arrival $clock_pin] }]
  }
  return [expr { [mean_of $values] - [early_arrival $clock_pin] }]
}

set sram_leads [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  dict for {inst_name path} $sram_branch {
    set inst   [$block findInst $inst_name]
    set level  [dict get $sram_level $inst_name]
    set source [$block findNet [dict get $sram_source $inst_name]]
    set lead   [sram_lead $inst $source early]
    dict lappend sram_leads $inst_name $lead
    if { $lead >= $lead_floor || $level + 1 >= [llength $path] } {
      continue
    }
    incr level
    dict set sram_level $inst_name $level
    move_driver $block [dict get $sram_driver $inst_name] [lindex $path $level]
    incr moved
  }
  if { $moved == 0 } {
    break
  }
}

# A higher net does not always lead by more, since its wire to the driver can
# be long. A macro that never reached the floor returns to the level that gave
# the largest lead.
dict for {inst_name leads} $sram_leads {
  if { [lindex $leads end] >= $lead_floor } {
    continue
  }
  set best 0
  for { set level 1 } { $level < [llength $leads] } { incr level } {
    if { [lindex $leads $level] > [lindex $leads $best] } {
      set best $level
    }
  }
  move_driver $block [dict get $sram_driver $inst_name] [lindex [dict get $sram_branch $inst_name] $best]
}
estimate_parasitics -placement

dict for {inst_name path} $sram_branch {
  set inst [$block findInst $inst_name]
  set source [$block findNet [dict get $sram_source $inst_name]]
  set driver [$block findInst [dict get $sram_driver $inst_name]]
  utl::info FLW 921 [format "%-40s from %-44s lead %5.1f ps slow, %5.1f ps fast" \
    $inst_name [[[$driver findITerm A] getNet] getName] \
    [sram_lead $inst $source late] [sram_lead $inst $source early]]
}

# ------------------------------------------------------------------------------
# Root delays of dfe_clk and ring_clk
# ------------------------------------------------------------------------------

# The three clock ports share no cell. Buffers at the dfe_clk and ring_clk
# roots bring each tree's mean latency to a few ps ahead of core_clk's at the
# fast corner, where hold between the domains is tightest in mode shift.
# Global routing sets them again on its own wires.
proc mean_sink_arrival { clock_name which } {
  set values {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if { $which eq "late" } {
      lappend values [late_arrival $pin]
    } else {
      lappend values [early_arrival $pin]
    }
  }
  return [mean_of $values]
}

# The first buffer, which ends up next to the tree, drives the long wire to
# the tree's root. A BUFx2 there gave 35 ps of slew and read 10 ps slower
# after extraction than in the estimate, so it is a strong one.
set root_cells  {BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set root_lead   5.0
set core_mean   [mean_sink_arrival core_clk early]
utl::info FLW 922 [format "core_clk mean latency: %.1f ps fast, %.1f ps slow." \
  $core_mean [mean_sink_arrival core_clk late]]

foreach clock_name {dfe_clk ring_clk} {
  set bterm [$block findBTerm $clock_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu }]
  set pin_y [expr { double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu }]
  set core  [$block getCoreArea]
  set pin_x [expr { min(max($pin_x, [$core xMin] / double($dbu) + 3.0), [$core xMax] / double($dbu) - 3.0) }]
  set pin_y [expr { min(max($pin_y, [$core yMin] / double($dbu) + 3.0), [$core yMax] / double($dbu) - 3.0) }]

  # Buffers are added while the remaining gap exceeds half the last step.
  set mean [mean_sink_arrival $clock_name early]
  set step 0.0
  set added 0
  while { $core_mean - $root_lead - $mean > $step / 2 && $added < 40 } {
    set root_net [$bterm getNet]
    set root_cell [lindex $root_cells [expr { $added == 0 ? 0 : 1 }]]
    insert_buffer -buffer_cell $root_cell -net [$root_net getName] \
      -location [list $pin_x $pin_y] \
      -buffer_name ${clock_name}_root_$added -net_name ${clock_name}_root_$added
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_sink_arrival $clock_name early]
    set step [expr { $mean - $previous }]
  }
  utl::info FLW 923 [format "%s: %d root buffers, mean latency %.1f ps fast\
    (core_clk %.1f), %.1f ps slow." $clock_name $added $mean $core_mean \
    [mean_sink_arrival $clock_name late]]
}

# ------------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Repair with the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
