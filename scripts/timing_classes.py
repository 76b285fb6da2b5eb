#!/usr/bin/env python3
"""Format the sessions of flow/timing/timing_classes.tcl into one report for each level and corner, with the
worst slack and path of each class of endpoint and the endpoint slack histogram in 5 ps bins from the worst
slack up to 60 ps above it, and print a short table of all levels. Slack is reported, not judged. Exit 1
where a session's reports are missing, incomplete or hold a line that is not understood, where a class
matches nothing or its worst path disagrees with its endpoints, or where a session's log shows an error, a
cell without a timing view other than fill and taps, or more loaded nets without parasitics than allowed."""

import argparse
import csv
import re
import sys
from pathlib import Path

from flat_timing import PHYSICAL_ONLY

BIN_PS = 5
SPAN_PS = 60
SUMMARY_KEYS = {"level", "corner", "check", "netlist", "parasitics", "view", "constraints", "clock",
                "unannotated_loaded_drivers", "unannotated_driver", "wns_ps", "edge_pins", "endpoints",
                "unchecked_endpoints", "complete"}
PATH_FIELDS = ["class", "kind", "matched", "endpoints", "slack_ps", "startpoint", "endpoint", "launch_clock",
               "capture_clock", "start_ps", "arrival_ps", "required_ps", "depth", "cell_step_pin", "cell_step_ps",
               "wire_step_pin", "wire_step_ps"]
EDGE_KINDS = {"into", "out_of"}


class SessionError(Exception):
    pass


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in SUMMARY_KEYS or not value:
            raise SessionError(f"{path}:{number} not understood: {line!r}")
        figures.setdefault(key, []).append(value)
    return figures


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"{where}: {text!r} is not a number") from None


def read_classes(path):
    with path.open() as channel:
        rows = list(csv.reader(channel, delimiter="\t"))
    if not rows or rows[0] != PATH_FIELDS:
        raise SessionError(f"{path}: header not understood")
    classes = []
    for number_, row in enumerate(rows[1:], 2):
        where = f"{path}:{number_}"
        if len(row) == 5 and row[4] == "none":
            entry = dict(zip(PATH_FIELDS, row))
            entry["slack_ps"] = None
        elif len(row) == len(PATH_FIELDS):
            entry = dict(zip(PATH_FIELDS, row))
            for field in ("slack_ps", "start_ps", "arrival_ps", "required_ps"):
                entry[field] = number(entry[field], where)
            for step in ("cell_step", "wire_step"):
                if (entry[f"{step}_pin"] == "none") != (entry[f"{step}_ps"] == "none"):
                    raise SessionError(f"{where}: {step} not understood")
                entry[f"{step}_ps"] = None if entry[f"{step}_ps"] == "none" else number(entry[f"{step}_ps"], where)
            entry["depth"] = int(number(entry["depth"], where))
        else:
            raise SessionError(f"{where}: {len(row)} fields, not understood")
        entry["matched"] = int(number(entry["matched"], where))
        entry["endpoints"] = int(number(entry["endpoints"], where))
        classes.append(entry)
    return classes


def read_endpoints(path):
    slacks = {}
    unchecked = {}
    with path.open() as channel:
        rows = csv.reader(channel, delimiter="\t")
        if next(rows, None) != ["class", "slack_ps", "endpoint"]:
            raise SessionError(f"{path}: header not understood")
        for number_, row in enumerate(rows, 2):
            if len(row) != 3:
                raise SessionError(f"{path}:{number_}: {len(row)} fields, not understood")
            name, slack, _ = row
            if slack == "unchecked":
                unchecked[name] = unchecked.get(name, 0) + 1
            else:
                slacks.setdefault(name, []).append(number(slack, f"{path}:{number_}"))
    return slacks, unchecked


