#!/usr/bin/env python3
"""Copies the wiring of some nets from a scratch DEF into another DEF."""

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    statements = re.findall(r"^    - .*?;\n", match.group(2), re.S | re.M)
    if len(statements) != int(match.group(1)) or "".join(statements) != match.group(2):
        sys.exit(f"{path}: {len(statements)} nets read, {match.group(1)} stated")
    return match, statements


def name_of(statement):
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="DEF whose nets get the wiring")
    parser.add_argument("scratch", help="DEF routed with every other net held")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="the nets to copy")
    arguments = parser.parse_args()

    target = open(arguments.target).read()
    scratch = open(arguments.scratch).read()
    match, statements = nets_section(target, arguments.target)
    _, scratch_statements = nets_section(scratch, arguments.scratch)

    # The held nets are special in the scratch DEF, which lists them again
    # here with their pins alone; only ours may carry wiring
    routed = {}
    for statement in scratch_statements:
        name = name_of(statement)
        if not name.startswith(arguments.prefix):
            if "+ ROUTED" in statement:
                sys.exit(f"{arguments.scratch}: {name} was routed as a regular net")
            continue
        if "+ ROUTED" not in statement:
            sys.exit(f"{arguments.scratch}: {name} is not routed")
        routed[name] = statement

    spliced = []
    copied = 0
    for statement in statements:
        name = name_of(statement)
        if name.startswith(arguments.prefix):
            if name not in routed:
                sys.exit(f"{arguments.scratch}: no wiring of {name}")
            if "+ ROUTED" in statement:
                sys.exit(f"{arguments.target}: {name} is routed already")
            head = statement[:statement.index("+ USE")] if "+ USE" in statement else statement
            new_head = routed[name][:routed[name].index("+ USE")] if "+ USE" in routed[name] else routed[name]
            if re.findall(r"\( (\S+) (\S+) \)", head) != re.findall(r"\( (\S+) (\S+) \)", new_head.split("+ ROUTED")[0]):
                sys.exit(f"{name}: the pins differ between the two DEFs")
            statement = routed.pop(name)
            copied += 1
        spliced.append(statement)
    if routed:
        sys.exit(f"{arguments.target}: no net {sorted(routed)[0]}")

    with open(arguments.output, "w") as handle:
        handle.write(target[:match.start(2)] + "".join(spliced) + target[match.end(2):])
    print(f"splice: wiring of {copied} nets copied, {len(statements) - copied} nets as they were")


if __name__ == "__main__":
    main()
