# ==============================================================================
# hold_buffers.tcl
# Hold-buffer area by clock pair, mode and corner
# ==============================================================================

# Run in openroad from the project root. Without CHECK_CORNER the script
# starts one openroad session for each mode and corner (CHECK_MODES and
# CHECK_CORNERS narrow the set), then merges their tables into HOLD_REPORT,
# as plain text and as a reStructuredText table (HOLD_REPORT with .rst).
# REPORT_DIR holds the session logs.

set own_tag HOLD
source [file join [file dirname [info script]] own_checks_common.tcl]
set report_dir [own_setting REPORT_DIR build/own_checks]
file mkdir $report_dir/hold

# The limit is a share of the standard-cell area, which leaves out macros,
# taps, fillers and decaps, as the utilization figure does.
set area_limit_pct 8.0

# Buffer and delay-cell names by origin. Every hold repair of the flow is
# repair_timing (tree stage, shift-hold stage, global routing and its shift
# repair, routed-database ECO), which names each buffer it inserts hold<N>.
# A hold<N> cell must sit on a data path: one on a clock tree, or one that no
# hold path crosses in any mode, fails the report. A buffer on a clock tree
# is found by walking the tree, so the clock names are only a fallback. A
# buffer that matches none of these fails the report too, since it could be
# a hold buffer under a name that is not counted.
set origins {
  hold      {^hold[0-9]+$}
  port      {^(input|output)[0-9]+$|_port_buffer$}
  clock     {^(clkbuf_|clkload[0-9]|delaybuf_)|_clock_(driver|repeater(_[0-9]+)?)$|_clk_root_(grt_)?[0-9]+$}
  setup     {^(rebuffer|split|clone)[0-9]+$}
  design    {^(place|wire|max_cap|max_length|load_slew|fanout)[0-9]+$}
  synthesis {^_[0-9]+_$}
}
set origin_text {
  hold      "hold<N>, repair_timing -hold in every stage"
  port      "input<N>, output<N>, <port>_port_buffer"
  clock     "on a clock tree, by walking it from the clock ports"
  setup     "rebuffer<N>, split<N>, clone<N>, setup repair"
  design    "place<N>, wire<N>, load_slew<N>, max_cap<N>, design repair"
  synthesis "_<N>_, synthesis"
  unknown   "no stage's name, fails the report"
}

# ------------------------------------------------------------------------------
# All sessions
# ------------------------------------------------------------------------------

