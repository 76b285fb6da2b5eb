#!/usr/bin/env python3
"""Coupling sensitivity of PRUTAH-SYNC's nets: which nets' delay grows most when every extracted coupling
capacitance is doubled, at the partition alone, the top alone on the partitions' timing views and the whole
block flat, setup at SS. flow/timing/coupling.mk runs the steps:

  spef        a table of each net of one SPEF: ground and coupling capacitance, driver and partition pins
  layout      a table of each routed net of one DEF: length and the length on each metal layer
  candidates  the nets that a level's sessions time: the nets with the most coupling capacitance
  report      joins the sessions of flow/timing/coupling_nets.tcl at factor 1 and at the setup factor with
              the tables, ranks the nets by delay growth, groups them by cause and prints the report

Growth is the driver's cell arc delay plus the wire delay to the worst sink (the sink with the longest wire
delay under the bound), at the setup factor less at factor 1, both at the slow corner. Every step exits 1
where an input is missing, a line does not parse or a table or section comes out empty."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
SESSION_KEYS = {"level", "corner", "coupling_factor", "check", "netlist", "parasitics", "view", "instances",
                "constraints", "clock", "candidates", "candidates_found", "candidates_missing", "missing_net",
                "path_nets_added", "drivers", "worst_paths", "wns_ps", "through_paths", "unannotated_loaded_drivers",
                "unannotated_driver", "drivers_added", "through_drivers", "endpoints", "complete"}
NET_FIELDS = ["net", "driver", "driver_kind", "cell", "fanout", "worst_sink", "arc_ps", "wire_ps", "driver_slew_ps",
              "sink_slew_ps", "clock", "partitions", "slack_ps"]
THROUGH_FIELDS = ["driver", "endpoint", "slack_ps", "endpoint_class"]
PATH_FIELDS = ["rank", "slack_ps", "startpoint", "endpoint", "endpoint_class"]
PATH_NET_FIELDS = ["rank", "role", "net", "driver"]
SPEF_FIELDS = ["net", "ground_ff", "coupling_ff", "driver", "ports", "partition_pins"]
LAYOUT_FIELDS = ["net", "length_um", "layers"]
# metal layers counted as low: the kit's M1 to M3, whose wires are narrow and resistive
LOW_LAYERS = {"M1", "M2", "M3"}
LONG_WIRE_UM = 40.0
WEAK_DRIVE = 1.0
CAUSES = [
    ("clock", "clock nets"),
    ("broadcast", "broadcast nets, reaching two partitions or more: the top's estimator and control to the partitions' pins"),
    ("partition_input", "a partition's input port nets, the broadcast nets' ends inside the partition"),
    ("long_low_wire", f"at least {LONG_WIRE_UM:g} um, most of it on {'/'.join(sorted(LOW_LAYERS))}"),
    ("weak_long_wire", f"weak driver (x{WEAK_DRIVE:g} or less) on at least {LONG_WIRE_UM:g} um, mostly M4 and above"),
    ("long_wire", f"stronger driver on at least {LONG_WIRE_UM:g} um, mostly M4 and above"),
    ("weak_driver", f"weak driver (x{WEAK_DRIVE:g} or less) on less than {LONG_WIRE_UM:g} um"),
    ("other", f"stronger driver on less than {LONG_WIRE_UM:g} um"),
]


class InputError(Exception):
    pass


def plain(name):
    """names without the escapes that the SPEF and DEF writers put before brackets, dots, slashes and dollars"""
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} missing")
    if path.stat().st_size == 0:
        raise InputError(f"{path} is empty")
    return path


def read_table(path, header):
    """rows of a tab-separated table with the given header, each field checked for count"""
    path = existing(path)
    with path.open() as channel:
        rows = list(csv.reader(channel, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != header:
        raise InputError(f"{path}: header not understood: {rows[0] if rows else 'none'}")
    table = []
    for number_, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise InputError(f"{path}:{number_}: {len(row)} fields, not {len(header)}")
        table.append((number_, dict(zip(header, row))))
    if not table:
        raise InputError(f"{path}: no rows")
    return table


def write_table(path, header, rows):
    with open(path, "w") as channel:
        channel.write("\t".join(header) + "\n")
        for row in rows:
            channel.write("\t".join(str(row[key]) for key in header) + "\n")


# --- spef: one SPEF's nets ---------------------------------------------------------------------------------

def spef_table(path, instances):
    """Ground and coupling capacitance of each net in fF, its driver (the output pin or input port of its
    connections) and the pins of partition instances on it, with names as the timer gives them."""
    path = existing(path)
    names = {}
    nets = []
    unit = None
    net = None
    section = None
    with path.open() as channel:
        for number_, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            where = f"{path}:{number_}"
            if head == "*C_UNIT":
                unit = number(fields[1], where) * C_UNITS[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if unit is None:
                    raise InputError(f"{where}: net before *C_UNIT")
                if len(fields) != 3:
                    raise InputError(f"{where}: net line not understood: {line.strip()!r}")
                net = {"key": fields[1], "ground": 0.0, "coupling": 0.0, "drivers": [], "ports": [], "pins": []}
                nets.append(net)
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise InputError(f"{where}: {head} outside a net")
                section = head
            elif head == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                net = None
                section = None
            elif section == "*CONN":
                if head not in ("*I", "*P") or len(fields) < 3:
                    raise InputError(f"{where}: connection not understood: {line.strip()!r}")
                node, direction = fields[1], fields[2]
                owner, _, pin = node.rpartition(":")
                if head == "*P":
                    port = plain(names.get(node, node))
                    net["ports"].append(port)
                    if direction == "I":
                        net["drivers"].append(port)
                else:
                    instance = plain(names.get(owner, owner))
                    full = f"{instance}/{plain(pin)}"
                    if direction == "O":
                        net["drivers"].append(full)
                    if instance in instances:
                        net["pins"].append(full)
            elif section == "*CAP":
                try:
                    if len(fields) == 3:
                        net["ground"] += float(fields[2]) * unit
                    elif len(fields) == 4:
                        net["coupling"] += float(fields[3]) * unit
                    else:
                        raise ValueError
                except ValueError:
                    raise InputError(f"{where}: capacitance not understood: {line.strip()!r}") from None
            elif section == "names" and head.startswith("*") and head[1:].isdigit():
                if len(fields) != 2:
                    raise InputError(f"{where}: name map line not understood: {line.strip()!r}")
                names[head] = fields[1]
    if net is not None:
        raise InputError(f"{path}: net {net['key']} has no *END")
    if not nets:
        raise InputError(f"{path}: no nets")
    if not any(net["coupling"] > 0 for net in nets):
        raise InputError(f"{path}: no coupling capacitance")
    rows = []
    for net in nets:
        rows.append({"net": plain(names.get(net["key"], net["key"])), "ground_ff": f"{net['ground']:.5f}",
                     "coupling_ff": f"{net['coupling']:.5f}", "driver": ",".join(net["drivers"]) or "-",
                     "ports": ",".join(net["ports"]) or "-", "partition_pins": ",".join(net["pins"]) or "-"})
    return rows


def command_spef(arguments):
    rows = spef_table(arguments.spef, set(arguments.instances))
    write_table(arguments.out, SPEF_FIELDS, rows)
    print(f"coupling nets: {len(rows)} nets of {arguments.spef} in {arguments.out}")


def read_spef_table(path):
    table = {}
    for number_, row in read_table(path, SPEF_FIELDS):
        where = f"{path}:{number_}"
        row["ground"] = number(row["ground_ff"], where)
        row["coupling"] = number(row["coupling_ff"], where)
        row["pins"] = [] if row["partition_pins"] == "-" else row["partition_pins"].split(",")
        row["port_list"] = [] if row["ports"] == "-" else row["ports"].split(",")
        if row["net"] in table:
            raise InputError(f"{where}: net {row['net']} twice")
        table[row["net"]] = row
    return table


# --- layout: one DEF's routed nets -------------------------------------------------------------------------

def layout_table(path):
    """Routed length of each net of the DEF's NETS section in um, in all and on each metal layer. Vias and
    patches (RECT) add no length; a wire is the run of points after ROUTED, FIXED, COVER or NEW."""
    path = existing(path)
    scale = None
    nets = {}
    inside = False
    net = None
    layer = None
    previous = None
    tokens = []
    with path.open() as channel:
        for number_, line in enumerate(channel, 1):
            where = f"{path}:{number_}"
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = number(line.split()[3], where)
                elif line.startswith("NETS "):
                    if scale is None:
                        raise InputError(f"{where}: NETS before UNITS")
                    inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            tokens = line.split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if net is None:
                    if token != "-" or index + 1 >= len(tokens):
                        raise InputError(f"{where}: net statement not understood: {line.strip()!r}")
                    net = {"name": plain(tokens[index + 1]), "layers": {}}
                    if net["name"] in nets:
                        raise InputError(f"{where}: net {net['name']} twice")
                    layer = None
                    previous = None
                    index += 2
                    continue
                if token == ";":
                    nets[net["name"]] = net["layers"]
                    net = None
                    layer = None
                    previous = None
                elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    if index + 1 >= len(tokens):
                        raise InputError(f"{where}: {token} without a layer")
                    layer = tokens[index + 1]
                    previous = None
                    index += 2
                    continue
                elif token == "RECT":
                    # a patch: ( dx1 dy1 dx2 dy2 ) after the point it is drawn at
                    if tokens[index + 1: index + 2] != ["("] or ")" not in tokens[index + 2: index + 7]:
                        raise InputError(f"{where}: patch not understood: {line.strip()!r}")
                    index = tokens.index(")", index + 2) + 1
                    continue
                elif token == "VIRTUAL":
                    previous = None
                elif token == "(" and layer is not None:
                    try:
                        closing = tokens.index(")", index)
                    except ValueError:
                        raise InputError(f"{where}: point without ')': {line.strip()!r}") from None
                    values = tokens[index + 1: closing]
                    if len(values) not in (2, 3):
                        raise InputError(f"{where}: point not understood: {line.strip()!r}")
                    x = previous[0] if values[0] == "*" and previous else number(values[0], where)
                    y = previous[1] if values[1] == "*" and previous else number(values[1], where)
                    if previous is not None:
                        length = (abs(x - previous[0]) + abs(y - previous[1])) / scale
                        net["layers"][layer] = net["layers"].get(layer, 0.0) + length
                    previous = (x, y)
                    index = closing + 1
                    continue
                index += 1
    if inside or net is not None:
        raise InputError(f"{path}: NETS section not closed")
    if not nets:
        raise InputError(f"{path}: no routed nets")
    rows = []
    for name, layers in nets.items():
        ordered = sorted(layers.items(), key=lambda item: layer_order(item[0]))
        rows.append({"net": name, "length_um": f"{sum(layers.values()):.3f}",
                     "layers": ",".join(f"{key}:{value:.3f}" for key, value in ordered if value > 0) or "-"})
    if not any(float(row["length_um"]) > 0 for row in rows):
        raise InputError(f"{path}: no net has a routed wire")
    return rows


def layer_order(layer):
    match = re.match(r"[A-Za-z]+(\d+)$", layer)
    return (int(match.group(1)) if match else 99, layer)


def command_layout(arguments):
    rows = layout_table(arguments.def_file)
    write_table(arguments.out, LAYOUT_FIELDS, rows)
    routed = sum(1 for row in rows if float(row["length_um"]) > 0)
    print(f"coupling nets: {len(rows)} nets of {arguments.def_file}, {routed} with wires, in {arguments.out}")


def read_layout_table(path):
    table = {}
    for number_, row in read_table(path, LAYOUT_FIELDS):
        where = f"{path}:{number_}"
        layers = {}
        if row["layers"] != "-":
            for item in row["layers"].split(","):
                layer, _, value = item.partition(":")
                layers[layer] = number(value, where)
        table[row["net"]] = {"length": number(row["length_um"], where), "layers": layers}
    return table


# --- candidates --------------------------------------------------------------------------------------------

def command_candidates(arguments):
    """The nets with the most coupling capacitance, as the timer names them at the level: a partition's
    below each instance in the flat block, where a port net of the partition stands for the top's net on
    its pin."""
    names = []
    if arguments.level in ("sync_chain", "flat"):
        partition = read_spef_table(arguments.partition_table)
        ranked = sorted(partition.values(), key=lambda row: (-row["coupling"], row["net"]))[:arguments.count]
        if arguments.level == "sync_chain":
            names += [row["net"] for row in ranked]
        else:
            # a net that an input port drives is the top's net on that pin, below
            names += [f"{instance}/{row['net']}" for instance in arguments.instances for row in ranked
                      if not set(row["driver"].split(",")) & set(row["port_list"])]
    if arguments.level in ("prutah_sync", "flat"):
        top = read_spef_table(arguments.top_table)
        ranked = sorted(top.values(), key=lambda row: (-row["coupling"], row["net"]))[:arguments.count]
        names += [row["net"] for row in ranked]
        if arguments.level == "flat":
            # the top's nets on the partitions' pins whose port nets inside have the most coupling
            by_pin = {pin: row["net"] for row in top.values() for pin in row["pins"]}
            for row in sorted(partition.values(), key=lambda row: (-row["coupling"], row["net"]))[:arguments.count]:
                for port in row["port_list"]:
                    for instance in arguments.instances:
                        if f"{instance}/{port}" in by_pin:
                            names.append(by_pin[f"{instance}/{port}"])
    seen = set()
    unique = [name for name in names if not (name in seen or seen.add(name))]
    if not unique:
        raise InputError(f"no candidate nets for {arguments.level}")
    Path(arguments.out).write_text("".join(f"{name}\n" for name in unique))
    print(f"coupling nets: {len(unique)} candidate nets of {arguments.level} in {arguments.out}")


# --- report ------------------------------------------------------------------------------------------------

def read_summary(path):
    figures = {}
    for number_, line in enumerate(existing(path).read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in SESSION_KEYS or not value:
            raise InputError(f"{path}:{number_} not understood: {line!r}")
        figures.setdefault(key, []).append(value)
    if figures.get("complete") != ["yes"]:
        raise InputError(f"{path} stops before the end")
    return figures


def read_session(folder, level, factor, limit, kind="figures"):
    """one session's summary and tables: its nets' figures, or with kind through the paths through its drivers"""
    folder = Path(folder)
    log = Path(f"{folder}.log")
    figures = read_summary(folder / "summary.txt")
    found = [figures.get(key, ["none"])[0] for key in ("level", "corner")]
    if found != [level, "SS"]:
        raise InputError(f"{folder}/summary.txt is of {' '.join(found)}, not {level} SS")
    session_factor = number(figures["coupling_factor"][0], f"{folder}/summary.txt coupling_factor")
    if session_factor != factor:
        raise InputError(f"{folder}/summary.txt has coupling factor {session_factor:g}, not {factor:g}")
    errors = [line for line in existing(log).read_text().splitlines() if line.startswith("Error")]
    if errors:
        raise InputError(f"{log}: {len(errors)} errors, {errors[:2]}")
    unannotated = int(number(figures["unannotated_loaded_drivers"][0], "unannotated_loaded_drivers"))
    if unannotated > limit:
        raise InputError(f"{folder}: {unannotated} drivers of loaded nets without parasitics, "
                         f"{figures.get('unannotated_driver', [])[:3]}, more than {limit}")
    session = {"folder": folder, "figures": figures, "wns": number(figures["wns_ps"][0], "wns_ps"), "factor": factor}
    if kind == "through":
        through = {}
        for number_, row in read_table(folder / "through.tsv", THROUGH_FIELDS):
            where = f"{folder}/through.tsv:{number_}"
            row["slack_ps"] = None if row["slack_ps"] == "none" else number(row["slack_ps"], where)
            through[row["driver"]] = row
        if len(through) != int(number(figures["through_drivers"][0], "through_drivers")):
            raise InputError(f"{folder}/through.tsv holds {len(through)} drivers, the summary {figures['through_drivers'][0]}")
        session["through"] = through
        return session
    nets = {}
    for number_, row in read_table(folder / "nets.tsv", NET_FIELDS):
        where = f"{folder}/nets.tsv:{number_}"
        row["fanout"] = int(number(row["fanout"], where))
        row["partitions"] = int(number(row["partitions"], where))
        for key in ("arc_ps", "wire_ps", "driver_slew_ps", "sink_slew_ps"):
            row[key] = number(row[key], where)
        row["slack_ps"] = None if row["slack_ps"] == "none" else number(row["slack_ps"], where)
        if row["clock"] not in ("0", "1"):
            raise InputError(f"{where}: clock {row['clock']!r} is not 0 or 1")
        if row["driver"] in nets:
            raise InputError(f"{where}: driver {row['driver']} twice")
        nets[row["driver"]] = row
    if len(nets) != int(number(figures["drivers"][0], "drivers")):
        raise InputError(f"{folder}/nets.tsv holds {len(nets)} drivers, the summary {figures['drivers'][0]}")
    paths = [row for _, row in read_table(folder / "paths.tsv", PATH_FIELDS)]
    for number_, row in enumerate(paths, 2):
        row["slack_ps"] = number(row["slack_ps"], f"{folder}/paths.tsv:{number_}")
    if len(paths) != int(number(figures["worst_paths"][0], "worst_paths")):
        raise InputError(f"{folder}/paths.tsv holds {len(paths)} paths, the summary {figures['worst_paths'][0]}")
    path_nets = [row for _, row in read_table(folder / "path_nets.tsv", PATH_NET_FIELDS)]
    session.update({"nets": nets, "paths": paths, "path_nets": path_nets, "endpoint_slacks": {}})
    if "endpoints" in figures:
        for number_, row in read_table(folder / "endpoints.tsv", ["endpoint", "slack_ps"]):
            session["endpoint_slacks"][row["endpoint"]] = None if row["slack_ps"] == "none" else \
                number(row["slack_ps"], f"{folder}/endpoints.tsv:{number_}")
        if len(session["endpoint_slacks"]) != int(number(figures["endpoints"][0], "endpoints")):
            raise InputError(f"{folder}/endpoints.tsv holds {len(session['endpoint_slacks'])} endpoints, "
                             f"the summary {figures['endpoints'][0]}")
    return session


def growth_ranking(nominal, bound):
    """drivers timed at both factors by the growth of cell arc plus wire delay, largest first"""
    ranked = []
    for driver, second in bound["nets"].items():
        first = nominal["nets"].get(driver)
        if first is not None:
            growth = (second["arc_ps"] + second["wire_ps"]) - (first["arc_ps"] + first["wire_ps"])
            ranked.append((driver, growth))
    ranked.sort(key=lambda item: (-item[1], item[0]))
    return ranked


def command_through(arguments):
    nominal = read_session(arguments.nominal, arguments.level, 1.0, arguments.unannotated_limit)
    bound = read_session(arguments.bound, arguments.level, arguments.setup_factor, arguments.unannotated_limit)
    ranked = growth_ranking(nominal, bound)
    if not ranked:
        raise InputError(f"{arguments.level}: no driver timed at both factors")
    Path(arguments.out).write_text("".join(f"{driver}\n" for driver, _ in ranked[:arguments.count]))
    print(f"coupling nets: the {min(arguments.count, len(ranked))} drivers of {arguments.level} that grow most, "
          f"{ranked[0][1]:+.2f} ps to {ranked[min(arguments.count, len(ranked)) - 1][1]:+.2f} ps, in {arguments.out}")


class Tables:
    """SPEF and DEF figures of the timer's nets at a level: a partition's nets below its instance in the flat
    block, and a top net on partition pins joined with the partition's port nets on them"""

    def __init__(self, level, instances, partition_spef, top_spef, partition_layout, top_layout):
        self.level = level
        self.instances = instances
        self.spef = {"partition": partition_spef, "top": top_spef}
        self.layout = {"partition": partition_layout, "top": top_layout}

    def pieces(self, name):
        """the (side, net name) pieces of the timer's net: in the flat block the top's net with the partitions'
        port nets on its pins, where the net reaches a partition pin"""
        if self.level == "sync_chain":
            return [("partition", name)]
        if self.level == "prutah_sync":
            return [("top", name)]
        top_name = name
        for instance in self.instances:
            if name.startswith(instance + "/"):
                inner = name[len(instance) + 1:]
                entry = self.spef["partition"].get(inner)
                ports = entry["port_list"] if entry else []
                tops = {self.top_pins().get(f"{instance}/{port}") for port in ports} - {None}
                if len(tops) != 1:
                    return [("partition", inner)]
                top_name = tops.pop()
                break
        pieces = [("top", top_name)]
        row = self.spef["top"].get(top_name)
        for pin in (row["pins"] if row else []):
            port = pin.split("/", 1)[1]
            if port in self.port_nets():
                pieces.append(("partition", self.port_nets()[port]))
        return pieces

    def top_pins(self):
        if not hasattr(self, "_top_pins"):
            self._top_pins = {pin: net for net, entry in self.spef["top"].items() for pin in entry["pins"]}
        return self._top_pins

    def port_nets(self):
        if not hasattr(self, "_port_nets"):
            self._port_nets = {port: net for net, entry in self.spef["partition"].items() for port in entry["port_list"]}
        return self._port_nets

    def figures(self, name):
        ground = coupling = length = 0.0
        layers = {}
        found = True
        for side, net in self.pieces(name):
            spef = self.spef[side].get(net)
            layout = self.layout[side].get(net)
            if spef is None or layout is None:
                found = False
                continue
            ground += spef["ground"]
            coupling += spef["coupling"]
            length += layout["length"]
            for layer, value in layout["layers"].items():
                layers[layer] = layers.get(layer, 0.0) + value
        return {"found": found, "ground": ground, "coupling": coupling, "length": length, "layers": layers,
                "pieces": len(self.pieces(name))}


