#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets, and the spares to their plan."""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from defread import Def, ORIENTS, is_physical, lef_sizes  # noqa: E402
from fix_chains import FixMapError, layout_names, read_fix_map  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "spares", "plan.json")
BANK, TABLE = "fakeram7_64x256", "fakeram_256x128"
UTILIZATION = (60.0, 64.0)
CHANNEL = (8.0, 12.0)
KEEP_OUT = 1.9
CHAINS = 20
TOP_SIGNAL_LAYER = 7

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_fault(message):
    sys.exit("check_floorplan: %s" % message)


def lef_pins(paths):
    """Signal input and output pins of every macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {"INPUT": [], "OUTPUT": []}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] in ("INPUT", "OUTPUT"):
                pins[macro][words[1]].append(pin)
            elif len(words) == 2 and words[0] == "END" and words[1] in (pin, macro):
                pin = None
                macro = None if words[1] == macro else macro
    return pins


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else 99


def core_box(design):
    """Core from the leftmost row; the floorplan keeps one margin on every side."""
    margin = min(r[0] for r in design.rows) - design.die[0]
    return (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master in (BANK, TABLE):
            width, height = sizes[master]
            x, y, orient = location
            boxes[name] = (master, x, y, x + width, y + height, ORIENTS.get(orient, orient))
    return boxes


def pin_edge(orient):
    """Side on which a fakeram's pins lie: west in R0 and MX, east in MY and R180."""
    return "west" if orient in ("R0", "MX") else "east"


def check_utilization(design, sizes):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[m][0] * sizes[m][1] for m, _ in design.components.values() if not is_physical(m))
    utilization = 100.0 * area / core_area
    expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
           "floorplan utilization %.1f %% outside %.0f to %.0f %%" % (utilization, *UTILIZATION))
    width, height = core[2] - core[0], core[3] - core[1]
    expect(abs(width / height - 1.3) < 0.03, "core aspect %.3f is not 1.3" % (width / height))
    return utilization, width, height


def check_macros(design, sizes, placed):
    core = core_box(design)
    boxes = macro_boxes(design, sizes)
    expect(sum(1 for b in boxes.values() if b[0] == BANK) == 16, "expected 16 banks")
    expect(sum(1 for b in boxes.values() if b[0] == TABLE) == 2, "expected 2 twiddle tables")
    center_x = (core[0] + core[2]) / 2
    for name, (master, lx, ly, ux, uy, orient) in boxes.items():
        expect(orient in ("R0", "MY", "MX", "R180"), "%s has orientation %s" % (name, orient))
        expect(lx >= core[0] - 1e-6 and ly >= core[1] - 1e-6 and ux <= core[2] + 1e-6 and uy <= core[3] + 1e-6,
               "%s leaves the core" % name)
        pin_offset = 24 if orient in ("MX", "R180") else 0
        expect(round(lx * 1000) % 54 == 0 and (round(ly * 1000) - pin_offset) % 48 == 0,
               "%s at %.3f %.3f is off the site grid or its pins off the M4 tracks" % (name, lx, ly))
        for other, (_, olx, oly, oux, ouy, _) in boxes.items():
            if other != name:
                expect(not (lx < oux and olx < ux and ly < ouy and oly < uy), "%s overlaps %s" % (name, other))
        for row in design.rows:
            if row[1] < uy + KEEP_OUT and row[1] + 0.27 > ly - KEEP_OUT and row[0] < ux + KEEP_OUT and row[2] > lx - KEEP_OUT:
                expect(False, "%s has a row inside its keep-out at y %.3f" % (name, row[1]))
                break
        if master != BANK:
            continue
        side = pin_edge(orient)
        pin_x = lx if side == "west" else ux
        if ly - core[1] < 0.5 or core[3] - uy < 0.5:
            ahead = [b[1] - pin_x if side == "east" else pin_x - b[3] for o, b in boxes.items()
                     if o != name and abs(b[2] - ly) < 1e-6 and (b[1] >= ux if side == "east" else b[3] <= lx)]
            gap = min(ahead) if ahead else core[2] - pin_x if side == "east" else pin_x - core[0]
            widest = CHANNEL[1]
            neighbours = [o for o, b in boxes.items() if o != name and abs(b[2] - ly) < 1e-6
                          and abs((b[1] if pin_edge(b[5]) == "west" else b[3]) - pin_x) <= CHANNEL[1]]
            expect(CHANNEL[0] <= gap <= widest and not neighbours,
                   "%s in an edge row has no channel of its own (%.2f um)" % (name, gap))
        else:
            expect((side == "east") == (pin_x < center_x), "%s in the band does not face the lanes" % name)
    if placed:
        for name, (master, location) in placed.components.items():
            if master in (BANK, TABLE) or location is None or is_physical(master):
                continue
            x, y, _ = location
            width, height = sizes.get(master, (0, 0))
            for macro, (_, lx, ly, ux, uy, _) in boxes.items():
                if x < ux + KEEP_OUT and x + width > lx - KEEP_OUT and y < uy + KEEP_OUT and y + height > ly - KEEP_OUT:
                    expect(False, "%s lies in the keep-out of %s" % (name, macro))


