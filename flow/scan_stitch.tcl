# ==============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
# ==============================================================================

# Chains are divided among the clocks in proportion to their scan flops,
# with at least one each. Each clock's flops are cut into vertical stripes, one
# a chain, and a chain runs up the west half of its stripe and back down the
# east half, so both ends lie near the south edge where the scan pins are.

set block [ord::get_db_block]
set chain_count 16

proc net_of { inst pin_name } {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc driver_inst { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set domain_of [dict create]
set flops_of  [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -cells -clock $clock_name] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $domain_of [$inst getName]] } {
      continue
    }
    dict set domain_of [$inst getName] $clock_name
    dict lappend flops_of $clock_name $inst
  }
}

foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]]
       && ![dict exists $domain_of [$inst getName]] } {
    utl::error FLW 941 "Scan flop [$inst getName] is not clocked by any SDC clock."
  }
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A flop whose D comes from a register of another clock or from a reset pin,
# directly or through buffers and inverters, is a synchronizer's first stage
# and never ends a chain.
set reset_ports {core_rst_n dfe_rst_n ring_rst_n}

proc d_source { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_inst $net]
    if { $driver == "NULL" } {
      break
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none {}}
}

set first_stage [dict create]
dict for {name clock_name} $domain_of {
  lassign [d_source [$block findInst $name]] kind source
  if { $kind eq "port" && $source in $reset_ports } {
    dict set first_stage $name 1
  }
  if { $kind ne "inst" || ![regexp {^(SDF|DFF|DLL|DHL)} [[$source getMaster] getName]] } {
    continue
  }
  set source_name [$source getName]
  if { ![dict exists $domain_of $source_name]
       || [dict get $domain_of $source_name] ne $clock_name } {
    dict set first_stage $name 1
  }
}

# ------------------------------------------------------------------------------
# Chains per clock
# ------------------------------------------------------------------------------

set total 0
dict for {clock_name flops} $flops_of {
  incr total [llength $flops]
}

set share [dict create]
set assigned 0
dict for {clock_name flops} $flops_of {
  set count [expr { max(1, int(double($chain_count) * [llength $flops] / $total)) }]
  dict set share $clock_name $count
  incr assigned $count
}
while { $assigned < $chain_count } {
  set best ""
  set best_load 0
  dict for {clock_name flops} $flops_of {
    set load [expr { double([llength $flops]) / [dict get $share $clock_name] }]
    if { $load > $best_load } {
      set best $clock_name
      set best_load $load
    }
  }
  dict incr share $best
  incr assigned
}
while { $assigned > $chain_count } {
  set best ""
  set best_load 1e30
  dict for {clock_name flops} $flops_of {
    if { [dict get $share $clock_name] == 1 } {
      continue
    }
    set load [expr { double([llength $flops]) / ([dict get $share $clock_name] - 1) }]
    if { $load < $best_load } {
      set best $clock_name
      set best_load $load
    }
  }
  dict incr share $best -1
  incr assigned -1
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# The largest clock takes the lowest chain numbers.
set by_size {}
dict for {clock_name flops} $flops_of {
  lappend by_size [list [llength $flops] $clock_name]
}

set chains {}
foreach entry [lsort -integer -decreasing -index 0 $by_size] {
  set clock_name [lindex $entry 1]
  set placed {}
  foreach inst [dict get $flops_of $clock_name] {
    lappend placed [list {*}[center $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set stripes [dict get $share $clock_name]
  set size [llength $placed]
  for { set s 0 } { $s < $stripes } { incr s } {
    set first [expr { $s * $size / $stripes }]
    set last  [expr { ($s + 1) * $size / $stripes - 1 }]
    set stripe [lrange $placed $first $last]
    set half [expr { [llength $stripe] / 2 }]
    set west [lrange $stripe 0 [expr { $half - 1 }]]
    set east [lrange $stripe $half end]
    set order {}
    foreach entry [lsort -integer -increasing -index 1 $west] {
      lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 1 $east] {
      lappend order [lindex $entry 2]
    }

    # Swap the end for the nearest flop that is not a first stage.
    set end_index [expr { [llength $order] - 1 }]
    for { set k $end_index } { $k >= 0 } { incr k -1 } {
      if { ![dict exists $first_stage [[lindex $order $k] getName]] } {
        break
      }
    }
    if { $k < 0 } {
      utl::error FLW 942 "Every flop of a $clock_name chain is a synchronizer first stage."
    }
    if { $k != $end_index } {
      set moved [lindex $order $k]
      set order [linsert [lreplace $order $k $k] end $moved]
    }
    lappend chains [list $clock_name $order]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Port buffering ran before the chains existed, so each scan port gets its
# buffer here. A buffer stands just inside the core beside its pin.
set ::port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc port_buffer_inst { block bterm } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu) }]
  set name "[string map {[ _ ] {}} [$bterm getName]]_port_buffer"
  set buffer [odb::dbInst_create $block $::port_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net behind a scan input's buffer. A buffer that port buffering left with
# no load is taken off first.
proc port_buffer { block bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      if { $output != "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
  }
  if { [llength [$net getITerms]] != 0 } {
    utl::error FLW 944 "[$bterm getName] already drives logic before stitching."
  }
  set buffer [port_buffer_inst $block $bterm]
  set inside [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  return $inside
}

# A tie-off net, and any buffer chain from it, left with no load
proc remove_unloaded { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [driver_inst $net]
    if { $loads != 0 || $driver == "NULL" } {
      return
    }
    set cell [[$driver getMaster] getName]
    if { [string match TIE* $cell] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if { ![regexp {^BUF} $cell] } {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set report {}
set index 0
foreach chain $chains {
  lassign $chain clock_name order

  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 943 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }

  set previous [port_buffer $block $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $inst QN]
  }

  # The output port leaves its tie-off and takes the last flop's QN through a
  # buffer of its own, since that QN also drives functional logic.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [port_buffer_inst $block $scan_out]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [odb::dbNet_create $block "[string map {[ _ ] {}} [$scan_out getName]]_port"]
  $scan_out connect [[$buffer findITerm Y] getNet]
  remove_unloaded $old_net

  lappend report [list $index $clock_name [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts "Scan chains"
puts [format "  %5s  %-9s %6s  %s" chain clock flops "last flop"]
foreach row $report {
  lassign $row index clock_name length first last
  puts [format "  %5d  %-9s %6d  %s" $index $clock_name $length $last]
  puts $chain_file [format "%d %s %d %s %s" $index $clock_name $length $first $last]
}
close $chain_file
