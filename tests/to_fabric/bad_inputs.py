#!/usr/bin/env python3
"""Spoils copies of the layout of a metal fix with spares and shows that the checks catch each fault."""

import argparse
import copy
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
from check_floorplan import read_map, read_plan  # noqa: E402
from fix_chains import FixMapError, read_fix_map  # noqa: E402
from netlist import OUTPUT_PINS, Netlist  # noqa: E402

CHECK_FLOORPLAN = os.path.join(ROOT, "flow", "check_floorplan.py")
FIX_CHAINS = os.path.join(ROOT, "flow", "fix_chains.py")
VT_REPORT = os.path.join(ROOT, "flow", "vt_report.py")
SCAN_CHAINS = os.path.join(ROOT, "tests", "scan", "scan_chains.py")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class SetupError(Exception):
    pass


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if SIMPLE.fullmatch(name) else "\\" + name + " "


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# DEF edits
# A net's pins stand between its name and its first "+", over one or more lines.

def net_head(text, net):
    start = text.find("\n    - %s " % def_name(net), text.index("\nNETS "))
    if start < 0:
        raise SetupError("no net %s in the DEF" % net)
    end = text.index(" + ", start)
    return start, end


def move_term(text, inst, pin, old, new):
    if old is not None:
        start, end = net_head(text, old)
        term = " ( %s %s )" % (def_name(inst), pin)
        at = text.find(term, start, end)
        if at < 0:
            raise SetupError("%s/%s is not on net %s in the DEF" % (inst, pin, old))
        text = text[:at] + text[at + len(term):]
    if new is not None:
        _, end = net_head(text, new)
        text = text[:end] + " ( %s %s )" % (def_name(inst), pin) + text[end:]
    return text


def set_master(text, inst, master):
    pattern = r"^(\s*- %s )(\S+)( )" % re.escape(def_name(inst))
    result, count = re.subn(pattern, r"\g<1>%s\g<3>" % master, text, count=1, flags=re.M)
    if count != 1:
        raise SetupError("no component %s in the DEF" % inst)
    return result


# Netlist edits

def set_pins(text, inst, changes):
    match = re.search(r"^ (\S+) %s\s*\((.*?)\);\n" % re.escape(verilog_name(inst)), text, re.M | re.S)
    if not match:
        raise SetupError("no instance %s in the netlist" % inst)
    pins = [[pin, net] for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", match.group(2))]
    for pin, net in changes.items():
        pins = [entry for entry in pins if entry[0] != pin]
        if net is not None:
            pins.append([pin, verilog_name(net)])
    body = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in pins)
    return text[:match.start()] + " %s %s (%s);\n" % (match.group(1), verilog_name(inst), body) + text[match.end():]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, open(log).read()


