#!/usr/bin/env bash
# ==============================================================================
# read_views.sh
# Reads each hand-off view back in a fresh session
# ==============================================================================

set -euo pipefail

views=${1:-build/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
record=$views/read
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
rm -f "$record"/*.txt "$record"/*.log
mkdir -p "$record"

# The keep-out runs from the die origin to 24 um into the core.
margin=$(sed -n 's/^export CORE_MARGIN_UM *= *//p' flow/config.mk)
keepout=$(sed -n 's/^export PLL_KEEPOUT_UM *= *//p' flow/config.mk)
keepout_edge=$(python3 -c "print($margin + $keepout)")

export VIEWS=$views PLATFORM=$platform KEEPOUT_EDGE=$keepout_edge

# Each session prints its record as lines that start with READ.
session() {
  local name=$1
  shift
  "$@" > "$record/$name.log" 2>&1 || { echo "READ FAIL $name: session failed, see $record/$name.log"; exit 1; }
  sed -n 's/^READ //p' "$record/$name.log" > "$record/$name.txt"
}

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

cat > "$work/gds.py" <<'EOF'
import os
import klayout.db as db

metals = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
layout = db.Layout()
layout.read(os.environ["VIEWS"] + "/ernak_mgs.gds")
tops = layout.top_cells()
print("READ top", " ".join(cell.name for cell in tops))
top = tops[0]

die = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
print(f"READ outline {die.width():.3f} {die.height():.3f}")

for number, metal in metals.items():
    pins = db.Region(top.shapes(layout.layer(number, 251)))
    for shape in top.shapes(layout.layer(number, 2)).each():
        if shape.is_text():
            point = shape.text.trans.disp
            on_pin = pins.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count() > 0
            where = point.to_dtype(layout.dbu)
            print(f"READ pin {shape.text.string} {metal} {where.x:.3f} {where.y:.3f} {int(on_pin)}")

# Metal, vias and cells inside the PLL keep-out, below M6. The upper grid's
# via cells may stand there.
low = {18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5"}
edge = float(os.environ["KEEPOUT_EDGE"])
square = db.DBox(0, 0, edge, edge).to_itype(layout.dbu).enlarged(-1, -1)
for number, name in low.items():
    found = 0
    for datatype in (0, 251):
        if layout.find_layer(number, datatype) is None:
            continue
        shapes = top.begin_shapes_rec_touching(layout.layer(number, datatype), square)
        while not shapes.at_end():
            found += 1
            shapes.next()
    print(f"READ keepout {name} {found}")
cells = [inst for inst in top.each_overlapping_inst(square) if not inst.cell.name.startswith("VIA")]
print(f"READ keepout cells {len(cells)}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells())
print("READ empty", " ".join(empty) or "none")
EOF
session gds klayout -b -r "$work/gds.py"

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

cat > "$work/lef.tcl" <<'EOF'
read_lef $::env(PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS)/ernak_mgs.lef
set master [[ord::get_db] findMaster ernak_mgs]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}
puts "READ outline [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "READ pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "READ obstruction [[$box getTechLayer] getName]\
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
EOF
session lef openroad -no_init -no_splash -threads 2 -exit "$work/lef.tcl"

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

cat > "$work/lib.tcl" <<'EOF'
set name ernak_mgs_$::env(CORNER)
read_liberty $::env(VIEWS)/$name.lib
set cell [[sta::find_liberty $name] find_liberty_cell ernak_mgs]
puts "READ library $name"
foreach pin [get_lib_pins $name/ernak_mgs/*] {
  if { ![$pin is_bus] } {
    puts "READ port [get_name $pin] [get_property $pin direction]"
  }
}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set related [expr { $from eq "NULL" ? "-" : [$from name] }]
  puts "READ arc [[$arc_set to] name] $related [string map {" " _} [$arc_set role]]"
}
EOF
for corner in SS TT FF; do
  CORNER=$corner session lib_$corner openroad -no_init -no_splash -threads 2 -exit "$work/lib.tcl"
done

# ------------------------------------------------------------------------------
# Netlist, SPEF and SDC
# ------------------------------------------------------------------------------

# The netlist is linked against the kit's LEF, and the SDC of a mode is read
# on it with the SS libraries. The SPEF is read with the functional SDC.
cat > "$work/netlist.tcl" <<'EOF'
set lef_dir $::env(PLATFORM)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_128x64.lef

set lib_dir $::env(PLATFORM)/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_verilog $::env(VIEWS)/ernak_mgs.v
link_design ernak_mgs

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  puts "READ port [$bterm getName] [$bterm getIoType]"
}
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macros
  }
}
puts "READ instances [llength [$block getInsts]]"
puts "READ macros $macros"

set mode $::env(MODE)
puts "READ sdc begin"
read_sdc $::env(VIEWS)/ernak_mgs_$mode.sdc
puts "READ sdc end"
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "READ clocks [lsort $clocks]"

# Drivers whose output is left open, such as the tree builder's dummy loads,
# have nothing to annotate and are counted apart.
if { $mode eq "func" } {
  read_spef $::env(VIEWS)/ernak_mgs.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set open_drivers 0
  set unannotated {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set pin [string trim $line]
    if { $pin eq "" || [string match Found* $pin] } {
      continue
    }
    set iterm [$block findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
      incr open_drivers
    } else {
      lappend unannotated $pin
    }
  }
  puts "READ spef [llength $unannotated] $open_drivers [lrange $unannotated 0 3]"
}
EOF
for mode in func shift; do
  MODE=$mode session netlist_$mode openroad -no_init -no_splash -threads 2 -exit "$work/netlist.tcl"
done

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

python3 - "$record" "$views" "$keepout_edge" <<'EOF'
import glob
import re
import sys

record, views, edge = sys.argv[1], sys.argv[2], float(sys.argv[3])
failures = []


def lines(name, word):
    with open(f"{record}/{name}.txt") as handle:
        return [line.split()[1:] for line in handle if line.split()[0] == word]


def check(ok, message):
    print(f"READ {'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


# GDS against LEF: outline, pin names and layers, pin places, keep-out
gds_outline = lines("gds", "outline")[0]
lef_outline = lines("lef", "outline")[0]
check(lines("gds", "top")[0] == ["ernak_mgs"], f"GDS top cell {' '.join(lines('gds', 'top')[0])}")
check(gds_outline == lef_outline, f"outline GDS {' x '.join(gds_outline)} um, LEF {' x '.join(lef_outline)} um")

gds_pins = {(name, layer): (float(x), float(y), on_pin) for name, layer, x, y, on_pin in lines("gds", "pin")}
lef_rects = {}
for name, direction, use, layer, *box in lines("lef", "pin"):
    lef_rects.setdefault((name, layer), []).append([float(value) for value in box])
missing = sorted(set(lef_rects) - set(gds_pins))
extra = sorted(set(gds_pins) - set(lef_rects))
check(not missing and not extra,
      f"{len(lef_rects)} pin names and layers alike in LEF and GDS"
      + (f", only in LEF {missing[:4]}" if missing else "") + (f", only in GDS {extra[:4]}" if extra else ""))
layers = {}
for name, layer in lef_rects:
    layers[layer] = layers.get(layer, 0) + 1
print("READ pins by layer", ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

misplaced = [key for key, (x, y, on_pin) in gds_pins.items()
             if on_pin != "1" or (key in lef_rects
             and not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in lef_rects[key]))]
check(not misplaced, f"every GDS pin label on its pin shape and inside the LEF pin"
      + (f", not {misplaced[:4]}" if misplaced else ""))

low = {f"M{level}" for level in range(1, 6)}
gds_keepout = sum(int(count) for layer, count in lines("gds", "keepout"))
lef_keepout = [layer for layer, x0, y0, x1, y1 in lines("lef", "obstruction")
               if layer in low and float(x0) < edge and float(y0) < edge]
check(gds_keepout == 0 and not lef_keepout,
      f"PLL keep-out (0 to {edge:g} um) empty below M6: {gds_keepout} GDS shapes or cells,"
      f" {len(lef_keepout)} LEF obstructions")

# The kit's fakerams have no layout, so their cells are the only empty ones.
empty = lines("gds", "empty")[0]
check(empty == ["fakeram7_128x64", "fakeram_256x64"], f"GDS empty cells: {' '.join(empty)}")

# Liberty: ports, arcs by clock, corners alike
signal_pins = {name: direction.lower() for name, direction, use, *rest in lines("lef", "pin") if use == "SIGNAL"}
clock_of = [("dfe_data", "dfe_clk"), ("dfe_valid", "dfe_clk"), ("state_", "core_clk"), ("frame_strobe", "core_clk"),
            ("ring_in", "ring_clk"), ("ring_out", "ring_clk"), ("results_irq", "ring_clk")]
arcs_by_corner = {}
for corner in ("SS", "TT", "FF"):
    name = f"lib_{corner}"
    check(lines(name, "library") == [[f"ernak_mgs_{corner}"]], f"{corner} library ernak_mgs_{corner}")
    ports = {port: direction for port, direction in lines(name, "port") if port not in ("VDD", "VSS")}
    check(ports == signal_pins, f"{corner} Liberty has the {len(signal_pins)} signal pins of the LEF, directions alike")
    arcs = {tuple(arc) for arc in lines(name, "arc")}
    arcs_by_corner[corner] = arcs
    with_arcs = {port for port, related, role in arcs}
    unclocked = []
    for port in sorted(ports):
        if port in ("core_clk", "dfe_clk", "ring_clk"):
            expected = {(port, "-", "max_clock_tree_path"), (port, "-", "min_clock_tree_path")}
            if not expected <= arcs:
                unclocked.append(port)
            continue
        clocks = [clock for prefix, clock in clock_of if port.startswith(prefix)]
        if clocks and not any(related == clocks[0] for to, related, role in arcs if to == port):
            unclocked.append(port)
    check(not unclocked, f"{corner} {len(with_arcs)} of {len(ports)} ports with timing arcs, every data port"
          f" to its own clock, clock ports with tree paths" + (f", not {unclocked[:4]}" if unclocked else ""))
    print(f"READ {corner} ports without arcs: {' '.join(sorted(set(ports) - with_arcs)) or 'none'}")
check(arcs_by_corner["SS"] == arcs_by_corner["TT"] == arcs_by_corner["FF"], "SS, TT and FF have the same arcs")

voltages = {}
for corner in ("SS", "TT", "FF"):
    with open(f"{views}/ernak_mgs_{corner}.lib") as handle:
        voltages[corner] = re.search(r"nom_voltage\s*:\s*([\d.]+)", handle.read()).group(1)
check([float(voltages[corner]) for corner in ("SS", "TT", "FF")] == [0.63, 0.70, 0.77],
      "nominal voltage " + ", ".join(f"{c} {v} V" for c, v in voltages.items()))

# Netlist against LEF, SDC of each mode, SPEF
for mode, clocks in (("func", "core_clk dfe_clk ring_clk"), ("shift", "scan_clk")):
    name = f"netlist_{mode}"
    ports = {port: direction.lower() for port, direction in lines(name, "port")}
    check(ports == signal_pins, f"{mode} session: netlist linked with the kit's LEF, {len(ports)} ports as in the LEF")
    with open(f"{record}/{name}.log") as handle:
        text = handle.read()
    sdc_part = text[text.index("READ sdc begin"):text.index("READ sdc end")]
    warnings = re.findall(r"\[(?:WARNING|ERROR) [^\]]+\].*", sdc_part)
    check(not warnings, f"{mode} SDC read on the netlist without warning" + (f", {warnings[:2]}" if warnings else ""))
    found = " ".join(lines(name, "clocks")[0])
    check(found == clocks, f"{mode} SDC clocks {found}")
    with open(f"{views}/ernak_mgs_{mode}.sdc") as handle:
        outside = re.findall(r"^\s*source\b.*|/opt/\S*|/work/\S*|constraints/\S*|::env", handle.read(), re.M)
    check(not outside, f"{mode} SDC names no file or variable outside itself" + (f", {outside[:2]}" if outside else ""))

instances = lines("netlist_func", "instances")[0][0]
macros = lines("netlist_func", "macros")[0][0]
check(macros == "12", f"netlist {instances} instances, {macros} SRAM macros")
unannotated, open_drivers, *examples = lines("netlist_func", "spef")[0]
check(unannotated == "0", f"SPEF annotates every net of the netlist that has a load ({open_drivers} drivers"
      f" with an open output left out)" + (f", not {unannotated}: {examples}" if unannotated != "0" else ""))

print(f"READ {'FAIL' if failures else 'PASS'} views in {views}, records in {record}")
sys.exit(1 if failures else 0)
EOF