def drive_strength(cell):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?_", cell)
    if not match:
        return None
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(3) if match.group(3) else ""))


def cause(entry):
    """the first cause of CAUSES that the net has"""
    if entry["clock"]:
        return "clock"
    if entry["partitions"] >= 2:
        return "broadcast"
    if entry["driver_kind"] == "port":
        return "partition_input"
    strength = drive_strength(entry["cell"])
    weak = strength is not None and strength <= WEAK_DRIVE
    if entry["length"] >= LONG_WIRE_UM:
        low = sum(value for layer, value in entry["layers"].items() if layer in LOW_LAYERS)
        if low >= 0.5 * entry["length"]:
            return "long_low_wire"
        return "weak_long_wire" if weak else "long_wire"
    return "weak_driver" if weak else "other"


def layer_text(layers, length):
    if length <= 0:
        return "-"
    ordered = sorted(layers.items(), key=lambda item: layer_order(item[0]))
    return " ".join(f"{layer}:{round(100 * value / length)}%" for layer, value in ordered if value >= 0.005 * length)


def join_level(level, nominal, bound, through, tables):
    """each driver timed at both factors, with its growth, layout figures and the worst path through it"""
    joined = []
    for driver, growth in growth_ranking(nominal, bound):
        first = nominal["nets"][driver]
        second = bound["nets"][driver]
        path = through["through"].get(driver, {"endpoint": "none", "slack_ps": None, "endpoint_class": "none"})
        entry = {"net": second["net"], "driver": driver, "driver_kind": second["driver_kind"], "cell": second["cell"],
                 "fanout": second["fanout"], "sink": second["worst_sink"], "sink1": first["worst_sink"],
                 "arc1": first["arc_ps"], "arc2": second["arc_ps"], "wire1": first["wire_ps"], "wire2": second["wire_ps"],
                 "slew1": first["sink_slew_ps"], "slew2": second["sink_slew_ps"],
                 "driver_slew1": first["driver_slew_ps"], "driver_slew2": second["driver_slew_ps"],
                 "clock": second["clock"] == "1", "partitions": second["partitions"],
                 "slack1": first["slack_ps"], "slack2": second["slack_ps"], "endpoint": path["endpoint"],
                 "endpoint_slack": path["slack_ps"], "endpoint_class": path["endpoint_class"], "growth": growth}
        entry.update(tables.figures(second["net"]))
        total = entry["ground"] + entry["coupling"]
        entry["share"] = entry["coupling"] / total if total > 0 else 0.0
        entry["cause"] = cause(entry)
        joined.append(entry)
    return joined


