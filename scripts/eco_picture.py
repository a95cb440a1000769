# Draws the region that an ECO changed from its final DEF, with the cells
# that the ECO added in red over release 1.0's cells in grey, with KLayout.
import os
import re
import sys

import pya

PLATFORM = os.environ["PLATFORM_DIR"]
DEF_FILE = os.environ["PICTURE_DEF"]
START_DEF = os.environ["PICTURE_START_DEF"]
PNG_FILE = os.environ["PICTURE_PNG"]
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef"]

MARGIN_UM = 4.0
KEPT_COLOUR = 0xC8CCD0
ADDED_COLOUR = 0xE02020
MACRO_COLOUR = 0x5D6D7E


def master_sizes():
    sizes = {}
    for name in LEF_FILES:
        text = open(os.path.join(PLATFORM, "lef", name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    found = {}
    for name, master, x, y, orient in re.findall(pattern, section, re.S):
        if not master.startswith(("FILLER", "TAPCELL")):
            found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return found


start = components(START_DEF)
final = components(DEF_FILE)
added = {name: entry for name, entry in final.items() if name not in start or start[name][0] != entry[0]}
# KLayout ends with status 0 on a SystemExit that carries a message, so the
# message is printed and the status given alone.
if not added:
    print("eco_picture: the final DEF adds no cell to the start DEF", file=sys.stderr)
    sys.exit(1)

sizes = master_sizes()
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
kept_layer = layout.layer(1, 0)
added_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x / 1000.0, y / 1000.0, x / 1000.0 + width, y / 1000.0 + height)


region = pya.DBox()
for name, (master, x, y, orient) in final.items():
    if master not in sizes:
        continue
    box = cell_box(master, x, y, orient)
    if name in added:
        region += box
        layer = added_layer
    elif master.startswith("fakeram"):
        layer = macro_layer
    else:
        layer = kept_layer
    top.shapes(layer).insert(box.to_itype(layout.dbu))
region = region.enlarged(MARGIN_UM, MARGIN_UM)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for number, colour in ((1, KEPT_COLOUR), (3, MACRO_COLOUR), (2, ADDED_COLOUR)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(region)
view.save_image(PNG_FILE, 900, 900)
print(f"eco_picture: {len(added)} added cells in {region.width():.0f} x {region.height():.0f} um, {PNG_FILE}")
