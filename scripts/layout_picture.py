# Draws the placed design from its DEF, one colour a unit, with KLayout.
import os
import re

import pya

PLATFORM = os.environ["PLATFORM_DIR"]
DEF_FILE = os.environ["PICTURE_DEF"]
PNG_FILE = os.environ["PICTURE_PNG"]
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef"]

# UNITS
# First matching prefix wins; colours follow the data flow west to east.
UNITS = [
    ("capture", ("u_capture",), 0xE07B39),
    ("record store", ("u_record_store", "g_reader"), 0x4C9BE8),
    ("aligner", ("u_aligner",), 0x9B59B6),
    ("equalizer", ("u_equalizer",), 0x2ECC71),
    ("adaptation", ("u_adapt",), 0xF1C40F),
    ("Viterbi", ("u_viterbi",), 0xE74C3C),
    ("decisions, output, control", ("u_decision_store", "u_output", "u_sequencer"), 0x1ABC9C),
    ("registers", ("u_regs",), 0xF39C12),
]
OTHER_COLOUR = 0x7F8C8D
MACRO_COLOUR = 0x5D6D7E

# Spare groups (spare_<group>_<cell>) are drawn as black squares, so that
# their grid shows at the picture's scale.
SPARE_PATTERN = re.compile(r"^spare_(.+)_[a-z]+\d+$")
SPARE_MARK_UM = 5.0


def master_sizes():
    sizes = {}
    for name in LEF_FILES:
        text = open(os.path.join(PLATFORM, "lef", name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section, re.S):
        yield name.replace("\\", ""), master, int(x), int(y), orient


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return len(UNITS)


text = open(DEF_FILE).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = master_sizes()

layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("mrc")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 4)]
outline = layers[-1]
macro_layer = layers[-2]
spare_layer = layers[-3]
corners = [pya.Point(die[0], die[1]), pya.Point(die[2], die[1]), pya.Point(die[2], die[3]),
           pya.Point(die[0], die[3]), pya.Point(die[0], die[1])]
top.shapes(outline).insert(pya.Path(corners, units_per_micron))

spare_groups = {}
for name, master, x, y, orient in components(text):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    spare = SPARE_PATTERN.match(name)
    if spare:
        spare_groups.setdefault(spare.group(1), []).append((x, y))
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
    layer = macro_layer if master.startswith("fakeram") else layers[unit_of(name)]
    top.shapes(layer).insert(box)

half = round(SPARE_MARK_UM * units_per_micron / 2)
for points in spare_groups.values():
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    top.shapes(spare_layer).insert(pya.Box(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR, 0x000000]
for index, layer in enumerate(layers):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = index + 1
    properties.source_datatype = 0
    if layer == outline:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    elif layer == macro_layer:
        properties.fill_color = MACRO_COLOUR
        properties.frame_color = 0x2C3E50
        properties.dither_pattern = 0
    else:
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(PNG_FILE, 900, 570)
