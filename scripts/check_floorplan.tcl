# ==============================================================================
# check_floorplan.tcl
# Floorplan, keep-out, tap and scan rules on the placed design
# ==============================================================================

# Run in openroad from the project root. CHECK_DB names the placed database
# and FLOORPLAN_DB the floorplan database, whose utilization is judged.

set results  build/flow/results/asap7/ernak_mgs/base
set check_db [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_3_place_gp.odb" }]
set plan_db  [expr { [info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb" }]

set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass { message } {
  puts "PASS: $message"
}

proc um { dbu_value } {
  return [expr { double($dbu_value) / $::dbu }]
}

proc overlap { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc rect { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings [dict create]
set config [open flow/config.mk r]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

foreach name {MAX_ROUTING_LAYER PLL_KEEPOUT_UM UTILIZATION_TARGET} {
  if { ![dict exists $settings $name] } {
    fail "flow/config.mk does not set $name"
    exit 1
  }
}

foreach path [list $check_db $plan_db] {
  if { ![file exists $path] } {
    fail "database $path does not exist"
    exit 1
  }
}

read_db $check_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [rect [$block getDieArea]]
set core  [rect [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die  die_x0  die_y0  die_x1  die_y1

set keepout [expr { round([dict get $settings PLL_KEEPOUT_UM] * $dbu) }]
set keepout_core [list $core_x0 $core_y0 [expr { $core_x0 + $keepout }] [expr { $core_y0 + $keepout }]]
set keepout_full [list $die_x0 $die_y0 [lindex $keepout_core 2] [lindex $keepout_core 3]]

puts "Checking $check_db"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The figure is the specification's (standard cells after scan replacement
# plus macros, over the core less the keep-out), read at the floorplan. The
# tolerance is one point. One row of core moves the figure by about 0.2 point,
# so a figure further off means that about 3.5% of the cell area has come or
# gone since the outline was derived, and the outline no longer fits.
proc utilization { target_block } {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [$master isCore] && [$master getType] ne "CORE_WELLTAP"
               && [$master getType] ne "CORE_SPACER" && ![$master isEndCap] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  return [list $cell_area $macro_area]
}

set target    [dict get $settings UTILIZATION_TARGET]
set tolerance 0.01
set core_area [expr { double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - double($keepout) * $keepout }]

set plan [odb::dbDatabase_create]
odb::read_db $plan $plan_db
lassign [utilization [[$plan getChip] getBlock]] cell_area macro_area
set figure [expr { ($cell_area + $macro_area) / $core_area }]
set report [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2,\
  core less keep-out %.0f um2), target %.0f%% +/- %.0f points" \
  [expr { 100 * $figure }] [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] \
  [expr { $core_area / $dbu / $dbu }] [expr { 100 * $target }] [expr { 100 * $tolerance }]]
if { abs($figure - $target) > $tolerance } {
  fail $report
} else {
  pass $report
}

lassign [utilization $block] placed_cells placed_macros
puts [format "NOTE: utilization after placement %.1f%%" \
  [expr { 100 * ($placed_cells + $placed_macros) / $core_area }]]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

set before $failures
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [overlap [rect [$inst getBBox]] $keepout_full] } {
    fail "instance [$inst getName] lies in the PLL keep-out"
  }
}

# Supply pins of the M9 mesh may pass over the keep-out, since only layers
# below M6 are kept out.
set lowest_open [[$tech findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { $supply && [[$box getTechLayer] getRoutingLevel] >= $lowest_open } {
        continue
      }
      if { [overlap [rect $box] $keepout_full] } {
        fail "pin [$bterm getName] lies in the PLL keep-out"
      }
    }
  }
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [rect [$blockage getBBox]]
  if { ![$blockage isSoft] && [lindex $box 0] <= [lindex $keepout_core 0]
       && [lindex $box 1] <= [lindex $keepout_core 1] && [lindex $box 2] >= [lindex $keepout_core 2]
       && [lindex $box 3] >= [lindex $keepout_core 3] } {
    set hard_blockage 1
  }
}
if { !$hard_blockage } {
  fail "no hard placement blockage covers the PLL keep-out"
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
set blocked_layers [lrange $routing_layers 0 [expr { [lsearch $routing_layers M6] - 1 }]]
foreach layer_name $blocked_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer_name
         && [$box xMin] <= [lindex $keepout_core 0] && [$box yMin] <= [lindex $keepout_core 1]
         && [$box xMax] >= [lindex $keepout_core 2] && [$box yMax] >= [lindex $keepout_core 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no routing blockage on $layer_name covers the PLL keep-out"
  }
}

set low_shapes 0
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    lappend shapes {*}[$swire getWires]
  }
  foreach shape $shapes {
    if { [$shape isVia] || [lsearch $blocked_layers [[$shape getTechLayer] getName]] < 0 } {
      continue
    }
    if { [overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout_full] } {
      incr low_shapes
    }
  }
}
if { $low_shapes > 0 } {
  fail "$low_shapes special wires below M6 lie in the PLL keep-out"
}

if { $failures == $before } {
  pass [format "PLL keep-out %.0f x %.0f um is empty and blocked on %s" \
    [um $keepout] [um $keepout] [join $blocked_layers ,]]
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set edges {
  west  {dfe_clk dfe_rst_n dfe_data* dfe_valid}
  east  {state_in_* state_out_*}
  north {ring_clk ring_rst_n ring_in_* ring_out_* results_irq frame_strobe}
  south {core_clk core_rst_n scan_en scan_in* scan_out*}
}

proc pin_edge { box } {
  global die_x0 die_y0 die_x1 die_y1
  if { [$box xMin] == $die_x0 } { return west }
  if { [$box xMax] == $die_x1 } { return east }
  if { [$box yMax] == $die_y1 } { return north }
  if { [$box yMin] == $die_y0 } { return south }
  return none
}

set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  set planned ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set planned $edge
      }
    }
  }
  if { $planned eq "" } {
    fail "port $name has no edge in the plan"
    incr misplaced
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set actual [pin_edge $box]
  if { $actual ne $planned } {
    fail "port $name is on the $actual edge, planned $planned"
    incr misplaced
  }
  incr counted
}

set clock_term [$block findBTerm core_clk]
if { $clock_term != "NULL" && [llength [$clock_term getBPins]] > 0 } {
  set box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
  set offset [um [expr { ([$box xMin] + [$box xMax]) / 2 - [lindex $keepout_core 2] }]]
  if { [pin_edge $box] ne "south" || $offset < 0 || $offset > 10.0 } {
    fail [format "core_clk is %.2f um east of the keep-out on the %s edge, planned 0 to 10 um on south" \
      $offset [pin_edge $box]]
    incr misplaced
  } else {
    pass [format "core_clk is %.2f um east of the keep-out" $offset]
  }
}
if { $misplaced == 0 } {
  pass "$counted ports are on their planned edges"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_y    [[$tech findLayer M4] getPitch]
set grid       [$tech getManufacturingGrid]
set slack      $track_y

# Side of the macro's outline that holds its signal pins
proc pin_side { inst } {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
      incr west
    } else {
      incr east
    }
  }
  return [expr { $west >= $east ? "west" : "east" }]
}

