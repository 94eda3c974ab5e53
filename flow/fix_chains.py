#!/usr/bin/env python3
"""Scan chain report of a layout after a metal fix, traced from its netlist and held to the
placement stage's report and the fix map."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
from netlist import OUTPUT_PINS, Netlist  # noqa: E402

CHAINS = 20
PLAN = os.path.join(ROOT, "eco", "spares", "plan.json")
MADE_PREFIX = "to_fabric_"
SCAN_FLOP = re.compile(r"SDF")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
LATCH = re.compile(r"DLL\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
NET_KINDS = ("made", "changed", "tie")


class FixMapError(Exception):
    pass


# Fix map

def _text(value, where):
    if not isinstance(value, str) or not value:
        raise FixMapError("%s is not a name" % where)
    return value


def _fields(record, keys, where):
    if not isinstance(record, dict):
        raise FixMapError("%s is not a table" % where)
    missing = [key for key in keys if key not in record]
    if missing:
        raise FixMapError("%s has no %s" % (where, ", ".join(missing)))
    return record


def _term(term, where):
    if not (isinstance(term, list) and len(term) == 2):
        raise FixMapError("%s is not an [instance, pin] pair" % where)
    return _text(term[0], where), _text(term[1], where)


def read_fix_map(path):
    """The fix map, checked for its format and for agreement between its own lists."""
    try:
        with open(path) as handle:
            fix = json.load(handle)
    except (OSError, ValueError) as error:
        raise FixMapError("can't read %s: %s" % (path, error))
    _fields(fix, ("about", "start", "registers", "spares", "connections", "nets", "nets_rerouted_bound"), path)
    _text(fix["about"], "about")
    _text(fix["start"], "start")
    for key in ("registers", "spares", "connections", "nets"):
        if not isinstance(fix[key], list):
            raise FixMapError("%s is not a list" % key)

    spares = {}
    for number, spare in enumerate(fix["spares"]):
        where = "spares[%d]" % number
        _fields(spare, ("name", "function", "master", "group", "x_um", "y_um", "tie_net", "role", "pins"), where)
        name = _text(spare["name"], where + ".name")
        for key in ("function", "master", "tie_net", "role"):
            _text(spare[key], "%s.%s" % (name, key))
        if not isinstance(spare["group"], int) or not all(isinstance(spare[k], (int, float)) for k in ("x_um", "y_um")):
            raise FixMapError("%s has no group number or place" % name)
        if not isinstance(spare["pins"], dict) or not spare["pins"]:
            raise FixMapError("%s has no pins" % name)
        for pin, net in spare["pins"].items():
            if net is not None:
                _text(net, "%s pin %s" % (name, pin))
        if name in spares:
            raise FixMapError("spare %s is listed twice" % name)
        spares[name] = spare

    registers = []
    for number, register in enumerate(fix["registers"]):
        where = "registers[%d]" % number
        _fields(register, ("register", "spare", "d", "qn", "clock", "chain"), where)
        for key in ("register", "spare", "d", "qn"):
            _text(register[key], "%s.%s" % (where, key))
        clock = _fields(register["clock"], ("leaf_net", "buffer", "root"), where + ".clock")
        chain = _fields(register["chain"], ("chain", "length_before", "before", "si_net", "se_net"), where + ".chain")
        for key in ("leaf_net", "buffer", "root"):
            _text(clock[key], "%s.clock.%s" % (where, key))
        for key in ("before", "si_net", "se_net"):
            _text(chain[key], "%s.chain.%s" % (where, key))
        index, length = chain["chain"], chain["length_before"]
        if not (isinstance(index, int) and 0 <= index < CHAINS and isinstance(length, int)):
            raise FixMapError("%s has no chain index or length" % where)
        spare = spares.get(register["spare"])
        if spare is None:
            raise FixMapError("register %s uses %s, which the spares do not list" % (
                register["register"], register["spare"]))
        wanted = {"CLK": clock["leaf_net"], "D": register["d"], "QN": register["qn"],
                  "SI": chain["si_net"], "SE": chain["se_net"]}
        for pin, net in wanted.items():
            if spare["pins"].get(pin) != net:
                raise FixMapError("register %s has %s on %s, its spare %s on %s" % (
                    register["register"], pin, net, spare["name"], spare["pins"].get(pin)))
        if not register["qn"].startswith(MADE_PREFIX):
            raise FixMapError("QN net %s of %s is not a net of the fix" % (register["qn"], register["register"]))
        registers.append(register)
    if len({register["spare"] for register in registers}) != len(registers):
        raise FixMapError("a spare flip-flop serves two registers")

    # Connections against the spares' pins and the nets
    changes = {}
    for number, connection in enumerate(fix["connections"]):
        where = "connections[%d]" % number
        _fields(connection, ("instance", "pin", "from", "to"), where)
        key = (_text(connection["instance"], where), _text(connection["pin"], where))
        for side in ("from", "to"):
            if connection[side] is not None:
                _text(connection[side], "%s.%s" % (where, side))
        if connection["from"] == connection["to"]:
            raise FixMapError("%s/%s does not change" % key)
        if key in changes:
            raise FixMapError("%s/%s is listed twice" % key)
        changes[key] = (connection["from"], connection["to"])
        spare = spares.get(key[0])
        if spare is not None and spare["pins"].get(key[1]) != connection["to"]:
            raise FixMapError("%s/%s goes to %s, the spare's pins say %s" % (key + (connection["to"],
                                                                                 spare["pins"].get(key[1]))))
    nets = {}
    for number, net in enumerate(fix["nets"]):
        where = "nets[%d]" % number
        _fields(net, ("name", "kind", "add", "remove"), where)
        name = _text(net["name"], where)
        if net["kind"] not in NET_KINDS:
            raise FixMapError("net %s is of kind %s" % (name, net["kind"]))
        if (net["kind"] == "made") != name.startswith(MADE_PREFIX):
            raise FixMapError("net %s is %s, and only made nets start with %s" % (name, net["kind"], MADE_PREFIX))
        if name in nets:
            raise FixMapError("net %s is listed twice" % name)
        if not isinstance(net["add"], list) or not isinstance(net["remove"], list):
            raise FixMapError("net %s has no add and remove lists" % name)
        nets[name] = ({_term(term, name) for term in net["add"]}, {_term(term, name) for term in net["remove"]})
    for key, (old, new) in changes.items():
        if new is not None and key not in nets.get(new, (set(), set()))[0]:
            raise FixMapError("%s/%s joins %s, which does not add it" % (key + (new,)))
        if old is not None and key not in nets.get(old, (set(), set()))[1]:
            raise FixMapError("%s/%s leaves %s, which does not remove it" % (key + (old,)))
    for name, (added, removed) in nets.items():
        for key in added:
            if changes.get(key, (None, None))[1] != name:
                raise FixMapError("net %s adds %s/%s, which no connection moves there" % ((name,) + key))
        for key in removed:
            if changes.get(key, (None, None))[0] != name:
                raise FixMapError("net %s removes %s/%s, which no connection moves away" % ((name,) + key))
    for spare in spares.values():
        for pin, net in spare["pins"].items():
            if net != spare["tie_net"] and (spare["name"], pin) not in changes and net is not None:
                raise FixMapError("%s/%s is on %s, and no connection puts it there" % (spare["name"], pin, net))
    if fix["nets_rerouted_bound"] != len(fix["nets"]):
        raise FixMapError("nets_rerouted_bound is %s for %d nets" % (fix["nets_rerouted_bound"], len(fix["nets"])))
    fix["spare_table"] = spares
    fix["net_table"] = nets
    fix["change_table"] = changes
    return fix


def layout_names(fix, present):
    """Name of each used spare in the layout: the spare's own, or its register's where the fix renamed it."""
    names = {}
    renamed = {register["spare"]: register["register"] for register in fix["registers"]}
    for name in fix["spare_table"]:
        if name in present:
            names[name] = name
        elif name in renamed and renamed[name] in present:
            names[name] = renamed[name]
        else:
            names[name] = None
    return names


def read_prefix(path):
    try:
        with open(path) as handle:
            prefix = json.load(handle)["prefix"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("fix_chains: can't read the spare prefix from %s: %s" % (path, error))
    if not isinstance(prefix, str) or not prefix:
        sys.exit("fix_chains: %s gives no spare prefix" % path)
    return prefix


# Chain report

ROW = re.compile(r"(\d+)\s+(\d+)\s+(\d+)\s+(\S+) \.\. (\S+)")
TOTAL = re.compile(r"scan flops (\d+), lockup latches (\d+), SE pins (\d+), clock gates (\d+)")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_report(path):
    """Rows and totals of a chain report. Any line that is not the header, a chain, the totals or blank fails."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit("fix_chains: can't read the chain report: %s" % error)
    rows, totals, header = {}, None, False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.split() == ["chain", "flops", "lockups", "first", "..", "last"]:
            header = True
            continue
        row = ROW.fullmatch(line.strip())
        total = TOTAL.fullmatch(line.strip())
        if row and header and totals is None and int(row.group(1)) not in rows:
            rows[int(row.group(1))] = (int(row.group(2)), int(row.group(3)), unescape(row.group(4)),
                                       unescape(row.group(5)))
        elif total and totals is None:
            totals = tuple(int(value) for value in total.groups())
        else:
            sys.exit("fix_chains: %s:%d: unparsed line '%s'" % (path, number, line))
    if sorted(rows) != list(range(CHAINS)) or totals is None:
        sys.exit("fix_chains: %s holds %d chains and %s totals" % (path, len(rows), "its" if totals else "no"))
    return rows, totals