def fmt(value, digits=2, sign=False):
    if value is None:
        return "none"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def level_section(title, level, nominal, bound, joined, count):
    lines = [f"{title}", ""]
    figures = bound["figures"]
    for key in ("netlist", "view", "parasitics", "constraints"):
        for value in figures.get(key, []):
            lines.append(f"  {key:<12} {value}")
    lines.append(f"  {'worst':<12} {nominal['wns']:+.2f} ps at factor 1, {bound['wns']:+.2f} ps under the bound")
    lines.append(f"  {'timed':<12} {len(joined)} drivers at both factors: those of {figures['candidates_found'][0]} of "
                 f"{figures['candidates'][0]} candidate nets, of the worst paths at factor 1 and of the "
                 f"{figures['worst_paths'][0]} worst bound paths")
    lines += ["", f"  The {count} nets whose delay grows most, in ps. growth is the cell arc into the driver pin plus the wire",
              f"  delay to the worst sink at factor {bound['factor']:g} less at factor 1; arc, wire and the slew at the worst "
              "sink are given", f"  at factor 1 > factor {bound['factor']:g}. fo is the fanout, len the routed length in um, share the "
              "coupling part of the", "  SPEF's net capacitance, slack that of the worst path through the driver under the "
              "bound, whose endpoint", "  and class follow.", ""]
    lines.append(f"  {'#':>2} {'growth':>6} {'arc1>2':>13} {'wire1>2':>13} {'slew1>2':>13} {'fo':>3} {'len_um':>7} "
                 f"{'share':>5} {'slack':>7}  {'cause':<15} cell, layers")
    for rank, entry in enumerate(joined[:count], 1):
        lines.append(f"  {rank:>2} {entry['growth']:>6.2f} {entry['arc1']:>6.2f}>{entry['arc2']:<6.2f} "
                     f"{entry['wire1']:>6.2f}>{entry['wire2']:<6.2f} {entry['slew1']:>6.1f}>{entry['slew2']:<6.1f} "
                     f"{entry['fanout']:>3} {entry['length']:>7.1f} {entry['share']:>5.0%} {fmt(entry['endpoint_slack'], 2, True):>7}  "
                     f"{entry['cause']:<15} {entry['cell']}, {layer_text(entry['layers'], entry['length'])}")
        lines.append(f"  {'':>2} net {entry['net']}, driver {entry['driver']}")
        sink = entry["sink"] + ("" if entry["sink"] == entry["sink1"] else f" (at factor 1 {entry['sink1']})")
        lines.append(f"  {'':>2} worst sink {sink}")
        lines.append(f"  {'':>2} endpoint {entry['endpoint']} ({entry['endpoint_class']})")
    return lines


