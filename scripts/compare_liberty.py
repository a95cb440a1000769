#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# PARSER
def tokenize(text, path):
    # Comments become blank lines and continuations spaces, so the line
    # numbers in an error still point into the file.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    if "/*" in text:
        raise LibertyError(f"{path}: comment not closed")
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise LibertyError(f"{path}:{line}: cannot read {gap.strip()[:40]!r}")
        line += gap.count("\n")
        tokens.append((match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"{path}:{line}: cannot read {text[position:].strip()[:40]!r}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 1
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail(f"file ends where {expected or 'more'} was expected")
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token in "{}();:," or token.startswith('"'):
            self.fail(f"expected a name, found {token!r}")
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            values.append(unquote(self.take()))
        self.take(")")
        return values

    def statement(self, parent):
        line = self.tokens[self.index][1]
        keyword = self.name()
        if self.peek() == ":":
            self.take()
            words = []
            while self.peek() != ";":
                if self.peek() in ("{", "}", None):
                    self.fail(f"attribute {keyword} is not closed by ';'")
                words.append(unquote(self.take()))
            self.take(";")
            parent.attributes[keyword] = " ".join(words)
            return
        values = self.arguments()
        if self.peek() == "{":
            self.take()
            group = Group(keyword, values, line)
            while self.peek() != "}":
                if self.peek() is None:
                    self.fail(f"group {keyword} from line {line} is not closed")
                self.statement(group)
            self.take("}")
            parent.groups.append(group)
        else:
            if self.peek() == ";":
                self.take()
            parent.complex[keyword].append(values)

    def library(self):
        root = Group("file", [], 1)
        while self.peek() is not None:
            self.statement(root)
        libraries = root.children("library")
        if len(libraries) != 1 or len(root.groups) != 1:
            raise LibertyError(f"{self.path}: expected exactly one library group")
        return libraries[0]


def read_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}")
    return Parser(tokenize(text, path), path).library()


# TIMING ARCS
def numbers(rows, where):
    table = []
    for row in rows:
        try:
            table.append([float(value) for value in row.replace(" ", "").split(",") if value != ""])
        except ValueError:
            raise LibertyError(f"{where}: a table value is not a number")
    return table


class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        unit = library.attributes.get("time_unit", "").replace(" ", "")
        if unit not in TIME_UNITS:
            raise LibertyError(f"{path}: time_unit {unit or 'missing'} not known")
        self.scale = TIME_UNITS[unit]
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = self.indices(template, {})
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0].args[0]
        self.pins = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group)
            elif group.kind in ("bus", "bundle"):
                for pin in group.children("pin"):
                    self.add_pin(pin)

    def indices(self, group, base):
        result = dict(base)
        variables = tuple(group.attributes.get(f"variable_{number}") for number in (1, 2, 3))
        if any(variables):
            result["variables"] = variables
        if "index_3" in group.complex or variables[2]:
            raise LibertyError(f"{self.path}:{group.line}: three-dimensional tables are not compared")
        for key in ("index_1", "index_2"):
            if key in group.complex:
                result[key] = numbers(group.complex[key][0], f"{self.path}:{group.line}")[0]
        return result

    def add_pin(self, group):
        for name in group.args:
            if name in self.pins:
                raise LibertyError(f"{self.path}:{group.line}: pin {name} given twice")
            self.pins[name] = group.attributes.get("direction", "")
            for timing in group.children("timing"):
                self.add_arc(name, timing)

    def add_arc(self, pin, timing):
        kind = timing.attributes.get("timing_type", "combinational")
        # This writer puts the early times in the twin group with an sdf_cond.
        if "sdf_cond" in timing.attributes:
            kind += " early"
        key = (pin, timing.attributes.get("related_pin", ""), kind, timing.attributes.get("when", ""))
        if key in self.arcs:
            raise LibertyError(f"{self.path}:{timing.line}: arc {describe(key)} given twice")
        tables = {}
        for table in timing.groups:
            if "values" not in table.complex:
                continue
            template = table.args[0] if table.args else "scalar"
            if template != "scalar" and template not in self.templates:
                raise LibertyError(f"{self.path}:{table.line}: template {template} not defined")
            axes = self.indices(table, self.templates.get(template, {}))
            values = numbers(table.complex["values"][0], f"{self.path}:{table.line}")
            tables[table.kind] = (axes, [[value * self.scale for value in row] for row in values])
        if not tables:
            raise LibertyError(f"{self.path}:{timing.line}: arc {describe(key)} has no table")
        self.arcs[key] = tables


def describe(key):
    pin, related, kind, when = key
    text = f"{pin} from {related} {kind}" if related else f"{pin} {kind}"
    return f"{text} when {when}" if when else text


def compact(pins):
    buses = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[pin] = []
    words = []
    for name in sorted(buses):
        bits = sorted(buses[name])
        if not bits:
            words.append(name)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            words.append(f"{name}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{name}[{bits[0]}]")
        else:
            words.append(f"{name}[{len(bits)} bits]")
    return ", ".join(words)


# COMPARISON
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    weight = (point - low) / (high - low)
    return values[segment] + weight * (values[segment + 1] - values[segment])


def lookup(axes, values, row_point, column_point):
    rows, columns = axes.get("index_1", [0.0]), axes.get("index_2", [0.0])
    if len(values) == 1 and "index_2" not in axes:
        return interpolate(rows, values[0], row_point)
    column = [interpolate(columns, row, column_point) for row in values]
    return interpolate(rows, column, row_point)


