# ==============================================================================
# shift_risk.tcl
# Scan hops, SRAM input hold and tree latency in shift
# ==============================================================================

# Run in openroad from the project root. Without CHECK_CORNER the script
# starts one openroad session in mode shift for each corner (CHECK_CORNERS
# narrows the set), then merges them into RISK_REPORT. The hop and SRAM
# sections are read at FF. CHECK_CHAINS names the chain list, by default
# scan_chains.txt beside the database.

set own_tag RISK
source [file join [file dirname [info script]] own_checks_common.tcl]
set report_dir [own_setting REPORT_DIR build/own_checks]
file mkdir $report_dir/risk

set tree_ports {core_clk dfe_clk ring_clk}
set hop_corner FF

# ------------------------------------------------------------------------------
# All sessions
# ------------------------------------------------------------------------------

if { [own_setting CHECK_CORNER ""] eq "" } {
  set script   [file normalize [info script]]
  set report   [own_setting RISK_REPORT $report_dir/shift_risk.txt]
  set corners  [own_setting CHECK_CORNERS "SS TT FF"]
  set failures {}
  set latency  {}
  set sections {}

  if { $hop_corner ni $corners } {
    lappend failures "RISK FAIL the hop and SRAM sections need corner $hop_corner, which is not run"
  }
  foreach corner $corners {
    set data $report_dir/risk/shift_$corner.data
    set part $report_dir/risk/shift_$corner.txt
    set log  $report_dir/risk/shift_$corner.log
    file delete -force $data $part
    lassign [own_session $script shift $corner $log] status message

    set found {}
    if { [file exists $data] } {
      set channel [open $data r]
      while { [gets $channel line] >= 0 } {
        switch -- [lindex $line 0] {
          section { lappend found [lindex $line 1] }
          latency { lappend latency [list $corner {*}[lrange $line 1 end]] }
          fail    { lappend failures "RISK FAIL shift $corner: [lindex $line 1]" }
        }
      }
      close $channel
    }
    set expected [expr { $corner eq $hop_corner ? {latency hops sram} : {latency} }]
    foreach section $expected {
      if { $section ni $found } {
        lappend failures "RISK FAIL shift $corner: no $section section from the session\
          (exit $status, '$message'), see $log"
      }
    }
    if { [file exists $part] } {
      set channel [open $part r]
      set text [string trim [read $channel]]
      close $channel
      if { $text ne "" } {
        lappend sections $text
      }
    }
    puts "shift risk $corner: read"
  }

  set lines {}
  lappend lines [string repeat = 100]
  lappend lines "Mode shift, database [own_setting CHECK_DB build/flow/results/asap7/ernak_mgs/base/6_final.odb]"
  lappend lines "Late clock arrivals at register clock pins (SRAM pins left out), from the clock port, ps"
  lappend lines [string repeat = 100]
  lappend lines [format "%-6s %-10s %7s %8s %8s %8s %14s" corner tree sinks min mean max "mean - core"]
  foreach corner $corners {
    set core_mean ""
    foreach entry [lsearch -all -inline -index 0 $latency $corner] {
      if { [lindex $entry 1] eq "core_clk" } {
        set core_mean [lindex $entry 4]
      }
    }
    foreach entry [lsearch -all -inline -index 0 $latency $corner] {
      lassign $entry row_corner tree count minimum average maximum
      set offset [expr { $core_mean eq "" ? "-" : [format %+.1f [expr { $average - $core_mean }]] }]
      lappend lines [format "%-6s %-10s %7d %8.1f %8.1f %8.1f %14s" $corner $tree $count \
        $minimum $average $maximum $offset]
    }
  }
  lappend lines ""
  lappend lines {*}$sections

  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts "Report written to $report"

  foreach line $failures {
    puts $line
  }
  if { [llength $failures] } {
    exit 1
  }
  puts "RISK PASS no negative hold slack on scan hops or SRAM inputs at $hop_corner, corners $corners"
  exit 0
}

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] own_checks_load.tcl]

if { $check_mode ne "shift" } {
  own_abort $own_tag "mode $check_mode, this report reads mode shift only"
}

set data_lines {}
set text_lines {}
proc fail { message } {
  global data_lines check_corner
  puts "RISK FAIL shift $check_corner: $message"
  lappend data_lines [list fail $message]
}

proc write_session { } {
  global report_dir check_corner data_lines text_lines
  set channel [open $report_dir/risk/shift_$check_corner.data w]
  puts $channel [join $data_lines "\n"]
  close $channel
  set channel [open $report_dir/risk/shift_$check_corner.txt w]
  puts $channel [join $text_lines "\n"]
  close $channel
}

# Hold slack at a pin in ps, or "" where no hold check reaches it
proc hold_slack { pin } {
  set slack [sta::pin_property $pin slack_min]
  if { $slack eq "" || ![string is double $slack] || abs($slack) > 1e6 } {
    return ""
  }
  return $slack
}

