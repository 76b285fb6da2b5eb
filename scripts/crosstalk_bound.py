#!/usr/bin/env python3
"""Judge and report the sessions of flow/timing/crosstalk_bound.tcl: for each level, setup at the slow corner
with the coupling capacitance of the final SPEFs scaled by the setup factor and hold at the fast corner with
it scaled by the hold factor, each against the same session at factor 1. The report gives the worst slack of
both, the margin that the bound takes, the worst endpoints under the bound with their slack at factor 1 and
the nets of the worst bound paths with the most coupling, which the SPEFs give. Exit 1 where a slack under
the bound is below 0, or where a session is missing, incomplete or holds a line that is not understood, where
its log shows an error or a cell without a timing view other than fill and taps, where more loaded nets lack
parasitics than allowed, where a net of the worst paths is not in the SPEFs, or where the timer's wire
capacitance of those nets is not the SPEF's ground capacitance plus the factor times its coupling."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

from flat_timing import PHYSICAL_ONLY

WORST = 10
SLACK_TOLERANCE_PS = 0.01
SUMMARY_KEYS = {"level", "corner", "coupling_factor", "check", "netlist", "parasitics", "view", "instances",
                "constraints", "clock", "unannotated_loaded_drivers", "unannotated_driver", "wns_ps", "endpoints",
                "unchecked_endpoints", "worst_paths", "path_nets", "complete"}
PATH_FIELDS = ["rank", "slack_ps", "startpoint", "endpoint", "launch_clock", "capture_clock"]
ROLES = {"data", "launch_clock", "capture_clock"}
NET_LINES = re.compile(r"( .*|Driver pins|Load pins|Other pins|Hierarchical pins|)$")
WIRE_CAP = re.compile(r" Wire capacitance: ([0-9.eE+-]+?)(?:-([0-9.eE+-]+))?$")
C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class SessionError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"{where}: {text!r} is not a number") from None


def plain(name):
    """names without the escapes that the SPEF writer puts before brackets, dots and dollar signs"""
    return name.replace("\\", "")


class Spef:
    """Capacitance of each net of one SPEF, in fF: ground, coupling, and the coupling to each node of another net."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = {}
        self.pin_nets = {}
        self.couplings = 0
        unit = None
        net = None
        section = None
        with open(path) as channel:
            for number_, line in enumerate(channel, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*C_UNIT":
                    unit = float(fields[1]) * C_UNITS[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*D_NET":
                    if unit is None:
                        raise SessionError(f"{path}:{number_}: net before *C_UNIT")
                    net = {"total": float(fields[2]) * unit, "ground": 0.0, "coupling": 0.0, "others": []}
                    self.nets[fields[1]] = net
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = head
                elif head == "*END":
                    net = None
                    section = None
                elif section == "*CONN":
                    if head in ("*I", "*P"):
                        self.pin_nets[fields[1]] = net
                elif section == "*CAP":
                    if len(fields) == 3:
                        net["ground"] += float(fields[2]) * unit
                    elif len(fields) == 4:
                        value = float(fields[3]) * unit
                        net["coupling"] += value
                        net["others"].append((fields[2], value))
                        self.couplings += 1
                    else:
                        raise SessionError(f"{path}:{number_}: capacitance not understood: {line.strip()!r}")
                elif section == "names" and head[1:].isdigit():
                    self.names[head] = fields[1]
                elif head.startswith("*") and not head[1:].isdigit() and net is None:
                    section = head
        self.by_name = {}
        for key, value in self.nets.items():
            value["key"] = key
            self.by_name.setdefault(plain(self.names.get(key, key)), []).append(value)

    def pin_net(self, instance, pin):
        """the net of an instance's pin, as the connections of the nets name it"""
        if not hasattr(self, "by_pin"):
            self.by_pin = {}
            for node, net in self.pin_nets.items():
                owner, _, port = node.rpartition(":")
                self.by_pin[plain(self.names.get(owner, owner)) + ":" + plain(port)] = net
        net = self.by_pin.get(plain(instance) + ":" + plain(pin))
        return self.net_name(net["key"]) if net else None

    def net(self, name):
        found = self.by_name.get(plain(name), [])
        if len(found) > 1:
            raise SessionError(f"{self.path}: {len(found)} nets are named {name}")
        return found[0] if found else None

    def net_name(self, key):
        return plain(self.names.get(key, key))

    def node_net(self, node):
        """the net of a node: an internal node of a net, a cell pin or a port"""
        prefix, _, _ = node.partition(":")
        if prefix in self.nets:
            return self.net_name(prefix)
        owner = self.pin_nets.get(node)
        return self.net_name(owner["key"]) if owner else plain(self.names.get(node, node))

    def neighbours(self, net):
        totals = {}
        for node, value in net["others"]:
            name = self.node_net(node)
            totals[name] = totals.get(name, 0.0) + value
        return sorted(totals.items(), key=lambda item: -item[1])


def read_summary(path):
    figures = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in SUMMARY_KEYS or not value:
            raise SessionError(f"{path}:{number_} not understood: {line!r}")
        figures.setdefault(key, []).append(value)
    return figures


def read_table(path, header):
    with path.open() as channel:
        rows = list(csv.reader(channel, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != header:
        raise SessionError(f"{path}: header not understood")
    for number_, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise SessionError(f"{path}:{number_}: {len(row)} fields, not understood")
    return [(number_, dict(zip(header, row))) for number_, row in enumerate(rows[1:], 2)]


def read_endpoints(path):
    slacks = {}
    unchecked = 0
    for number_, row in read_table(path, ["slack_ps", "endpoint"]):
        if row["slack_ps"] == "unchecked":
            unchecked += 1
            continue
        slack = number(row["slack_ps"], f"{path}:{number_}")
        slacks[row["endpoint"]] = min(slack, slacks.get(row["endpoint"], slack))
    return slacks, unchecked


def read_net_report(path):
    """the timer's wire capacitance of each net that report_net describes, and the hierarchical pins on it"""
    wires = {}
    hierarchical = {}
    name = None
    pins = None
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Net "):
            name = line[4:]
            if name in wires:
                raise SessionError(f"{path}:{number_}: net {name} reported twice")
            wires[name] = None
            pins = None
            continue
        if line.strip() in ("Driver pins", "Load pins", "Other pins", "Hierarchical pins"):
            pins = line.strip()
            continue
        if pins == "Hierarchical pins" and line.startswith(" "):
            hierarchical.setdefault(name, []).append(line.split()[0])
            continue
        match = WIRE_CAP.match(line)
        if match and name is not None:
            low = number(match.group(1), f"{path}:{number_}")
            high = number(match.group(2), f"{path}:{number_}") if match.group(2) else low
            if abs(low - high) > 0.001:
                raise SessionError(f"{path}:{number_}: wire capacitance of {name} differs between min and max")
            wires[name] = low
        elif not NET_LINES.match(line) or name is None:
            raise SessionError(f"{path}:{number_} not understood: {line!r}")
    missing = [name for name, value in wires.items() if value is None]
    if missing:
        raise SessionError(f"{path}: no wire capacitance for {missing[:3]}")
    return wires, hierarchical


def read_session(folder, log, level, corner, check, factor, unannotated_limit):
    for path in (folder / "summary.txt", folder / "endpoints.tsv", folder / "paths.tsv", folder / "path_nets.tsv",
                 folder / "nets.rpt", folder / "worst_path.rpt", log):
        if not path.is_file():
            raise SessionError(f"{path} missing")
    figures = read_summary(folder / "summary.txt")
    if figures.get("complete") != ["yes"]:
        raise SessionError(f"{folder}/summary.txt stops before the end")
    found = [figures.get(key, ["none"])[0] for key in ("level", "corner", "check")]
    if found != [level, corner, check]:
        raise SessionError(f"{folder}/summary.txt is of {' '.join(found)}, not {level} {corner} {check}")
    session_factor = number(figures["coupling_factor"][0], "coupling_factor")
    if session_factor != factor:
        raise SessionError(f"{folder}/summary.txt has coupling factor {session_factor:g}, not {factor:g}")
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise SessionError(f"{log}: {len(errors)} errors, {errors[:2]}")
    without_view = sorted({master for master in re.findall(r"module (\S+) not found", text)
                           if not PHYSICAL_ONLY.match(master)})
    if without_view:
        raise SessionError(f"{log}: cells without a timing view, {without_view[:3]}")
    unannotated = int(number(figures["unannotated_loaded_drivers"][0], "unannotated_loaded_drivers"))
    if unannotated > unannotated_limit:
        raise SessionError(f"{unannotated} drivers of loaded nets without parasitics, "
                           f"{figures.get('unannotated_driver', [])[:3]}, more than {unannotated_limit}")

    slacks, unchecked = read_endpoints(folder / "endpoints.tsv")
    if len(slacks) != int(figures["endpoints"][0]) or unchecked != int(figures["unchecked_endpoints"][0]):
        raise SessionError(f"{folder}/endpoints.tsv holds {len(slacks)} checked and {unchecked} unchecked endpoints, "
                           f"the summary {figures['endpoints'][0]} and {figures['unchecked_endpoints'][0]}")
    if not slacks:
        raise SessionError(f"{folder}: no endpoint with a check")
    wns = number(figures["wns_ps"][0], "wns_ps")
    ranked = sorted(slacks.items(), key=lambda item: (item[1], item[0]))

    paths = []
    for number_, row in read_table(folder / "paths.tsv", PATH_FIELDS):
        row["rank"] = int(number(row["rank"], f"paths.tsv:{number_}"))
        row["slack_ps"] = number(row["slack_ps"], f"paths.tsv:{number_}")
        if row["rank"] != len(paths) + 1:
            raise SessionError(f"{folder}/paths.tsv:{number_}: rank {row['rank']} out of order")
        paths.append(row)
    if len(paths) != int(figures["worst_paths"][0]) or len(paths) != min(WORST, len(slacks)):
        raise SessionError(f"{folder}/paths.tsv holds {len(paths)} paths, the summary {figures['worst_paths'][0]}, "
                           f"with {len(slacks)} checked endpoints")
    path_nets = {}
    for number_, row in read_table(folder / "path_nets.tsv", ["rank", "role", "net"]):
        rank = int(number(row["rank"], f"path_nets.tsv:{number_}"))
        if not 1 <= rank <= len(paths) or row["role"] not in ROLES:
            raise SessionError(f"{folder}/path_nets.tsv:{number_}: rank {rank} or role {row['role']} not understood")
        entry = path_nets.setdefault(row["net"], {"roles": set(), "ranks": set()})
        entry["roles"].add("data" if row["role"] == "data" else "clock")
        entry["ranks"].add(rank)
    wires, hierarchical = read_net_report(folder / "nets.rpt")
    if set(wires) != set(path_nets) or len(wires) != int(figures["path_nets"][0]):
        raise SessionError(f"{folder}: nets.rpt describes {len(wires)} nets, path_nets.tsv names {len(path_nets)}, "
                           f"the summary {figures['path_nets'][0]}")
    parasitics = {}
    for value in figures.get("parasitics", []):
        role, _, path = value.partition(" ")
        parasitics[role] = path
    return {"folder": folder, "figures": figures, "slacks": slacks, "ranked": ranked, "unchecked": unchecked,
            "wns": wns, "paths": paths, "path_nets": path_nets, "wires": wires, "hierarchical": hierarchical,
            "parasitics": parasitics,
            "instances": figures.get("instances", [""])[0].split(), "factor": factor}


class Parasitics:
    """the final SPEFs of both levels as extracted, each parsed once"""

    def __init__(self, extracted):
        self.extracted = extracted
        self.files = {}

    def spef(self, path):
        if path not in self.files:
            if not Path(path).is_file():
                raise SessionError(f"{path} missing")
            self.files[path] = Spef(path)
        return self.files[path]

    def lookup(self, session, name):
        """the SPEF and its net for a net of the timer, a partition's nets named below its instance in the flat block"""
        parasitics = session["parasitics"]
        for instance in session["instances"]:
            if name.startswith(instance + "/") and "partition" in parasitics:
                spef = self.spef(self.extracted["partition"])
                return spef, spef.net(name[len(instance) + 1:]), instance + "/"
        role = "top" if "top" in parasitics else "partition"
        if role not in parasitics:
            raise SessionError(f"{session['folder']}/summary.txt names no parasitics")
        spef = self.spef(self.extracted[role])
        return spef, spef.net(name), ""

    def joined(self, pins):
        """The SPEF nets that the flat block joins at the partition pins of one net: the top's net on the pins
        and each partition's port net. None where the top's SPEF does not give one net for all the pins."""
        top = self.spef(self.extracted["top"])
        partition = self.spef(self.extracted["partition"])
        top_names = {top.pin_net(*pin.split("/", 1)) for pin in pins}
        if len(top_names) != 1 or None in top_names:
            return None
        nets = [top.net(top_names.pop())] + [partition.net(pin.split("/", 1)[1]) for pin in pins]
        return None if None in nets else nets


def session_checks(session, parasitics, checks, title):
    """the session's own consistency and the timer's wire capacitance against the SPEF at its factor"""
    worst_endpoint = session["ranked"][0][1]
    checks.append((f"{title}: worst slack agrees with the endpoints", abs(session["wns"] - worst_endpoint) <= SLACK_TOLERANCE_PS,
                   f"summary {session['wns']:+.2f} ps, worst endpoint {worst_endpoint:+.2f} ps"))
    disagreeing = [f"rank {path['rank']} {path['slack_ps']:+.2f} ps against {slack:+.2f} ps"
                   for path, (_, slack) in zip(session["paths"], session["ranked"])
                   if abs(path["slack_ps"] - slack) > SLACK_TOLERANCE_PS]
    checks.append((f"{title}: worst paths agree with the endpoints", not disagreeing,
                   f"{len(session['paths'])} paths" + (f", {disagreeing[:2]}" if disagreeing else "")))
    missing = []
    mismatched = []
    coupled = 0
    joined = 0
    for name, entry in session["path_nets"].items():
        spef, net, prefix = parasitics.lookup(session, name)
        if net is None:
            missing.append(name)
            continue
        entry["spef"] = spef
        entry["net"] = net
        entry["prefix"] = prefix
        # the timer's net at a partition pin holds the top's net and the partitions' port nets
        parts = [net]
        if name in session["hierarchical"]:
            parts = parasitics.joined(session["hierarchical"][name])
            if parts is None:
                missing.append(f"{name} at {session['hierarchical'][name]}")
                continue
            joined += 1
        expected = sum(part["ground"] + session["factor"] * part["coupling"] for part in parts)
        if net["coupling"] > 0:
            coupled += 1
        if abs(session["wires"][name] - expected) > 0.005 + 0.002 * expected:
            mismatched.append(f"{name} {session['wires'][name]:.4f} fF against {expected:.4f} fF")
    checks.append((f"{title}: nets of the worst paths in the parasitics", not missing,
                   f"{len(session['path_nets'])} nets" + (f", {len(missing)} not found, {missing[:3]}" if missing else "")))
    checks.append((f"{title}: timer's wire capacitance is the SPEF's at factor {session['factor']:g}",
                   not mismatched and coupled > 0,
                   f"{len(session['path_nets']) - len(missing) - len(mismatched)} of {len(session['path_nets'])} nets agree, "
                   f"{coupled} with coupling" + (f", {joined} joined at partition pins" if joined else "")
                   + (f", {mismatched[:2]}" if mismatched else "")))


def slack_text(value):
    return "none" if value is None else f"{value:+.2f}"


def section(level, check, corner, nominal, bound):
    lines = [f"{level}, {check} at {corner}, coupling factor {bound['factor']:g} against 1", ""]
    figures = bound["figures"]
    for key in ("netlist", "view", "parasitics", "constraints"):
        for value in figures.get(key, []):
            lines.append(f"  {key:<12} {value}")
    lines.append(f"  {'endpoints':<12} {len(bound['slacks'])} with a {check} check, {bound['unchecked']} without one")
    nominal_worst = nominal["ranked"][0]
    lines.append(f"  {'worst':<12} {nominal['wns']:+.2f} ps at factor 1 at {nominal_worst[0]}")
    lines.append(f"  {'':<12} {bound['wns']:+.2f} ps at factor {bound['factor']:g} at {bound['ranked'][0][0]}")
    lines.append(f"  {'worst path':<12} {bound['folder']}/worst_path.rpt")
    lines += ["", f"  {WORST} worst endpoints under the bound, ps", ""]
    lines.append(f"  {'bound':>8} {'nominal':>8} {'shift':>8}  endpoint")
    for endpoint, slack in bound["ranked"][:WORST]:
        base = nominal["slacks"].get(endpoint)
        shift = "-" if base is None else f"{slack - base:+.2f}"
        lines.append(f"  {slack:>+8.2f} {slack_text(base):>8} {shift:>8}  {endpoint}")
    lines += ["", f"  Nets of the {len(bound['paths'])} worst bound paths with the most extracted coupling. Coupling and wire",
              "  are the SPEF's at factor 1, coupling both ways counted once on this net, and the neighbour is",
              "  the net with the largest share of it. Paths counts the worst paths through the net.", ""]
    lines.append(f"  {'coupling_fF':>11} {'wire_fF':>8} {'share':>6} {'role':<10} {'paths':>5}  net, neighbour (fF)")
    nets = sorted(((name, entry) for name, entry in bound["path_nets"].items() if "net" in entry),
                  key=lambda item: (-item[1]["net"]["coupling"], item[0]))
    for name, entry in nets[:WORST]:
        net = entry["net"]
        total = net["ground"] + net["coupling"]
        share = net["coupling"] / total if total else 0.0
        neighbours = entry["spef"].neighbours(net)
        neighbour = f"{entry['prefix']}{neighbours[0][0]} ({neighbours[0][1]:.2f})" if neighbours else "none"
        lines.append(f"  {net['coupling']:>11.2f} {total:>8.2f} {share:>6.0%} {'+'.join(sorted(entry['roles'])):<10} "
                     f"{len(entry['ranks']):>5}  {name}, {neighbour}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder with a subfolder and log for each session")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--setup-factor", type=float, required=True)
    parser.add_argument("--hold-factor", type=float, required=True)
    parser.add_argument("--partition-spef", required=True, help="the partition's final SPEF as extracted")
    parser.add_argument("--top-spef", required=True, help="the top's final SPEF as extracted")
    parser.add_argument("--unannotated-limit", type=int, required=True)
    arguments = parser.parse_args()

    reports = Path(arguments.reports)
    parasitics = Parasitics({"partition": arguments.partition_spef, "top": arguments.top_spef})
    failures = []
    checks = []
    results = []
    body = []
    plan = [(level, check, corner, factor) for check, corner, factor in
            (("setup", arguments.setup_corner, arguments.setup_factor), ("hold", arguments.hold_corner, arguments.hold_factor))
            for level in arguments.levels]
    for level, check, corner, factor in plan:
        sessions = {}
        for kind, session_factor in (("nominal", 1.0), ("bound", factor)):
            name = f"{level}_{corner}_{kind}"
            try:
                sessions[kind] = read_session(reports / name, reports / f"{name}.log", level, corner, check, session_factor,
                                              arguments.unannotated_limit)
                session_checks(sessions[kind], parasitics, checks, f"{level} {check} at {corner}, factor {session_factor:g}")
            except (SessionError, KeyError, IndexError, ValueError, OSError) as error:
                failures.append(f"{level} {check} at {corner}, factor {session_factor:g}: {error}")
        if len(sessions) < 2:
            results.append((level, check, corner, factor, None, None))
            continue
        nominal, bound = sessions["nominal"], sessions["bound"]
        absent = [endpoint for endpoint, _ in bound["ranked"][:WORST] if endpoint not in nominal["slacks"]]
        checks.append((f"{level} {check} at {corner}: worst bound endpoints have a slack at factor 1", not absent,
                       f"{WORST} endpoints" + (f", {absent[:3]} without one" if absent else "")))
        results.append((level, check, corner, factor, nominal["wns"], bound["wns"]))
        body += [""] + section(level, check, corner, nominal, bound)

    intro = (f"PRUTAH-SYNC's final parasitics are timed with every coupling capacitance scaled by one factor, setup at "
             f"{arguments.setup_corner} with factor {arguments.setup_factor:g} and hold at {arguments.hold_corner} with factor "
             f"{arguments.hold_factor:g}, each against the same session at factor 1. The factor applies to every coupling "
             "capacitance of every net, clock nets included, since the extraction writes coupling as capacitances between "
             "two nodes and the timer's reader grounds each on its net with one factor. The launch and capture clocks "
             "therefore move with the data, and the bound is no worst case for a path whose clock and data couple "
             "differently. Coupling below the extractor's threshold is ground capacitance already and is not scaled. The "
             "reader's -coupling_reduction_factor removes the coupling at 0 but left it unscaled at 0.5, 1.5, 2 and 3, so the "
             "bound sessions read copies of the SPEFs with the coupling scaled, and the timer's wire capacitance of the nets "
             "on each session's worst paths is checked against the SPEF. The top alone times the partitions by their timing "
             "views, which keep the partition's coupling at factor 1. Taken is the worst slack at factor 1 less that under "
             "the bound, and share is taken over the worst slack at factor 1. This is the project's analysis, not a "
             "sign-off check.")
    lines = ["Crosstalk bound of PRUTAH-SYNC on the final parasitics", ""] + textwrap.wrap(intro, 110) + [""]
    lines.append(f"{'level':<12} {'check':<6} {'corner':<7} {'factor':>6} {'nominal_ps':>11} {'bound_ps':>9} "
                 f"{'taken_ps':>9} {'share':>6}  result")
    below = []
    for level, check, corner, factor, nominal, bound in results:
        if nominal is None:
            lines.append(f"{level:<12} {check:<6} {corner:<7} {factor:>6g} {'-':>11} {'-':>9} {'-':>9} {'-':>6}  not run")
            continue
        taken = nominal - bound
        share = f"{round(100 * taken / nominal):d}%" if nominal > 0 else "-"
        verdict = "at least 0" if bound >= 0 else "below 0"
        if bound < 0:
            below.append(f"{level} {check} at {corner}, factor {factor:g}: {bound:+.2f} ps")
        lines.append(f"{level:<12} {check:<6} {corner:<7} {factor:>6g} {nominal:>+11.2f} {bound:>+9.2f} {taken:>+9.2f} "
                     f"{share:>6}  {verdict}")
    lines += body
    for path, spef in parasitics.files.items():
        checks.append((f"coupling capacitances in {path}", spef.couplings > 0, f"{spef.couplings} in {len(spef.nets)} nets"))
    lines += ["", "Checks", ""]
    for name, passed, detail in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    for item in below:
        lines.append(f"FAIL  slack under the bound at least 0: {item}")
    failed = len(failures) + len(below) + sum(1 for _, passed, _ in checks if not passed)
    lines += ["", f"crosstalk bound: {len(results)} checks, {sum(1 for result in results if result[5] is not None and result[5] >= 0)} "
              f"at least 0 under the bound, {len(below)} below 0, {failed} failures"]
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