def path_section(level, nominal, bound, joined, ranks=10, count=10):
    """the worst bound paths with their slack at factor 1, the nets on them by growth and the growth along the
    worst path by role"""
    by_driver = {entry["driver"]: entry for entry in joined}
    lines = [f"  The {min(ranks, len(bound['paths']))} worst paths under the bound, with the slack of their endpoint at "
             "factor 1 (ps)", ""]
    lines.append(f"  {'bound':>8} {'factor1':>8} {'taken':>7}  {'class':<17} endpoint, startpoint")
    for path in bound["paths"][:ranks]:
        first = nominal["endpoint_slacks"].get(path["endpoint"])
        taken = "-" if first is None else f"{first - path['slack_ps']:+.2f}"
        lines.append(f"  {path['slack_ps']:>+8.2f} {fmt(first, 2, True):>8} {taken:>7}  {path['endpoint_class']:<17} "
                     f"{path['endpoint']}, {path['startpoint']}")
    lines += ["", f"  Nets of these paths, by growth (ps)", ""]
    worst = bound["paths"][0]
    sums = {}
    for row in bound["path_nets"]:
        if row["rank"] == "1" and row["driver"] in by_driver:
            sums[row["role"]] = sums.get(row["role"], 0.0) + by_driver[row["driver"]]["growth"]
    lines += textwrap.wrap(
        f"worst: {worst['endpoint']} ({worst['endpoint_class']}) from {worst['startpoint']}, {worst['slack_ps']:+.2f} ps "
        f"under the bound; along it the data nets grow {sums.get('data', 0.0):.2f} ps, the launch clock's "
        f"{sums.get('launch_clock', 0.0):.2f} ps and the capture clock's {sums.get('capture_clock', 0.0):.2f} ps",
        110, initial_indent="  ", subsequent_indent="    ") + [""]
    entries = {}
    for row in bound["path_nets"]:
        if int(row["rank"]) > ranks or row["driver"] not in by_driver:
            continue
        entry = entries.setdefault(row["driver"], {"roles": set(), "ranks": set(), "entry": by_driver[row["driver"]]})
        entry["roles"].add(row["role"])
        entry["ranks"].add(int(row["rank"]))
    if not entries:
        raise InputError(f"{level}: no net of the worst bound paths timed at both factors")
    lines.append(f"  {'growth':>6} {'arc1>2':>13} {'wire1>2':>11} {'fo':>3} {'len_um':>7} {'share':>5} {'paths':>5} "
                 f"{'role':<14} {'cause':<15} net, cell")
    for driver, item in sorted(entries.items(), key=lambda pair: (-pair[1]["entry"]["growth"], pair[0]))[:count]:
        entry = item["entry"]
        lines.append(f"  {entry['growth']:>6.2f} {entry['arc1']:>6.2f}>{entry['arc2']:<6.2f} {entry['wire1']:>5.2f}>"
                     f"{entry['wire2']:<5.2f} {entry['fanout']:>3} {entry['length']:>7.1f} {entry['share']:>5.0%} "
                     f"{len(item['ranks']):>5} {'+'.join(sorted(item['roles'])):<14} {entry['cause']:<15} "
                     f"{entry['net']}, {re.sub(r'_ASAP7_75t_[A-Z]+$', '', entry['cell'])}")
    return lines


