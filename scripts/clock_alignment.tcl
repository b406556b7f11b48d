# ==============================================================================
# clock_alignment.tcl
# Cross-tree setup and hold slack, and the clock-pin alignment window
# ==============================================================================

# Run from the project root. Without CHECK_CORNER it starts one session for
# each mode and corner and merges their figures into ALIGN_REPORT (text, and
# reStructuredText beside it).
#
# Let d be the time by which the edge at clock pin B follows the edge at pin
# A. A path from A to B loses d of hold slack and gains d of setup slack, and
# a path from B to A does the opposite, so every cross-tree check holds while
#   -min(hold B->A, setup A->B) <= d <= min(hold A->B, setup B->A).
# The report fails when a session gives no figure or a cross-tree slack is
# negative. It feeds the integration notes and is not a sign-off check.

set own_tag ALIGN
source [file join [file dirname [info script]] own_checks_common.tcl]
set report_dir [own_setting REPORT_DIR build/own_checks]
file mkdir $report_dir/align

set ports {core_clk dfe_clk ring_clk}

# ------------------------------------------------------------------------------
# All sessions
# ------------------------------------------------------------------------------

if { [own_setting CHECK_CORNER ""] eq "" } {
  set script   [file normalize [info script]]
  set report   [own_setting ALIGN_REPORT $report_dir/clock_alignment.txt]
  set modes    [own_setting CHECK_MODES "func shift"]
  set corners  [own_setting CHECK_CORNERS "SS TT FF"]
  set failures {}
  set columns  {}
  # slack: {mode corner launch capture} -> {setup hold}, in ps or "-"
  set slack    [dict create]

  foreach mode $modes {
    foreach corner $corners {
      set part $report_dir/align/${mode}_$corner.txt
      set log  $report_dir/align/${mode}_$corner.log
      file delete -force $part
      lassign [own_session $script $mode $corner $log] status message
      if { $status || ![file exists $part] } {
        lappend failures "ALIGN FAIL $mode $corner: session ended with '$message', see $log"
        continue
      }
      lappend columns [list $mode $corner]
      set pairs 0
      set channel [open $part r]
      while { [gets $channel line] >= 0 } {
        switch -- [lindex $line 0] {
          pair {
            lassign $line tag row_mode row_corner launch capture setup hold
            dict set slack [list $mode $corner $launch $capture] [list $setup $hold]
            incr pairs
          }
          fail {
            lappend failures "ALIGN FAIL $mode $corner: [lindex $line 1]"
          }
          default {
            lappend failures "ALIGN FAIL $mode $corner: unparsed line '$line' in $part"
          }
        }
      }
      close $channel
      if { $pairs != [llength $ports] * ([llength $ports] - 1) } {
        lappend failures "ALIGN FAIL $mode $corner: $pairs tree pairs in $part, expected\
          [expr { [llength $ports] * ([llength $ports] - 1) }]"
      }
      puts "clock alignment $mode $corner: read"
    }
  }

  proc figure { value } {
    return [expr { $value eq "-" ? "-" : [format %.1f $value] }]
  }
  proc smaller { a b } {
    if { $a eq "-" } { return $b }
    if { $b eq "-" } { return $a }
    return [expr { min($a, $b) }]
  }

  # Plain text: every ordered pair, then every unordered pair's window
  set lines {}
  lappend lines "Cross-tree register paths: worst setup and hold slack (ps), '-' where no path is timed"
  lappend lines [format "%-6s %-6s %-9s %-9s %9s %9s" Mode Corner Launch Capture Setup Hold]
  foreach column $columns {
    lassign $column mode corner
    foreach a $ports {
      foreach b $ports {
        if { $a eq $b || ![dict exists $slack [list $mode $corner $a $b]] } {
          continue
        }
        lassign [dict get $slack [list $mode $corner $a $b]] setup hold
        lappend lines [format "%-6s %-6s %-9s %-9s %9s %9s" $mode $corner $a $b [figure $setup] [figure $hold]]
      }
    }
  }
  lappend lines ""
  lappend lines "Window of d, the lag of the edge at pin B behind the edge at pin A (ps)"
  lappend lines [format "%-6s %-6s %-9s %-9s %9s %9s" Mode Corner A B Earliest Latest]

  set windows [dict create]
  foreach column $columns {
    lassign $column mode corner
    foreach {a b} {core_clk dfe_clk core_clk ring_clk dfe_clk ring_clk} {
      if { ![dict exists $slack [list $mode $corner $a $b]] || ![dict exists $slack [list $mode $corner $b $a]] } {
        continue
      }
      lassign [dict get $slack [list $mode $corner $a $b]] setup_ab hold_ab
      lassign [dict get $slack [list $mode $corner $b $a]] setup_ba hold_ba
      # Trees without a hold check either way are asynchronous there, and
      # their setup figures come from latency-free delay bounds.
      if { $hold_ab eq "-" && $hold_ba eq "-" } {
        continue
      }
      set low  [smaller $hold_ba $setup_ab]
      set high [smaller $hold_ab $setup_ba]
      if { $low eq "-" && $high eq "-" } {
        continue
      }
      set earliest [expr { $low eq "-" ? "-" : -$low }]
      dict set windows [list $mode $corner $a $b] [list $earliest $high]
      lappend lines [format "%-6s %-6s %-9s %-9s %9s %9s" $mode $corner $a $b [figure $earliest] [figure $high]]
      foreach value [list $setup_ab $hold_ab $setup_ba $hold_ba] name {setup hold setup hold} \
              from [list $a $a $b $b] to [list $b $b $a $a] {
        if { $value ne "-" && $value < 0 } {
          lappend failures [format "ALIGN FAIL %s %s: %s slack %.1f ps from %s to %s, no window" \
            $mode $corner $name $value $from $to]
        }
      }
    }
  }

  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts "Report written to $report"

  proc rst_line { fields widths } {
    set text ""
    foreach field $fields width $widths {
      append text [format "%-*s  " $width $field]
    }
    return [string trimright "   $text"]
  }
  # reStructuredText: the slacks of each mode, corners as column pairs,
  # then the windows
  set rst {}
  foreach mode $modes {
    set mode_columns [lsearch -all -inline -index 0 $columns $mode]
    if { [llength $mode_columns] == 0 } {
      continue
    }
    set widths {9 9}
    set second {Launch Capture}
    foreach column $mode_columns {
      lappend widths 8 8
      lappend second "[lindex $column 1] setup" "[lindex $column 1] hold"
    }
    set widths [lmap width $widths field $second { expr { max($width, [string length $field]) } }]
    set border [rst_line [lmap width $widths { string repeat = $width }] $widths]
    lappend rst "" ".. table:: Worst cross-tree slack in mode $mode (ps)" ""
    lappend rst $border [rst_line $second $widths] $border
    foreach a $ports {
      foreach b $ports {
        if { $a eq $b } {
          continue
        }
        set fields [list $a $b]
        set timed 0
        foreach column $mode_columns {
          set key [list {*}$column $a $b]
          set setup -
          set hold -
          if { [dict exists $slack $key] } {
            lassign [dict get $slack $key] setup hold
          }
          lappend fields [figure $setup] [figure $hold]
          if { $setup ne "-" || $hold ne "-" } {
            set timed 1
          }
        }
        if { $timed } {
          lappend rst [rst_line $fields $widths]
        }
      }
    }
    lappend rst $border
  }
  set widths {6 6 9 9 8 8}
  set heads {Mode Corner "Pin A" "Pin B" Earliest Latest}
  set widths [lmap width $widths field $heads { expr { max($width, [string length $field]) } }]
  set border [rst_line [lmap width $widths { string repeat = $width }] $widths]
  lappend rst "" ".. table:: Window of the lag of pin B behind pin A (ps)" ""
  lappend rst $border [rst_line $heads $widths] $border
  dict for {key window} $windows {
    lassign $key mode corner a b
    lassign $window earliest latest
    lappend rst [rst_line [list $mode $corner $a $b [figure $earliest] [figure $latest]] $widths]
  }
  lappend rst $border
  set rst_report [file rootname $report].rst
  set channel [open $rst_report w]
  puts $channel [join $rst "\n"]
  close $channel
  puts "Tables written to $rst_report"

  if { [dict size $windows] == 0 } {
    lappend failures "ALIGN FAIL no pair of trees has a timed cross-tree path in any session"
  }
  foreach line $failures {
    puts $line
  }
  if { [llength $failures] } {
    exit 1
  }
  puts "ALIGN DONE [llength $columns] sessions, [dict size $windows] windows, report $report"
  exit 0
}

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] own_checks_load.tcl]

