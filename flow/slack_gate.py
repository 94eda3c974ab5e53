#!/usr/bin/env python3
"""Fails on negative setup or hold slack in a layout stage's report unless signoff/pending lists its item."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Figures that each stage's report must give, as (kind, corner). The flow
# times its own functional mode (scan_en free) with the slow and fast corners
# loaded together, so a figure without a corner is the worst of both.
# Figures of the routed and extracted layout stand for sign-off's slack items.
# Those of placement, the clock tree and global routing are estimates, which
# sign-off never sees, so their rows are the project's own
# (layout_NAME:STAGE:ITEM) and sign-off does not read them.
ESTIMATES = {"place", "cts", "global_route"}
STAGES = {
    "place": [("setup", "*")],
    "cts": [("setup", "*"), ("hold", "*")],
    "global_route": [("setup", "*"), ("hold", "*")],
    "final": [("setup", "SS"), ("hold", "FF"), ("hold", "SS")],
    "eco": [("setup", "SS"), ("hold", "FF"), ("hold", "SS")],
    "recover": [("setup", "SS"), ("hold", "FF"), ("hold", "SS")],
    "error_clear": [("setup", "SS"), ("hold", "FF"), ("hold", "SS")],
}

CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = {"max": "setup", "min": "hold"}
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
LINES = [
    (re.compile(r"^\s*wns\s+" + NUMBER + r"\s*ps$"), lambda m: ("setup", "*", m.group(1))),
    (re.compile(r"^setup_wns_ps\s+" + NUMBER + "$"), lambda m: ("setup", "*", m.group(1))),
    (re.compile(r"^hold_wns_ps\s+" + NUMBER + "$"), lambda m: ("hold", "*", m.group(1))),
    (re.compile(r"^(slow|fast) (max|min) wns_ps\s+" + NUMBER + r"(?:\s+before\s+-?[0-9.]+)?$"),
     lambda m: (KINDS[m.group(2)], CORNERS[m.group(1)], m.group(3))),
]


def pending_keys(path):
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(key, item) for key in keys)


def read_figures(text):
    """Every slack figure as {(kind, corner): ps}; a wns line of another form is an error."""
    figures = {}
    for number, line in enumerate(text.splitlines(), 1):
        if "wns" not in line:
            continue
        for pattern, parse in LINES:
            match = pattern.match(line)
            if match:
                kind, corner, value = parse(match)
                if (kind, corner) in figures:
                    raise ValueError(f"line {number}: second {kind} figure at {corner}")
                figures[(kind, corner)] = float(value)
                break
        else:
            raise ValueError(f"line {number} not understood: {line.strip()}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=sorted(STAGES))
    parser.add_argument("report", type=Path)
    parser.add_argument("--design", default="garcinia_ntt", help="sign-off configuration name")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    label = f"{args.design} {args.stage}"
    if not args.report.exists():
        sys.exit(f"{label}: no report {args.report}")
    try:
        figures = read_figures(args.report.read_text())
    except ValueError as error:
        sys.exit(f"{label}: {args.report}: {error}")

    keys = pending_keys(args.pending)
    failed = []
    for kind, corner in STAGES[args.stage]:
        if args.stage in ESTIMATES:
            item = f"layout_{args.design}:{args.stage}:{kind}/{args.mode}/{corner}"
        else:
            item = f"{args.design}:slack:{kind}/{args.mode}/{corner}"
        where = "the worst of SS and FF" if corner == "*" else corner
        if (kind, corner) not in figures:
            failed.append(f"{label}: no {kind} figure at {where} in {args.report}")
            continue
        slack = figures[(kind, corner)]
        if slack >= 0:
            print(f"{label}: {kind} {slack:+.1f} ps at {where}")
        elif listed(keys, item):
            print(f"{label}: {kind} {slack:+.1f} ps at {where}, listed in {args.pending}")
        else:
            failed.append(f"{label}: {kind} {slack:+.1f} ps at {where} and no row {item} in {args.pending}")
    extra = sorted(set(figures) - set(STAGES[args.stage]))
    for kind, corner in extra:
        failed.append(f"{label}: {kind} figure at {corner} not expected in a {args.stage} report")
    if failed:
        sys.exit("\n".join(failed))


if __name__ == "__main__":
    main()