def check_pins(design):
    die = design.die
    order_west = ["in_valid", "in_ready", "in_type", "in_error"] + ["in_data[%d]" % i for i in range(255, -1, -1)]
    order_east = ["out_valid", "out_ready", "out_last", "out_dest"] + ["out_data[%d]" % i for i in range(255, -1, -1)]
    sides = {}
    for name, (layer, location) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        expect(layer_number(layer) <= TOP_SIGNAL_LAYER, "pin %s on %s" % (name, layer))
        if location is None:
            expect(False, "pin %s is not placed" % name)
            continue
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)
    for order, side in ((order_west, "west"), (order_east, "east")):
        ys = []
        for name in order:
            expect(sides.get(name) == side, "pin %s is not on the %s edge" % (name, side))
            if name in design.pins and design.pins[name][1]:
                ys.append(design.pins[name][1][1])
        expect(all(a > b for a, b in zip(ys, ys[1:])), "%s pins are not in order from north to south" % side)
        middle = (die[1] + die[3]) / 2
        expect(ys and abs((ys[0] + ys[-1]) / 2 - middle) < 0.1 * (die[3] - die[1]),
               "%s pins are not centred on the edge" % side)
    north = ["clk", "rst_n", "scan_en"] + ["scan_in[%d]" % n for n in range(CHAINS)]
    for name in north:
        expect(sides.get(name) == "north", "pin %s is not on the north edge" % name)
    for n in range(CHAINS):
        expect(sides.get("scan_out[%d]" % n) == "south", "pin scan_out[%d] is not on the south edge" % n)
    if "clk" in design.pins and design.pins["clk"][1]:
        expect(design.pins["clk"][1][0] - die[0] < 0.1 * (die[2] - die[0]), "clk is not at the northwest corner")


def check_layers(flow_dir, placed):
    setup = open(os.path.join(flow_dir, "setup.tcl")).read()
    for variable in ("signal_layers", "clock_layers"):
        match = re.search(r"set %s M(\d+)-M(\d+)" % variable, setup)
        expect(match and int(match.group(2)) <= TOP_SIGNAL_LAYER, "%s goes above M%d" % (variable, TOP_SIGNAL_LAYER))
    if placed:
        high = [layer for layer in placed.wire_layers if layer_number(layer) > TOP_SIGNAL_LAYER]
        expect(not high, "signal wires on %s" % ", ".join(sorted(high)))


# Timing repair from global routing on puts clock-class inverters (CKINVDC) into scan paths too
REPEATERS = ("BUF", "HB", "INV", "CKINV", "DLL")
INVERTERS = ("INV", "CKINV")


