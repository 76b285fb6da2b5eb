#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top module turned into internal wires.

With --without-unused-spares the copy also leaves out every spare cell that no change has used: a spare
gate whose output drives nothing, a spare flop whose data input still sits on its island's tie net, and
a tie cell that then drives nothing. With the scan enable held low, such a flop feeds nothing but the next
link's scan input, which the proofs hold unused; that input is tied low in the copy.
"""

import argparse
import re
import sys
from pathlib import Path


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def without_unused_spares(body):
    instances = []
    loads = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances.append((match, master, name, pins))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append(name)
    unused = set()
    for _, master, name, pins in instances:
        if not re.match(r"^spare\d+_", name) or master.startswith("TIE"):
            continue
        if master.startswith("SDF"):
            if re.match(r"^spare\d+_tie_low$", pins.get("D", "")):
                unused.add(name)
        elif not any(pins.get(pin) and loads.get(pins[pin]) for pin in OUTPUT_PINS):
            unused.add(name)
    for _, master, name, pins in instances:
        if re.match(r"^spare\d+_", name) and master.startswith("TIE"):
            net = pins.get("L") or pins.get("H")
            if all(load in unused for load in loads.get(net, [])):
                unused.add(name)
    pieces = []
    last = 0
    for match, _, name, _ in instances:
        if name in unused:
            pieces.append(body[last:match.start()])
            last = match.end()
    pieces.append(body[last:])
    body = "".join(pieces)

    # the scan link that a removed flop drove is tied low, since the checker takes an undriven net as an error
    for _, master, name, pins in instances:
        if name in unused and master.startswith("SDF") and pins.get("QN"):
            net = re.escape(pins["QN"])
            body = re.sub(rf"\.(\w+)\({net}\)", lambda match: match.group(0) if match.group(1) in OUTPUT_PINS
                          else f".{match.group(1)}(1'b0)", body)
    return body, len(unused)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="a port to remove, whole buses only")
    parser.add_argument("--without-unused-spares", action="store_true")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"netlist_without_ports: no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    module_end = text.index("endmodule", header.end())
    body = text[header.end():module_end]

    for port in arguments.port:
        if port not in ports:
            sys.exit(f"netlist_without_ports: {arguments.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(body):
            body, count = declaration.subn("", body, count=1)
        else:
            body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"netlist_without_ports: no declaration of the port {port}")

    removed = 0
    if arguments.without_unused_spares:
        body, removed = without_unused_spares(body)

    start = text[:header.start()]
    new_header = f"module {arguments.top} ({', '.join(ports)});"
    Path(arguments.output).write_text(start + new_header + body + text[module_end:])
    print(f"netlist_without_ports: {arguments.top} without {', '.join(arguments.port)}, {len(ports)} ports left"
          + (f", {removed} unused spare cells left out" if arguments.without_unused_spares else ""))


if __name__ == "__main__":
    main()
