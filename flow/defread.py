"""Small DEF and LEF reader for the layout reports and checks."""

import re

ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = match.groups()
            x, y = int(x), int(y)
            width = int(count_x) * int(step_x) if int(count_x) > 1 else int(step_x)
            self.rows.append((x / self.dbu, y / self.dbu, (x + width) / self.dbu, y / self.dbu))
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
            )
        self.nets = {}
        for statement in statements(text, "NETS"):
            head = statement.split("+")[0]
            name = unescape(head.split()[1])
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in terms]
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text.split("\nNETS")[-1])) if "\nNETS" in text else set()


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


def flavor(master):
    for suffix in ("_SL", "_L", "_R"):
        if master.endswith(suffix):
            return suffix[1:]
    return None


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))
