#!/usr/bin/env python3
"""Prints the signal pins of a DEF by edge: each bus or port with its direction, width, layer and the span
of its pins along the edge, in microns from the die's lower left corner. A pin whose place lies more than
1 um inside the die fails the run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    groups = {}
    failed = False
    for pin in re.split(r"^\s*- ", pins_text, flags=re.M)[1:]:
        if "+ USE POWER" in pin or "+ USE GROUND" in pin:
            continue
        name = pin.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", pin).group(1)
        layer = re.search(r"\+ LAYER (\w+)", pin).group(1)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", pin)
        if not placed:
            print("FAIL  %s is not placed" % name)
            failed = True
            continue
        x, y = (float(value) / units for value in placed.groups())
        distances = {"west": (x - die[0], y), "east": (die[2] - x, y), "south": (y - die[1], x), "north": (die[3] - y, x)}
        edge = min(distances, key=lambda side: distances[side][0])
        away, along = distances[edge]
        if away > 1.0:
            print("FAIL  %s at %.3f %.3f stands %.3f um inside the die" % (name, x, y, away))
            failed = True
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        group = groups.setdefault((edge, base), {"direction": direction, "count": 0, "layers": set(), "along": []})
        group["count"] += 1
        group["layers"].add(layer)
        group["along"].append(along)

    print("die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))
    print("%-6s %-22s %-6s %5s %-8s %s" % ("edge", "port", "dir", "pins", "layer", "span along the edge, um"))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (edge, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        print("%-6s %-22s %-6s %5d %-8s %.3f to %.3f" % (edge, base, group["direction"].lower(), group["count"],
              " ".join(sorted(group["layers"])), min(group["along"]), max(group["along"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
