#!/usr/bin/env python3
"""Power of each level and of the block over an idle stretch between packets beside the sign-off workload's,
from the sign-off runs of the level configurations and of their idle studies, by group, with the input ports'
toggles, the macros' clock edges and the FFT's and combiner's clock gates in both runs. Exit 1 on a missing
file, figure or pin, a line that does not parse, figures that do not add up, runs on different layouts, or a
study configuration that differs from its level's beyond the power table."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import power_breakdown
from power_breakdown import BreakdownError

GATED = ("u_fft", "u_combiner")
GATES = ("u_fft.u_clock_gate.u_cell.GCLK", "u_combiner.u_clock_gate.u_cell.GCLK")
STUDY_KEYS = ("workload", "from_ns", "to_ns")
# ports that stay low over an idle window: no peak, no packet, FFT closed, no response, sequencer idle
QUIET = {"partition": ("coarse_peak", "coarse_load", "chain_status_fft_active", "resp_valid", "derot_load"),
         "top": ("status_busy", "est_coarse_valid", "est_valid")}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")
COUNTED = re.compile(r"each (\S+) counts with the (\S+) mW of its own run")
INPUT = re.compile(r"in_[iq]\[\d+\]")

# The groups of a level add up to its power figure to within rounding.
TOLERANCE_MW = 0.01


def load_config(path, seen=()):
    """A configuration with its included files merged, as the sign-off reads it: tables and arrays add up, and
    included paths are the project root's, which is where this runs."""
    if path in seen or not path.is_file():
        raise BreakdownError(f"configuration {path} {'includes itself' if path in seen else 'missing'}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    included = config.pop("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        merge(merged, load_config(Path(other), (*seen, path)))
    return merge(merged, config)


def merge(into, config):
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def compare_configs(study_path, level_path):
    study, level = load_config(study_path), load_config(level_path)
    for config in (study, level):
        for key in STUDY_KEYS:
            config.get("power", {}).pop(key, None)
    if study != level:
        keys = sorted(key for key in {*study, *level} if study.get(key) != level.get(key))
        raise BreakdownError(f"{study_path} differs from {level_path} beyond power.{', power.'.join(STUDY_KEYS)}: {keys}")
    return load_config(study_path).get("power", {})


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power check ({error})")
    if power.get("status") != "pass":
        raise BreakdownError(f"{path}: the power check says {power.get('status')}")
    return report, power.get("notes", [])


def read_rows(run):
    """{instance: (cell, total mW)}; power_breakdown has checked every row already."""
    lines = (run / "power" / "instances.tsv").read_text().splitlines()[1:]
    return {row[0]: (row[1], 1000.0 * float(row[5])) for row in (line.split("\t") for line in lines)}


def read_clock_cells(run):
    path = run / "power" / "clocks.log"
    if not path.is_file():
        raise BreakdownError(f"{path} missing")
    cells = set(re.findall(r"^GROUP clock (\S+)$", path.read_text(), re.M))
    if not cells:
        raise BreakdownError(f"{path}: no GROUP clock line")
    return cells


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        raise BreakdownError(f"{path} missing")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            rate, duty = float(match[2]), float(match[3])
        except (TypeError, ValueError):
            raise BreakdownError(f"{path} line {number}: not a pin's activity: {line[:80]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise BreakdownError(f"{path} line {number}: rate {rate} or duty {duty} out of range")
        rates[match[1].replace("\\[", "[").replace("\\]", "]")] = (rate, duty)
    if "clk" not in rates or rates["clk"][0] <= 0:
        raise BreakdownError(f"{path}: no activity of clk")
    return rates


def level_run(run, partition_cell, idle):
    figures, _ = power_breakdown.level_breakdown(run, partition_cell)
    report, notes = read_report(run)
    windows = [match for note in notes if (match := WINDOW.search(note))]
    if idle and not windows:
        raise BreakdownError(f"{run}: an idle run without a power window")
    if not idle and windows:
        raise BreakdownError(f"{run}: a workload run with a power window")
    rows, clock_cells = read_rows(run), read_clock_cells(run)
    if missing := sorted(clock_cells - rows.keys()):
        raise BreakdownError(f"{run}: clock cells without a power row: {missing[:3]}")
    activity = read_activity(run)
    macros = {name: row for name, row in rows.items() if row[0].startswith(power_breakdown.MACROS)}
    cells = {name: row[1] for name, row in rows.items() if name not in macros and row[0] != partition_cell}
    clock = sum(cells[name] for name in clock_cells)
    if abs(clock - figures["clock_power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"{run}: the clock cells add up to {clock:.3f} mW, clock_power_mw is {figures['clock_power_mw']:.3f}")
    gated = [name for name in cells if name.startswith(tuple(f"{unit}/" for unit in GATED))]
    level = {
        "run": run,
        "report": report,
        "notes": notes,
        "window": tuple(float(value) for value in windows[0].groups()) if windows else None,
        "total": figures["power_mw"],
        "clock": clock,
        "clock_gated": sum(cells[name] for name in clock_cells if any(unit in name for unit in GATED)),
        "fft_combiner": sum(cells[name] for name in gated if name not in clock_cells),
        "macros": figures["macro_power_mw"],
        "macros_liberty": sum(row[1] for row in macros.values()),
        "macro_rows": macros,
        "activity": activity,
        "inputs": report.get("inputs", {}),
    }
    level["other"] = sum(cells.values()) - clock - level["fft_combiner"]
    level["units"] = {}
    for name, milliwatts in cells.items():
        if name not in clock_cells:
            unit = name.split("/", 1)[0] if "/" in name else "cells outside the units"
            level["units"][unit] = level["units"].get(unit, 0.0) + milliwatts
    return level


def counted_partition(top, partition_cell, partition_runs):
    """The figure at which the top's run counted each partition, and which run gave it."""
    counted = [match for note in top["notes"] if (match := COUNTED.search(note)) and match[1] == partition_cell]
    if not counted:
        raise BreakdownError(f"{top['run']}: no note of the power at which {partition_cell} counts")
    text = counted[0][2]
    for name, run in partition_runs.items():
        if f"{run['total']:.4g}" == text:
            return float(text), name
    raise BreakdownError(f"{top['run']}: each {partition_cell} counts with {text} mW, the power of neither partition run")


def same_layout(first, second):
    """A power-only run lists the DEF that it reads and not the GDS."""
    layout = [path for path in first["inputs"] if path.endswith((".gds", ".def", ".odb")) and path in second["inputs"]]
    if not any(path.endswith((".def", ".odb")) for path in layout):
        raise BreakdownError(f"{first['run']} and {second['run']}: report.json names no database that both read")
    for path in layout:
        if first["inputs"].get(path) != second["inputs"].get(path):
            raise BreakdownError(f"{first['run']} and {second['run']} read different {path}")


def revision(name, runs, instances, partition_cell):
    partition = {kind: level_run(runs[f"partition_{kind}"], partition_cell, kind == "idle") for kind in ("workload", "idle")}
    top = {kind: level_run(runs[f"top_{kind}"], partition_cell, kind == "idle") for kind in ("workload", "idle")}
    for level, run in (("partition", partition["idle"]), ("top", top["idle"])):
        for port in QUIET[level]:
            if port not in run["activity"]:
                raise BreakdownError(f"{run['run']}: no activity of the port {port}")
            if run["activity"][port] != (0.0, 0.0):
                raise BreakdownError(f"{run['run']}: {port} moves in the idle window, {run['activity'][port]}")
    same_layout(partition["workload"], partition["idle"])
    same_layout(top["workload"], top["idle"])
    if partition["idle"]["window"] != top["idle"]["window"]:
        raise BreakdownError(f"the idle runs count different windows: {partition['idle']['window']} and {top['idle']['window']}")
    levels = {}
    for kind in ("workload", "idle"):
        figure, source = counted_partition(top[kind], partition_cell, partition)
        own = dict(top[kind])
        own["total"] = top[kind]["total"] - instances * figure
        own["macros"] = top[kind]["macros"] - instances * figure
        if own["macros"] < own["macros_liberty"] - TOLERANCE_MW:
            raise BreakdownError(f"{top[kind]['run']}: the top's macros less {instances} partitions at {figure} mW "
                                 f"leave {own['macros']:.3f} mW, less than their Liberty's {own['macros_liberty']:.3f} mW")
        own["counted"] = (figure, source)
        block = {key: own[key] + instances * partition[kind][key]
                 for key in ("total", "clock", "clock_gated", "fft_combiner", "macros", "macros_liberty", "other")}
        # Each partition's own figure rounds to four digits in the top's note.
        block["rounding"] = instances * 0.005
        levels[kind] = {"partition": partition[kind], "top": own, "block": block}
    return {"name": name, "levels": levels}


def share(level, key):
    return f"{level[key]:8.2f} {100 * level[key] / level['total']:5.1f}%"


def macro_clocks(level):
    """Clock pulses a clk cycle at each macro's clock pins, the most of its pins."""
    activity, cycle = level["activity"], level["activity"]["clk"][0] / 2
    clocks = {}
    for name in level["macro_rows"]:
        pins = [rate for pin, (rate, _) in activity.items()
                if pin.startswith(name.replace("/", ".") + ".") and pin.rsplit(".", 1)[1] in ("clk", "rclk", "wclk")]
        if not pins:
            raise BreakdownError(f"{level['run']}: no clock pin activity of {name}")
        clocks[name] = max(pins) / 2 / cycle
    return clocks


def diagnostics(partition):
    """Toggles of the sample inputs, the valid bit's duty and the pulses of the FFT and combiner gates, a clk cycle."""
    activity, cycle = partition["activity"], partition["activity"]["clk"][0] / 2
    inputs = [rate for pin, (rate, _) in activity.items() if INPUT.fullmatch(pin)]
    if len(inputs) != 48 or "in_valid" not in activity:
        raise BreakdownError(f"{partition['run']}: {len(inputs)} sample input bits, 48 expected, or no in_valid")
    for gate in GATES:
        if gate not in activity:
            raise BreakdownError(f"{partition['run']}: no activity of {gate}")
    return sum(inputs) / len(inputs) / cycle, activity["in_valid"][1], [activity[gate][0] / 2 / cycle for gate in GATES]


def print_revision(result, instances, partition_cell):
    levels = result["levels"]
    print(f"Revision {result['name']}")
    for kind in ("workload", "idle"):
        run = levels[kind]["partition"]
        window = f", counted from {run['window'][0]:g} to {run['window'][1]:g} ns" if run["window"] else ", the whole run"
        print(f"  {kind:<9} {run['run']}{window}")
        print(f"  {'':<9} {levels[kind]['top']['run']}, each {partition_cell} counted at "
              f"{levels[kind]['top']['counted'][0]:g} mW from its {levels[kind]['top']['counted'][1]} run")
        if run["window"]:
            print(f"  {'':<9} in the window {', '.join(QUIET['partition'] + QUIET['top'])} stay low")
    print()
    print(f"  {'mW':<34}{'workload':>10}{'idle':>10}{'idle less workload':>20}")
    titles = {"partition": f"partition {partition_cell}, one instance", "top": "top, its own cells and SRAMs",
              "block": f"block, the top and {instances} partitions"}
    for level in ("partition", "top", "block"):
        print(f"  {titles[level]}")
        for label, key in (("clock network", "clock"), ("  of which behind the FFT and combiner gates", "clock_gated"),
                           ("FFT and combiner, clock aside", "fft_combiner"), ("SRAMs and register files", "macros"),
                           ("  of which from Liberty", "macros_liberty"), ("other logic", "other"), ("total", "total")):
            workload, idle = levels["workload"][level][key], levels["idle"][level][key]
            print(f"    {label:<46}{workload:8.2f}{idle:10.2f}{idle - workload:+12.2f}")
    print()
    print(f"  shares of the block, mW and %{'':<18}{'workload':>15}{'idle':>16}")
    for label, key in (("clock network", "clock"), ("FFT and combiner, clock aside", "fft_combiner"),
                       ("FFT and combiner gated clock branches", "clock_gated"), ("SRAMs and register files", "macros"),
                       ("other logic", "other")):
        print(f"    {label:<42}{share(levels['workload']['block'], key):>17}{share(levels['idle']['block'], key):>16}")
    print()
    print("  partition logic by unit, clock aside, mW")
    for level in ("partition",):
        units = sorted({*levels["workload"][level]["units"], *levels["idle"][level]["units"]},
                       key=lambda unit: -levels["idle"][level]["units"].get(unit, 0.0))
        for unit in units:
            if unit in GATED:
                continue
            workload, idle = (levels[kind][level]["units"].get(unit, 0.0) for kind in ("workload", "idle"))
            print(f"    {level:<10}{unit:<36}{workload:8.2f}{idle:10.2f}{idle - workload:+12.2f}")
    print()
    print("  activity a clk cycle, from each run's activity.tcl")
    for kind in ("workload", "idle"):
        toggles, valid, gates = diagnostics(levels[kind]["partition"])
        print(f"    {kind:<9} partition sample input bits {toggles:.3f} toggles, in_valid high {valid:.3f} of the time, "
              f"FFT gate {gates[0]:.3f} and combiner gate {gates[1]:.3f} clock pulses")
        for level in ("partition", "top"):
            for name, pulses in sorted(macro_clocks(levels[kind][level]).items()):
                print(f"    {'':<9} {level} {name}: {pulses:.3f} clock pulses, "
                      f"{levels[kind][level]['macro_rows'][name][1]:.3f} mW from Liberty")
    print()


def parse_revision(text):
    name, separator, folders = text.partition("=")
    runs = folders.split(",")
    if not name or not separator or len(runs) != 4 or not all(runs):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PARTITION_WORKLOAD,TOP_WORKLOAD,PARTITION_IDLE,TOP_IDLE")
    return name, dict(zip(("partition_workload", "top_workload", "partition_idle", "top_idle"), map(Path, runs)))


def parse_pair(text):
    study, separator, level = text.partition("=")
    if not study or not separator or not level:
        raise argparse.ArgumentTypeError(f"'{text}' is not STUDY_CONFIG=LEVEL_CONFIG")
    return Path(study), Path(level)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=parse_revision, action="append", required=True,
                        help="NAME=PARTITION_WORKLOAD,TOP_WORKLOAD,PARTITION_IDLE,TOP_IDLE sign-off folders; repeatable")
    parser.add_argument("--study", type=parse_pair, action="append", default=[],
                        help="STUDY_CONFIG=LEVEL_CONFIG, which may differ only in the power window and workload")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the block")
    parser.add_argument("--partition-cell", default="sync_chain")
    arguments = parser.parse_args()
    if arguments.instances < 1:
        parser.error("--instances must be at least 1")

    results = []
    try:
        studies = [(study, level, compare_configs(study, level)) for study, level in arguments.study]
        for name, runs in arguments.revision:
            results.append(revision(name, runs, arguments.instances, arguments.partition_cell))
        print("Power at TT over an idle stretch between packets and over the sign-off workload, mW")
        print()
        for study, level, power in studies:
            print(f"{study} is {level} but for power.workload = \"{power.get('workload')}\", "
                  f"from_ns = {power.get('from_ns')}, to_ns = {power.get('to_ns')}")
        if studies:
            print()
        for result in results:
            print_revision(result, arguments.instances, arguments.partition_cell)
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    print("Clock network is the sign-off's clock group: clock buffers and clock gates. The FFT and combiner rows hold")
    print("the other cells under u_fft and u_combiner. SRAMs and register files hold their Liberty power and the")
    print("sign-off's fixed figure for each macro, which it adds whatever the macro does, so they are an estimate.")
    print("The top's own figures are its run's total less the partitions at the figure that its note states, which")
    print("rounds to four digits, so the block may be off by 0.005 mW for each partition.")


if __name__ == "__main__":
    main()
