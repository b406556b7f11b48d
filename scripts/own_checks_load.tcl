# ==============================================================================
# own_checks_load.tcl
# One corner and mode of a database for STA
# ==============================================================================

# Sourced by the clock, hold-buffer and shift-risk reports from the project
# root. CHECK_CORNER is SS, TT or FF, CHECK_MODE is func or shift, CHECK_DB
# names the database and CHECK_SPEF, when set, its extracted parasitics. The
# SDC comes from CHECK_SDC_DIR (default constraints). Only one corner is
# loaded in a session, because OpenROAD mixes the delays of libraries loaded
# for several corners.

source [file join [file dirname [info script]] own_checks_common.tcl]

# A check that cannot load its input must fail, never report nothing.
proc own_abort { tag message } {
  puts "$tag FAIL $message"
  exit 2
}

set flow_home    [own_setting FLOW_HOME /opt/orfs/flow]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set results_dir  build/flow/results/asap7/ernak_mgs/base

set check_db     [own_setting CHECK_DB $results_dir/6_final.odb]
set check_spef   [own_setting CHECK_SPEF ""]
set check_corner [own_setting CHECK_CORNER SS]
set check_mode   [own_setting CHECK_MODE func]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The file dates are those of the platform's library lists. The newer
# SIMPLE_RVT_FF file is left out, as the platform does.
proc load_corner { corner } {
  global lib_dir
  set files {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set pattern "asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*"
      set found [glob -nocomplain -directory $lib_dir $pattern]
      if { [llength $found] != 1 } {
        own_abort $::own_tag "corner $corner: [llength $found] files match $lib_dir/$pattern"
      }
      lappend files [lindex $found 0]
    }
  }

  # The SRAM views are typical only. The SDC derates them at every corner.
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
  foreach file $files {
    if { ![file readable $file] } {
      own_abort $::own_tag "library $file is not readable"
    }
    read_liberty $file
  }
}

if { $check_corner ni {SS TT FF} } {
  own_abort $own_tag "CHECK_CORNER is $check_corner, expected SS, TT or FF"
}
if { $check_mode ni {func shift} } {
  own_abort $own_tag "CHECK_MODE is $check_mode, expected func or shift"
}
load_corner $check_corner

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------

if { ![file readable $check_db] } {
  own_abort $own_tag "database $check_db is not readable"
}
read_db $check_db

set ::clock_tree_built 1
if { $check_mode eq "func" } {
  set ::env(SIGNOFF_MODE) func
} else {
  set ::env(SIGNOFF_MODE) shift
}
set sdc_file [own_setting CHECK_SDC_DIR constraints]/$check_mode.sdc

# Clock-path slew limits are caught as the SDC sets them, so the clock
# report measures against exactly what sign-off reads, in seconds.
set ::clock_slew_limits [dict create]
if { [info commands ::sta::own_set_slew_limit_clk] eq "" } {
  rename ::sta::set_slew_limit_clk ::sta::own_set_slew_limit_clk
  proc ::sta::set_slew_limit_clk { clock rise_fall path_type min_max slew } {
    if { $path_type eq "clk" && $min_max eq "max" } {
      set name [sta::get_name $clock]
      if { ![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name] } {
        dict set ::clock_slew_limits $name $slew
      }
    }
    ::sta::own_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
  }
}
if { [catch { source $sdc_file } message] } {
  own_abort $own_tag "reading $sdc_file: $message"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Without a SPEF the wires are estimated with the flow's own layer and clock
# RC, which also sets the flow's macro check derates. CHECK_ESTIMATE is
# placement or global_route; the second needs a database with global routes.
if { $check_spef ne "" } {
  if { ![file readable $check_spef] } {
    own_abort $own_tag "SPEF $check_spef is not readable"
  }
  read_spef $check_spef
  set parasitics_source "SPEF $check_spef"
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  set ::env(MACRO_DERATE) [own_setting MACRO_DERATE 1.10]
  source flow/parasitics.tcl
  set check_estimate [own_setting CHECK_ESTIMATE placement]
  if { $check_estimate eq "placement" } {
    estimate_parasitics -placement
  } elseif { $check_estimate eq "global_route" } {
    if { ![grt::have_routes] } {
      own_abort $own_tag "CHECK_ESTIMATE is global_route, but $check_db holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    own_abort $own_tag "CHECK_ESTIMATE is $check_estimate, expected placement or global_route"
  }
  set parasitics_source "estimated from $check_estimate (flow/parasitics.tcl)"
}

# Arrivals are read vertex by vertex below, so the full search runs first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ------------------------------------------------------------------------------
# Clock tree of each clock port
# ------------------------------------------------------------------------------

# Walks forward from each clock port through buffers, inverters and clock
# gates. Returns {port {sinks PINS tree PINS cells CELLS}}: the register and
# macro clock pins reached, every pin on the tree's nets, and the cells walked
# through, as STA names. In mode shift one clock drives all three ports, so
# this is how the trees are told apart.
proc clock_trees { ports } {
  set register_cells [dict create]
  foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
  }
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }

  set found [dict create]
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      own_abort $::own_tag "clock port $port is missing or has no net"
    }
    set sinks {}
    set cells {}
    set tree [list $port]
    set visited [dict create]
    set pending [get_nets -quiet [[$bterm getNet] getName]]
    if { [llength $pending] != 1 } {
      own_abort $::own_tag "net of clock port $port is not in the timing netlist"
    }
    while { [llength $pending] } {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set net_name [get_full_name $net]
      if { [dict exists $visited $net_name] } {
        continue
      }
      dict set visited $net_name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        set pin_name [get_full_name $pin]
        if { [$pin is_top_level_port] } {
          continue
        }
        lappend tree $pin_name
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if { [dict exists $register_cells [get_full_name $cell]] } {
          if { [dict exists $clock_pins $pin_name] } {
            lappend sinks $pin_name
          }
          continue
        }
        lappend cells [get_full_name $cell]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] {
            if { $next ne "NULL" } {
              lappend pending $next
            }
          }
        }
      }
    }
    dict set found $port [dict create sinks $sinks tree [lsort -unique $tree] cells [lsort -unique $cells]]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# The active edge of a register clock pin, from its clock-to-output arc;
# cached by library cell.
proc active_edge { pin } {
  global active_edges
  set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if { [info exists active_edges($cell_name)] } {
    return $active_edges($cell_name)
  }
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set active_edges($cell_name) $active
  return $active
}

# {clock ps}: the latency of the pin's active edge, late (max) or early
# (min), counted from the clock edge at the source.
proc latencies { pin edge side } {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
      continue
    }
    set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set time [expr { 1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) }]
    if { ![dict exists $found $clock] || ($side eq "max" && $time > [dict get $found $clock])
         || ($side eq "min" && $time < [dict get $found $clock]) } {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

puts "Loaded $check_db, corner $check_corner, mode $check_mode, parasitics $parasitics_source"
