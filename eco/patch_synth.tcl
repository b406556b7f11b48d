# ==============================================================================
# patch_synth.tcl
# Maps the netlist patch onto ASAP7 LVT cells
# ==============================================================================

yosys -import

set source  $::env(PATCH_SOURCE)
set out_dir $::env(PATCH_DIR)
set lib_dir $::env(PLATFORM_LIB_DIR)

# Yosys reads no gzip Liberty, so the slow-corner LVT views are unpacked into
# the build folder first.
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set packed [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  set plain  $out_dir/[file rootname [file tail $packed]]
  if { [file extension $packed] eq ".gz" } {
    exec gzip -dc $packed > $plain
  } else {
    file copy -force $packed $plain
  }
  lappend libs $plain
}

# The same cells are kept out as in the block's synthesis: the smallest
# drive strengths, scan flops and clock gates, which are placed by the flow.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use -dont_use $pattern
}

foreach file $source {
  read_verilog -sv $file
}
synth -top peak_floor_patch

# The new flops take the names of the registers that they hold.
splitnets
yosys rename -wire t:*DFF*
foreach lib $libs {
  read_liberty -lib $lib
}
dfflibmap {*}$dont_use -liberty [lindex $libs 3]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
# The entry selects are mapped for area, so that each peak-list entry gets a
# single AO22 between its old next state and its D pin. The rest is mapped
# for delay: an area-mapped floor compare was a chain of 12 gates, and the
# entry select, with its fanout of 116, missed setup by 44.8 ps at SS.
abc -script "+strash;dch,-f;amap;topo" {*}$dont_use {*}$liberty_args peak_floor_entry_select
abc -D 100 {*}$dont_use {*}$liberty_args peak_floor_patch
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat {*}$liberty_args
check -assert
write_json $out_dir/peak_floor_patch.json
write_verilog -noattr $out_dir/peak_floor_patch.v