def check_chains(design, prefix, pins, fix=None):
    used, registers = used_spares(design, fix)
    pin_net, loads = {}, {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                pin_net[pin] = net
            else:
                loads.setdefault(net, []).append((inst, pin, design.components.get(inst, ("", None))[0]))

    def reach(net):
        """Pins reached from a net through buffers, inverters and latches, with their inversion."""
        found, frontier, visited = [], [(net, 0)], set()
        while frontier:
            net, parity = frontier.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin, parity))
            for inst, pin, master in loads.get(net, []):
                if master.startswith(REPEATERS) and pin in ("A", "D"):
                    output = pin_net.get((inst, "Y")) or pin_net.get((inst, "Q"))
                    frontier.append((output, parity ^ master.startswith(INVERTERS)))
                else:
                    found.append((inst, pin, parity))
        return found

    lengths = []
    seen = set()
    orders = []
    for n in range(CHAINS):
        net = pin_net.get("scan_in[%d]" % n)
        length = 0
        reached = False
        orders.append([])
        while net is not None:
            stops = reach(net)
            if any(inst == "PIN" and pin == "scan_out[%d]" % n for inst, pin, _ in stops):
                reached = True
                break
            step = [inst for inst, pin, _ in stops if pin == "SI"]
            if len(step) != 1 or step[0] in seen:
                break
            seen.add(step[0])
            orders[-1].append(step[0])
            length += 1
            net = pin_net.get((step[0], "QN"))
        expect(reached, "chain %d from scan_in[%d] does not reach scan_out[%d]" % (n, n, n))
        lengths.append(length)
    flops = [i for i, (m, _) in design.components.items()
             if m.startswith("SDF") and (not i.startswith(prefix) or i in registers)]
    expect(len(seen) == len(flops), "%d of %d scan flops are on a chain" % (len(seen), len(flops)))
    for inst in sorted(seen):
        expect(not inst.startswith(prefix) or inst in registers, "spare %s is on a chain" % inst)
    for inst, wanted in sorted(registers.items()):
        chain = next((n for n, order in enumerate(orders) if inst in order), None)
        if not expect(chain == wanted["chain"], "used spare flop %s is on %s, the fix map has chain %d" % (
                inst, "no chain" if chain is None else "chain %d" % chain, wanted["chain"])):
            continue
        order = orders[chain]
        following = order[order.index(inst) + 1] if order.index(inst) + 1 < len(order) else None
        expect(following == wanted["before"], "used spare flop %s sits before %s, the fix map has %s" % (
            inst, following, wanted["before"]))
    expect(lengths and max(lengths) - min(lengths) <= 1, "chains are not balanced: %s" % lengths)
    enabled = {(inst, pin) for inst, pin, parity in reach(pin_net.get("scan_en")) if parity == 0}
    for inst, (master, _) in design.components.items():
        if master.startswith(("SDF", "ICG")) and (not inst.startswith(prefix) or inst in registers):
            expect((inst, "SE") in enabled, "SE of %s is not driven from scan_en" % inst)

    # Spares sit off the chains with every input on a tie net, unless the fix map uses them
    ties = tie_nets(design, prefix, pins)
    spares = [(inst, master) for inst, (master, _) in design.components.items()
              if inst.startswith(prefix) or inst in used]
    for inst, master in spares:
        if master.startswith("TIE"):
            continue
        if not expect(master in pins, "no LEF view of %s (spare %s)" % (master, inst)):
            continue
        if inst in used:
            check_used(inst, master, used[inst], pins, pin_net)
            continue
        for pin in pins[master]["INPUT"]:
            net = pin_net.get((inst, pin))
            expect(net in ties, "input %s of spare %s is %s" % (pin, inst, "on net %s, not a tie net" % net
                                                                   if net else "on no net"))
    return lengths, len(spares), len(used)


def used_spares(design, fix):
    """Layout names of the spares that the fix map uses, and the chain of each of its flops."""
    if fix is None:
        return {}, {}
    names = layout_names(fix, design.components)
    used = {}
    for spare, name in sorted(names.items()):
        if expect(name is not None, "used spare %s is not in the DEF" % spare):
            used[name] = fix["spare_table"][spare]
    registers = {names[r["spare"]]: r["chain"] for r in fix["registers"] if names[r["spare"]]}
    return used, registers


def check_used(inst, master, spare, pins, pin_net):
    signal = pins[master]["INPUT"] + pins[master]["OUTPUT"]
    expect(master == spare["master"], "used spare %s is a %s, the fix map has %s" % (inst, master, spare["master"]))
    for pin in sorted(set(signal) | set(spare["pins"])):
        net = pin_net.get((inst, pin))
        if not expect(pin in signal, "used spare %s has no pin %s, which the fix map lists" % (inst, pin)):
            continue
        expect(net == spare["pins"].get(pin), "pin %s of used spare %s is on %s, the fix map has %s" % (
            pin, inst, net or "no net", spare["pins"].get(pin) or "no net"))
    inputs = [pin_net.get((inst, pin)) for pin in pins[master]["INPUT"]]
    expect(not inputs or any(net != spare["tie_net"] for net in inputs),
           "used spare %s is still on its tie net %s" % (inst, spare["tie_net"]))