def check_shape(key, name, axes, values):
    rows = len(axes.get("index_1", [0.0]))
    columns = len(axes.get("index_2", [0.0]))
    if "index_2" not in axes:
        rows, columns = 1, rows
    if len(values) != rows or any(len(row) != columns for row in values):
        raise LibertyError(f"arc {describe(key)}: {name} values do not fit its indices")


def compare_arc(key, old_tables, new_tables):
    if set(old_tables) != set(new_tables):
        raise LibertyError(f"arc {describe(key)}: tables {sorted(old_tables)} against {sorted(new_tables)}")
    largest = (0.0, "", 0.0)
    for name in sorted(old_tables):
        old_axes, old_values = old_tables[name]
        new_axes, new_values = new_tables[name]
        if old_axes.get("variables") != new_axes.get("variables"):
            raise LibertyError(f"arc {describe(key)}: {name} tables have different variables")
        check_shape(key, name, old_axes, old_values)
        check_shape(key, name, new_axes, new_values)

        # The writer picks its own load breakpoints for each model, so both
        # tables are read at the breakpoints of either, as a timer would.
        rows = sorted(set(old_axes.get("index_1", [0.0])) | set(new_axes.get("index_1", [0.0])))
        columns = sorted(set(old_axes.get("index_2", [0.0])) | set(new_axes.get("index_2", [0.0])))
        for row in rows:
            for column in columns:
                before = lookup(old_axes, old_values, row, column)
                after = lookup(new_axes, new_values, row, column)
                if abs(after - before) > abs(largest[0]):
                    point = f"{row:g}" if "index_2" not in old_axes else f"{row:g}, {column:g}"
                    largest = (after - before, f"{name} at ({point})", before)
    return largest


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two Liberty models of one block.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=1.0,
                        help="a pin counts as affected from this change on, in ps (default 1.0)")
    parser.add_argument("--arcs", action="store_true", help="list every arc that moved by the threshold or more")
    options = parser.parse_args()

    try:
        old, new = Model(options.old), Model(options.new)
        if old.cell != new.cell:
            raise LibertyError(f"cells differ: {old.cell} and {new.cell}")
        if old.pins != new.pins:
            lines = [f"pins differ between {old.path} and {new.path}"]
            for name in sorted(set(old.pins) - set(new.pins)):
                lines.append(f"  only in the first: {name}")
            for name in sorted(set(new.pins) - set(old.pins)):
                lines.append(f"  only in the second: {name}")
            for name in sorted(set(old.pins) & set(new.pins)):
                if old.pins[name] != new.pins[name]:
                    lines.append(f"  {name}: {old.pins[name]} against {new.pins[name]}")
            raise LibertyError("\n".join(lines))
        if set(old.arcs) != set(new.arcs):
            lines = [f"timing arcs differ between {old.path} and {new.path}"]
            for key in sorted(set(old.arcs) ^ set(new.arcs)):
                lines.append(f"  only in the {'first' if key in old.arcs else 'second'}: {describe(key)}")
            raise LibertyError("\n".join(lines))
        results = {key: compare_arc(key, old.arcs[key], new.arcs[key]) for key in old.arcs}
    except LibertyError as error:
        print(f"compare_liberty: FAIL {error}", file=sys.stderr)
        return 1

    print(f"old  {old.path}")
    print(f"new  {new.path}")
    print(f"cell {old.cell}: {len(old.pins)} pins in both, {len(results)} timing arcs paired")
    print()

    # One line per arc group, the timing type with the early twin kept apart
    groups = defaultdict(list)
    for key, result in results.items():
        groups[key[2]].append((key, result))
    print(f"{'arc group':26} {'arcs':>5} {'moved':>6} {'largest (ps)':>13} {'from (ps)':>10}  where")
    for kind in sorted(groups):
        members = groups[kind]
        key, (change, table, before) = max(members, key=lambda item: abs(item[1][0]))
        moved = sum(1 for _, (delta, _, _) in members if abs(delta) >= options.threshold)
        where = f"{describe(key)}, {table}" if table else "no change"
        print(f"{kind:26} {len(members):5} {moved:6} {change:+13.2f} {before:10.2f}  {where}")
    print()

    key, (change, table, before) = max(results.items(), key=lambda item: abs(item[1][0]))
    if table:
        print(f"largest change {change:+.2f} ps ({before:.2f} to {before + change:.2f}) at {describe(key)}, {table}")
    else:
        print("largest change 0.00 ps")
    unchanged = sum(1 for delta, _, _ in results.values() if abs(delta) < 0.005)
    print(f"arcs unchanged {unchanged} of {len(results)}")
    moved = sum(1 for delta, _, _ in results.values() if abs(delta) >= options.threshold)
    print(f"arcs moved by {options.threshold:g} ps or more {moved} of {len(results)}")
    affected = sorted({key[0] for key, (delta, _, _) in results.items() if abs(delta) >= options.threshold})
    print(f"pins with an arc moved by {options.threshold:g} ps or more: {len(affected)} of {len(old.pins)}")
    if affected:
        print(f"  {compact(affected)}")

    if options.arcs:
        print()
        for key, (change, table, before) in sorted(results.items(), key=lambda item: -abs(item[1][0])):
            if abs(change) >= options.threshold:
                print(f"{change:+9.2f}  {describe(key)}, {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
