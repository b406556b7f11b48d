# ==============================================================================
# scan_reorder.tcl
# Scan chains regrouped by clock leaf
# ==============================================================================

# Each chain keeps its flops and its last flop, which was chosen at stitching
# so that no chain ends on a synchronizer's first stage. The other flops are
# grouped by the clock net at their clock pin, in the order in which the
# groups first appear along the chain, so nearly every hop stays within one
# leaf and sees no skew.
set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

set chain_clock [dict create]
set chain_file [open $chain_path r]
while { [gets $chain_file line] >= 0 } {
  dict set chain_clock [lindex $line 0] [lindex $line 1]
}
close $chain_file

set chain_file [open $chain_path w]
set hops_before 0
set hops_after  0

proc leaf_of { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Nets reached from a net through repair buffers, the net itself first
proc buffered_nets { net } {
  set nets [list $net]
  for { set k 0 } { $k < [llength $nets] } { incr k } {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# The scan flop whose SI the net reaches, and the net at that SI
proc next_flop { net } {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI"
           && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
        return [list [$iterm getInst] $reached]
      }
    }
  }
  return {NULL NULL}
}

for { set index 0 } { $index < 16 } { incr index } {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$scan_out getNet]

  # Chain as stitched
  set order {}
  set si_nets {}
  set net [$scan_in getNet]
  while { [lsearch -exact [buffered_nets $net] $out_net] < 0 } {
    lassign [next_flop $net] flop si_net
    if { $flop == "NULL" || [llength $order] > 2000 } {
      utl::error FLW 930 "Chain $index does not reach scan_out\[$index\]."
    }
    lappend order $flop
    lappend si_nets $si_net
    set net [[$flop findITerm QN] getNet]
  }

  set last  [lindex $order end]
  set body  [lrange $order 0 end-1]
  set leaves {}
  set groups [dict create]
  set previous ""
  foreach flop $order {
    set leaf [leaf_of $flop]
    if { $previous ne "" && $leaf ne $previous } {
      incr hops_before
    }
    set previous $leaf
  }
  foreach flop $body {
    set leaf [leaf_of $flop]
    if { ![dict exists $groups $leaf] } {
      lappend leaves $leaf
    }
    dict lappend groups $leaf $flop
  }
  set new_order {}
  foreach leaf $leaves {
    lappend new_order {*}[dict get $groups $leaf]
  }
  lappend new_order $last

  # Restitch. The first SI keeps the net it had, which may sit behind the
  # scan_in port's buffer.
  set net [lindex $si_nets 0]
  set previous ""
  foreach flop $new_order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set leaf [leaf_of $flop]
    if { $previous ne "" && $leaf ne $previous } {
      incr hops_after
    }
    set previous $leaf
  }

  # Hop buffers left without a load are removed.
  foreach si_net [lrange $si_nets 1 end] {
    while { $si_net != "NULL" && [llength [$si_net getITerms]] == 1 && [llength [$si_net getBTerms]] == 0 } {
      set driver [[lindex [$si_net getITerms] 0] getInst]
      if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $si_net
      set si_net $upstream
    }
  }

  puts $chain_file [format "%d %s %d %s %s" $index [dict get $chain_clock $index] [llength $new_order] \
    [[lindex $new_order 0] getName] [$last getName]]
}
close $chain_file
utl::info FLW 931 "Scan hops between clock leaves: $hops_before before, $hops_after after reordering."