def clock_path(design, pins, net):
    """Nets and cells from a clock net back through buffers and inverters to a clock gate, the
    clk port or another cell."""
    path = []
    for _ in range(64):
        path.append(net)
        if ("PIN", "clk") in design.nets.get(net, []):
            return path, "clk"
        driver = next((inst for inst, pin in design.nets.get(net, []) if inst != "PIN" and pin in pins.get(
            design.components.get(inst, ("", None))[0], {}).get("OUTPUT", [])), None)
        if driver is None:
            return path, None
        path.append(driver)
        master = design.components[driver][0]
        if master.startswith("ICG"):
            return path, driver
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return path, None
        net = next((n for n, terms in design.nets.items() if (driver, "A") in terms), None)
    return path, None


def read_rewired(path):
    """Nets that flow/eco_windows.py --nets listed as rewired."""
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        read_fault("can't read the rewired nets: %s" % error)


def check_fix(design, fix, pins, rewired=None):
    """Every net of the fix map holds the pins it adds and none that it removes, and each new
    register's clock comes from the leaf buffer and root that the fix map gives."""
    for name in rewired or []:
        expect(name in fix["net_table"], "net %s was rewired, and the fix map does not list it" % name)
    terms = {net: set(pins) for net, pins in design.nets.items()}
    names = layout_names(fix, design.components)
    for register in fix["registers"]:
        clock = register["clock"]
        path, root = clock_path(design, pins, clock["leaf_net"])
        expect(len(path) > 1 and path[1] == clock["buffer"], "leaf net %s of %s is driven by %s, the fix map has %s" % (
            clock["leaf_net"], register["register"], path[1] if len(path) > 1 else "nothing", clock["buffer"]))
        expect(root is not None and clock["root"] in path + [root],
               "clock of %s traces back to %s, the fix map has root %s" % (
                   register["register"], root or "no clock gate or port", clock["root"]))
    for name, (added, removed) in sorted(fix["net_table"].items()):
        if not expect(name in terms, "net %s of the fix map is not in the DEF" % name):
            continue
        for inst, pin in sorted(added):
            expect((names.get(inst) or inst, pin) in terms[name], "net %s lacks %s/%s, which the fix adds" % (
                name, inst, pin))
        for inst, pin in sorted(removed):
            expect((names.get(inst) or inst, pin) not in terms[name],
                   "net %s still holds %s/%s, which the fix removes" % (name, inst, pin))
    made = sorted(name for name in design.nets if name.startswith("to_fabric_"))
    for name in made:
        expect(name in fix["net_table"], "net %s is not in the fix map" % name)
    return len(fix["net_table"]), len(made), len(fix["change_table"])


def tie_nets(design, prefix, pins):
    """Nets driven by a spare tie cell, with their tie cell."""
    ties = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            master = design.components.get(inst, ("", None))[0]
            if inst.startswith(prefix) and master.startswith("TIE") and pin in pins.get(master, {}).get("OUTPUT", []):
                ties[net] = inst
    return ties


MAP_COLUMNS = ["name", "group", "kind", "function", "master", "flavour", "x_um", "y_um", "orient", "tie_net", "why"]
ROW_HEIGHT = 0.27
CLOCK_CELLS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def read_plan(path):
    try:
        plan = json.load(open(path))
        prefix = plan["prefix"]
        for group in plan["groups"].values():
            float(group["distance_um"])
            if not isinstance(group["tie"], str) or not all(len(cell) == 2 for cell in group["cells"]):
                raise ValueError("a group's tie or cells can't be read")
        for key in ("pattern", "exclude", "master"):
            re.compile(plan["registers"][key])
        if "beyond" in plan:
            float(plan["beyond"]["slack_share"])
    except (OSError, ValueError, KeyError, TypeError, AttributeError, re.error) as error:
        read_fault("can't read the spare plan %s: %s" % (path, error))
    if not isinstance(prefix, str) or not prefix:
        read_fault("the spare plan %s has no prefix" % path)
    return plan


