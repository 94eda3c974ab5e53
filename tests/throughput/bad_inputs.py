#!/usr/bin/env python3
"""Spoils copies of the throughput testbench and of its logs and shows that make throughput-rates fails on each."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join("tests", "throughput", "throughput_tb.sv")
TABLE = os.path.join(ROOT, "tests", "throughput", "rates_table.py")
DESIGNS = (("Release 1.3", "678 ps", "to_fabric"), ("Release 2.0", "625 ps", "fast"))

# Bench edits: one line replaced, and what the target must then print
BENCH_SPOILS = (
    ("data beat changed after the reference used it",
     "push_beat(1'b0, beat, 1'b1,",
     "push_beat(1'b0, beat ^ 256'(group_serial == 5 && row == 2 && block == 0), 1'b1,",
     r"^FAIL  to_fabric case=rate,workload=a,rate=1 "),
    ("out_dest expected wrong on one beat",
     "expected.dest = setup_pass == setup_log16 - 1;",
     "expected.dest = (setup_pass == setup_log16 - 1) ^ (group_serial == 7 && m == 9);",
     r"^FAIL  fast case=rate,workload=b,rate=1 "),
    ("two rows of one block expected in swapped order",
     "expected.data[32 * column +: 32] = results[8 * block + column][bit_reverse(m, 4)];",
     "expected.data[32 * column +: 32] = results[8 * block + column]"
     "[bit_reverse(group_serial == 2 && m < 2 ? 1 - m : m, 4)];",
     r"^FAIL  to_fabric case=rate,workload=c,rate=2,ready_phase=1 "),
    ("figure line of cycles per block left out",
     '$display("figure cycles_per_block %0.2f", per_block);',
     "",
     r"no figure cycles_per_block"),
)

# Log edits: a pattern and its replacement in one log, and the message expected
LOG_SPOILS = (
    ("figure without a value", "case=rate,workload=b,rate=4",
     r"^figure cycles_per_block .*$", "figure cycles_per_block", r"no figure cycles_per_block"),
    ("figure that is not a number", "case=refill,workload=a",
     r"^figure refill_low_cycles .*$", "figure refill_low_cycles n/a", r"'n/a' is not a number"),
    ("figure of zero cycles a block", "case=clears,workload=b",
     r"^figure cycles_per_block .*$", "figure cycles_per_block 0.00", r"out of range"),
    ("figure given twice", "case=rate,workload=c,rate=1",
     r"^(figure cycles_per_block .*)$", r"\1\n\1", r"given twice"),
    ("run without BENCH PASS", "case=invalid",
     r"^BENCH PASS$", "", r"no BENCH PASS"),
    ("phases of out_ready far apart", "case=rate,workload=a,rate=2,ready_phase=1",
     r"^figure measured_cycles \d+\nfigure measured_blocks 192\nfigure cycles_per_block \S+$",
     "figure measured_cycles 12400\nfigure measured_blocks 192\nfigure cycles_per_block 64.58",
     r"phases of out_ready differ"),
)


def spoil_text(text, pattern, replacement, literal):
    if literal:
        if text.count(pattern) != 1:
            raise SystemExit(f"bad inputs: '{pattern}' is not in the testbench exactly once")
        return text.replace(pattern, replacement)
    spoiled, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count == 0:
        raise SystemExit(f"bad inputs: no line matches {pattern}")
    return spoiled


def bench_case(index, label, old, new, expected, scratch, make):
    folder = os.path.join(scratch, f"bench_{index}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, BENCH)) as handle:
        text = handle.read()
    bench = os.path.join(folder, "throughput_tb.sv")
    with open(bench, "w") as handle:
        handle.write(spoil_text(text, old, new, literal=True))
    table = os.path.join(folder, "table.txt")
    log = os.path.join(folder, "make.log")
    command = [make, "--no-print-directory", "-C", ROOT, "throughput-rates",
               f"THROUGHPUT_TB={os.path.relpath(bench, ROOT)}",
               f"THROUGHPUT_DIR={os.path.relpath(folder, ROOT)}",
               f"THROUGHPUT_TABLE={os.path.relpath(table, ROOT)}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return judge(label, status, log, expected, table)


def log_case(index, label, run, pattern, replacement, expected, runs, logs, scratch):
    folder = os.path.join(scratch, f"log_{index}")
    shutil.rmtree(folder, ignore_errors=True)
    arguments = [sys.executable, "-B", TABLE, "--runs", " ".join(runs)]
    for design_label, period, name in DESIGNS:
        shutil.copytree(os.path.join(logs, name), os.path.join(folder, name))
        arguments += ["--design", design_label, period, os.path.join(folder, name)]
    spoiled = os.path.join(folder, "fast", run + ".log")
    with open(spoiled) as handle:
        text = handle.read()
    with open(spoiled, "w") as handle:
        handle.write(spoil_text(text, pattern, replacement, literal=False))
    table = os.path.join(folder, "table.txt")
    log = os.path.join(folder, "table.log")
    with open(log, "w") as handle:
        status = subprocess.run(arguments + ["-o", table], stdout=handle, stderr=subprocess.STDOUT).returncode
    return judge(label, status, log, expected, table)


def judge(label, status, log, expected, table):
    with open(log) as handle:
        text = handle.read()
    found = re.search(expected, text, flags=re.MULTILINE)
    good = status != 0 and found is not None and not os.path.exists(table)
    line = found.group(0).strip() if found else f"exit {status}, no line matching {expected}"
    print(f"{'caught' if good else 'MISSED':8}{label}: {line}")
    if not good:
        print(f"        see {log}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="run names of the target, separated by spaces")
    parser.add_argument("--logs", required=True, help="folder of a passing run, with one folder a design")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--make", default="make")
    arguments = parser.parse_args()
    scratch = os.path.abspath(arguments.scratch)
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    runs = arguments.runs.split()

    results = []
    for index, (label, old, new, expected) in enumerate(BENCH_SPOILS):
        results.append(bench_case(index, label, old, new, expected, scratch, arguments.make))
    for index, (label, run, pattern, replacement, expected) in enumerate(LOG_SPOILS):
        results.append(log_case(index, label, run, pattern, replacement, expected, runs, arguments.logs, scratch))
    print(f"bad inputs: {sum(results)} of {len(results)} caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
