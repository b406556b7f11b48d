# ==============================================================================
# eco1_repair.tcl
# Slew, setup and hold repair of the ECO 1 logic
# ==============================================================================

# Repair may touch only the patch: the nets that its cells drive, and the
# cells on them. Every other net is marked dont_touch, and so is every cell
# of release 1.0 that has no input on such a net, so buffers and new sizes
# land on the patch's nets and cells and on the flops that they feed. ECO_MODE
# selects the constraints: func repairs slew, setup and hold, shift repairs
# hold only.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)
source [file join [file dirname [info script]] eco1_common.tcl]

set block  [ord::get_db_block]
set mode   $::env(ECO_MODE)
set before [eco_net_pins $block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

set ::clock_tree_built 1
if { $mode eq "func" } {
  source $::env(CONSTRAINTS_SDC)
} else {
  source $::env(SHIFT_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# What repair may touch
# ------------------------------------------------------------------------------

set patch_cells [dict create]
set channel [open $::env(ECO_CELLS_FILE)]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set patch_cells [lindex [split $line] 0] 1
}
close $channel

set open_nets [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $patch_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      dict set open_nets [$net getName] 1
    }
  }
}

set frozen_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $open_nets [$net getName]] } {
    $net setDoNotTouch 1
    incr frozen_nets
  }
}

set frozen_insts 0
foreach inst [$block getInsts] {
  if { [dict exists $patch_cells [$inst getName]] } {
    continue
  }
  set load 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [dict exists $open_nets [$net getName]] } {
      set load 1
    }
  }
  if { !$load } {
    $inst setDoNotTouch 1
    incr frozen_insts
  }
}
set open_nets [dict size $open_nets]
utl::info FLW 8130 "Mode $mode: $frozen_insts cells and $frozen_nets nets held, $open_nets nets open to repair."

# ------------------------------------------------------------------------------
# Repair on placement parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

remove_fillers
# Every cell of release 1.0 is locked, so only the patch's cells move.
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}

if { $mode eq "func" } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
detailed_placement

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
check_placement -verbose
global_connect

# Cells that repair added join the patch list, so later stages treat them
# as the patch's own.
set channel [open $::env(ECO_CELLS_OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $patch_cells $name] || ![dict exists $start_insts $name] } {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]]
  }
}
close $channel

eco_release_changed_wires $block $before
write_db $::env(ECO_OUTPUT_DB)
