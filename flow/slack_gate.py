#!/usr/bin/env python3
"""Fails on negative setup slack in a stage report unless signoff/pending lists it."""
import fnmatch
import re
import sys
from pathlib import Path

LEVEL = "garcinia_ntt"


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


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: slack_gate.py STAGE REPORT [PENDING]")
    stage, report = sys.argv[1], Path(sys.argv[2])
    pending = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending")
    if not report.exists():
        sys.exit(f"{stage}: no report {report}")
    text = report.read_text()
    match = re.search(r"^\s*wns\s+(-?[0-9.]+)\s*ps", text, re.MULTILINE)
    if not match:
        match = re.search(r"^slow max wns_ps\s+(-?[0-9.]+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"{stage}: no WNS line in {report}")
    wns = float(match.group(1))
    item = f"{LEVEL}:slack:setup/func/*"
    if wns >= 0:
        print(f"{stage}: WNS {wns:+.1f} ps")
    elif listed(pending_keys(pending), item):
        print(f"{stage}: WNS {wns:+.1f} ps, listed in {pending}")
    else:
        sys.exit(f"{stage}: WNS {wns:+.1f} ps and no row {item} in {pending}")


if __name__ == "__main__":
    main()
