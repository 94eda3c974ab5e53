#!/usr/bin/env python3
"""Compares the block abstracts of two LEF files: macro size, pin names, directions and pin shapes."""

import argparse
import collections
import decimal
import sys

# Statements that are read and not compared
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_SKIPPED = {"SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR", "PROPERTY"}

SHOWN = 10


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = collections.Counter()


def read_lef(path):
    """The one macro of a LEF file, with sizes and shapes in database units.
    Every line must be a statement that the abstract writer uses, and every
    block must be closed."""
    try:
        lines = open(path).read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError("%s: %s" % (path, error))

    dbu = None
    macros = []
    macro = pin = layer = None
    state = ["library"]
    ended = False

    def fault(number, text):
        raise LefError("%s:%d: %s" % (path, number, text))

    def units(number, words):
        if dbu is None:
            fault(number, "coordinates before UNITS DATABASE MICRONS")
        values = []
        for word in words:
            try:
                value = decimal.Decimal(word) * dbu
            except decimal.InvalidOperation:
                fault(number, "'%s' is no number" % word)
            if value != value.to_integral_value():
                fault(number, "%s is off the database grid" % word)
            values.append(int(value))
        return tuple(values)

    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if ended:
            fault(number, "text after END LIBRARY")
        words = text.split()
        head = words[0]
        where = state[-1]

        # Block ends
        if head == "END":
            closing = words[1:] == [] and where in ("port", "obs")
            if where == "units" and words[1:] == ["UNITS"]:
                state.pop()
            elif closing:
                state.pop()
                layer = None
            elif where == "pin" and words[1:] == [pin.name]:
                if pin.direction is None:
                    fault(number, "pin %s has no DIRECTION" % pin.name)
                if not pin.shapes:
                    fault(number, "pin %s has no shape" % pin.name)
                state.pop()
                pin = None
            elif where == "macro" and words[1:] == [macro.name]:
                if macro.size is None:
                    fault(number, "macro %s has no SIZE" % macro.name)
                state.pop()
                macro = None
            elif where == "library" and words[1:] == ["LIBRARY"]:
                ended = True
            else:
                fault(number, "'%s' closes no open block (in %s)" % (text, where))
            continue

        if not text.endswith(";") and head not in ("UNITS", "MACRO", "PIN", "PORT", "OBS"):
            fault(number, "unparsed line '%s'" % line.strip())
        words = text.rstrip(";").split()

        # Library
        if where == "library":
            if head in LIBRARY_SKIPPED:
                continue
            if words == ["UNITS"]:
                state.append("units")
                continue
            if head == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros.append(macro)
                state.append("macro")
                continue
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                try:
                    dbu = decimal.Decimal(words[2])
                except decimal.InvalidOperation:
                    fault(number, "database units '%s'" % words[2])
                continue
            if head in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                continue

        # Macro
        elif where == "macro":
            if head in MACRO_SKIPPED:
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = units(number, (words[1], words[3]))
                continue
            if head == "ORIGIN" and len(words) == 3:
                macro.origin = units(number, words[1:])
                continue
            if head == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    fault(number, "pin %s stands twice" % words[1])
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                state.append("pin")
                continue
            if words == ["OBS"]:
                state.append("obs")
                layer = None
                continue

        # Pin
        elif where == "pin":
            if head in PIN_SKIPPED:
                continue
            if head == "DIRECTION" and len(words) >= 2:
                pin.direction = " ".join(words[1:])
                continue
            if head == "USE" and len(words) == 2:
                pin.use = words[1]
                continue
            if words == ["PORT"]:
                state.append("port")
                layer = None
                continue

        # Port and obstruction shapes
        elif where in ("port", "obs"):
            if head == "LAYER" and len(words) >= 2:
                layer = words[1]
                continue
            if head == "RECT":
                corners = words[1:]
                if corners[:1] == ["MASK"]:
                    corners = corners[2:]
                if len(corners) != 4:
                    fault(number, "unparsed line '%s'" % line.strip())
                if layer is None:
                    fault(number, "RECT before any LAYER")
                x1, y1, x2, y2 = units(number, corners)
                if where == "port":
                    pin.shapes[(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
                continue

        fault(number, "unparsed line '%s'" % line.strip())

    if not ended:
        names = {"units": "UNITS", "macro": "macro %s" % (macro and macro.name), "pin": "pin %s" % (pin and pin.name),
                 "port": "a PORT", "obs": "OBS"}
        inside = " of ".join(names[where] for where in reversed(state[1:])) or "the library"
        raise LefError("%s: ends inside %s without END LIBRARY (truncated?)" % (path, inside))
    if len(macros) != 1:
        raise LefError("%s: %d macros, expected one" % (path, len(macros)))
    if not macros[0].pins:
        raise LefError("%s: macro %s has no pins" % (path, macros[0].name))
    return macros[0], dbu


def microns(values, dbu):
    return " ".join(str(decimal.Decimal(value) / dbu) for value in values)


def shape_text(shape, dbu):
    return "%s (%s)" % (shape[0], microns(shape[1:], dbu))


def compare(first, second, dbu):
    """Differences as lines of text, by kind."""
    found = collections.OrderedDict((kind, []) for kind in ("macro", "pins", "directions", "shapes"))
    if first.name != second.name:
        found["macro"].append("macro %s against %s" % (first.name, second.name))
    if first.size != second.size:
        found["macro"].append("size %s against %s um" % (
            microns(first.size, dbu[0]).replace(" ", " x "), microns(second.size, dbu[1]).replace(" ", " x ")))
    if first.origin != second.origin:
        found["macro"].append("origin %s against %s um" % (microns(first.origin, dbu[0]), microns(second.origin, dbu[1])))
    for name in sorted(set(first.pins) - set(second.pins)):
        found["pins"].append("pin %s only in the first file" % name)
    for name in sorted(set(second.pins) - set(first.pins)):
        found["pins"].append("pin %s only in the second file" % name)
    for name in sorted(set(first.pins) & set(second.pins)):
        one, other = first.pins[name], second.pins[name]
        if (one.direction, one.use) != (other.direction, other.use):
            found["directions"].append("pin %s: %s %s against %s %s" % (
                name, one.direction, one.use, other.direction, other.use))
        if one.shapes != other.shapes:
            only_first = sorted((one.shapes - other.shapes).elements())
            only_second = sorted((other.shapes - one.shapes).elements())
            parts = ["%s only in the first" % shape_text(shape, dbu[0]) for shape in only_first[:2]]
            parts += ["%s only in the second" % shape_text(shape, dbu[1]) for shape in only_second[:2]]
            found["shapes"].append("pin %s: shapes differ, %s" % (name, "; ".join(parts)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LEF under test")
    parser.add_argument("second", help="LEF that it must match")
    arguments = parser.parse_args()

    try:
        first, first_dbu = read_lef(arguments.first)
        second, second_dbu = read_lef(arguments.second)
    except LefError as error:
        print("compare_lef: %s" % error)
        return 2

    # Shapes are compared on the finer grid of the two
    if first_dbu != second_dbu:
        grid = max(first_dbu, second_dbu)
        for macro, dbu in ((first, first_dbu), (second, second_dbu)):
            scale = int(grid / dbu)
            if scale * dbu != grid:
                print("compare_lef: database units %s and %s have no common grid" % (first_dbu, second_dbu))
                return 2
            macro.size = tuple(value * scale for value in macro.size)
            macro.origin = tuple(value * scale for value in macro.origin)
            for pin in macro.pins.values():
                pin.shapes = collections.Counter({(shape[0],) + tuple(value * scale for value in shape[1:]): count
                                                  for shape, count in pin.shapes.items()})
        first_dbu = second_dbu = grid

    found = compare(first, second, (first_dbu, second_dbu))
    shapes = sum(sum(pin.shapes.values()) for pin in first.pins.values())
    print("compare_lef: %s against %s" % (arguments.first, arguments.second))
    print("  macro %s, %s by %s um" % (first.name, *microns(first.size, first_dbu).split()))
    print("  pins %d and %d, %d pin rectangles in the first" % (len(first.pins), len(second.pins), shapes))
    for kind, lines in found.items():
        print("  %s: %d differences" % (kind, len(lines)))
        for text in lines[:SHOWN]:
            print("    %s" % text)
        if len(lines) > SHOWN:
            print("    and %d more" % (len(lines) - SHOWN))
    total = sum(len(lines) for lines in found.values())
    if total:
        print("LEF DIFFER: %d differences" % total)
        return 1
    print("LEF SAME: size, pin names, directions and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
