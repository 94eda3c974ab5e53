#!/usr/bin/env python3
"""Functional patch from a resynthesized netlist to a routed one.

Both netlists are simulated on the same random values of their registers,
SRAM outputs and ports. A register, clock gate, SRAM input or port whose
input differs between them is a changed endpoint. The new netlist's cone of
each changed endpoint is then copied back to the nets that the routed
netlist already has: a net of the cone whose values equal those of a routed
net is taken from there (or from its complement through one inverter), and
only the cells behind the others are added. Cells whose outputs lose every
load are listed for removal. The patch is written as Tcl lists for the ECO
stage, and a report on standard output.

    eco_patch.py OLD.v NEW.v OLD.def PATCH.tcl [--prefix NAME]
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402
import defread  # noqa: E402

BLOCKS = 64
WIDTH = 128
PATTERNS = BLOCKS * WIDTH
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


# Cell functions from the kit's Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces in Liberty")


class Function:
    """A Liberty function as a tree: ('var', name), ('const', 0|1), ('not', x), (op, x, y)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unparsed Liberty function: %s" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                tree = ("and", tree, self.parse_unary())
            elif token is not None and (token in ("(", "!") or re.match(r"\w", token)):
                tree = ("and", tree, self.parse_unary())
            else:
                return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced Liberty function")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("var", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt(tree[1], names)
    return "(%s %s %s)" % (kind, smt(tree[1], names), smt(tree[2], names))


def smt_name(tag, name):
    return "|%s:%s|" % (tag, name.replace("|", "_").replace("\\", "_"))