def histogram(slacks):
    """endpoints in each bin from the worst slack, by hundredths of a ps as the session wrote them"""
    hundredths = [round(100 * slack) for slack in slacks]
    worst = min(hundredths)
    counts = [0] * (SPAN_PS // BIN_PS)
    for value in hundredths:
        offset = value - worst
        if offset <= 100 * SPAN_PS:
            counts[min(offset // (100 * BIN_PS), len(counts) - 1)] += 1
    return worst / 100, counts


def read_session(folder, log, level, corner, unannotated_limit):
    for path in (folder / "summary.txt", folder / "classes.tsv", folder / "endpoints.tsv", folder / "paths.rpt", log):
        if not path.is_file():
            raise SessionError(f"{path} missing")
    figures = read_summary(folder / "summary.txt")
    check = "setup" if corner == "SS" else "hold"
    if figures.get("complete") != ["yes"]:
        raise SessionError(f"{folder}/summary.txt stops before the end")
    if figures.get("level") != [level] or figures.get("corner") != [corner] or figures.get("check") != [check]:
        raise SessionError(f"{folder}/summary.txt is of {figures.get('level')} {figures.get('corner')} "
                           f"{figures.get('check')}, not {level} {corner} {check}")
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise SessionError(f"{log}: {len(errors)} errors, {errors[:2]}")
    without_view = sorted({master for master in re.findall(r"module (\S+) not found", text)
                           if not PHYSICAL_ONLY.match(master)})
    if without_view:
        raise SessionError(f"{log}: cells without a timing view, {without_view[:3]}")
    unannotated = int(number(figures["unannotated_loaded_drivers"][0], "unannotated_loaded_drivers"))
    if unannotated > unannotated_limit:
        raise SessionError(f"{unannotated} drivers of loaded nets without parasitics, "
                           f"{figures.get('unannotated_driver', [])[:3]}, more than {unannotated_limit}")
    classes = read_classes(folder / "classes.tsv")
    slacks, unchecked = read_endpoints(folder / "endpoints.tsv")
    checked = sum(len(values) for values in slacks.values())
    if checked != int(figures["endpoints"][0]) or sum(unchecked.values()) != int(figures["unchecked_endpoints"][0]):
        raise SessionError(f"{folder}/endpoints.tsv holds {checked} checked and {sum(unchecked.values())} unchecked "
                           f"endpoints, the summary {figures['endpoints'][0]} and {figures['unchecked_endpoints'][0]}")
    names = [entry["class"] for entry in classes]
    strays = set(slacks) - set(names) | set(unchecked) - set(names)
    if strays:
        raise SessionError(f"{folder}/endpoints.tsv has endpoints of classes that classes.tsv lacks, {sorted(strays)}")
    for entry in classes:
        if entry["kind"] != "rest" and entry["matched"] == 0:
            raise SessionError(f"class {entry['class']} matches nothing")
        values = slacks.get(entry["class"], [])
        entry["unchecked"] = unchecked.get(entry["class"], 0)
        if entry["endpoints"] != len(values) + entry["unchecked"]:
            raise SessionError(f"class {entry['class']}: {entry['endpoints']} endpoints in classes.tsv, "
                               f"{len(values)} checked and {entry['unchecked']} unchecked in endpoints.tsv")
        entry["checked"] = len(values)
        if entry["kind"] not in EDGE_KINDS and values and (entry["slack_ps"] is None or abs(entry["slack_ps"] - min(values)) > 0.01):
            raise SessionError(f"class {entry['class']}: worst path {entry['slack_ps']} ps, worst endpoint {min(values):.2f} ps")
    all_slacks = [slack for values in slacks.values() for slack in values]
    if not all_slacks:
        raise SessionError(f"{folder}: no endpoint with a check")
    wns = number(figures["wns_ps"][0], "wns_ps")
    if abs(wns - min(all_slacks)) > 0.01:
        raise SessionError(f"{folder}: worst slack {wns} ps, worst endpoint {min(all_slacks):.2f} ps")
    worst, counts = histogram(all_slacks)
    check_setup = folder / "check_setup.rpt"
    return {"folder": folder, "figures": figures, "classes": classes, "check": check, "checked": checked,
            "unchecked": sum(unchecked.values()), "worst": worst, "counts": counts,
            "check_setup": check_setup.read_text().strip().splitlines() if check_setup.is_file() else None}


def slack_text(value):
    return "none" if value is None else f"{value:+.2f}"


def class_cell(entry):
    if entry["kind"] in EDGE_KINDS:
        return "no path" if entry["slack_ps"] is None else slack_text(entry["slack_ps"])
    if entry["checked"] == 0:
        return "no checked endpoint" if entry["endpoints"] else "no endpoint"
    return f"{slack_text(entry['slack_ps'])} ({entry['checked']})"


def write_report(path, level, corner, session):
    figures = session["figures"]
    lines = [f"Timing classes of {level} at {corner}, {session['check']}, functional mode", ""]
    for key in ("netlist", "view", "parasitics", "constraints"):
        for value in figures.get(key, []):
            lines.append(f"{key:<12} {value}")
    for value in figures.get("clock", []):
        name, period = value.split()
        lines.append(f"{'clock':<12} {name}, period {period} ps")
    lines.append(f"{'endpoints':<12} {session['checked']} with a {session['check']} check, {session['unchecked']} without one "
                 f"in this mode")
    lines.append(f"{'worst slack':<12} {slack_text(session['worst'])} ps")
    lines.append(f"{'full paths':<12} {session['folder']}/paths.rpt")
    if session["check_setup"] is None:
        lines.append("check_setup  no report")
    else:
        lines.append(f"check_setup  {len(session['check_setup'])} lines" + (", see check_setup.rpt" if session["check_setup"] else ""))
    for value in figures.get("edge_pins", []):
        name, count = value.split()
        lines.append(f"{'edge pins':<12} {name} through {count} partition pins, clock pins left out")
    lines += ["", "Worst slack of each class, ps. Matched counts the instances, macros, ports or partition pins that the",
              "class's patterns name. Edge classes are paths through the partition pins, at the partition alone from",
              "its inputs and to its outputs, and hold endpoints only at the top alone, whose partition views check",
              "their inputs. Other holds the endpoints of no class, mostly registers of the level's own module.", ""]
    lines.append(f"{'class':<18} {'kind':<7} {'matched':>8} {'endpoints':>10} {'unchecked':>10} {'worst_ps':>12}")
    for entry in session["classes"]:
        worst = slack_text(entry["slack_ps"]) if entry["slack_ps"] is not None else class_cell(entry)
        matched = "-" if entry["kind"] == "rest" else entry["matched"]
        lines.append(f"{entry['class']:<18} {entry['kind']:<7} {matched:>8} {entry['checked']:>10} "
                     f"{entry['unchecked']:>10} {worst:>12}")
    lines += ["", "Worst path of each class", ""]
    for entry in session["classes"]:
        if entry["slack_ps"] is None:
            lines.append(f"{entry['class']}: {class_cell(entry)}")
            lines.append("")
            continue
        lines.append(f"{entry['class']}: slack {slack_text(entry['slack_ps'])} ps")
        lines.append(f"  from {entry['startpoint']} ({entry['launch_clock']}), data leaves at {entry['start_ps']:.2f} ps")
        lines.append(f"  to   {entry['endpoint']} ({entry['capture_clock']}), arrives at {entry['arrival_ps']:.2f} ps, "
                     f"required {entry['required_ps']:.2f} ps")
        steps = [f"largest {step.replace('_', ' ')} {entry[f'{step}_ps']:.2f} ps to {entry[f'{step}_pin']}"
                 for step in ("cell_step", "wire_step") if entry[f"{step}_ps"] is not None]
        lines.append("  " + ", ".join([f"{entry['depth']} cells"] + steps))
        lines.append("")
    lines += [f"Endpoints in each {BIN_PS} ps bin from the worst {session['check']} slack, "
              f"{slack_text(session['worst'])} ps, up to {SPAN_PS} ps above it", ""]
    lines.append(f"{'from_ps':>9} {'to_ps':>9} {'endpoints':>10}")
    for index, count in enumerate(session["counts"]):
        low = session["worst"] + BIN_PS * index
        lines.append(f"{low:>+9.2f} {low + BIN_PS:>+9.2f} {count:>10}")
    lines.append(f"{'':>9} {'':>9} {sum(session['counts']):>10} within {SPAN_PS} ps")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder with a subfolder and log for each level and corner")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--unannotated-limit", type=int, required=True)
    arguments = parser.parse_args()

    reports = Path(arguments.reports)
    sessions = {}
    failed = 0
    for corner in arguments.corners:
        for level in arguments.levels:
            (reports / f"{level}_{corner}.rpt").unlink(missing_ok=True)
    for corner in arguments.corners:
        for level in arguments.levels:
            report = reports / f"{level}_{corner}.rpt"
            try:
                session = read_session(reports / f"{level}_{corner}", reports / f"{level}_{corner}.log", level, corner,
                                       arguments.unannotated_limit)
            except (SessionError, KeyError, IndexError, ValueError) as error:
                print(f"FAIL  {level} at {corner}: {error}")
                failed += 1
                continue
            write_report(report, level, corner, session)
            sessions[level, corner] = session

    for corner in arguments.corners:
        present = [level for level in arguments.levels if (level, corner) in sessions]
        if not present:
            continue
        check = sessions[present[0], corner]["check"]
        print(f"\nWorst {check} slack at {corner} by class, ps (checked endpoints), - where the level has no such class")
        print(f"{'class':<18}" + "".join(f"{level:>22}" for level in present))
        names = []
        for level in present:
            names += [entry["class"] for entry in sessions[level, corner]["classes"] if entry["class"] not in names]
        for name in names:
            cells = []
            for level in present:
                entry = next((entry for entry in sessions[level, corner]["classes"] if entry["class"] == name), None)
                cells.append("-" if entry is None else class_cell(entry))
            print(f"{name:<18}" + "".join(f"{cell:>22}" for cell in cells))
        print(f"{'all':<18}" + "".join(f"{slack_text(sessions[level, corner]['worst']) + ' (' + str(sessions[level, corner]['checked']) + ')':>22}"
                                       for level in present))
        print(f"\nEndpoints in each {BIN_PS} ps bin above the worst {check} slack at {corner}")
        print(f"{'bin_ps':<18}" + "".join(f"{level:>22}" for level in present))
        for index in range(SPAN_PS // BIN_PS):
            print(f"{f'{BIN_PS * index}-{BIN_PS * (index + 1)}':<18}" +
                  "".join(f"{sessions[level, corner]['counts'][index]:>22}" for level in present))
    print(f"\ntiming classes: {len(sessions)} sessions reported in {reports}, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
