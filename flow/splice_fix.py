#!/usr/bin/env python3
"""Wiring of a metal-only fix in DEF.

trim cuts the wires and vias of a net that touch a pin that left it, and
prunes what then dangles back to the nearest junction or remaining pin.
splice takes the new wiring of the nets that the scratch session routed into
the trimmed DEF, checks that the old wiring of those nets is still there,
and splits an old wire where a new branch meets it mid-way. layers lists
what the fix changed between two DEFs on each layer.
"""

import argparse
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"splice_fix: {message}")


# Technology

def read_lef(path):
    text = open(path).read()
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE (\S+) ;", match.group(2), re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        layers[match.group(1)] = dict(kind=kind.group(1), width=round(float(width.group(1)) * 1000) if width else 0)
        order.append(match.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2)):
            for rect in re.findall(r"RECT ([-\d. ]+);", rects):
                shapes.append((layer, tuple(round(float(value) * 1000) for value in rect.split())))
        vias[match.group(1)] = shapes
    if not layers or not vias:
        fail(f"{path}: no layers or vias")
    return layers, order, vias


def read_def_vias(text, vias):
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return
    for statement in re.findall(r"^\s*- (.*?);\s*$", section.group(1), re.S | re.M):
        name = statement.split()[0]
        shapes = [(layer, (int(x1), int(y1), int(x2), int(y2))) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)", statement, re.S)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                shapes.append((layer, (-width // 2 - int(ex), -height // 2 - int(ey),
                                       width // 2 + int(ex), height // 2 + int(ey))))
        if not shapes:
            fail(f"unparsed via {name}")
        vias[name] = shapes


def read_ndrs(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?)^\s*;", section.group(1), re.S | re.M):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


class Tech:
    def __init__(self, lef, def_text):
        self.layers, self.order, self.vias = read_lef(lef)
        read_def_vias(def_text, self.vias)
        self.ndrs = read_ndrs(def_text)
        self.metals = [name for name in self.order if self.layers[name]["kind"] == "ROUTING"]

    def via_metals(self, name):
        if name not in self.vias:
            fail(f"unknown via {name}")
        metals = sorted({layer for layer, _ in self.vias[name] if layer in self.metals}, key=self.metals.index)
        if len(metals) != 2:
            fail(f"via {name} does not join two metal layers")
        return metals

    def via_cut(self, name):
        cuts = {layer for layer, _ in self.vias[name] if self.layers.get(layer, {}).get("kind") == "CUT"}
        if len(cuts) != 1:
            fail(f"via {name} has no single cut layer")
        return cuts.pop()

    def metal_range(self, text):
        match = re.fullmatch(r"(\w+)-(\w+)", text)
        if not match or match.group(1) not in self.metals or match.group(2) not in self.metals:
            fail(f"layer range {text} is not LOW-HIGH")
        low, high = self.metals.index(match.group(1)), self.metals.index(match.group(2))
        return self.metals[low:high + 1]


def layer_rank(name):
    number = re.search(r"\d+", name)
    return (int(number.group()) if number else 99, name.startswith("V"), name)


# Nets of a DEF

def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path}: no NETS section")
    statements = re.findall(r"^    - .*?;\n", match.group(2), re.S | re.M)
    if len(statements) != int(match.group(1)) or "".join(statements) != match.group(2):
        fail(f"{path}: {len(statements)} nets read, {match.group(1)} stated")
    return match, statements


def split_statement(statement):
    """Head (name, pins, attributes) and wiring, which the layout tool writes last."""
    body = statement.rstrip()
    if not body.endswith(";"):
        fail(f"unparsed net end: {statement[:120]}")
    body = body[:-1].rstrip()
    index = body.find("+ ROUTED")
    if index < 0:
        return body, ""
    routing = body[index:]
    if re.search(r"\+ (?!ROUTED)", routing):
        fail(f"attribute after the wiring: {statement[:120]}")
    return body[:index].rstrip(), routing


def net_name(statement):
    return statement.split()[1]


def net_pins(head):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+ ")[0]))


def net_ndr(head, tech):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    return tech.ndrs.get(match.group(1), {}) if match else {}