def proved_equal(old, old_net, new, new_net, inverted):
    # z3 proves the two cones equal, or one the complement of the other, for every value of their sources
    lines = []
    keys = set()
    old.smt_cone(old_net, "o", lines, keys, set())
    new.smt_cone(new_net, "n", lines, keys, set())
    header = ["(declare-const %s Bool)" % smt_name("s", key) for key in sorted(keys)]
    right = smt_name("o", old_net)
    if inverted:
        right = "(not %s)" % right
    query = "\n".join(header + lines + ["(assert (not (= %s %s)))" % (smt_name("n", new_net), right),
                                          "(check-sat)"]) + "\n"
    result = subprocess.run(["z3", "-in", "-T:60"], input=query, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise SystemExit("eco_patch: z3 gave no answer for %s against %s: %s %s" % (new_net, old_net, answer, result.stderr))


# Random values, the same for a source in both netlists

class Sources:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def get(self, key):
        value = self.values.get(key)
        if value is None:
            digest = hashlib.sha256(("%d:%s" % (self.seed, key)).encode()).digest()
            generator = random.Random(digest)
            value = 0
            for index in range(BLOCKS):
                # each block draws the source with its own bias, from 1/16 to 15/16
                tilt = generator.choice((-4, -2, -1, 0, 0, 1, 2, 4))
                word = generator.getrandbits(WIDTH)
                for _ in range(abs(tilt)):
                    extra = generator.getrandbits(WIDTH)
                    word = word & extra if tilt > 0 else word | extra
                value |= word << (index * WIDTH)
            self.values[key] = value
        return value


class Simulated:
    def __init__(self, path, cells, sources):
        self.netlist = Netlist(path)
        self.cells = cells
        self.sources = sources
        self.value = {}
        self.loads = {}
        self.output_pin = {}
        self.functions = {}
        for instance in self.netlist.instances.values():
            pins = cells.get(instance.cell)
            if pins is None:
                if instance.cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                raise SystemExit("eco_patch: no Liberty cell %s (%s)" % (instance.cell, instance.name))
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    # SRAM buses, most significant bit first
                    for index, bit in enumerate(net):
                        name = "%s[%d]" % (pin, len(net) - 1 - index)
                        if pin == "rd_out":
                            self.output_pin[bit] = (instance, name)
                        else:
                            self.loads.setdefault(bit, []).append((instance.name, name))
                    continue
                if pin not in pins:
                    continue
                if pins[pin][0] == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
                elif pins[pin][0] == "output":
                    self.output_pin[net] = (instance, pin)
        for net in self.netlist.outputs:
            self.loads.setdefault(net, []).append(("<port>", net))

    def function(self, cell, pin):
        tree = self.functions.get((cell, pin))
        if tree is None:
            text = self.cells[cell][pin][1]
            if text is None:
                raise SystemExit("eco_patch: %s/%s has no function" % (cell, pin))
            tree = Function(text).tree
            self.functions[(cell, pin)] = tree
        return tree

    def source_key(self, net):
        # The key of a net that the simulation takes as free, or None for a gate's output
        if net in CONSTANTS:
            return None
        if net in self.netlist.inputs:
            return "port:" + net
        driver = self.output_pin.get(net)
        if driver is None:
            return "undriven:" + net
        if self.is_sequential(driver[0].cell):
            return "state:%s/%s" % (driver[0].name, driver[1])
        return None

    def smt_cone(self, net, tag, lines, keys, done):
        # Defines the net and its cone as SMT functions named by tag, with free sources in keys
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            key = self.source_key(current)
            if current in CONSTANTS:
                lines.append("(define-fun %s () Bool %s)" % (smt_name(tag, current),
                                                              "true" if CONSTANTS[current] else "false"))
            elif key is not None:
                keys.add(key)
                lines.append("(define-fun %s () Bool %s)" % (smt_name(tag, current), smt_name("s", key)))
            else:
                instance, pin = self.output_pin[current]
                inputs = {name: instance.pins[name] for name, (direction, _) in self.cells[instance.cell].items()
                          if direction == "input" and name in instance.pins}
                missing = [item for item in inputs.values() if item not in done]
                if missing:
                    stack.extend(missing)
                    continue
                names = {name: smt_name(tag, item) for name, item in inputs.items()}
                lines.append("(define-fun %s () Bool %s)" % (smt_name(tag, current),
                                                              smt(self.function(instance.cell, pin), names)))
            done.add(current)
            stack.pop()

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(cell))

    def net_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.value[current] = CONSTANTS[current]
                stack.pop()
                continue
            if current in self.netlist.inputs:
                self.value[current] = self.sources.get("port:" + current)
                stack.pop()
                continue
            driver = self.output_pin.get(current)
            if driver is None:
                self.value[current] = self.sources.get("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if self.is_sequential(instance.cell):
                self.value[current] = self.sources.get("state:%s/%s" % (instance.name, pin))
                stack.pop()
                continue
            inputs = [instance.pins[name] for name, (direction, _) in self.cells[instance.cell].items()
                      if direction == "input" and name in instance.pins]
            missing = [item for item in inputs if item not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[instance.cell][pin][1]
            if function is None:
                raise SystemExit("eco_patch: %s/%s has no function" % (instance.cell, pin))
            names = {name: self.value[instance.pins[name]] for name, (direction, _) in
                     self.cells[instance.cell].items() if direction == "input" and name in instance.pins}
            self.value[current] = evaluate(self.function(instance.cell, pin), names)
            stack.pop()
        return self.value[net]

    def endpoints(self):
        # Inputs of registers, clock gates and SRAMs, and the output ports
        points = {}
        for instance in self.netlist.instances.values():
            if not self.is_sequential(instance.cell):
                continue
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    if pin != "rd_out":
                        for index, bit in enumerate(net):
                            points["%s/%s[%d]" % (instance.name, pin, len(net) - 1 - index)] = bit
                    continue
                direction = self.cells[instance.cell].get(pin, (None, None))[0]
                if direction != "input" or pin in ("CLK", "SE", "SI", "clk"):
                    continue
                points["%s/%s" % (instance.name, pin)] = net
        # Scan outputs are stitched in the layout only
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points["<port>/" + port] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("old_def")
    parser.add_argument("patch")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the RTL change may reach")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            libraries += glob.glob(os.path.join(platform, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (group, flavour)))
    libraries += [os.path.join(platform, "fakeram7_64x256.lib"), os.path.join(platform, "fakeram_256x128.lib")]
    if len(libraries) != 17:
        raise SystemExit("eco_patch: expected 17 Liberty files, found %d" % len(libraries))
    cells = read_liberty(libraries)

    sources = Sources(arguments.seed)
    old = Simulated(arguments.old, cells, sources)
    new = Simulated(arguments.new, cells, sources)
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Endpoints of the named registers: their data inputs and the enables of their clock gates
    candidates = set()
    for instance in new.netlist.instances.values():
        if not instance.cell.startswith("DFF"):
            continue
        if not any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in arguments.registers):
            continue
        candidates.add("%s/D" % instance.name)
        clock = new.output_pin.get(instance.pins.get("CLK"))
        if clock and clock[0].cell.startswith("ICG"):
            candidates.add("%s/ENA" % clock[0].name)
    if not candidates:
        raise SystemExit("eco_patch: no register matches %s" % " ".join(arguments.registers))
    missing = sorted(candidates - set(old_points))
    if missing:
        raise SystemExit("eco_patch: endpoints missing in the routed netlist: %s" % ", ".join(missing[:10]))

    # A changed endpoint is one whose input z3 can't prove equal in both netlists
    changed = []
    for point in sorted(candidates):
        if new.net_value(new_points[point]) == old.net_value(old_points[point]) and \
                proved_equal(old, old_points[point], new, new_points[point], False):
            continue
        changed.append(point)
    if not changed:
        raise SystemExit("eco_patch: no endpoint differs, nothing to patch")
    print("endpoints of the named registers: %d, changed: %d" % (len(candidates), len(changed)))
    for point in sorted(candidates):
        print("  %-8s %s" % ("changed" if point in changed else "same", point))
    sys.stdout.flush()

    # Every routed net by its values, and where its driver stands
    layout = defread.Def(arguments.old_def)
    by_value = {}
    for net in list(old.output_pin):
        instance = old.output_pin[net][0]
        if instance.cell.startswith("ICG"):
            continue
        by_value.setdefault(old.net_value(net), []).append(net)
    for port in old.netlist.inputs:
        by_value.setdefault(old.net_value(port), []).append(port)

    anchors = []
    for point in changed:
        name = point.split("/")[0]
        place = layout.components.get(name, (None, None))[1]
        if place:
            anchors.append(place[:2])
    if not anchors:
        raise SystemExit("eco_patch: no changed endpoint is placed in the DEF")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    def distance(net):
        driver = old.output_pin.get(net)
        if driver is None:
            return 1e9
        place = layout.components.get(driver[0].name, (None, None))[1]
        if not place:
            return 1e9
        return math.hypot(place[0] - centre[0], place[1] - centre[1])

    # Port nets come last, so that no new logic hangs on a pin
    ports = old.netlist.inputs | old.netlist.outputs

    def ordered(nets):
        return sorted(nets, key=lambda net: (net in ports, distance(net), net))[:4]

    checks = [0]
    refuted = [0]

    inverter = "INVx1_ASAP7_75t_R"
    added = []
    net_map = {}
    reused = {}

    def new_name(kind):
        return "%s_%s_%d" % (arguments.prefix, kind, len(added))

    def carry(net):
        if net in net_map:
            return net_map[net]
        value = new.net_value(net)
        if net in CONSTANTS:
            net_map[net] = net
            return net
        # Nets off the pins first, either way round, then port nets
        tries = [(candidate, False) for candidate in ordered(by_value.get(value, []))]
        tries += [(candidate, True) for candidate in ordered(by_value.get(MASK ^ value, []))]
        tries.sort(key=lambda item: item[0] in ports)
        for candidate, inverted in tries:
            checks[0] += 1
            if not proved_equal(old, candidate, new, net, inverted):
                refuted[0] += 1
                continue
            if not inverted:
                net_map[net] = candidate
                reused[net] = candidate
                return candidate
            target = new_name("net")
            added.append({"name": new_name("cell"), "master": inverter, "pins": {"A": candidate, "Y": target},
                          "from": "complement of " + candidate})
            reused[net] = candidate
            net_map[net] = target
            return target
        driver = new.output_pin.get(net)
        if driver is None or new.is_sequential(driver[0].cell):
            raise SystemExit("eco_patch: net %s of the new netlist has no match and no copyable driver" % net)
        instance, output = driver
        pins = {}
        for pin, (direction, _) in cells[instance.cell].items():
            if direction == "input" and pin in instance.pins:
                pins[pin] = carry(instance.pins[pin])
        target = new_name("net")
        pins[output] = target
        added.append({"name": new_name("cell"), "master": instance.cell, "pins": pins, "from": instance.name})
        net_map[net] = target
        return target

    reconnect = []
    for point in changed:
        name, pin = point.split("/", 1)
        if name == "<port>":
            raise SystemExit("eco_patch: output port %s changed; ports are frozen" % pin)
        target = carry(new_points[point])
        reconnect.append((name, pin, old_points[point], target))

    # Cells left without loads
    loads = {net: list(items) for net, items in old.loads.items()}
    for name, pin, before, _ in reconnect:
        loads[before] = [item for item in loads.get(before, []) if item != (name, pin)]
    for cell in added:
        for pin, net in cell["pins"].items():
            if cell["master"] in cells and cells[cell["master"]][pin][0] == "input":
                loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    pending = [before for _, _, before, _ in reconnect]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in old.netlist.outputs:
            continue
        driver = old.output_pin.get(net)
        if driver is None or old.is_sequential(driver[0].cell) or driver[0].name in removed:
            continue
        instance = driver[0]
        outputs = [n for p, n in instance.pins.items() if cells[instance.cell].get(p, (None,))[0] == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(instance.name)
        for pin, item in instance.pins.items():
            if cells[instance.cell].get(pin, (None,))[0] == "input":
                loads[item] = [load for load in loads.get(item, []) if load != (instance.name, pin)]
                pending.append(item)

    # Patch for the ECO stage
    def quote(text):
        return "{" + text + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from %s and %s\n" % (arguments.old, arguments.new))
        handle.write("set eco_added {\n")
        for cell in added:
            pins = " ".join("%s %s" % (pin, quote(net)) for pin, net in sorted(cell["pins"].items()))
            handle.write("  {%s %s {%s}}\n" % (cell["name"], cell["master"], pins))
        handle.write("}\nset eco_reconnect {\n")
        for name, pin, before, target in reconnect:
            handle.write("  {%s %s %s %s}\n" % (quote(name), pin, quote(before), quote(target)))
        handle.write("}\nset eco_removed {\n")
        for name in removed:
            handle.write("  %s\n" % quote(name))
        handle.write("}\n")

    print("patch from %s to %s (%d random patterns)" % (arguments.old, arguments.new, PATTERNS))
    print("reconnected:")
    for name, pin, before, target in reconnect:
        print("  %s/%s  %s -> %s" % (name, pin, before, target))
    print("cells added: %d" % len(added))
    for cell in added:
        pins = " ".join("%s=%s" % item for item in sorted(cell["pins"].items()))
        print("  %s %s %s (from %s)" % (cell["name"], cell["master"], pins, cell["from"]))
    print("nets taken from the layout: %d (%d proofs by z3, %d candidates refuted)"
          % (len(set(reused.values())), checks[0], refuted[0]))
    print("cells removed: %d" % len(removed))
    for name in removed:
        print("  %s %s" % (name, old.netlist.instances[name].cell))


if __name__ == "__main__":
    main()
