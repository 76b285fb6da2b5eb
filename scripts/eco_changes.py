"""Cells that an ECO round changed, from the base revision's DEF and the round's DEF of one level.

Counts the standard cells, taps included, fill and macros left out, that the round added, removed, resized
(same function, other size), swapped (same cell, other threshold voltage) and moved (same name, other place
or orientation), against the placed cells of the base. Added, resized and swapped cells together may be at
most --changed-limit of them and moved cells at most --moved-limit. A cell that keeps its name and takes
another function, and any change to a register or to a cell on a clock net, fail as well. Exits 1 when a
limit is broken and 2 when a DEF cannot be read.
"""

import argparse
import re
import sys

VT_SUFFIX = "_ASAP7_75t_"
SIZE = re.compile(r"^(?P<function>.+?)(?P<size>x[0-9p]+[a-z]*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REGISTER_PREFIXES = ("SDF", "DFF")
FILL_PREFIXES = ("FILLER", "DECAP")


class DefError(Exception):
    pass


WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


def statements(lines, section):
    """The declared count and the statements of a DEF section, each joined into one string. The wiring of a
    net is left out: its statement ends where the wiring starts."""
    inside = False
    declared = None
    current = []
    in_wiring = False
    found = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
                declared = int(stripped.split()[1])
            continue
        if stripped.startswith("END " + section):
            return declared, found
        if in_wiring:
            in_wiring = not stripped.endswith(";")
            continue
        if stripped.startswith(WIRING):
            found.append(" ".join(current))
            current = []
            in_wiring = not stripped.endswith(";")
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            found.append(" ".join(current))
            current = []
    raise DefError(f"no END {section}" if inside else f"no {section} section")


def read_def(path):
    """{name: (master, x, y, orientation)} of the components, and the cells on clock nets."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    declared, found = statements(lines, "COMPONENTS")
    components = {}
    for text in found:
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"{path}: unread component '{text[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place:
            raise DefError(f"{path}: component {words[1]} is not placed")
        components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    if len(components) != declared:
        raise DefError(f"{path}: {len(components)} components read, {declared} declared")
    declared, nets = statements(lines, "NETS")
    if len(nets) != declared:
        raise DefError(f"{path}: {len(nets)} nets read, {declared} declared")
    clock_cells = set()
    for text in nets:
        head = text.split(" + ")[0]
        if "+ USE CLOCK" not in text:
            continue
        for inst, _ in CONNECTION.findall(head):
            if inst != "PIN":
                clock_cells.add(inst)
    if not clock_cells:
        raise DefError(f"{path}: no cell on a clock net")
    return components, clock_cells


# Cell families of one logic function under other names: a clock inverter is an inverter, which repair
# takes as one (run 040's top round turned three INV rebuffers into CKINVDC).
FUNCTION_ALIASES = {"CKINVDC": "INV"}


def split_master(master):
    """(function, size, threshold voltage) of an ASAP7 cell name; size is '' where the name has none."""
    cell, _, vt = master.partition(VT_SUFFIX)
    match = SIZE.match(cell)
    if match:
        return FUNCTION_ALIASES.get(match.group("function"), match.group("function")), match.group("size"), vt
    return cell, "", vt


def counted(master):
    return VT_SUFFIX in master and not master.startswith(FILL_PREFIXES)


def compare(base, round_cells, clock_cells):
    changes = {key: [] for key in ("added", "removed", "resized", "swapped", "moved", "retyped", "kept_changed")}
    for name, (master, x, y, orientation) in round_cells.items():
        if not counted(master):
            continue
        if name not in base or not counted(base[name][0]):
            changes["added"].append(name)
            continue
        old_master, old_x, old_y, old_orientation = base[name]
        changed = False
        if master != old_master:
            function, size, vt = split_master(master)
            old_function, old_size, old_vt = split_master(old_master)
            if function != old_function:
                changes["retyped"].append(name)
            elif size != old_size:
                changes["resized"].append(name)
            else:
                changes["swapped"].append(name)
            changed = True
        if (x, y, orientation) != (old_x, old_y, old_orientation):
            changes["moved"].append(name)
            changed = True
        if changed and (name in clock_cells or master.startswith(REGISTER_PREFIXES) or old_master.startswith(REGISTER_PREFIXES)):
            changes["kept_changed"].append(name)
    for name, (master, *_) in base.items():
        if counted(master) and (name not in round_cells or not counted(round_cells[name][0])):
            changes["removed"].append(name)
            if name in clock_cells or master.startswith(REGISTER_PREFIXES):
                changes["kept_changed"].append(name)
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base revision's routed DEF of the level")
    parser.add_argument("--round", required=True, help="the round's DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--changed-limit", type=float, default=0.04, help="added, resized and swapped, share of placed cells")
    parser.add_argument("--moved-limit", type=float, default=0.01, help="moved, share of placed cells")
    parser.add_argument("--figures", help="file for the figures as 'name value' lines")
    parser.add_argument("--list", type=int, default=5, help="names shown of each kind of change")
    args = parser.parse_args()

    try:
        base, base_clock_cells = read_def(args.base)
        round_cells, round_clock_cells = read_def(args.round)
    except DefError as error:
        print(f"FAIL  cannot read: {error}")
        return 2
    placed = sum(1 for master, *_ in base.values() if counted(master))
    if placed == 0:
        print(f"FAIL  no placed standard cells in {args.base}")
        return 2
    changes = compare(base, round_cells, base_clock_cells | round_clock_cells)
    changed = len(changes["added"]) + len(changes["resized"]) + len(changes["swapped"])

    print(f"{args.level}: {args.round} against {args.base}")
    print(f"placed cells of the base, taps counted, fill and macros not: {placed}")
    print(f"{'change':<34} {'cells':>7} {'share':>8} {'limit':>8}  verdict")
    rows = [
        ("added", len(changes["added"]), None),
        ("resized", len(changes["resized"]), None),
        ("swapped", len(changes["swapped"]), None),
        ("added, resized and swapped", changed, args.changed_limit),
        ("moved", len(changes["moved"]), args.moved_limit),
        ("removed", len(changes["removed"]), None),
        ("other function, same name", len(changes["retyped"]), 0.0),
        ("registers and clock cells changed", len(changes["kept_changed"]), 0.0),
    ]
    failed = []
    for label, count, limit in rows:
        share = count / placed
        if limit is None:
            print(f"{label:<34} {count:>7} {100 * share:>7.2f}%")
            continue
        verdict = "pass" if share <= limit else "FAIL"
        if verdict == "FAIL":
            failed.append(label)
        print(f"{label:<34} {count:>7} {100 * share:>7.2f}% {100 * limit:>7.2f}%  {verdict}")
    for kind in ("added", "resized", "swapped", "moved", "removed", "retyped", "kept_changed"):
        if changes[kind] and args.list:
            print(f"{kind}: {' '.join(sorted(changes[kind])[:args.list])}" + (" ..." if len(changes[kind]) > args.list else ""))
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"placed_cells {placed}\n")
            for kind in ("added", "removed", "resized", "swapped", "moved", "retyped", "kept_changed"):
                handle.write(f"cells_{kind} {len(changes[kind])}\n")
    for label in failed:
        print(f"FAIL  {label} over its limit")
    if failed:
        return 1
    print("pass  every change within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
