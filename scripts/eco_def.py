"""DEF text functions for a metal-only change: net entries, their wiring and
their connections, and the special-net form that holds a net's wiring in a
scratch routing session.

The router writes every wire of a regular net as a separate two-point
segment, a via on a point, or a patch (RECT) relative to a point, each after
ROUTED or NEW. Those are the only forms read here; anything else stops the
script.
"""

import re

# Default widths of the routing layers in database units, from the technology
# LEF. The clock tree's rule widens spacing only.
LAYER_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


class Wire:
    """One wiring element: a segment, a via or a patch on a layer."""

    def __init__(self, layer, kind, points=None, via=None, rect=None, taper=False):
        self.layer = layer
        self.kind = kind          # segment, via or rect
        self.points = points      # [(x, y), (x, y)] or [(x, y)]
        self.via = via
        self.rect = rect          # absolute (x0, y0, x1, y1)
        self.taper = taper

    def key(self):
        if self.kind == "segment":
            a, b = sorted(self.points)
            return (self.layer, "segment", a, b)
        if self.kind == "via":
            return (self.layer, "via", self.points[0], self.via)
        return (self.layer, "rect", self.rect)

    def layers(self):
        """The metal and cut layers that this element draws on."""
        if self.kind != "via":
            return {self.layer}
        match = re.match(r"VIA(\d)(\d)$", self.via)
        if not match:
            raise ValueError(f"unknown via {self.via}")
        low, high = match.groups()
        return {f"M{low}", f"V{low}", f"M{high}"}

    def regular_text(self):
        taper = " TAPER" if self.taper else ""
        if self.kind == "segment":
            (x0, y0), (x1, y1) = self.points
            return f"{self.layer}{taper} ( {x0} {y0} ) ( {x1} {y1} )"
        if self.kind == "via":
            x, y = self.points[0]
            return f"{self.layer}{taper} ( {x} {y} ) {self.via}"
        x, y = self.points[0]
        x0, y0, x1, y1 = self.rect
        return f"{self.layer}{taper} ( {x} {y} ) RECT ( {x0 - x} {y0 - y} {x1 - x} {y1 - y} )"

    def special_text(self):
        """The element as special wiring: segments with their end extensions
        drawn out, and patches as short segments."""
        if self.kind == "via":
            x, y = self.points[0]
            return f"{self.layer} 0 ( {x} {y} ) {self.via}"
        x0, y0, x1, y1 = self.box()
        # A special wire's width must be even, so an odd patch grows by one unit.
        x1 += (x1 - x0) % 2
        y1 += (y1 - y0) % 2
        if x1 - x0 >= y1 - y0:
            width = y1 - y0
            y = (y0 + y1) // 2
            return f"{self.layer} {width} ( {x0} {y} ) ( {x1} {y} )"
        width = x1 - x0
        x = (x0 + x1) // 2
        return f"{self.layer} {width} ( {x} {y0} ) ( {x} {y1} )"

    def box(self):
        """The drawn rectangle of a segment or patch."""
        if self.kind == "rect":
            return self.rect
        half = LAYER_WIDTH[self.layer] // 2
        (x0, y0), (x1, y1) = self.points
        return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


class Net:
    def __init__(self, name, connections, head_options, wires):
        self.name = name
        self.connections = connections    # [(instance or PIN, pin)]
        self.head_options = head_options  # text after the connections, before the wiring
        self.wires = wires
        self.raw = None           # the entry as read, written back while unchanged

    def layers(self):
        found = set()
        for wire in self.wires:
            found |= wire.layers()
        return found

    def text(self):
        if self.raw is not None:
            return self.raw
        lines = [f"    - {self.name}"]
        row = ""
        for instance, pin in self.connections:
            item = f" ( {instance} {pin} )"
            if len(row) + len(item) > 110:
                lines[-1] += row
                lines.append("     ")
                row = ""
            row += item
        lines[-1] += row
        if self.head_options:
            lines[-1] += " " + self.head_options
        for index, wire in enumerate(self.wires):
            lead = "+ ROUTED" if index == 0 else "NEW"
            lines.append(f"      {lead} {wire.regular_text()}")
        lines[-1] += " ;"
        return "\n".join(lines)

    def special_text(self):
        lines = [f"    - {self.name}"]
        for instance, pin in self.connections:
            lines[-1] += f" ( {instance} {pin} )"
        use = re.search(r"\+ USE (\w+)", self.head_options)
        lines[-1] += f" + USE {use.group(1) if use else 'SIGNAL'}"
        for index, wire in enumerate(self.wires):
            lead = "+ ROUTED" if index == 0 else "NEW"
            lines.append(f"      {lead} {wire.special_text()}")
        lines[-1] += " ;"
        return "\n".join(lines)


