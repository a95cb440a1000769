#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}        # to fF
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}                 # to ohm
SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64")
GROUPS = ("clock", "sram", "flop_d", "flop_si", "other")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total_cap):
        self.name = name
        self.total_cap = total_cap
        self.driver = None
        self.loads = []             # (node, pin, master)
        self.node_cap = defaultdict(float)
        self.resistors = []         # (node, node, ohm)

    @property
    def total_res(self):
        return sum(ohm for _, _, ohm in self.resistors)

    def elmore(self):
        # Coupling capacitance counts as grounded. Resistors that close a
        # loop are left out of the tree, which the extractors rarely make.
        if self.driver is None or not self.resistors:
            return {}
        edges = defaultdict(list)
        for first, second, ohm in self.resistors:
            edges[first].append((second, ohm))
            edges[second].append((first, ohm))
        parent = {self.driver: (None, 0.0)}
        order = [self.driver]
        for node in order:
            for other, ohm in edges[node]:
                if other not in parent:
                    parent[other] = (node, ohm)
                    order.append(other)
        downstream = {node: self.node_cap.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {self.driver: 0.0}
        for node in order[1:]:
            above, ohm = parent[node]
            delay[node] = delay[above] + ohm * downstream[node] * 1e-3   # ohm x fF in ps
        return {node: delay.get(node) for node, _, _ in self.loads}


# PARSER
# One extractor escapes the dots, brackets and slashes of a name and the
# other does not, so names are compared without escapes.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, masters):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    header = True

    def name_of(token, line_number):
        if token.startswith("*"):
            if token[1:] not in names:
                raise SpefError(f"{path}:{line_number}: {token} not in the name map")
            return names[token[1:]]
        return token

    def node_of(token, line_number):
        if ":" in token and not token.startswith('"'):
            head, tail = token.rsplit(":", 1)
            return f"{name_of(head, line_number)}:{tail}"
        return name_of(token, line_number)

    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            if header:
                if keyword == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                if keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "skip"
                elif keyword == "*D_NET":
                    header = False
                elif section == "map" and len(words) == 2 and keyword.startswith("*"):
                    names[keyword[1:]] = unescape(words[1])
                    continue
                elif section == "skip" and len(words) >= 2 and not (keyword.startswith("*") and keyword[1:2].isalpha()):
                    continue
                elif keyword.startswith("*") and keyword[1:2].isalpha():
                    continue
                else:
                    raise SpefError(f"{path}:{line_number}: cannot read {line.strip()[:60]!r}")
                if header:
                    continue

            if keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{line_number}: *D_NET inside {net.name}")
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}: no *C_UNIT or *R_UNIT before the nets")
                name = name_of(words[1], line_number)
                if name in nets:
                    raise SpefError(f"{path}:{line_number}: net {name} given twice")
                net = Net(name, float(words[2]) * cap_scale)
                nets[name] = net
                section = None
            elif net is None:
                raise SpefError(f"{path}:{line_number}: cannot read {line.strip()[:60]!r} outside a net")
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                node = node_of(words[1], line_number)
                direction = words[2]
                master = None
                if "*D" in words:
                    master = words[words.index("*D") + 1]
                if keyword == "*I":
                    instance, pin = node.rsplit(":", 1)
                    master = master or masters.get(instance)
                else:
                    pin = None
                    direction = {"I": "O", "O": "I"}.get(direction, direction)   # a port drives inward
                if direction == "O":
                    net.driver = node
                else:
                    net.loads.append((node, pin, master))
            elif section == "*CAP" and len(words) in (3, 4):
                value = float(words[-1]) * cap_scale
                for token in words[1:-1]:
                    net.node_cap[node_of(token, line_number)] += value
            elif section == "*RES" and len(words) == 4:
                net.resistors.append((node_of(words[1], line_number), node_of(words[2], line_number),
                                      float(words[3]) * res_scale))
            else:
                raise SpefError(f"{path}:{line_number}: cannot read {line.strip()[:60]!r}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if header:
        raise SpefError(f"{path}: no nets")
    return nets


def read_def_masters(path):
    masters = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
    return masters


# CLASSES
def is_flop(master):
    return master is not None and (master.startswith("SDF") or master.startswith("DFF"))


def load_kind(pin, master):
    if master is None:
        return "other"
    if master.startswith(SRAM_MASTERS):
        return "clock" if pin.lower() == "clk" else "sram"
    if pin == "CLK":
        return "clock"
    if is_flop(master):
        return {"D": "flop_d", "SI": "flop_si"}.get(pin, "other")
    return "other"


def net_group(net):
    kinds = {load_kind(pin, master) for _, pin, master in net.loads if pin is not None}
    for group in GROUPS:
        if group in kinds:
            return group
    return "other"


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net.")
    parser.add_argument("reference", help="the SPEF taken as reference (the sign-off's)")
    parser.add_argument("candidate", help="the SPEF compared with it (the flow's)")
    parser.add_argument("--def", dest="def_file", help="DEF for instance masters that *CONN leaves out")
    parser.add_argument("--worst", type=int, default=5, help="worst nets listed per group")
    parser.add_argument("--allow-loadless", action="store_true",
                        help="let a net without loads or resistors (an unused input port) be in one file alone")
    parser.add_argument("--table", help="write one line per net to this file")
    arguments = parser.parse_args()

    masters = read_def_masters(arguments.def_file) if arguments.def_file else {}
    try:
        reference = read_spef(arguments.reference, masters)
        candidate = read_spef(arguments.candidate, masters)
    except (SpefError, ValueError, KeyError, IndexError) as error:
        print(f"compare_spef: {error}", file=sys.stderr)
        return 2

    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    loadless = []
    if arguments.allow_loadless:
        for nets, missing in ((reference, only_reference), (candidate, only_candidate)):
            for name in [name for name in missing if not nets[name].loads and not nets[name].resistors]:
                missing.remove(name)
                loadless.append(name)
                del nets[name]
    if only_reference or only_candidate:
        for label, missing in (("reference", only_reference), ("candidate", only_candidate)):
            if missing:
                print(f"compare_spef: {len(missing)} nets in the {label} alone: {' '.join(missing[:10])}",
                      file=sys.stderr)
        return 1

    rows = defaultdict(list)
    for name in sorted(reference):
        first, second = reference[name], candidate[name]
        first_delay, second_delay = first.elmore(), second.elmore()
        delays = [second_delay[node] - first_delay[node] for node in first_delay
                  if first_delay[node] is not None and second_delay.get(node) is not None]
        rows[net_group(first)].append({
            "net": name,
            "cap": second.total_cap - first.total_cap,
            "res": second.total_res - first.total_res,
            "resistors": len(second.resistors) - len(first.resistors),
            "count": (len(first.resistors), len(second.resistors)),
            "delay": max(delays, key=abs) if delays else 0.0,
            "cap_reference": first.total_cap,
        })

    print(f"reference {arguments.reference}")
    print(f"candidate {arguments.candidate}")
    print(f"{len(reference)} nets in both; differences are candidate minus reference")
    if loadless:
        print(f"{len(loadless)} nets without loads or wires in one file alone: {' '.join(loadless)}")
    print("(C in fF, R in ohm, Elmore delay to the load in ps, largest change over the loads)")
    print()
    print(f"{'group':<9} {'nets':>6} {'dC med':>8} {'dC max':>8} {'dR med':>8} {'dR max':>9} "
          f"{'dRes med':>8} {'same n':>7} {'dT med':>7} {'dT max':>7}")
    for group in GROUPS:
        items = rows.get(group, [])
        if not items:
            continue

        def median(key):
            return statistics.median(item[key] for item in items)

        def extreme(key):
            return max((item[key] for item in items), key=abs)

        same = sum(1 for item in items if item["resistors"] == 0)
        print(f"{group:<9} {len(items):>6} {median('cap'):>8.3f} {extreme('cap'):>8.3f} "
              f"{median('res'):>8.1f} {extreme('res'):>9.1f} {median('resistors'):>8.1f} "
              f"{same:>7} {median('delay'):>7.3f} {extreme('delay'):>7.3f}")

    for group in GROUPS:
        items = rows.get(group, [])
        if not items:
            continue
        print()
        print(f"WORST NETS, {group} (by |dR|, then by |dC|)")
        for key in ("res", "cap"):
            for item in sorted(items, key=lambda item: -abs(item[key]))[:arguments.worst]:
                print(f"  {item['net']:<60} dC {item['cap']:8.3f} dR {item['res']:8.1f} "
                      f"resistors {item['count'][0]}/{item['count'][1]} dT {item['delay']:7.3f}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("net\tgroup\tcap_reference_ff\tdcap_ff\tdres_ohm\tdresistors\tddelay_ps\n")
            for group, items in rows.items():
                for item in items:
                    table.write(f"{item['net']}\t{group}\t{item['cap_reference']:.4f}\t{item['cap']:.4f}\t"
                                f"{item['res']:.2f}\t{item['resistors']}\t{item['delay']:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
