# ==============================================================================
# floorplan_fault.tcl
# Faulty copy of the placed design for the check's self-test
# ==============================================================================

# The first capture-store macro is turned from MY to R0 in place, so its pins
# face away from the channel, and core_clk is moved 20 um east along the
# south edge, out of its 10 um window beside the keep-out.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64"
       && [string match *u_capture_store* [$inst getName]]
       && [$inst getOrient] eq "MY" } {
    set macro $inst
    break
  }
}
if { $macro eq "" } {
  puts "No mirrored capture-store macro to turn."
  exit 1
}
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "Turned [$macro getName] to R0"

set clock_term [$block findBTerm core_clk]
set clock_pin  [lindex [$clock_term getBPins] 0]
set box   [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr { round(20.0 * $dbu) }]
set moved [list [expr { [$box xMin] + $shift }] [$box yMin] [expr { [$box xMax] + $shift }] [$box yMax]]
odb::dbBPin_destroy $clock_pin
set clock_pin [odb::dbBPin_create $clock_term]
odb::dbBox_create $clock_pin $layer {*}$moved
$clock_pin setPlacementStatus FIRM
puts "Moved core_clk 20 um east"

write_db $::env(FAULTY_DB)
