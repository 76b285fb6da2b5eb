#!/usr/bin/env python3
"""Append one ECO round of a level to runs/eco_rounds.csv from the round's figures and its count of changes.
The rounds before release 1.2 recorded no figures under the crosstalk bound, and their bound columns are empty."""

import argparse
import csv
from pathlib import Path

COLUMNS = ["run", "level", "round", "setup_wns_before_ps", "setup_tns_before_ps", "setup_wns_after_ps",
           "setup_tns_after_ps", "hold_wns_before_ps", "hold_tns_before_ps", "hold_wns_after_ps", "hold_tns_after_ps",
           "cells_added", "cells_resized", "cells_swapped", "cells_moved", "placed_cells",
           "setup_bound_wns_before_ps", "setup_bound_tns_before_ps", "setup_bound_wns_after_ps",
           "setup_bound_tns_after_ps", "hold_bound_wns_before_ps", "hold_bound_tns_before_ps",
           "hold_bound_wns_after_ps", "hold_bound_tns_after_ps"]

# column: figure of round1_figures.rpt or changes.rpt
FIGURES = {
    "setup_wns_before_ps": "before_setup_wns_ps", "setup_tns_before_ps": "before_setup_tns_ps",
    "setup_wns_after_ps": "after_setup_wns_ps", "setup_tns_after_ps": "after_setup_tns_ps",
    "hold_wns_before_ps": "before_hold_wns_ps", "hold_tns_before_ps": "before_hold_tns_ps",
    "hold_wns_after_ps": "after_hold_wns_ps", "hold_tns_after_ps": "after_hold_tns_ps",
    "cells_added": "cells_added", "cells_resized": "cells_resized", "cells_swapped": "cells_swapped",
    "cells_moved": "cells_moved", "placed_cells": "placed_cells",
    "setup_bound_wns_before_ps": "before_setup_bound_wns_ps", "setup_bound_tns_before_ps": "before_setup_bound_tns_ps",
    "setup_bound_wns_after_ps": "after_setup_bound_wns_ps", "setup_bound_tns_after_ps": "after_setup_bound_tns_ps",
    "hold_bound_wns_before_ps": "before_hold_bound_wns_ps", "hold_bound_tns_before_ps": "before_hold_bound_tns_ps",
    "hold_bound_wns_after_ps": "after_hold_bound_wns_ps", "hold_bound_tns_after_ps": "after_hold_bound_tns_ps",
}


def figures(*paths):
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                found[words[0]] = words[1]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--round", required=True)
    parser.add_argument("--figures", required=True, help="the round's figures report")
    parser.add_argument("--changes", required=True, help="the figures of scripts/eco_changes.py")
    parser.add_argument("--csv", default="runs/eco_rounds.csv")
    arguments = parser.parse_args()

    found = figures(arguments.figures, arguments.changes)
    missing = [name for name in FIGURES.values() if name not in found]
    if missing:
        raise SystemExit(f"record: no {', '.join(missing)} in {arguments.figures} or {arguments.changes}")
    row = {"run": arguments.run, "level": arguments.level, "round": arguments.round}
    row.update({column: found[name] for column, name in FIGURES.items()})
    path = Path(arguments.csv)
    new = not path.exists()
    if not new:
        header = path.read_text().splitlines()[0].split(",")
        if header != COLUMNS:
            raise SystemExit(f"record: the columns of {path} are not {','.join(COLUMNS)}")
    with path.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
