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
# core_clk root segment
# ------------------------------------------------------------------------------

# The builder's root segment runs from the southwest pin through a
# long-wire buffer to its two root buffers near the middle of the block,
# and the last net, some 110 um from a BUFx12f, gave the root
# buffers 84 to 88 ps of slew at SS on the placement estimate. The segment is
# followed from the pin through single-load buffers to the first net that
# fans out, and that net gets a BUFx16f every 60 um, inserted from the root
# end back to its driver. Each buffer adds about 12 ps at SS to every sink
# of all three trees, since the dfe_clk and ring_clk chains follow core_clk:
# two, at 50 um, brought their slew to 69 ps but put the dfe_clk tree at
# 355 ps.
set trunk_pitch 60.0
set core_bterm  [$block findBTerm core_clk]
set trunk_net   [$core_bterm getNet]
while { 1 } {
  set loads [list]
  foreach iterm [$trunk_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set first_load [lindex $loads 0]
  if { [llength $loads] != 1 || ![regexp {^BUF} [[[$first_load getInst] getMaster] getName]] } {
    break
  }
  set trunk_net [[[$first_load getInst] findITerm Y] getNet]
}

set trunk_driver [driver_iterm $trunk_net]
if { $trunk_driver == "NULL" } {
  set pin_box [[lindex [$core_bterm getBPins] 0] getBBox]
  set start_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set start_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
} else {
  lassign [$trunk_driver getAvgXY] found start_x start_y
  set start_x [expr { $start_x / double($dbu) }]
  set start_y [expr { $start_y / double($dbu) }]
}
set load_x 0.0
set load_y 0.0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  set load_x [expr { $load_x + $x / double($dbu) }]
  set load_y [expr { $load_y + $y / double($dbu) }]
}
set load_x [expr { $load_x / [llength $loads] }]
set load_y [expr { $load_y / [llength $loads] }]
set trunk_length [expr { abs($load_x - $start_x) + abs($load_y - $start_y) }]
set trunk_count  [expr { int(floor($trunk_length / $trunk_pitch)) }]
set trunk_name   [$trunk_net getName]
for { set index $trunk_count } { $index >= 1 } { incr index -1 } {
  set fraction [expr { double($index) / ($trunk_count + 1) }]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $trunk_name \
    -location [list [expr { $start_x + $fraction * ($load_x - $start_x) }] \
                    [expr { $start_y + $fraction * ($load_y - $start_y) }]] \
    -buffer_name core_clk_root_$index -net_name core_clk_root_$index
}
utl::info FLW 925 [format "core_clk root segment: net %s, %.0f um from its driver to %d loads,\
  %d buffers added." $trunk_name $trunk_length [llength $loads] $trunk_count]
