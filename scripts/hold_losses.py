#!/usr/bin/env python3
"""Hold lost by each class of endpoint between two timings of one layout.

Reads the endpoint tables of flow/timing/hold_endpoints.tcl: the global-route repair's view, and one or
more later views (extracted wires, the sign-off's extraction, coupling removed). For every endpoint that
the repair left within a window above its class's margin, the loss is the repair's slack less the least
slack of the later views. The report gives the largest and the 99.9th percentile loss of each class, with
the endpoint of the largest.
"""

import argparse
import collections
import sys


def read_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["class", "slack_ps", "endpoint"]:
            sys.exit(f"{path}: header {header} is not class, slack_ps, endpoint")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                table[fields[2]] = (fields[0], float(fields[1]))
            except ValueError:
                sys.exit(f"{path}:{number}: slack {fields[1]!r} is no number")
    if not table:
        sys.exit(f"{path}: no endpoints")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repair", required=True, help="endpoint table of the global-route repair")
    parser.add_argument("--later", action="append", required=True, help="NAME=TABLE of a later timing")
    parser.add_argument("--margin", action="append", default=[], help="CLASS=PS, the repair's margin of a class")
    parser.add_argument("--default-margin", type=float, required=True, help="margin of classes not named")
    parser.add_argument("--window", type=float, default=10.0, help="ps above the margin that an endpoint counts")
    args = parser.parse_args()

    margins = {}
    for entry in args.margin:
        name, _, value = entry.partition("=")
        margins[name] = float(value)
    repair = read_table(args.repair)
    later = []
    for entry in args.later:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"--later {entry}: not NAME=TABLE")
        later.append((name, read_table(path)))

    losses = collections.defaultdict(list)
    for endpoint, (kind, slack) in repair.items():
        if slack >= margins.get(kind, args.default_margin) + args.window:
            continue
        seen = [table[endpoint][1] for _, table in later if endpoint in table]
        if len(seen) != len(later):
            continue
        losses[kind].append((slack - min(seen), endpoint))

    print(f"Hold lost after the repair, over endpoints within {args.window:.0f} ps above their class's margin")
    print(f"repair: {args.repair}")
    for name, _ in later:
        print(f"later:  {name}")
    print()
    print(f"{'class':14s} {'margin_ps':>9s} {'endpoints':>9s} {'largest_ps':>10s} {'p99.9_ps':>8s}  endpoint of the largest")
    if not losses:
        sys.exit("no endpoint lies in the window")
    for kind in sorted(losses):
        values = sorted(losses[kind])
        largest, endpoint = values[-1]
        percentile = values[min(len(values) - 1, int(len(values) * 0.999))][0]
        margin = margins.get(kind, args.default_margin)
        print(f"{kind:14s} {margin:9.1f} {len(values):9d} {largest:10.2f} {percentile:8.2f}  {endpoint}")


if __name__ == "__main__":
    main()
