# ==============================================================================
# clock_report.tcl
# Clock insertion delay, skew, SRAM lead and tree slew
# ==============================================================================

# Run in openroad from the project root. Without CHECK_CORNER the script
# starts one openroad session for each mode and corner (CHECK_MODES and
# CHECK_CORNERS narrow the set), then merges their tables into CLOCK_REPORT.
# REPORT_DIR holds the session logs.

set own_tag CLOCK
source [file join [file dirname [info script]] own_checks_common.tcl]
set report_dir [own_setting REPORT_DIR build/own_checks]
file mkdir $report_dir/clock

# Limits in ps. The lead is the mean clock arrival of the registers that
# drive an SRAM's inputs less the arrival at its clk pin.
set insertion_limit 350.0
set skew_limit      80.0
set lead_minimum_ff 15.0
set lead_target_ss  25.0
set insertion_clocks {core_clk dfe_clk}
set skew_clocks      {core_clk dfe_clk ring_clk}
set tree_ports       {core_clk dfe_clk ring_clk}

# ------------------------------------------------------------------------------
# All sessions
# ------------------------------------------------------------------------------

if { [own_setting CHECK_CORNER ""] eq "" } {
  set script   [file normalize [info script]]
  set report   [own_setting CLOCK_REPORT $report_dir/clock_report.txt]
  set failures {}
  set sections {}

  foreach mode [own_setting CHECK_MODES "func shift"] {
    foreach corner [own_setting CHECK_CORNERS "SS TT FF"] {
      set part $report_dir/clock/${mode}_$corner.txt
      set log  $report_dir/clock/${mode}_$corner.log
      file delete -force $part
      lassign [own_session $script $mode $corner $log] status message

      set session_failures {}
      set channel [open $log r]
      while { [gets $channel line] >= 0 } {
        if { [string match "CLOCK FAIL*" $line] } {
          lappend session_failures $line
        }
      }
      close $channel
      if { ![file exists $part] } {
        lappend session_failures "CLOCK FAIL $mode $corner: no table from the session, see $log"
      } elseif { $status && [llength $session_failures] == 0 } {
        lappend session_failures "CLOCK FAIL $mode $corner: session ended with '$message', see $log"
      }
      lappend failures {*}$session_failures
      if { [file exists $part] } {
        set channel [open $part r]
        lappend sections [read $channel]
        close $channel
      }
      puts "clock report $mode $corner: [expr { [llength $session_failures] ? "fail" : "pass" }]"
    }
  }

  set channel [open $report w]
  puts $channel [join $sections "\n"]
  close $channel
  puts [join $sections "\n"]
  puts "Report written to $report"

  foreach line $failures {
    puts $line
  }
  if { [llength $failures] } {
    exit 1
  }
  puts "CLOCK PASS modes [own_setting CHECK_MODES "func shift"], corners [own_setting CHECK_CORNERS "SS TT FF"]"
  exit 0
}

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] own_checks_load.tcl]

set failures 0
proc fail { message } {
  global failures check_mode check_corner
  puts "CLOCK FAIL $check_mode $check_corner: $message"
  incr failures
}

