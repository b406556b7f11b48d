# ==============================================================================
# render_layout.py
# Layout picture of a placed DEF by unit
# ==============================================================================

# Run as: klayout -b -r scripts/render_layout.py -rd src=FILE.def -rd dst=FILE.png
import collections
import os
import re

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
lef_files = [
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
    platform + "/lef/fakeram7_128x64.lef",
]

keepout_um = 24.0
image_width = 900

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

units = [
    ("dfe_frontend",    "front end",       "#4e79a7"),
    ("capture_store",   "capture store",   "#f28e2b"),
    ("correlator",      "correlator",      "#59a14f"),
    ("energy_combiner", "energy combiner", "#e15759"),
    ("serving_state",   "serving state",   "#b07aa1"),
    ("gap_sequencer",   "gap sequencer",   "#d4a017"),
    ("ring_node",       "ring node",       "#76b7b2"),
    ("core_registers",  "core registers",  "#ff9da7"),
    ("top",             "clock tree and top", "#9a9a9a"),
]
unit_index = {name: index for index, (name, _, _) in enumerate(units)}
unit_pattern = re.compile(r"^u_(%s)[._]" % "|".join(name for name, _, _ in units[:8]))
clock_pattern = re.compile(r"^(clkbuf|clkload|delaybuf|\w+_clk_root)")

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

sizes = {}
block_masters = set()
skipped_masters = set()
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and master:
                if words[1] == "BLOCK":
                    block_masters.add(master)
                elif words[1] in ("PAD", "ENDCAP") or "SPACER" in words or "WELLTAP" in words:
                    skipped_masters.add(master)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Only the placement and the pin lists of the nets are read, because the
# wiring and the power grid would hide the cells at this scale.
dbu_per_um = 1000.0
die = None
core_origin = None
names = []
masters = []
origins = []
instance_of = {}
nets = []
section = None
net_pins = None
power_pin = False
pin_points = []
component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_pattern = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")

