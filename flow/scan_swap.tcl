# ==============================================================================
# scan_swap.tcl
# Replace plain flops with scan flops of equal Vt
# ==============================================================================

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN. Both keep the QN output,
# so the functional net moves over unchanged. SE joins scan_en, and SI is left
# open for scan_stitch.tcl, which chains the flops by location after global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 921 "The design has no scan_en port."
}
set scan_en_net [$scan_en_term getNet]

proc move_iterm { old_inst new_inst pin_name } {
  set old_term [$old_inst findITerm $pin_name]
  set net [$old_term getNet]
  if { $net == "NULL" } {
    return
  }
  $old_term disconnect
  [$new_inst findITerm $pin_name] connect $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set swap_counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_name [format "SDF%sx%s_ASAP7_75t_%s" $edge $drive $vt]
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 922 "No scan master $scan_name for [$inst getName]."
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach pin_name {D CLK QN} {
    move_iterm $inst $scan_inst $pin_name
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name

  dict incr swap_counts "$master_name -> $scan_name"
  incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Scan swap"
dict for {pair count} $swap_counts {
  puts [format "  %-50s %6d" $pair $count]
}
puts [format "  %-50s %6d" "total" $swapped]

puts "Scan flops by clock"
foreach clock [all_clocks] {
  set count 0
  foreach cell [all_registers -cells -clock [get_name $clock]] {
    if { [string match SDF* [get_property [get_lib_cells -of_objects $cell] name]] } {
      incr count
    }
  }
  puts [format "  %-12s %6d" [get_name $clock] $count]
}

set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] && ![string match DFFASRHQN* $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 923 "Flops without a scan twin remain: [join [lrange $plain 0 9] {, }]"
}
