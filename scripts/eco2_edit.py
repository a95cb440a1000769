"""Metal fix B1 (ECO 2) on revision B's final layout.

    eco2_edit.py edit --netlist V --def DEF --pins TSV --liberty LIB... --out FOLDER [--dry-run]
    eco2_edit.py splice --out FOLDER

edit finds the nets that the fix reuses, by the function that each net
computes of the register file's ports and registers, takes spare cells from
the groups nearest the two sites, and writes the dry run (dry_run.rpt,
spares.tcl). Without --dry-run it then writes patched.def, the netlist
change with every moved pin's wiring cut back to the nearest branch, and
scratch.def, in which every net but the changed ones is held as special
wiring. splice takes the changed nets' wiring from the routed scratch layout
(routed.def), checks that each kept all the wiring it had, and writes
final.def.
"""

import argparse
import gzip
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
HELD_LAYERS = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def plain(name):
    """A name as the database gives it: no escapes."""
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\", "")


# NETLIST

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    nets = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout", "module"):
            continue
        name = plain(name)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2):
                net = plain(pin.group(2))
                connections[pin.group(1)] = net
                nets.setdefault(net, []).append((name, pin.group(1)))
        cells[name] = (master, connections)
    return cells, nets


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", text[start:end], re.S):
                pins[pin.group(1)] = pin.group(2)
            functions[cell] = pins
    return functions


