#!/usr/bin/env python3
"""Moves the obstructions of a block abstract that touch a pin into that pin's port, and adds the block's vias
in its edge band as obstructions on the cut layers.

The abstract keeps the block's own metal in a band along its edges as obstructions without a net. Where
that metal is the wire into a pin, it lies on the pin itself, and a check at the level above takes it as
another net's metal next to the end of every wire that lands on the pin. Metal that touches a pin's shape
on the same layer, within the pin's width, is the wire into the pin, so it goes into the pin's port.

The abstract has no cut layers, so the router above may drop its own vias beside the block's vias in the
band, which only the merged layout shows. Each via of the block's DEF whose centre lies in the band is
added as cut obstructions, from the via's definition in the DEF or in the technology LEF.
"""

import argparse
import re
import sys


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def technology_cuts(path):
    cuts = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            cuts[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer.startswith("V"):
            cuts[name].append((layer, tuple(float(value) for value in words[1:5])))
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return cuts


def generated_via_cuts(words, units):
    """cut rectangles of a DEF via given by its rule's parameters, centred on the origin"""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            arguments = []
            index += 2
            while index < len(words) and words[index] != "+":
                arguments.append(words[index])
                index += 1
            values[key] = arguments
        else:
            index += 1
    width, height = (int(value) for value in values["CUTSIZE"])
    spacing_x, spacing_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    cut_layer = values["LAYERS"][1]
    total_x = columns * width + (columns - 1) * spacing_x
    total_y = rows * height + (rows - 1) * spacing_y
    if "OFFSET" in values:
        raise ValueError("via with OFFSET")
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = origin_x - total_x / 2 + column * (width + spacing_x)
            y = origin_y - total_y / 2 + row * (height + spacing_y)
            cuts.append((cut_layer, (x / units, y / units, (x + width) / units, (y + height) / units)))
    return cuts


def block_vias(path, technology):
    """the via definitions and every placed via (name, x, y) of a routed DEF, in microns"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    definitions = dict(technology)
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        if "VIARULE" in words:
            definitions[words[1]] = generated_via_cuts(words[2:], units)
        else:
            rects = re.findall(r"RECT (V\S*) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            definitions[words[1]] = [(layer, tuple(int(value) / units for value in box)) for layer, *box in rects]
    placed = []
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section_name, section_name), text, re.S)
        for statement in section.group(1).split(";"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            x = y = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    point = tokens[index + 1:close]
                    if len(point) >= 2 and all(re.fullmatch(r"-?\d+|\*", value) for value in point[:2]):
                        x = x if point[0] == "*" else int(point[0])
                        y = y if point[1] == "*" else int(point[1])
                    index = close + 1
                    continue
                if token in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    x = y = None
                elif token in definitions and x is not None:
                    placed.append((token, x / units, y / units))
                index += 1
    return definitions, placed, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", help="the block's routed DEF, for the vias in the band")
    parser.add_argument("--tech-lef", help="the technology LEF, for the vias that the DEF does not define")
    parser.add_argument("--band", type=float, default=1.0, help="width of the abstract's edge band in um")
    args = parser.parse_args()

    text = open(args.lef).read()
    lines = text.split("\n")

    # pins: their shapes by layer and the line that ends each port
    pins = {}
    port_end = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            pins[pin].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif pin and in_port and words == ["END"]:
            in_port = False
            port_end[pin] = number
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None

    # obstructions by layer, with their lines
    start = next((number for number, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("no OBS section in " + args.lef)
    obstructions = []
    layer = None
    number = start + 1
    while lines[number].strip() != "END":
        words = lines[number].split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            obstructions.append((number, layer, tuple(float(value) for value in words[1:5])))
        number += 1

    # the wire into each pin: metal that touches the pin on its layer and lies within the pin's width, across
    # the direction in which the wire leaves the edge
    moved = {}
    taken = set()
    for name, shapes in pins.items():
        for layer, rects in shapes.items():
            for rect in rects:
                across = 1 if rect[2] - rect[0] > rect[3] - rect[1] else 0
                for line_number, obstruction_layer, obstruction in obstructions:
                    if line_number in taken or obstruction_layer != layer or not touches(rect, obstruction):
                        continue
                    if obstruction[across] < rect[across] - 0.001 or obstruction[across + 2] > rect[across + 2] + 0.001:
                        continue
                    taken.add(line_number)
                    moved.setdefault(name, []).append((layer, line_number))

    # the block's vias in the band, as cut obstructions
    cut_lines = []
    if args.def_file:
        definitions, placed, die = block_vias(args.def_file, technology_cuts(args.tech_lef) if args.tech_lef else {})
        band = args.band
        cut_rects = {}
        for name, x, y in placed:
            if band <= x - die[0] and band <= die[2] - x and band <= y - die[1] and band <= die[3] - y:
                continue
            if not definitions[name]:
                sys.exit(f"via {name} has no cut shapes")
            for layer, box in definitions[name]:
                cut_rects.setdefault(layer, set()).add((round(x + box[0], 4), round(y + box[1], 4), round(x + box[2], 4), round(y + box[3], 4)))
        for layer in sorted(cut_rects):
            cut_lines.append(f"    LAYER {layer} ;")
            cut_lines += [f"      RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;" for box in sorted(cut_rects[layer])]
        print(f"abstract cut obstructions: {sum(len(rects) for rects in cut_rects.values())} cuts of "
              f"{len([1 for name, x, y in placed])} vias, on {', '.join(sorted(cut_rects))}")
    obstruction_end = number

    # the ports take the moved metal, the obstructions lose it
    insertions = {}
    for name, shapes in moved.items():
        added = []
        for layer in sorted({layer for layer, _ in shapes}):
            added.append(f"      LAYER {layer} ;")
            added += ["        " + lines[line_number].strip() for shape_layer, line_number in shapes if shape_layer == layer]
        insertions[port_end[name]] = added
    output = []
    for number, line in enumerate(lines):
        if number in taken:
            continue
        if number in insertions:
            output += insertions[number]
        if number == obstruction_end:
            output += cut_lines
        output.append(line)
    open(args.output, "w").write("\n".join(output))
    print(f"abstract pin shapes: {len(taken)} obstructions moved into the ports of {len(moved)} of {len(pins)} pins")


if __name__ == "__main__":
    main()
