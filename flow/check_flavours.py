#!/usr/bin/env python3
"""Checks that every master swapped between two DEFs has the same LEF size and pin shapes."""

import argparse
import collections
import os
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
CELL_LEF = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]

# Statements that carry no geometry of the footprint
MACRO_SKIPPED = {"CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_SKIPPED = {"USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "PROPERTY"}
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class ParseError(Exception):
    pass


def lef_statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield number, words


def read_lef(path, macros):
    statements = lef_statements(path)

    def fail(number, text):
        raise ParseError(f"{path}:{number}: {text}")

    for number, words in statements:
        if words[0] in HEADER:
            continue
        if words == ["END", "LIBRARY"]:
            return
        if words[0] == "SITE" and len(words) == 2:
            for number, inner in statements:
                if inner == ["END", words[1]]:
                    break
            continue
        if words[0] != "MACRO" or len(words) != 2:
            fail(number, f"unexpected '{' '.join(words)}'")
        name = words[1]
        macro = {"size": None, "pins": {}}
        for number, words in statements:
            if words[0] == "END" and words[1:] == [name]:
                break
            if words[0] in MACRO_SKIPPED:
                continue
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    fail(number, "bad SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                macro["pins"][words[1]] = read_pin(statements, words[1], fail)
            elif words[0] == "OBS":
                for number, words in statements:
                    if words == ["END"]:
                        break
            else:
                fail(number, f"unexpected '{words[0]}' in macro {name}")
        else:
            fail(number, f"macro {name} has no END")
        if macro["size"] is None:
            fail(number, f"macro {name} has no SIZE")
        macros[name] = macro
    raise ParseError(f"{path}: no END LIBRARY")


def read_pin(statements, pin, fail):
    direction = None
    shapes = []
    for number, words in statements:
        if words[0] == "END" and words[1:] == [pin]:
            return direction, sorted(shapes)
        if words[0] in PIN_SKIPPED:
            continue
        if words[0] == "DIRECTION":
            direction = words[1]
        elif words == ["PORT"]:
            layer = None
            for number, words in statements:
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and words[-1] == ";":
                    if layer is None:
                        fail(number, f"shape before LAYER in pin {pin}")
                    shapes.append((layer, words[0], tuple(round(float(v), 4) for v in words[1:-1])))
                else:
                    fail(number, f"unexpected '{words[0]}' in pin {pin}")
        else:
            fail(number, f"unexpected '{words[0]}' in pin {pin}")
    fail("end of file", f"pin {pin} has no END")


def def_masters(path):
    masters = {}
    declared = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: component without a master")
                masters[words[1]] = words[2]
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, read {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the swaps")
    parser.add_argument("after", help="DEF after the swaps")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the three ASAP7 flavours)")
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in arguments.lef or [os.path.join(PLATFORM_LEF, name) for name in CELL_LEF]:
            read_lef(path, macros)
        before = def_masters(arguments.before)
        after = def_masters(arguments.after)
    except (OSError, ValueError, IndexError, ParseError) as error:
        sys.exit(f"check_flavours: {error}")

    pairs = collections.Counter()
    for name, master in before.items():
        if name in after and after[name] != master:
            pairs[(master, after[name])] += 1
    if not pairs:
        sys.exit("check_flavours: no master differs between the two DEFs")

    faults = 0
    for (old, new), count in sorted(pairs.items()):
        missing = [m for m in (old, new) if m not in macros]
        if missing:
            problem = "not in the LEF: " + " ".join(missing)
        elif macros[old]["size"] != macros[new]["size"]:
            problem = f"size {macros[old]['size']} against {macros[new]['size']}"
        elif macros[old]["pins"].keys() != macros[new]["pins"].keys():
            problem = "pin names differ"
        else:
            differing = [p for p in macros[old]["pins"] if macros[old]["pins"][p] != macros[new]["pins"][p]]
            problem = "pin shapes differ: " + " ".join(differing) if differing else None
        if problem:
            print(f"FAIL {old} -> {new} ({count} cells): {problem}")
            faults += 1
    print(f"{len(pairs)} master pairs in {sum(pairs.values())} cells, {faults} differ")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
