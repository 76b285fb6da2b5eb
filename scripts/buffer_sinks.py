#!/usr/bin/env python3
"""Counts the repair buffers of a placed or routed DEF by what they drive in the end.

Each buffer whose name starts with a given prefix is followed forward through other buffers to the pins
that its chain ends on, and is counted once under the kind of the first of those: an SRAM or register
file, a hardened block, a register or another cell, or an output port.
"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", action="append", required=True, help="name prefix of the buffers counted")
    parser.add_argument("--macro", action="append", default=[], help="master name pattern of SRAMs")
    parser.add_argument("--block", action="append", default=[], help="master name of hardened blocks")
    parser.add_argument("--by-unit", action="store_true", help="count registers by the unit they stand in")
    parser.add_argument("--by-pin", action="store_true", help="count registers by the pin that the chain ends on")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        sys.exit(f"{args.def_file}: no COMPONENTS or NETS section")
    master = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            master[words[1]] = words[2]

    # the net that each buffer drives, and the loads of every net
    driven = {}
    loads = {}
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        loads[net] = []
        for instance, pin in pins:
            if instance == "PIN":
                loads[net].append(("PIN", pin))
            elif pin == "Y" and master.get(instance, "").startswith("BUF"):
                driven[instance] = net
            else:
                loads[net].append((instance, pin))

    def is_buffer(instance):
        return instance in driven

    def kind(instance, pin):
        if instance == "PIN":
            return "output port"
        cell = master.get(instance, "")
        if any(re.fullmatch(pattern, cell) for pattern in args.macro):
            return "SRAM or register file"
        if cell in args.block:
            return "hardened block"
        if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
            name = "register"
            if args.by_unit:
                unit = re.split(r"[/.]", instance)[0]
                name += " in " + (unit if unit.startswith("u_") else "the level itself")
            if args.by_pin:
                name += ", pin " + pin
            return name
        return "other cell"

    def end_kind(buffer, seen):
        pending = [buffer]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(driven[current], []):
                if instance != "PIN" and is_buffer(instance):
                    pending.append(instance)
                else:
                    return kind(instance, pin)
        return "nothing"

    counts = collections.Counter()
    total = 0
    for instance in master:
        if not instance.startswith(tuple(args.prefix)):
            continue
        total += 1
        counts[end_kind(instance, set()) if instance in driven else "not a buffer"] += 1
    print(f"{'ends on':34} {'buffers':>8}")
    for name, count in counts.most_common():
        print(f"{name:34} {count:8}")
    print(f"{'total':34} {total:8}")


if __name__ == "__main__":
    main()