def read_nets(path, wanted):
    text = open(path).read()
    match, statements = nets_section(text, path)
    nets = {}
    for statement in statements:
        name = net_name(statement)
        if name in wanted:
            nets[name] = split_statement(statement)
    return text, match, statements, nets


class Element:
    """One wire, via or patch of a net, with the DEF text it came from."""

    def __init__(self, kind, layer, points, flags="", via=None, rect=None, exts=(None, None), text=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.flags = flags
        self.via = via
        self.rect = rect
        self.exts = exts
        self.text = text

    def key(self):
        if self.kind == "wire":
            ends = sorted(zip(self.points, self.exts), key=lambda end: end[0])
            return ("wire", self.layer, ends[0], ends[1], "TAPER" in self.flags)
        if self.kind == "via":
            return ("via", self.via, self.points[0])
        return ("patch", self.layer, self.points[0], self.rect)

    def write(self):
        if self.text is not None:
            return self.text
        head = self.layer + (f" {self.flags}" if self.flags else "")
        (x, y) = self.points[0]
        first = f"( {x} {y}" + (f" {self.exts[0]}" if self.exts[0] is not None else "") + " )"
        if self.kind == "via":
            return f"{head} {first} {self.via}"
        if self.kind == "patch":
            return f"{head} {first} RECT ( {' '.join(str(value) for value in self.rect)} )"
        (x2, y2) = self.points[1]
        second = f"( {x2 if x2 != x else '*'} {y2 if y2 != y else '*'}" + \
            (f" {self.exts[1]}" if self.exts[1] is not None else "") + " )"
        return f"{head} {first} {second}"


def parse_routing(routing, tech):
    elements = []
    for path in re.split(r"\+ ROUTED\s+|\n\s*NEW\s+", routing)[1:]:
        text = path.strip()
        tokens = re.findall(r"\([^)]*\)|\S+", text)
        layer = tokens[0]
        if layer not in tech.metals:
            fail(f"unknown layer {layer} in {text[:80]}")
        index = 1
        flags = []
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            take = 1 if tokens[index] == "TAPER" else 2
            flags += tokens[index:index + take]
            index += take
        flags = " ".join(flags)
        x = y = ext = None
        parts = []
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    fail(f"unparsed point {token} in {text[:80]}")
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                new_ext = int(values[2]) if len(values) == 3 else None
                if new_x is None or new_y is None:
                    fail(f"unparsed point {token} in {text[:80]}")
                if x is not None:
                    if new_x != x and new_y != y:
                        fail(f"diagonal wire in {text[:80]}")
                    parts.append(Element("wire", layer, [(x, y), (new_x, new_y)], flags, exts=(ext, new_ext)))
                x, y, ext = new_x, new_y, new_ext
            elif token == "RECT":
                if x is None or index + 1 >= len(tokens):
                    fail(f"unparsed patch in {text[:80]}")
                rect = tuple(int(value) for value in tokens[index + 1][1:-1].split())
                if len(rect) != 4:
                    fail(f"unparsed patch in {text[:80]}")
                parts.append(Element("patch", layer, [(x, y)], flags, rect=rect))
                index += 1
            elif token in ("MASK", "VIRTUAL") or x is None:
                fail(f"unsupported wiring {token} in {text[:80]}")
            else:
                bottom, top = tech.via_metals(token)
                if layer not in (bottom, top):
                    fail(f"via {token} does not reach {layer} in {text[:80]}")
                parts.append(Element("via", bottom, [(x, y)], flags, via=token))
                layer = top if layer == bottom else bottom
            index += 1
        if not parts:
            fail(f"empty path {text[:80]}")
        if len(parts) == 1:
            parts[0].text = text
        elements += parts
    return elements


def join_statement(head, elements):
    if not elements:
        return head + " ;\n"
    lines = ["+ ROUTED " + elements[0].write()] + ["NEW " + element.write() for element in elements[1:]]
    return head + "\n      " + "\n      ".join(lines) + " ;\n"


# Geometry

def shapes_of(element, tech, ndr):
    """Metal rectangles of an element, with their layers."""
    (x, y) = element.points[0]
    if element.kind == "via":
        return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                for layer, box in tech.vias[element.via] if layer in tech.metals]
    if element.kind == "patch":
        box = element.rect
        return [(element.layer, (x + box[0], y + box[1], x + box[2], y + box[3]))]
    width = ndr[element.layer] if element.layer in ndr and "TAPER" not in element.flags \
        else tech.layers[element.layer]["width"]
    half = width // 2
    (x2, y2) = element.points[1]
    begin = half if element.exts[0] is None else element.exts[0]
    end = half if element.exts[1] is None else element.exts[1]
    if y == y2 and x != x2:
        low, high = (x - begin, x2 + end) if x < x2 else (x2 - end, x + begin)
        return [(element.layer, (low, y - half, high, y + half))]
    low, high = (y - begin, y2 + end) if y <= y2 else (y2 - end, y + begin)
    return [(element.layer, (x - half, low, x + half, high))]


