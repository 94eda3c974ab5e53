#!/usr/bin/env python3
"""Copy of a fixed netlist whose spare flip-flops carry the names of the registers they stand for.

    fix_names.py NETLIST FIX_MAP OUTPUT
"""

import json
import re
import sys


def main():
    netlist, fix_map, output = sys.argv[1:4]
    text = open(netlist).read()
    for register in json.load(open(fix_map))["registers"]:
        # Only the instance name changes, so the copy has the same cells and nets
        pattern = re.compile(r"(\n\s*SDFH\w+\s+)%s(\s*\()" % re.escape(register["spare"]))
        text, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), register["register"], match.group(2)),
                                   text)
        if count != 1:
            sys.exit("fix names: %s found %d times in %s" % (register["spare"], count, netlist))
        print("%s named %s" % (register["spare"], register["register"]))
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
