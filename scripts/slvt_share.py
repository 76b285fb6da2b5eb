#!/usr/bin/env python3
"""Share of SLVT standard cells at each level and over the whole block, the partition counted once for each
instance; exit 1 where a share is above its limit."""

import argparse
import re
import sys

from check_floorplan import Checks, read_def, slvt_count

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")


def level_counts(path):
    design = read_def(path)
    macros = {component["master"] for component in design["components"].values() if not STANDARD_CELL.match(component["master"])}
    return slvt_count(design, macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--level-limit", type=float, required=True)
    parser.add_argument("--block-limit", type=float, required=True)
    arguments = parser.parse_args()

    checks = Checks()
    top_slvt, top_cells = level_counts(arguments.top_def)
    partition_slvt, partition_cells = level_counts(arguments.partition_def)
    block_slvt = top_slvt + arguments.instances * partition_slvt
    block_cells = top_cells + arguments.instances * partition_cells
    for name, slvt, cells, limit in [("top", top_slvt, top_cells, arguments.level_limit),
                                     ("partition", partition_slvt, partition_cells, arguments.level_limit),
                                     (f"block, top and {arguments.instances} partitions", block_slvt, block_cells, arguments.block_limit)]:
        share = slvt / cells if cells else 1.0
        checks.check(f"SLVT share of the {name} at most {100 * limit:.0f}%", cells > 0 and share <= limit,
                     f"{slvt} of {cells} cells, {100 * share:.2f}%")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
