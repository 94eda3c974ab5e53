#!/usr/bin/env python3
"""Write simulation models for the ASAP7 cells that a netlist uses."""

import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\b", re.MULTILINE | re.DOTALL)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.MULTILINE | re.DOTALL)
INPUTS = re.compile(r"^\s*input\s+([^;]*);", re.MULTILINE)


def read_kit(folder):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


# The kit's models route every input through a delayed_ copy that only the
# timing checks drive. Without specify blocks those copies would float, so
# the checks are dropped and each copy is tied to its pin.
def untimed(text):
    text = SPECIFY.sub("", text)
    inputs = [name.strip() for line in INPUTS.findall(text) for name in line.split(",")]
    ties = "".join("\tassign delayed_%s = %s;\n" % (name, name)
                   for name in inputs if re.search(r"\bdelayed_%s\b" % name, text))
    return re.sub(r"^endmodule", ties + "endmodule", text, count=1, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        used = sorted(set(CELL_NAME.findall(handle.read())))
    modules, primitives = read_kit(arguments.kit)

    missing = []
    blocks = []
    for cell in used:
        base, flavour = cell.rsplit("_", 1)
        rvt = modules.get(base + "_R")
        if rvt is None:
            missing.append(cell)
            continue
        text = untimed(rvt)
        blocks.append(re.sub(r"^module\s+\w+", "module " + cell, text, count=1))
    if missing:
        sys.exit("no kit model for " + " ".join(missing))

    # Primitives
    needed = [name for name in sorted(primitives) if any(re.search(r"\b%s\b" % name, block) for block in blocks)]

    with open(arguments.output, "w") as handle:
        handle.write("// Untimed ASAP7 cell models, written from the kit's RVT models\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in needed:
            handle.write(primitives[name] + "\n\n")
        for block in blocks:
            handle.write(block + "\n\n")
    print("%d cell models, %d primitives in %s" % (len(blocks), len(needed), arguments.output))


if __name__ == "__main__":
    main()
