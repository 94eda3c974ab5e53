#!/usr/bin/env python3
"""Vt mix, TT leakage and slack of a layout against the one before it, with the Vt and leakage targets."""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from defread import Def, flavor, is_physical  # noqa: E402
from fix_chains import FixMapError, read_fix_map  # noqa: E402

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SRAMS = ("fakeram7_64x256", "fakeram_256x128")
UNITS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}

SLVT_MOST = 25.0
RVT_LEAST = 35.0

SPARE_PREFIX = "spare_"
SIGNOFF_1_0 = "build/signoff/garcinia_ntt_recovered/report.json"

# Slack checks: sign-off figure, flow report line
CHECKS = [
    ("setup SS", "setup_slack_func_SS_ns", "slow max"),
    ("hold SS", "hold_slack_func_SS_ns", "slow min"),
    ("hold FF", "hold_slack_func_FF_ns", "fast min"),
]


class ReportError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(path):
    """Leakage of each cell in uW: cell_leakage_power, else the unconditional
    leakage_power groups, else the mean of the state-dependent ones."""
    cells = {}
    scale = None
    cell = None
    group = None
    with open_text(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
            if match:
                if match.group(1) not in UNITS:
                    raise ReportError(f"{path}: leakage unit {match.group(1)}")
                scale = UNITS[match.group(1)]
                continue
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                cell = {"total": None, "plain": [], "states": collections.defaultdict(float)}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            if text.startswith("leakage_power"):
                group = {"value": None, "when": None}
                continue
            if group is not None:
                match = re.match(r"(value|when)\s*:\s*(.+?)\s*;", text)
                if match:
                    group[match.group(1)] = match.group(2).strip('"')
                elif text.startswith("}"):
                    if group["value"] is None:
                        raise ReportError(f"{path}: leakage_power without a value")
                    if group["when"] is None:
                        cell["plain"].append(float(group["value"]))
                    else:
                        cell["states"][group["when"]] += float(group["value"])
                    group = None
                continue
            match = re.match(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
            if match:
                cell["total"] = float(match.group(1))
    if scale is None:
        raise ReportError(f"{path}: no leakage_power_unit")
    leakage = {}
    for name, cell in cells.items():
        if cell["total"] is not None:
            value = cell["total"]
        elif cell["plain"]:
            value = sum(cell["plain"])
        elif cell["states"]:
            value = sum(cell["states"].values()) / len(cell["states"])
        else:
            continue
        leakage[name] = value * scale
    return leakage


def typical_leakage(lib_dir):
    leakage = {}
    for family in FAMILIES:
        for vt in VT_NAMES.values():
            paths = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if len(paths) != 1:
                raise ReportError(f"expected one TT Liberty for {family} {vt} in {lib_dir}, found {len(paths)}")
            leakage.update(read_leakage(paths[0]))
    srams = {}
    for sram in SRAMS:
        values = read_leakage(os.path.join(lib_dir, f"{sram}.lib"))
        if sram not in values:
            raise ReportError(f"{sram}.lib has no leakage for {sram}")
        srams[sram] = values[sram]
    return leakage, srams


def clock_tree(design):
    """Buffers, inverters and clock gates reached from the clk port through
    their clock inputs, as the clock tree stage marks them."""
    pin_net = {}
    for net, terms in design.nets.items():
        for term in terms:
            pin_net[term] = net
    through = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}
    start = [net for net, terms in design.nets.items() if ("PIN", "clk") in terms]
    if len(start) != 1:
        raise ReportError("no single net on the clk port")
    cells = set()
    nets = start
    while nets:
        following = []
        for net in nets:
            for inst, pin in design.nets[net]:
                master = design.components.get(inst, ("",))[0]
                kind = re.match(r"(BUF|INV|HB|ICG)", master)
                if not kind or inst in cells or pin != through[kind.group(1)][0]:
                    continue
                cells.add(inst)
                output = pin_net.get((inst, through[kind.group(1)][1]))
                if output:
                    following.append(output)
        nets = following
    return cells


def flow_report(path, others=False):
    """Every line of a stage report, as name and figure. A line that is not
    a name with a figure, and an optional figure before the stage, fails,
    unless others is set: the metal fix's stage report adds a comment, headings
    and lines of its own timing runs, which are passed over, and a name that
    stands twice fails."""
    if not os.path.exists(path):
        raise ReportError(f"no flow report {path}")
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"([a-z][a-z0-9_ ]*?) (-?[0-9.]+)(?: before (-?[0-9.]+))?\s*", line)
            if not match and others:
                continue
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if others and match.group(1) in figures:
                raise ReportError(f"{path}:{number}: '{match.group(1)}' stands twice")
            figures[match.group(1)] = float(match.group(2))
    return figures


