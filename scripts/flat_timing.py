#!/usr/bin/env python3
"""Judge the flat timing sessions of flow/timing/flat_timing.tcl: setup at the slow corner and hold at the fast
one, both at least 0, every loaded net annotated up to a stated count, no endpoint unconstrained or unclocked,
and every cell with a timing view but fill and taps; exit 1 otherwise, or where a session's reports are
missing or incomplete."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import Checks

PHYSICAL_ONLY = re.compile(r"(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$")


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures.setdefault(key, []).append(value)
    return figures


def level_figure(report, key):
    if not report:
        return None
    path = Path(report)
    if not path.is_file():
        return None
    return json.loads(path.read_text()).get("figures", {}).get(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder with one subfolder and log for each corner")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--unannotated-limit", type=int, required=True)
    parser.add_argument("--partition-report", help="report.json of the partition's sign-off run, for comparison")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run, for comparison")
    arguments = parser.parse_args()

    checks = Checks()
    reports = Path(arguments.reports)
    results = {}
    for corner, check in ((arguments.setup_corner, "setup"), (arguments.hold_corner, "hold")):
        folder = reports / corner
        summary_path = folder / "summary.txt"
        log_path = reports / f"{corner}.log"
        if not summary_path.is_file() or not log_path.is_file():
            checks.check(f"{corner} session reports", False, f"{summary_path} or {log_path} missing")
            continue
        figures = read_summary(summary_path)
        log = log_path.read_text()
        checks.check(f"{corner} session complete", figures.get("complete") == ["yes"] and figures.get("check") == [check],
                     f"summary of the {check} check {'ends' if figures.get('complete') else 'stops before the end'}")
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        checks.check(f"{corner} session without errors", not errors, f"{len(errors)} errors {errors[:2]}")
        missing = sorted(set(re.findall(r"module (\S+) not found", log)))
        without_view = [master for master in missing if not PHYSICAL_ONLY.match(master)]
        checks.check(f"{corner} cells without a timing view are fill and taps", not without_view,
                     f"{len(missing)} masters without one, {without_view[:3]} of them neither")
        unannotated = int(figures.get("unannotated_loaded_drivers", ["-1"])[0])
        checks.check(f"{corner} nets with loads left without parasitics at most {arguments.unannotated_limit}",
                     0 <= unannotated <= arguments.unannotated_limit,
                     f"{unannotated} drivers {figures.get('unannotated_driver', [])[:3]}")
        check_setup = (folder / "check_setup.rpt").read_text().strip() if (folder / "check_setup.rpt").is_file() else None
        checks.check(f"{corner} endpoints constrained and clocked, no loop", check_setup == "",
                     "check_setup reports nothing" if check_setup == "" else f"check_setup: {(check_setup or 'no report')[:300]}")
        try:
            wns = float(figures["wns_ps"][0])
            tns = float(figures["tns_ps"][0])
        except (KeyError, ValueError):
            checks.check(f"{corner} {check} slack read", False, "no wns_ps or tns_ps")
            continue
        checks.check(f"{corner} {check} slack at least 0", wns >= 0, f"WNS {wns:+.2f} ps, TNS {tns:.2f} ps")
        results[check] = (corner, wns, tns, figures)
        resources = (reports / f"{corner}.time")
        if resources.is_file():
            print(f"note  {corner} session: {resources.read_text().strip()}")

    for check, (corner, wns, tns, figures) in results.items():
        print(f"{check} at {corner}: WNS {wns:+.2f} ps, TNS {tns:.2f} ps over {figures.get('endpoints', ['?'])[0]} register data pins")
        for key, values in sorted(figures.items()):
            if key.startswith("wns_") and key != "wns_ps":
                place = key[4:-3]
                place = {"top": "at the top's own endpoints", "into_partitions": "into the partitions",
                         "out_of_partitions": "out of the partitions"}.get(place, f"inside {place}")
                print(f"  worst {check} slack {place}: {values[0]} ps")
        key = "setup_slack_func_SS_ns" if check == "setup" else "hold_slack_func_FF_ns"
        for level, report in (("partition", arguments.partition_report), ("top", arguments.top_report)):
            figure = level_figure(report, key)
            if figure is not None:
                print(f"  {level}'s own sign-off, {key}: {1000 * figure:+.2f} ps")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