class Simulator:
    """Bit-parallel evaluation of the netlist's combinational logic over
    random values of its ports and register outputs."""

    def __init__(self, cells, nets, functions, seed):
        self.cells = cells
        self.functions = functions
        self.random = random.Random(seed)
        self.driver = {}
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.value = {}

    def free(self, net, ones_in_eight=4):
        words = [self.random.getrandbits(WIDTH) for _ in range(3)]
        pick = {1: words[0] & words[1] & words[2], 2: words[0] & words[1], 4: words[0],
                6: words[0] | words[1], 7: words[0] | words[1] | words[2]}
        self.value[net] = pick[ones_in_eight]

    def register(self, instance):
        """The register's value: Q, or the complement of QN."""
        connections = self.cells[instance][1]
        if "QN" in connections:
            return ~self.net(connections["QN"]) & MASK
        return self.net(connections["Q"])

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                self.free(top)
                stack.pop()
                continue
            instance, pin = self.driver[top]
            master, connections = self.cells[instance]
            if master.startswith(SEQUENTIAL):
                self.free(top)
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.value[top] = 0
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.value[top] = MASK
                stack.pop()
                continue
            function = self.functions[master][pin]
            inputs = re.findall(r"[A-Za-z_]\w*", function)
            missing = [connections[name] for name in inputs if connections[name] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            values = {name: self.value[connections[name]] for name in inputs}
            self.value[top] = eval(expression, {}, values) & MASK
            stack.pop()
        return self.value[net]


# THE FIX
# Functions of the reused nets, over the register file's ports and registers.

def register_instance(cells, stem):
    found = [name for name in cells if name.startswith(stem + "$")]
    if len(found) != 1:
        raise SystemExit(f"eco2: register {stem} matches {len(found)} cells")
    return found[0]


def targets(sim, cells):
    port = sim.net
    address = [port(f"haddr[{bit}]") for bit in range(12)]
    size = [port(f"hsize[{bit}]") for bit in range(3)]
    upper_zero = MASK
    for bit in range(3, 12):
        upper_zero &= ~address[bit]
    sel_cmd = upper_zero & address[2]
    address_ok = size[1] & ~size[0] & ~size[2] & ~address[0] & ~address[1] & MASK
    take = port("hsel") & port("hready") & port("htrans[1]")
    response_ready = sim.register(register_instance(cells, "u_regs.response_ready"))
    word_zero = MASK
    for bit in range(10):
        word_zero &= ~sim.register(register_instance(cells, f"u_regs.data_word[{bit}]"))
    return {
        "sel_cmd": sel_cmd,
        "address_error": ~address_ok & MASK,
        "hwrite": port("hwrite"),
        "not_ready_take": ~(response_ready & take) & MASK,
        "word_zero": word_zero,
    }


def biased_inputs(sim, cells):
    """Address and size bits, bus controls and the data word are drawn so
    that the decodes are true often enough to be told apart."""
    for bit in range(12):
        sim.free(f"haddr[{bit}]", 1 if bit >= 3 else 4)
    sim.free("hsize[1]", 7)
    sim.free("hsize[0]", 1)
    sim.free("hsize[2]", 1)
    for name in ("hsel", "hready", "htrans[1]"):
        sim.free(name, 7)
    for bit in range(10):
        instance = register_instance(cells, f"u_regs.data_word[{bit}]")
        sim.free(cells[instance][1]["QN"], 7)


def find_nets(cells, nets, functions):
    """Every net that computes each target, under two sets of random values."""
    found = None
    for seed, biased in ((1, True), (2, True), (3, False)):
        sim = Simulator(cells, nets, functions, seed)
        if biased:
            biased_inputs(sim, cells)
        wanted = targets(sim, cells)
        by_value = {}
        for net in sim.driver:
            by_value.setdefault(sim.net(net), []).append(net)
        matches = {name: set(by_value.get(value, [])) for name, value in wanted.items()}
        found = matches if found is None else {name: found[name] & matches[name] for name in found}
    return found


# Gates of the fix: name, spare kind, inputs by pin, output net. Inputs name
# a reused net (by target), an old driver net (by key) or another gate.
GATES = [
    # CMD read: m = ~(response_ready & take) nor'd with ~(sel_cmd & address_ok & ~hwrite)
    ("read_ok", "response", "nor", {"A": "@address_error", "B": "@hwrite"}),
    ("not_cmd_read", "response", "nand", {"A": "@sel_cmd", "B": "read_ok"}),
    ("cmd_read", "response", "nor", {"A": "not_cmd_read", "B": "@not_ready_take"}),
    ("not_error_next", "response", "inv", {"A": "%error_d"}),
    # Hold: the read term would reach the error flop ahead of its old hold buffer
    ("cmd_read_late", "response", "buf", {"A": "cmd_read"}),
    ("error_next", "response", "nor", {"A": "not_error_next", "B": "cmd_read_late"}),
    ("not_ready_next", "response", "nor", {"A": "%ready_d", "B": "cmd_read"}),
    ("ready_next", "response", "inv", {"A": "not_ready_next"}),
    # ID: bit 0 cleared and bit 1 set on word 0
    ("not_data0", "data", "inv", {"A": "%data0"}),
    ("data0_next", "data", "nor", {"A": "not_data0", "B": "@word_zero"}),
    ("not_data1_next", "data", "aoi", {"A1": "%data1", "A2": "%data1", "B1": "%data0", "B2": "@word_zero"}),
    ("data1_next", "data", "inv", {"A": "not_data1_next"}),
]

# The pins that leave their old nets for the fix's outputs
REDRIVEN = [
    ("error_next", "response_error", "D"),
    ("ready_next", "response_ready", "D"),
    ("data0_next", "hrdata[0]", "A"),
    ("data1_next", "hrdata[1]", "A"),
]

SPARE_PINS = {"inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "aoi": ["A1", "A2", "B1", "B2"]}


def redriven_pin(cells, nets, target):
    """The flop D pin of a response register, or the input of a port's
    output buffer."""
    if target.startswith("hrdata"):
        drivers = [(name, pin) for name, pin in nets[target] if pin == "Y"]
        if len(drivers) != 1 or not cells[drivers[0][0]][0].startswith("BUF"):
            raise SystemExit(f"eco2: {target} is not driven by one buffer")
        return drivers[0][0], "A"
    return register_instance(cells, f"u_regs.{target}"), "D"


# LAYOUT

def read_pins(path):
    shapes = {}
    with open(path) as table:
        next(table)
        for line in table:
            instance, pin, net, layer, *box = line.rstrip("\n").split("\t")
            shapes.setdefault((instance, pin), []).append((layer, tuple(int(v) for v in box)))
    return shapes


def read_components(before):
    """Instance name by plain name, with master and place."""
    components = {}
    section = before[before.index("\nCOMPONENTS"):before.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        components[plain(match.group(1))] = (match.group(1), match.group(2), int(match.group(3)), int(match.group(4)))
    return components


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Half sizes of each via's metal on its lower and upper layer, in database
# units, from the technology LEF
VIA_METAL = {
    "VIA12": ((9, 11), (14, 9)), "VIA23": ((14, 9), (9, 14)), "VIA34": ((9, 17), (20, 12)),
    "VIA45": ((23, 12), (12, 23)), "VIA56": ((12, 27), (23, 16)), "VIA67": ((27, 16), (16, 27)),
}


def element_boxes(wire):
    """(layer, box) shapes of one wiring element, a via's on both of its
    metals."""
    if wire.kind != "via":
        return [(wire.layer, wire.box())]
    x, y = wire.points[0]
    low, high = re.match(r"VIA(\d)(\d)$", wire.via).groups()
    (lx, ly), (hx, hy) = VIA_METAL[wire.via]
    return [(f"M{low}", (x - lx, y - ly, x + lx, y + ly)), (f"M{high}", (x - hx, y - hy, x + hx, y + hy))]


def on_pin(element, pin_shapes):
    return any(la == lb and touches(ba, bb) for la, ba in element for lb, bb in pin_shapes)


def long_segment(wire):
    """A segment of 0.3 um or more on M2 to M4 stays, even where the cut
    leaves it hanging, so that a branch to the moved pin's new driver can
    start from it."""
    if wire.kind != "segment" or wire.layer not in ("M2", "M3", "M4"):
        return False
    x0, y0, x1, y1 = wire.box()
    return max(x1 - x0, y1 - y0) >= 300


def joined(group, neighbours):
    """True when the elements of a group touch one another in one piece, so
    that an element touching all of them holds nothing together."""
    group = set(group)
    if len(group) <= 1:
        return True
    seen = {next(iter(group))}
    front = list(seen)
    while front:
        for j in neighbours[front.pop()] & group:
            if j not in seen:
                seen.add(j)
                front.append(j)
    return seen == group


def cut_back(net, kept_shapes, moved_shapes):
    """Removes the wiring that served only the moved pin: from the pin, each
    element that holds nothing else together is taken off, until a branch,
    a kept pin, a held layer (M5 and up) or a long segment is reached.
    Returns the removed elements."""
    shapes = [element_boxes(wire) for wire in net.wires]
    count = len(net.wires)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if any(la == lb and touches(ba, bb) for la, ba in shapes[i] for lb, bb in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    anchored = {i for i in range(count) if on_pin(shapes[i], kept_shapes)}
    front = [i for i in range(count) if on_pin(shapes[i], moved_shapes)]
    removed = set()
    while front:
        i = front.pop()
        if i in removed or i in anchored or net.wires[i].layers() & HELD_LAYERS or long_segment(net.wires[i]):
            continue
        remaining = neighbours[i] - removed
        if not joined(remaining, neighbours):
            continue
        removed.add(i)
        front.extend(neighbours[i] - removed)
    gone = [net.wires[i] for i in sorted(removed)]
    net.wires = [wire for i, wire in enumerate(net.wires) if i not in removed]
    net.raw = None
    return gone


def layer_list(layers):
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
    return " ".join(layer for layer in order if layer in layers) or "-"


def edit(args):
    os.makedirs(args.out, exist_ok=True)
    cells, nets = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    matches = find_nets(cells, nets, functions)
    layout = eco_def.Def(args.def_file)
    components = read_components(layout.before)
    pins = read_pins(args.pins)
    def_name = {plain(name): name for name in layout.nets}

    def place(instance):
        _, _, x, y = components[instance]
        return x, y

    # Sites and old drivers
    sites = {}
    old = {}
    for new, target, pin in REDRIVEN:
        instance, pin = redriven_pin(cells, nets, target)
        old_net = cells[instance][1][pin]
        key = {"response_error": "error_d", "response_ready": "ready_d", "hrdata[0]": "data0", "hrdata[1]": "data1"}[target]
        old[key] = old_net
        site = "response" if target.startswith("response") else "data"
        sites.setdefault(site, []).append(place(instance))
    centres = {site: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for site, points in sites.items()}

    # Reused nets: of the nets with the function, the one driven nearest the site
    reused = {}
    for target, candidates in matches.items():
        users = [gate for gate in GATES if f"@{target}" in gate[3].values()]
        if not users:
            continue
        centre = centres[users[0][1]]
        ranked = []
        for net in candidates:
            if net not in def_name:
                continue
            driver = [name for name, pin in nets.get(net, []) if pin in OUTPUT_PINS]
            if not driver or driver[0] not in components:
                continue
            x, y = place(driver[0])
            ranked.append((math.hypot(x - centre[0], y - centre[1]), net))
        if not ranked:
            raise SystemExit(f"eco2: no net computes {target}")
        reused[target] = sorted(ranked)[0][1]

    # Spares: free cells of each kind, by distance of their group to the site
    spares = {}
    for instance, (_, master, x, y) in components.items():
        match = re.match(r"spare_(g\d+)_([a-z]+)(\d+)$", instance)
        if match and match.group(2) in SPARE_PINS:
            spares.setdefault(match.group(1), []).append((match.group(2), instance, x, y))
    taken = set()
    chosen = {}
    for name, site, kind, _ in GATES:
        centre = centres[site]
        best = None
        for group, members in spares.items():
            gx = sum(m[2] for m in members) / len(members)
            gy = sum(m[3] for m in members) / len(members)
            distance = math.hypot(gx - centre[0], gy - centre[1])
            for member_kind, instance, _, _ in sorted(members):
                if instance in taken:
                    continue
                usable = member_kind == kind or (kind == "nor" and member_kind == "aoi")
                if usable and (best is None or (distance, member_kind != kind) < best[:2]):
                    best = (distance, member_kind != kind, group, member_kind, instance)
        if best is None:
            raise SystemExit(f"eco2: no spare {kind} left for {name}")
        taken.add(best[4])
        chosen[name] = best

    # The connections
    def source(reference):
        if reference.startswith("@"):
            return reused[reference[1:]]
        if reference.startswith("%"):
            return old[reference[1:]]
        return f"eco2_{reference}"

    connections = []      # (instance, pin, old net, new net)
    for name, site, kind, inputs in GATES:
        _, _, group, member_kind, instance = chosen[name]
        if member_kind == "aoi" and kind == "nor":
            inputs = {"A1": inputs["A"], "A2": inputs["A"], "B1": inputs["B"], "B2": inputs["B"]}
        for pin, reference in inputs.items():
            connections.append((instance, pin, cells[instance][1][pin], source(reference)))
        connections.append((instance, "Y", None, f"eco2_{name}"))
    for new, target, _ in REDRIVEN:
        instance, pin = redriven_pin(cells, nets, target)
        connections.append((instance, pin, cells[instance][1][pin], f"eco2_{new}"))

    # Report
    changed = sorted({c[2] for c in connections if c[2]} | {c[3] for c in connections})
    lines = ["# Metal fix B1 (ECO 2): dry run on revision B's final layout", ""]
    lines.append("## Reused nets (function found by random simulation of the netlist)")
    for target, net in reused.items():
        lines.append(f"{target:16s} {net:28s} layers {layer_list(layout.nets[def_name[net]].layers())}"
                     f"  (candidates {len(matches[target])})")
    lines.append("")
    lines.append("## Old drivers")
    for key, net in old.items():
        lines.append(f"{key:16s} {net:28s} layers {layer_list(layout.nets[def_name[net]].layers())}")
    lines.append("")
    lines.append("## Spare cells")
    for name, site, kind, _ in GATES:
        distance, _, group, member_kind, instance = chosen[name]
        master = components[instance][1]
        lines.append(f"{name:16s} {kind:5s} {instance:18s} {master:22s} group {group} {distance / 1000:6.1f} um from the {site} site")
    lines.append("")
    lines.append("## Connections (instance pin: old net -> new net)")
    for instance, pin, before, after in connections:
        lines.append(f"{instance} {pin}: {before or '(open)'} -> {after}")
    lines.append("")
    lines.append(f"## Nets changed: {len(changed)}")
    for net in changed:
        layers = layout.nets[def_name[net]].layers() if net in def_name else set()
        lines.append(f"{net:28s} {'new' if net not in def_name else 'layers ' + layer_list(layers)}")
    used = sorted(chosen[name][4] for name, *_ in GATES)
    if args.settings:
        listed = re.search(r"set eco_spares_used \{([^}]*)\}", open(args.settings).read())
        if not listed or sorted(listed.group(1).split()) != used:
            raise SystemExit(f"eco2: the spares picked ({' '.join(used)}) are not those of {args.settings}")
    with open(os.path.join(args.out, "spares.tcl"), "w") as out:
        out.write("# Written by scripts/eco2_edit.py: the spare cells that metal fix B1 uses\n")
        out.write("set eco_spares_used {\n" + "".join(f"  {name}\n" for name in used) + "}\n")
    json.dump({"changed": changed, "connections": connections, "reused": reused, "old": old,
               "spares": used}, open(os.path.join(args.out, "plan.json"), "w"), indent=1)

    if args.dry_run:
        open(os.path.join(args.out, "dry_run.rpt"), "w").write("\n".join(lines) + "\n")
        print(f"eco2: dry run, {len(used)} spare cells, {len(changed)} nets")
        return

    # The edit
    cut = []
    for instance, pin, before, after in connections:
        name = components[instance][0]
        if before:
            net = layout.nets[def_name[before]]
            entry = (name, pin)
            if entry not in net.connections:
                raise SystemExit(f"eco2: {instance} {pin} is not on {before} in the DEF")
            net.connections.remove(entry)
            kept = [shape for i, p in net.connections if i != "PIN" for shape in pins[(plain(i), p)]]
            gone = cut_back(net, kept, pins[(instance, pin)])
            layers = set()
            for wire in gone:
                layers |= wire.layers()
            if layers & HELD_LAYERS:
                raise SystemExit(f"eco2: the cut on {before} reaches {layer_list(layers)}")
            cut.append(f"{before} at {instance} {pin}: {len(gone)} elements removed, layers {layer_list(layers)}")
        if after not in def_name:
            layout.nets[after] = eco_def.Net(after, [], "+ USE SIGNAL", [])
            layout.order.append(after)
            def_name[after] = after
        target = layout.nets[def_name[after]]
        target.connections.append((name, pin))
        target.raw = None
    lines.append("")
    lines.append("## Cuts")
    lines.extend(cut)
    open(os.path.join(args.out, "dry_run.rpt"), "w").write("\n".join(lines) + "\n")
    layout.write(os.path.join(args.out, "patched.def"))

    # Scratch layout: new nets are routed whole. A net that gains pins is
    # held with the rest, and its new pins are routed as a branch net to a
    # block pin drawn over one of its M2 to M4 segments near them, which the
    # held copy leaves out.
    gained = {}
    for instance, pin, before, after in connections:
        gained.setdefault(after, []).append((components[instance][0], pin))
    branches = {}
    anchors = []
    whole = []
    for net in changed:
        name = def_name[net]
        if not layout.nets[name].wires or net not in gained:
            continue
        new_shapes = [box for instance, pin in gained[net] for _, box in pins[(plain(instance), pin)]]
        x = sum((b[0] + b[2]) / 2 for b in new_shapes) / len(new_shapes)
        y = sum((b[1] + b[3]) / 2 for b in new_shapes) / len(new_shapes)
        candidates = []
        for index, wire in enumerate(layout.nets[name].wires):
            if wire.kind != "segment" or wire.layer not in ("M2", "M3", "M4"):
                continue
            box = wire.box()
            length = max(box[2] - box[0], box[3] - box[1])
            if length < 300:
                continue
            distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
            candidates.append((distance, index))
        if not candidates:
            if layout.nets[name].layers() & HELD_LAYERS:
                raise SystemExit(f"eco2: {net} has no M2 to M4 segment of 0.3 um or more to branch from")
            lines.append(f"{net} is routed whole, with its wiring of {len(layout.nets[name].wires)} elements on M1 to M4")
            whole.append(name)
            continue
        distance, index = min(candidates)
        wire = layout.nets[name].wires[index]
        branches[name] = (f"{name}__branch", index)
        anchors.append((f"{name}__anchor", f"{name}__branch", wire.layer, wire.box()))
        lines.append(f"branch of {net} from its {wire.layer} segment at {wire.box()}, {distance / 1000:.1f} um from its new pins")
    scratch = eco_def.Def.__new__(eco_def.Def)
    scratch.before, scratch.after = layout.before, layout.after
    scratch.nets, scratch.order = dict(layout.nets), list(layout.order)
    for name, (branch, index) in branches.items():
        net = layout.nets[name]
        moved = set(gained[plain(name)])
        held = eco_def.Net(name, [c for c in net.connections if c not in moved], net.head_options,
                           [w for i, w in enumerate(net.wires) if i != index])
        scratch.nets[name] = held
        scratch.nets[branch] = eco_def.Net(branch, [c for c in net.connections if c in moved] + [("PIN", f"{name}__anchor")],
                                           "+ USE SIGNAL", [])
        scratch.order.append(branch)
    routed = [def_name[net] for net in changed if def_name[net] not in branches and not layout.nets[def_name[net]].wires]
    routed += whole
    routed += [branch for branch, _ in branches.values()]
    scratch.write(os.path.join(args.out, "scratch.def"), held=[n for n in scratch.order if n not in routed], pins=anchors)
    json.dump({"changed": sorted(def_name[net] for net in changed), "routed": routed,
               "branches": {name: branch for name, (branch, _) in branches.items()},
               "anchors": {name: [layout.nets[name].wires[index].layer, layout.nets[name].wires[index].points]
                           for name, (_, index) in branches.items()}},
              open(os.path.join(args.out, "changed.json"), "w"), indent=1)
    open(os.path.join(args.out, "dry_run.rpt"), "w").write("\n".join(lines) + "\n")
    print(f"eco2: {len(used)} spare cells, {len(changed)} nets changed, {len(cut)} cuts")


def on_anchor(wire, anchor):
    """True for the router's copy of a segment of the block pin: it lies on
    the branch's anchor segment, and kept, it would close a loop that the
    extractor cannot order."""
    layer, points = anchor
    (x0, y0), (x1, y1) = points
    if wire.kind != "segment" or wire.layer != layer:
        return False
    for x, y in wire.points:
        inside = (x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1)) or (y0 == y1 == y and min(x0, x1) <= x <= max(x0, x1))
        if not inside:
            return False
    return True


def split_anchor(net, anchor, added):
    """The extractor joins wires only at their ends, so the segment that a
    branch lands on is split where the branch meets it. Its metal is
    unchanged."""
    layer, points = anchor
    (x0, y0), (x1, y1) = points
    index = next(i for i, wire in enumerate(net.wires)
                 if wire.kind == "segment" and wire.layer == layer and sorted(wire.points) == sorted([(x0, y0), (x1, y1)]))
    cuts = set()
    for wire in added:
        if wire.kind == "via" and layer in wire.layers():
            candidates = [wire.points[0]]
        elif wire.kind == "segment" and wire.layer == layer:
            candidates = list(wire.points)
        else:
            continue
        for x, y in candidates:
            on_line = (x0 == x1 == x and min(y0, y1) < y < max(y0, y1)) or (y0 == y1 == y and min(x0, x1) < x < max(x0, x1))
            if on_line:
                cuts.add((x, y))
    if not cuts:
        return
    ordered = sorted([(x0, y0), (x1, y1)] + list(cuts))
    pieces = [eco_def.Wire(layer, "segment", points=[a, b]) for a, b in zip(ordered, ordered[1:])]
    net.wires = net.wires[:index] + pieces + net.wires[index + 1:]


def splice(args):
    plan = json.load(open(os.path.join(args.out, "changed.json")))
    changed = plan["changed"]
    patched = eco_def.Def(os.path.join(args.out, "patched.def"))
    routed = eco_def.Def(os.path.join(args.out, "routed.def"))
    lines = ["# Changed nets after routing: wiring kept from revision B, wiring added, layers of the additions", ""]
    failed = False
    for name in changed:
        before = patched.nets[name]
        if name not in plan["routed"] and name not in plan["branches"]:
            lines.append(f"{plain(name):28s} cut only")
            continue
        after = routed.nets.get(plan["branches"].get(name, name))
        if after is None:
            raise SystemExit(f"eco2: {name} is missing from the routed layout")
        old_keys = {wire.key() for wire in before.wires}
        added = [wire for wire in after.wires if wire.key() not in old_keys]
        layers = set()
        for wire in added:
            layers |= wire.layers()
        if layers & HELD_LAYERS or not added:
            failed = True
        if name in plan["anchors"]:
            added = [wire for wire in added if not on_anchor(wire, plan["anchors"][name])]
            split_anchor(before, plan["anchors"][name], added)
        lines.append(f"{plain(name):28s} kept {len(old_keys):4d} added {len(added):3d}  {layer_list(layers)}")
        before.wires = before.wires + added
        before.raw = None
    open(os.path.join(args.out, "splice.rpt"), "w").write("\n".join(lines) + "\n")
    if failed:
        raise SystemExit("eco2: a routed net gained no wiring or reaches a held layer, see splice.rpt")
    order = open(os.path.join(args.out, "start_bterms.txt")).read().split()
    patched.write(os.path.join(args.out, "final.def"), pin_order=order)
    print(f"eco2: {len(changed)} nets spliced into final.def")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("edit")
    run.add_argument("--netlist", required=True)
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--pins", required=True)
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--settings", help="the settings file whose eco_spares_used must equal the pick")
    run.add_argument("--dry-run", action="store_true")
    join = commands.add_parser("splice")
    join.add_argument("--out", required=True)
    args = parser.parse_args()
    edit(args) if args.command == "edit" else splice(args)


if __name__ == "__main__":
    main()
