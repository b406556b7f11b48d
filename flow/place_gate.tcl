# ==============================================================================
# place_gate.tcl
# Constraint, macro and supply gate on the placed design
# ==============================================================================

# The SDC is judged from the logs of the stages that first read it, because
# the flow writes back only the objects that matched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures 0

proc gate_fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

foreach log_name {1_synth.log 2_1_floorplan.log} {
  set path $::env(LOG_DIR)/$log_name
  if { ![file exists $path] } {
    gate_fail "log $path is missing"
    continue
  }
  set log [open $path r]
  while { [gets $log line] >= 0 } {
    if { [regexp {\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found} $line] } {
      gate_fail "SDC object matched nothing in $log_name: $line"
    }
  }
  close $log
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
# check_setup also lists endpoints reached only from asynchronous inputs,
# which a set_max_delay bounds. Those count as constrained when a timed path
# with a finite slack ends on them.
set unconstrained {}
foreach line [lrange [split [string trim $setup_report] "\n"] 1 end] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  set bounded 0
  foreach path [find_timing_paths -to [get_pins -quiet $name] -path_delay max] {
    if { [get_property $path slack] ne "INF" } {
      set bounded 1
    }
  }
  if { !$bounded } {
    lappend unconstrained $name
  }
}
if { [llength $unconstrained] > 0 } {
  gate_fail "[llength $unconstrained] unconstrained endpoints, for example:\n[join [lrange $unconstrained 0 19] \n]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    gate_fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    gate_fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      gate_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Port buffers and the buffers of timing-driven placement get their supply
# pins from the detailed-placement hook, so that hook is applied first and the
# pins are judged as the flow leaves them.
source $::env(POST_DETAIL_PLACE_TCL)

# Cells reach the rails only once they are legalized, so the grid is checked
# as at the floorplan: in one piece, and reaching every macro and tap.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    gate_fail "supply net $net_name is missing"
    continue
  }
  if { [catch { check_power_grid -net $net_name -floorplanning } result] || !$result } {
    gate_fail "supply net $net_name is not connected: $result"
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  gate_fail "$floating supply pins are on no net"
}

if { $failures > 0 } {
  puts "PLACEMENT GATE FAILED: $failures violations"
  exit 1
}
puts "PLACEMENT GATE PASSED"
