"""Pin tables of a level: write one from a DEF, or hold a DEF's signal pins to one.

A table has a row for each signal pin: name, direction, layer, the placed point and the corners of its
shape about that point, in DEF units. The check fails on a pin that is missing, added, on another
layer, or placed or shaped differently, and on a table or DEF that it cannot read.
"""
import argparse
import csv
import re
import sys

FIELDS = ["name", "direction", "layer", "x", "y", "left", "bottom", "right", "top"]


def read_def_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+(.*)", entry)
        if not head:
            raise SystemExit(f"{path}: unread pin entry '{entry[:80]}'")
        name, rest = head.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not direction or len(shapes) != 1 or not place or place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is not one placed shape facing N")
        layer, x1, y1, x2, y2 = shapes[0]
        pins[name] = {"name": name, "direction": direction.group(1), "layer": layer,
                      "x": int(place.group(1)), "y": int(place.group(2)),
                      "left": int(x1), "bottom": int(y1), "right": int(x2), "top": int(y2)}
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return pins, int(units.group(1)), tuple(int(value) for value in die.groups())


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
    for row in reader:
        try:
            rows[row["name"]] = {key: row[key] if key in ("name", "direction", "layer") else int(row[key])
                                 for key in FIELDS}
        except (TypeError, ValueError):
            raise SystemExit(f"{path}: unread row {row}")
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def write(arguments):
    pins, units, die = read_def_pins(arguments.def_file)
    with open(arguments.table, "w", newline="") as table:
        table.write(f"# {arguments.note}\n")
        table.write(f"# DEF units {units} a micron, die {die[0]} {die[1]} {die[2]} {die[3]}\n")
        writer = csv.DictWriter(table, FIELDS, lineterminator="\n")
        writer.writeheader()
        for name in sorted(pins):
            writer.writerow(pins[name])
    print(f"{len(pins)} pins written to {arguments.table}")


def check(arguments):
    pins, units, _ = read_def_pins(arguments.def_file)
    table = read_table(arguments.table)
    faults = []
    for name in sorted(set(table) - set(pins)):
        faults.append(f"{name}: in the table, not in the layout")
    for name in sorted(set(pins) - set(table)):
        faults.append(f"{name}: in the layout, not in the table")
    for name in sorted(set(pins) & set(table)):
        placed, planned = pins[name], table[name]
        differences = [f"{key} {planned[key]} -> {placed[key]}" for key in FIELDS[1:] if placed[key] != planned[key]]
        if differences:
            shift = ((placed["x"] - planned["x"]) ** 2 + (placed["y"] - planned["y"]) ** 2) ** 0.5 / units
            faults.append(f"{name}: {', '.join(differences)} (moved {shift:.3f} um)")
    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more")
    print(f"pins {len(pins)} in the layout, {len(table)} in the table, {len(faults)} differ")
    if faults:
        print("PIN CHECK FAIL")
        sys.exit(1)
    print("PIN CHECK PASS")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("def_file")
writer.add_argument("table")
writer.add_argument("--note", required=True)
writer.set_defaults(run=write)
checker = commands.add_parser("check")
checker.add_argument("def_file")
checker.add_argument("table")
checker.set_defaults(run=check)
arguments = parser.parse_args()
arguments.run(arguments)