# Netlist trace

class Design:
    def __init__(self, path):
        self.netlist = Netlist(path)
        self.loads = {}
        for instance in self.netlist.instances.values():
            for pin, net in instance.pins.items():
                if isinstance(net, str) and pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((instance, pin))

    def steps(self, net):
        """SI pins and scan_out ports reached from a net through repeaters and latches, with the latches passed."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, latches = frontier.pop()
            if not isinstance(net, str) or net in seen:
                continue
            seen.add(net)
            if net in self.netlist.outputs and net.startswith("scan_out["):
                found.append((None, net, latches))
            for instance, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append((instance, pin, latches))
                elif REPEATER.match(instance.cell) and pin == "A":
                    frontier.append((instance.pins.get("Y"), latches))
                elif LATCH.match(instance.cell) and pin == "D":
                    frontier.append((instance.pins.get("Q"), latches + 1))
        return found

    def on_scan_enable(self, net):
        inverted = False
        for _ in range(64):
            if net == "scan_en":
                return not inverted
            driver = self.netlist.driver.get(net)
            if driver is None or not REPEATER.match(driver[0].cell):
                return False
            inverted ^= bool(INVERTER.match(driver[0].cell))
            net = driver[0].pins.get("A")
        return False


def trace(design, index):
    """Flops of chain index from scan_in to scan_out, the latches on it and the first fault."""
    flops, lockups = [], 0
    net = "scan_in[%d]" % index
    while True:
        steps = design.steps(net)
        ports = [step for step in steps if step[0] is None]
        flops_reached = [step for step in steps if step[0] is not None]
        if ports and not flops_reached:
            if [port for _, port, _ in ports] != ["scan_out[%d]" % index]:
                return flops, lockups, "reaches %s" % ", ".join(port for _, port, _ in ports)
            return flops, lockups + ports[0][2], None
        if not steps:
            return flops, lockups, "ends after %s" % (flops[-1] if flops else "scan_in[%d]" % index)
        if len(flops_reached) != 1 or ports:
            return flops, lockups, "forks after %s into %d SI pins and %d ports" % (
                flops[-1] if flops else "scan_in[%d]" % index, len(flops_reached), len(ports))
        instance, _, latches = flops_reached[0]
        if instance.name in flops:
            return flops, lockups, "loops at %s" % instance.name
        flops.append(instance.name)
        lockups += latches
        net = instance.pins.get("QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the fixed layout")
    parser.add_argument("placement_report", help="chain report of the placement stage")
    parser.add_argument("fix_map", help="fix map of the metal fix")
    parser.add_argument("output", help="chain report to write")
    parser.add_argument("--plan", default=PLAN, help="spare plan, for the prefix of the spare cells")
    arguments = parser.parse_args()

    prefix = read_prefix(arguments.plan)
    try:
        fix = read_fix_map(arguments.fix_map)
    except FixMapError as error:
        sys.exit("fix_chains: fix map %s: %s" % (arguments.fix_map, error))
    rows, totals = read_report(arguments.placement_report)
    design = Design(arguments.netlist)
    instances = design.netlist.instances
    names = layout_names(fix, instances)
    faults = []

    # Chains as traced
    chains = []
    for index in range(CHAINS):
        flops, lockups, fault = trace(design, index)
        if fault:
            faults.append("chain %d %s" % (index, fault))
        chains.append((flops, lockups))
    position = {}
    for index, (flops, _) in enumerate(chains):
        for place, name in enumerate(flops):
            if name in position:
                faults.append("%s sits on chains %d and %d" % (name, position[name][0], index))
            position[name] = (index, place)

    # Inserted flops against the fix map
    inserted = {}
    for register in fix["registers"]:
        name = names[register["spare"]]
        chain = register["chain"]
        if name is None:
            faults.append("%s (register %s) is not in the netlist" % (register["spare"], register["register"]))
            continue
        inserted[name] = chain["chain"]
        instance = instances[name]
        for pin, net in (("SI", chain["si_net"]), ("SE", chain["se_net"]), ("QN", register["qn"])):
            if instance.pins.get(pin) != net:
                faults.append("%s pin %s is on %s, the fix map has %s" % (
                    name, pin, instance.pins.get(pin) or "no net", net))
        before = instances.get(chain["before"])
        if before is None or before.pins.get("SI") != register["qn"]:
            faults.append("SI of %s is on %s, not on %s from the QN of %s" % (
                chain["before"], before.pins.get("SI") if before else "no net", register["qn"], name))
        if rows[chain["chain"]][0] != chain["length_before"]:
            faults.append("chain %d had %d flops, the fix map says %d" % (
                chain["chain"], rows[chain["chain"]][0], chain["length_before"]))
        where = position.get(name)
        if where is None or where[0] != chain["chain"]:
            faults.append("%s is on %s, the fix map has chain %d" % (
                name, "no chain" if where is None else "chain %d" % where[0], chain["chain"]))
            continue
        flops = chains[where[0]][0]
        following = flops[where[1] + 1] if where[1] + 1 < len(flops) else None
        if following != chain["before"]:
            faults.append("%s sits before %s, the fix map has %s" % (name, following, chain["before"]))

    # Each chain against the placement report
    for index, (flops, lockups) in enumerate(chains):
        length, reported_lockups, first, last = rows[index]
        added = sum(1 for chain in inserted.values() if chain == index)
        if len(flops) != length + added:
            faults.append("chain %d has %d flops, the placement report %d and the fix map %d more" % (
                index, len(flops), length, added))
        if lockups != reported_lockups:
            faults.append("chain %d has %d lockup latches, the placement report %d" % (
                index, lockups, reported_lockups))
        kept = [name for name in flops if name not in inserted]
        if kept and (kept[0], kept[-1]) != (first, last):
            faults.append("chain %d runs from %s to %s, the placement report from %s to %s" % (
                index, kept[0], kept[-1], first, last))
    lengths = [len(flops) for flops, _ in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append("chains are not balanced, %d to %d flops" % (min(lengths), max(lengths)))

    # Every scan flop but the unused spares is on a chain
    used = {name for name in names.values() if name}
    off_chain = []
    for instance in instances.values():
        if not SCAN_FLOP.match(instance.cell):
            continue
        spare = instance.name.startswith(prefix) and instance.name not in used
        if spare and instance.name in position:
            faults.append("unused spare %s sits on chain %d" % (instance.name, position[instance.name][0]))
        elif not spare and instance.name not in position:
            off_chain.append(instance.name)
    if off_chain:
        faults.append("%d scan flops on no chain, first %s" % (len(off_chain), off_chain[0]))

    # Totals
    on_chains = [instances[name] for flops, _ in chains for name in flops]
    enabled = sum(1 for instance in on_chains if design.on_scan_enable(instance.pins.get("SE")))
    gates = sum(1 for instance in instances.values()
                if CLOCK_GATE.match(instance.cell) and design.on_scan_enable(instance.pins.get("SE")))
    counted = (len(on_chains), sum(lockups for _, lockups in chains), enabled, gates)
    expected = (totals[0] + len(inserted), totals[1], totals[2] + len(inserted), totals[3])
    for label, value, wanted in zip(("scan flops", "lockup latches", "SE pins", "clock gates"), counted, expected):
        if value != wanted:
            faults.append("%d %s, %d expected from the placement report and the fix map" % (value, label, wanted))

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        sys.exit("fix_chains: %d faults, %s not written" % (len(faults), arguments.output))

    with open(arguments.output, "w") as report:
        report.write("# Written by flow/fix_chains.py from %s, %s and %s\n" % (
            arguments.netlist, arguments.placement_report, arguments.fix_map))
        report.write("%-6s %6s %7s  %s\n" % ("chain", "flops", "lockups", "first .. last"))
        for index, (flops, lockups) in enumerate(chains):
            report.write("%-6d %6d %7d  %s .. %s\n" % (index, len(flops), lockups, escape(flops[0]), escape(flops[-1])))
        report.write("\nscan flops %d, lockup latches %d, SE pins %d, clock gates %d\n" % counted)
    grown = ", ".join("chain %d to %d" % (index, lengths[index]) for index in sorted(set(inserted.values())))
    print("fix_chains: %d chains of %d to %d flops, %d inserted (%s), written to %s" % (
        CHAINS, min(lengths), max(lengths), len(inserted), grown or "none", arguments.output))


if __name__ == "__main__":
    main()
