#!/usr/bin/env python3
"""Vt mix of one or more layout stages, from their DEF files."""

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from defread import Def, flavor, is_physical  # noqa: E402


def main(paths):
    print("%-14s %8s %16s %16s %16s" % ("stage", "cells", "RVT", "LVT", "SLVT"))
    for path in paths:
        counts = {"R": 0, "L": 0, "SL": 0}
        for master, _ in Def(path).components.values():
            kind = flavor(master)
            if kind and not is_physical(master):
                counts[kind] += 1
        total = sum(counts.values()) or 1
        cells = ["%7d %6.1f %%" % (counts[k], 100.0 * counts[k] / total) for k in ("R", "L", "SL")]
        stage = os.path.splitext(os.path.basename(path))[0]
        print("%-14s %8d %s %s %s" % (stage, sum(counts.values()), *cells))


if __name__ == "__main__":
    main(sys.argv[1:])