proc macros_matching { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc near { value expected tolerance } {
  return [expr { abs($value - $expected) <= $tolerance }]
}

set capture [macros_matching fakeram_256x64  *u_capture_store*]
set energy  [macros_matching fakeram_256x64  *u_energy_combiner*]
set serving [macros_matching fakeram7_128x64 *u_serving_state*]

set macro_faults 0
foreach {group expected} [list capture 8 energy 3 serving 1] {
  if { [llength [set $group]] != $expected } {
    fail "found [llength [set $group]] $group macros, expected $expected"
    incr macro_faults
  }
}

set all_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend all_macros $inst
  }
}

foreach inst $all_macros {
  set name [$inst getName]
  set box [rect [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if { $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 } {
    fail "macro $name lies outside the core"
    incr macro_faults
  }
  if { ($x0 - $core_x0) % $site_width != 0 || $y0 % $track_y != 0
       || $x0 % $grid != 0 || $y0 % $grid != 0 } {
    fail [format "macro %s at (%.3f, %.3f) is off the site and M4 track grid" $name [um $x0] [um $y0]]
    incr macro_faults
  }

  # Rows in a slot under 14 um between a macro and the core edge or keep-out
  # get no taps from the stock script, so a macro is flush or 14 um clear.
  set clear [dict create west [expr { $x0 - $core_x0 }] east [expr { $core_x1 - $x1 }] \
                         south [expr { $y0 - $core_y0 }] north [expr { $core_y1 - $y1 }]]
  if { $y0 < [lindex $keepout_core 3] } {
    dict set clear west [expr { $x0 - [lindex $keepout_core 2] }]
  }
  dict for {side gap} $clear {
    if { $gap > $slack && $gap < round(14.0 * $dbu) } {
      fail [format "macro %s leaves a %.2f um slot on its %s side" $name [um $gap] $side]
      incr macro_faults
    }
  }
}

for { set i 0 } { $i < [llength $all_macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $all_macros] } { incr j } {
    set a [lindex $all_macros $i]
    set b [lindex $all_macros $j]
    if { [overlap [rect [$a getBBox]] [rect [$b getBBox]]] } {
      fail "macros [$a getName] and [$b getName] overlap"
      incr macro_faults
    }
  }
}

# A facing pair is MY then R0 from west to east, pins toward an 8 um channel.
proc check_pair { left right } {
  global dbu slack
  set faults 0
  set channel [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]
  foreach inst [list $left $right] orient {MY R0} side {east west} {
    set actual [pin_side $inst]
    if { [$inst getOrient] ne $orient || $actual ne $side } {
      fail "macro [$inst getName] orientation [$inst getOrient] with pins $actual,\
        expected $orient with pins $side toward its channel"
      incr faults
    }
  }
  if { ![near $channel [expr { round(8.0 * $dbu) }] $slack] } {
    fail [format "pin channel between %s and %s is %.3f um, planned 8" \
      [$left getName] [$right getName] [um $channel]]
    incr faults
  }
  return $faults
}

proc check_back_gap { left right } {
  global dbu slack
  set gap [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]
  if { ![near $gap [expr { round(2.0 * $dbu) }] $slack] } {
    fail [format "back sides of %s and %s are %.3f um apart, planned 2" \
      [$left getName] [$right getName] [um $gap]]
    return 1
  }
  return 0
}

if { [llength $capture] == 8 } {
  foreach row {0 1} {
    set members [lrange $capture [expr { 4 * $row }] [expr { 4 * $row + 3 }]]
    incr macro_faults [check_pair [lindex $members 0] [lindex $members 1]]
    incr macro_faults [check_pair [lindex $members 2] [lindex $members 3]]
    incr macro_faults [check_back_gap [lindex $members 1] [lindex $members 2]]
  }
  set first [lindex $capture 0]
  if { [[$first getBBox] yMin] - $core_y0 > $slack } {
    fail "capture store is not flush with the south edge"
    incr macro_faults
  }
}

if { [llength $energy] == 3 } {
  lassign $energy single left right
  if { [$single getOrient] ne "R0" || [pin_side $single] ne "west" } {
    fail "macro [$single getName] orientation [$single getOrient], expected R0 with pins west"
    incr macro_faults
  }
  incr macro_faults [check_back_gap $single $left]
  incr macro_faults [check_pair $left $right]
  foreach inst $energy {
    if { $core_y1 - [[$inst getBBox] yMax] > $slack } {
      fail "energy macro [$inst getName] is not flush with the north edge"
      incr macro_faults
    }
  }
}

if { [llength $serving] == 1 } {
  set inst [lindex $serving 0]
  if { [$inst getOrient] ne "R0" || [pin_side $inst] ne "west" } {
    fail "macro [$inst getName] orientation [$inst getOrient], expected R0 with pins west"
    incr macro_faults
  }
  if { $core_x1 - [[$inst getBBox] xMax] > $site_width || $core_y1 - [[$inst getBBox] yMax] > $slack } {
    fail "serving macro [$inst getName] is not flush with the northeast corner"
    incr macro_faults
  }
}

if { $macro_faults == 0 } {
  pass "[llength $all_macros] macros fixed, on grid, in the core and oriented as planned"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
if { $top_layer ne "M7" } {
  fail "MAX_ROUTING_LAYER is $top_layer, planned M7"
}
set top_number [[$tech findLayer M7] getRoutingLevel]

# Signal nets carry no routing at placement, so special wires and pins are
# what can stand above M7 here.
set high_signals 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_number } {
        incr high_signals
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_number } {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
if { $high_signals > 0 } {
  fail "$high_signals signal nets have special wires above M7"
} elseif { $top_layer eq "M7" } {
  pass "MAX_ROUTING_LAYER is M7 and no signal pin or special wire lies above it"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Every stretch of a row that can take a cell must have a tap within 30 um
# along the row. Stretches under a hard placement blockage take no cell.
set tap_reach [expr { round(30.0 * $dbu) }]

set hard_boxes {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend hard_boxes [rect [$blockage getBBox]]
  }
}

set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}

set rows 0
set untapped 0
set worst 0
foreach row [$block getRows] {
  set box [rect [$row getBBox]]
  lassign $box row_x0 row_y0 row_x1 row_y1

  set open [list [list $row_x0 $row_x1]]
  foreach hard $hard_boxes {
    if { [lindex $hard 1] >= $row_y1 || [lindex $hard 3] <= $row_y0 } {
      continue
    }
    set next {}
    foreach span $open {
      lassign $span a b
      if { [lindex $hard 2] <= $a || [lindex $hard 0] >= $b } {
        lappend next $span
        continue
      }
      if { [lindex $hard 0] > $a } {
        lappend next [list $a [lindex $hard 0]]
      }
      if { [lindex $hard 2] < $b } {
        lappend next [list [lindex $hard 2] $b]
      }
    }
    set open $next
  }
  if { [llength $open] == 0 } {
    continue
  }
  incr rows

  set taps {}
  if { [dict exists $taps_by_y $row_y0] } {
    foreach x [dict get $taps_by_y $row_y0] {
      if { $x >= $row_x0 && $x <= $row_x1 } {
        lappend taps $x
      }
    }
  }
  set taps [lsort -integer $taps]

  foreach span $open {
    lassign $span a b
    if { [llength $taps] == 0 } {
      set distance [expr { $b - $a }]
    } else {
      set distance [expr { max([lindex $taps 0] - $a, $b - [lindex $taps end]) }]
      for { set k 1 } { $k < [llength $taps] } { incr k } {
        set middle_gap [expr { ([lindex $taps $k] - [lindex $taps [expr { $k - 1 }]]) / 2 }]
        set distance [expr { max($distance, $middle_gap) }]
      }
    }
    set worst [expr { max($worst, $distance) }]
    if { [llength $taps] == 0 || $distance > $tap_reach } {
      incr untapped
      if { $untapped <= 20 } {
        fail [format "row %s from x %.2f to %.2f um has no tap within 30 um (%s)" \
          [$row getName] [um $a] [um $b] \
          [expr { [llength $taps] == 0 ? "no tap" : [format "%.2f um" [um $distance]] }]]
      }
    }
  }
}
if { $untapped > 20 } {
  fail "[expr { $untapped - 20 }] more row stretches lack a tap within 30 um"
}
if { $untapped == 0 } {
  pass [format "%d rows that can take cells all have a tap within 30 um (worst %.2f um)" \
    $rows [um $worst]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set plain {}
set async_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    lappend scan_flops $inst
  } elseif { [string match DFFASRHQN* $master_name] } {
    incr async_flops
  } elseif { [regexp {^DFF[HL]Q} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
foreach name [lrange $plain 0 19] {
  fail "flop $name is not a scan flop"
}
if { [llength $plain] > 20 } {
  fail "[expr { [llength $plain] - 20 }] more flops are not scan flops"
}
if { [llength $plain] == 0 } {
  pass "[llength $scan_flops] flops are scan flops"
}
puts "NOTE: $async_flops asynchronous-reset flops (reset synchronizers) have no scan twin"

proc driver_of { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
array set clock_of_net {}
proc clock_port { net } {
  global clock_of_net
  set start $net
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [info exists clock_of_net($net)] } {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set clock_of_net($start) [[lindex $bterms 0] getName]
      return $clock_of_net($start)
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  set clock_of_net($start) none
  return none
}

# Scan inputs reached from a net, through repeaters that repair inserted
proc scan_loads { net depth } {
  set found {}
  if { $net == "NULL" || $depth > 8 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $inst
    } elseif { [is_repeater $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[scan_loads [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc scan_out_ports { net depth } {
  set found {}
  if { $net == "NULL" || $depth > 8 } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_repeater $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[scan_out_ports [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# A flop whose D comes from a register of another clock or from a reset pin
# is a synchronizer's first stage.
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] in {core_rst_n dfe_rst_n ring_rst_n} }]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { ![is_repeater $source] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if { $net == "NULL" || ![regexp {^(SDF|DFF|DLL|DHL)} [[$source getMaster] getName]] } {
    return 0
  }
  return [expr { [clock_port [[$source findITerm CLK] getNet]]
                 ne [clock_port [[$inst findITerm CLK] getNet]] }]
}

set chains {}
set chained [dict create]
set chain_faults 0
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set domains [dict create]
  set end_ports {}
  for { set guard 0 } { $guard <= [llength $scan_flops] } { incr guard } {
    set loads [scan_loads $net 0]
    if { [llength $loads] == 0 } {
      set end_ports [scan_out_ports $net 0]
      break
    }
    if { [llength $loads] > 1 } {
      fail "scan chain $index forks after [llength $members] flops"
      incr chain_faults
      break
    }
    set inst [lindex $loads 0]
    if { [dict exists $chained [$inst getName]] } {
      fail "scan chain $index reaches [$inst getName] a second time"
      incr chain_faults
      break
    }
    dict set chained [$inst getName] $index
    lappend members $inst
    dict incr domains [clock_port [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm QN] getNet]
  }
  if { [llength $members] == 0 } {
    continue
  }
  lappend chains [list $index [llength $members] [dict keys $domains]]
  if { [dict size $domains] != 1 } {
    fail "scan chain $index spans clocks [dict keys $domains]"
    incr chain_faults
  }
  if { [lsearch -exact $end_ports "scan_out\[$index\]"] < 0 } {
    fail "scan chain $index ends on [expr { [llength $end_ports] ? $end_ports : {no port} }], not scan_out\[$index\]"
    incr chain_faults
  }
  if { [first_stage [lindex $members end]] } {
    fail "scan chain $index ends on the synchronizer first stage [[lindex $members end] getName]"
    incr chain_faults
  }
}

if { [llength $chains] != 16 } {
  fail "[llength $chains] scan chains found, planned 16"
  incr chain_faults
}
set unchained [expr { [llength $scan_flops] - [dict size $chained] }]
if { $unchained > 0 } {
  fail "$unchained scan flops are on no chain"
  incr chain_faults
}

puts "Scan chains"
puts [format "  %5s  %-10s %6s" chain clock flops]
foreach chain $chains {
  lassign $chain index length domains
  puts [format "  %5d  %-10s %6d" $index [join $domains ,] $length]
}
if { $chain_faults == 0 } {
  pass "16 scan chains, each within one clock, none ending on a first stage"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAILED: $failures violations"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