set trees [clock_trees $tree_ports]
set tree_of [dict create]
dict for {port tree} $trees {
  foreach sink [dict get $tree sinks] {
    dict set tree_of $sink $port
  }
}

# ------------------------------------------------------------------------------
# Tree latency
# ------------------------------------------------------------------------------

set port_latency [dict create]
foreach port $tree_ports {
  dict set port_latency $port [latencies [sta::find_pin $port] rise max]
}

set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if { [string match fakeram* $master] } {
    continue
  }
  if { ![dict exists $tree_of $name] } {
    fail "register clock pin $name hangs on no clock tree"
    continue
  }
  set edge  [active_edge $pin]
  set found [expr { $edge eq "" ? {} : [latencies $pin $edge max] }]
  if { [dict size $found] != 1 } {
    fail "register clock pin $name gets [dict size $found] propagated clocks"
    continue
  }
  set port [dict get $tree_of $name]
  set offset [expr { [dict exists $port_latency $port scan_clk] ? [dict get $port_latency $port scan_clk] : 0.0 }]
  dict lappend arrivals $port [expr { [lindex $found 1] - $offset }]
}
foreach port $tree_ports {
  if { ![dict exists $arrivals $port] } {
    fail "no register clock pin on the $port tree"
    continue
  }
  set values [dict get $arrivals $port]
  lappend data_lines [list latency $port [llength $values] [tcl::mathfunc::min {*}$values] \
    [mean $values] [tcl::mathfunc::max {*}$values]]
}
if { [dict size $arrivals] == [llength $tree_ports] } {
  lappend data_lines {section latency}
}

if { $check_corner ne $hop_corner } {
  write_session
  exit 0
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chain_path [own_setting CHECK_CHAINS [file join [file dirname $check_db] scan_chains.txt]]
if { ![file readable $chain_path] } {
  fail "chain list $chain_path is not readable"
  write_session
  exit 1
}

# Lines: index, clock, flop count, first flop, last flop. The flop names
# keep the escapes of the database, so the line is not read as a list.
set chains {}
set channel [open $chain_path r]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock count first last] } {
    fail "unparsed line in $chain_path: $line"
    continue
  }
  lappend chains [list $index $clock $count $first $last]
}
close $channel
if { [llength $chains] == 0 } {
  fail "no chain in $chain_path"
}

set block [ord::get_db_block]

