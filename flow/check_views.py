#!/usr/bin/env python3
"""Hold the block's hand-off views to each other."""

import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


# Netlist

def netlist_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)",
                                   " ".join(words))
        if not declaration:
            raise ViewError(f"{path}: cannot read the declaration '{' '.join(words)}'")
        direction, left, right, name = declaration.groups()
        name = name.lstrip("\\")
        declared.add(name)
        if left is None:
            bits = [name]
        else:
            step = 1 if int(right) >= int(left) else -1
            bits = [f"{name}[{bit}]" for bit in range(int(left), int(right) + step, step)]
        for bit in bits:
            if bit in ports:
                raise ViewError(f"{path}: port {bit} is declared twice")
            ports[bit] = direction
    missing = {name.lstrip("\\") for name in header if name} - declared
    if missing:
        raise ViewError(f"{path}: ports without a declaration: {', '.join(sorted(missing))}")
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


# LEF

def lef_abstract(path, top):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    inside = False
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            pin["layers"].add(words[1])
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["name"] in pins:
                raise ViewError(f"{path}:{number}: pin {pin['name']} appears twice")
            pins[pin["name"]] = pin
            pin = None
    if not inside:
        raise ViewError(f"{path}: no MACRO {top}")
    if size is None:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    return size, pins


# DEF

def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 2:
                    raise ViewError(f"{path}: cannot read the die '{line.strip()}'")
                (x0, y0), (x1, y1) = points
                return (x1 - x0) / units, (y1 - y0) / units
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise ViewError(f"{path}: no DIEAREA ahead of the components")


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: cannot read Liberty near '{text[position:position + 40]}'")
        position = match.end()
        token = match.group(0)
        if not token.isspace():
            tokens.append(token)
    return tokens


def liberty_library(path):
    tokens = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            raise ViewError(f"{path}: expected '{token}', found '{found}' (token {index})")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index] not in (";", "}"):
                value.append(tokens[index].strip('"'))
                index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attributes.setdefault(name, []).append(" ".join(value))
        elif index < len(tokens) and tokens[index] == "(":
            index += 1
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = Group(name, arguments)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            raise ViewError(f"{path}: cannot read the statement at '{name}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: a group is not closed")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library, found {len(libraries)}")
    return libraries[0]


def numbers(path, text):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{path}: cannot read the numbers '{text}'") from None


# Setup and hold tables are paired but not ordered. Each is a data delay less
# a clock latency, and both grow at SS, so either corner can give the larger
# check.
UNORDERED = ("setup", "hold", "recovery", "removal", "skew", "non_seq")

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_table(path, label, table, templates):
    template = table.arguments[0] if table.arguments else "scalar"
    if template == "scalar":
        axes = []
    elif template in templates:
        axes = list(templates[template])
    else:
        raise ViewError(f"{path}: {label} names the unknown template {template}")
    for axis in (1, 2):
        values = table.attributes.get(f"index_{axis}")
        if values:
            if axis > len(axes):
                raise ViewError(f"{path}: {label} has an index_{axis} beyond its template")
            axes[axis - 1] = numbers(path, ",".join(values[0]))
    rows = [numbers(path, row) for row in table.attributes.get("values", [[]])[0]]
    if len(axes) == 2:
        good = len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows)
    else:
        rows = [value for row in rows for value in row]
        good = len(rows) == (len(axes[0]) if axes else 1)
    if not good:
        raise ViewError(f"{path}: {label} does not fit its axes")
    return axes, rows