set trees [clock_trees $tree_ports]
set tree_of [dict create]
dict for {port tree} $trees {
  foreach sink [dict get $tree sinks] {
    dict set tree_of $sink $port
  }
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

# Skew and insertion delay use late arrivals only, both ends from the same
# derated analysis. The 5% OCV between early and late paths is charged by
# the timer in every check, and folding it in here would count about 17 ps
# of a 350 ps tree as skew.
set port_latency [dict create]
foreach port $tree_ports {
  dict set port_latency $port [latencies [sta::find_pin $port] rise max]
}

set arrival  [dict create]
set domain   [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  set found [expr { $edge eq "" ? {} : [latencies $pin $edge max] }]
  if { [dict size $found] != 1 || ![dict exists $tree_of $name] } {
    lappend unclocked $name
    continue
  }
  lassign $found clock time
  set port [dict get $tree_of $name]
  set offset [expr { [dict exists $port_latency $port $clock] ? [dict get $port_latency $port $clock] : 0.0 }]
  dict set arrival $name [expr { $time - $offset }]
  dict lappend domain $clock $name
  if { $check_mode eq "shift" } {
    dict lappend domain "$clock ([string map {_clk {}} $port] tree)" $name
  }
}
if { [llength $unclocked] } {
  fail "[llength $unclocked] register or SRAM clock pins get no propagated clock from a clock port\
    ([join [lrange $unclocked 0 2] {, }][expr { [llength $unclocked] > 3 ? ", ..." : "" }])"
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

set rows {}
foreach name [lsort [dict keys $domain]] {
  set values {}
  foreach sink [dict get $domain $name] {
    lappend values [dict get $arrival $sink]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set skew    [expr { $maximum - $minimum }]

  # In mode shift the limits hold per physical tree, named by its port.
  set physical $name
  if { $check_mode eq "shift" } {
    set physical ""
    regexp {\((\S+) tree\)} $name -> physical
    if { $physical ne "" } {
      set physical ${physical}_clk
    }
  }
  set insertion_bound [expr { $physical in $insertion_clocks ? $insertion_limit : "" }]
  set skew_bound      [expr { $physical in $skew_clocks ? $skew_limit : "" }]

  set verdict pass
  if { $insertion_bound ne "" && $maximum > $insertion_bound } {
    fail [format "%s insertion delay %.1f ps over %.0f ps" $name $maximum $insertion_bound]
    set verdict fail
  }
  if { $skew_bound ne "" && $skew > $skew_bound } {
    fail [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_bound]
    set verdict fail
  }
  if { $insertion_bound eq "" && $skew_bound eq "" } {
    set verdict report
  }
  lappend rows [list $name [llength $values] $minimum [mean $values] $maximum $skew \
    $insertion_bound $skew_bound $verdict]
}
if { [llength $rows] == 0 } {
  fail "no clock reaches any register"
}

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

set leads {}
foreach cell [all_registers -cells] {
  set cell_name [get_full_name $cell]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { ![string match fakeram* $master] } {
    continue
  }
  set clock_pin "$cell_name/clk"
  if { ![dict exists $arrival $clock_pin] } {
    fail "SRAM $cell_name has no clock arrival at its clk pin, so its lead cannot be measured"
    continue
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if { $start_name ne $clock_pin && [dict exists $arrival $start_name] } {
      lappend drivers [dict get $arrival $start_name]
    }
  }
  if { [llength $drivers] == 0 } {
    fail "SRAM $cell_name has no clocked register driving its inputs"
    continue
  }
  set lead [expr { [mean $drivers] - [dict get $arrival $clock_pin] }]
  set verdict report
  if { $check_corner eq "FF" } {
    set verdict pass
    if { $lead < $lead_minimum_ff } {
      fail [format "SRAM %s leads its input registers by %.1f ps, under %.0f ps" \
        $cell_name $lead $lead_minimum_ff]
      set verdict fail
    }
  }
  lappend leads [list $cell_name [llength $drivers] [dict get $arrival $clock_pin] $lead $verdict]
}
if { [llength $leads] + $failures == 0 } {
  fail "no SRAM macro found"
}

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

# Kind of a tree pin, by the cell that carries it
proc pin_kind { pin_name sink_kind } {
  if { [dict exists $sink_kind $pin_name] } {
    return [dict get $sink_kind $pin_name]
  }
  set pin [sta::find_pin $pin_name]
  if { [$pin is_top_level_port] } {
    return port
  }
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if { [$lib_cell is_buffer] } {
    return buffer
  }
  if { [$lib_cell is_inverter] } {
    return inverter
  }
  if { [string match ICG* [get_property $lib_cell name]] } {
    return "clock gate"
  }
  return "mux or other"
}

set sink_kind [dict create]
dict for {port tree} $trees {
  foreach sink [dict get $tree sinks] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects [sta::find_pin $sink]]] name]
    dict set sink_kind $sink [expr { [string match fakeram* $master] ? "SRAM clock" : "register clock" }]
  }
}

