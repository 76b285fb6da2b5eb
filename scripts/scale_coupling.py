#!/usr/bin/env python3
"""Write a copy of a SPEF with every coupling capacitance (a *CAP entry between two nodes) scaled by one factor
and each net's total capacitance changed to match. Ground capacitances, resistances and names stay as they
are. Exit 1 where a capacitance entry is not understood or the file holds no coupling capacitance."""

import argparse
import sys


def scale(source, target, factor):
    couplings = 0
    section = None
    net_line = None
    body = []
    added = 0.0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            fields = line.split()
            head = fields[0] if fields else ""
            if head == "*D_NET":
                net_line = fields
                body = []
                added = 0.0
                section = None
                continue
            if net_line is None:
                writer.write(line)
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = head
            elif head == "*END":
                total = float(net_line[2]) + added
                writer.write(f"*D_NET {net_line[1]} {total:.6g}\n")
                writer.writelines(body)
                writer.write(line)
                net_line = None
                continue
            elif section == "*CAP" and fields:
                if len(fields) == 4:
                    value = float(fields[3])
                    added += (factor - 1.0) * value
                    couplings += 1
                    line = f"{fields[0]} {fields[1]} {fields[2]} {factor * value:.6g}\n"
                elif len(fields) != 3:
                    sys.exit(f"{source}:{number}: capacitance not understood: {line.strip()!r}")
            body.append(line)
        if net_line is not None:
            sys.exit(f"{source}: net {net_line[1]} has no *END")
    if not couplings:
        sys.exit(f"{source}: no coupling capacitance")
    return couplings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    couplings = scale(arguments.source, arguments.target, arguments.factor)
    print(f"scale coupling: {couplings} coupling capacitances of {arguments.source} scaled by {arguments.factor:g} "
          f"into {arguments.target}")


if __name__ == "__main__":
    main()
