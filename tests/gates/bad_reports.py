#!/usr/bin/env python3
"""Writes good and bad stage reports and shows that flow/slack_gate.py passes and fails each as it should."""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
GATE = os.path.join(ROOT, "flow", "slack_gate.py")


def eco_report(setup_ss, hold_ff, hold_ss):
    return (f"slow max wns_ps {setup_ss}\nfast min wns_ps {hold_ff}\nslow min wns_ps {hold_ss}\n"
            "setup_tns_ps 0.0\nnets_rerouted 0\ndrc_violations 0\n")


CASES = [
    # name, stage, design, report text, pending rows, expected exit, line the output must hold
    ("eco, met", "eco", "garcinia_ntt", eco_report("5.0", "3.0", "1.0"), None, 0,
     "garcinia_ntt eco: hold +1.0 ps at SS"),
    ("eco, setup missed at SS", "eco", "garcinia_ntt", eco_report("-2.0", "3.0", "1.0"), None, 1,
     "garcinia_ntt eco: setup -2.0 ps at SS and no row garcinia_ntt:slack:setup/func/SS"),
    ("eco, hold missed at FF", "eco", "garcinia_ntt", eco_report("5.0", "-3.0", "1.0"), None, 1,
     "garcinia_ntt eco: hold -3.0 ps at FF and no row garcinia_ntt:slack:hold/func/FF"),
    ("eco, hold missed at SS", "eco", "garcinia_ntt", eco_report("5.0", "3.0", "-1.0"), None, 1,
     "garcinia_ntt eco: hold -1.0 ps at SS and no row garcinia_ntt:slack:hold/func/SS"),
    ("eco, hold missed at FF and SS", "eco", "garcinia_ntt", eco_report("5.0", "-3.0", "-1.0"), None, 1,
     "garcinia_ntt eco: hold -1.0 ps at SS and no row"),
    ("grade's eco, setup missed at SS", "eco", "garcinia_ntt_fast", eco_report("-2.0", "3.0", "1.0"), None, 1,
     "garcinia_ntt_fast eco: setup -2.0 ps at SS and no row garcinia_ntt_fast:slack:setup/func/SS"),
    ("grade's eco, hold missed at FF", "eco", "garcinia_ntt_fast", eco_report("5.0", "-3.0", "1.0"), None, 1,
     "garcinia_ntt_fast eco: hold -3.0 ps at FF and no row garcinia_ntt_fast:slack:hold/func/FF"),
    ("grade's eco, hold at FF listed", "eco", "garcinia_ntt_fast", eco_report("5.0", "-3.0", "1.0"),
     "garcinia_ntt_fast:slack:hold/func/FF  example row\n", 0, "listed in"),
    ("grade's row does not cover the 678 ps design", "eco", "garcinia_ntt", eco_report("5.0", "-3.0", "1.0"),
     "garcinia_ntt_fast:slack:hold/func/*  example row\n", 1, "no row garcinia_ntt:slack:hold/func/FF"),
    ("eco, hold figure at FF missing", "eco", "garcinia_ntt",
     "slow max wns_ps 5.0\nslow min wns_ps 1.0\nsetup_tns_ps 0.0\n", None, 1, "no hold figure at FF"),
    ("eco, figure not a number", "eco", "garcinia_ntt", eco_report("5.0", "nan", "1.0"), None, 1,
     "not understood: fast min wns_ps nan"),
    ("final, hold missed at FF", "final", "garcinia_ntt", eco_report("5.0", "-0.4", "1.0"), None, 1,
     "garcinia_ntt final: hold -0.4 ps at FF"),
    ("place, setup missed", "place", "garcinia_ntt",
     "Setup at SS, ideal clock\n  wns                -1.2 ps\n  tns               -10.0 ps\n", None, 1,
     "garcinia_ntt place: setup -1.2 ps at the worst of SS and FF and no row layout_garcinia_ntt:place:setup/func/*"),
    ("clock tree, hold missed", "cts", "garcinia_ntt_fast",
     "setup_wns_ps 9.9\nsetup_tns_ps 0.0\nhold_wns_ps -0.5\n", None, 1,
     "garcinia_ntt_fast cts: hold -0.5 ps at the worst of SS and FF"),
    ("global route, met", "global_route", "garcinia_ntt_fast",
     "overflow_tracks 0\noverflow_edges 0\nsetup_wns_ps 6.4\nsetup_tns_ps 0.0\nhold_wns_ps 2.0\n", None, 0,
     "garcinia_ntt_fast global_route: hold +2.0 ps at the worst of SS and FF"),
    ("global route, setup missed", "global_route", "garcinia_ntt",
     "overflow_tracks 55\noverflow_edges 53\nsetup_wns_ps -0.2\nsetup_tns_ps -0.2\nhold_wns_ps 7.2\n", None, 1,
     "no row layout_garcinia_ntt:global_route:setup/func/*"),
    ("global route, setup missed and listed", "global_route", "garcinia_ntt",
     "overflow_tracks 55\noverflow_edges 53\nsetup_wns_ps -0.2\nsetup_tns_ps -0.2\nhold_wns_ps 7.2\n",
     "layout_garcinia_ntt:global_route:setup/func/*  example row\n", 0, "listed in"),
    ("sign-off's row does not cover an estimate", "global_route", "garcinia_ntt",
     "overflow_tracks 55\noverflow_edges 53\nsetup_wns_ps -0.2\nsetup_tns_ps -0.2\nhold_wns_ps 7.2\n",
     "garcinia_ntt:slack:setup/func/*  example row\n", 1, "no row layout_garcinia_ntt:global_route:setup/func/*"),
    ("global route, hold figure missing", "global_route", "garcinia_ntt",
     "overflow_tracks 0\nsetup_wns_ps 6.4\n", None, 1, "no hold figure at the worst of SS and FF"),
    ("recovery, hold missed at SS", "recover", "garcinia_ntt",
     "slow max wns_ps 8.0 before 16.9\nfast min wns_ps 7.0 before 7.0\nslow min wns_ps -0.2 before 14.0\n",
     None, 1, "garcinia_ntt recover: hold -0.2 ps at SS"),
    ("no report", "eco", "garcinia_ntt", None, None, 1, "no report"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", default=GATE, help="gate script to judge")
    gate = parser.parse_args().gate
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for index, (name, stage, design, text, rows, expected, line) in enumerate(CASES):
            report = os.path.join(folder, f"report_{index}.rpt")
            pending = os.path.join(folder, f"pending_{index}")
            if text is not None:
                with open(report, "w") as handle:
                    handle.write(text)
            if rows is not None:
                with open(pending, "w") as handle:
                    handle.write(rows)
            result = subprocess.run([sys.executable, gate, "--design", design, "--pending", pending, stage, report],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            if result.returncode == expected and line in output:
                verdict = "fails as it should" if expected else "passes as it should"
                print(f"ok    {name}: {verdict}")
            else:
                failures += 1
                print(f"WRONG {name}: exit {result.returncode}, expected {expected} with '{line}'")
                print("      " + output.strip().replace("\n", "\n      "))
    print(f"slack gate: {len(CASES) - failures} of {len(CASES)} reports judged as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