def liberty_cell(path, top):
    library = liberty_library(path)
    time_unit = library.attribute("time_unit")
    if time_unit is None:
        raise ViewError(f"{path}: no time_unit")
    templates = {}
    for template in library.groups("lu_table_template"):
        templates[template.arguments[0]] = [numbers(path, ",".join(template.attributes[f"index_{axis}"][0]))
                                            for axis in (1, 2, 3) if f"index_{axis}" in template.attributes]
    cells = [cell for cell in library.groups("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell {top}, found {len(cells)}")
    cell = cells[0]

    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.groups("pin"))
    ports = {}
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        direction = pin.attribute("direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        if name in ports:
            raise ViewError(f"{path}: pin {name} appears twice")
        ports[name] = direction
        for timing in pin.groups("timing"):
            # The model keeps its early delays in a second group of the same
            # arc, marked with an sdf_cond, so early and late are compared apart.
            arc = (name, timing.attribute("related_pin", ""), timing.attribute("timing_type", "combinational"),
                   "early" if "sdf_cond" in timing.attributes else "late")
            for table in timing.children:
                if table.kind not in TABLES:
                    continue
                label = f"pin {name}, {arc[2]} {arc[3]} {table.kind}"
                if (arc, table.kind) in arcs:
                    raise ViewError(f"{path}: {label} appears twice")
                arcs[(arc, table.kind)] = read_table(path, label, table, templates)
    if not arcs:
        raise ViewError(f"{path}: cell {top} has no timing arcs")
    supplies = {group.arguments[0] for group in cell.groups("pg_pin")}
    return time_unit, supplies, ports, arcs


def lookup(axes, rows, point):
    """Linear interpolation, and extrapolation past the last index, as a timer does."""
    if not axes:
        return rows[0][0] if isinstance(rows[0], list) else rows[0]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if len(axes) == 1:
        lower, upper, share = bracket(axes[0], point[0])
        return rows[lower] + share * (rows[upper] - rows[lower])
    row_lower, row_upper, row_share = bracket(axes[0], point[0])
    column_lower, column_upper, column_share = bracket(axes[1], point[1])

    def along(row):
        return rows[row][column_lower] + column_share * (rows[row][column_upper] - rows[row][column_lower])
    return along(row_lower) + row_share * (along(row_upper) - along(row_lower))


def points(axes):
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="garcinia_ntt")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    arguments = parser.parse_args()

    faults = []
    try:
        netlist = netlist_ports(arguments.netlist, arguments.top)
        size, lef_pins = lef_abstract(arguments.lef, arguments.top)
        die = def_die(arguments.def_file)
        slow_unit, slow_supplies, slow_ports, slow_arcs = liberty_cell(arguments.slow, arguments.top)
        fast_unit, fast_supplies, fast_ports, fast_arcs = liberty_cell(arguments.fast, arguments.top)
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"views: cannot check: {error}")
        return 2

    # Ports
    lef_signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for label, ports in (("LEF", lef_signals), ("SS Liberty", slow_ports), ("FF Liberty", fast_ports)):
        for name in sorted(set(netlist) - set(ports)):
            faults.append(f"{name}: in the netlist, not in the {label}")
        for name in sorted(set(ports) - set(netlist)):
            faults.append(f"{name}: in the {label}, not in the netlist")
        for name in sorted(set(ports) & set(netlist)):
            if ports[name] != netlist[name]:
                faults.append(f"{name}: {netlist[name]} in the netlist, {ports[name]} in the {label}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_supplies.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{name}: no {use} pin in the LEF")
        elif pin["layers"] != {"M9"}:
            faults.append(f"{name}: LEF pin on {', '.join(sorted(pin['layers'])) or 'no layer'}, not on M9 alone")
    for label, supplies in (("SS Liberty", slow_supplies), ("FF Liberty", fast_supplies)):
        if supplies != set(lef_supplies):
            faults.append(f"supplies: {', '.join(sorted(lef_supplies))} in the LEF, "
                          f"{', '.join(sorted(supplies))} in the {label}")

    # Size
    if any(abs(lef - def_) > 0.0005 for lef, def_ in zip(size, die)):
        faults.append(f"LEF SIZE {size[0]:g} BY {size[1]:g} differs from the die, {die[0]:g} by {die[1]:g} um")

    # Arcs
    if slow_unit != fast_unit:
        faults.append(f"time unit {slow_unit} at SS, {fast_unit} at FF")
    compared = 0
    for key in sorted(set(slow_arcs) | set(fast_arcs)):
        (pin, related, kind, side), table = key
        label = f"{pin} from {related or '-'} {kind} {side} {table}"
        if key not in fast_arcs or key not in slow_arcs:
            faults.append(f"{label}: only in the {'SS' if key in slow_arcs else 'FF'} Liberty")
            continue
        slow_axes, slow_rows = slow_arcs[key]
        fast_axes, fast_rows = fast_arcs[key]
        if len(slow_axes) != len(fast_axes):
            faults.append(f"{label}: tables of {len(slow_axes)} and {len(fast_axes)} axes")
            continue
        if kind.startswith(UNORDERED):
            continue
        for point in points(slow_axes):
            slow = lookup(slow_axes, slow_rows, point)
            fast = lookup(fast_axes, fast_rows, point)
            compared += 1
            if not slow > fast:
                faults.append(f"{label}: {slow:.2f} at SS, {fast:.2f} at FF at {point}")
                break

    print(f"views: {len(netlist)} ports, {len(slow_arcs)} tables at SS and {len(fast_arcs)} at FF, "
          f"{compared} points compared, die {die[0]:g} by {die[1]:g} um")
    for fault in faults[:50]:
        print(f"views: {fault}")
    if len(faults) > 50:
        print(f"views: and {len(faults) - 50} more")
    print("VIEWS FAIL" if faults else "VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
