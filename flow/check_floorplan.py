#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from defread import Def, ORIENTS, is_physical, lef_sizes  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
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


REPEATERS = ("BUF", "HB", "INV", "DLL")


def check_chains(design):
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
                    frontier.append((output, parity ^ master.startswith("INV")))
                else:
                    found.append((inst, pin, parity))
        return found

    lengths = []
    seen = set()
    for n in range(CHAINS):
        net = pin_net.get("scan_in[%d]" % n)
        length = 0
        reached = False
        while net is not None:
            stops = reach(net)
            if any(inst == "PIN" and pin == "scan_out[%d]" % n for inst, pin, _ in stops):
                reached = True
                break
            step = [inst for inst, pin, _ in stops if pin == "SI"]
            if len(step) != 1 or step[0] in seen:
                break
            seen.add(step[0])
            length += 1
            net = pin_net.get((step[0], "QN"))
        expect(reached, "chain %d from scan_in[%d] does not reach scan_out[%d]" % (n, n, n))
        lengths.append(length)
    flops = [i for i, (m, _) in design.components.items() if m.startswith("SDF")]
    expect(len(seen) == len(flops), "%d of %d scan flops are on a chain" % (len(seen), len(flops)))
    expect(lengths and max(lengths) - min(lengths) <= 1, "chains are not balanced: %s" % lengths)
    enabled = {(inst, pin) for inst, pin, parity in reach(pin_net.get("scan_en")) if parity == 0}
    for inst, (master, _) in design.components.items():
        if master.startswith(("SDF", "ICG")):
            expect((inst, "SE") in enabled, "SE of %s is not driven from scan_en" % inst)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", nargs="?", help="DEF of the placed design")
    args = parser.parse_args()
    sizes = lef_sizes([os.path.join(PLATFORM, f) for f in os.listdir(PLATFORM) if f.endswith(".lef")])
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
        groups.append(("chains", lambda: check_chains(placed)))
    failed = 0
    for name, check in groups:
        before = len(failures)
        result = check()
        if name == "utilization":
            print("floorplan: core %.1f x %.1f um, utilization %.1f %%" % (result[1], result[2], result[0]))
        if name == "chains":
            print("chains: %d, lengths %d to %d" % (len(result), min(result), max(result)))
        for failure in failures[before:]:
            print("FAIL %s: %s" % (name, failure))
        failed += len(failures) > before
    print("%d passed, %d failed" % (len(groups) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
