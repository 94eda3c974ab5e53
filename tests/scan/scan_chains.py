#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes the shift bench's chain map."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from netlist import OUTPUT_PINS, Netlist  # noqa: E402
from fix_chains import FixMapError, layout_names, read_fix_map, unescape  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CHAINS = 20
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
LATCH = re.compile(r"DLL\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
TIE = re.compile(r"TIE\w*_ASAP7")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting = 0
        self.source = None
        self.fault = None


# Walks back from scan_out[n] to a port. Scan flops count as stages and
# invert, because the kit's SDFH cells have only QN.
def trace(netlist, index):
    chain = Chain(index)
    net = "scan_out[%d]" % index
    seen = set()
    while True:
        if net in netlist.inputs:
            chain.source = net
            break
        if net not in netlist.driver:
            chain.fault = "net %s has no driver" % net
            break
        instance, pin = netlist.driver[net]
        if instance.name in seen:
            chain.fault = "loop at %s" % instance.name
            break
        seen.add(instance.name)
        if SCAN_FLOP.match(instance.cell):
            chain.flops.append(instance.name)
            chain.inverting += pin == "QN"
            net = instance.pins.get("SI")
        elif BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            chain.inverting += 1
            net = instance.pins.get("A")
        elif LATCH.match(instance.cell):
            net = instance.pins.get("D")
        else:
            chain.fault = "passes through %s (%s)" % (instance.name, instance.cell)
            break
        if not isinstance(net, str):
            chain.fault = "%s has no scan input" % instance.name
            break
    chain.flops.reverse()
    if chain.fault is None and chain.source != "scan_in[%d]" % index:
        chain.fault = "starts at %s" % chain.source
    return chain


# True when the net is scan_en itself or reaches it through buffers and an
# even number of inverters (repair builds pairs of them into long trees)
def on_scan_enable(netlist, net):
    inverted = False
    for _ in range(64):
        if net == "scan_en":
            return not inverted
        driver = netlist.driver.get(net)
        if driver is None:
            return False
        if INVERTER.match(driver[0].cell):
            inverted = not inverted
        elif not BUFFER.match(driver[0].cell):
            return False
        net = driver[0].pins.get("A")
    return False


def read_prefix(path):
    try:
        with open(path) as handle:
            prefix = json.load(handle)["prefix"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("FAULT can't read the spare prefix from %s: %s" % (path, error))
    if not isinstance(prefix, str) or not prefix:
        sys.exit("FAULT %s gives no spare prefix" % path)
    return prefix


def input_pins(folder, cells, direction="INPUT"):
    """Input (or output) pins of the given cells, from the kit's LEF views."""
    pins = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1] if words[1] in cells else None
                    pin = None
                    if macro:
                        pins[macro] = []
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", direction]:
                    pins[macro].append(pin)
    return pins


def read_report(path):
    lengths, ends = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
                if len(fields) == 6 and fields[4] == "..":
                    ends[int(fields[0])] = (unescape(fields[3]), unescape(fields[5]))
    return lengths, ends


def check_used(instance, spare, signal_pins):
    """A used spare has exactly the nets that the fix map gives its pins, and is no longer all on its tie net."""
    faults = []
    for pin in sorted(set(signal_pins) | set(spare["pins"])):
        net = instance.pins.get(pin)
        net = net if isinstance(net, str) else None
        if pin not in signal_pins:
            faults.append("used spare %s has no pin %s, which the fix map lists" % (instance.name, pin))
        elif net != spare["pins"].get(pin):
            faults.append("used spare %s pin %s is on %s, the fix map has %s"
                          % (instance.name, pin, net or "no net", spare["pins"].get(pin) or "no net"))
    inputs = [instance.pins.get(pin) for pin in signal_pins if pin not in OUTPUT_PINS]
    if inputs and all(net == spare["tie_net"] for net in inputs):
        faults.append("used spare %s is still on its tie net %s" % (instance.name, spare["tie_net"]))
    return faults


def write_map(path, lengths, inverted):
    with open(path, "w") as handle:
        handle.write("// Chain map of the netlist under test\n`timescale 1ns/1ps\n\n")
        handle.write("package scan_chain_map;\n")
        handle.write("  localparam int CHAINS = %d;\n" % len(lengths))
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join("1'b%d" % bit for bit in inverted))
        handle.write("  localparam int LONGEST = %d;\n" % max(lengths))
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="SystemVerilog chain map to write")
    parser.add_argument("--report", help="chain report of the layout to compare against")
    parser.add_argument("--plan", default=os.path.join(ROOT, "eco", "spares", "plan.json"),
                        help="spare plan that gives the prefix of the spare cells")
    parser.add_argument("--lef", default=KIT_LEF, help="folder of the kit's LEF views")
    parser.add_argument("--fix-map", help="fix map of a metal fix, whose used spares count as chain flops and gates")
    arguments = parser.parse_args()

    prefix = read_prefix(arguments.plan)
    netlist = Netlist(arguments.netlist)
    faults = []

    # Spares that a metal fix uses, with their pins and the chains of their flops
    used, registers = {}, {}
    if arguments.fix_map:
        try:
            fix = read_fix_map(arguments.fix_map)
        except FixMapError as error:
            sys.exit("FAULT fix map %s: %s" % (arguments.fix_map, error))
        names = layout_names(fix, netlist.instances)
        for spare, name in sorted(names.items(), key=lambda item: item[0]):
            if name is None:
                faults.append("used spare %s is not in the netlist" % spare)
            else:
                used[name] = fix["spare_table"][spare]
        for register in fix["registers"]:
            if names[register["spare"]]:
                registers[names[register["spare"]]] = register["chain"]

    # Spares stay off the chains, with every input on a net from a spare tie
    # cell and every output open, unless the fix map uses them
    spares = [instance for instance in netlist.instances.values()
              if instance.name.startswith(prefix) or instance.name in used]
    cells = {instance.cell for instance in spares}
    pins = input_pins(arguments.lef, cells) if spares else {}
    outputs = input_pins(arguments.lef, cells, "OUTPUT") if spares else {}
    users = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if isinstance(net, str):
                users.setdefault(net, []).append((instance.name, pin))
    loose_spares = []
    for instance in spares:
        if instance.cell not in pins:
            faults.append("no LEF view of %s for spare %s" % (instance.cell, instance.name))
            continue
        if instance.name in used:
            faults.extend(check_used(instance, used[instance.name], pins[instance.cell] + outputs[instance.cell]))
            continue
        if TIE.match(instance.cell):
            continue
        for pin in outputs[instance.cell]:
            net = instance.pins.get(pin)
            if isinstance(net, str) and (len(users.get(net, [])) > 1 or net in netlist.outputs):
                faults.append("output %s of unused spare %s drives net %s" % (pin, instance.name, net))
        for pin in pins[instance.cell]:
            net = instance.pins.get(pin)
            driver = netlist.driver.get(net) if isinstance(net, str) else None
            if not (driver and TIE.match(driver[0].cell) and driver[0].name.startswith(prefix)):
                loose_spares.append("%s/%s on %s" % (instance.name, pin, net if isinstance(net, str) else "no net"))
    if loose_spares:
        faults.append("%d spare inputs not on a tie net, first %s" % (len(loose_spares), loose_spares[0]))
    if spares and used:
        print("spares %d, %d used by the fix map, %d set aside, %d of them tie cells, %d inputs off a tie net"
              % (len(spares), len(used), len(spares) - len(used),
                 sum(1 for instance in spares if TIE.match(instance.cell)), len(loose_spares)))
    elif spares:
        print("spares %d set aside, %d of them tie cells, %d inputs off a tie net"
              % (len(spares), sum(1 for instance in spares if TIE.match(instance.cell)), len(loose_spares)))

    # Chains
    chains = [trace(netlist, index) for index in range(CHAINS)]
    for chain in chains:
        if chain.fault:
            faults.append("chain %d: %s" % (chain.index, chain.fault))
    on_chains = [name for chain in chains for name in chain.flops]
    scan_flops = [instance for instance in netlist.instances.values()
                  if SCAN_FLOP.match(instance.cell)
                  and (not instance.name.startswith(prefix) or instance.name in registers)]
    for name in on_chains:
        if name.startswith(prefix) and name not in registers:
            faults.append("spare %s sits on a chain" % name)
    for name, wanted in sorted(registers.items()):
        chain = next((chain for chain in chains if name in chain.flops), None)
        if chain is None or chain.index != wanted["chain"]:
            faults.append("used spare flop %s is on %s, the fix map has chain %d"
                          % (name, "no chain" if chain is None else "chain %d" % chain.index, wanted["chain"]))
            continue
        place = chain.flops.index(name)
        following = chain.flops[place + 1] if place + 1 < len(chain.flops) else None
        if following != wanted["before"]:
            faults.append("used spare flop %s sits before %s, the fix map has %s" % (name, following, wanted["before"]))
    if len(set(on_chains)) != len(on_chains):
        faults.append("a scan flop sits on two chains")
    if len(on_chains) != len(scan_flops):
        faults.append("%d scan flops, %d of them on chains" % (len(scan_flops), len(on_chains)))

    # Scan enable
    loose = [instance.name for instance in netlist.instances.values()
             if (SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell))
             and (not instance.name.startswith(prefix) or instance.name in registers)
             and not on_scan_enable(netlist, instance.pins.get("SE"))]
    if loose:
        faults.append("%d SE pins not driven by scan_en, first %s" % (len(loose), loose[0]))

    # Lengths
    lengths = [len(chain.flops) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append("chains unbalanced, %d to %d flops" % (min(lengths), max(lengths)))
    print("chains %d, scan flops %d, lengths %d to %d, inverting chains %d"
          % (CHAINS, len(scan_flops), min(lengths), max(lengths), sum(chain.inverting % 2 for chain in chains)))

    # The report gives what the layout stitched, so the simulation expects
    # that length even where the netlist disagrees.
    if arguments.report and not os.path.exists(arguments.report):
        faults.append("no chain report %s" % arguments.report)
    elif arguments.report:
        reported, ends = read_report(arguments.report)
        for chain in chains:
            if reported.get(chain.index) != len(chain.flops):
                faults.append("chain %d: %d flops in the netlist, %s in the chain report"
                              % (chain.index, len(chain.flops), reported.get(chain.index)))
            elif chain.flops and chain.index in ends and ends[chain.index] != (chain.flops[0], chain.flops[-1]):
                faults.append("chain %d runs from %s to %s in the netlist, from %s to %s in the chain report"
                              % ((chain.index, chain.flops[0], chain.flops[-1]) + ends[chain.index]))
        lengths = [reported.get(index, length) for index, length in enumerate(lengths)]

    # A broken chain is expected to invert once per flop, as a whole one does
    inverted = [length % 2 if chain.fault else chain.inverting % 2 for chain, length in zip(chains, lengths)]
    write_map(arguments.map, lengths, inverted)
    for fault in faults:
        print("FAULT " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
