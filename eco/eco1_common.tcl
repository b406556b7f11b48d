# ==============================================================================
# eco1_common.tcl
# Net bookkeeping shared by the ECO 1 stages
# ==============================================================================

# Pins of every signal net, by instance and pin name
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Wires of nets whose pins changed since the snapshot are taken off, so that
# the route stage routes them again. New nets have no wire yet.
proc eco_release_changed_wires { block before } {
  set changed 0
  set created 0
  dict for {name pins} [eco_net_pins $block] {
    if { ![dict exists $before $name] } {
      incr created
      continue
    }
    if { [dict get $before $name] eq $pins } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 8120 "$changed nets of the start database changed their pins, $created nets are new."
}
