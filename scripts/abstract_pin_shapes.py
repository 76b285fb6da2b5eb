#!/usr/bin/env python3
"""Moves the obstructions of a block abstract that touch a pin into that pin's port.

The abstract keeps the block's own metal in a band along its edges as obstructions without a net. Where
that metal is the wire into a pin, it lies on the pin itself, and a check at the level above takes it as
another net's metal next to the end of every wire that lands on the pin. Metal that touches a pin's shape
on the same layer, within the pin's width, is the wire into the pin, so it goes into the pin's port.
"""

import argparse
import re
import sys


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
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
        output.append(line)
    open(args.output, "w").write("\n".join(output))
    print(f"abstract pin shapes: {len(taken)} obstructions moved into the ports of {len(moved)} of {len(pins)} pins")


if __name__ == "__main__":
    main()
