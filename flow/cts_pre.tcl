# ==============================================================================
# cts_pre.tcl
# SRAM clock pins off the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which lands
# them far from the registers that drive their inputs. They are taken off here
# and hung on the register tree by cts_post.tcl, which reads this list.
set ::sram_clock_sources {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  set source_net  [$clock_iterm getNet]
  lappend ::sram_clock_sources [list [$inst getName] [$source_net getName]]
  $clock_iterm disconnect
}
utl::info FLW 910 "Took [llength $::sram_clock_sources] SRAM clock pins off the tree."

# ------------------------------------------------------------------------------
# Clock gates at their sinks
# ------------------------------------------------------------------------------

# Placement put the ICGx1 of capture pair 0 beside its macros, 40 um from its
# registers, so that it drove the wire to its gated tree's root with 138 ps
# of slew at SS. Every clock gate goes to the centre of the register clock
# pins it drives, where the tree builder puts the gated root, and gets a
# cell that drives the root's input within the clock-path slew limit. The
# macros of a capture pair are off the tree at this point, so they do not
# pull the gate.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr sinks
  }
  if { $sinks == 0 } {
    utl::warn FLW 911 "[$inst getName] drives no register; left in place."
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst swapMaster $gate_master
  set x [expr { int(min(max($sum_x / $sinks, [$core xMin]), [$core xMax] - [$gate_master getWidth])) }]
  set y [expr { int(min(max($sum_y / $sinks, [$core yMin]), [$core yMax] - [$gate_master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 912 [format "%-56s %3d sinks, moved %5.1f um to (%.1f, %.1f)" \
    [$inst getName] $sinks \
    [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  incr moved_gates
}
detailed_placement
utl::info FLW 913 "Placed $moved_gates clock gates at their sinks."
