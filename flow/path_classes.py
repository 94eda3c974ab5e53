#!/usr/bin/env python3
"""Failing setup endpoints of a trial, sorted into path classes.

Reads a report_checks summary (startpoint, endpoint, slack for each failing
endpoint), puts each endpoint into the first class whose rule matches its
startpoint and endpoint, and prints a table of classes with the count of
endpoints, the worst slack and the total negative slack, then the worst
endpoints of each class. --endpoints writes the worst endpoints of each class
as a Tcl list for a full report. A line that can't be read fails the run.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")

BANK = re.compile(r"^g_bank\[\d+\]\.u_bank\.u_macro/")
TABLE = re.compile(r"^u_twiddle\.u_(low|high)\.u_macro/")
BANK_DATA_IN = re.compile(r"^g_bank\[\d+\]\.u_bank\.u_macro/wd_in\[")


def unit(point):
    """The instance path of a pin without its cell and pin names."""
    return point.split("$")[0].rsplit("/", 1)[0]


# (name, rule): rules see (start, end) pins and are tried in order
CLASSES = [
    ("out_ready to the emitter's load enables",
     lambda s, e: s.startswith("out_ready")),
    ("other input ports", lambda s, e: "/" not in s),
    ("output ports", lambda s, e: "/" not in e),
    ("bank read into the emitter",
     lambda s, e: BANK.match(s) and e.startswith("u_emitter.")),
    ("bank read into the crossbar's operand registers",
     lambda s, e: BANK.match(s) and (e.startswith("u_crossbar.") or e.startswith("g_lane["))),
    ("bank read, other", lambda s, e: BANK.match(s)),
    ("twiddle tables and combining multiply",
     lambda s, e: TABLE.match(s) or e.startswith("u_twiddle.") or TABLE.match(e)),
    ("lane product, reduction and correction",
     lambda s, e: e.startswith("g_lane[") or (s.startswith("g_lane[") and e.startswith("u_crossbar.lane"))),
    ("crossbar write assembly and write bus",
     lambda s, e: BANK_DATA_IN.match(e) or e.startswith("u_crossbar.assembly")
     or (s.startswith("g_lane[") and e.startswith("u_crossbar."))),
    ("bank addresses and enables",
     lambda s, e: BANK.match(e) or e.startswith("g_bank[")),
    ("control", lambda s, e: True),
]


def read(path):
    rows = []
    with open(path) as report:
        lines = report.read().splitlines()
    started = False
    for number, line in enumerate(lines, 1):
        if not started:
            if line.startswith("Startpoint") and "Endpoint" in line and "Slack" in line:
                started = True
            continue
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if line.strip() == "No paths found.":
            continue
        match = LINE.match(line.strip())
        if not match:
            raise SystemExit(f"{path}:{number}: unparsed line: {line!r}")
        rows.append((match.group(1), match.group(3), float(match.group(5))))
    if not started and not any(line.strip() == "No paths found." for line in lines):
        raise SystemExit(f"{path}: no summary header")
    return rows


def classify(rows):
    table = {name: [] for name, _ in CLASSES}
    for start, end, slack in rows:
        for name, rule in CLASSES:
            if rule(start, end):
                table[name].append((slack, start, end))
                break
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summary")
    parser.add_argument("--shown", type=int, default=3)
    parser.add_argument("--endpoints", help="write the worst endpoints of each class as a Tcl list")
    args = parser.parse_args()

    rows = read(args.summary)
    table = classify(rows)
    print(f"{'class':52} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}")
    for name, _ in CLASSES:
        entries = sorted(table[name])
        if not entries:
            print(f"{name:52} {0:9d} {'-':>9} {'-':>10}")
            continue
        print(f"{name:52} {len(entries):9d} {entries[0][0]:9.1f} {sum(e[0] for e in entries):10.1f}")
    print(f"{'all':52} {len(rows):9d} {min((r[2] for r in rows), default=0):9.1f} "
          f"{sum(r[2] for r in rows):10.1f}")
    print()
    chosen = []
    for name, _ in CLASSES:
        entries = sorted(table[name])[:args.shown]
        if not entries:
            continue
        print(name)
        for slack, start, end in entries:
            print(f"  {slack:7.1f}  {start}  ->  {end}")
            chosen.append(end)
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            out.write("set trial_endpoints {\n")
            for end in chosen:
                out.write("  {%s}\n" % end)
            out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
