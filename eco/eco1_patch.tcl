# ==============================================================================
# eco1_patch.tcl
# Peak-list floor patch on the release 1.0 database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
package require json

source [file join [file dirname [info script]] eco1_common.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set before [eco_net_pins $block]

# ------------------------------------------------------------------------------
# Registers of release 1.0 by RTL name
# ------------------------------------------------------------------------------

# Flop instances carry the RTL name with escaped brackets and the Yosys cell
# type after a dollar sign, for example u_ring_node.in_data\[3\]$_DFF_P_.
set registers [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register { name } {
  global registers
  if { ![dict exists $registers $name] } {
    utl::error FLW 8101 "Register $name is not in the start database."
  }
  return [dict get $registers $name]
}

proc pin_net { name pin } {
  set net [[[register $name] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 8102 "$name/$pin is not connected."
  }
  return $net
}

# ------------------------------------------------------------------------------
# Taps of the patch
# ------------------------------------------------------------------------------

# Each port of the patch module names the registers that it taps: qn reads
# the register's QN net, next the net on its D pin, and patched takes over
# its D pin. %d stands for the bit.
set taps {
  in_data_n                qn      u_ring_node.in_data[%d]
  in_valid_n               qn      u_ring_node.in_valid
  in_live_n                qn      u_ring_node.in_live
  position_n               qn      u_ring_node.position[%d]
  frame_addressed_n        qn      u_ring_node.frame_addressed
  frame_write_n            qn      u_ring_node.frame_write
  frame_address_n          qn      u_ring_node.frame_address[%d]
  frame_status_n           qn      u_ring_node.frame_status[%d]
  frame_data_n             qn      u_ring_node.frame_data[%d]
  write_request_n          qn      u_ring_node.write_request
  write_acknowledge_sync_n qn      u_ring_node.u_write_acknowledge_sync.q
  ring_reset               qn      u_ring_reset_sync.stage2
  core_reset_ring_n        qn      u_core_reset_to_ring.q
  read_value_next          next    u_ring_node.read_value[%d]
  frame_status_next        next    u_ring_node.frame_status[%d]
  write_request_next       next    u_ring_node.write_request
  write_address_next       next    u_ring_node.write_address[%d]
  write_data_next          next    u_ring_node.write_data[%d]
  read_value_patched       patched u_ring_node.read_value[%d]
  frame_status_patched     patched u_ring_node.frame_status[%d]
  write_request_patched    patched u_ring_node.write_request
  write_address_patched    patched u_ring_node.write_address[%d]
  write_data_patched       patched u_ring_node.write_data[%d]
  write_taken_n            qn      u_core_registers.write_taken
  taken_address_n          qn      u_core_registers.taken_address[%d]
  taken_data_n             qn      u_core_registers.taken_data[%d]
  core_reset               qn      u_core_reset_sync.stage2
  ring_reset_core_n        qn      u_ring_reset_to_core.q
  search_start_next        next    u_gap_sequencer.search_start
  search_start_n           qn      u_gap_sequencer.search_start
  first_window_n           qn      u_gap_sequencer.first_window
  candidate_energy_n       qn      u_energy_combiner.candidate_energy[%d]
}

# The 116 peak-list entry registers, in the order of the patch's entry ports
set entries {}
foreach index {0 1 2 3} {
  foreach {field width} {valid 1 energy 16 timing 8 pss 2 doppler 2} {
    if { $width == 1 } {
      lappend entries "u_energy_combiner.u_peak_list.entry_${field}\[$index\]"
      continue
    }
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend entries "u_energy_combiner.u_peak_list.entry_${field}\[$index\]\[$bit\]"
    }
  }
}
foreach {port kind} {entry_n qn entry_next next entry_patched patched} {
  lappend taps $port $kind entries
}

proc tap_register { pattern bit } {
  global entries
  if { $pattern eq "entries" } {
    return [lindex $entries $bit]
  }
  if { [string first %d $pattern] >= 0 } {
    return [format $pattern $bit]
  }
  return $pattern
}

# New registers of the patch and their names in the patched RTL
set new_registers {
  ring_floor   u_ring_node.peak_floor      ring_clk
  core_floor   u_core_registers.peak_floor core_clk
  search_floor u_gap_sequencer.search_peak_floor core_clk
}

# ------------------------------------------------------------------------------
# Patch netlist
# ------------------------------------------------------------------------------

set channel [open $::env(ECO_PATCH_JSON)]
set patch   [dict get [json::json2dict [read $channel]] modules peak_floor_patch]
close $channel

# The names of the new registers are taken from the synthesis of the
# patched RTL, so that the equivalence check pairs them by name.
set synth_names [dict create]
set channel [open $::env(ECO_SYNTH_NETLIST)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*\S+\s+\\(\S+)\$(\S+)\s+\(} $line -> base type] } {
    dict set synth_names $base "$base\$$type"
  }
}
close $channel

