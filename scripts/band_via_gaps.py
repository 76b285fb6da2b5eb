#!/usr/bin/env python3
"""Measures how close the top's vias come to the partitions' own vias in their edge bands.

The abstract gives the top's router the partitions' vias in the band as cut obstructions. This reads every
via of both final DEFs, places each partition's band vias at its instances, and prints for each cut layer
the least gap between a top cut and a partition cut and how many pairs lie under the given spacing.
"""

import argparse
import collections
import re

from abstract_pin_shapes import block_vias, technology_cuts


def gap(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="sync_chain", help="master name of the partition")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--band", type=float, default=1.5)
    parser.add_argument("--spacing", type=float, default=0.033, help="the deck's least cut spacing in um")
    parser.add_argument("--layers", nargs="+", default=["V3", "V4", "V5", "V6"])
    args = parser.parse_args()

    technology = technology_cuts(args.tech_lef)
    partition_vias, partition_placed, die = block_vias(args.partition_def, technology)
    top_vias, top_placed, _ = block_vias(args.top_def, technology)
    width, height = die[2], die[3]

    # the partition's instances in the top
    text = open(args.top_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    instances = [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in
                 re.findall(r"- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % args.partition, text)]
    if not instances:
        raise SystemExit(f"no instance of {args.partition} in {args.top_def}")

    def place(x, y, orient, origin_x, origin_y):
        flips = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}
        if orient not in flips:
            raise SystemExit(f"orientation {orient} is not handled")
        local_x, local_y = flips[orient]
        return origin_x + local_x, origin_y + local_y

    band_cuts = collections.defaultdict(lambda: collections.defaultdict(list))
    for via, x, y in partition_placed:
        if args.band <= x <= width - args.band and args.band <= y <= height - args.band:
            continue
        for layer, box in partition_vias[via]:
            for name, origin_x, origin_y, orient in instances:
                x1, y1 = place(x + box[0], y + box[1], orient, origin_x, origin_y)
                x2, y2 = place(x + box[2], y + box[3], orient, origin_x, origin_y)
                cut = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                band_cuts[layer][(int(cut[0]), int(cut[1]))].append(cut)

    print(f"{'layer':6} {'band cuts':>10} {'top cuts':>10} {'least gap um':>13} {'pairs under ' + str(args.spacing):>18}")
    for layer in args.layers:
        top_cuts = [(x + box[0], y + box[1], x + box[2], y + box[3])
                    for via, x, y in top_placed for cut_layer, box in top_vias[via] if cut_layer == layer]
        least = None
        under = 0
        for cut in top_cuts:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other in band_cuts[layer].get((int(cut[0]) + dx, int(cut[1]) + dy), []):
                        distance = gap(cut, other)
                        least = distance if least is None else min(least, distance)
                        under += distance < args.spacing
        count = sum(len(cuts) for cuts in band_cuts[layer].values())
        print(f"{layer:6} {count:10} {len(top_cuts):10} {('%.3f' % least) if least is not None else '-':>13} {under:18}")


if __name__ == "__main__":
    main()