def parse_wiring(text, net_name):
    wires = []
    for element in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = element.strip()
        match = re.match(r"(\w+)(\s+TAPER)?\s+(.*)$", tokens, re.S)
        if not match:
            raise ValueError(f"{net_name}: cannot read wiring '{tokens}'")
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3).strip()
        points = []
        previous = None
        for point in re.finditer(POINT, rest):
            x, y, extension = point.groups()
            if extension is not None:
                raise ValueError(f"{net_name}: wire extension values are not read")
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        tail = re.sub(POINT, "", rest).strip()
        if len(points) == 2 and not tail:
            wires.append(Wire(layer, "segment", points=points, taper=taper))
        elif len(points) == 1 and re.fullmatch(r"VIA\d\d", tail):
            wires.append(Wire(layer, "via", points=points, via=tail, taper=taper))
        elif len(points) == 1 and tail.startswith("RECT"):
            offsets = [int(v) for v in re.findall(r"-?\d+", tail)]
            x, y = points[0]
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            wires.append(Wire(layer, "rect", points=points, rect=rect, taper=taper))
        else:
            raise ValueError(f"{net_name}: cannot read wiring '{tokens}'")
    return wires


def parse_net(block):
    """One entry of the NETS section, without its leading '- ' and final ';'."""
    head, _, wiring = block.partition("+ ROUTED")
    name = head.split(None, 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    options = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head.split(None, 1)[1] if len(head.split(None, 1)) > 1 else "")
    options = " ".join(options.split())
    wires = parse_wiring("+ ROUTED" + wiring, name) if wiring else []
    return Net(name, connections, options, wires)


class Def:
    """A DEF file split around its NETS section."""

    def __init__(self, path):
        text = open(path).read()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = re.search(r"^END NETS\n", text, re.M)
        self.before = text[:start.start()]
        self.after = text[end.end():]
        self.nets = {}
        self.order = []
        body = text[start.end():end.start()]
        for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            block = block.rstrip()
            if not block.endswith(";"):
                raise ValueError(f"unterminated net entry: {block[:80]}")
            net = parse_net(block[:-1])
            net.raw = "    - " + block
            self.nets[net.name] = net
            self.order.append(net.name)

    def write(self, path, held=(), pins=(), pin_order=None):
        """Writes the DEF. Nets named in held go to SPECIALNETS as fixed
        special wiring of their own, so that a router leaves them alone.
        pins adds block pins, each (name, net, layer, box). pin_order lists
        the block pins in the order that the PINS section takes."""
        held = set(held)
        before = self.before
        if pin_order:
            match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", before, re.M | re.S)
            entries = {}
            for entry in re.split(r"^(?=    - )", match.group(2), flags=re.M):
                if entry.strip():
                    entries[entry.split(None, 2)[1]] = entry
            if sorted(entries) != sorted(pin_order):
                raise ValueError("pin_order does not name the PINS section's pins")
            before = (before[:match.start()] + match.group(0).split("\n", 1)[0] + "\n"
                      + "".join(entries[name] for name in pin_order) + "END PINS\n" + before[match.end():])
        if pins:
            match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", before, re.M | re.S)
            count = int(match.group(1)) + len(pins)
            extra = "".join(f"    - {name} + NET {net} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                            f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                            f"        + FIXED ( 0 0 ) N ;\n" for name, net, layer, box in pins)
            before = (before[:match.start()] + f"PINS {count} ;\n" + match.group(2) + extra
                      + "END PINS\n" + before[match.end():])
        if held:
            match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.M | re.S)
            count = int(match.group(1)) + len(held)
            special = "".join(self.nets[name].special_text() + "\n" for name in self.order if name in held)
            before = (before[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + special
                      + "END SPECIALNETS\n" + before[match.end():])
        regular = [name for name in self.order if name not in held]
        with open(path, "w") as out:
            out.write(before)
            out.write(f"NETS {len(regular)} ;\n")
            for name in regular:
                out.write(self.nets[name].text() + "\n")
            out.write("END NETS\n")
            out.write(self.after)
