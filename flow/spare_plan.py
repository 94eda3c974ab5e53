#!/usr/bin/env python3
"""Spare cell plan of release 1.2: the mix, the free sites, the distances and the places.

Reads the routed netlist and DEF of the start layout and the plan
(eco/spares/plan.json), and prints:

- the functions that the control logic is made of: every cell in the fan-in
  of the listed registers' data pins and of the enables of their clock gates,
  up to a register, a memory or a port, counted by function and flavour;
- the setup slack of the listed registers at SS, when a slack list is given;
- the distance that the wire budget allows each kind of group, from the
  slowest driver of each leg in the Liberty views at SS and the wire model;
- a map of the free runs of sites (fill or empty) around the listed
  registers;
- the groups: a gate group at each point of a grid of the gate pitch, and a
  flop group at each point of a grid of the flop pitch, wherever a listed
  register lies within that kind's distance of the point; further groups
  for any listed register that the grid leaves beyond a distance; and a
  thin grid of both kinds over the rest of the standard-cell area;
- where the plan has a "beyond" rule: each listed register that no free,
  reachable place within a kind's distance can serve even before any spare
  is placed, the group placed at it anyway, its distance, the wire's delay
  by the plan's model and the register's own setup slack.

Each cell of a group takes the free run nearest to the group's point that
fits it, and is placed at the site of that run nearest to the point, in
the row's orientation; nothing else moves. It fails if a listed register
has no spare of some function within the distance once all is placed (or,
under the "beyond" rule, within the distance of the group placed at it,
whose wire must cost at most the rule's share of the register's setup
slack), if the derived distance is shorter than the plan's, or if a line
can't be read.

Writes the spares as a Tcl list for flow/eco_spares.tcl and the spare map.
"""

import argparse
import bisect
import collections
import glob
import gzip
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from netlist import Netlist  # noqa: E402
import scan_chains  # noqa: E402

SITE_UM = 0.054
ROW_DBU = 270
TRACK_OFFSETS = (45, 81, 117, 153, 189, 225)
FREE_TRACKS = 2
PIN_MARGIN = 50
ROW_UM = 0.27
SEQUENTIAL = ("SDFH", "DFF", "ICG", "fakeram", "TIE")
FUNCTION = re.compile(r"^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$")


class PlanError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        name, x, y, orient, count, step = match.groups()
        if int(step) != round(SITE_UM * units):
            raise PlanError(f"{path}: row {name} has a step of {step}")
        rows.append((int(x), int(y), orient, int(count)))
    if not rows:
        raise PlanError(f"{path}: no rows")
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    statements = [s.strip() for s in re.split(r";\s*\n", body.group(2)) if s.strip()]
    if len(statements) != int(body.group(1)):
        raise PlanError(f"{path}: {len(statements)} components read, {body.group(1)} stated")
    components = {}
    for statement in statements:
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+).*",
                             statement, re.S)
        if not match:
            raise PlanError(f"{path}: unparsed component: {statement[:120]}")
        components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, rows, components, text