def cause_section(levels_joined, count):
    lines = [f"The top {count} nets of each level by cause", ""]
    lines += wrap("Each net takes the first cause that it has, in the order of the table. A clock net's driver carries a "
                  "clock; a broadcast net reaches two partitions or more; a partition input is driven by the partition's "
                  "input port. The rest go by routed length, layers and the drive strength in the driver's cell name. The "
                  "line under the table gives how much of the nets' growth is in the driver's cell arc, which the doubled "
                  "coupling load slows, and how much in the wire itself.", 110) + [""]
    header = f"  {'cause':<16}" + "".join(f" {level:>11}" for level in levels_joined) + "  what"
    lines.append(header)
    for key, text in CAUSES:
        counts = [sum(1 for entry in joined[:count] if entry["cause"] == key) for joined in levels_joined.values()]
        lines.append(f"  {key:<16}" + "".join(f" {value:>11}" for value in counts) + f"  {text}")
    lines.append("")
    for level, joined in levels_joined.items():
        top = joined[:count]
        long = [entry for entry in top if entry["length"] >= LONG_WIRE_UM]
        low = [entry for entry in top if entry["length"] > 0 and
               sum(value for layer, value in entry["layers"].items() if layer in LOW_LAYERS) >= 0.5 * entry["length"]]
        weak = [entry for entry in top if (drive_strength(entry["cell"]) or 99) <= WEAK_DRIVE]
        arc_share = sum(entry["arc2"] - entry["arc1"] for entry in top) / max(1e-9, sum(entry["growth"] for entry in top))
        lengths = sorted(entry["length"] for entry in top)
        lines += textwrap.wrap(
            f"{level}: {len(long)} of {len(top)} at least {LONG_WIRE_UM:g} um long, {len(low)} mostly on "
            f"{'/'.join(sorted(LOW_LAYERS))}, {len(weak)} driven at x{WEAK_DRIVE:g} or less, median length "
            f"{lengths[len(lengths) // 2]:.1f} um; the driver's cell arc takes {arc_share:.0%} of their growth, the wire "
            f"{1 - arc_share:.0%}", 110, initial_indent="  ", subsequent_indent="      ")
    lines.append("")
    for level, joined in levels_joined.items():
        for key, _ in CAUSES:
            members = [entry for entry in joined[:count] if entry["cause"] == key]
            if not members:
                continue
            places = {}
            classes = {}
            for entry in members:
                place = f"{unit_of(entry['driver'], level)} {re.sub(r'_ASAP7_75t_[A-Z]+$', '', entry['cell'])}"
                places[place] = places.get(place, 0) + 1
                classes[entry["endpoint_class"]] = classes.get(entry["endpoint_class"], 0) + 1
            text = (f"{level} {key} ({len(members)}): drivers " + ", ".join(
                f"{place} {value}" for place, value in sorted(places.items(), key=lambda item: (-item[1], item[0])))
                + "; endpoints " + ", ".join(f"{name} {value}" for name, value in
                                              sorted(classes.items(), key=lambda item: (-item[1], item[0])))
                + "; nets " + ", ".join(stem_counts(members)))
            lines += textwrap.wrap(text, 110, initial_indent="  ", subsequent_indent="      ")
    return lines


