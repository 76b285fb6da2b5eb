#!/usr/bin/env python3
"""Widths of the plain channels on the top level's DEF, between the partitions, the top's macros and the block
edge; exit 1 where one is wider than the limit.

The plain channels run north to south (PRUTAH-SYNC specification, section Block outline): a space between two
facing macros, or a macro and the block edge, along x, where they face each other over at least the space's
width. The spine between the partition rows holds the top's logic and is no plain channel, so spaces along y
are listed and not judged."""

import argparse
import re
import sys

from check_floorplan import Checks, component_box, read_def, read_lef_macros

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")


def spaces(boxes, die, axis):
    """(first, second, width, facing length) of each space along the axis between neighbours, the die's
    edges named 'west'/'east' or 'south'/'north'."""
    low, high = ("west", "east") if axis == 0 else ("south", "north")
    other = 1 - axis
    found = {}
    for name, box in boxes.items():
        for side in (low, high):
            ahead = []
            for other_name, other_box in boxes.items():
                facing = min(box[other + 2], other_box[other + 2]) - max(box[other], other_box[other])
                if other_name == name or facing <= 0:
                    continue
                if side == high and other_box[axis] >= box[axis + 2]:
                    ahead.append((other_box[axis] - box[axis + 2], other_name, facing))
                if side == low and other_box[axis + 2] <= box[axis]:
                    ahead.append((box[axis] - other_box[axis + 2], other_name, facing))
            length = box[other + 2] - box[other]
            edge = die[axis + 2] - box[axis + 2] if side == high else box[axis] - die[axis]
            width, neighbour, facing = min(ahead) if ahead else (edge, f"{side} edge", length)
            pair = tuple(sorted((name, neighbour))) if ahead else (name, neighbour)
            found[pair] = (width, facing)
    return [(first, second, width, facing) for (first, second), (width, facing) in sorted(found.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros, the partition's abstract among them")
    parser.add_argument("--limit", type=float, required=True, help="widest plain channel in um")
    arguments = parser.parse_args()

    macros = read_lef_macros(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    checks = Checks()
    boxes = {}
    for name, component in design["components"].items():
        if STANDARD_CELL.match(component["master"]):
            continue
        if component["master"] not in macros or component["x"] is None:
            checks.check(f"macro {name} placed and known", False, f"master {component['master']}, status {component['status']}")
            continue
        boxes[name] = component_box(component, macros, units)
    checks.check("macros found", len(boxes) > 0, f"{len(boxes)} macros: {', '.join(sorted({design['components'][name]['master'] for name in boxes}))}")

    channels = 0
    for first, second, width, facing in spaces(boxes, design["die"], 0):
        if facing < width:
            print(f"open  {first} to {second}: {width / units:.3f} um over {facing / units:.3f} um, no channel")
            continue
        channels += 1
        checks.check(f"channel between {first} and {second} at most {arguments.limit:g} um",
                     width <= round(arguments.limit * units), f"{width / units:.3f} um wide, {facing / units:.3f} um long")
    checks.check("plain channels found", channels > 0, f"{channels} channels")
    for first, second, width, facing in spaces(boxes, design["die"], 1):
        print(f"note  {first} to {second} along y: {width / units:.3f} um over {facing / units:.3f} um, not judged")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
