#!/usr/bin/env python3
"""Spoils copies of a layout with spares and shows that the spare checks catch each fault."""

import argparse
import csv
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
from check_floorplan import (KEEP_OUT, PLATFORM, ROW_HEIGHT, Def, core_box, lef_sizes, macro_boxes,  # noqa: E402
                             read_map, read_plan)
from netlist import Netlist  # noqa: E402

CHECK_FLOORPLAN = os.path.join(ROOT, "flow", "check_floorplan.py")
SCAN_CHAINS = os.path.join(ROOT, "tests", "scan", "scan_chains.py")


class SetupError(Exception):
    pass


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SetupError("%s: %d matches of %s" % (what, count, pattern))
    return result


def split_nets(text):
    start = text.index("\nNETS ")
    return text[:start], text[start:]


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def centre(location, width, dbu):
    return round(location[0] * dbu) + round(width * dbu) // 2, round(location[1] * dbu) + round(ROW_HEIGHT * dbu) // 2


def beyond_move(design, plan, rows, sizes):
    """Spares that alone cover one register for one function, each with a move that takes it out of reach."""
    dbu = design.dbu
    rules = plan["registers"]
    pattern, exclude, master_rule = (re.compile(rules[key]) for key in ("pattern", "exclude", "master"))
    registers = {}
    for name, (master, location) in design.components.items():
        if pattern.search(name) and not exclude.search(name) and master_rule.search(master) and location:
            width, height = (round(v * dbu) for v in sizes[master])
            registers[name] = (round(location[0] * dbu) + width // 2, round(location[1] * dbu) + height // 2)
    for row in rows:
        if row["function"] != "tie":
            row["centre"] = centre(design.components[row["name"]][1], sizes[row["master"]][0], dbu)
    candidates = []
    for kind, group in plan["groups"].items():
        bound = round(group["distance_um"] * dbu)
        for function in sorted({function for function, _ in group["cells"]}):
            spares = [row for row in rows if row["kind"] == kind and row["function"] == function]
            for name, (x, y) in sorted(registers.items()):
                near = [row for row in spares if abs(row["centre"][0] - x) + abs(row["centre"][1] - y) <= bound]
                if near:
                    candidates.append((len(near), name, kind, function, bound, near, (x, y)))
    candidates.sort(key=lambda candidate: candidate[0])

    # Moves are whole sites or pairs of rows, so the spare keeps to the site grid and its row orientation.
    # A move that lands outside the core or in a macro keep-out is passed by, because the macro check
    # would fail first.
    core = core_box(design)
    boxes = macro_boxes(design, sizes)
    site, pair = round(0.054 * dbu), 2 * round(ROW_HEIGHT * dbu)
    for _, register, kind, function, bound, near, (x, y) in candidates:
        for axis, step in ((0, site), (1, pair)):
            shift = -(-(bound + dbu) // step) * step
            moves = []
            for row in near:
                sign = 1 if row["centre"][axis] >= (x, y)[axis] else -1
                location = design.components[row["name"]][1]
                new = [location[0], location[1]]
                new[axis] += sign * shift / dbu
                width = sizes[row["master"]][0]
                inside = core[0] <= new[0] and new[0] + width <= core[2] and core[1] <= new[1] <= core[3] - ROW_HEIGHT
                clear = not any(new[0] < ux + KEEP_OUT and new[0] + width > lx - KEEP_OUT and
                                new[1] < uy + KEEP_OUT and new[1] + ROW_HEIGHT > ly - KEEP_OUT
                                for _, lx, ly, ux, uy, _ in boxes.values())
                if not (inside and clear):
                    break
                moves.append((row, axis, sign * shift))
            else:
                return register, kind, function, moves
    raise SetupError("no spare can be moved out of reach inside the core")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, open(log).read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="def", help="placed or routed DEF with spares")
    parser.add_argument("netlist", help="netlist of the same layout")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--plan", default=os.path.join(ROOT, "eco", "spares", "plan.json"))
    parser.add_argument("--map", required=True, help="spare map of the layout")
    parser.add_argument("--scratch", required=True, help="folder for the spoiled copies")
    arguments = parser.parse_args()

    scratch = os.path.realpath(arguments.scratch)
    folders = {os.path.realpath(os.path.join(ROOT, "build", "layout"))}
    folders.update(os.path.dirname(os.path.realpath(given))
                   for given in (arguments.def_path, arguments.netlist, arguments.floorplan, arguments.map))
    if scratch in folders:
        sys.exit("bad inputs: %s holds the layout or the inputs, give another scratch folder" % scratch)
    os.makedirs(scratch, exist_ok=True)
    try:
        cases = spoil(arguments, scratch)
    except SetupError as error:
        sys.exit("bad inputs: %s" % error)
    except StopIteration:
        sys.exit("bad inputs: the layout has no cell or net of the kind that a case spoils")

    # Checks
    failed = 0
    print("%-34s %-16s %-6s %s" % ("case", "check", "result", "expected"))
    for key, label, check, files, should_pass, needle in cases:
        log = os.path.join(scratch, "%s.%s.log" % (key, check))
        if check == "floorplan":
            command = [sys.executable, "-B", CHECK_FLOORPLAN, arguments.floorplan, files[0],
                       "--spares", arguments.plan, "--spare-map", files[1]]
        else:
            command = [sys.executable, "-B", SCAN_CHAINS, files[0], "--plan", arguments.plan,
                       "--map", os.path.join(scratch, "%s.chain_map.sv" % key)]
        code, output = run(command, log)
        if should_pass:
            good = code == 0
        else:
            good = code != 0 and needle in output
        failed += not good
        print("%-34s %-16s %-6s %s" % (label, check, "ok" if good else "WRONG",
                                       "pass" if should_pass else "fail with '%s'" % needle))
        if not good:
            print("  see %s" % log)
    print("bad inputs: %d of %d cases as expected" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


def spoil(arguments, scratch):
    plan = read_plan(arguments.plan)
    rows = read_map(arguments.map, plan)
    sizes = lef_sizes([os.path.join(PLATFORM, name) for name in os.listdir(PLATFORM) if name.endswith(".lef")])
    design = Def(arguments.def_path)
    text = open(arguments.def_path).read()
    netlist_text = open(arguments.netlist).read()
    head, nets = split_nets(text)
    cases = [("good", "good layout", "floorplan", (arguments.def_path, arguments.map), True, ""),
             ("good", "good netlist", "scan_chains", (arguments.netlist,), True, "")]

    # (a) one input of a two-input spare off its tie net
    spare = next(row for row in rows if row["function"] == "nand2")
    untied = os.path.join(scratch, "untied.def")
    write(untied, head + replace_once(nets, r" \( %s B \)" % re.escape(spare["name"]), "", "untied DEF"))
    cases.append(("untied", "a untied input", "floorplan", (untied, arguments.map), False,
                  "input B of spare %s" % spare["name"]))

    netlist = Netlist(arguments.netlist)
    ordinary = next(instance.pins["Y"] for instance in netlist.instances.values()
                    if instance.cell.startswith("INVx1_") and not instance.name.startswith(plan["prefix"])
                    and isinstance(instance.pins.get("Y"), str) and re.fullmatch(r"\w+", instance.pins["Y"]))
    instance = r"(\s%s\s*\([^;]*?\.B\()%s(\))" % (re.escape(spare["name"]), re.escape(spare["tie_net"]))
    other = os.path.join(scratch, "other_net.v")
    write(other, replace_once(netlist_text, instance, r"\g<1>%s\g<2>" % ordinary, "netlist on another net"))
    cases.append(("other_net", "a input on net %s" % ordinary, "scan_chains", (other,), False, "not on a tie net"))
    open_pin = os.path.join(scratch, "open_pin.v")
    write(open_pin, replace_once(netlist_text, instance, r"\g<1>\g<2>", "netlist with an open pin"))
    cases.append(("open_pin", "a open input", "scan_chains", (open_pin,), False, "not on a tie net"))

    # (b) a spare output onto the D net of a listed register
    rules = plan["registers"]
    register = next(name for name, (master, _) in sorted(design.components.items())
                    if re.search(rules["pattern"], name) and not re.search(rules["exclude"], name)
                    and re.search(rules["master"], master))
    load = next(net for net, terms in design.nets.items()
                if (register, "D") in terms and re.fullmatch(r"\w+", net))
    driver = next(row for row in rows if row["function"] == "inv")
    loaded = os.path.join(scratch, "loaded.def")
    write(loaded, head + replace_once(nets, r"^(\s*- %s) " % re.escape(load),
                                      r"\g<1> ( %s Y ) " % driver["name"], "loaded DEF"))
    cases.append(("loaded", "b loaded output", "floorplan", (loaded, arguments.map), False,
                  "output Y of spare %s" % driver["name"]))

    # (c) the only spares of one function near a register moved out of reach, in the DEF and the map
    register, kind, function, moves = beyond_move(design, plan, rows, sizes)
    moved = head
    for row, axis, shift in moves:
        old = [round(v * design.dbu) for v in design.components[row["name"]][1][:2]]
        new = list(old)
        new[axis] += shift
        moved = replace_once(moved, r"^(\s*- %s \S+ .*?\( )%d %d( \))" % (re.escape(row["name"]), *old),
                             r"\g<1>%d %d\g<2>" % tuple(new), "moved DEF")
        row["x_um"], row["y_um"] = new[0] / design.dbu, new[1] / design.dbu
    far = os.path.join(scratch, "far.def")
    write(far, moved + nets)
    far_map = os.path.join(scratch, "far_map.csv")
    with open(far_map, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "group", "kind", "function", "master", "flavour", "x_um", "y_um", "orient",
                         "tie_net", "why"])
        for row in rows:
            writer.writerow([row["name"], row["group"], row["kind"], row["function"], row["master"],
                             row["flavour"], "%.3f" % row["x_um"], "%.3f" % row["y_um"], row["orient"],
                             row["tie_net"], row["why"]])
    print("moved %s, the only %s %s spares near %s" % (
        ", ".join("%s by %.3f um in %s" % (row["name"], shift / design.dbu, "xy"[axis]) for row, axis, shift in moves),
        kind, function, register))
    cases.append(("far", "c spare out of reach", "floorplan", (far, far_map), False,
                  "%s has no %s spare %s" % (register, kind, function)))

    # (d) where the plan's beyond rule serves a register from a farther
    # group: the group's wire made dearer than the rule allows, and the
    # group's reason taken away, each in a copy of the map alone
    fresh = read_map(arguments.map, plan)
    served = [row for row in fresh if row["why"].startswith("beyond ")]
    if served:
        words = served[0]["why"].split()
        slack = float(next(word for word in words if word.startswith("slack_ps=")).split("=")[1])
        dear = "%.1f" % (float(plan["beyond"]["slack_share"]) * slack + 1)
        dear_map = os.path.join(scratch, "dear_map.csv")
        write_map(dear_map, fresh, {row["name"]: re.sub(r"wire_ps=\S+", "wire_ps=" + dear, row["why"])
                                    for row in served if row["group"] == served[0]["group"]})
        cases.append(("dear", "d wire dearer than the rule", "floorplan", (arguments.def_path, dear_map), False,
                      "costs %s ps, more than" % dear))
        plain_map = os.path.join(scratch, "plain_map.csv")
        write_map(plain_map, fresh, {row["name"]: "cover " + words[1] for row in served})
        kind = served[0]["kind"]
        cases.append(("plain", "d beyond reason removed", "floorplan", (arguments.def_path, plain_map), False,
                      "has no %s spare" % kind))
    return cases


def write_map(path, rows, why):
    """A copy of the spare map with the reasons of some spares replaced."""
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "group", "kind", "function", "master", "flavour", "x_um", "y_um", "orient",
                         "tie_net", "why"])
        for row in rows:
            writer.writerow([row["name"], row["group"], row["kind"], row["function"], row["master"],
                             row["flavour"], "%.3f" % row["x_um"], "%.3f" % row["y_um"], row["orient"],
                             row["tie_net"], why.get(row["name"], row["why"])])


if __name__ == "__main__":
    sys.exit(main())
