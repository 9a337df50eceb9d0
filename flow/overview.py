# Overview picture of the final layout for the README
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: overview.py <final DEF> <layout folder> <PNG>")
def_file, layout_dir, picture_file = sys.argv[1:]
platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# cell sizes
lef_files = [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
lef_files.append(os.path.join(layout_dir, "fakeram_256x64.lef"))
cell_size = {}
block_cells = set()
for path in lef_files:
    with open(path) as lef:
        contents = lef.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", contents, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        cell_size[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"\bCLASS\s+BLOCK\b", match.group(2)):
            block_cells.add(match.group(1))

# DEF statements, joined up to their semicolon
bus_layers = ("M4", "M6")
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
wire_pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)")
supply_pattern = re.compile(r"(?:ROUTED|NEW)\s+M7\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(?:\*|-?\d+)\s+(-?\d+)\s*\)")
units = None
die = None
regions = {}
components = []
pins = []
wires = []
supply_straps = []
section = None
statement = ""
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "SPECIALNETS":
            for x, y1, y2 in supply_pattern.findall(line):
                supply_straps.append((int(x) / units, int(y1) / units, int(y2) / units))
            continue
        if section == "NETS":
            for wire_layer, points in wire_pattern.findall(line):
                if wire_layer in bus_layers:
                    wires.append((wire_layer, point_pattern.findall(points)))
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if section == "REGIONS":
            numbers = [int(number) / units for number in re.findall(r"-?\d+", statement.split(None, 2)[2])]
            regions[words[1]] = [db.DBox(*numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
        elif section == "COMPONENTS":
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                components.append((words[1], words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
        elif section == "PINS" and "+ SPECIAL" not in statement:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                pins.append((words[1], int(place.group(1)) / units, int(place.group(2)) / units))
        statement = ""

if die is None or not components or not pins or not regions or not wires:
    sys.exit("overview: %s lacks the die area, components, pins, regions or wires" % def_file)
print("overview: %d components, %d pins, %d regions, %d bus layer wires" % (len(components), len(pins), len(regions), len(wires)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("overview")
layer_number = {}


def layer(name):
    if name not in layer_number:
        layer_number[name] = layout.layer(db.LayerInfo(len(layer_number) + 1, 0, name))
    return layer_number[name]


def shapes(name):
    return top.shapes(layer(name))


# macros and cell density
# Fill, decaps and taps are left out so that the grey follows the logic.
bin_size = 1.08
columns = int(die.width() / bin_size) + 1
rows = int(die.height() / bin_size) + 1
density = [[0.0] * columns for _ in range(rows)]
macros = []
for name, cell, x, y, orientation in components:
    if cell not in cell_size:
        sys.exit("overview: no LEF view of %s" % cell)
    width, height = cell_size[cell]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    if cell in block_cells:
        macros.append((name, db.DBox(x, y, x + width, y + height)))
        continue
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    for row in range(int(y / bin_size), int((y + height) / bin_size) + 1):
        overlap_y = min(y + height, (row + 1) * bin_size) - max(y, row * bin_size)
        for column in range(int(x / bin_size), int((x + width) / bin_size) + 1):
            overlap_x = min(x + width, (column + 1) * bin_size) - max(x, column * bin_size)
            if overlap_x > 0 and overlap_y > 0 and row < rows and column < columns:
                density[row][column] += overlap_x * overlap_y / bin_size ** 2

# The mean over three by three bins takes out the grain of single bins.
smooth = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        around = [density[near_row][near_column] for near_row in range(max(row - 1, 0), min(row + 2, rows))
                  for near_column in range(max(column - 1, 0), min(column + 2, columns))]
        smooth[row][column] = sum(around) / len(around)

density_levels = (0.12, 0.3, 0.45, 0.6)
for row in range(rows):
    for column in range(columns):
        level = sum(1 for threshold in density_levels if smooth[row][column] >= threshold)
        if level:
            box = db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
            shapes("density%d" % level).insert(box & die)

for name, box in macros:
    shapes("macro").insert(box)

# station regions, one colour per kind
station_kinds = (
    ("feedthrough", "feedthrough"),
    ("lane_station", "lane"),
    ("ladder_station", "ladder"),
    ("length_station", "length"),
)
for name, boxes in sorted(regions.items()):
    kind = next((kind for prefix, kind in station_kinds if name.startswith(prefix)), None)
    if kind is None:
        sys.exit("overview: region %s is of no known kind" % name)
    for box in boxes:
        shapes("station_" + kind).insert(box)

# long east-west wires of the bus layers
# Short pieces are left out because at this scale they only grey the channel further.
shortest_wire = 20.0
for wire_layer, points in wires:
    previous = None
    for x, y in points:
        x = previous[0] if x == "*" else int(x) / units
        y = previous[1] if y == "*" else int(y) / units
        if previous is not None and abs(x - previous[0]) >= shortest_wire:
            shapes("wire_" + wire_layer).insert(db.DBox(min(x, previous[0]), y - 0.02, max(x, previous[0]), y + 0.02))
        previous = (x, y)

# supply straps on M7, drawn wider than they are so that each column shows
for x, y1, y2 in supply_straps:
    shapes("supply_M7").insert(db.DBox(x - 0.4, min(y1, y2), x + 0.4, max(y1, y2)))

# pin ticks by interface group
pin_groups = (
    ("clock", r"(ring_)?(clk|rst_n)$"),
    ("pixel", r"pix_"),
    ("ring", r"ring_(in|out)_"),
    ("feedthrough", r"ft_"),
    ("scan", r"scan_"),
    ("output", r"out_"),
)
tick_length = 5.0
for name, x, y in pins:
    group = next((group for group, pattern in pin_groups if re.match(pattern, name)), None)
    if group is None:
        sys.exit("overview: pin %s is in no interface group" % name)
    if x < die.center().x:
        tick = db.DBox(die.left - tick_length, y - 0.17, die.left, y + 0.17)
    else:
        tick = db.DBox(die.right, y - 0.17, die.right + tick_length, y + 0.17)
    shapes("pin_" + group).insert(tick)

shapes("die").insert(die)

# text
# Text is drawn as polygons in the layout's own font so that it scales with the picture.
text_height = 6.5
generator = db.TextGenerator.default_generator()


def write(text, x, y, name, height=text_height, centred=False):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    if centred:
        box = region.bbox()
        region.move(-box.center().x, -box.center().y)
    region.move(int(x / layout.dbu), int(y / layout.dbu))
    shapes(name).insert(region)
    return region.bbox().right * layout.dbu


# labels on the macro rows
for prefix, label in (("u_vlift.", "line store"), ("u_coef_store.", "coefficient store")):
    for south in (True, False):
        row = [box for name, box in macros if name.startswith(prefix) and (box.center().y < die.center().y) == south]
        if row:
            extent = db.DBox()
            for box in row:
                extent += box
            write(label, extent.center().x, extent.center().y, "label", centred=True)

# legend under the die
legend_top = die.bottom - 6.0
legend_pitch = 11.0
swatch = 5.0
legend = (
    (("", (("density3", "standard cells"), ("macro", "SRAM macro"), ("wire_M4", "M4"), ("wire_M6", "M6"))),
     ("stations:", (("station_feedthrough", "feedthrough"), ("station_lane", "lane"), ("station_ladder", "ladder"),
                    ("station_length", "length")))),
    (("pins:", (("pin_clock", "clocks, resets"), ("pin_pixel", "pixel in"), ("pin_ring", "ring"),
                ("pin_feedthrough", "feedthrough"), ("pin_scan", "scan"), ("pin_output", "coded out"))),),
) + (((("", (("supply_M7", "M7 supply columns"),)),),) if supply_straps else ())
for line, groups in enumerate(legend):
    y = legend_top - (line + 1) * legend_pitch
    x = die.left
    for heading, items in groups:
        if heading:
            x = write(heading, x, y, "text") + 3.0
        for name, text in items:
            if name.startswith("wire_"):
                shapes(name).insert(db.DBox(x, y + text_height / 2 - 0.3, x + 2 * swatch, y + text_height / 2 + 0.3))
            else:
                shapes(name).insert(db.DBox(x, y + (text_height - swatch) / 2, x + 2 * swatch, y + (text_height + swatch) / 2))
            x = write(text, x + 2 * swatch + 1.5, y, "text") + 6.0
        x += 6.0
    if x > die.right + tick_length:
        sys.exit("overview: legend line %d is wider than the die" % (line + 1))

# drawing
# Layers listed later are drawn on top.
styles = (
    ("density1", 0xe6e6e6, 0xe6e6e6, 0),
    ("density2", 0xd2d2d2, 0xd2d2d2, 0),
    ("density3", 0xbdbdbd, 0xbdbdbd, 0),
    ("density4", 0xa8a8a8, 0xa8a8a8, 0),
    ("wire_M4", 0xc8a46e, 0xc8a46e, 0),
    ("wire_M6", 0x6aa9a0, 0x6aa9a0, 0),
    ("station_length", 0xa05cd6, 0x5a2686, 0),
    ("station_ladder", 0x3cb44b, 0x1d6e28, 0),
    ("station_lane", 0xffa62b, 0xb06800, 0),
    ("station_feedthrough", 0xe8384f, 0x9c1428, 0),
    ("macro", 0x5b7fa6, 0x1c3450, 0),
    ("supply_M7", 0x303030, 0x303030, 0),
    ("die", 0xffffff, 0x606060, 1),
    ("pin_output", 0xe377c2, 0xe377c2, 0),
    ("pin_scan", 0x8c564b, 0x8c564b, 0),
    ("pin_feedthrough", 0xd62728, 0xd62728, 0),
    ("pin_ring", 0x17becf, 0x17becf, 0),
    ("pin_pixel", 0x1f77b4, 0x1f77b4, 0),
    ("pin_clock", 0x202020, 0x202020, 0),
    ("label", 0xffffff, 0xffffff, 0),
    ("text", 0x303030, 0x303030, 0),
)
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer(name)).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = tick_length + 3.0
target = db.DBox(die.left - margin, legend_top - len(legend) * legend_pitch - 4.0, die.right + margin, die.top + margin)
width = 2000
height = round(width * target.height() / target.width())

# Threefold oversampling thins the wires and pin ticks to a third of a pixel, so the cells show through.
view.save_image_with_options(picture_file, width, height, 1, 3, 0, target, False)
print("overview: %s, %d x %d px" % (picture_file, width, height))