def chain_rows(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="def", help="routed DEF of the fix")
    parser.add_argument("netlist", help="netlist of the same layout")
    parser.add_argument("--chain-report", required=True, help="chain report of the fix")
    parser.add_argument("--placement-report", required=True, help="chain report of the placement stage")
    parser.add_argument("--fix-map", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--plan", default=os.path.join(ROOT, "eco", "spares", "plan.json"))
    parser.add_argument("--map", required=True, help="spare map of the layout before the fix")
    parser.add_argument("--before", help="DEF of the layout before the fix, for the Vt report's case")
    parser.add_argument("--flow-before", help="stage report of the layout before the fix")
    parser.add_argument("--flow-after", help="stage report of the fix")
    parser.add_argument("--scratch", required=True, help="folder for the spoiled copies")
    arguments = parser.parse_args()

    scratch = os.path.realpath(arguments.scratch)
    folders = {os.path.realpath(os.path.join(ROOT, "build", "layout"))}
    folders.update(os.path.dirname(os.path.realpath(given)) for given in (
        arguments.def_path, arguments.netlist, arguments.chain_report, arguments.fix_map, arguments.map))
    if scratch in folders:
        sys.exit("bad inputs: %s holds the layout or the inputs, give another scratch folder" % scratch)
    if arguments.before and not (arguments.flow_before and arguments.flow_after):
        sys.exit("bad inputs: --before needs --flow-before and --flow-after")
    os.makedirs(scratch, exist_ok=True)
    try:
        cases = spoil(arguments, scratch)
    except (SetupError, FixMapError) as error:
        sys.exit("bad inputs: %s" % error)
    except StopIteration:
        sys.exit("bad inputs: the layout or fix map has no cell or net of the kind that a case spoils")

    # Checks
    failed = 0
    print("%-44s %-12s %-6s %s" % ("case", "check", "result", "expected"))
    for key, label, check, files, should_pass, needle in cases:
        log = os.path.join(scratch, "%s.%s.log" % (key, check))
        if check == "floorplan":
            command = [sys.executable, "-B", CHECK_FLOORPLAN, arguments.floorplan, files["def"],
                       "--spares", arguments.plan, "--spare-map", arguments.map, "--fix-map", files["fix"]]
        elif check == "scan_chains":
            command = [sys.executable, "-B", SCAN_CHAINS, files["netlist"], "--plan", arguments.plan,
                       "--map", os.path.join(scratch, "%s.chain_map.sv" % key),
                       "--report", files["report"], "--fix-map", files["fix"]]
        elif check == "fix_chains":
            command = [sys.executable, "-B", FIX_CHAINS, files["netlist"], arguments.placement_report, files["fix"],
                       os.path.join(scratch, "%s.chains.rpt" % key), "--plan", arguments.plan]
        else:
            command = [sys.executable, "-B", VT_REPORT, arguments.before, files["def"], "--fix",
                       "--fix-map", files["fix"], "--flow-before", arguments.flow_before,
                       "--flow-after", arguments.flow_after, "-o", os.path.join(scratch, "%s.vt.rst" % key)]
        code, output = run(command, log)
        if should_pass:
            good = code == 0
            if good and check == "fix_chains":
                good = chain_rows(os.path.join(scratch, "%s.chains.rpt" % key)) == chain_rows(arguments.chain_report)
                needle = "the same rows as %s" % arguments.chain_report
        else:
            good = code != 0 and needle in output
        failed += not good
        print("%-44s %-12s %-6s %s" % (label, check, "ok" if good else "WRONG",
                                       ("pass" + (", " + needle if needle else "")) if should_pass
                                       else "fail with '%s'" % needle))
        if not good:
            print("  see %s" % log)
    print("bad inputs: %d of %d cases as expected" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


def spoil(arguments, scratch):
    plan = read_plan(arguments.plan)
    rows = read_map(arguments.map, plan)
    fix = read_fix_map(arguments.fix_map)
    raw_fix = json.load(open(arguments.fix_map))
    text = open(arguments.def_path).read()
    netlist_text = open(arguments.netlist).read()
    netlist = Netlist(arguments.netlist)
    good = {"def": arguments.def_path, "netlist": arguments.netlist, "report": arguments.chain_report,
            "fix": arguments.fix_map}
    cases = [("good", "good layout", "floorplan", good, True, ""),
             ("good", "good netlist", "scan_chains", good, True, ""),
             ("good", "good netlist, chains traced again", "fix_chains", good, True, "")]

    # (a) a used spare back on its tie net, inputs tied and outputs open
    registers = {register["spare"] for register in fix["registers"]}
    spare = next((spare for spare in fix["spares"] if spare["name"] not in registers and spare["function"] != "inv_q"),
                 None) or next(spare for spare in fix["spares"] if spare["name"] not in registers)
    name, tie = spare["name"], spare["tie_net"]
    instance = netlist.instances[name]
    tied_def, changes = text, {}
    for pin, net in sorted(spare["pins"].items()):
        output = pin in OUTPUT_PINS
        if net == tie or (output and net is None):
            continue
        tied_def = move_term(tied_def, name, pin, net, None if output else tie)
        changes[pin] = None if output else tie
    tied = dict(good, **{"def": os.path.join(scratch, "tied.def"), "netlist": os.path.join(scratch, "tied.v")})
    write(tied["def"], tied_def)
    write(tied["netlist"], set_pins(netlist_text, name, changes))
    label = "a used %s %s on its tie net" % (spare["function"], name)
    needle = "used spare %s is still on its tie net %s" % (name, tie)
    cases += [("tied", label, "floorplan", tied, False, needle),
              ("tied", label, "scan_chains", tied, False, needle)]
    if instance.cell != spare["master"]:
        raise SetupError("%s is a %s in the netlist, the fix map has %s" % (name, instance.cell, spare["master"]))

    # (b) the first new register off its chain: the flop after it takes its old SI net back
    register = fix["registers"][0]
    flop, chain = register["spare"], register["chain"]
    off_def = move_term(text, chain["before"], "SI", register["qn"], chain["si_net"])
    off = dict(good, **{"def": os.path.join(scratch, "off_chain.def"), "netlist": os.path.join(scratch, "off_chain.v")})
    write(off["def"], off_def)
    write(off["netlist"], set_pins(netlist_text, chain["before"], {"SI": chain["si_net"]}))
    label = "b %s off chain %d" % (flop, chain["chain"])
    cases += [("off_chain", label, "floorplan", off, False, "used spare flop %s is on no chain" % flop),
              ("off_chain", label, "scan_chains", off, False, "used spare flop %s is on no chain" % flop),
              ("off_chain", label, "fix_chains", off, False, "%s is on no chain, the fix map has chain %d" % (
                  flop, chain["chain"]))]

    # (c) an unused inverter spare onto the D net of a register the fix does not touch
    used = set(fix["spare_table"])
    touched = {connection["instance"] for connection in fix["connections"]}
    driver = next(row for row in rows if row["function"] == "inv" and row["name"] not in used)
    target = next(instance for instance in netlist.instances.values()
                  if instance.cell.startswith("SDFH") and instance.name.startswith("u_sequencer.")
                  and instance.name not in touched and isinstance(instance.pins.get("D"), str)
                  and SIMPLE.fullmatch(instance.pins["D"]))
    load = target.pins["D"]
    loaded = dict(good, **{"def": os.path.join(scratch, "loaded.def"), "netlist": os.path.join(scratch, "loaded.v")})
    write(loaded["def"], move_term(text, driver["name"], "Y", None, load))
    write(loaded["netlist"], set_pins(netlist_text, driver["name"], {"Y": load}))
    label = "c unused %s onto %s" % (driver["name"], load)
    cases += [("loaded", label, "floorplan", loaded, False,
               "output Y of spare %s drives net %s" % (driver["name"], load)),
              ("loaded", label, "scan_chains", loaded, False,
               "output Y of unused spare %s drives net %s" % (driver["name"], load))]

    # (d) the placement stage's chain report, which release 1.2 uses, given for the fix
    old = dict(good, report=arguments.placement_report)
    cases.append(("old_report", "d chain report of the placement stage", "scan_chains", old, False,
                  "chain %d: %d flops in the netlist, %d in the chain report" % (
                      chain["chain"], chain["length_before"] + 1, chain["length_before"])))

    # (e) a fix map that puts the first new register on the next chain
    wrong = copy.deepcopy(raw_fix)
    other = (chain["chain"] + 1) % 20
    wrong["registers"][0]["chain"]["chain"] = other
    wrong_fix = dict(good, fix=os.path.join(scratch, "wrong_chain.json"))
    write(wrong_fix["fix"], json.dumps(wrong, indent=1))
    label = "e fix map with %s on chain %d" % (flop, other)
    cases += [("wrong_chain", label, "fix_chains", wrong_fix, False,
               "%s is on chain %d, the fix map has chain %d" % (flop, chain["chain"], other)),
              ("wrong_chain", label, "floorplan", wrong_fix, False,
               "used spare flop %s is on chain %d, the fix map has chain %d" % (flop, chain["chain"], other))]

    # (f) one unused spare with another flavour, which a metal fix can't make
    if arguments.before:
        swapped = next(row for row in rows if row["function"] == "inv" and row["name"] not in used)
        master = swapped["master"].replace("_SL", "_R")
        flavour = dict(good, **{"def": os.path.join(scratch, "flavour.def")})
        write(flavour["def"], set_master(text, swapped["name"], master))
        cases += [("flavour", "f %s made %s" % (swapped["name"], master), "vt_report", flavour, False,
                   "%s changed master" % swapped["name"])]
        cases.insert(3, ("good", "good layout, Vt report", "vt_report", good, True, ""))
    return cases


if __name__ == "__main__":
    sys.exit(main())