def flow_slack(path, others=False):
    figures = flow_report(path, others)
    slack = {}
    for name, _, line in CHECKS:
        if f"{line} wns_ps" not in figures:
            raise ReportError(f"{path} has no line '{line} wns_ps'")
        slack[name] = figures[f"{line} wns_ps"]
    return slack


def signoff_slack(path, def_path):
    """Sign-off's figures in ps, if its report.json was made from this DEF,
    else None and the reason. The DEF must match the input of its own file
    name, because a later report also lists the frozen DEF before it."""
    if not path or not os.path.exists(path):
        return None, f"no sign-off report {path}" if path else "no sign-off report given"
    report = json.load(open(path))
    digest = hashlib.sha256()
    with open(def_path, "rb") as design:
        for block in iter(lambda: design.read(1 << 20), b""):
            digest.update(block)
    inputs = report.get("inputs", {})
    if not any(os.path.basename(name) == os.path.basename(def_path) and value == digest.hexdigest()
               for name, value in inputs.items()):
        return None, f"{path} was made from another {os.path.basename(def_path)}"
    figures = report.get("figures", {})
    if not all(figure in figures for _, figure, _ in CHECKS):
        return None, f"{path} has no slack figures"
    return {name: 1000.0 * figures[figure] for name, figure, _ in CHECKS}, None


def summary(def_path, leakage, srams):
    design = Def(def_path)
    tree = clock_tree(design)
    counts = {"all": collections.Counter(), "logic": collections.Counter()}
    power = collections.Counter()
    macros = collections.Counter()
    spares = collections.Counter()
    spare_power = collections.Counter()
    for inst, (master, _) in design.components.items():
        if master in SRAMS:
            macros[master] += 1
            continue
        if is_physical(master):
            continue
        kind = flavor(master)
        if not kind:
            raise ReportError(f"{def_path}: {master} is neither a standard cell of a known flavour nor an SRAM")
        if master not in leakage:
            raise ReportError(f"{def_path}: no TT leakage for {master}")
        counts["all"][kind] += 1
        if inst not in tree:
            counts["logic"][kind] += 1
        power[kind] += leakage[master]
        if inst in tree:
            power["tree"] += leakage[master]
        if inst.startswith(SPARE_PREFIX):
            spares[kind] += 1
            spare_power[kind] += leakage[master]
    if not macros:
        raise ReportError(f"{def_path}: no SRAM instance")
    return {
        "counts": counts,
        "tree": len(tree),
        "power": power,
        "sram_power": sum(srams[m] * n for m, n in macros.items()),
        "macros": macros,
        "spares": spares,
        "spare_power": spare_power,
        "masters": {inst: master for inst, (master, _) in design.components.items()},
    }


def metal_fix(before, after, arguments):
    """Fails on a standard cell or SRAM that the fix added, removed or gave another master. Physical
    cells are only counted, since the frozen check of sign-off holds them."""
    cells = {inst for inst, master in list(before.items()) + list(after.items()) if not is_physical(master)}
    changed = sorted(inst for inst in cells if before.get(inst) != after.get(inst))
    if changed:
        described = []
        for inst in changed[:5]:
            if inst not in before:
                described.append(f"{inst} added as {after[inst]}")
            elif inst not in after:
                described.append(f"{inst} removed")
            else:
                described.append(f"{inst} changed master from {before[inst]} to {after[inst]}")
        raise ReportError(f"{len(changed)} cells differ between {arguments.before_def} and {arguments.after_def}, "
                          + "; ".join(described))
    physical = [sum(1 for master in side.values() if is_physical(master)) for side in (before, after)]
    if physical[0] != physical[1]:
        return f"Taps, fill and decaps number {physical[0]} before and {physical[1]} after the fix."
    return ""


