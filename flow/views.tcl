# ==============================================================================
# views.tcl
# Hand-off SDC and Liberty views of the routed block
# ==============================================================================

source scripts/own_checks_common.tcl

set view_dir  [own_setting VIEW_DIR build/views]
set view_kind [own_setting VIEW_KIND liberty]
set mode      [own_setting VIEW_MODE func]
set lib_dir   [own_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $view_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SDC is written with every corner loaded, so that its reference
# registers sit at the mean clock arrival of all three. A Liberty view gets
# a session with its own corner alone, because with several loaded the fast
# view takes the slow clock-to-output.
if { $view_kind eq "sdc" } {
  set corners {SS TT FF}
} else {
  set corner  $::env(CHECK_CORNER)
  set corners [list $corner]
}
define_corners {*}$corners

foreach name $corners {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $name [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${name}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $name $lib_dir/fakeram_256x64.lib
  read_liberty -corner $name $lib_dir/fakeram7_128x64.lib
}

read_db $::env(CHECK_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

# The mode SDC places its port budgets at the register nearest the mean clock
# arrival, so the wires are read before it. write_sdc then resolves those
# registers to plain -reference_pin options, and the copy needs neither the
# repository nor the sign-off tool's procedures.
if { $view_kind eq "sdc" } {
  foreach name $corners {
    read_spef -corner $name $::env(CHECK_SPEF)
  }
  read_sdc constraints/$mode.sdc

  set sdc_file $view_dir/ernak_mgs_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc_file

  # Each corner has its own copy of the SRAM libraries, so write_sdc repeats
  # their derates once a corner. One copy of each is kept.
  set channel [open $sdc_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set derates [dict create]
  foreach line $lines {
    if { [string match "set_timing_derate *" $line] } {
      if { [dict exists $derates $line] } {
        continue
      }
      dict set derates $line 1
    }
    lappend kept $line
  }
  set channel [open $sdc_file w]
  puts $channel "# ernak_mgs, mode $mode, routed block; times in ps, capacitances in fF"
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "VIEWS wrote $sdc_file"
  exit 0
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# The integrator drives the pins. A driving cell on a clock port would be
# counted into every arc of the model (about 25 ps), so the model is written
# from the hand-off SDC with its driving cells left out.
set channel [open $view_dir/ernak_mgs_$mode.sdc r]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*\n} $text {} text

set model_sdc $view_dir/model_$mode.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $model_sdc
file delete $model_sdc

read_spef $::env(CHECK_SPEF)

set lib_file $view_dir/ernak_mgs_$corner.lib
write_timing_model -library_name ernak_mgs_$corner $lib_file
puts "VIEWS wrote $lib_file"

# ------------------------------------------------------------------------------
# Clock latency at the registers
# ------------------------------------------------------------------------------

# Each register's latency is taken midway between its early and late rising
# arrival, as the port budgets are. SRAM clock pins are listed apart.
set latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if { [string match ICG* $master] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    puts "VIEWS FAIL [get_full_name $pin] has [llength $clocks] clocks"
    exit 1
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set group [expr { [string match fakeram* $master] ? "sram" : "register" }]
  dict lappend latency "[get_property $clocks name] $group" [expr { ($early + $late) / 2.0 }]
}

set report_file $view_dir/ernak_mgs_${corner}_latency.txt
set channel [open $report_file w]
puts $channel [format "%-10s %-9s %6s %8s %8s %8s" clock sinks count min mean max]
foreach key [lsort [dict keys $latency]] {
  set values [dict get $latency $key]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set line [format "%-10s %-9s %6d %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $channel $line
  puts "VIEWS latency $corner $line"
}
close $channel
puts "VIEWS wrote $report_file"
