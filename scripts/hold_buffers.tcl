# ==============================================================================
# hold_buffers.tcl
# Hold-buffer area by clock pair, mode and corner
# ==============================================================================

# Run in openroad from the project root. Without CHECK_CORNER the script
# starts one openroad session for each mode and corner (CHECK_MODES and
# CHECK_CORNERS narrow the set), then merges their tables into HOLD_REPORT.
# REPORT_DIR holds the session logs.

set own_tag HOLD
source [file join [file dirname [info script]] own_checks_common.tcl]
set report_dir [own_setting REPORT_DIR build/own_checks]
file mkdir $report_dir/hold

# The limit is a share of the standard-cell area, which leaves out macros,
# taps, fillers and decaps, as the utilization figure does.
set area_limit_pct 8.0

# repair_timing names each hold buffer hold<N>, and its new net net<N>.
set hold_pattern {^hold[0-9]+$}

# ------------------------------------------------------------------------------
# All sessions
# ------------------------------------------------------------------------------

if { [own_setting CHECK_CORNER ""] eq "" } {
  set script   [file normalize [info script]]
  set report   [own_setting HOLD_REPORT $report_dir/hold_buffers.txt]
  set failures {}
  set rows     {}
  set header   ""

  foreach mode [own_setting CHECK_MODES "func shift"] {
    foreach corner [own_setting CHECK_CORNERS "SS TT FF"] {
      set part $report_dir/hold/${mode}_$corner.txt
      set log  $report_dir/hold/${mode}_$corner.log
      file delete -force $part
      lassign [own_session $script $mode $corner $log] status message

      if { $status || ![file exists $part] } {
        lappend failures "HOLD FAIL $mode $corner: session ended with '$message', see $log"
        continue
      }
      set channel [open $part r]
      while { [gets $channel line] >= 0 } {
        switch -- [lindex $line 0] {
          area  { set header [lrange $line 1 end] }
          row   { lappend rows [lrange $line 1 end] }
        }
      }
      close $channel
      puts "hold buffers $mode $corner: read"
    }
  }

  if { $header eq "" } {
    lappend failures "HOLD FAIL no session gave the hold-buffer and standard-cell areas"
    set header {0 0 0.0 0.0}
  }
  lassign $header buffer_count cell_count buffer_area cell_area
  set share [expr { $cell_area > 0 ? 100.0 * $buffer_area / $cell_area : 0.0 }]

  set lines {}
  lappend lines [string repeat = 100]
  lappend lines "Hold buffers (instances hold<N>) by the clock pair of the worst-hold-slack path through each"
  lappend lines [format "Standard-cell area %.1f um2 in %d cells, without macros, taps, fillers and decaps" \
    $cell_area $cell_count]
  lappend lines [string repeat = 100]
  lappend lines [format "%-6s %-6s %-44s %8s %10s %8s" mode corner "clock pair" buffers "area um2" percent]
  foreach row $rows {
    lassign $row mode corner pair count area
    lappend lines [format "%-6s %-6s %-44s %8d %10.2f %8.2f" $mode $corner $pair $count $area \
      [expr { $cell_area > 0 ? 100.0 * $area / $cell_area : 0.0 }]]
  }
  lappend lines [format "%-6s %-6s %-44s %8d %10.2f %8.2f" all all "total" $buffer_count $buffer_area $share]
  lappend lines [format "Limit: under %.0f%% of the standard-cell area." $area_limit_pct]

  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts "Report written to $report"

  if { $share >= $area_limit_pct } {
    lappend failures [format "HOLD FAIL hold buffers %.2f um2 are %.2f%% of the standard-cell area,\
      limit under %.0f%%" $buffer_area $share $area_limit_pct]
  }
  foreach line $failures {
    puts $line
  }
  if { [llength $failures] } {
    exit 1
  }
  if { $buffer_count == 0 } {
    puts "HOLD NOTE no instance named hold<N>, so the database has had no hold repair"
  }
  puts [format "HOLD PASS %d hold buffers, %.2f um2, %.2f%% of the standard-cell area" \
    $buffer_count $buffer_area $share]
  exit 0
}

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] own_checks_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Standard-cell and hold-buffer areas
set cell_area   0.0
set cell_count  0
set buffer_area [dict create]
set masters     [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [$master isEndCap] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [regexp $hold_pattern [$inst getName]] } {
    dict set buffer_area [$inst getName] $area
    dict incr masters [$master getName]
  }
}
if { $cell_count == 0 } {
  own_abort $own_tag "no standard cells in $check_db"
}
puts "Hold buffers by cell: $masters"

# Physical tree of each register, for mode shift
set tree_of [dict create]
dict for {port tree} [clock_trees {core_clk dfe_clk ring_clk}] {
  foreach sink [dict get $tree sinks] {
    dict set tree_of [file dirname $sink] [string map {_clk {}} $port]
  }
}

proc tree_name { pin } {
  global tree_of
  if { [$pin is_top_level_port] } {
    return port
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  return [expr { [dict exists $tree_of $inst] ? "[dict get $tree_of $inst] tree" : "no tree" }]
}

proc clock_name { clock } {
  return [expr { $clock eq "" || $clock eq "NULL" ? "unclocked" : [get_property $clock name] }]
}

proc pair_of { path_end } {
  global check_mode
  set launch  [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  if { $check_mode eq "shift" } {
    return "$launch ([tree_name [get_property $path_end startpoint]] ->\
      [tree_name [get_property $path_end endpoint]])"
  }
  return "$launch -> $capture"
}

# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

# The worst hold path of every endpoint covers most buffers in one search.
# A buffer that none of those paths crosses gets a search of its own.
set owner [dict create]
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set ranked {}
foreach path_end $ends {
  lappend ranked [list [get_property $path_end slack] $path_end]
}
foreach entry [lsort -real -index 0 $ranked] {
  set path_end [lindex $entry 1]
  set pair ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $buffer_area $inst] && ![dict exists $owner $inst] } {
      if { $pair eq "" } {
        set pair [pair_of $path_end]
      }
      dict set owner $inst $pair
    }
  }
}

set searched 0
foreach inst [dict keys $buffer_area] {
  if { [dict exists $owner $inst] } {
    continue
  }
  incr searched
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set path_end [find_timing_paths -path_delay min -through $inputs -group_path_count 1 -endpoint_path_count 1]
  dict set owner $inst [expr { [llength $path_end] ? [pair_of [lindex $path_end 0]] : "no hold path" }]
}
puts "[dict size $buffer_area] hold buffers, $searched searched one by one"

# ------------------------------------------------------------------------------
# Session table
# ------------------------------------------------------------------------------

set count [dict create]
set area  [dict create]
dict for {inst pair} $owner {
  dict incr count $pair
  dict set area $pair [expr { ([dict exists $area $pair] ? [dict get $area $pair] : 0.0)
                               + [dict get $buffer_area $inst] }]
}
set total [expr { [dict size $buffer_area] ? [tcl::mathop::+ {*}[dict values $buffer_area]] : 0.0 }]

set channel [open $report_dir/hold/${check_mode}_$check_corner.txt w]
puts $channel [list area [dict size $buffer_area] $cell_count $total $cell_area]
foreach pair [lsort [dict keys $count]] {
  puts $channel [list row $check_mode $check_corner $pair [dict get $count $pair] [dict get $area $pair]]
}
if { [dict size $count] == 0 } {
  puts $channel [list row $check_mode $check_corner "none" 0 0.0]
}
close $channel
exit 0
