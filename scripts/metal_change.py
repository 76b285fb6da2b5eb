"""A metal-only change held to its base layers, from the two final DEFs.

It fails on any cell that was added, removed, moved, turned or given another master, fill included, and on
a DEF that it cannot read. It reports the nets whose wiring changed, the nets that are new, and the wire
added on each layer, in microns.
"""
import argparse
import re
import sys
from collections import defaultdict


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS")
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise SystemExit(f"{path}: unread component '{entry[:80]}'")
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    nets = {}
    for entry in re.split(r";\s*\n", section(text, "NETS", path)):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise SystemExit(f"{path}: unread net '{entry[:80]}'")
        routed = entry.find("+ ROUTED")
        nets[match.group(1)] = entry[routed:] if routed >= 0 else ""
    return int(units.group(1)), components, nets


def wire_shapes(routing):
    """The net's segments and vias as a sorted list, whatever order the DEF writes them in."""
    shapes = []
    for piece in re.split(r"\+ ROUTED |NEW ", routing):
        tokens = piece.split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)(?: (\w+))?", piece):
            x, y, via = match.groups()
            x = previous[0] if x == "*" and previous else x
            y = previous[1] if y == "*" and previous else y
            point = (int(x), int(y))
            if previous and point != previous:
                shapes.append((layer,) + tuple(sorted([previous, point])))
            if via and not via.startswith(("MASK", "RECT")):
                shapes.append((via, point))
            previous = point
    return sorted(shapes)


def wire_by_layer(routing, units):
    lengths = defaultdict(float)
    for piece in re.split(r"\+ ROUTED |NEW ", routing):
        tokens = piece.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" and previous else x
            y = previous[1] if y == "*" and previous else y
            point = (int(x), int(y))
            if previous:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    arguments = parser.parse_args()

    units, base_cells, base_nets = read_def(arguments.base_def)
    changed_units, changed_cells, changed_nets = read_def(arguments.changed_def)
    if units != changed_units:
        raise SystemExit("metal_change: the DEFs have different units")

    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    resized = sorted(name for name in set(base_cells) & set(changed_cells) if base_cells[name][0] != changed_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(changed_cells) if base_cells[name][1:] != changed_cells[name][1:])
    rerouted = sorted(name for name in set(base_nets) & set(changed_nets)
                      if base_nets[name] != changed_nets[name] and wire_shapes(base_nets[name]) != wire_shapes(changed_nets[name]))
    new_nets = sorted(set(changed_nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(changed_nets))

    before = defaultdict(float)
    after = defaultdict(float)
    for name in rerouted + lost_nets:
        for layer, length in wire_by_layer(base_nets[name], units).items():
            before[layer] += length
    for name in rerouted + new_nets:
        for layer, length in wire_by_layer(changed_nets[name], units).items():
            after[layer] += length

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"nets_new {len(new_nets)}")
    print(f"nets_lost {len(lost_nets)}")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        print(f"wire_added_um {layer} {after[layer] - before[layer]:.1f} ({before[layer]:.1f} to {after[layer]:.1f})")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"cell {label}: {name}")
    if added or removed or resized or moved:
        print("METAL CHANGE FAIL: cells differ from the base layers")
        sys.exit(1)
    print("METAL CHANGE PASS: every cell and fill as in the base layers")


main()