proc register_name { patch_cell } {
  global new_registers synth_names
  regexp {^([a-z_]+)\[([0-9]+)\]} $patch_cell -> base bit
  foreach {patch_base rtl_base clock} $new_registers {
    if { $patch_base eq $base } {
      set rtl "$rtl_base\[$bit\]"
      if { ![dict exists $synth_names $rtl] } {
        utl::error FLW 8103 "Register $rtl is not in the synthesized patched RTL."
      }
      return [list [string map {[ \\[ ] \\]} [dict get $synth_names $rtl]] $clock]
    }
  }
  utl::error FLW 8104 "Patch flop $patch_cell has no register name."
}

# Bits of the patch's ports and wires are mapped to nets of the database.
# The D pins that patched ports take over are collected and moved last.
set bit_nets   [dict create]
set clock_bits [dict create]
set d_moves    {}
set new_nets   {}
dict for {port info} [dict get $patch ports] {
  set bits [dict get $info bits]
  if { $port in {ring_clk core_clk} } {
    dict set clock_bits [lindex $bits 0] $port
    continue
  }
  set index [lsearch -exact $taps $port]
  if { $index < 0 || $index % 3 != 0 } {
    utl::error FLW 8105 "Patch port $port has no tap."
  }
  set kind    [lindex $taps [expr { $index + 1 }]]
  set pattern [lindex $taps [expr { $index + 2 }]]
  for { set bit 0 } { $bit < [llength $bits] } { incr bit } {
    set id   [lindex $bits $bit]
    set name [tap_register $pattern $bit]
    switch $kind {
      qn   { set net [pin_net $name QN] }
      next { set net [pin_net $name D] }
      patched {
        if { [dict exists $bit_nets $id] } {
          utl::error FLW 8106 "Patch output $port\[$bit\] is driven by an input."
        }
        set net [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} $name]_next"]
        lappend new_nets $net
        lappend d_moves [[register $name] findITerm D] $net
      }
    }
    dict set bit_nets $id $net
  }
}

proc bit_net { id } {
  global bit_nets block new_nets
  if { $id in {0 1 x z} } {
    utl::error FLW 8107 "Patch netlist has a constant bit $id on a cell pin."
  }
  if { ![dict exists $bit_nets $id] } {
    set net [odb::dbNet_create $block "eco1_net_$id"]
    lappend new_nets $net
    dict set bit_nets $id $net
  }
  return [dict get $bit_nets $id]
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# Flops become scan flops of the kind that the flow places (SDFHx1, which
# stores D and drives QN, as DFFHQNx1 does).
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells  {}
set new_flops  {}
set flop_clock [dict create]
set count 0
dict for {cell_name cell} [dict get $patch cells] {
  set type [dict get $cell type]
  if { [string match DFFHQN* $type] } {
    lassign [register_name $cell_name] inst_name clock
    set inst [odb::dbInst_create $block $scan_flop $inst_name]
    lappend new_flops $inst
    dict set flop_clock [$inst getName] $clock
  } else {
    set master [$db findMaster $type]
    if { $master == "NULL" } {
      utl::error FLW 8108 "Patch cell type $type is not in the libraries."
    }
    set inst [odb::dbInst_create $block $master "eco1_cell_[incr count]"]
  }
  lappend new_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set id [lindex $bits 0]
    if { [dict exists $clock_bits $id] } {
      continue
    }
    [$inst findITerm $pin] connect [bit_net $id]
  }
}
foreach {iterm net} $d_moves {
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 8110 "Added [llength $new_cells] cells ([llength $new_flops] flops) and [llength $new_nets] nets."

# ------------------------------------------------------------------------------
# Placement near the loads
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the centres of its nets, counting the
# placed cells of release 1.0 and the new cells as they stand. A few rounds
# of this settle the chains of new cells between their fixed ends.
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set positions [dict create]
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getPlacementStatus] ne "NONE" } {
      lassign [inst_centre $inst] x y
      set fixed_x [expr { $fixed_x + $x }]
      set fixed_y [expr { $fixed_y + $y }]
      incr fixed_count
    }
  }
}
foreach inst $new_cells {
  dict set positions [$inst getName] [list [expr { $fixed_x / $fixed_count }] [expr { $fixed_y / $fixed_count }]]
}

proc pin_position { iterm } {
  global positions
  set inst [$iterm getInst]
  if { [dict exists $positions [$inst getName]] } {
    return [dict get $positions [$inst getName]]
  }
  return [inst_centre $inst]
}

for { set round 0 } { $round < 40 } { incr round } {
  set centres [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set name [$net getName]
      if { ![dict exists $centres $name] } {
        set x 0.0
        set y 0.0
        set pins 0
        foreach other [$net getITerms] {
          lassign [pin_position $other] px py
          set x [expr { $x + $px }]
          set y [expr { $y + $py }]
          incr pins
        }
        dict set centres $name [list [expr { $x / $pins }] [expr { $y / $pins }]]
      }
      lassign [dict get $centres $name] cx cy
      set sum_x [expr { $sum_x + $cx }]
      set sum_y [expr { $sum_y + $cy }]
      incr nets
    }
    if { $nets > 0 } {
      dict set positions [$inst getName] [list [expr { $sum_x / $nets }] [expr { $sum_y / $nets }]]
    }
  }
}

# Fillers are taken out and put back afterwards. Every other cell of release
# 1.0 is locked, so the legalizer moves only the new cells into free sites.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if { $status eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