def unit_of(driver, level):
    """where a driver stands: the partition or the top, and the unit of its instance name where it has one"""
    name = driver
    side = "partition" if level == "sync_chain" else "top"
    match = re.match(r"u_chain\d+/(.*)$", driver)
    if match and level != "sync_chain":
        side = "partition" if level == "flat" else "view"
        name = match.group(1)
    unit = re.match(r"(u_[A-Za-z0-9_]+?)[./]", name)
    return f"{side}:{unit.group(1)}" if unit and side != "view" else side


def stem_counts(members):
    """the nets' names with bus bits and numbers folded, with counts"""
    stems = {}
    for entry in members:
        stem = re.sub(r"\[\d+\]", "[*]", entry["net"])
        stem = re.sub(r"\d+", "#", stem) if stem == entry["net"] else stem
        stems[stem] = stems.get(stem, 0) + 1
    return [f"{stem} {value}" if value > 1 else stem for stem, value in
            sorted(stems.items(), key=lambda item: (-item[1], item[0]))]


def path_net_set(session):
    return {row["net"] for row in session["path_nets"]}


def compare_section(levels, own, other, own_name, other_name, count):
    """whether the worst bound paths of two revisions run through the same nets"""
    lines = [f"Worst paths under the bound, {own_name} against {other_name}", ""]
    lines += wrap(f"Nets are taken by name, on the data path or either clock path of the worst paths under the bound, one "
                  f"an endpoint. shared counts the nets on both revisions' paths, of the nets on either.", 110) + [""]

    def nets(session, ranks, roles):
        return {row["net"] for row in session["path_nets"] if int(row["rank"]) <= ranks and
                (row["role"] == "data") == (roles == "data")}

    for level in levels:
        mine, theirs = own[level], other[level]
        first_mine, first_theirs = mine["bound"]["paths"][0], theirs["bound"]["paths"][0]
        lines.append(f"  {level}")
        lines.append(f"    worst, {own_name}: {first_mine['slack_ps']:+.2f} ps at {first_mine['endpoint']} "
                     f"({first_mine['endpoint_class']})")
        lines.append(f"    worst, {other_name}: {first_theirs['slack_ps']:+.2f} ps at {first_theirs['endpoint']} "
                     f"({first_theirs['endpoint_class']})")
        for ranks in (1, 10, len(mine["bound"]["paths"])):
            for roles in ("data", "clock"):
                here, there = nets(mine["bound"], ranks, roles), nets(theirs["bound"], ranks, roles)
                union = here | there
                lines.append(f"    {roles:<5} nets of the {ranks:>2} worst: {len(here):>4} here, {len(there):>4} in "
                             f"{other_name}, {len(here & there):>4} shared of {len(union):>4}"
                             + (f" ({len(here & there) / len(union):.0%})" if union else ""))
        data_theirs = nets(theirs["bound"], 1, "data")
        on_mine = data_theirs & nets(mine["bound"], len(mine["bound"]["paths"]), "data")
        lines.append(f"    {other_name}'s worst path: {len(on_mine)} of its {len(data_theirs)} data nets are on the "
                     f"{len(mine['bound']['paths'])} worst bound paths here")
        top_mine = {entry["net"] for entry in mine["joined"][:count]}
        top_theirs = {entry["net"] for entry in theirs["joined"][:count]}
        lines.append(f"    top {count} nets by growth: {len(top_mine & top_theirs)} shared")
        endpoints_mine = {path["endpoint"] for path in mine["bound"]["paths"][:10]}
        endpoints_theirs = {path["endpoint"] for path in theirs["bound"]["paths"][:10]}
        lines.append(f"    endpoints of the 10 worst: {len(endpoints_mine & endpoints_theirs)} shared")
    return lines