def track_blockage(text):
    """Signal wiring on M2 by track: for each track's y, the x spans that
    wires (with half their width, 9 nm) and via landings (20 nm round the
    point) take up."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise PlanError("no NETS section")
    blocked = collections.defaultdict(list)
    layer = None
    for line in text[start:end].split("\n"):
        match = re.search(r"(?:ROUTED|NEW) (M\d+)\b(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        x = y = None
        for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            if not (re.fullmatch(r"-?\d+|\*", a) and re.fullmatch(r"-?\d+|\*", b)):
                raise PlanError(f"unparsed wire point in: {line.strip()[:100]}")
            x = x if a == "*" else int(a)
            y = y if b == "*" else int(b)
            points.append((x, y))
        if not points:
            raise PlanError(f"unparsed wire: {line.strip()[:100]}")
        via = re.search(r"\)\s+(VIA\d\d)\w*", rest)
        if layer == "M2" and len(points) >= 2:
            (x0, y0), (x1, y1) = points[:2]
            if y0 == y1:
                blocked[y0].append((min(x0, x1) - 9, max(x0, x1) + 9))
            else:
                for track_y in range(min(y0, y1), max(y0, y1) + 1):
                    if track_y % ROW_DBU in TRACK_OFFSETS:
                        blocked[track_y].append((x0 - 9, x0 + 9))
        elif via and via.group(1) in ("VIA12", "VIA23"):
            x0, y0 = points[-1]
            blocked[y0].append((x0 - 20, x0 + 20))
    return blocked


def pin_spans(paths, masters):
    """Signal pins' boxes on M1 in each master, and every shape on M2 (pins
    and obstructions), in database units of 1 nm."""
    pins = {}
    metal2 = collections.defaultdict(list)
    for path in paths:
        name = pin = layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1] if words[1] in masters else None
                layer = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer == "M2" and words[:1] == ["RECT"]:
                metal2[name].append([round(float(v) * 1000) for v in words[1:5]])
            if name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                pins.setdefault(name, {})[pin] = [words[1], None]
            elif name and pin and words[:1] == ["RECT"] and pin in pins.get(name, {}):
                box = [round(float(v) * 1000) for v in words[1:5]]
                old = pins[name][pin][1]
                pins[name][pin][1] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                               max(old[2], box[2]), max(old[3], box[3])]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
    for master in masters:
        if master not in pins:
            raise PlanError(f"no pins of {master} in the LEFs")
    return pins, metal2


def slope_ps_per_ff(lib_dir, cell):
    """The slowest output arc's delay per fF of load at SS: the largest of
    cell_rise and cell_fall between the second and fifth load of the table,
    at its third input slew."""
    flavor = FUNCTION.match(cell).group(3)
    vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavor]
    for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))):
        text = open_text(path).read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        worst = None
        for match in re.finditer(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                                 r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", body):
            loads = [float(v) for v in match.group(2).split(",")]
            table = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            value = (table[2][4] - table[2][1]) / (loads[4] - loads[1])
            worst = value if worst is None else max(worst, value)
        if worst is None:
            raise PlanError(f"{path}: no delay table for {cell}")
        return worst
    raise PlanError(f"no SS Liberty view of {cell} in {lib_dir}")


def distance_for(budget, slopes, wire, legs):
    """Longest wire L (um) whose delay fits the budget: each leg adds its
    driver's slope times the wire's capacitance, and Elmore's 0.5 r c L^2."""
    r = wire["resistance_kohm_per_um"]
    c = wire["capacitance_ff_per_um"]
    a = legs * 0.5 * r * c
    b = sum(slopes) * c
    return (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--slack", help="list of 'register slack_ps' at SS, from flow/spare_slack.tcl")
    parser.add_argument("--tcl", required=True, help="spares for the stage, as a Tcl list")
    parser.add_argument("--map", required=True, help="spare map, CSV")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except PlanError as error:
        sys.exit(f"spare plan: {error}")


def run(arguments):
    plan = json.load(open(arguments.plan))
    prefix = plan["prefix"]
    netlist = Netlist(arguments.netlist)
    units, rows, components, def_text = read_def(arguments.def_path)
    sizes = lef_sizes(arguments.lef)
    site = round(SITE_UM * units)
    row_height = round(ROW_UM * units)

    pattern = re.compile(plan["registers"]["pattern"])
    exclude = re.compile(plan["registers"]["exclude"])
    master = re.compile(plan["registers"]["master"])
    listed = sorted(name for name, inst in netlist.instances.items()
                    if pattern.search(name) and not exclude.search(name) and master.search(inst.cell))
    if not listed:
        raise PlanError("no listed register in the netlist")
    if any(name.startswith(prefix) for name in netlist.instances):
        raise PlanError(f"the start already has cells named {prefix}*")

    # 1. Functions of the control logic
    stack = []
    for name in listed:
        inst = netlist.instances[name]
        stack.append(inst.pins["D"])
        driver = netlist.driver.get(inst.pins["CLK"])
        while driver and driver[0].cell.startswith(("BUF", "INV", "CKINV")):
            driver = netlist.driver.get(driver[0].pins["A"])
        if driver and driver[0].cell.startswith("ICG"):
            stack.append(driver[0].pins["ENA"])
    cone = set()
    functions = collections.Counter()
    flavors = collections.Counter()
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net) if isinstance(net, str) else None
        if not driver:
            continue
        inst = driver[0]
        if inst.name in cone or inst.cell.startswith(SEQUENTIAL):
            continue
        match = FUNCTION.match(inst.cell)
        if not match:
            raise PlanError(f"unknown master {inst.cell}")
        cone.add(inst.name)
        functions[match.group(1)] += 1
        flavors[match.group(3)] += 1
        for pin, value in inst.pins.items():
            if pin not in ("Y", "QN", "Q", "CON", "SN"):
                stack.append(value)
    register_masters = collections.Counter(netlist.instances[name].cell for name in listed)
    print(f"listed registers: {len(listed)} ({', '.join(f'{m} {n}' for m, n in register_masters.most_common())})")
    print(f"cells in their fan-in (data pins and clock gate enables): {len(cone)}")
    print("  by function: " + ", ".join(f"{f} {n}" for f, n in functions.most_common()))
    print("  by flavour: " + ", ".join(f"{f} {n}" for f, n in flavors.most_common()))

    # 2. Slack of the listed registers
    slack_of = {}
    if arguments.slack:
        slacks = []
        for line in open(arguments.slack):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise PlanError(f"{arguments.slack}: unparsed line: {line.strip()}")
            if words[0] in listed:
                slacks.append(float(words[1]))
                slack_of[words[0]] = float(words[1])
        if len(slacks) != len(listed):
            raise PlanError(f"{arguments.slack}: {len(slacks)} slacks for {len(listed)} listed registers")
        slacks.sort()
        share = sum(s >= plan["budget_ps"] for s in slacks) / len(slacks)
        print(f"setup slack of the listed registers at SS (ps): least {slacks[0]:.1f}, "
              f"5th percentile {slacks[len(slacks) // 20]:.1f}, median {slacks[len(slacks) // 2]:.1f}; "
              f"{100 * share:.1f}% have the budget of {plan['budget_ps']} ps or more")

    # 3. Distances from the wire budget
    source = collections.Counter(netlist.instances[n].cell for n in cone).most_common(1)[0][0]
    slope_source = slope_ps_per_ff(arguments.lib_dir, source)
    distances = {}
    models = {}
    for kind, group in plan["groups"].items():
        cells = [m for _, m in group["cells"]]
        if kind == "flops":
            # Two paths of their own: into D from the logic, and out of the
            # inverter after QN into the logic; the flop's QN drives only its
            # inverter in the group.
            slopes = [max(slope_source, *(slope_ps_per_ff(arguments.lib_dir, m) for m in cells if "SDFH" not in m))]
            legs = 1
        else:
            # One path through the spare: the wire into it and the wire out
            slopes = [slope_source, max(slope_ps_per_ff(arguments.lib_dir, m) for m in cells)]
            legs = 2
        derived = distance_for(plan["budget_ps"], slopes, plan["wire"], legs)
        models[kind] = (slopes, legs)
        print(f"{kind}: budget {plan['budget_ps']} ps over {legs} leg(s), driver slopes "
              f"{', '.join(f'{s:.2f}' for s in slopes)} ps/fF (source {source}), "
              f"distance {derived:.1f} um; plan {group['distance_um']} um")
        if group["distance_um"] > derived:
            raise PlanError(f"{kind}: the plan's distance {group['distance_um']} um is longer than the "
                            f"{derived:.1f} um that the budget allows")
        distances[kind] = group["distance_um"] * units

    # 4. Free sites
    occupied = collections.defaultdict(list)
    placed = {}
    for name, (cell, x, y) in components.items():
        if cell.startswith("FILLER"):
            continue
        if cell not in sizes:
            raise PlanError(f"no LEF size of {cell}")
        width = round(sizes[cell][0] * units)
        height = round(sizes[cell][1] * units)
        placed[name] = (cell, x, y, width, height)
        for row_y in range(y - (y % row_height), y + height, row_height):
            occupied[row_y].append((x, x + width))
    free_runs = []  # [y, x0, x1, orient]
    for x0, y, orient, count in rows:
        spans = sorted(occupied.get(y, []))
        cursor = x0
        end = x0 + count * site
        for a, b in spans:
            if b <= cursor or a >= end:
                continue
            if a > cursor:
                free_runs.append([y, cursor, min(a, end), orient])
            cursor = max(cursor, b)
        if cursor < end:
            free_runs.append([y, cursor, end, orient])
    for run in free_runs:
        if (run[1] - rows[0][0]) % site or (run[2] - rows[0][0]) % site:
            raise PlanError(f"free run off the site grid at y {run[0]}")
    free_sites = sum((b - a) // site for _, a, b, _ in free_runs)
    total_sites = sum(count for _, _, _, count in rows)
    print(f"free sites: {free_sites} of {total_sites} ({100 * free_sites / total_sites:.1f}%), "
          f"in {len(free_runs)} runs")

    # Pin access
    # The router reaches the spares' pins with every other wire held, and a
    # trial with no rule left 69 of 1,585 pins without access. Each input
    # pin, and the tie cell's output, needs FREE_TRACKS M2 tracks over it
    # that no wire or via of another net crosses at the pin.
    masters = {m for group in plan["groups"].values() for _, m in group["cells"]} | \
        {group["tie"] for group in plan["groups"].values()}
    pins, metal2 = pin_spans(arguments.lef, masters)
    blocked = {}
    for track_y, spans in track_blockage(def_text).items():
        merged = []
        for a, b in sorted(spans):
            if merged and a <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], b)
            else:
                merged.append([a, b])
        blocked[track_y] = ([a for a, _ in merged], [b for _, b in merged])

    def crossed(track_y, x0, x1):
        if track_y not in blocked:
            return False
        starts, ends = blocked[track_y]
        index = bisect.bisect_left(starts, x1) - 1
        return index >= 0 and ends[index] > x0

    def accessible(cell, x, y, orient):
        for pin, (direction, box) in pins[cell].items():
            if box is None or (direction == "OUTPUT" and not cell.startswith("TIE")):
                continue
            low, high = (box[1], box[3]) if orient == "N" else (ROW_DBU - box[3], ROW_DBU - box[1])
            free = 0
            tracks = [t for t in TRACK_OFFSETS if low <= t <= high]
            for offset in tracks:
                x0, x1 = x + box[0] - PIN_MARGIN, x + box[2] + PIN_MARGIN
                if not crossed(y + offset, x0, x1):
                    free += 1
            if free < min(FREE_TRACKS, len(tracks)):
                return False
        # A cell's own M2 (the scan flip-flop has four strips) must keep
        # clear of every wire on its tracks
        for box in metal2.get(cell, ()):
            low, high = (box[1], box[3]) if orient == "N" else (ROW_DBU - box[3], ROW_DBU - box[1])
            for offset in TRACK_OFFSETS:
                if low - 36 <= offset <= high + 36 and \
                        crossed(y + offset, x + box[0] - PIN_MARGIN, x + box[2] + PIN_MARGIN):
                    return False
        return True

    register_places = {}
    for name in listed:
        if name not in placed:
            raise PlanError(f"listed register {name} is not in the DEF")
        cell, x, y, width, height = placed[name]
        register_places[name] = (x + width // 2, y + height // 2)

    # Free-run map around the listed registers: the longest run in the
    # register's own row within 5 um, and the distance to the nearest run of
    # 25 sites (a scan flip-flop) and of 4 sites (a two-input gate)
    runs_by_row = collections.defaultdict(list)
    for run in free_runs:
        runs_by_row[run[0]].append(run)

    def best_in_run(run, cell, px, py):
        # The accessible site of the run nearest to the point
        y, a, b, orient = run
        width = round(sizes[cell][0] * units)
        if b - a < width:
            return None
        start = min(max(px - width // 2, a), b - width)
        start = a + ((start - a) // site) * site
        dy = abs(y + row_height // 2 - py)
        candidates = sorted(range(a, b - width + 1, site), key=lambda x: abs(x - start))
        for x in candidates:
            if accessible(cell, x, y, orient):
                return abs(x + width // 2 - px) + dy, x
        return None

    def nearest_run(px, py, cell, limit, table=None):
        table = runs_by_row if table is None else table
        best = None
        span = (limit // row_height + 1) * row_height
        for row_y in range(py - (py % row_height) - span, py + span, row_height):
            dy = abs(row_y + row_height // 2 - py)
            for run in table.get(row_y, []):
                if best is not None and dy + max(0, run[1] - px, px - run[2]) >= best:
                    continue
                found = best_in_run(run, cell, px, py)
                if found and (best is None or found[0] < best):
                    best = found[0]
        return best

    flop_master = next(m for _, m in plan["groups"]["flops"]["cells"] if m.startswith("SDFH"))
    gate_master = next(m for _, m in plan["groups"]["gates"]["cells"] if m.startswith("NAND2"))
    histogram = collections.Counter()
    near_flop = []
    near_gate = []
    for name, (px, py) in register_places.items():
        row_y = py - (py % row_height)
        longest = max([(b - a) // site for y, a, b, _ in runs_by_row.get(row_y, [])
                       if b > px - 5 * units and a < px + 5 * units] or [0])
        histogram[min(longest, 30)] += 1
        near_flop.append(nearest_run(px, py, flop_master, 20 * units))
        near_gate.append(nearest_run(px, py, gate_master, 20 * units))
    print("free-run map around the listed registers: longest free run within 5 um in the register's row, "
          "sites: count")
    print("  " + ", ".join(f"{'30+' if k == 30 else k}: {v}" for k, v in sorted(histogram.items())))
    for label, values in ((f"25 sites with pin access ({flop_master})", near_flop),
                          (f"6 sites with pin access ({gate_master})", near_gate)):
        known = sorted(v for v in values if v is not None)
        print(f"  distance to the nearest free run of {label}, um: median {known[len(known) // 2] / units:.1f}, "
              f"largest {known[-1] / units:.1f}, none within 20 um: {len(values) - len(known)}")

    # 5. Groups
    xs = [x for x0, _, _, count in rows for x in (x0, x0 + count * site)]
    ys = [y for _, y, _, _ in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)

    def grid(pitch):
        step = pitch * units
        points = []
        y = core[1] + step // 2
        while y < core[3]:
            x = core[0] + step // 2
            while x < core[2]:
                points.append((x, y))
                x += step
            y += step
        return points

    def near_register(point, distance):
        return any(abs(point[0] - px) + abs(point[1] - py) <= distance for px, py in register_places.values())

    def take(point, cell):
        # The free run nearest to the point with an accessible site for the
        # cell, and that site
        px, py = point
        width = round(sizes[cell][0] * units)
        best = None
        for radius in (5, 10, 20, 40, 80, 300):
            limit = radius * units
            span = (limit // row_height + 1) * row_height
            for row_y in range(py - (py % row_height) - span, py + span, row_height):
                dy = abs(row_y + row_height // 2 - py)
                for run in runs_by_row.get(row_y, []):
                    y, a, b, orient = run
                    if b - a < width or (best is not None and dy + max(0, a - px, px - b) >= best[0]):
                        continue
                    found = best_in_run(run, cell, px, py)
                    if found and (best is None or found[0] < best[0]):
                        best = (found[0], run, found[1])
            if best is not None and best[0] <= limit:
                break
        if best is None:
            raise PlanError(f"no free site for {cell} near {px / units:.1f} {py / units:.1f}")
        _, run, x = best
        y, a, b, orient = run
        runs_by_row[y].remove(run)
        if x > a:
            runs_by_row[y].append([y, a, x, orient])
        if x + width < b:
            runs_by_row[y].append([y, x + width, b, orient])
        return x, y, orient

    # The free runs before any spare takes one, for the "beyond" rule
    first_runs = {y: [list(run) for run in runs] for y, runs in runs_by_row.items()}
    beyond = plan.get("beyond")
    if beyond is not None and not arguments.slack:
        raise PlanError("the plan's beyond rule needs the listed registers' slack (--slack)")
    extended = {}  # (register, kind): distance in database units

    groups = []  # (kind, point, why)
    for kind, group in plan["groups"].items():
        for point in grid(group["pitch_um"]):
            if near_register(point, distances[kind]):
                groups.append((kind, point, "grid"))
    spares = []
    tie_nets = {}

    def place_group(index, kind, point, why):
        group = plan["groups"][kind]
        cells = list(group["cells"])
        counts = collections.Counter()
        members = []
        for function, cell in sorted(cells, key=lambda item: -sizes[item[1]][0]):
            if cell not in sizes:
                raise PlanError(f"no LEF size of {cell}")
            x, y, orient = take(point, cell)
            name = f"{prefix}g{index}_{function}_{counts[function]}"
            counts[function] += 1
            members.append((name, kind, function, cell, x, y, orient))
        # The tie cell goes nearest to the middle of the group
        mx = sorted(m[4] for m in members)[len(members) // 2]
        my = sorted(m[5] for m in members)[len(members) // 2]
        x, y, orient = take((mx, my), group["tie"])
        tie = f"{prefix}g{index}_tie_0"
        members.append((tie, kind, "tie", group["tie"], x, y, orient))
        net = f"{prefix}g{index}_tie"
        tie_nets[net] = tie
        for member in members:
            spares.append(member + (index, why, net))

    index = 0
    for kind, point, why in groups:
        place_group(index, kind, point, why)
        index += 1

    def uncovered():
        missing = []
        for name, (px, py) in sorted(register_places.items()):
            for kind, group in plan["groups"].items():
                bound = max(distances[kind], extended.get((name, kind), 0))
                for function in sorted({f for f, _ in group["cells"]}):
                    if not any(s[2] == function and s[1] == kind and
                               abs(s[4] + round(sizes[s[3]][0] * units) // 2 - px) +
                               abs(s[5] + row_height // 2 - py) <= bound for s in spares):
                        missing.append((name, kind, function))
        return missing

    def wire_ps(kind, length_um):
        # The plan's wire model (distance_for) read the other way
        slopes, legs = models[kind]
        r = plan["wire"]["resistance_kohm_per_um"]
        c = plan["wire"]["capacitance_ff_per_um"]
        return legs * 0.5 * r * c * length_um ** 2 + sum(slopes) * c * length_um

    # Further groups where the grid leaves a register beyond a distance,
    # placed at the register itself, until every register is covered
    for _ in range(200):
        missing = uncovered()
        if not missing:
            break
        name, kind, _ = missing[0]
        px, py = register_places[name]
        if beyond is not None:
            widest = max((cell for _, cell in plan["groups"][kind]["cells"]), key=lambda cell: sizes[cell][0])
            first = nearest_run(px, py, widest, 3 * distances[kind], first_runs)
            if first is None or first > distances[kind]:
                # No place within the distance even before any spare: the
                # group goes to the nearest places, if the register's own
                # slack pays for the longer wire
                start = len(spares)
                place_group(index, kind, (px, py), f"beyond {name}")
                members = spares[start:]
                reach = max(min(abs(s[4] + round(sizes[s[3]][0] * units) // 2 - px) + abs(s[5] + row_height // 2 - py)
                                for s in members if s[2] == function)
                            for function in {f for f, _ in plan["groups"][kind]["cells"]})
                cost = wire_ps(kind, reach / units)
                slack = slack_of[name]
                print(f"beyond: {name} has no free place for {widest} within {distances[kind] / units:g} um "
                      f"(nearest {'none' if first is None else f'{first / units:.1f} um'}); group {index} at "
                      f"{reach / units:.1f} um, wire {cost:.1f} ps, setup slack {slack:.1f} ps")
                if cost > beyond["slack_share"] * slack:
                    raise PlanError(f"{name}: the wire to its {kind} group costs {cost:.1f} ps, more than "
                                    f"{beyond['slack_share']:g} of its setup slack of {slack:.1f} ps")
                for member in range(start, len(spares)):
                    spares[member] = spares[member][:8] + (
                        f"beyond {name} reach_um={reach / units:.3f} wire_ps={cost:.1f} slack_ps={slack:.1f}",
                        spares[member][9])
                extended[(name, kind)] = reach
                index += 1
                continue
        place_group(index, kind, register_places[name], f"cover {name}")
        index += 1
    else:
        raise PlanError("registers left beyond a distance after 200 further groups: " +
                        ", ".join(f"{n} {k}/{f}" for n, k, f in missing[:10]))

    # Thin grid over the rest of the standard-cell area: both kinds at each
    # point that no dense group lies within half the thin pitch of, and that
    # has rows within half the pitch
    thin = plan["thin"]["pitch_um"] * units
    dense_points = [point for _, point, _ in groups]
    for point in grid(plan["thin"]["pitch_um"]):
        if any(abs(point[0] - q[0]) <= thin // 2 and abs(point[1] - q[1]) <= thin // 2 for q in dense_points):
            continue
        nearest = nearest_run(point[0], point[1], flop_master, thin // 2)
        if nearest is None:
            continue
        for kind in plan["groups"]:
            place_group(index, kind, point, "thin")
            index += 1

    # 6. What a fix that uses a spare flop has to reach, by metal alone: a
    # leaf net of the ungated clock tree and a chain of 459 flops
    clock_root = {}

    def root_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in netlist.inputs:
                return "port " + net
            driver = netlist.driver.get(net)
            if not driver:
                return None
            inst = driver[0]
            if inst.cell.startswith("ICG"):
                return "gate " + inst.name
            if not inst.cell.startswith(("BUF", "INV", "CKINV")):
                return None
            net = inst.pins["A"]
        return None

    leaf_sinks = collections.defaultdict(list)
    leaf_master = {}
    for inst in netlist.instances.values():
        if not inst.name.startswith("clkbuf_leaf"):
            continue
        net = inst.pins.get("Y")
        clock_root[net] = root_of(inst.pins["A"])
        leaf_master[net] = inst.cell
    for inst in netlist.instances.values():
        net = inst.pins.get("CLK")
        if isinstance(net, str) and net in clock_root and inst.name in placed:
            _, x, y, width, height = placed[inst.name]
            leaf_sinks[net].append((x + width // 2, y + height // 2))
    ungated = [net for net, root in clock_root.items() if root == "port clk"]
    if not ungated:
        raise PlanError("no leaf net of the ungated clock tree")
    chain_of = {}
    lengths = {}
    for chain_index in range(scan_chains.CHAINS):
        chain = scan_chains.trace(netlist, chain_index)
        if chain.fault:
            raise PlanError(f"scan chain {chain_index}: {chain.fault}")
        lengths[chain_index] = len(chain.flops)
        for name in chain.flops:
            chain_of[name] = chain_index
    shortest = min(lengths.values())
    short_flops = [placed[name] for name, chain_index in chain_of.items() if lengths[chain_index] == shortest]
    clock = plan["clock_wire"]
    longest_clock = longest_chain = 0
    for spare in spares:
        if not spare[3].startswith("SDFH"):
            continue
        px = spare[4] + round(sizes[spare[3]][0] * units) // 2
        py = spare[5] + row_height // 2
        longest_clock = max(longest_clock, min(abs(px - x) + abs(py - y) for net in ungated
                                               for x, y in leaf_sinks[net]))
        longest_chain = max(longest_chain, min(abs(px - x - w // 2) + abs(py - y - h // 2)
                                               for _, x, y, w, h in short_flops))
    length = longest_clock / units
    buffer_slope = max(slope_ps_per_ff(arguments.lib_dir, leaf_master[net]) for net in ungated)
    added = buffer_slope * (clock["capacitance_ff_per_um"] * length + clock["pin_ff"]) + \
        0.5 * clock["resistance_kohm_per_um"] * clock["capacitance_ff_per_um"] * length ** 2
    print(f"scan chains: {len(lengths)}, {sum(1 for v in lengths.values() if v == shortest)} of {shortest} flops "
          f"and {sum(1 for v in lengths.values() if v > shortest)} of {max(lengths.values())}; the longest wire from "
          f"a spare flop to a flop of a chain of {shortest}: {longest_chain / units:.1f} um")
    print(f"clock: {len(ungated)} leaf nets of the ungated tree, {len(clock_root) - len(ungated)} below clock gates; "
          f"the longest wire from a spare flop to a sink of an ungated leaf net: {length:.1f} um, which adds about "
          f"{added:.1f} ps to that leaf ({', '.join(sorted(set(leaf_master[n] for n in ungated)))}, "
          f"{buffer_slope:.2f} ps/fF)")

    # 7. Report and outputs
    by_master = collections.Counter(s[3] for s in spares)
    by_kind = collections.Counter((s[1], s[8].split()[0]) for s in spares if s[2] == "tie")
    logic = sum(1 for name, (cell, _, _, _, _) in placed.items()
                if not cell.startswith(("TAPCELL", "fakeram")))
    print(f"groups: {index} ({', '.join(f'{k} {w}: {n}' for (k, w), n in sorted(by_kind.items()))})")
    print(f"spares: {len(spares)} cells, of them {len(tie_nets)} tie cells, "
          f"{100 * len(spares) / logic:.2f}% of the {logic} placed cells (taps and memories left out)")
    print("  by master: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))
    worst = collections.defaultdict(int)
    for name, (px, py) in register_places.items():
        for kind, group in plan["groups"].items():
            for function in {f for f, _ in group["cells"]}:
                d = min(abs(s[4] + round(sizes[s[3]][0] * units) // 2 - px) + abs(s[5] + row_height // 2 - py)
                        for s in spares if s[2] == function and s[1] == kind)
                worst[(kind, function)] = max(worst[(kind, function)], d)
    print("largest distance from a listed register to a spare of each function, um:")
    print("  " + ", ".join(f"{k}/{f} {d / units:.1f}" for (k, f), d in sorted(worst.items())))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Spares of release 1.2, written by flow/spare_plan.py from eco/spares/plan.json\n")
        handle.write("# name master x y orient tie_net, in database units\n")
        handle.write("set spares {\n")
        for name, kind, function, cell, x, y, orient, group, why, net in spares:
            handle.write(f"  {{{name} {cell} {x} {y} {orient} {net}}}\n")
        handle.write("}\n")
        handle.write("set spare_ties {\n")
        for net, tie in sorted(tie_nets.items()):
            handle.write(f"  {{{net} {tie}}}\n")
        handle.write("}\n")
    with open(arguments.map, "w") as handle:
        handle.write("name,group,kind,function,master,flavour,x_um,y_um,orient,tie_net,why\n")
        for name, kind, function, cell, x, y, orient, group, why, net in spares:
            flavor = FUNCTION.match(cell).group(3)
            handle.write(f"{name},{group},{kind},{function},{cell},{flavor},{x / units:.3f},{y / units:.3f},"
                         f"{orient},{net},{why}\n")


if __name__ == "__main__":
    main()
