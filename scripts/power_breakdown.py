#!/usr/bin/env python3
"""Power of the sign-off workload at TT by group, for the partition, the top and the whole block, from the
sign-off runs' report.json and power/instances.tsv; several releases side by side. Exit 1 on a missing file or
figure, a row that does not parse, or figures that do not add up."""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram", "fakeregfile")
HOLD_PREFIX = "hold"

# The cells of a level add up to its clock, register and combinational figures to within rounding.
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise BreakdownError(f"{path} missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no figures ({error})")
    values = {}
    for key in FIGURES + ("pad_power_mw",):
        value = figures.get(key)
        if value is None and key == "pad_power_mw":
            value = 0.0
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
            raise BreakdownError(f"{path}: figure {key} is {'missing' if value is None else repr(value)}")
        values[key] = float(value)
    return values


def read_instances(run, partition_cell):
    """Sums of total power in mW over the cells, the macros, the hold buffers and the partitions' rows."""
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise BreakdownError(f"{path} missing")
    sums = {"cells": 0.0, "macros": 0.0, "hold": 0.0, "hold_count": 0, "partitions": 0, "rows": 0}
    with path.open(newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            raise BreakdownError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS) or not row[0] or not row[1]:
                raise BreakdownError(f"{path} line {number}: {len(row)} fields, not an instance row: {row[:6]}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a figure is not a number: {row}")
            # A cell's internal power can be slightly negative where its Liberty tables give negative energy
            # for some arcs (an AND3x2 of release 1.2's top, -0.7 pW); switching, leakage and the total cannot.
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) or \
                    min(switching, leakage, total) < 0:
                raise BreakdownError(f"{path} line {number}: a figure is negative or not finite: {row}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise BreakdownError(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            instance, cell = row[0], row[1]
            total_mw = 1000.0 * total
            sums["rows"] += 1
            if cell == partition_cell:
                if total != 0.0:
                    raise BreakdownError(f"{path} line {number}: partition {instance} has power of its own row")
                sums["partitions"] += 1
            elif cell.startswith(MACROS):
                sums["macros"] += total_mw
            else:
                sums["cells"] += total_mw
                if instance.startswith(HOLD_PREFIX):
                    sums["hold"] += total_mw
                    sums["hold_count"] += 1
    if sums["rows"] == 0:
        raise BreakdownError(f"{path}: no instance rows")
    return sums


def level_breakdown(run, partition_cell):
    figures = read_figures(run)
    cells = read_instances(run, partition_cell)
    own = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(cells["cells"] - own) > TOLERANCE_MW:
        raise BreakdownError(f"{run}: the cells add up to {cells['cells']:.3f} mW, the clock, register and "
                             f"combinational figures to {own:.3f} mW")
    parts = own + figures["macro_power_mw"] + figures["pad_power_mw"]
    if abs(parts - figures["power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"{run}: the groups add up to {parts:.3f} mW, power_mw is {figures['power_mw']:.3f} mW")
    return figures, cells


def release_breakdown(name, partition_run, top_run, instances, partition_cell):
    partition, partition_cells = level_breakdown(partition_run, partition_cell)
    top, top_cells = level_breakdown(top_run, partition_cell)
    if partition_cells["partitions"]:
        raise BreakdownError(f"{partition_run}: the partition run holds rows of {partition_cell}")
    if top_cells["partitions"] != instances:
        raise BreakdownError(f"{top_run}: {top_cells['partitions']} rows of {partition_cell}, {instances} expected")
    if partition_cells["macros"] > partition["macro_power_mw"] + TOLERANCE_MW:
        raise BreakdownError(f"{partition_run}: the macros' cells hold more than macro_power_mw")
    top_macros = top["macro_power_mw"] - instances * partition["power_mw"]
    if top_cells["macros"] > top_macros + TOLERANCE_MW:
        raise BreakdownError(f"{top_run}: macro_power_mw less {instances} partitions leaves {top_macros:.3f} mW, "
                             f"less than the top's macros' own {top_cells['macros']:.3f} mW")

    def level(figures, cells, macros):
        return {
            "logic": figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"],
            "clock": figures["clock_power_mw"],
            "registers": figures["sequential_power_mw"],
            "combinational": figures["combinational_power_mw"],
            "hold": cells["hold"],
            "hold_count": cells["hold_count"],
            "macros": macros,
            "macros_liberty": cells["macros"],
            "pad": figures["pad_power_mw"],
        }

    partition_level = level(partition, partition_cells, partition["macro_power_mw"])
    partition_level["total"] = partition["power_mw"]
    top_level = level(top, top_cells, top_macros)
    top_level["partitions"] = instances * partition["power_mw"]
    top_level["total"] = top["power_mw"]
    block = {key: top_level[key] + instances * partition_level[key] for key in partition_level if key != "total"}
    block["total"] = top["power_mw"]
    return {"name": name, "partition": partition_level, "top": top_level, "block": block}


ROWS = {
    "partition": [("clock network", "clock"), ("registers", "registers"), ("combinational logic", "combinational"),
                  ("  of which hold buffers", "hold"), ("logic", "logic"), ("SRAMs and register file", "macros"),
                  ("  of which from Liberty", "macros_liberty"), ("  of which the sign-off's fixed figure", "fixed"),
                  ("total", "total")],
    "top": [("clock network", "clock"), ("registers", "registers"), ("combinational logic", "combinational"),
            ("  of which hold buffers", "hold"), ("logic", "logic"), ("SRAMs", "macros"),
            ("  of which from Liberty", "macros_liberty"), ("  of which the sign-off's fixed figure", "fixed"),
            ("partitions", "partitions"), ("total", "total")],
    "block": [("clock network", "clock"), ("registers", "registers"), ("combinational logic", "combinational"),
              ("  of which hold buffers", "hold"), ("logic", "logic"), ("SRAMs and register files", "macros"),
              ("  of which from Liberty", "macros_liberty"), ("  of which the sign-off's fixed figure", "fixed"),
              ("total", "total")],
}


def cell_text(level, key):
    if key == "fixed":
        return f"{level['macros'] - level['macros_liberty']:.2f}"
    if key == "hold":
        return f"{level['hold']:.2f} ({level['hold_count']:,})"
    return f"{level[key]:.2f}"


def print_tables(releases, instances, partition_cell):
    width = max(16, max(len(release["name"]) for release in releases) + 2)
    titles = {"partition": f"partition {partition_cell}, one instance",
              "top": f"top, with {instances} partitions at their own run's total",
              "block": f"block, the top and {instances} partitions"}
    print("Power on the sign-off workload at TT, mW, from each run's report.json and power/instances.tsv")
    for level in ("partition", "top", "block"):
        print()
        print(f"{titles[level]:<50}" + "".join(f"{release['name']:>{width}}" for release in releases))
        for label, key in ROWS[level]:
            print(f"  {label:<48}" + "".join(f"{cell_text(release[level], key):>{width}}" for release in releases))
    print()
    print("Hold buffers are the instances whose names start with 'hold', counted in brackets. The sign-off's fixed")
    print("figure is the part of the macros' power beyond their Liberty, which the sign-off configuration adds for")
    print("each macro. Macro power rests on the SRAMs' typical views and is an estimate.")


def parse_release(text):
    name, separator, folders = text.partition("=")
    runs = folders.split(",")
    if not name or not separator or len(runs) != 2 or not all(runs):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PARTITION_RUN,TOP_RUN")
    return name, Path(runs[0]), Path(runs[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=parse_release, action="append", required=True,
                        help="NAME=PARTITION_RUN,TOP_RUN, the sign-off folders of one release; repeatable")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the block")
    parser.add_argument("--partition-cell", default="sync_chain")
    arguments = parser.parse_args()
    if arguments.instances < 1:
        parser.error("--instances must be at least 1")

    releases = []
    for name, partition_run, top_run in arguments.release:
        try:
            releases.append(release_breakdown(name, partition_run, top_run, arguments.instances,
                                              arguments.partition_cell))
        except BreakdownError as error:
            print(f"FAIL  release {name}: {error}")
            sys.exit(1)
    print_tables(releases, arguments.instances, arguments.partition_cell)


if __name__ == "__main__":
    main()
