#!/usr/bin/env python3
"""Spoils copies of a block abstract and shows that flow/compare_lef.py catches each fault."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
COMPARE_LEF = os.path.join(ROOT, "flow", "compare_lef.py")


class SetupError(Exception):
    pass


def replace_once(text, pattern, replacement, what, flags=re.M):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SetupError("%s: no match of %s" % (what, pattern))
    return result


def pin_block(text, use, direction):
    """First pin of a use and direction, as its name and its whole text."""
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        body = match.group(2)
        if re.search(r"^\s+USE %s ;" % use, body, flags=re.M) and \
                re.search(r"^\s+DIRECTION %s ;" % direction, body, flags=re.M):
            return match.group(1), match.group(0)
    raise SetupError("no %s %s pin" % (direction.lower(), use.lower()))


def moved(block):
    """The block with its first rectangle moved east by two M5 tracks (0.048 um)."""
    match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    if not match:
        raise SetupError("pin without a RECT")
    x1, y1, x2, y2 = match.groups()
    shifted = "RECT  %.3f %s %.3f %s ;" % (float(x1) + 0.048, y1, float(x2) + 0.048, y2)
    return block[:match.start()] + shifted + block[match.end():]


def spoil(text):
    """Cases as key, label, spoiled text, expected exit code and a line that the output must hold."""
    cases = [("same", "unchanged copy", text, 0, "LEF SAME")]

    name, block = pin_block(text, "SIGNAL", "INPUT")
    cases.append(("moved", "shape of %s moved 0.048 um" % name, text.replace(block, moved(block), 1), 1,
                  "pin %s: shapes differ" % name))

    name, block = pin_block(text, "SIGNAL", "OUTPUT")
    cases.append(("missing", "pin %s left out" % name, text.replace(block, "", 1), 1,
                  "pin %s only in the second file" % name))

    name, block = pin_block(text, "SIGNAL", "INPUT")
    turned = block.replace("DIRECTION INPUT ;", "DIRECTION OUTPUT ;", 1)
    cases.append(("direction", "pin %s turned to an output" % name, text.replace(block, turned, 1), 1,
                  "pin %s: OUTPUT SIGNAL against INPUT SIGNAL" % name))

    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, flags=re.M)
    if not size:
        raise SetupError("no SIZE")
    wider = replace_once(text, r"^  SIZE \S+ BY", "  SIZE %.3f BY" % (float(size.group(1)) + 0.054), "size")
    cases.append(("size", "macro 0.054 um wider", wider, 1, "size "))

    lines = text.split("\n")
    cases.append(("truncated", "cut after line %d of %d" % (len(lines) // 2, len(lines)),
                  "\n".join(lines[:len(lines) // 2]) + "\n", 2, "(truncated?)"))

    body = text.rstrip("\n").rsplit("\n", 1)[0] + "\n"
    cases.append(("no_end", "END LIBRARY left out", body, 2, "inside the library without END LIBRARY"))

    polygon = replace_once(text, r"^(\s+)(RECT .*)$", r"\1\2\n\1POLYGON 0 0 0 1 1 1 ;", "polygon")
    cases.append(("polygon", "POLYGON in a pin's port", polygon, 2, "unparsed line 'POLYGON"))

    no_units = replace_once(text, r"^UNITS\n.*?^END UNITS\n", "", "units", re.M | re.S)
    cases.append(("units", "UNITS section left out", no_units, 2, "before UNITS DATABASE MICRONS"))

    no_size = replace_once(text, r"^  SIZE .*\n", "", "size line")
    cases.append(("no_size", "SIZE left out", no_size, 2, "has no SIZE"))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to spoil, which every copy is compared against")
    parser.add_argument("--scratch", required=True, help="folder for the spoiled copies")
    arguments = parser.parse_args()

    scratch = os.path.realpath(arguments.scratch)
    if scratch == os.path.dirname(os.path.realpath(arguments.lef)):
        sys.exit("bad inputs: %s holds the abstract, give another scratch folder" % scratch)
    os.makedirs(scratch, exist_ok=True)
    try:
        cases = spoil(open(arguments.lef).read())
    except (OSError, SetupError) as error:
        sys.exit("bad inputs: %s" % error)

    failed = 0
    print("%-44s %-6s %s" % ("case", "result", "expected"))
    for key, label, text, expected, needle in cases:
        copy = os.path.join(scratch, "%s.lef" % key)
        with open(copy, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, "-B", COMPARE_LEF, copy, arguments.lef],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(scratch, "%s.log" % key), "w") as handle:
            handle.write(result.stdout)
        good = result.returncode == expected and needle in result.stdout
        failed += not good
        print("%-44s %-6s exit %d with '%s'" % (label, "ok" if good else "WRONG", expected, needle))
        for line in result.stdout.splitlines():
            if line.startswith(("compare_lef: %s:" % copy, "    ", "LEF ")):
                print("    " + line.strip())
        if not good:
            print("  exit %d, see %s" % (result.returncode, os.path.join(scratch, "%s.log" % key)))
    print("bad inputs: %d of %d cases as expected" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