def read_map(path, plan):
    try:
        handle = open(path, newline="")
    except OSError as error:
        read_fault("can't read the spare map: %s" % error)
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != MAP_COLUMNS:
            read_fault("%s: header is %s" % (path, header))
        for number, fields in enumerate(reader, 2):
            try:
                row = dict(zip(MAP_COLUMNS, fields))
                if len(fields) != len(MAP_COLUMNS) or not row["name"].startswith(plan["prefix"]):
                    raise ValueError
                if row["kind"] not in plan["groups"] or row["orient"] not in ORIENTS:
                    raise ValueError
                row["group"] = int(row["group"])
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
            except ValueError:
                read_fault("%s line %d can't be read: %s" % (path, number, ",".join(fields)))
            rows.append(row)
    if not rows:
        read_fault("%s holds no spares" % path)
    return rows


def stated_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def clock_nets(design, pin_net):
    """Nets reached from the clk port through clock buffers, inverters and gates."""
    reached = set()
    frontier = [pin_net.get("clk")]
    while frontier:
        net = frontier.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("", None))[0]
            for head, (input_pin, output_pin) in CLOCK_CELLS.items():
                if master.startswith(head) and pin == input_pin:
                    frontier.append(pin_net.get((inst, output_pin)))
    return reached


def check_spares(design, plan, rows, sizes, pins, counts, fix=None):
    prefix = plan["prefix"]
    dbu = design.dbu
    names = layout_names(fix, design.components) if fix else {}
    used = {names[name] or name for name in names}
    clock_pins = {(names[r["spare"]], "CLK"): r["clock"]["leaf_net"] for r in fix["registers"]} if fix else {}

    # The DEF as read against its own counts
    expect(counts.get("COMPONENTS") == len(design.components),
           "%d components read, %s stated" % (len(design.components), counts.get("COMPONENTS")))
    expect(counts.get("NETS") == len(design.nets), "%d nets read, %s stated" % (len(design.nets), counts.get("NETS")))
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[pin if inst == "PIN" else (inst, pin)] = net

    # Map against the DEF
    mapped = {names.get(row["name"]) or row["name"]: row for row in rows}
    expect(len(mapped) == len(rows), "the map names a spare twice")
    for name, row in mapped.items():
        master, location = design.components.get(name, (None, None))
        if not expect(master is not None, "%s of the map is not in the DEF" % name):
            continue
        expect(master == row["master"], "%s is a %s, the map has %s" % (name, master, row["master"]))
        expect(location is not None and round(location[0] * dbu) == round(row["x_um"] * dbu)
               and round(location[1] * dbu) == round(row["y_um"] * dbu) and location[2] == row["orient"],
               "%s is placed at %s, the map has %.3f %.3f %s" % (name, location, row["x_um"], row["y_um"],
                                                                row["orient"]))
    for name in design.components:
        expect(not name.startswith(prefix) or name in mapped, "%s is not in the spare map" % name)

    # Groups against the plan
    ties = tie_nets(design, prefix, pins)
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for number, members in sorted(groups.items()):
        kinds = {row["kind"] for row in members}
        if not expect(len(kinds) == 1, "group %d mixes kinds %s" % (number, sorted(kinds))):
            continue
        plan_group = plan["groups"][kinds.pop()]
        wanted = collections.Counter((function, master) for function, master in plan_group["cells"])
        wanted[("tie", plan_group["tie"])] += 1
        found = collections.Counter((row["function"], row["master"]) for row in members)
        expect(found == wanted, "group %d has %s, the plan %s" % (
            number, sorted((found - wanted).elements()), sorted((wanted - found).elements())))
        tie_rows = [row for row in members if row["function"] == "tie"]
        spent = all(row["name"] in names for row in members if row["function"] != "tie")
        tie_net = tie_rows[0]["tie_net"] if tie_rows else None
        # A group whose spares are all used may have lost its tie net, but the tie cell stays
        if spent and tie_net not in ties and len(tie_rows) == 1:
            continue
        expect(len({row["tie_net"] for row in members}) == 1 and len(tie_rows) == 1
               and ties.get(tie_net) == tie_rows[0]["name"],
               "group %d is not on one tie net from its own tie cell" % number)

    # Ties, loads and the clock tree
    clock = clock_nets(design, pin_net)
    expect(len(clock) > 1, "no clock tree from the clk port")
    for net in clock:
        expect(not net.startswith(prefix), "spare net %s is in the clock tree" % net)
        for inst, pin in design.nets.get(net, []):
            if clock_pins.get((inst, pin)) == net:
                continue
            expect(not (inst.startswith(prefix) or inst in used),
                   "spare pin %s/%s is on clock net %s" % (inst, pin, net))
    for name, row in mapped.items():
        master = design.components.get(name, (None, None))[0]
        if master is None or row["function"] == "tie" or name in used:
            continue
        if not expect(master in pins, "no LEF view of %s (spare %s)" % (master, name)):
            continue
        for pin in pins[master]["INPUT"]:
            net = pin_net.get((name, pin))
            expect(net == row["tie_net"], "input %s of spare %s is on %s, the map has %s" % (
                pin, name, net or "no net", row["tie_net"]))
        for pin in pins[master]["OUTPUT"]:
            net = pin_net.get((name, pin))
            others = [term for term in design.nets.get(net, []) if term != (name, pin)]
            expect(not others, "output %s of spare %s drives net %s with %d other pins" % (pin, name, net, len(others)))

    # Distances from the listed registers
    rules = plan["registers"]
    pattern, exclude, master_rule = (re.compile(rules[key]) for key in ("pattern", "exclude", "master"))
    registers = {}
    for name, (master, location) in design.components.items():
        if pattern.search(name) and not exclude.search(name) and master_rule.search(master):
            if not expect(location is not None and master in sizes, "listed register %s is not placed" % name):
                continue
            width, height = (round(v * dbu) for v in sizes[master])
            registers[name] = (round(location[0] * dbu) + width // 2, round(location[1] * dbu) + height // 2)
    expect(registers, "no listed register in the DEF")
    places = collections.defaultdict(list)
    unused_places = collections.defaultdict(list)
    for name, row in mapped.items():
        master, location = design.components.get(name, (None, None))
        if row["function"] == "tie" or location is None or master not in sizes:
            continue
        place = (round(location[0] * dbu) + round(sizes[master][0] * dbu) // 2,
                 round(location[1] * dbu) + round(ROW_HEIGHT * dbu) // 2)
        places[(row["kind"], row["function"])].append(place)
        if name not in used:
            unused_places[(row["kind"], row["function"])].append(place)
    for name in set(registers) & used:
        del registers[name]
    # Registers that the plan's beyond rule serves from a group farther than
    # the kind's distance: the map gives the reach, the wire's delay and the
    # register's setup slack, which must keep to the rule
    extended = {}
    for row in rows:
        words = row["why"].split()
        if not words or words[0] != "beyond":
            continue
        fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
        try:
            reach, wire, slack = (float(fields[key]) for key in ("reach_um", "wire_ps", "slack_ps"))
        except (KeyError, ValueError):
            expect(False, "%s: the beyond figures can't be read: %s" % (row["name"], row["why"]))
            continue
        rule = plan.get("beyond")
        if not expect(rule is not None, "%s is placed beyond the distance, and the plan has no beyond rule"
                      % row["name"]):
            continue
        expect(wire <= float(rule["slack_share"]) * slack,
               "%s: the wire to its group costs %.1f ps, more than %g of the setup slack of %.1f ps of %s" % (
                   row["name"], wire, float(rule["slack_share"]), slack, words[1]))
        extended[(words[1].replace("\\", ""), row["kind"])] = round(reach * dbu)
    for (name, kind), reach in sorted(extended.items()):
        print("  %s: %s group within %.3f um under the plan's beyond rule" % (name, kind, reach / dbu))
    largest = {}
    lost = []
    for kind, group in plan["groups"].items():
        bound = round(group["distance_um"] * dbu)
        for function in sorted({function for function, _ in group["cells"]}):
            candidates = places.get((kind, function), [])
            beyond = []
            worst = 0
            for name, (x, y) in sorted(registers.items()):
                distance = min((abs(x - px) + abs(y - py) for px, py in candidates), default=None)
                if distance is None or distance > max(bound, extended.get((name.replace("\\", ""), kind), 0)):
                    beyond.append((name, distance))
                if distance is not None:
                    worst = max(worst, distance)
            largest[(kind, function)] = worst / dbu
            for name, distance in beyond:
                expect(False, "%s has no %s spare %s within %s um (nearest %s)" % (
                    name, kind, function, group["distance_um"],
                    "none" if distance is None else "%.3f um" % (distance / dbu)))
            if not fix:
                continue
            left = unused_places.get((kind, function), [])
            for name, (x, y) in sorted(registers.items()):
                distance = min((abs(x - px) + abs(y - py) for px, py in left), default=None)
                if distance is None or distance > max(bound, extended.get((name.replace("\\", ""), kind), 0)):
                    lost.append((name, "%s/%s" % (kind, function), None if distance is None else distance / dbu,
                                 group["distance_um"]))
    return len(rows), len(groups), len(registers), len(clock), largest, lost


def print_lost(lost, registers):
    """Listed registers that no unused spare of a function reaches within the plan's distance."""
    print("  once the used spares are gone, %d of %d listed registers lack a function within its distance" % (
        len({row[0] for row in lost}), registers))
    if not lost:
        return
    rows = [(name, function, "none" if distance is None else "%.2f" % distance, "%g" % bound)
            for name, function, distance, bound in lost]
    header = ("Register", "Function", "Nearest unused, um", "Plan, um")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  " + "  ".join("=" * width for width in widths)
    print(rule)
    print("  " + "  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", nargs="?", help="DEF of the placed design")
    parser.add_argument("--spares", default=PLAN, help="spare plan, for the prefix of the spare cells")
    parser.add_argument("--spare-map", help="spare map to hold the placed design's spares to")
    parser.add_argument("--fix-map", help="fix map of a metal fix, whose used spares count as chain flops and gates")
    parser.add_argument("--rewired", help="nets whose wiring the fix changed (flow/eco_windows.py --nets), "
                                          "which the fix map must list")
    args = parser.parse_args()
    if args.rewired and not args.fix_map:
        parser.error("--rewired needs --fix-map")
    if (args.spare_map or args.fix_map) and not args.placed:
        parser.error("--spare-map and --fix-map need the DEF of the placed design")
    plan = read_plan(args.spares)
    spare_map = read_map(args.spare_map, plan) if args.spare_map else None
    fix = None
    if args.fix_map:
        try:
            fix = read_fix_map(args.fix_map)
        except FixMapError as error:
            read_fault("fix map %s: %s" % (args.fix_map, error))
    sizes = lef_sizes([os.path.join(PLATFORM, f) for f in os.listdir(PLATFORM) if f.endswith(".lef")])
    pins = lef_pins([os.path.join(PLATFORM, f) for f in os.listdir(PLATFORM) if f.endswith(".lef")])
    floorplan = Def(args.floorplan)
    placed = Def(args.placed) if args.placed else None
    design = placed or floorplan
    groups = [
        ("utilization", lambda: check_utilization(floorplan, sizes)),
        ("macros", lambda: check_macros(design, sizes, placed)),
        ("pins", lambda: check_pins(design)),
        ("layers", lambda: check_layers(os.path.dirname(os.path.abspath(__file__)), placed)),
    ]
    if placed:
        groups.append(("chains", lambda: check_chains(placed, plan["prefix"], pins, fix)))
    if fix:
        rewired = read_rewired(args.rewired) if args.rewired else None
        groups.append(("fix map", lambda: check_fix(placed, fix, pins, rewired)))
    if spare_map:
        counts = stated_counts(args.placed)
        groups.append(("spares", lambda: check_spares(placed, plan, spare_map, sizes, pins, counts, fix)))
    failed = 0
    for name, check in groups:
        before = len(failures)
        result = check()
        if name == "utilization":
            print("floorplan: core %.1f x %.1f um, utilization %.1f %%" % (result[1], result[2], result[0]))
        if name == "chains":
            lengths, spares, used = result
            print("chains: %d, lengths %d to %d" % (len(lengths), min(lengths), max(lengths))
                  + (", %d spare cells set aside" % (spares - used) if spares - used else "")
                  + (", %d used by the fix map" % used if used else ""))
        if name == "fix map":
            print("fix map: %d nets with their pins, %d nets made, %d pins moved" % result
                  + (", %d nets rewired" % len(rewired) if rewired is not None else ""))
        if name == "spares":
            cells, count, registers, clock, largest, lost = result
            print("spares: %d cells in %d groups, %d listed registers, clock tree of %d nets" % (
                cells, count, registers, clock))
            print("  largest distance to a spare, um: "
                  + ", ".join("%s/%s %.2f" % (kind, function, value) for (kind, function), value in largest.items()))
            if fix:
                print_lost(lost, registers)
        for failure in failures[before:]:
            print("FAIL %s: %s" % (name, failure))
        failed += len(failures) > before
    print("%d passed, %d failed" % (len(groups) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