def touch(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def covered(box, boxes):
    """Whether a rectangle lies inside the union of others."""
    pieces = [box]
    for other in boxes:
        rest = []
        for piece in pieces:
            if not (piece[0] < other[2] and other[0] < piece[2] and piece[1] < other[3] and other[1] < piece[3]):
                rest.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if x1 < other[0]:
                rest.append((x1, y1, other[0], y2))
            if other[2] < x2:
                rest.append((other[2], y1, x2, y2))
            low, high = max(x1, other[0]), min(x2, other[2])
            if y1 < other[1]:
                rest.append((low, y1, high, other[1]))
            if other[3] < y2:
                rest.append((low, other[3], high, y2))
        pieces = rest
        if not pieces:
            return True
    return not pieces


def touches(shapes, pins):
    return any(touch(box, pin) for layer, box in shapes for pin in pins.get(layer, ()))


def ends_of(element, tech):
    """Nodes (layer, x, y) at the ends of a wire or via."""
    if element.kind == "via":
        (x, y) = element.points[0]
        return [(layer, x, y) for layer in tech.via_metals(element.via)]
    return [(element.layer, *point) for point in element.points]


def split_wires(elements, tech, extra=()):
    """Pieces of the wires, cut at every end of another wire or via that lies
    inside them, as (piece, element it came from)."""
    points = collections.defaultdict(set)
    for element in list(elements) + list(extra):
        if element.kind != "patch":
            for layer, x, y in ends_of(element, tech):
                points[layer].add((x, y))
    result = []
    for element in elements:
        if element.kind != "wire":
            result.append((element, element))
            continue
        (x1, y1), (x2, y2) = element.points
        inside = [point for point in points[element.layer]
                  if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                  and (x1 == x2 == point[0] or y1 == y2 == point[1]) and point not in ((x1, y1), (x2, y2))]
        if not inside:
            result.append((element, element))
            continue
        inside.sort(reverse=(x2, y2) < (x1, y1))
        chain = [(x1, y1)] + inside + [(x2, y2)]
        for index in range(len(chain) - 1):
            exts = (element.exts[0] if index == 0 else None, element.exts[1] if index == len(chain) - 2 else None)
            result.append((Element("wire", element.layer, [chain[index], chain[index + 1]], element.flags,
                                   exts=exts), element))
    return result


def regroup(pieces, kept, elements):
    """Elements to write: one whose pieces all remain is written as it was."""
    count = collections.Counter(id(source) for _, source in pieces)
    parts = collections.defaultdict(list)
    for piece, source in kept:
        parts[id(source)].append(piece)
    result = []
    for element in elements:
        mine = parts.get(id(element), [])
        result += [element] if mine and len(mine) == count[id(element)] else mine
    return result


def connected_groups(edges, tech):
    by_node = collections.defaultdict(list)
    for index, element in enumerate(edges):
        for node in ends_of(element, tech):
            by_node[node].append(index)
    group = [None] * len(edges)
    count = 0
    for start in range(len(edges)):
        if group[start] is not None:
            continue
        stack = [start]
        group[start] = count
        while stack:
            current = stack.pop()
            for node in ends_of(edges[current], tech):
                for other in by_node[node]:
                    if group[other] is None:
                        group[other] = count
                        stack.append(other)
        count += 1
    return group


def layer_counts(elements, tech):
    counts = collections.Counter()
    for element in elements:
        counts[tech.via_cut(element.via) if element.kind == "via" else element.layer] += 1
    return counts


def describe(counts):
    return ", ".join(f"{layer} {number}" for layer, number in sorted(counts.items(), key=lambda item: layer_rank(item[0])))


# Pins and the map

class Pins:
    """Pin shapes of the fix's nets, by net, state (kept, added, removed) and pin."""

    def __init__(self, path):
        self.shapes = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
        self.by_pin = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
        self.states = collections.defaultdict(lambda: collections.defaultdict(set))
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = [braced or plain for braced, plain in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
                if len(words) != 9 or words[1] not in ("kept", "added", "removed") \
                        or not all(re.fullmatch(r"-?\d+", value) for value in words[5:]):
                    fail(f"{path}: unparsed line {line.strip()[:100]}")
                net, state, instance, pin, layer = words[:5]
                box = tuple(int(value) for value in words[5:])
                self.shapes[net][state][layer].append(box)
                self.by_pin[net][(instance, pin)][layer].append(box)
                self.states[net][state].add((instance, pin))


def read_map(path):
    with open(path) as handle:
        fix = json.load(handle)
    return {net["name"]: net for net in fix["nets"]}


# Trim

def trim_net(name, elements, pins, tech, ndr):
    kept_pins = pins.shapes[name]["kept"]
    wiring = [element for element in elements if element.kind != "patch"]
    patches = [element for element in elements if element.kind == "patch"]
    pieces = split_wires(wiring, tech)

    # Cut every wire or via that touches a pin that left
    cut = [edge for edge in pieces if touches(shapes_of(edge[0], tech, ndr), pins.shapes[name]["removed"])]
    edges = [edge for edge in pieces if edge not in cut]

    def anchored(node):
        layer, x, y = node
        half = tech.layers[layer]["width"] // 2
        return touches([(layer, (x - half, y - half, x + half, y + half))], kept_pins)

    # Prune dead ends back to the nearest junction or pin. Wiring that joins
    # fewer than two kept pins joins nothing, and the net is then routed
    # afresh between its pins.
    single = len(pins.states[name]["kept"]) <= 1
    pruned = []
    while edges:
        degree = collections.Counter(node for edge in edges for node in ends_of(edge[0], tech))
        dead = [edge for edge in edges
                if single or any(degree[node] == 1 and not anchored(node) for node in ends_of(edge[0], tech))]
        if not dead:
            break
        pruned += dead
        edges = [edge for edge in edges if edge not in dead]

    # Islands that reach no pin go too
    group = connected_groups([edge[0] for edge in edges], tech)
    reached = {group[index] for index, edge in enumerate(edges)
               if any(anchored(node) for node in ends_of(edge[0], tech))}
    islands = [edge for index, edge in enumerate(edges) if group[index] not in reached]
    edges = [edge for index, edge in enumerate(edges) if group[index] in reached]
    if len(reached) > 1:
        fail(f"{name}: the trim leaves {len(reached)} separate pieces of wiring")
    if not single:
        for pin, boxes in sorted(pins.by_pin[name].items()):
            if pin in pins.states[name]["kept"] and \
                    not any(touches(shapes_of(edge[0], tech, ndr), boxes) for edge in edges):
                fail(f"{name}: no wire reaches {pin[0]}/{pin[1]} after the trim")

    nodes = {node for edge in edges for node in ends_of(edge[0], tech)}
    kept_patches = [patch for patch in patches if (patch.layer, *patch.points[0]) in nodes]
    dropped = [patch for patch in patches if patch not in kept_patches]
    result = kept_patches + regroup(pieces, edges, wiring)
    removed = layer_counts([edge[0] for edge in cut + pruned + islands] + dropped, tech)
    note = (f"{len(cut)} cut at the pins that left, {len(pruned)} dead ends and {len(islands)} islands pruned, "
            f"{len(dropped)} patches dropped ({describe(removed)})")
    return result, removed, note


def trim(arguments):
    nets = read_map(arguments.map)
    wanted = {name for name, net in nets.items() if net["kind"] != "made" and net["remove"]}
    text, match, statements, found = read_nets(arguments.edited, wanted)
    tech = Tech(arguments.lef, text)
    pins = Pins(arguments.pins)
    missing = sorted(wanted - set(found))
    if missing:
        fail(f"{arguments.edited}: no net {missing[0]}")
    output = []
    changes = collections.Counter()
    for statement in statements:
        name = net_name(statement)
        if name not in wanted:
            output.append(statement)
            continue
        head, routing = split_statement(statement)
        result, removed, note = trim_net(name, parse_routing(routing, tech), pins, tech, net_ndr(head, tech))
        changes.update(removed)
        output.append(join_statement(head, result))
        print(f"trim: {name}: {note}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start(2)] + "".join(output) + text[match.end(2):])
    print(f"trim: {len(wanted)} nets trimmed, layers {' '.join(sorted(changes, key=layer_rank)) or 'none'}")


# Splice

def covering(element, candidates):
    """New wires that together draw exactly an old wire, or None."""
    (x1, y1), (x2, y2) = element.points
    axis = 0 if y1 == y2 else 1
    fixed = y1 if axis == 0 else x1
    low, high = sorted((element.points[0][axis], element.points[1][axis]))
    pieces = []
    for candidate in candidates:
        if candidate.kind != "wire" or candidate.layer != element.layer or candidate.flags != element.flags:
            continue
        (cx1, cy1), (cx2, cy2) = candidate.points
        if (cy1 == cy2 == fixed if axis == 0 else cx1 == cx2 == fixed) and (cx1, cy1) != (cx2, cy2):
            span = sorted((candidate.points[0][axis], candidate.points[1][axis]))
            if low <= span[0] and span[1] <= high:
                pieces.append((span, candidate))
    pieces.sort(key=lambda item: item[0])
    position = low
    chain = []
    for span, candidate in pieces:
        if span[0] == position:
            chain.append(candidate)
            position = span[1]
    return chain if position == high and len(chain) > 1 else None


def splice_net(name, kind, old, new, tech, ndr, allowed):
    new_keys = collections.Counter(element.key() for element in new)
    used = collections.Counter()
    result = []
    moved = []
    split = 0
    restored = 0
    for element in old:
        key = element.key()
        if new_keys[key] > used[key]:
            used[key] += 1
            result.append(element)
            continue
        # The router clears the patches of every net that it routes, and a
        # patch that it dropped from an old wire is put back, so that the
        # old wiring stays whole; the DRC check of the result covers it
        if element.kind == "patch" and kind != "tie":
            result.append(element)
            restored += 1
            continue
        chain = covering(element, [candidate for candidate in new
                                   if new_keys[candidate.key()] > used[candidate.key()]]) \
            if element.kind == "wire" else None
        if chain is None:
            # Only a tie net may give way to the fix's new wiring
            if kind != "tie":
                fail(f"{name}: the router moved or took away {element.write()}")
            moved.append(element)
            continue
        for piece in chain:
            used[piece.key()] += 1
        result += chain
        split += 1
    added = []
    for element in new:
        if used[element.key()] > 0:
            used[element.key()] -= 1
        else:
            added.append(element)

    # New wires keep to the fix's layers. A via may reach beyond them only
    # down to a pin on M1, or up onto the net's own old wire, which it joins.
    old_shapes = collections.defaultdict(list)
    for element in old:
        for layer, box in shapes_of(element, tech, ndr):
            old_shapes[layer].append(box)
    joins = []
    for element in added:
        if element.kind != "via":
            if element.layer not in allowed:
                fail(f"{name}: new wiring {element.write()} lies outside {allowed[0]}-{allowed[-1]}")
            continue
        bottom, top = tech.via_metals(element.via)
        if bottom not in allowed + ["M1"]:
            fail(f"{name}: new via {element.write()} lies below {allowed[0]}")
        if top not in allowed:
            pad = [box for layer, box in shapes_of(element, tech, ndr) if layer == top]
            if not all(covered(box, old_shapes[top]) for box in pad):
                fail(f"{name}: new via {element.write()} lies above {allowed[-1]} and joins no old wire there")
            joins.append(element)

    # An old wire that a new wire or via meets mid-way is cut there, so that
    # the junction is a point of both
    combined = result + added
    pieces = split_wires(combined, tech)
    cuts = len({id(source) for piece, source in pieces if piece is not source and any(source is element for element in result)})
    return [piece for piece, _ in pieces], added, moved, joins, split, cuts, restored


def splice(arguments):
    nets = read_map(arguments.map)
    routed = {name for name, net in nets.items() if net["add"] or net["kind"] == "tie"}
    text, match, statements, old_nets = read_nets(arguments.trimmed, set(nets))
    tech = Tech(arguments.lef, text)
    _, _, scratch_statements, _ = read_nets(arguments.scratch, set())
    allowed = tech.metal_range(arguments.layers)
    for name in sorted(set(nets) - set(old_nets)):
        fail(f"{arguments.trimmed}: no net {name}")

    # Held nets are special in the scratch DEF, which lists them again with
    # their pins alone; only the routed nets may carry wiring there
    scratch = {}
    for statement in scratch_statements:
        name = net_name(statement)
        head, routing = split_statement(statement)
        if name in routed:
            if not routing and (nets[name]["kind"] != "tie" or old_nets[name][1]):
                fail(f"{arguments.scratch}: {name} is not routed")
            if net_pins(head) != net_pins(old_nets[name][0]):
                fail(f"{name}: the pins differ between the two DEFs")
            scratch[name] = parse_routing(routing, tech) if routing else []
        elif routing:
            fail(f"{arguments.scratch}: {name} was routed as a regular net")
    for name in sorted(routed - set(scratch)):
        fail(f"{arguments.scratch}: no net {name}")

    output = []
    changes = collections.Counter()
    for statement in statements:
        name = net_name(statement)
        if name not in routed:
            output.append(statement)
            continue
        head, routing = old_nets[name]
        old = parse_routing(routing, tech) if routing else []
        if nets[name]["kind"] == "made" and old:
            fail(f"{arguments.trimmed}: made net {name} has wiring")
        result, added, moved, joins, split, cuts, restored = splice_net(name, nets[name]["kind"], old, scratch[name], tech,
                                                              net_ndr(head, tech), allowed)
        for element in added:
            if element.kind == "via" and element.via not in tech.vias:
                fail(f"{name}: via {element.via} is not defined in {arguments.trimmed}")
        counts = layer_counts(added, tech)
        changes.update(counts)
        output.append(join_statement(head, result))
        print(f"splice: {name} ({nets[name]['kind']}): {len(added)} new wires, vias and patches "
              f"({describe(counts)}), {len(old) - split - len(moved) - restored} old kept, {split} split by the "
              f"router, {len(moved)} moved by it, {restored} patches put back, {cuts} cut here"
              + "".join(f", {tech.via_cut(via.via)} onto the old wire at {via.points[0]}" for via in joins))
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start(2)] + "".join(output) + text[match.end(2):])
    print(f"splice: {len(routed)} nets spliced, {len(statements) - len(routed)} as they were, "
          f"new wiring on {' '.join(sorted(changes, key=layer_rank)) or 'no layer'}")


# Layers

def layers(arguments):
    nets = read_map(arguments.map)
    _, _, _, before = read_nets(arguments.before, set(nets))
    text, _, _, after = read_nets(arguments.after, set(nets))
    tech = Tech(arguments.lef, text)
    pins = Pins(arguments.pins)
    if arguments.top_layer not in tech.order:
        fail(f"no layer {arguments.top_layer}")
    top = tech.order.index(arguments.top_layer)

    metal = collections.Counter()
    cuts = collections.Counter()
    pads_inside = collections.Counter()
    lines = []
    for name in sorted(nets):
        sides = []
        for table in (before, after):
            head, routing = table.get(name, ("", ""))
            sides.append((parse_routing(routing, tech) if routing else [], net_ndr(head, tech)))
        # Both sides are cut at the points of both, so that a wire split in
        # two counts as unchanged
        everything = sides[0][0] + sides[1][0]
        keys = [collections.Counter(piece.key() for piece, _ in split_wires(elements, tech, everything))
                for elements, _ in sides]
        pieces = {piece.key(): (piece, ndr) for (elements, ndr) in sides
                  for piece, _ in split_wires(elements, tech, everything)}
        removed = keys[0] - keys[1]
        added = keys[1] - keys[0]
        # A via's pad inside a pin, or inside wire of the net that is there
        # before and after, leaves that layer's mask as it was
        staying = collections.defaultdict(list)
        for key in (keys[0] & keys[1]):
            piece, ndr = pieces[key]
            if piece.kind == "wire":
                for layer, box in shapes_of(piece, tech, ndr):
                    staying[layer].append(box)
        for state in pins.shapes[name].values():
            for layer, boxes in state.items():
                staying[layer] += boxes
        net_metal = collections.Counter()
        net_cuts = collections.Counter()
        for key in list(removed.elements()) + list(added.elements()):
            piece, ndr = pieces[key]
            if piece.kind == "via":
                net_cuts[tech.via_cut(piece.via)] += 1
                for layer, box in shapes_of(piece, tech, ndr):
                    if covered(box, staying[layer]):
                        pads_inside[layer] += 1
                    else:
                        net_metal[layer] += 1
            else:
                net_metal[piece.layer] += 1
        metal.update(net_metal)
        cuts.update(net_cuts)
        lines.append(f"  {name:40s} {sum(removed.values()):5d} removed {sum(added.values()):5d} added   "
                     f"{describe(net_metal + net_cuts) or 'no change'}")

    changed = sorted(set(metal) | set(cuts), key=layer_rank)
    above = [layer for layer in changed if tech.order.index(layer) > top]
    report = [f"# Generated by flow/splice_fix.py layers from {arguments.before} and {arguments.after}",
              "Wiring of the fix's nets, in pieces cut at every junction (wires, vias, patches):", *lines,
              f"metal layers changed: {' '.join(sorted(metal, key=layer_rank)) or 'none'} ({len(metal)})",
              f"via layers changed: {' '.join(sorted(cuts, key=layer_rank)) or 'none'} ({len(cuts)})",
              f"via pads inside pins or unchanged wire, no change to that mask: {describe(pads_inside) or 'none'}",
              f"layers above {arguments.top_layer}: {' '.join(sorted(above, key=layer_rank)) or 'none'}"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[1:]))
    if above:
        fail(f"the fix changes {' '.join(sorted(above, key=layer_rank))}, above {arguments.top_layer}")
    if not changed:
        fail("the fix changes no layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="take out the wiring that only led to pins that left")
    trim_parser.add_argument("edited", help="DEF with the new connections and the old wiring")
    trim_parser.add_argument("output")
    splice_parser = commands.add_parser("splice", help="take the scratch session's new wiring")
    splice_parser.add_argument("trimmed", help="trimmed DEF")
    splice_parser.add_argument("scratch", help="DEF of the scratch session")
    splice_parser.add_argument("output")
    splice_parser.add_argument("--layers", required=True, help="metal layers of the new wiring, as M2-M4")
    layers_parser = commands.add_parser("layers", help="layers that the fix changed between two DEFs")
    layers_parser.add_argument("before")
    layers_parser.add_argument("after")
    layers_parser.add_argument("--top-layer", required=True, help="highest layer, metal or via, that the fix may change")
    layers_parser.add_argument("--report", required=True)
    for sub in (trim_parser, splice_parser, layers_parser):
        sub.add_argument("--map", required=True, help="fix map (JSON)")
        sub.add_argument("--pins", required=True, help="pin shapes of the fix's nets")
        sub.add_argument("--lef", required=True, help="technology LEF")
    arguments = parser.parse_args()
    {"trim": trim, "splice": splice, "layers": layers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
