# Draws the region that metal fix B1 changed, with KLayout: revision B's
# cells in grey, the spare cells that the fix uses in red, the other spares
# outlined, and the wiring that the fix added, coloured by layer.
import json
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

PLATFORM = os.environ["PLATFORM_DIR"]
DEF_FILE = os.environ["PICTURE_DEF"]
START_DEF = os.environ["PICTURE_START_DEF"]
CHANGED = os.environ["PICTURE_CHANGED"]
USED = set(os.environ["PICTURE_MARK"].split())
PNG_FILE = os.environ["PICTURE_PNG"]
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef"]

MARGIN_UM = 3.0
CELL_COLOUR = 0xC8CCD0
USED_COLOUR = 0xE02020
SPARE_COLOUR = 0x404040
WIRE_COLOURS = {"M1": 0x1F77B4, "M2": 0x2CA02C, "M3": 0x9467BD, "M4": 0xFF7F0E}


def master_sizes():
    sizes = {}
    for name in LEF_FILES:
        text = open(os.path.join(PLATFORM, "lef", name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


final = eco_def.Def(DEF_FILE)
start = eco_def.Def(START_DEF)
changed = json.load(open(CHANGED))["changed"]
added = []
for name in changed:
    old = {wire.key() for wire in start.nets[name].wires} if name in start.nets else set()
    added += [wire for wire in final.nets[name].wires if wire.key() not in old and wire.kind != "via"]
if not added or not USED:
    print("eco2_picture: no added wiring or no used spare to draw", file=sys.stderr)
    sys.exit(1)

section = final.before[final.before.index("\nCOMPONENTS"):final.before.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
sizes = master_sizes()
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["cell", "used", "spare", "M1", "M2", "M3", "M4"], 1)}

region = pya.DBox()
for wire in added:
    x0, y0, x1, y1 = wire.box()
    box = pya.DBox(x0 / 1000.0, y0 / 1000.0, x1 / 1000.0, y1 / 1000.0)
    region += box
    # Wires are drawn four times their width, or they vanish at this scale.
    grown = box.enlarged(0.03, 0.03)
    top.shapes(layers[wire.layer]).insert(grown.to_itype(layout.dbu))
found = 0
for name, master, x, y, orient in re.findall(pattern, section):
    name = name.replace("\\", "")
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    box = pya.DBox(int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + width, int(y) / 1000.0 + height)
    if name in USED:
        found += 1
        region += box
        # A used spare is drawn a little larger than the cell, so that it shows.
        top.shapes(layers["used"]).insert(box.enlarged(0.4, 0.4).to_itype(layout.dbu))
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box.to_itype(layout.dbu))
    else:
        top.shapes(layers["cell"]).insert(box.to_itype(layout.dbu))
if found != len(USED):
    print(f"eco2_picture: {found} of {len(USED)} used spares found in the DEF", file=sys.stderr)
    sys.exit(1)
region = region.enlarged(MARGIN_UM, MARGIN_UM)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
styles = [("cell", CELL_COLOUR, True), ("spare", SPARE_COLOUR, False), ("used", USED_COLOUR, True)]
styles += [(name, colour, True) for name, colour in WIRE_COLOURS.items()]
for name, colour, filled in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layers[name]).layer
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(region)
width = 700
height = min(1600, max(400, int(width * region.height() / max(region.width(), 1e-6))))
view.save_image(PNG_FILE, width, height)
print(f"eco2_picture: {PNG_FILE}, {region.width():.1f} x {region.height():.1f} um, {found} used spares, {len(added)} added wires")
