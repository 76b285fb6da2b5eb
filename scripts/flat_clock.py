#!/usr/bin/env python3
"""Clock insertion delay and skew across the hierarchy, from the clock arrivals that the flat timing sessions
wrote: for each clock, insertion delay at the register and macro clock pins of the top and of each partition
instance (least, greatest and mean), the skew over the whole block, and the arrival at each partition's clock
pin. Insertion is the rising edge's arrival midway between early and late, derates included. Exit 1 where a
report is missing, a level or instance has no clocked sink, or an arrival is not a number."""

import argparse
import csv
import math
import sys
from pathlib import Path

from check_floorplan import Checks


def statistics(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--clock", default="clk", help="the clock that reaches the partitions")
    arguments = parser.parse_args()

    checks = Checks()
    for corner in arguments.corners:
        folder = Path(arguments.reports) / corner
        arrivals_path = folder / "clock_arrivals.tsv"
        pins_path = folder / "partition_clock_pins.tsv"
        if not arrivals_path.is_file() or not pins_path.is_file():
            checks.check(f"{corner} clock arrivals", False, f"{arrivals_path} or {pins_path} missing")
            continue
        groups = {}
        unknown = []
        with arrivals_path.open() as channel:
            for row in csv.DictReader(channel, delimiter="\t"):
                try:
                    insertion = (float(row["late_ps"]) + float(row["early_ps"])) / 2
                except ValueError:
                    unknown.append(row["pin"])
                    continue
                if not math.isfinite(insertion) or abs(insertion) > 1e6:
                    unknown.append(row["pin"])
                    continue
                instance = row["pin"].split("/")[0]
                level = instance if instance in arguments.instances else "top"
                groups.setdefault(row["clock"], {}).setdefault(level, []).append(insertion)
        checks.check(f"{corner} every sink has an arrival", not unknown, f"{len(unknown)} without, such as {unknown[:3]}")
        levels = groups.get(arguments.clock, {})
        for level in ["top"] + arguments.instances:
            checks.check(f"{corner} {arguments.clock} reaches sinks of {level}", len(levels.get(level, [])) > 0,
                         f"{len(levels.get(level, []))} sinks")

        for clock, clock_levels in sorted(groups.items()):
            print(f"{corner} {clock}: insertion delay in ps, least, greatest, mean over the sinks")
            everything = [value for values in clock_levels.values() for value in values]
            partitions = [value for level, values in clock_levels.items() if level != "top" for value in values]
            rows = [(level, clock_levels[level]) for level in ["top"] + arguments.instances if level in clock_levels]
            if partitions:
                rows.append(("partitions together", partitions))
            rows.append(("whole block", everything))
            for name, values in rows:
                low, high, mean = statistics(values)
                print(f"  {name:20s} {len(values):6d} sinks  {low:7.1f} {high:7.1f} {mean:7.1f}  spread {high - low:6.1f}")
            low, high, mean = statistics(everything)
            print(f"  skew over the block {high - low:.1f} ps")
            if "top" in clock_levels and partitions:
                print(f"  mean of the partitions less mean of the top {statistics(partitions)[2] - statistics(clock_levels['top'])[2]:+.1f} ps")

        pins = {}
        with pins_path.open() as channel:
            for row in csv.DictReader(channel, delimiter="\t"):
                pins.setdefault(row["instance"], []).append(row)
        for instance in arguments.instances:
            rows = pins.get(instance, [])
            checks.check(f"{corner} arrival at the clock pin of {instance}", len(rows) > 0,
                         "; ".join(f"{float(row['early_ps']):.1f} to {float(row['late_ps']):.1f} ps at {row['pin']}" for row in rows) or "no load inside")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
