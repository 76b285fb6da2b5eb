#!/usr/bin/env python3
"""Obstructions of a partition's ECO abstract that its base abstract lacks, placed on each instance of the top,
and the top's nets whose routed wires on the same layer come within a spacing of one of them. The top's ECO
round reads the Tcl that this writes: it blocks the new shapes and routes those nets again. It fails on a LEF
without the macro's size or obstructions, a DEF without the instances, or a line of either that it cannot read."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"abstract changes: {message}")


def obstructions(path, macro):
    text = Path(path).read_text()
    start = text.find(f"MACRO {macro}")
    if start < 0:
        fail(f"{path}: no MACRO {macro}")
    body = text[start:text.find(f"END {macro}", start)]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        fail(f"{path}: no SIZE of {macro}")
    obs = body.find("\n  OBS")
    if obs < 0:
        fail(f"{path}: no OBS of {macro}")
    shapes = set()
    layer = None
    for line in body[obs + 1:].splitlines()[1:]:
        words = line.split()
        if not words or words[0] == "END":
            break
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) >= 6:
            shapes.add((layer, *(round(float(word), 4) for word in words[1:5])))
        else:
            fail(f"{path}: unread line in OBS: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), shapes


def placements(def_text, instances, dbu):
    found = {}
    for name in instances:
        match = re.search(rf"^\s*- {name} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", def_text, re.M)
        if not match:
            fail(f"no placement of {name} in the DEF")
        found[name] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu, match.group(3))
    return found


def place(shape, origin, size):
    layer, x1, y1, x2, y2 = shape
    x, y, orient = origin
    width, height = size
    if orient == "N":
        return layer, x + x1, y + y1, x + x2, y + y2
    if orient == "FS":
        return layer, x + x1, y + height - y2, x + x2, y + height - y1
    fail(f"orientation {orient} is not N or FS")


def wires(def_text, layers, dbu):
    start = def_text.find("\nNETS ")
    end = def_text.find("END NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section in the DEF")
    half_width = {"M2": 0.009, "M3": 0.009, "M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}
    for record in def_text[start:end].split("\n    - ")[1:]:
        name = record.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (?:\S+ )?\( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+)", record):
            layer, x1, y1, x2, y2 = match.groups()
            if layer not in layers or x2 == "RECT":
                continue
            x1, y1 = int(x1) / dbu, int(y1) / dbu
            x2 = x1 if x2 == "*" else int(x2) / dbu
            y2 = y1 if y2.startswith("*") else int(y2.rstrip(")")) / dbu
            w = half_width.get(layer, 0.02)
            yield name, layer, min(x1, x2) - w, min(y1, y2) - w, max(x1, x2) + w, max(y1, y2) + w


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macro", default="sync_chain")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--spacing", type=float, default=0.05, help="distance in um within which a wire counts")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    size, base = obstructions(arguments.base_lef, arguments.macro)
    eco_size, eco = obstructions(arguments.eco_lef, arguments.macro)
    if size != eco_size:
        fail(f"the abstracts differ in size: {size} and {eco_size}")
    new = sorted(eco - base)
    routing = {shape for shape in new if re.fullmatch(r"M[2-7]", shape[0])}
    text = Path(arguments.top_def).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{arguments.top_def}: no UNITS")
    dbu = int(units.group(1))
    origins = placements(text, arguments.instances, dbu)
    placed = [place(shape, origins[name], size) for name in arguments.instances for shape in routing]
    by_layer = {}
    for layer, *box in placed:
        by_layer.setdefault(layer, []).append(box)
    gap = arguments.spacing
    nets = set()
    for name, layer, x1, y1, x2, y2 in wires(text, set(by_layer), dbu):
        for bx1, by1, bx2, by2 in by_layer[layer]:
            if x1 < bx2 + gap and bx1 - gap < x2 and y1 < by2 + gap and by1 - gap < y2:
                nets.add(name)
                break
    with open(arguments.tcl, "w") as handle:
        handle.write("# written by scripts/abstract_changes.py\n")
        handle.write("set abstract_changes {\n")
        for layer, x1, y1, x2, y2 in placed:
            handle.write(f"  {{{layer} {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}}}\n")
        handle.write("}\n")
        handle.write("set abstract_nets {" + " ".join("{" + name + "}" for name in sorted(nets)) + "}\n")
    print(f"abstract changes: {len(new)} obstructions new in the ECO abstract, {len(routing)} on routing layers, "
          f"{len(placed)} placed on {len(arguments.instances)} instances; {len(nets)} top nets beside them: "
          f"{', '.join(sorted(nets)[:8])}")


if __name__ == "__main__":
    main()