def load_revision(arguments, folder, name):
    """the sessions and joined nets of each level of one revision's folder"""
    folder = Path(folder)
    tables_source = {
        "partition_spef": read_spef_table(folder / "tables" / "sync_chain_spef.tsv"),
        "top_spef": read_spef_table(folder / "tables" / "prutah_sync_spef.tsv"),
        "partition_layout": read_layout_table(folder / "tables" / "sync_chain_layout.tsv"),
        "top_layout": read_layout_table(folder / "tables" / "prutah_sync_layout.tsv"),
    }
    result = {}
    for level in arguments.levels:
        nominal = read_session(folder / f"{level}_SS_nominal", level, 1.0, arguments.unannotated_limit)
        bound = read_session(folder / f"{level}_SS_bound", level, arguments.setup_factor, arguments.unannotated_limit)
        through = read_session(folder / f"{level}_SS_through", level, arguments.setup_factor, arguments.unannotated_limit,
                               "through")
        tables = Tables(level, arguments.instances, tables_source["partition_spef"], tables_source["top_spef"],
                        tables_source["partition_layout"], tables_source["top_layout"])
        joined = join_level(level, nominal, bound, through, tables)
        if not joined:
            raise InputError(f"{name} {level}: no driver timed at both factors")
        result[level] = {"nominal": nominal, "bound": bound, "through": through, "joined": joined}
    return result