set moved 0.0
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [inst_centre $inst] px py
  set moved [expr { max($moved, abs($px - $x) + abs($py - $y)) }]
}
utl::info FLW 8111 [format "New cells legalized, largest move from the load centre %.1f um." \
  [expr { $moved / [$block getDbUnitsPerMicron] }]]

# ------------------------------------------------------------------------------
# Clocks of the new flops
# ------------------------------------------------------------------------------

# Each new flop takes the leaf net of the nearest flop on its clock's
# register tree, so no tree buffer is added.
set leaf_pattern [dict create ring_clk {clknet_leaf_*_ring_clk} core_clk {clknet_leaf_*_core_clk_regs}]
set leaves [dict create ring_clk {} core_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $flop_clock [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  dict for {clock pattern} $leaf_pattern {
    if { [string match $pattern [$net getName]] } {
      dict lappend leaves $clock [concat [inst_centre $inst] [list $net]]
    }
  }
}
foreach inst $new_flops {
  set clock [dict get $flop_clock [$inst getName]]
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf lx ly net
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  if { $best eq "" } {
    utl::error FLW 8112 "No leaf net of $clock found for [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains run QN to SI, through hold buffers where the flow added them. The
# new flops of each register go into one chain of their clock, between the
# nearest chain flop and its successor, in nearest-neighbour order.
proc scan_successor { inst } {
  set todo [list [[$inst findITerm QN] getNet]]
  while { [llength $todo] > 0 } {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        return $iterm
      }
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]] } {
        lappend todo [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Chain lines hold escaped names, so they are split as text, not as lists.
proc chain_fields { line } {
  if { ![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index clock length first last] } {
    utl::error FLW 8115 "Chain file line not understood: $line"
  }
  return [list $index $clock $length $first $last]
}

set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend chains $line
}
close $channel

set chain_of [dict create]
foreach line $chains {
  lassign [chain_fields $line] index clock length first last
  set inst  [$block findInst $first]
  set steps 0
  while { $inst != "NULL" } {
    dict set chain_of [$inst getName] $index
    incr steps
    set si [scan_successor $inst]
    if { $si eq "" } {
      break
    }
    set inst [$si getInst]
  }
  if { $steps != $length } {
    utl::error FLW 8113 "Chain $index traced over $steps flops, the chain file gives $length."
  }
}

set added_to [dict create]
foreach {patch_base rtl_base clock} $new_registers {
  set group {}
  foreach inst $new_flops {
    if { [string first "$rtl_base\\\[" [$inst getName]] == 0 } {
      lappend group $inst
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group {
    lassign [inst_centre $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set cx [expr { $sum_x / [llength $group] }]
  set cy [expr { $sum_y / [llength $group] }]

  # Insertion point: the nearest chain flop of the same clock that has a
  # successor in its chain
  set anchor ""
  set best_distance inf
  dict for {name index} $chain_of {
    lassign [chain_fields [lindex $chains $index]] chain_index chain_clock
    if { $chain_clock ne $clock } {
      continue
    }
    set inst [$block findInst $name]
    lassign [inst_centre $inst] x y
    set distance [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $distance < $best_distance && [scan_successor $inst] ne "" } {
      set best_distance $distance
      set anchor $inst
    }
  }
  set next_si [scan_successor $anchor]
  set si_net  [$next_si getNet]
  set se_net  [[$anchor findITerm SE] getNet]

  set order {}
  lassign [inst_centre $anchor] x y
  while { [llength $group] > 0 } {
    set best 0
    set best_distance inf
    for { set i 0 } { $i < [llength $group] } { incr i } {
      lassign [inst_centre [lindex $group $i]] gx gy
      set distance [expr { abs($gx - $x) + abs($gy - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $i
      }
    }
    set inst [lindex $group $best]
    lappend order $inst
    set group [lreplace $group $best $best]
    lassign [inst_centre $inst] x y
  }

  $next_si disconnect
  set previous $si_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $se_net
    set previous [[$inst findITerm QN] getNet]
  }
  $next_si connect $previous
  set index [dict get $chain_of [$anchor getName]]
  dict incr added_to $index [llength $order]
  utl::info FLW 8114 "[llength $order] flops of $rtl_base join chain $index after [$anchor getName]."
}

set channel [open $::env(ECO_CHAINS_OUT) w]
foreach line $chains {
  lassign [chain_fields $line] index clock length first last
  if { [dict exists $added_to $index] } {
    set length [expr { $length + [dict get $added_to $index] }]
  }
  puts $channel "$index $clock $length $first $last"
}
close $channel

# ------------------------------------------------------------------------------
# Record and database
# ------------------------------------------------------------------------------

set channel [open $::env(ECO_CELLS_OUT) w]
foreach inst $new_cells {
  lassign [inst_centre $inst] x y
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / [$block getDbUnitsPerMicron] }] [expr { $y / [$block getDbUnitsPerMicron] }]]
}
close $channel

global_connect
check_placement -verbose
eco_release_changed_wires $block $before
write_db $::env(RESULTS_DIR)/5_5_eco1_patch.odb