def fix_spares(path, masters, leakage):
    """Spares that the fix map uses, by flavour, with their TT leakage."""
    try:
        fix = read_fix_map(path)
    except FixMapError as error:
        raise ReportError(f"fix map {path}: {error}")
    used, power = collections.Counter(), collections.Counter()
    for spare in fix["spares"]:
        master = masters.get(spare["name"])
        if master is None:
            renamed = [r["register"] for r in fix["registers"] if r["spare"] == spare["name"]]
            master = masters.get(renamed[0]) if renamed else None
        if master != spare["master"]:
            raise ReportError(f"used spare {spare['name']} is a {master}, the fix map has {spare['master']}")
        used[flavor(master)] += 1
        power[flavor(master)] += leakage[master]
    return {"used": used, "power": power}


def share(counter, kind):
    total = sum(counter.values())
    return 100.0 * counter[kind] / total if total else 0.0


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_def")
    parser.add_argument("after_def")
    parser.add_argument("--flow-before", required=True, help="stage report of the closed database")
    parser.add_argument("--flow-after", required=True, help="stage report of the recovered database")
    parser.add_argument("--signoff-before", help="sign-off report.json of the closed database")
    parser.add_argument("--signoff-after", help="sign-off report.json of the recovered database")
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("-o", "--output", required=True)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--eco", action="store_true",
                      help="the second DEF is a functional ECO on the first: the title says so, and "
                           "leakage is reported but is no target, since the ECO adds cells")
    mode.add_argument("--spares", action="store_true",
                      help="the DEFs are releases 1.1 and 1.2, which adds spare cells: release 1.0 "
                           "is reported beside them, with the spares alone by flavour, and leakage is no target")
    mode.add_argument("--fix", action="store_true",
                      help="the second DEF is a metal-only fix on the first: it fails unless every cell keeps "
                           "its master, and reports the spares that the fix map uses by flavour")
    parser.add_argument("--fix-map", help="fix map of the metal fix, for --fix")
    parser.add_argument("--release-1-0", help="DEF of release 1.0, for --spares")
    parser.add_argument("--flow-1-0", help="stage report of release 1.0 (default: reports/ beside its DEF)")
    parser.add_argument("--signoff-1-0", default=SIGNOFF_1_0, help="sign-off report.json of release 1.0")
    parser.add_argument("--reference", help="DEF of another layout, reported beside the two and held to no target "
                                            "(recovery report only)")
    parser.add_argument("--flow-reference", help="stage report of --reference (default: reports/ beside its DEF)")
    parser.add_argument("--signoff-reference", help="sign-off report.json of --reference")
    arguments = parser.parse_args()

    layouts = [
        (arguments.before_def, arguments.flow_before, arguments.signoff_before),
        (arguments.after_def, arguments.flow_after, arguments.signoff_after),
    ]
    if arguments.spares:
        if not arguments.release_1_0:
            parser.error("--spares needs --release-1-0")
        flow = arguments.flow_1_0 or os.path.join(
            os.path.dirname(arguments.release_1_0), "reports",
            os.path.splitext(os.path.basename(arguments.release_1_0))[0] + ".rpt")
        layouts.insert(0, (arguments.release_1_0, flow, arguments.signoff_1_0))
    elif arguments.release_1_0 or arguments.flow_1_0:
        parser.error("--release-1-0 and --flow-1-0 go with --spares only")
    if arguments.fix_map and not arguments.fix:
        parser.error("--fix-map goes with --fix only")
    if arguments.reference:
        if arguments.eco or arguments.spares or arguments.fix:
            parser.error("--reference goes with the recovery report only")
        flow = arguments.flow_reference or os.path.join(
            os.path.dirname(arguments.reference), "reports",
            os.path.splitext(os.path.basename(arguments.reference))[0] + ".rpt")
        layouts.insert(0, (arguments.reference, flow, arguments.signoff_reference))
    elif arguments.flow_reference or arguments.signoff_reference:
        parser.error("--flow-reference and --signoff-reference go with --reference only")

    try:
        slack = []
        for index, (def_path, flow, signoff) in enumerate(layouts):
            figures, reason = signoff_slack(signoff, def_path)
            if figures is not None:
                slack.append((figures, f"sign-off, {signoff}"))
            elif arguments.fix:
                slack.append((flow_slack(flow, others=True), f"flow, {flow} ({reason})"))
            elif arguments.reference and index == 0:
                # The reference may be a metal fix, whose stage report holds lines of its own
                slack.append((flow_slack(flow, others=True), f"flow, {flow} ({reason})"))
            elif arguments.spares:
                slack.append((flow_slack(flow), f"flow, {flow} ({reason})"))
            else:
                slack.append((flow_slack(flow), f"flow, {flow}"))
        if arguments.spares:
            placed = flow_report(arguments.flow_after).get("spares")
            if placed is None:
                raise ReportError(f"{arguments.flow_after} has no line 'spares'")
        leakage, srams = typical_leakage(arguments.lib_dir)
        summaries = [summary(def_path, leakage, srams) for def_path, _, _ in layouts]

        # Spares only in the last layout, and as many as its stage placed
        if arguments.spares:
            for (def_path, _, _), layout in zip(layouts[:-1], summaries[:-1]):
                if layout["spares"]:
                    raise ReportError(f"{def_path} already holds {sum(layout['spares'].values())} spare cells")
            counted = sum(summaries[-1]["spares"].values())
            if counted == 0 or counted != placed:
                raise ReportError(f"{arguments.after_def} holds {counted} spare cells, "
                                  f"{arguments.flow_after} reports {placed:.0f}")

        # A metal-only fix keeps every cell and its master
        if arguments.fix:
            fix_changes = metal_fix(summaries[0]["masters"], summaries[1]["masters"], arguments)
            used = fix_spares(arguments.fix_map, summaries[1]["masters"], leakage) if arguments.fix_map else None
    except (OSError, ValueError, KeyError, ReportError) as error:
        sys.exit(f"vt_report: {error}")

    names = [os.path.splitext(os.path.basename(def_path))[0] for def_path, _, _ in layouts]
    before, after = summaries[-2], summaries[-1]
    if arguments.spares:
        title = "Vt mix and TT leakage with the spare cells of release 1.2"
    elif arguments.fix:
        title = "Vt mix and TT leakage of the metal-only fix of release 1.3"
    elif arguments.eco:
        title = "Vt mix and TT leakage before and after the error clear ECO"
    else:
        title = "Vt mix and TT leakage before and after the Vt recovery"
    lines = [title, "=" * len(title), ""]
    if arguments.fix:
        cells = sum(after["counts"]["all"].values())
        lines += [
            f"Written by flow/vt_report.py from {arguments.before_def} and {arguments.after_def}"
            + (f", with the spares of {arguments.fix_map}." if arguments.fix_map else "."),
            "",
            f"{names[1]} changes wiring alone. Every one of its {cells} standard cells and",
            f"{sum(after['macros'].values())} SRAMs stands in {names[0]} with the same master, so the Vt shares",
            f"and the TT leakage below are those of {names[0]}, and the spares that the fix",
            "uses keep the flavours they were placed with. Taps and fill are left out, and",
            f"the clock tree ({before['tree']} cells before, {after['tree']} after) is counted in the first table.",
            "",
        ]
        if fix_changes:
            lines += [fix_changes, ""]
    elif arguments.spares:
        trees = ", ".join(str(s["tree"]) for s in summaries[:-1]) + f" and {after['tree']}"
        lines += [
            f"Written by flow/vt_report.py from {layouts[0][0]}, {layouts[1][0]} and {layouts[2][0]}.",
            "",
            "Standard cells by threshold flavour. Taps and fill are left out, and the",
            f"clock tree ({trees} cells) is counted in the first table. The",
            f"{sum(after['spares'].values())} spare cells of {names[-1]} are counted with the others.",
            "",
        ]
    elif arguments.reference:
        lines += [
            f"Written by flow/vt_report.py from {arguments.before_def} and {arguments.after_def},",
            f"with {arguments.reference} beside them for comparison.",
            "",
            "Standard cells by threshold flavour. Taps and fill are left out, and the",
            f"clock tree ({before['tree']} cells before, {after['tree']} after, {summaries[0]['tree']} in {names[0]})",
            f"is counted in the first table. {names[0]} is held to no target here.",
            "",
        ]
    else:
        lines += [
            f"Written by flow/vt_report.py from {arguments.before_def} and {arguments.after_def}.",
            "",
            "Standard cells by threshold flavour. Taps and fill are left out, and the",
            f"clock tree ({before['tree']} cells before, {after['tree']} after) is counted in the first table.",
            "",
        ]
    for key, heading in (("all", "All standard cells"), ("logic", "Without the clock tree")):
        rows = []
        for kind in ("R", "L", "SL"):
            rows.append([VT_NAMES[kind]] + [
                "%d (%.1f %%)" % (s["counts"][key][kind], share(s["counts"][key], kind)) for s in summaries])
        rows.append(["total"] + ["%d" % sum(s["counts"][key].values()) for s in summaries])
        lines += [heading, "-" * len(heading), ""] + table(rows, ["Vt"] + names) + [""]

    standard = [sum(s["power"][k] for k in VT_NAMES) / 1000.0 for s in summaries]
    rows = [[VT_NAMES[k]] + ["%.4f" % (s["power"][k] / 1000.0) for s in summaries] for k in ("R", "L", "SL")]
    rows.append(["standard cells"] + ["%.4f" % v for v in standard])
    rows.append(["of which clock tree"] + ["%.4f" % (s["power"]["tree"] / 1000.0) for s in summaries])
    rows.append(["SRAMs (estimate)"] + ["%.4f" % (s["sram_power"] / 1000.0) for s in summaries])
    rows.append(["total"] + ["%.4f" % (v + s["sram_power"] / 1000.0) for v, s in zip(standard, summaries)])
    sram_counts = ", ".join(f"{n} {m}" for m, n in sorted(after["macros"].items()))
    lines += ["Leakage at TT, mW", "-----------------", ""] + table(rows, ["Cells"] + names) + [
        "",
        "Standard cells take their leakage from the kit's TT Liberty (0.7 V, 25 C).",
        f"The SRAMs ({sram_counts}) are an estimate from the",
        "fakeram model, which has a typical view only.",
        "",
    ]

    if arguments.spares:
        spares, spare_power = after["spares"], after["spare_power"]
        spare_total = sum(spare_power.values())
        rows = [[VT_NAMES[k], "%d" % spares[k], "%.3f" % spare_power[k],
                 "%.1f %%" % (100.0 * spare_power[k] / (1000.0 * standard[-1]))] for k in ("R", "L", "SL")]
        rows.append(["total", "%d" % sum(spares.values()), "%.3f" % spare_total,
                     "%.1f %%" % (100.0 * spare_total / (1000.0 * standard[-1]))])
        heading = f"Spare cells of {names[-1]}"
        lines += [heading, "-" * len(heading), ""] + table(
            rows, ["Vt", "Cells", "TT leakage, uW", "Share of standard-cell leakage"]) + [
            "",
            f"The share is of the standard-cell leakage of {names[-1]} ({standard[-1]:.4f} mW).",
            "The tie cells of the spare groups are counted as spares.",
            "",
        ]

        total = [v + s["sram_power"] / 1000.0 for v, s in zip(standard, summaries)]
        rows = [
            ["standard cells", "%.4f" % standard[-2], "%.4f" % standard[-1],
             "%+.4f" % (standard[-1] - standard[-2]), "%+.1f %%" % (100.0 * (standard[-1] / standard[-2] - 1.0))],
            ["total with SRAMs", "%.4f" % total[-2], "%.4f" % total[-1],
             "%+.4f" % (total[-1] - total[-2]), "%+.1f %%" % (100.0 * (total[-1] / total[-2] - 1.0))],
        ]
        other = standard[-1] - standard[-2] - spare_total / 1000.0
        lines += ["Leakage added by the spares, mW", "-------------------------------", ""] + table(
            rows, ["Cells", names[-2], names[-1], "Added", "Change"]) + [
            "",
            f"The spares' own leakage is {spare_total / 1000.0:.4f} mW, and the other cells account for",
            f"{other:+.4f} mW of the change.",
            "",
        ]

    if arguments.fix and used is not None:
        rows = []
        for kind in ("R", "L", "SL"):
            left = after["spares"][kind] - used["used"][kind]
            rows.append([VT_NAMES[kind], "%d" % used["used"][kind], "%d" % left, "%.3f" % used["power"][kind]])
        rows.append(["total", "%d" % sum(used["used"].values()),
                     "%d" % (sum(after["spares"].values()) - sum(used["used"].values())),
                     "%.3f" % sum(used["power"].values())])
        heading = f"Spare cells of {names[-1]}"
        lines += [heading, "-" * len(heading), ""] + table(
            rows, ["Vt", "Used by the fix", "Left", "TT leakage of the used, uW"]) + [
            "",
            "The tie cells of the spare groups are counted with the spares that are left.",
            "",
        ]

    rows = [[name] + ["%+.1f" % s[0][name] for s in slack] for name, _, _ in CHECKS]
    lines += ["Worst slack, ps", "---------------", ""] + table(rows, ["Check"] + names) + [""]
    lines += [f"{n}: {source}" for n, (_, source) in zip(names, slack)] + [""]

    after_all = after["counts"]["all"]
    targets = [
        ("SLVT share at most %.0f %%" % SLVT_MOST, "%.1f %%" % share(after_all, "SL"), share(after_all, "SL") <= SLVT_MOST),
        ("RVT share at least %.0f %%" % RVT_LEAST, "%.1f %%" % share(after_all, "R"), share(after_all, "R") >= RVT_LEAST),
    ]
    if arguments.fix:
        same = (all(share(after_all, kind) == share(before["counts"]["all"], kind) for kind in VT_NAMES)
                and abs(standard[1] - standard[0]) < 1e-9)
        targets.append(("shares and leakage those of %s" % names[0], "same" if same else "differ", same))
    if not arguments.eco and not arguments.spares and not arguments.fix:
        targets.append(("standard-cell TT leakage below before", "%.4f against %.4f mW" % (standard[-1], standard[-2]),
                        standard[-1] < standard[-2]))
    targets += [(f"{name} slack at least 0", "%+.1f ps" % slack[-1][0][name], slack[-1][0][name] >= 0)
                for name, _, _ in CHECKS]
    rows = [[target, value, "met" if met else "MISSED"] for target, value, met in targets]
    if arguments.spares or arguments.fix:
        heading = f"Targets of {names[-1]}, spares counted"
    elif arguments.eco:
        heading = "Targets after the ECO"
    else:
        heading = "Targets after the recovery"
    lines += [heading, "-" * len(heading), ""] + table(rows, ["Target", "Measured", ""])
    if arguments.spares:
        lines += ["", "Leakage is reported but is no target here, because the spares add cells."]
    if arguments.fix:
        lines += ["", "Leakage is no target here, because the fix changes no cell."]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    missed = [target for target, _, met in targets if not met]
    if missed:
        sys.exit("vt_report: missed " + "; ".join(missed))


if __name__ == "__main__":
    main()