with open(src) as design:
    for line in design:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_um = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = pya.DBox(*[value / dbu_per_um for value in numbers[:4]])
            elif line.startswith("ROW "):
                words = line.split()
                corner = (int(words[3]) / dbu_per_um, int(words[4]) / dbu_per_um)
                core_origin = corner if core_origin is None else \
                    (min(core_origin[0], corner[0]), min(core_origin[1], corner[1]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("NETS"):
                section = "nets"
            continue

        if line.startswith("END NETS"):
            break
        if line.startswith("END "):
            section = None
            continue

        if section == "components":
            match = component_pattern.match(line)
            if match and match.group(2) not in skipped_masters:
                instance_of[match.group(1)] = len(names)
                names.append(match.group(1))
                masters.append(match.group(2))
                origins.append((int(match.group(3)) / dbu_per_um, int(match.group(4)) / dbu_per_um))
            continue

        if section == "pins":
            if "+ USE POWER" in line or "+ USE GROUND" in line:
                power_pin = True
            elif line.lstrip().startswith("- "):
                power_pin = False
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not power_pin:
                pin_points.append((int(match.group(1)) / dbu_per_um, int(match.group(2)) / dbu_per_um))
            continue

        text = line.strip()
        if text.startswith("- "):
            net_pins = []
            nets.append(net_pins)
            text = text[2:].split(None, 1)[-1]
        elif net_pins is None:
            continue
        for name in pin_pattern.findall(text.split("+", 1)[0]):
            if name in instance_of:
                net_pins.append(instance_of[name])
        if "+" in text or text.endswith(";"):
            net_pins = None

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Synthesis flattens the design, so only registers and a few wrapper cells
# keep their unit in the name. Every other cell takes the unit that most of
# its neighbours on small nets belong to, spreading out from the named cells.
# Nets of more than 24 pins (resets, scan enable, clocks) are left out because
# they would pull everything towards the largest unit.
macros = set()
unit_of = [None] * len(names)
for index, name in enumerate(names):
    if masters[index] in block_masters:
        macros.add(index)
    match = unit_pattern.match(name)
    if match:
        unit_of[index] = match.group(1)
    elif clock_pattern.match(name):
        unit_of[index] = "top"

neighbours = [[] for _ in names]
for net_pins in nets:
    if 2 <= len(net_pins) <= 24:
        for index in net_pins:
            neighbours[index].extend(net_pins)

frontier = [index for index, unit in enumerate(unit_of) if unit is None]
while frontier:
    decided = {}
    for index in frontier:
        votes = collections.Counter(unit_of[other] for other in neighbours[index]
                                    if unit_of[other] not in (None, "top"))
        if votes:
            decided[index] = votes.most_common(1)[0][0]
    if not decided:
        break
    for index, unit in decided.items():
        unit_of[index] = unit
    frontier = [index for index in frontier if unit_of[index] is None]
for index in frontier:
    unit_of[index] = "top"

# ------------------------------------------------------------------------------
# Density map
# ------------------------------------------------------------------------------

# Cell area is summed per unit in square bins of six rows and averaged over
# each bin's eight neighbours. Every bin is drawn in the colour of its largest
# unit, at one of four shades of total density. Drawing every cell instead
# gives a noisy picture that compresses badly.
bin_um = 1.62
shade_limits = [0.2, 0.4, 0.6]
shade_weights = [0.3, 0.5, 0.75, 1.0]
bins = collections.defaultdict(lambda: [0.0] * len(units))
for index, unit in enumerate(unit_of):
    if index in macros:
        continue
    width, height = sizes.get(masters[index], (0.0, 0.0))
    x, y = origins[index]
    key = (int((x + width / 2 - die.left) / bin_um), int((y + height / 2 - die.bottom) / bin_um))
    bins[key][unit_index[unit]] += width * height

smoothed = collections.defaultdict(lambda: [0.0] * len(units))
for (column, row), areas in bins.items():
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            target = smoothed[(column + step_x, row + step_y)]
            for index, area in enumerate(areas):
                target[index] += area / 9.0

# ------------------------------------------------------------------------------
# Picture layout
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
view.select_cell(top.cell_index(), 0)

layer_properties = []


def add_layer(fill, frame=None, pattern=0, width=0):
    index = layout.layer(len(layer_properties) + 1, 0)
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (len(layer_properties) + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    layer_properties.append(node)
    return top.shapes(index)


def tint(colour, weight):
    channels = [int(colour[position:position + 2], 16) for position in (1, 3, 5)]
    return "#" + "".join("%02x" % int(round(255 - (255 - value) * weight)) for value in channels)


def add_text(shapes, text, x, y, align=pya.HAlign.HAlignLeft):
    label = pya.DText(text, pya.DTrans(x, y))
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    shapes.insert(label)


die_shapes = add_layer("#ffffff", "#000000", 1, 1)
shade_shapes = {}
for name, _, colour in units:
    for level, weight in enumerate(shade_weights):
        shade_shapes[(name, level)] = add_layer(tint(colour, weight))
keepout_shapes = add_layer("#c0392b", "#c0392b", 8, 1)
macro_shapes = add_layer("#e6e6e6", "#202020", 0, 1)
text_shapes = add_layer("#000000")

# Die and keep-out
die_shapes.insert(die)
keepout = pya.DBox(die.left, die.bottom, core_origin[0] + keepout_um, core_origin[1] + keepout_um)
keepout_shapes.insert(keepout)
add_text(text_shapes, "PLL keep-out", keepout.center().x, keepout.center().y, pya.HAlign.HAlignCenter)

# Standard cells
shown = set()
for (column, row), areas in smoothed.items():
    total = sum(areas)
    unit = units[max(range(len(units)), key=lambda index: areas[index])][0]
    density = total / (bin_um * bin_um)
    if density < 0.05:
        continue
    level = sum(1 for limit in shade_limits if density > limit)
    x = die.left + column * bin_um
    y = die.bottom + row * bin_um
    shade_shapes[(unit, level)].insert(pya.DBox(x, y, x + bin_um, y + bin_um))
    shown.add(unit)

# Macros
for index in macros:
    width, height = sizes[masters[index]]
    x, y = origins[index]
    macro_shapes.insert(pya.DBox(x, y, x + width, y + height))
    name = names[index]
    number = re.search(r"(?:bank|energy)(\d+)", name)
    if "u_capture_store" in name:
        label = ["capture", number.group(1)]
    elif "u_energy_combiner" in name:
        label = ["energy", number.group(1)]
    else:
        label = ["state"]
    for line, text in enumerate(label):
        add_text(text_shapes, text, x + width / 2, y + height / 2 - 4.0 * line, pya.HAlign.HAlignCenter)

# Signal pins
for x, y in pin_points:
    edge = min((x - die.left, "west"), (die.right - x, "east"),
               (y - die.bottom, "south"), (die.top - y, "north"))[1]
    if edge == "west":
        text_shapes.insert(pya.DBox(die.left, y - 0.2, die.left + 2.0, y + 0.2))
    elif edge == "east":
        text_shapes.insert(pya.DBox(die.right - 2.0, y - 0.2, die.right, y + 0.2))
    elif edge == "south":
        text_shapes.insert(pya.DBox(x - 0.2, die.bottom, x + 0.2, die.bottom + 2.0))
    else:
        text_shapes.insert(pya.DBox(x - 0.2, die.top - 2.0, x + 0.2, die.top))

# ------------------------------------------------------------------------------
# Legend and scale
# ------------------------------------------------------------------------------

entries = [(label, shade_shapes[(name, 3)]) for name, label, _ in units if name in shown]
entries += [("SRAM macro", macro_shapes), ("PLL keep-out", keepout_shapes)]
entries += [("signal pin", None)]
columns = 4
entry_width = die.width() / columns
swatch = 3.0
for position, (label, shapes) in enumerate(entries):
    x = die.left + (position % columns) * entry_width
    y = die.bottom - 7.0 - (position // columns) * 5.5
    if shapes is None:
        text_shapes.insert(pya.DBox(x, y - 0.2, x + 2.0, y + 0.2))
    else:
        shapes.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    add_text(text_shapes, label, x + swatch + 1.5, y)

scale_um = 50.0
x = die.left
y -= 7.0
text_shapes.insert(pya.DBox(x, y - 0.3, x + scale_um, y + 0.3))
text_shapes.insert(pya.DBox(x, y - 1.2, x + 0.4, y + 1.2))
text_shapes.insert(pya.DBox(x + scale_um - 0.4, y - 1.2, x + scale_um, y + 1.2))
add_text(text_shapes, "%d um" % scale_um, x + scale_um + 2.0, y)
add_text(text_shapes, "die %.2f x %.2f um, %.2f um bins shaded by cell density"
         % (die.width(), die.height(), bin_um), die.right, y, pya.HAlign.HAlignRight)

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

for node in layer_properties:
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = pya.DBox(die.left - 2.0, y - 4.0, die.right + 2.0, die.top + 2.0)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(dst, image_width, image_height, 1, 3, 0, frame, False)