if { [own_setting CHECK_CORNER ""] eq "" } {
  set script   [file normalize [info script]]
  set report   [own_setting HOLD_REPORT $report_dir/hold_buffers.txt]
  set modes    [own_setting CHECK_MODES "func shift"]
  set corners  [own_setting CHECK_CORNERS "SS TT FF"]
  set failures {}
  set header   ""
  set columns  {}
  set cells    [dict create]
  set census   {}
  set masters  {}
  set missing  [dict create]

  foreach mode $modes {
    foreach corner $corners {
      set part $report_dir/hold/${mode}_$corner.txt
      set log  $report_dir/hold/${mode}_$corner.log
      file delete -force $part
      lassign [own_session $script $mode $corner $log] status message

      if { $status || ![file exists $part] } {
        lappend failures "HOLD FAIL $mode $corner: session ended with '$message', see $log"
        continue
      }
      lappend columns [list $mode $corner]
      set channel [open $part r]
      while { [gets $channel line] >= 0 } {
        switch -- [lindex $line 0] {
          area {
            if { $header ne "" && [lindex $header 0] != [lindex $line 1] } {
              lappend failures "HOLD FAIL $mode $corner: [lindex $line 1] hold buffers, other sessions\
                [lindex $header 0]"
            }
            set header [lrange $line 1 end]
          }
          origin {
            if { [llength $columns] == 1 } {
              lappend census [lrange $line 1 end]
            }
          }
          master {
            if { [lsearch -exact -index 0 $masters [lindex $line 1]] < 0 } {
              lappend masters [lrange $line 1 end]
            }
          }
          row {
            lassign $line tag row_mode row_corner launch capture count area
            dict set cells [list $launch $capture] [list $mode $corner] [list $count $area]
          }
          unattributed {
            dict lappend missing $corner [lindex $line 1]
          }
          fail {
            lappend failures "HOLD FAIL $mode $corner: [lindex $line 1]"
          }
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

  # A buffer is attributed when a hold path crosses it in some mode at the
  # corner. Shift-only buffers (scan hops, scan_in) have none in mode func.
  dict for {corner names} $missing {
    set counts [dict create]
    foreach name $names {
      dict incr counts $name
    }
    set runs [llength [lsearch -all -index 1 $columns $corner]]
    set orphans {}
    dict for {name seen} $counts {
      if { $seen == $runs } {
        lappend orphans $name
      }
    }
    if { [llength $orphans] } {
      lappend failures "HOLD FAIL $corner: [llength $orphans] hold buffers are crossed by no hold path in any\
        mode, so they cannot be attributed ([join [lrange [lsort $orphans] 0 4] {, }])"
    }
  }

  # Rows in clock order, ports after the clocks
  set order {core_clk dfe_clk ring_clk {input ports} {output ports} {no tree} {no hold path}}
  proc rank { name } {
    global order
    set index [lsearch -exact $order $name]
    return [expr { $index < 0 ? [llength $order] : $index }]
  }
  set rows [lsort -command { apply {{a b} {
    set first  [expr { [rank [lindex $a 0]] - [rank [lindex $b 0]] }]
    if { $first } { return $first }
    return [expr { [rank [lindex $a 1]] - [rank [lindex $b 1]] }]
  }} } [dict keys $cells]]

  proc percent { area } {
    global cell_area
    return [expr { $cell_area > 0 ? 100.0 * $area / $cell_area : 0.0 }]
  }

  # Plain text
  set width  [expr { 28 + 22 * [llength $columns] }]
  set lines  {}
  lappend lines [string repeat = $width]
  lappend lines "Hold buffers by launch and capture clock, mode and corner: count, area in um2, share in %"
  lappend lines [format "Standard-cell area %.1f um2 in %d cells, without macros, taps, fillers and decaps" \
    $cell_area $cell_count]
  lappend lines "Each buffer is counted once a column, under the worst hold path through it. A clock is named"
  lappend lines "by the port whose tree clocks the register, so in mode shift the three names are the"
  lappend lines "branches of scan_clk."
  lappend lines [string repeat = $width]
  set title [format "%-28s" ""]
  set names [format "%-28s" "launch -> capture"]
  foreach column $columns {
    append title [format "  %-20s" [join $column " "]]
    append names [format "  %5s %7s %6s" n um2 %]
  }
  lappend lines $title $names
  foreach row $rows {
    set line [format "%-28s" [string trimright [join $row " -> "] " ->"]]
    foreach column $columns {
      if { [dict exists $cells $row $column] } {
        lassign [dict get $cells $row $column] count area
        append line [format "  %5d %7.2f %6.2f" $count $area [percent $area]]
      } else {
        append line [format "  %5s %7s %6s" - - -]
      }
    }
    lappend lines $line
  }
  set line [format "%-28s" total]
  foreach column $columns {
    append line [format "  %5d %7.2f %6.2f" $buffer_count $buffer_area $share]
  }
  lappend lines $line
  lappend lines [format "Limit: under %.0f%% of the standard-cell area, %.1f um2." $area_limit_pct \
    [expr { $cell_area * $area_limit_pct / 100.0 }]]
  lappend lines ""
  lappend lines "Buffers and delay cells by origin"
  lappend lines [format "%-10s %7s %9s  %s" origin count "area um2" rule]
  foreach entry $census {
    lassign $entry origin count area
    lappend lines [format "%-10s %7d %9.2f  %s" $origin $count $area [dict get $origin_text $origin]]
  }
  lappend lines ""
  lappend lines "Hold buffers by cell: [join [lmap entry $masters { join $entry " " }] {, }]"

  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts "Report written to $report"

  # reStructuredText, one table a mode with the columns of each corner under
  # a spanning rule
  set label_width 14
  set cell_widths {5 7 5}
  set group_width [expr { 5 + 2 + 7 + 2 + 5 }]
  proc rst_line { fields widths } {
    set text ""
    foreach field $fields width $widths {
      append text [format "%-*s  " $width $field]
    }
    return [string trimright "   $text"]
  }

  set rst {}
  lappend rst "Hold buffers of the routed design are listed below by launch and capture clock, for each"
  lappend rst "mode and corner, as count, area (um2) and share of the standard-cell area (%). A clock is"
  lappend rst "named by the port whose tree clocks the register. In mode shift scan_clk drives all three"
  lappend rst "trees. The row *no hold path* holds the buffers that no hold check of that mode crosses."
  foreach mode $modes {
    set mode_columns [lsearch -all -inline -index 0 $columns $mode]
    if { [llength $mode_columns] == 0 } {
      continue
    }
    set widths [list $label_width $label_width]
    set spans  [list [expr { 2 * $label_width + 2 }]]
    set top    [list Clocks]
    set second [list Launch Capture]
    foreach column $mode_columns {
      lappend widths {*}$cell_widths
      lappend spans $group_width
      lappend top [lindex $column 1]
      lappend second n um2 %
    }
    set border [rst_line [lmap width $widths { string repeat = $width }] $widths]

    lappend rst "" ".. table:: Hold buffers in mode $mode" ""
    lappend rst $border
    lappend rst [rst_line $top $spans]
    lappend rst [rst_line [lmap width $spans { string repeat - $width }] $spans]
    lappend rst [rst_line $second $widths]
    lappend rst $border
    foreach row $rows {
      set fields $row
      set used 0
      foreach column $mode_columns {
        if { [dict exists $cells $row $column] } {
          lassign [dict get $cells $row $column] count area
          lappend fields $count [format %.2f $area] [format %.2f [percent $area]]
          set used 1
        } else {
          lappend fields - - -
        }
      }
      if { $used } {
        lappend rst [rst_line $fields $widths]
      }
    }
    set fields [list Total ""]
    foreach column $mode_columns {
      lappend fields $buffer_count [format %.2f $buffer_area] [format %.2f $share]
    }
    lappend rst [rst_line $fields $widths]
    lappend rst $border
  }
  lappend rst ""
  lappend rst [format "The limit is %.0f%% of the standard-cell area of %.1f um2, that is %.1f um2." \
    $area_limit_pct $cell_area [expr { $cell_area * $area_limit_pct / 100.0 }]]
  set rst_report [file rootname $report].rst
  set channel [open $rst_report w]
  puts $channel [join $rst "\n"]
  close $channel
  puts "Table written to $rst_report"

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
    puts "HOLD NOTE no hold buffer in the database, so it has had no hold repair"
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
set problems {}

# Standard-cell area
set cell_area   0.0
set cell_count  0
set master_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [$master isEndCap] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  dict set master_area [$master getName] $area
}
if { $cell_count == 0 } {
  own_abort $own_tag "no standard cells in $check_db"
}

# Clock tree of each cell
set tree_of [dict create]
dict for {port tree} [clock_trees {core_clk dfe_clk ring_clk}] {
  foreach sink [dict get $tree sinks] {
    dict set tree_of [get_full_name [get_cells -of_objects [sta::find_pin $sink]]] $port
  }
  foreach cell [dict get $tree cells] {
    dict set tree_of $cell $port
  }
}

# ------------------------------------------------------------------------------
# Buffers by origin
# ------------------------------------------------------------------------------

set buffer_area [dict create]
set census      [dict create]
set masters     [dict create]
set is_buffer   [dict create]
foreach origin [dict keys $origin_text] {
  dict set census $origin {0 0.0}
}
foreach cell [get_cells *] {
  set cell_name [get_property $cell ref_name]
  if { ![dict exists $is_buffer $cell_name] } {
    set lib_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
    dict set is_buffer $cell_name [expr { $lib_cell ne "" && [$lib_cell is_buffer] }]
  }
  set name [get_full_name $cell]
  set origin ""
  foreach {candidate pattern} $origins {
    if { [regexp $pattern $name] } {
      set origin $candidate
      break
    }
  }
  if { ![dict get $is_buffer $cell_name] } {
    if { $origin eq "hold" } {
      lappend problems "$name ($cell_name) is named as a hold buffer but is no buffer"
    }
    continue
  }

  if { [dict exists $tree_of $name] } {
    if { $origin eq "hold" } {
      lappend problems "hold buffer $name sits on the [dict get $tree_of $name] tree, not on a data path"
    }
    set origin clock
  }
  if { $origin eq "" } {
    lappend problems "buffer $name ($cell_name) carries no name of a flow stage"
    set origin unknown
  }
  if { ![dict exists $master_area $cell_name] } {
    lappend problems "buffer $name: no area for $cell_name"
    continue
  }
  set area [dict get $master_area $cell_name]
  lassign [dict get $census $origin] count total
  dict set census $origin [list [incr count] [expr { $total + $area }]]
  if { $origin eq "hold" } {
    dict set buffer_area $name $area
    dict incr masters $cell_name
  }
}
puts "Buffers by origin: $census"
puts "Hold buffers by cell: $masters"

proc side_name { pin side } {
  global tree_of
  if { [$pin is_top_level_port] } {
    return [expr { $side eq "launch" ? "input ports" : "output ports" }]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr { [dict exists $tree_of $cell] ? [dict get $tree_of $cell] : "no tree" }]
}

proc pair_of { path_end } {
  return [list [side_name [get_property $path_end startpoint] launch] \
    [side_name [get_property $path_end endpoint] capture]]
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
set unattributed {}
foreach inst [dict keys $buffer_area] {
  if { [dict exists $owner $inst] } {
    continue
  }
  incr searched
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set path_end [find_timing_paths -path_delay min -through $inputs -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_end] } {
    dict set owner $inst [pair_of [lindex $path_end 0]]
  } else {
    dict set owner $inst {{no hold path} {}}
    lappend unattributed $inst
  }
}
puts "[dict size $buffer_area] hold buffers, $searched searched one by one,\
  [llength $unattributed] without a hold path in mode $check_mode"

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
dict for {origin values} $census {
  if { [lindex $values 0] || $origin in {hold unknown} } {
    puts $channel [list origin $origin {*}$values]
  }
}
dict for {name number} $masters {
  puts $channel [list master $name $number]
}
foreach pair [dict keys $count] {
  puts $channel [list row $check_mode $check_corner {*}$pair [dict get $count $pair] [dict get $area $pair]]
}
foreach inst $unattributed {
  puts $channel [list unattributed $inst]
}
foreach problem $problems {
  puts $channel [list fail $problem]
}
close $channel
exit 0
