#!/usr/bin/env python3
"""Writes a module that brings out the enable of every SRAM macro in a netlist."""

import argparse
import re

from netlist import Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    memories = sorted(instance.name for instance in netlist.instances.values() if re.match(r"fakeram", instance.cell))
    if not memories:
        raise SystemExit("no SRAM macros in " + arguments.netlist)

    # The bench instantiates this module beside its netlist instance dut,
    # which the references below reach by upward name resolution.
    with open(arguments.output, "w") as handle:
        handle.write("// Enables of the SRAM macros in the netlist under test\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("module memory_enables #(parameter int COUNT = %d) (output logic [COUNT-1:0] enables);\n"
                     % len(memories))
        handle.write("  if (COUNT == %d) begin : found\n" % len(memories))
        for number, name in enumerate(memories):
            handle.write("    assign enables[%d] = dut.\\%s .ce_in;\n" % (number, name))
        handle.write("  end\n  else begin : mismatch\n")
        handle.write("    initial $fatal(1, \"the bench expects %%0d SRAM macros, the netlist has %d\", COUNT);\n"
                     % len(memories))
        handle.write("  end\nendmodule\n")
    print("%d SRAM enables in %s" % (len(memories), arguments.output))


if __name__ == "__main__":
    main()
