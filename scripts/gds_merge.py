import collections
import re
import sys

import klayout.db as db

REQUIRED = ("top", "def", "gds", "tech", "lefs", "cells")


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=...")
    return value


# Via placements of the DEF's wiring, by via name. In a route a via name
# follows a point, as in "( 100 200 ) VIA12", and one with DO x BY y counts
# x times y.
def def_vias(path):
    counts = collections.Counter()
    section = None
    with open(path) as channel:
        for line in channel:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("NETS", "SPECIALNETS"):
                section = tokens[0]
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            if not section:
                continue
            for index, token in enumerate(tokens[:-1]):
                if token != ")":
                    continue
                following = tokens[index + 1:]
                if following[0] == "MASK":
                    following = following[2:]
                if not following or following[0] in ("(", "NEW", "+", ";", "RECT", "VIRTUAL"):
                    continue
                repeat = 1
                if following[1:2] == ["DO"]:
                    repeat = int(following[2]) * int(following[4])
                counts[following[0]] += repeat
    return counts


top_name = argument("top")
def_path = argument("def")
gds_path = argument("gds")
lef_files = argument("lefs").split()
cell_files = argument("cells").split()
allowed_empty = set(argument("empty", "").split())

# READ
# LEF and GDS paths are given whole, because the technology file's own LEF
# path counts from the DEF's folder, and a DEF read from elsewhere would lose
# its vias with only a warning.
technology = db.Technology()
technology.load(argument("tech"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_files

layout = db.Layout()
layout.read(def_path, options)
if not layout.has_cell(top_name):
    fail(f"{def_path} has no cell {top_name}")
top = layout.cell(top_name)

# CELLS
# Every placed cell takes its layout from the kit's GDS. Only the macros
# named as empty may stay without one.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.bbox().empty() and cell.name not in allowed_empty:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
empty_used = sorted(name for name in allowed_empty if layout.has_cell(name) and layout.cell(name).bbox().empty())
if empty_used:
    print(f"gds_merge: left empty (no layout in the kit): {', '.join(empty_used)}")

# VIAS
# Each via placement of the DEF must come through as a via cell in the top.
expected = def_vias(def_path)
found = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        found[name[len("VIA_"):]] += copies
short = {name: (count, found[name]) for name, count in expected.items() if found[name] != count}
if short:
    listed = "; ".join(f"{name} {have} of {want}" for name, (want, have) in sorted(short.items())[:10])
    fail(f"vias differ from the DEF for {len(short)} via types: {listed}")
print(f"gds_merge: {sum(found.values())} vias of {len(found)} types, as in the DEF")

# WRITE
# Only the top and the cells under it are written, with no context cell.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"gds_merge: wrote {gds_path}, {len(list(top.called_cells()))} cells under {top_name}, dbu {layout.dbu} um")