set problems {}
set cells_of [dict create]
dict for {port tree} [clock_trees $ports] {
  set names {}
  foreach sink [dict get $tree sinks] {
    lappend names [get_full_name [get_cells -of_objects [sta::find_pin $sink]]]
  }
  set names [lsort -unique $names]
  if { [llength $names] == 0 } {
    lappend problems "the $port tree reaches no register"
  }
  dict set cells_of $port $names
}

set channel [open $report_dir/align/${check_mode}_$check_corner.txt w]
foreach a $ports {
  foreach b $ports {
    if { $a eq $b } {
      continue
    }
    set from [get_cells [dict get $cells_of $a]]
    set to   [get_cells [dict get $cells_of $b]]
    set figures {}
    foreach side {max min} {
      set ends [find_timing_paths -from $from -to $to -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
      if { [llength $ends] } {
        set value [get_property [lindex $ends 0] slack]
        lappend figures [format %.2f $value]
        puts [format "%s %s %s to %s: %s slack %.2f ps, %s to %s" $check_mode $check_corner $a $b \
          [expr { $side eq "max" ? "setup" : "hold" }] $value \
          [get_full_name [get_property [lindex $ends 0] startpoint]] \
          [get_full_name [get_property [lindex $ends 0] endpoint]]]
      } else {
        lappend figures -
        puts "$check_mode $check_corner $a to $b: no [expr { $side eq "max" ? "setup" : "hold" }] path"
      }
    }
    puts $channel [list pair $check_mode $check_corner $a $b {*}$figures]
  }
}
foreach problem $problems {
  puts $channel [list fail $problem]
}
close $channel
exit 0
