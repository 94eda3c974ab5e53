#!/usr/bin/env python3
"""Worst setup paths at SS and worst hold paths at FF of a sign-off run, by class."""

import argparse
import re
import sys
from pathlib import Path

REPORTS = [
    ("setup", "SS", "max", Path("timing/func/SS/setup.rpt")),
    ("hold", "FF", "min", Path("timing/func/FF/hold.rpt")),
]
SHOWN = 5

MACRO = re.compile(r"^(g_bank\[\d+\]\.u_bank|u_twiddle\.u_(low|high))\.u_macro(/\S+)?$")
LANE = re.compile(r"^(g_lane\[\d+\])\.u_lane\.")
SCAN_PORT = re.compile(r"^scan_(in|out|en)(\[\d+\])?$")
SCAN_PIN = re.compile(r"/(SI|SE)$")

# Lines of a report_checks path in full_clock_expanded format
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
DESCRIPTION = re.compile(r"^\s+\((.*)\)$")
HEADER = re.compile(r"^(Path Group|Path Type|Corner|Scene): (\S+)$")
COLUMNS = re.compile(r"^[A-Za-z ]*\bTime\s+Description$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^\s*-?\d+(\.\d+)?(\s+-?\d+(\.\d+)?)*\s+(\S.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PIN = re.compile(r"^[\^v] (\S+) \(")


class ReportError(Exception):
    pass


def parse(path, path_type):
    """Paths of one report as dicts, in the order listed."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    paths = []
    current = None
    pending = None
    last_pin = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue

        match = POINT.match(line)
        if match:
            kind, name, description = match.groups()
            if kind == "Startpoint":
                if current is not None:
                    raise ReportError(f"{where}: new path before the slack of the last one")
                current = {"line": number}
                last_pin = None
            elif current is None:
                raise ReportError(f"{where}: endpoint outside a path")
            current[kind.lower()] = name
            current[kind.lower() + "_kind"] = description
            pending = None if description else kind.lower()
            continue

        match = DESCRIPTION.match(line)
        if match and pending:
            current[pending + "_kind"] = match.group(1)
            pending = None
            continue

        if line.strip() == "No paths found.":
            raise ReportError(f"{where}: the report lists no paths")

        match = HEADER.match(line)
        if match and current is not None:
            if match.group(1) == "Path Type" and match.group(2) != path_type:
                raise ReportError(f"{where}: path type {match.group(2)}, expected {path_type}")
            current[match.group(1)] = match.group(2)
            continue

        if COLUMNS.match(line) or RULE.match(line):
            continue

        match = SLACK.match(line)
        if match and current is not None:
            for field in ("startpoint", "endpoint", "startpoint_kind", "endpoint_kind", "data_pin"):
                if not current.get(field):
                    raise ReportError(f"{where}: path of line {current['line']} has no {field.replace('_', ' ')}")
            if current.get("Path Type") != path_type:
                raise ReportError(f"{where}: path of line {current['line']} has no path type {path_type}")
            # Sign-off writes its reports in ns
            current["slack_ps"] = float(match.group(1)) * 1000.0
            paths.append(current)
            current = None
            continue

        match = ROW.match(line)
        if match and current is not None:
            text = match.group(4)
            pin = PIN.match(text)
            if pin:
                last_pin = pin.group(1)
            elif text == "data arrival time" and "data_pin" not in current:
                current["data_pin"] = last_pin
            continue

        raise ReportError(f"{where}: cannot parse: {line.strip()}")

    if current is not None:
        raise ReportError(f"{path}: path of line {current['line']} ends without a slack")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def classify(path):
    start = path["startpoint"]
    end = path["endpoint"]

    # A path into a scan input is a shift path, whichever units its ends are in
    if SCAN_PIN.search(path["data_pin"]) or SCAN_PORT.match(start) or SCAN_PORT.match(end):
        return "scan"
    if path["startpoint_kind"].startswith("input port") or path["endpoint_kind"].startswith("output port"):
        return "ports"
    if MACRO.match(start):
        return "SRAM read"
    if MACRO.match(end):
        return "SRAM write"
    start_lane = LANE.match(start)
    end_lane = LANE.match(end)
    crossbar = (start.startswith("u_crossbar."), end.startswith("u_crossbar."))
    if (crossbar[0] and end_lane) or (start_lane and crossbar[1]):
        return "crossbar to lane"
    if start_lane and end_lane and start_lane.group(1) == end_lane.group(1):
        return "inside the lane"
    if start.startswith("u_twiddle.") or end.startswith("u_twiddle."):
        return "twiddle unit"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder, such as build/signoff/garcinia_ntt")
    arguments = parser.parse_args()

    tables = []
    try:
        for check, corner, path_type, relative in REPORTS:
            report = arguments.run / relative
            paths = sorted(parse(report, path_type), key=lambda path: path["slack_ps"])
            tables.append((check, corner, report, paths[:SHOWN]))
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    for check, corner, report, paths in tables:
        rows = [(path["startpoint"], path["endpoint"], f"{path['slack_ps']:.1f}", classify(path)) for path in paths]
        titles = ("Startpoint", "Endpoint", "Slack (ps)", "Class")
        widths = [max(len(row[column]) for row in rows + [titles]) for column in range(4)]
        print(f"Worst {check} paths at {corner} ({report})")
        for row in [titles] + rows:
            cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].rjust(widths[2]), row[3]]
            print("  ".join(cells).rstrip())
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