estimate_parasitics -placement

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
# input net, so that its strong output carries the long wire, and a repeater
# beside the macro's clk pin drives the pin itself, which keeps every SRAM
# clock net short (energy macro 2's pin read 107 ps of slew at FF at the end
# of a long wire). The macro should lead the mean arrival of its input
# registers on the same tree by 15 ps at the fast corner, which meets its
# hold time by skew, not by buffers on some 80 inputs a macro.
#
# Ungated macros: the driver's input starts on the leaf net of the nearest
# register that drives one of the macro's inputs and climbs that register's
# branch, one level a round, until the lead is reached.
#
# Capture-store macros: their registers sit below the pair's clock gate, and
# the tree builder balances the gate output to the leaf level, so a driver on
# that branch could not lead. The pair gets a second clock gate with the same
# enable and test enable, whose clock input climbs the core_clk tree from the
# first gate's clock net. Its output carries only the two macro drivers.
#
# The climb aims lead_floor ahead at the tree stage, 7 ps over the 15 ps
# floor, because the longer routed wires shifted the leads of run close12.
# The port net is never taken. New cells go just east of the cell that drives
# the net they join, or beside the macro pin; detailed placement legalizes
# them afterwards.
proc place_beside_source { block inst net } {
  set core   [$block getCoreArea]
  set source [driver_iterm $net]
  set box    [[$source getInst] getBBox]
  set x [expr { min([$box xMax], [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min([$box yMin], [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The repeater goes outside the macro edge nearest the pin.
proc place_at_pin { block inst iterm } {
  set core  [$block getCoreArea]
  set macro [[$iterm getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  lassign [$iterm getAvgXY] found x y
  if { $x - [$macro xMin] < [$macro xMax] - $x } {
    set x [expr { [$macro xMin] - 2 * $width }]
  } else {
    set x [expr { [$macro xMax] + $width }]
  }
  set x [expr { int(min(max($x, [$core xMin]), [$core xMax] - $width)) }]
  set y [expr { int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Nets of the tree above a net, through buffers, short of the port net
proc tree_nets_above { block net } {
  set nets {}
  while { $net != "NULL" && [llength $nets] < 16 } {
    if { [llength [$net getBTerms]] > 0 } {
      break
    }
    lappend nets $net
    set driver [driver_iterm $net]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc flat_name { name } {
  return [string map {. _ \\ {} [ _ ] {}} $name]
}

set lead_floor    22.0
set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set gate_master   [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# A climber is the cell whose input moves up the tree: the clone gate of a
# capture pair, or the driver of an ungated macro.
set climbers      [dict create]
set sram_source   [dict create]
set sram_climber  [dict create]

foreach entry $::sram_clock_sources {
  lassign $entry inst_name source_name
  set inst   [$block findInst $inst_name]
  set source [$block findNet $source_name]
  set base   [flat_name $inst_name]
  set source_driver [driver_iterm $source]
  set gated [expr { $source_driver != "NULL" && [regexp {^ICG} [[[$source_driver getInst] getMaster] getName]] }]

  if { $gated } {
    set gate  [$source_driver getInst]
    set clone_name [flat_name [$gate getName]]_sram_gate
    if { ![dict exists $climbers $clone_name] } {
      set clone [odb::dbInst_create $block $gate_master $clone_name]
      foreach pin_name {ENA SE CLK} {
        [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set clone_net [odb::dbNet_create $block ${clone_name}_clock]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      set path [tree_nets_above $block [[$gate findITerm CLK] getNet]]
      place_beside_source $block $clone [lindex $path 0]
      dict set climbers $clone_name [dict create path $path level 0 macros {} drivers {}]
    }
    set climber $clone_name
    set driver_input [[[$block findInst $clone_name] findITerm GCLK] getNet]
  } else {
    set best_path {}
    set best_distance 1e30
    lassign [[$inst findITerm clk] getAvgXY] found macro_x macro_y
    foreach iterm [input_registers $inst] {
      set path  [tree_nets_above $block [$iterm getNet]]
      set index [lsearch -exact $path $source]
      if { $index >= 0 } {
        set path [lrange $path 0 [expr { $index - 1 }]]
      } elseif { [llength $path] > 0 } {
        set top_driver [driver_iterm [lindex $path end]]
        if { $top_driver == "NULL" || [[[$top_driver getInst] findITerm A] getNet] != $source } {
          continue
        }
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
    set climber ${base}_clock_driver
    dict set climbers $climber [dict create path $best_path level 0 macros {} drivers {}]
    set driver_input [lindex $best_path 0]
  }

  # Driver beside its source, repeater beside the macro pin
  set driver [odb::dbInst_create $block $driver_master ${base}_clock_driver]
  set long_net [odb::dbNet_create $block ${base}_clock_long]
  $long_net setSigType CLOCK
  [$driver findITerm A] connect $driver_input
  [$driver findITerm Y] connect $long_net
  place_beside_source $block $driver $driver_input

  set repeater [odb::dbInst_create $block $driver_master ${base}_clock_repeater]
  set pin_net [odb::dbNet_create $block ${base}_clock]
  $pin_net setSigType CLOCK
  [$repeater findITerm A] connect $long_net
  [$repeater findITerm Y] connect $pin_net
  [$inst findITerm clk] connect $pin_net
  place_at_pin $block $repeater [$inst findITerm clk]

  set record [dict get $climbers $climber]
  dict lappend record macros $inst_name
  dict lappend record drivers [$driver getName]
  dict set climbers $climber $record
  dict set sram_source  $inst_name $source_name
  dict set sram_climber $inst_name $climber
}

# A driver high up the tree can stand far from its macro: the state RAM's
# stood 160 um away, with 120 ps of slew at its repeater. A long wire gets a
# repeater every repeater_pitch. The chain is built again whenever the
# driver moves, so that the climb reads the lead with it.
set ::repeater_pitch 45.0

proc chain_repeaters { block inst_name } {
  set dbu  [$block getDbUnitsPerMicron]
  set base [flat_name $inst_name]
  for { set index 1 } { [set old [$block findInst ${base}_clock_repeater_$index]] != "NULL" } { incr index } {
    set input_net  [[$old findITerm A] getNet]
    set output_net [[$old findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm getInst] != $old } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $old
    odb::dbNet_destroy $output_net
  }

  set driver   [$block findInst ${base}_clock_driver]
  set repeater [$block findInst ${base}_clock_repeater]
  lassign [$driver getLocation] x0 y0
  lassign [$repeater getLocation] x1 y1
  set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
  set count  [expr { max(int(ceil($length / $::repeater_pitch)) - 1, 0) }]
  set master [$driver getMaster]
  set net    [$block findNet ${base}_clock_long]
  for { set index 1 } { $index <= $count } { incr index } {
    set fraction [expr { double($index) / ($count + 1) }]
    set cell [odb::dbInst_create $block $master ${base}_clock_repeater_$index]
    $cell setLocation [expr { int($x0 + $fraction * ($x1 - $x0)) }] [expr { int($y0 + $fraction * ($y1 - $y0)) }]
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${base}_clock_long_$index]
    $next setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
  }
  set input [$repeater findITerm A]
  $input disconnect
  $input connect $net
  return [list $length $count]
}

# Moves a climber's input to a net and its cells beside that net's driver
proc move_climber { block name climber net } {
  set cell  [$block findInst $name]
  set input [$cell findITerm [expr { [string match *_sram_gate $name] ? "CLK" : "A" }]]
  $input disconnect
  $input connect $net
  place_beside_source $block $cell $net
  if { [string match *_sram_gate $name] } {
    foreach driver_name [dict get $climber drivers] {
      place_beside_source $block [$block findInst $driver_name] [[$cell findITerm GCLK] getNet]
    }
  }
  foreach inst_name [dict get $climber macros] {
    chain_repeaters $block $inst_name
  }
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

# The lead of a climber is that of its worst macro.
proc climber_lead { block climber sram_source which } {
  set leads {}
  foreach inst_name [dict get $climber macros] {
    lappend leads [sram_lead [$block findInst $inst_name] \
      [$block findNet [dict get $sram_source $inst_name]] $which]
  }
  return [tcl::mathfunc::min {*}$leads]
}

dict for {name climber} $climbers {
  foreach inst_name [dict get $climber macros] {
    chain_repeaters $block $inst_name
  }
}

set climber_leads [dict create]
set climber_slow  [dict create]
for { set round 0 } { $round < 8 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  dict for {name climber} $climbers {
    set level [dict get $climber level]
    set path  [dict get $climber path]
    set lead  [climber_lead $block $climber $sram_source early]
    dict set climber_leads $name $level $lead
    dict set climber_slow  $name $level [climber_lead $block $climber $sram_source late]
    if { $lead >= $lead_floor || $level + 1 >= [llength $path] } {
      continue
    }
    incr level
    dict set climbers $name level $level
    move_climber $block $name $climber [lindex $path $level]
    incr moved
  }
  if { $moved == 0 } {
    break
  }
}

dict for {name climber} $climbers {
  if { ![dict exists $climber_leads $name [dict get $climber level]] } {
    estimate_parasitics -placement
    dict set climber_leads $name [dict get $climber level] \
      [climber_lead $block $climber $sram_source early]
    dict set climber_slow $name [dict get $climber level] \
      [climber_lead $block $climber $sram_source late]
  }
}

# A higher net does not always lead by more, since its wire to the driver can
# be long. A climber that never reached the floor returns to the level that
# gave the largest lead.
dict for {name leads} $climber_leads {
  set climber [dict get $climbers $name]
  if { [dict get $leads [dict get $climber level]] >= $lead_floor } {
    continue
  }
  set best 0
  dict for {level lead} $leads {
    if { $lead > [dict get $leads $best] } {
      set best $level
    }
  }
  dict set climbers $name level $best
  move_climber $block $name $climber [lindex [dict get $climber path] $best]
}

# Near the root one level can add 30 ps of lead, and a macro that leads by
# far more than asked becomes the tree's earliest sink and widens the skew.
# A climber over lead_ceiling at SS steps back one level when that level
# still gives the 15 ps floor at FF.
set lead_ceiling 50.0
dict for {name climber} $climbers {
  set level [dict get $climber level]
  if { $level == 0 || [dict get $climber_slow $name $level] <= $lead_ceiling } {
    continue
  }
  set lower [expr { $level - 1 }]
  if { ![dict exists $climber_leads $name $lower] || [dict get $climber_leads $name $lower] < 15.0 } {
    continue
  }
  dict set climbers $name level $lower
  move_climber $block $name $climber [lindex [dict get $climber path] $lower]
}
estimate_parasitics -placement

estimate_parasitics -placement

dict for {name climber} $climbers {
  set net [lindex [dict get $climber path] [dict get $climber level]]
  foreach inst_name [dict get $climber macros] {
    set inst   [$block findInst $inst_name]
    set source [$block findNet [dict get $sram_source $inst_name]]
    set base [flat_name $inst_name]
    set repeaters 0
    while { [$block findInst ${base}_clock_repeater_[expr { $repeaters + 1 }]] != "NULL" } {
      incr repeaters
    }
    utl::info FLW 921 [format "%-34s level %d on %-36s %d repeaters, lead %5.1f ps slow, %5.1f ps fast" \
      $inst_name [dict get $climber level] [$net getName] $repeaters \
      [sram_lead $inst $source late] [sram_lead $inst $source early]]
  }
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