# Nets reached from a net through buffers and latches, with the latches
proc forward_nets { net } {
  set nets [list $net]
  set latches {}
  for { set k 0 } { $k < [llength $nets] } { incr k } {
    foreach iterm [[lindex $nets $k] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        set output [$inst findITerm Y]
      } elseif { [regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D" } {
        set output [$inst findITerm Q]
        lappend latches [$inst getName]
      } else {
        continue
      }
      if { [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0 } {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $nets $latches]
}

proc tree_of_flop { name } {
  global tree_of
  set pin [get_full_name [sta::find_pin $name/CLK]]
  return [expr { [dict exists $tree_of $pin] ? [dict get $tree_of $pin] : "no tree" }]
}

set hops       {}
set latch_rows {}
set chain_rows {}
foreach chain $chains {
  lassign $chain index clock count first last
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" } {
    fail "chain $index has no scan_in or scan_out port"
    continue
  }
  set out_net [$scan_out getNet]

  # Trace from scan_in to scan_out
  set order {}
  set net [$scan_in getNet]
  set broken ""
  while { 1 } {
    lassign [forward_nets $net] nets latches
    foreach latch $latches {
      lappend latch_rows [list $index [llength $order] $latch]
    }
    if { [lsearch -exact $nets $out_net] >= 0 } {
      break
    }
    set next {}
    foreach reached $nets {
      foreach iterm [$reached getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
          lappend next [$iterm getInst]
        }
      }
    }
    if { [llength $next] != 1 || [llength $order] > 5000 } {
      set broken "[llength $next] scan inputs reached after [llength $order] flops"
      break
    }
    lappend order [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
    if { $net eq "NULL" } {
      set broken "flop [[lindex $next 0] getName] has no QN net"
      break
    }
  }
  if { $broken ne "" } {
    fail "chain $index does not reach scan_out\[$index\]: $broken"
    continue
  }
  set names [lmap flop $order { $flop getName }]
  set shown [lmap name $names { string map {\\ {}} $name }]
  if { [llength $names] != $count || [lindex $names 0] ne $first || [lindex $names end] ne $last } {
    fail "chain $index traced as [llength $names] flops from [lindex $names 0] to [lindex $names end],\
      the list gives $count from $first to $last"
    continue
  }

  # Hop slack at each capture pin, the scan_out port for the last hop
  set worst ""
  set worst_hop ""
  set negative 0
  set unchecked 0
  set launch "scan_in\[$index\]"
  set launch_tree "input port"
  foreach name [concat $names [list ""]] shown_name [concat $shown [list ""]] {
    if { $name eq "" } {
      set pin [sta::find_pin "scan_out\[$index\]"]
      set capture "scan_out\[$index\]"
      set capture_tree "output port"
    } else {
      set pin [sta::find_pin $name/SI]
      set capture $shown_name
      set capture_tree [tree_of_flop $name]
    }
    set slack [expr { $pin eq "" || $pin eq "NULL" ? "" : [hold_slack $pin] }]
    if { $slack eq "" } {
      incr unchecked
    } else {
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_hop "$launch -> $capture"
      }
      if { $slack < 0 } {
        incr negative
      }
    }
    if { $launch_tree ni {"input port"} && $capture_tree ni {"output port"} && $launch_tree ne $capture_tree } {
      lappend hops [list $index $launch $launch_tree $capture $capture_tree $slack]
    }
    set launch $capture
    set launch_tree $capture_tree
  }
  lappend chain_rows [list $index $clock [llength $names] [expr { [llength $names] + 1 }] \
    $worst $negative $unchecked $worst_hop]
  if { $negative } {
    fail [format "chain %d: %d hops under zero hold slack, worst %.1f ps at %s" $index $negative $worst $worst_hop]
  }
  if { $unchecked } {
    fail "chain $index: $unchecked hops have no hold check"
  }
}

set text_lines {}
lappend text_lines "Scan-chain hops at $check_corner, hold slack at the capture pin (SI or scan_out), ps"
lappend text_lines [format "%-5s %-9s %6s %6s %8s %5s %9s  %s" chain domain flops hops worst "< 0" unchecked \
  "worst hop"]
foreach row $chain_rows {
  lassign $row index clock flops count worst negative unchecked worst_hop
  lappend text_lines [format "%-5d %-9s %6d %6d %8s %5d %9d  %s" $index $clock $flops $count \
    [expr { $worst eq "" ? "-" : [format %.1f $worst] }] $negative $unchecked $worst_hop]
}
lappend text_lines ""
lappend text_lines "Hops between flops on different clock trees: [llength $hops]"
foreach hop $hops {
  lassign $hop index launch launch_tree capture capture_tree slack
  lappend text_lines [format "  chain %-3d %-9s -> %-9s %8s  %s -> %s" $index $launch_tree $capture_tree \
    [expr { $slack eq "" ? "none" : [format %.1f $slack] }] $launch $capture]
  if { $slack ne "" && $slack < 0 } {
    fail [format "chain %d hop %s -> %s between trees %s and %s, hold slack %.1f ps" \
      $index $launch $capture $launch_tree $capture_tree $slack]
  }
}
lappend text_lines "Lockup latches on the chains: [llength $latch_rows]"
foreach row $latch_rows {
  lassign $row index position latch
  set slack [hold_slack [sta::find_pin $latch/D]]
  lappend text_lines [format "  chain %-3d after flop %-5d %8s  %s" $index $position \
    [expr { $slack eq "" ? "none" : [format %.1f $slack] }] $latch]
  if { $slack ne "" && $slack < 0 } {
    fail [format "lockup latch %s on chain %d, hold slack %.1f ps" $latch $index $slack]
  }
}
if { [llength $chain_rows] == [llength $chains] && [llength $chains] } {
  lappend data_lines {section hops}
}

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

set sram_rows {}
set sram_misses {}
foreach cell [get_cells *] {
  if { ![string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set name [get_full_name $cell]
  set worst ""
  set worst_pin ""
  set negative 0
  set checked 0
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin $pins {
    if { [get_property $pin lib_pin_name] eq "clk" } {
      continue
    }
    set slack [hold_slack $pin]
    if { $slack eq "" } {
      continue
    }
    incr checked
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
    if { $slack < 0 } {
      incr negative
      lappend sram_misses [list $slack [get_full_name $pin]]
    }
  }
  set inputs [expr { [llength $pins] - 1 }]
  lappend sram_rows [list $name $inputs $checked $worst $worst_pin $negative]
  if { $checked == 0 } {
    fail "SRAM $name has no input pin with a hold check"
  } elseif { $negative } {
    fail [format "SRAM %s: %d input pins under zero hold slack, worst %.1f ps at %s" \
      $name $negative $worst $worst_pin]
  }
}

lappend text_lines ""
lappend text_lines "SRAM input pins at $check_corner, hold slack, ps"
lappend text_lines [format "%-40s %6s %7s %8s %5s  %s" SRAM inputs checked worst "< 0" "worst pin"]
foreach row $sram_rows {
  lassign $row name inputs checked worst worst_pin negative
  lappend text_lines [format "%-40s %6d %7d %8s %5d  %s" $name $inputs $checked \
    [expr { $worst eq "" ? "-" : [format %.1f $worst] }] $negative $worst_pin]
}
foreach miss [lrange [lsort -real -index 0 $sram_misses] 0 19] {
  lappend text_lines [format "  %8.1f  %s" {*}$miss]
}
if { [llength $sram_misses] > 20 } {
  lappend text_lines "  ... [expr { [llength $sram_misses] - 20 }] more under zero"
}
if { [llength $sram_rows] } {
  lappend data_lines {section sram}
} else {
  fail "no SRAM macro found"
}

write_session
exit 0