def command_report(arguments):
    failures = []
    checks = []
    try:
        own = load_revision(arguments, arguments.folder, arguments.name)
    except (InputError, KeyError, IndexError, OSError) as error:
        print(f"FAIL  {arguments.name}: {error}")
        print(f"\ncoupling nets: 1 failure")
        sys.exit(1)
    lines = [f"Coupling sensitivity of PRUTAH-SYNC, {arguments.name} revision: the nets whose delay grows most from "
             f"coupling factor 1 to {arguments.setup_factor:g}, setup at SS", ""]
    intro = ("Each level is timed at the bound on crosstalk.mk's scaled SPEFs and at factor 1 on the final SPEFs, "
             "both on the same drivers: those of the nets with the most extracted coupling capacitance and of the worst "
             "paths under the bound. A net's delay is its driver's worst cell arc into the driver pin plus the wire "
             "delay to its worst sink, the sink with the longest wire delay. Its worst path is the worst path through "
             "its driver under the bound. Length and layers are the final DEF's routed wires; in the flat block a top "
             "net on partition pins counts with the partitions' port nets inside. The top alone times the partitions "
             "by their timing views, which keep the partition's own coupling at factor 1. The coupling of the clock "
             "nets is doubled too, so that launch and capture clocks move with the data.")
    lines += wrap(intro, 110) + [""]
    for level in arguments.levels:
        entry = own[level]
        joined = entry["joined"]
        missing = [item["net"] for item in joined[:arguments.count] if not item["found"]]
        checks.append((f"{level}: top nets found in the SPEF and DEF tables", not missing,
                       f"{min(arguments.count, len(joined))} nets" + (f", {missing[:3]} not found" if missing else "")))
        moved = [item["net"] for item in joined[:arguments.count] if item["sink"] != item["sink1"]]
        checks.append((f"{level}: {len(joined)} drivers timed at both factors", len(joined) >= arguments.count,
                       f"{len(entry['nominal']['nets'])} at factor 1, {len(entry['bound']['nets'])} under the bound"
                       + (f"; worst sink differs between factors on {len(moved)} top nets" if moved else "")))
        no_path = [item["net"] for item in joined[:arguments.count] if item["endpoint"] == "none"]
        checks.append((f"{level}: worst path under the bound through each top net", not no_path,
                       f"{arguments.count} nets" + (f", none through {no_path[:3]}" if no_path else "")))
        uncovered = sorted({row["driver"] for row in entry["bound"]["path_nets"]} - set(entry["nominal"]["nets"]))
        checks.append((f"{level}: drivers of the worst bound paths timed at factor 1", not uncovered,
                       f"{len({row['driver'] for row in entry['bound']['path_nets']})} drivers"
                       + (f", {len(uncovered)} not, {uncovered[:3]}" if uncovered else "")))
        negative = [item["net"] for item in joined[:arguments.count] if item["growth"] < 0]
        checks.append((f"{level}: growth of the top nets at least 0", not negative,
                       f"largest {joined[0]['growth']:+.2f} ps" + (f", {negative[:3]} below 0" if negative else "")))
        lines += [""] + level_section(f"{level}, {arguments.name} revision", level, entry["nominal"], entry["bound"], joined,
                                      arguments.count)
        lines += [""] + path_section(level, entry["nominal"], entry["bound"], joined)
        missing_slack = [path["endpoint"] for path in entry["bound"]["paths"] if path["endpoint"] not in
                         entry["nominal"]["endpoint_slacks"]]
        checks.append((f"{level}: worst bound endpoints have a slack at factor 1", not missing_slack,
                       f"{len(entry['bound']['paths'])} endpoints" + (f", {missing_slack[:3]} without" if missing_slack else "")))
    lines += [""] + cause_section({level: own[level]["joined"] for level in arguments.levels}, arguments.count)
    if arguments.compare:
        try:
            other = load_revision(arguments, arguments.compare, arguments.compare_name)
            lines += [""] + compare_section(arguments.levels, own, other, arguments.name, arguments.compare_name,
                                            arguments.count)
        except (InputError, KeyError, IndexError, OSError) as error:
            failures.append(f"{arguments.compare_name}: {error}")
    lines += ["", "Checks", ""]
    for name, passed, detail in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    failed = len(failures) + sum(1 for _, passed, _ in checks if not passed)
    lines += ["", f"coupling nets: {len(arguments.levels)} levels, {failed} failures"]
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def wrap(text, width):
    return textwrap.wrap(text, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef", help="a table of one SPEF's nets")
    spef.add_argument("spef")
    spef.add_argument("out")
    spef.add_argument("--instances", nargs="*", default=[])
    layout = commands.add_parser("layout", help="a table of one DEF's routed nets")
    layout.add_argument("def_file")
    layout.add_argument("out")
    candidates = commands.add_parser("candidates", help="a level's candidate nets")
    candidates.add_argument("--level", required=True, choices=["sync_chain", "prutah_sync", "flat"])
    candidates.add_argument("--partition-table")
    candidates.add_argument("--top-table")
    candidates.add_argument("--instances", nargs="*", default=[])
    candidates.add_argument("--count", type=int, required=True)
    candidates.add_argument("out")
    through = commands.add_parser("through", help="the drivers that grow most, whose worst paths are found")
    through.add_argument("--level", required=True, choices=["sync_chain", "prutah_sync", "flat"])
    through.add_argument("--nominal", required=True, help="the session at factor 1")
    through.add_argument("--bound", required=True, help="the session at the setup factor")
    through.add_argument("--setup-factor", type=float, required=True)
    through.add_argument("--count", type=int, required=True)
    through.add_argument("--unannotated-limit", type=int, default=0)
    through.add_argument("out")
    report = commands.add_parser("report", help="the report of one revision")
    report.add_argument("folder")
    report.add_argument("--name", required=True)
    report.add_argument("--levels", nargs="+", required=True)
    report.add_argument("--instances", nargs="+", required=True)
    report.add_argument("--setup-factor", type=float, required=True)
    report.add_argument("--count", type=int, default=20)
    report.add_argument("--unannotated-limit", type=int, default=0)
    report.add_argument("--compare", help="another revision's folder, whose worst bound paths are compared")
    report.add_argument("--compare-name", default="other")
    arguments = parser.parse_args()
    try:
        {"spef": command_spef, "layout": command_layout, "candidates": command_candidates, "through": command_through,
         "report": command_report}[arguments.command](arguments)
    except InputError as error:
        sys.exit(f"coupling nets: {error}")


if __name__ == "__main__":
    main()
