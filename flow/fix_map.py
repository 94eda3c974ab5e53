#!/usr/bin/env python3
"""Metal-only fix from a resynthesized netlist onto the spares of a routed one.

    fix_map.py OLD.v NEW.v OLD.def --spare-map CSV --plan JSON --chains RPT --lib-dir DIR -o MAP.json
"""

import argparse
import collections
import glob
import itertools
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "netlist"))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "scan"))
import defread  # noqa: E402
import eco_patch  # noqa: E402
import scan_chains  # noqa: E402
from eco_patch import MASK, CONSTANTS, Function, evaluate, smt, smt_name  # noqa: E402
from spare_plan import slope_ps_per_ff  # noqa: E402


class FixError(Exception):
    pass


def liberty(lib_dir):
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            paths += glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (group, flavour)))
    paths += [os.path.join(lib_dir, "fakeram7_64x256.lib"), os.path.join(lib_dir, "fakeram_256x128.lib")]
    if len(paths) != 17:
        raise FixError("expected 17 Liberty files, found %d" % len(paths))
    return eco_patch.read_liberty(paths)


# Values with some nets forced, for the rectification search

def values_with(sim, nets, forced):
    values = dict(forced)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in CONSTANTS or current in sim.netlist.inputs or sim.source_key(current) is not None \
                    or current not in sim.output_pin:
                values[current] = sim.net_value(current)
                stack.pop()
                continue
            instance, pin = sim.output_pin[current]
            inputs = {name: instance.pins[name] for name, (direction, _) in sim.cells[instance.cell].items()
                      if direction == "input" and name in instance.pins}
            missing = [item for item in inputs.values() if item not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate(sim.function(instance.cell, pin),
                                       {name: values[item] for name, item in inputs.items()})
            stack.pop()
        return values[net]

    return [value(net) for net in nets]


def fanout(sim, net, limit=2000):
    """Endpoints (instance, pin) reached from a net through combinational cells."""
    reached = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        for name, pin in sim.loads.get(current, []):
            if name == "<port>":
                reached.add((name, pin))
                continue
            instance = sim.netlist.instances[name]
            if sim.is_sequential(instance.cell):
                reached.add((name, pin))
                continue
            for out_pin, out_net in instance.pins.items():
                if sim.cells[instance.cell].get(out_pin, (None,))[0] == "output":
                    stack.append(out_net)
    return reached


def cone(sim, net, depth):
    """Combinational nets behind a net, nearest first."""
    order = []
    frontier = [net]
    seen = {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            order.append(current)
            driver = sim.output_pin.get(current)
            if driver is None or sim.is_sequential(driver[0].cell) or current in CONSTANTS:
                continue
            instance = driver[0]
            for name, (direction, _) in sim.cells[instance.cell].items():
                item = instance.pins.get(name)
                if direction == "input" and isinstance(item, str) and item not in seen and item not in CONSTANTS:
                    seen.add(item)
                    following.append(item)
        frontier = following
    return order


# Spare functions

class Gate:
    def __init__(self, function, master, cells):
        self.function = function
        self.master = master
        pins = cells[master]
        self.inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        self.output = [pin for pin, (direction, _) in pins.items() if direction == "output"][0]
        self.tree = Function(pins[self.output][1]).tree

    def value(self, assignment):
        return evaluate(self.tree, assignment)


def assignments(count, literals):
    if count == 0:
        yield ()
        return
    for first in range(len(literals)):
        for rest in assignments(count - 1, literals):
            yield (first,) + rest


def smallest_circuit(gates, literals, care, target):
    """The cheapest single spare gate, with inverters on its inputs where needed, whose output
    equals target wherever care is set. literals: list of (label, value, inverted, cost)."""
    best = None
    for label, value, inverted, cost in literals:
        if (value ^ target) & care == 0 and (best is None or cost < best[0]):
            best = (cost, None, {"Y": label}, 0)
    # Fewest spares first, then the gate with the fewest pins
    for gate in sorted(gates, key=lambda item: (len(item.inputs), item.function)):
        if gate.function in ("inv", "inv_q", "inv4", "buf4", "sdff"):
            continue
        for choice in assignments(len(gate.inputs), literals):
            cost = 1 + sum(literals[index][3] for index in set(choice))
            if best is not None and (cost, len(gate.inputs)) >= (best[0], best[3]):
                continue
            values = {pin: literals[index][1] for pin, index in zip(gate.inputs, choice)}
            if (gate.value(values) ^ target) & care == 0:
                best = (cost, gate, {pin: literals[index][0] for pin, index in zip(gate.inputs, choice)},
                        len(gate.inputs))
    return best[:3] if best else None


def prove(query):
    result = subprocess.run(["z3", "-in", "-T:120"], input=query, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise FixError("z3 gave no answer: %s %s" % (answer, result.stderr))
    return answer == "unsat"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("old_def")
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the placement stage")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", default="to_fabric_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top-metal", type=int, default=4, help="highest metal that the fix's new wiring may use")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except FixError as error:
        sys.exit("fix map: %s" % error)


def run(arguments):
    cells = liberty(arguments.lib_dir)
    plan = json.load(open(arguments.plan))
    sources = eco_patch.Sources(arguments.seed)
    old = eco_patch.Simulated(arguments.old, cells, sources)
    new = eco_patch.Simulated(arguments.new, cells, sources)
    layout = defread.Def(arguments.old_def)
    # Highest metal of each net's routed wiring in the start DEF
    def_text = open(arguments.old_def).read()
    nets_text = def_text[def_text.index("\nNETS"):def_text.index("\nEND NETS")]
    net_top = {}
    for match in re.finditer(r"\n\s*- (\S+)([^;]*);", nets_text):
        layers = re.findall(r"(?:ROUTED|NEW) M(\d)", match.group(2))
        net_top[defread.unescape(match.group(1))] = max([int(n) for n in layers] or [0])
    del def_text, nets_text

    def top_layer(net):
        if net not in net_top:
            raise FixError("net %s is not in %s" % (net, arguments.old_def))
        return net_top[net]

    wire = plan["wire"]
    clock_wire = plan["clock_wire"]
    budget = plan["budget_ps"]
    distance_of = {kind: group["distance_um"] for kind, group in plan["groups"].items()}

    # Places, um, of instances and ports
    def place(name):
        if name == "<port>":
            return None
        item = layout.components.get(name)
        if item and item[1]:
            return item[1][:2]
        return None

    def port_place(name):
        item = layout.pins.get(name)
        return item[1] if item else None

    def pin_places(sim, net):
        points = []
        for name, _ in sim.loads.get(net, []):
            point = place(name) if name != "<port>" else None
            if point:
                points.append(point)
        driver = sim.output_pin.get(net)
        if driver:
            point = place(driver[0].name)
            if point:
                points.append(point)
        if net in sim.netlist.inputs or net in sim.netlist.outputs:
            point = port_place(net)
            if point:
                points.append(point)
        return points

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # 1. Endpoints that differ, and registers that are new
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = sorted(set(old_points) & set(new_points))
    changed = [point for point in common if old.net_value(old_points[point]) != new.net_value(new_points[point])]
    new_registers = sorted(name for name, instance in new.netlist.instances.items()
                           if instance.cell.startswith("DFF") and name not in old.netlist.instances)
    gone = sorted(name for name, instance in old.netlist.instances.items()
                  if instance.cell.startswith(("SDF", "DFF")) and name not in new.netlist.instances
                  and not name.startswith("spare_"))
    print("endpoints in both netlists: %d, differing on %d random patterns: %d" %
          (len(common), eco_patch.PATTERNS, len(changed)))
    for point in changed:
        print("  changed  %s" % point)
    print("registers only in the new netlist: %d" % len(new_registers))
    for name in new_registers:
        print("  new      %s" % name)
    if gone:
        raise FixError("registers missing from the new netlist: %s" % ", ".join(gone[:10]))
    only_new = sorted(set(new_points) - set(old_points))
    unexplained = [point for point in only_new if point.split("/")[0] not in new_registers
                   and not new.netlist.instances[point.split("/")[0]].cell.startswith("ICG")]
    if unexplained:
        raise FixError("endpoints of the new netlist with no match: %s" % ", ".join(unexplained[:10]))

    # A new register's output is a free source in both netlists
    register_key = {name: "state:%s/QN" % name for name in new_registers}
    register_value = {name: sources.get(key) for name, key in register_key.items()}

    # Routed nets by value, for matching
    by_value = collections.defaultdict(list)
    for net, (instance, _) in old.output_pin.items():
        if instance.cell.startswith("ICG") or instance.name.startswith("spare_"):
            continue
        by_value[old.net_value(net)].append(net)
    for port in old.netlist.inputs:
        by_value[old.net_value(port)].append(port)

    def literal_for(new_net, anchor):
        """An existing net, or a new register's QN, that equals new_net or its complement, proved."""
        value = new.net_value(new_net)
        for name in new_registers:
            for inverted in (False, True):
                if register_value[name] ^ (MASK if inverted else 0) != value:
                    continue
                lines, keys = [], set()
                new.smt_cone(new_net, "n", lines, keys, set())
                keys.add(register_key[name])
                right = smt_name("s", register_key[name])
                if inverted:
                    right = "(not %s)" % right
                header = ["(declare-const %s Bool)" % smt_name("s", key) for key in sorted(keys)]
                query = "\n".join(header + lines + ["(assert (not (= %s %s)))" % (smt_name("n", new_net), right),
                                                     "(check-sat)"]) + "\n"
                if prove(query):
                    return ("register", name, inverted)
        for inverted in (False, True):
            candidates = by_value.get(value ^ (MASK if inverted else 0), [])
            candidates = sorted(candidates, key=lambda net: (min([manhattan(p, anchor) for p in pin_places(old, net)]
                                                                 or [1e9]), net))
            for net in candidates[:6]:
                if eco_patch.proved_equal(old, net, new, new_net, inverted):
                    return ("net", net, inverted)
        return None

    # 2. Clock root of each new register: the gate of registers that share its clock in the new netlist
    def root_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in old.netlist.inputs:
                return "port " + net
            driver = old.output_pin.get(net)
            if not driver:
                return None
            instance = driver[0]
            if instance.cell.startswith("ICG"):
                return instance.name
            if not re.match(r"(BUF|INV|CKINV|HB)", instance.cell):
                return None
            net = instance.pins["A"]
        return None

    leaf_sinks = collections.defaultdict(list)
    leaf_driver = {}
    for instance in old.netlist.instances.values():
        net = instance.pins.get("CLK")
        if not isinstance(net, str) or not instance.cell.startswith("SDF"):
            continue
        point = place(instance.name)
        if point:
            leaf_sinks[net].append(point)
        driver = old.output_pin.get(net)
        if driver:
            leaf_driver[net] = driver[0]
    leaf_root = {net: root_of(net) for net in leaf_sinks}

    registers = []
    for name in new_registers:
        instance = new.netlist.instances[name]
        clock = instance.pins["CLK"]
        siblings = [load for load, pin in new.loads.get(clock, []) if pin == "CLK" and load in old.netlist.instances]
        if clock == "clk":
            roots = {"port clk"}
            enable = None
        else:
            gate = new.output_pin[clock][0]
            if not gate.cell.startswith("ICG"):
                raise FixError("%s: clock from %s, not a clock gate" % (name, gate.cell))
            enable = gate.pins["ENA"]
            roots = set()
            for sibling in siblings:
                root = leaf_root.get(old.netlist.instances[sibling].pins["CLK"])
                if root and not root.startswith("port"):
                    roots.add(root)
            proved = set()
            for root in roots:
                old_gate = old.netlist.instances[root]
                if old.net_value(old_gate.pins["ENA"]) == new.net_value(enable) and \
                        eco_patch.proved_equal(old, old_gate.pins["ENA"], new, enable, False):
                    proved.add(root)
            roots = proved
        if not roots:
            raise FixError("%s: no clock gate of the routed netlist has the enable of %s" % (name, clock))
        anchor_points = [place(s) for s in siblings if place(s)]
        if not anchor_points:
            raise FixError("%s: no placed register shares its clock" % name)
        anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
                  sum(p[1] for p in anchor_points) / len(anchor_points))
        registers.append({"register": name, "roots": sorted(roots), "d_net": instance.pins["D"], "anchor": anchor,
                          "siblings": siblings, "enable": enable})
        print("%s: clock root %s (%d registers share its clock gate in the new netlist)" %
              (name, ", ".join(sorted(roots)), len(siblings)))

    for register in registers:
        found = literal_for(register["d_net"], register["anchor"])
        if found is None:
            raise FixError("%s: D matches no routed net, complement or new register" % register["register"])
        register["d"] = found
        print("%s: D is %s%s %s" % (register["register"], "the complement of " if found[2] else "", found[0], found[1]))

    # 3. Rectification of each changed endpoint: a net of its routed cone that a spare gate replaces
    gates = {}
    spares = []
    for line in open(arguments.spare_map).read().splitlines()[1:]:
        name, group, kind, function, master, flavour, x, y, orient, tie_net, why = line.split(",")
        spares.append({"name": name, "group": int(group), "kind": kind, "function": function, "master": master,
                       "x": float(x), "y": float(y), "tie_net": tie_net})
        if kind == "gates" and function not in gates:
            gates[function] = Gate(function, master, cells)
    changed_set = set(changed)
    rectified = []
    pending = list(changed)
    while pending:
        point = pending[0]
        name, pin = point.split("/", 1)
        best = None
        for net in cone(old, old_points[point], 6):
            reached = fanout(old, net)
            if reached is None:
                continue
            # every endpoint behind the net must be one that changes
            targets = sorted({"%s/%s" % item for item in reached})
            if point not in targets or any(t not in changed_set for t in targets):
                continue
            nets = [old_points[t] for t in targets]
            low = values_with(old, nets, {net: 0})
            high = values_with(old, nets, {net: MASK})
            care = 0
            want = 0
            feasible = True
            for target, value_low, value_high in zip(targets, low, high):
                goal = new.net_value(new_points[target])
                differ = value_low ^ value_high
                if (value_low ^ goal) & ~differ & MASK:
                    feasible = False
                    break
                want_here = ~(goal ^ value_high) & MASK
                if (want_here ^ want) & care & differ:
                    feasible = False
                    break
                want = (want & ~differ) | (want_here & differ)
                care |= differ
            if not feasible:
                continue
            literals = [(("net", net, False), old.net_value(net), False, 0),
                        (("net", net, True), MASK ^ old.net_value(net), True, 1)]
            for register in new_registers:
                literals.append((("register", register, False), register_value[register], False, 0))
                literals.append((("register", register, True), MASK ^ register_value[register], True, 1))
            circuit = smallest_circuit(list(gates.values()), literals, care, want)
            if circuit is None:
                continue
            if best is None or circuit[0] < best[1][0] or \
                    (circuit[0] == best[1][0] and len(targets) > len(best[2])):
                best = (net, circuit, targets)
        if best is None:
            raise FixError("%s: no single spare gate rectifies it" % point)
        net, (cost, gate, pins), targets = best
        rectified.append({"net": net, "gate": gate, "pins": pins, "targets": targets, "cost": cost})
        print("rectify %s at %s: %s" % (", ".join(targets), net,
                                          "%s %s" % (gate.function, pins) if gate else "rewire to %s" % pins["Y"]))
        pending = [p for p in pending if p not in targets]

    # Proof of each rectification: the routed cone with the net replaced against the new cone
    for item in rectified:
        for target in item["targets"]:
            lines, keys = [], set()
            done = set()
            old.smt_cone(item["net"], "p", lines, keys, set())

            def term(label):
                kind, name, inverted = label
                if kind == "net":
                    text = smt_name("p", name)
                else:
                    keys.add(register_key[name])
                    text = smt_name("s", register_key[name])
                return "(not %s)" % text if inverted else text
            if item["gate"] is None:
                expression = term(item["pins"]["Y"])
            else:
                names = {pin: term(label) for pin, label in item["pins"].items()}
                expression = smt(item["gate"].tree, names)
            lines.append("(define-fun %s () Bool %s)" % (smt_name("o", item["net"]), expression))
            done.add(item["net"])
            old.smt_cone(old_points[target], "o", lines, keys, done)
            new.smt_cone(new_points[target], "n", lines, keys, set())
            header = ["(declare-const %s Bool)" % smt_name("s", key) for key in sorted(keys)]
            query = "\n".join(header + lines + ["(assert (not (= %s %s)))" % (
                smt_name("n", new_points[target]), smt_name("o", old_points[target])), "(check-sat)"]) + "\n"
            if not prove(query):
                raise FixError("rectification of %s at %s is not proved" % (target, item["net"]))
    print("rectifications proved by z3: %d" % sum(len(item["targets"]) for item in rectified))

    # 4. Chains
    netlist = old.netlist
    chains = [scan_chains.trace(netlist, index) for index in range(scan_chains.CHAINS)]
    for chain in chains:
        if chain.fault:
            raise FixError("scan chain %d: %s" % (chain.index, chain.fault))
    reported, _ = scan_chains.read_report(arguments.chains)
    for chain in chains:
        if reported.get(chain.index) != len(chain.flops):
            raise FixError("chain %d: %d flops traced, %s in %s" % (chain.index, len(chain.flops),
                                                                   reported.get(chain.index), arguments.chains))
    shortest = min(len(chain.flops) for chain in chains)

    # 5. Spares, nearest first
    used = set()
    prefix = arguments.prefix
    made = []

    def made_net(label):
        name = "%s%s" % (prefix, label)
        made.append(name)
        return name

    def nearest(function, nets_points, kind):
        limit = distance_of[kind]
        choice = None
        for spare in spares:
            if spare["function"] not in (function if isinstance(function, tuple) else (function,)) \
                    or spare["name"] in used:
                continue
            point = (spare["x"], spare["y"])
            distances = [min(manhattan(point, p) for p in points) for points in nets_points if points]
            if not distances:
                continue
            score = (max(distances) > limit, sum(distances))
            if choice is None or score < choice[0]:
                choice = (score, spare, distances)
        if choice is None:
            raise FixError("no unused %s spare" % function)
        if choice[0][0]:
            raise FixError("nearest %s spare %s is %.1f um from a net it joins, over %.0f um" %
                           (function, choice[1]["name"], max(choice[2]), limit))
        used.add(choice[1]["name"])
        return choice[1], choice[2]

    slope_cache = {}

    def slope(master):
        if master not in slope_cache:
            slope_cache[master] = slope_ps_per_ff(arguments.lib_dir, master)
        return slope_cache[master]

    def wire_delay(drive, length):
        return drive * wire["capacitance_ff_per_um"] * length + \
            0.5 * wire["resistance_kohm_per_um"] * wire["capacitance_ff_per_um"] * length ** 2

    connections = []
    used_spares = []
    record_registers = []
    estimates = []
    chains_taken = set()

    def connect(spare, pin, net):
        connections.append({"instance": spare["name"], "pin": pin, "from": spare["tie_net"] if pin != "output"
                            else None, "to": net})

    # Spare flops, chosen together: each within the flop distance of its clock leaf and D net, and near
    # the other registers and rectified nets it feeds
    flop_spares = [spare for spare in spares if spare["function"] == "sdff"]
    limit = distance_of["flops"]
    gate_limit = distance_of["gates"]
    candidates = []
    for register in registers:
        kind, net, inverted = register["d"]
        d_points = pin_places(old, net) if kind == "net" else []
        leafs = [leaf for leaf, root in leaf_root.items() if root in register["roots"]]
        options = []
        for spare in flop_spares:
            point = (spare["x"], spare["y"])
            leaf = min(leafs, key=lambda n: (min(manhattan(point, p) for p in leaf_sinks[n]), n))
            leaf_distance = min(manhattan(point, p) for p in leaf_sinks[leaf])
            d_distance = min([manhattan(point, p) for p in d_points] or [0])
            if leaf_distance <= limit and d_distance <= (gate_limit * 2 if inverted else limit):
                options.append((leaf_distance + d_distance, spare, leaf, leaf_distance, d_distance))
        options.sort(key=lambda item: (item[0], item[1]["name"]))
        if not options:
            raise FixError("%s: no spare flop within %.0f um of its clock leaf and D net" %
                           (register["register"], limit))
        candidates.append(options[:12])
    best = None
    for combination in itertools.product(*candidates):
        names = [option[1]["name"] for option in combination]
        if len(set(names)) != len(names):
            continue
        cost = sum(option[0] for option in combination)
        point = {register["register"]: (option[1]["x"], option[1]["y"])
                 for register, option in zip(registers, combination)}
        feasible = True
        for register in registers:
            kind, name, inverted = register["d"]
            if kind == "register":
                cost += manhattan(point[register["register"]], point[name])
        for item in rectified:
            for label in item["pins"].values():
                if label[0] == "register":
                    distance = min(manhattan(point[label[1]], p) for p in pin_places(old, item["net"]))
                    feasible &= distance <= gate_limit * 2
                    cost += distance
        if feasible and (best is None or cost < best[0]):
            best = (cost, combination)
    if best is None:
        raise FixError("no set of spare flops reaches every net that the new registers join")
    qn_net = {}
    for register, option in zip(registers, best[1]):
        _, spare, leaf, leaf_distance, d_distance = option
        used.add(spare["name"])
        register["spare"] = spare
        qn_net[register["register"]] = made_net("%s_qn" % re.sub(r"\W+", "_", register["register"].split("$")[0]))
        register["leaf"] = leaf
        register["leaf_distance"] = leaf_distance
        register["d_distance"] = d_distance
        print("%s: spare %s, leaf net %s at %.1f um, D net at %.1f um" %
              (register["register"], spare["name"], leaf, leaf_distance, d_distance))

    # Inverters for complemented inputs: the flop group's own one for its QN, else the nearest
    inverter_out = {}

    def inverted_net(label, near):
        if label in inverter_out:
            return inverter_out[label]
        kind, name, _ = label
        source = qn_net[name] if kind == "register" else name
        own = None
        if kind == "register":
            group = next(r for r in registers if r["register"] == name)["spare"]["group"]
            own = next((s for s in spares if s["group"] == group and s["function"] == "inv_q"
                        and s["name"] not in used), None)
        points = [(r["spare"]["x"], r["spare"]["y"]) for r in registers if r["register"] == name] \
            if kind == "register" else pin_places(old, name)
        # The inverter that gives the least wire delay from the source through it, at the flow's
        # wire model; a long net takes the larger inverter of a gate group
        source_slope = slope(next(r for r in registers if r["register"] == name)["spare"]["master"]) \
            if kind == "register" else slope(old.output_pin[name][0].cell)
        choice = None
        for spare in spares:
            if spare["function"] not in ("inv", "inv_q", "inv4") or spare["name"] in used:
                continue
            point = (spare["x"], spare["y"])
            into = min(manhattan(point, p) for p in points)
            out = min(manhattan(point, p) for p in near)
            if min(into, out) > distance_of["gates"]:
                continue
            delay = wire_delay(source_slope, into) + wire_delay(slope(spare["master"]), out)
            score = (delay, spare["function"] != "inv_q" or spare["group"] != (own or {}).get("group"), into + out)
            if choice is None or score < choice[0]:
                choice = (score, spare)
        if choice is None:
            raise FixError("no inverter within %.0f um of %s or its loads" % (distance_of["gates"], source))
        spare = choice[1]
        used.add(spare["name"])
        output = made_net("%s_n" % re.sub(r"\W+", "_", (name.split("$")[0] if kind == "register" else name)))
        connect(spare, "A", source)
        connections.append({"instance": spare["name"], "pin": "Y", "from": None, "to": output})
        used_spares.append((spare, {"A": source, "Y": output}, "inverts %s" % source))
        inverter_out[label] = output
        return output

    def resolve(label, near):
        kind, name, inverted = label
        if inverted:
            return inverted_net(label, near)
        return qn_net[name] if kind == "register" else name

    for register in registers:
        spare = register["spare"]
        point = [(spare["x"], spare["y"])]
        d = resolve(register["d"], point)
        # A chain net wired above the fix's own layers would take a via up to its old wire, so the
        # nearest flop whose scan input net stays within them comes first
        chain_choice = None
        for chain in chains:
            if len(chain.flops) != shortest or chain.index in chains_taken:
                continue
            for flop in chain.flops[1:]:
                flop_point = place(flop)
                if flop_point is None:
                    continue
                distance = manhattan(point[0], flop_point)
                if distance > distance_of["flops"]:
                    continue
                high = top_layer(netlist.instances[flop].pins["SI"]) > arguments.top_metal
                score = (high, distance)
                if chain_choice is None or score < chain_choice[0]:
                    chain_choice = (score, chain, flop)
        if chain_choice is None:
            raise FixError("%s: no flop of a chain of %d within %.0f um" % (register["register"], shortest,
                                                                            distance_of["flops"]))
        (_, distance), chain, flop = chain_choice
        chains_taken.add(chain.index)
        before = netlist.instances[flop]
        si_net = before.pins["SI"]
        se_net = before.pins["SE"]
        pins = {"CLK": register["leaf"], "D": d, "SE": se_net, "SI": si_net, "QN": qn_net[register["register"]]}
        for pin in ("CLK", "D", "SE", "SI"):
            connect(spare, pin, pins[pin])
        connections.append({"instance": spare["name"], "pin": "QN", "from": None, "to": pins["QN"]})
        connections.append({"instance": flop, "pin": "SI", "from": si_net, "to": pins["QN"]})
        used_spares.append((spare, pins, "register %s" % register["register"].split("$")[0]))
        buffer = leaf_driver[register["leaf"]]
        record_registers.append({
            "register": register["register"], "spare": spare["name"], "d": d, "qn": pins["QN"],
            "clock": {"leaf_net": register["leaf"], "buffer": buffer.name, "root": ", ".join(register["roots"])},
            "chain": {"chain": chain.index, "length_before": len(chain.flops), "before": flop, "si_net": si_net,
                      "se_net": se_net}})
        print("%s: chain %d before %s (%.1f um), SE net %s" % (register["register"], chain.index, flop, distance,
                                                              se_net))

    for index, item in enumerate(rectified):
        loads = [t.split("/", 1) for t in item["targets"]]
        load_points = [place(name) for name, _ in loads if place(name)]
        if item["gate"] is None:
            output = resolve(item["pins"]["Y"], load_points)
        else:
            inputs = {}
            for pin, label in item["pins"].items():
                if label[2]:
                    inputs[pin] = resolve(label, load_points)
            nets_points = [load_points]
            for pin, label in item["pins"].items():
                if pin in inputs:
                    continue
                kind, name, _ = label
                nets_points.append(pin_places(old, name) if kind == "net" else
                                   [(r["spare"]["x"], r["spare"]["y"]) for r in registers if r["register"] == name])
            spare, _ = nearest(item["gate"].function, nets_points, "gates")
            output = made_net("%s_%s" % (item["gate"].function, re.sub(r"\W+", "_", item["net"])))
            pins = {}
            for pin, label in item["pins"].items():
                pins[pin] = inputs.get(pin) or resolve(label, load_points)
                connect(spare, pin, pins[pin])
            pins[item["gate"].output] = output
            connections.append({"instance": spare["name"], "pin": item["gate"].output, "from": None, "to": output})
            used_spares.append((spare, pins, "rectifies %s" % item["net"]))
        for name, pin in loads:
            connections.append({"instance": name, "pin": pin, "from": item["net"], "to": output})

    # 6. Nets and their pins
    nets = collections.OrderedDict()
    for connection in connections:
        for side, net in (("remove", connection["from"]), ("add", connection["to"])):
            if net is None:
                continue
            entry = nets.setdefault(net, {"name": net, "kind": "made" if net in made else
                                          ("tie" if re.match(r"spare_g\d+_tie$", net) else "changed"),
                                          "add": [], "remove": []})
            entry[side].append([connection["instance"], connection["pin"]])

    # 7. Wire estimates at the flow's wire model
    spare_point = {spare["name"]: (spare["x"], spare["y"]) for spare, _, _ in used_spares}

    def point_of(name):
        return spare_point.get(name) or place(name)

    for entry in nets.values():
        if entry["kind"] == "tie" or not entry["add"]:
            continue
        net = entry["name"]
        if entry["kind"] == "made":
            driver = next((name for name, pin in entry["add"] if pin in ("Y", "QN")), None)
            others = [point_of(name) for name, pin in entry["add"] if name != driver]
            origin = point_of(driver)
            length = sum(manhattan(origin, p) for p in others if p)
            master = next(s["master"] for s, _, _ in used_spares if s["name"] == driver)
        else:
            existing = pin_places(old, net)
            length = sum(min(manhattan(point_of(name), p) for p in existing) for name, _ in entry["add"])
            driver_cell = old.output_pin.get(net)
            master = driver_cell[0].cell if driver_cell else None
        is_clock = net in leaf_sinks
        model = clock_wire if is_clock else wire
        drive = slope(master) if master and not master.startswith(("fakeram", "TIE")) else 0.0
        delay = drive * model["capacitance_ff_per_um"] * length + \
            0.5 * model["resistance_kohm_per_um"] * model["capacitance_ff_per_um"] * length ** 2
        if is_clock:
            delay += drive * clock_wire["pin_ff"]
        estimates.append({"net": net, "kind": "clock" if is_clock else entry["kind"], "wire_um": round(length, 2),
                          "driver": master, "estimate_ps": round(delay, 2),
                          "bound_ps": plan.get("clock_added_ps", 10.7) if is_clock else budget})

    record = collections.OrderedDict()
    record["about"] = ("Generated by flow/fix_map.py from the routed netlist and DEF of 12_spares, the spare map "
                       "and the resynthesized netlist of the to_fabric copy; regenerate with make fix-map, "
                       "do not edit")
    record["start"] = "12_spares"
    record["registers"] = record_registers
    record["rectified"] = [{"net": item["net"], "targets": item["targets"],
                            "function": item["gate"].function if item["gate"] else None} for item in rectified]
    record["spares"] = [{"name": spare["name"], "function": spare["function"], "master": spare["master"],
                         "group": spare["group"], "x_um": spare["x"], "y_um": spare["y"], "tie_net": spare["tie_net"],
                         "role": role, "pins": pins} for spare, pins, role in used_spares]
    record["connections"] = connections
    record["nets"] = list(nets.values())
    record["nets_rerouted_bound"] = len(nets)
    record["estimates"] = estimates
    with open(arguments.output, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")

    print("spares used: %d (%s)" % (len(used_spares), ", ".join(
        "%s %d" % item for item in sorted(collections.Counter(s["function"] for s, _, _ in used_spares).items()))))
    for spare, pins, role in used_spares:
        print("  %-24s %-22s %s  %s" % (spare["name"], spare["master"], role,
                                         " ".join("%s=%s" % item for item in sorted(pins.items()))))
    print("highest metal of the wiring of each existing net that gains a pin (fix wiring up to M%d):" %
          arguments.top_metal)
    for entry in nets.values():
        if entry["kind"] == "changed" and entry["add"]:
            layer = top_layer(entry["name"])
            print("  %-40s M%d%s" % (entry["name"], layer, "" if layer <= arguments.top_metal else
                                     " (the branch joins it below)"))
    print("nets: %d (%s)" % (len(nets), ", ".join("%s %d" % item for item in sorted(
        collections.Counter(entry["kind"] for entry in nets.values()).items()))))
    for entry in nets.values():
        print("  %-7s %-40s +%s -%s" % (entry["kind"], entry["name"],
                                         " ".join("%s/%s" % tuple(p) for p in entry["add"]) or "-",
                                         " ".join("%s/%s" % tuple(p) for p in entry["remove"]) or "-"))
    print("wire estimates at the flow's wire model (bound: %s ps a net, clock %.1f ps):" %
          (budget, plan.get("clock_added_ps", 10.7)))
    for item in estimates:
        print("  %-40s %-7s %6.2f um %6.2f ps  %-5s %s" % (
            item["net"], item["kind"], item["wire_um"], item["estimate_ps"],
            "over" if item["estimate_ps"] > item["bound_ps"] else "ok", item["driver"]))
    over = [item["net"] for item in estimates if item["estimate_ps"] > item["bound_ps"]]
    print("nets over their bound: %d%s" % (len(over), " (%s)" % ", ".join(over) if over else ""))


if __name__ == "__main__":
    main()
