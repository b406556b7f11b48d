# ==============================================================================
# abstract.tcl
# Hand-off LEF abstract of the routed block
# ==============================================================================

read_db $::env(CHECK_DB)
file mkdir $::env(VIEW_DIR)
set lef_file $::env(VIEW_DIR)/ernak_mgs.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The bloated abstract obstructs the whole outline on every layer in use.
# Below M6 the PLL keep-out holds nothing, so it is cut out of those
# obstructions, which leaves the integrator free to route the PLL there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout_x ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M1" && [$box xMin] == 0 && [$box yMin] == 0 } {
    set keepout_x [expr { double([$box xMax]) / $dbu }]
    set keepout_y [expr { double([$box yMax]) / $dbu }]
  }
}
if { $keepout_x eq "" } {
  puts "VIEWS FAIL no M1 obstruction at the die origin marks the PLL keep-out"
  exit 1
}

set die    [$block getDieArea]
set width  [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set outline [format "RECT  0 0 %g %g ;" $width $height]
set east    [format "RECT  %g 0 %g %g ;" $keepout_x $width $height]
set north   [format "RECT  0 %g %g %g ;" $keepout_y $keepout_x $height]

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel

set open_layers {M6 M7 M8 M9}
set in_obstruction 0
set layer ""
set cut 0
set result {}
foreach line $lines {
  set words [string trim $line]
  if { $words eq "OBS" } {
    set in_obstruction 1
  } elseif { $words eq "END" } {
    set in_obstruction 0
  }
  regexp {^LAYER (\S+) ;} $words -> layer

  if { $in_obstruction && $words eq $outline && $layer ni $open_layers } {
    set indent [string range $line 0 [expr { [string first R $line] - 1 }]]
    lappend result $indent$east $indent$north
    incr cut
  } else {
    lappend result $line
  }
}

set channel [open $lef_file w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts [format "VIEWS PLL keep-out 0 0 %g %g left open on %d obstruction layers" $keepout_x $keepout_y $cut]
puts "VIEWS wrote $lef_file"