set slew_kinds {port buffer inverter "clock gate" "mux or other" "register clock" "SRAM clock"}
set slew_rows  {}
set slew_worst {}
set slew_over  {}
if { [dict size $::clock_slew_limits] == 0 } {
  set slew_note "No clock-path slew limit (set_max_transition -clock_path) is set in $sdc_file,\
    so clock-tree slew is not judged."
  puts "CLOCK NOTE $check_mode $check_corner: $slew_note"
} else {
  set slew_note "Slew at every clock-tree pin, the larger of rise and fall, against the clock-path\
    limit of $sdc_file, ps"
  dict for {port tree} $trees {
    set clock [expr { $check_mode eq "shift" ? "scan_clk" : $port }]
    set limit ""
    if { [dict exists $::clock_slew_limits $clock] } {
      set limit [expr { 1e12 * [dict get $::clock_slew_limits $clock] }]
    }

    set readings {}
    set stats [dict create]
    foreach kind $slew_kinds {
      dict set stats $kind [dict create pins 0 worst "" over 0]
    }
    foreach pin_name [dict get $tree tree] {
      set slew [sta::pin_property [sta::find_pin $pin_name] slew_max]
      if { $slew eq "" } {
        fail "no slew at clock-tree pin $pin_name"
        continue
      }
      set kind [pin_kind $pin_name $sink_kind]
      lappend readings [list $slew $pin_name $kind]
      dict with stats $kind {
        incr pins
        if { $worst eq "" || $slew > $worst } {
          set worst $slew
        }
        if { $limit ne "" && $slew > $limit } {
          incr over
          lappend slew_over [list $port $slew $pin_name]
        }
      }
    }
    set readings [lsort -real -decreasing -index 0 $readings]
    if { [llength $readings] == 0 } {
      fail "no slew read on the $port tree"
      continue
    }

    set total_over 0
    dict for {kind values} $stats {
      if { [dict get $values pins] == 0 } {
        continue
      }
      incr total_over [dict get $values over]
      lappend slew_rows [list $port $clock $kind [dict get $values pins] [dict get $values worst] \
        [dict get $values over] $limit ""]
    }
    lassign [lindex $readings 0] worst worst_pin
    set verdict [expr { $limit eq "" ? "report" : "pass" }]
    if { $total_over } {
      fail [format "%d pins of the %s tree over the %s clock slew limit of %.0f ps, worst %.1f ps at %s" \
        $total_over $port $clock $limit $worst $worst_pin]
      set verdict fail
    }
    lappend slew_rows [list $port $clock all [llength $readings] $worst $total_over $limit $verdict]
    foreach reading [lrange $readings 0 4] {
      lassign $reading slew pin_name kind
      set cell port
      if { $kind ne "port" } {
        set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects [sta::find_pin $pin_name]]] name]
      }
      lappend slew_worst [format "%-10s %8.1f  %s (%s, %s)" $port $slew $pin_name $kind $cell]
    }
  }
}

# ------------------------------------------------------------------------------
# Session table
# ------------------------------------------------------------------------------

proc column { value { format %.1f } } {
  return [expr { $value eq "" ? "-" : [format $format $value] }]
}

set lines {}
lappend lines [string repeat = 100]
lappend lines "Mode $check_mode, corner $check_corner, parasitics $parasitics_source"
lappend lines "Late clock arrivals (SDC derates applied) at register and SRAM clock pins, from the clock port, ps"
lappend lines [string repeat = 100]
lappend lines [format "%-26s %7s %8s %8s %8s %8s %9s %8s  %s" \
  domain sinks min mean max skew "max ins." "max skew" verdict]
foreach row $rows {
  lassign $row name count minimum average maximum skew insertion_bound skew_bound verdict
  lappend lines [format "%-26s %7d %8.1f %8.1f %8.1f %8.1f %9s %8s  %s" $name $count \
    $minimum $average $maximum $skew [column $insertion_bound %.0f] [column $skew_bound %.0f] $verdict]
}
lappend lines ""
lappend lines [format "%-44s %7s %9s %8s  %s" "SRAM" drivers "clk (ps)" "lead" verdict]
foreach row $leads {
  lassign $row name count clock_arrival lead verdict
  lappend lines [format "%-44s %7d %9.1f %8.1f  %s" $name $count $clock_arrival $lead $verdict]
}
lappend lines [format "Lead target: about %.0f ps at SS, at least %.0f ps at FF (judged at FF)." \
  $lead_target_ss $lead_minimum_ff]
lappend lines ""
lappend lines $slew_note
if { [llength $slew_rows] } {
  lappend lines [format "%-10s %-9s %-15s %7s %8s %6s %6s  %s" tree clock kind pins worst over limit verdict]
}
foreach row $slew_rows {
  lassign $row port clock kind pins worst over limit verdict
  lappend lines [format "%-10s %-9s %-15s %7d %8.1f %6d %6s  %s" $port $clock $kind $pins $worst $over \
    [column $limit %.0f] $verdict]
}
if { [llength $slew_worst] } {
  lappend lines ""
  lappend lines "Worst clock-tree pins by slew, ps"
  lappend lines {*}$slew_worst
}
if { [llength $unclocked] } {
  lappend lines "[llength $unclocked] clock pins without a propagated clock"
}

set channel [open $report_dir/clock/${check_mode}_$check_corner.txt w]
puts $channel [join $lines "\n"]
close $channel

# Every pin over the limit, for the tree stage
set channel [open $report_dir/clock/${check_mode}_${check_corner}_slew.txt w]
puts $channel [format "%-10s %8s  %s" tree "slew ps" pin]
foreach entry [lsort -real -decreasing -index 1 $slew_over] {
  puts $channel [format "%-10s %8.1f  %s" {*}$entry]
}
close $channel

if { $failures } {
  exit 1
}
exit 0
