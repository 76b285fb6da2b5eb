#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets; exit 1 on a miss."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "rects": []}
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append(tuple(float(word) for word in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text):
    """DEF statements of a section, one string each, ending at ';'."""
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count, step_x))
    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) if placement else None,
            "y": int(placement.group(3)) if placement else None,
            "orient": placement.group(4) if placement else None,
        }
    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", match.group(3)):
            layer, x0, y0, x1, y1, x, y, orient = port.groups()
            ports.append((layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
        use = re.search(r"\+ USE (\S+)", match.group(3))
        design["pins"][unescape(match.group(1))] = {"net": unescape(match.group(2)), "ports": ports, "use": use.group(1) if use else "SIGNAL"}
    design["blockages"] = []
    for statement in statements(section(text, "BLOCKAGES")):
        match = re.match(r"- PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement, re.S)
        if match:
            design["blockages"].append(tuple(int(value) for value in match.groups()))
    design["nets"] = {}
    for statement in statements(section(text, "NETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])]
        design["nets"][unescape(match.group(1))] = connections
        design.setdefault("wire_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", match.group(2)))
    special = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER) (M\d+|Pad)", special))
    design["straps"] = []
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
        layer, width, x0, y0, x1, y1 = match.groups()
        width, x0, y0 = int(width), int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        design["straps"].append((layer, box))
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def standard_cells(design, excluded):
    """Masters of the placed standard cells and taps, fill and the excluded macros left out."""
    return [component["master"] for component in design["components"].values()
            if component["master"] not in excluded and not is_fill(component["master"])]


def slvt_count(design, excluded):
    cells = standard_cells(design, excluded)
    return sum(1 for master in cells if master.endswith("_ASAP7_75t_SL")), len(cells)


def utilization(design, macros, row_height, excluded):
    """Cell area, taps included and fill left out, over the placeable area, which is the area of the rows,
    since the floorplan cuts the rows away from the macros, their halos and pin channels: (cells, rows) in um2."""
    units = design["units"]
    row_area = sum(count * step * row_height for x, y, count, step in design["rows"]) / units**2
    cell_area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or component["master"] in excluded or component["status"] == "UNPLACED" or is_fill(component["master"]):
            continue
        width, height = master["size"]
        cell_area += width * height
    return cell_area, row_area


def trace_chains(design, macros, chains, scan_in, scan_out):
    """Follow each chain from its input port to its output port: from a net, through buffers and inverters
    (placement may insert either, inverters in pairs), to the one SI pin, or the output port, that it reaches."""
    loads = defaultdict(list)
    drives = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            direction = macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drives[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    port_nets = defaultdict(list)
    for name, pin in design["pins"].items():
        port_nets[pin["net"]].append(name)

    def reached(net, end):
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, inversions, depth = pending.pop()
            if end in port_nets[current]:
                found.append(("port", end, inversions))
            if depth > 8:
                continue
            for instance, pin in loads[current]:
                master = design["components"][instance]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and (instance, "Y") in drives:
                    pending.append((drives[(instance, "Y")], inversions + master.startswith("INV"), depth + 1))
        return found

    results = []
    for chain in range(chains):
        start = f"{scan_in}[{chain}]"
        end = f"{scan_out}[{chain}]"
        if start not in design["pins"] or end not in design["pins"]:
            results.append((chain, None, f"port {start} or {end} missing"))
            continue
        net = design["pins"][start]["net"]
        flops = []
        reason = None
        while reason is None:
            found = reached(net, end)
            if len(found) != 1:
                reason = f"net {net} reaches {len(found)} scan inputs or ports: {[entry[1] for entry in found][:3]}"
            elif found[0][2] % 2:
                reason = f"net {net} reaches {found[0][1]} through an odd number of inverters"
            elif found[0][0] == "port":
                break
            else:
                instance = found[0][1]
                if instance in flops:
                    reason = f"loop at {instance}"
                flops.append(instance)
                net = drives.get((instance, "QN"))
                if net is None:
                    reason = f"{instance} QN drives no net"
        results.append((chain, flops if reason is None else None, reason))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = Path(arguments.lef_dir)
    macros = read_lef_macros(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / f"{name}.lef" for name in settings["macros"]])
    design = read_def(arguments.def_file)
    units = design["units"]
    x_min, y_min, x_max, y_max = design["die"]
    checks = Checks()
    micron = lambda value: value / units

    # outline
    row_height = round(float(settings["row_height"]) * units)
    site_width = round(float(settings["site_width"]) * units)
    checks.check("outline in whole rows and sites", (y_max - y_min) % row_height == 0 and (x_max - x_min) % site_width == 0,
                 f"{micron(x_max - x_min):.3f} x {micron(y_max - y_min):.3f} um")
    if settings.get("core_rows", "auto") != "auto":
        checks.check("outline rows as set", (y_max - y_min) == int(settings["core_rows"]) * row_height,
                     f"{(y_max - y_min) // row_height} rows, settings {settings['core_rows']}")
    if settings.get("core_sites", "auto") != "auto":
        checks.check("outline sites as set", (x_max - x_min) == int(settings["core_sites"]) * site_width,
                     f"{(x_max - x_min) // site_width} sites, settings {settings['core_sites']}")
    spine = (2 * micron(x_max - x_min) + float(settings["block_channels"])) / float(settings["block_aspect_ratio"]) - 2 * micron(y_max - y_min)
    target_spine = float(settings["spine_target"])
    checks.check(f"block spine within {settings['spine_tolerance']} um of {target_spine:.0f} um",
                 abs(spine - target_spine) <= float(settings["spine_tolerance"]),
                 f"2 w + {settings['block_channels']} = {settings['block_aspect_ratio']} (2 h + s) gives s = {spine:.2f} um")

    # macros
    sram_master = settings["sram_master"]
    regfile_master = settings["regfile_master"]
    srams = sorted((component for component in design["components"].values() if component["master"] == sram_master), key=lambda c: c["x"])
    regfiles = [component for component in design["components"].values() if component["master"] == regfile_master]
    checks.check("macro count", len(srams) == 3 and len(regfiles) == 1, f"{len(srams)} {sram_master}, {len(regfiles)} {regfile_master}")
    channel = round(float(settings["pin_channel"]) * units)
    halo = round(float(settings["macro_halo"]) * units)
    keep_outs = []
    channels = []
    for component in srams:
        box = component_box(component, macros, units)
        checks.check(f"SRAM at ({micron(box[0]):.3f}, {micron(box[1]):.3f}) upright, pins west",
                     component["orient"] == "N" and component["status"] in ("FIXED", "FIRM", "PLACED"), f"orientation {component['orient']}")
        checks.check("SRAM flush with the north edge", box[3] == y_max, f"top at {micron(box[3]):.3f}, die {micron(y_max):.3f}")
        checks.check("SRAM lower edge on the M4 pitch of 48 nm", (box[1] - y_min) % round(0.048 * units) == 0,
                     f"lower edge at {micron(box[1]):.3f} um")
        channels.append((box[0] - channel, box[1], box[0], box[3]))
        keep_outs.append((box[0] - channel, box[1] - halo, box[2], box[3]))
    if srams:
        east = component_box(srams[-1], macros, units)
        checks.check("SRAMs at the east end, the last flush with the east edge", east[2] == x_max, f"east edge at {micron(east[2]):.3f}")
        for left, right in zip(srams, srams[1:]):
            gap = right["x"] - component_box(left, macros, units)[2]
            checks.check("pin channel between SRAMs", gap >= round(5.0 * units), f"{micron(gap):.3f} um")
    for component in regfiles:
        box = component_box(component, macros, units)
        middle = (box[0] + box[2]) / 2
        checks.check("register file at the middle of the south edge",
                     box[1] == y_min and abs(middle - (x_min + x_max) / 2) <= 5 * units and component["orient"] == "N",
                     f"centre {micron(middle):.3f} of {micron(x_max):.3f} um, orientation {component['orient']}")
        channels.append((box[0] - channel, box[1], box[0], box[3]))
        keep_outs.append((box[0] - channel, box[1], box[2] + halo, box[3] + halo))
    checks.check("pin channels of at least 5 um", channel >= 5 * units, f"{micron(channel):.3f} um")
    for box in channels:
        covered = any(blockage[0] <= box[0] and blockage[2] >= box[2] and blockage[1] <= box[1] and blockage[3] >= box[3]
                      for blockage in design["blockages"])
        checks.check(f"placement blockage over the channel at x {micron(box[0]):.3f}", covered, f"{len(design['blockages'])} blockages")

    # cells, rows and keep-outs
    rows = [(x, y, x + count * step, y + row_height) for x, y, count, step in design["rows"]]
    in_keep_out = [row for row in rows if any(overlaps(row, box) for box in keep_outs)]
    checks.check("no row inside a macro, halo or channel", not in_keep_out, f"{len(in_keep_out)} rows overlap")
    cell_area, row_area = utilization(design, macros, row_height, (sram_master, regfile_master))
    misplaced = []
    unplaced = []
    plain_flops = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            checks.check(f"cell {component['master']} known", False, "not in the LEF files")
            continue
        if component["master"] in (sram_master, regfile_master):
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        if is_fill(component["master"]):
            continue
        if re.match(r"DFF|DHL|DLL", component["master"]):
            plain_flops.append(name)
        box = component_box(component, macros, units)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            misplaced.append(name)
    checks.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced")
    checks.check("no cell in a macro keep-out", not misplaced, f"{len(misplaced)} cells, such as {misplaced[:3]}")
    slvt, cells = slvt_count(design, (sram_master, regfile_master))
    limit = float(settings["slvt_limit"])
    checks.check(f"SLVT share under {100 * limit:.0f}%", cells and slvt / cells < limit,
                 f"{slvt} of {cells} cells, {100 * slvt / max(1, cells):.2f}%")

    # the placed partition leaves room for the growth up to the routed one
    share = cell_area / row_area
    target = float(settings["target_utilization"]) / (1 + float(settings["closing_growth"]))
    tolerance = float(settings["utilization_tolerance"])
    checks.check(f"utilization {100 * target:.1f}% +-{100 * tolerance:.0f}", abs(share - target) <= tolerance + 1e-9,
                 f"{100 * share:.2f}% ({cell_area:.1f} um2 of cells and taps over {row_area:.1f} um2 of rows)")

    # pins
    def edge_of(port):
        layer, px0, py0, px1, py1 = port
        if px0 <= x_min:
            return "west"
        if px1 >= x_max:
            return "east"
        if py0 <= y_min:
            return "south"
        if py1 >= y_max:
            return "north"
        return "inside"

    def names_matching(patterns):
        return [name for name in design["pins"] if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)]

    band = float(settings["interface_band"]) * units
    middle = (x_min + x_max) / 2
    groups = [("west", settings["west_pins"]), ("east", settings["east_pins"]), ("south", settings["south_pins"]),
              ("south", settings["interface_pins"])]
    for edge, patterns in groups:
        names = names_matching(patterns)
        wrong = [name for name in names if not design["pins"][name]["ports"] or any(edge_of(port) != edge for port in design["pins"][name]["ports"])]
        checks.check(f"{' '.join(patterns)} on the {edge} edge", names and not wrong, f"{len(names)} pins, {len(wrong)} elsewhere {wrong[:3]}")
    def centres(names):
        return {name: (port[1] + port[3]) / 2 for name in names for port in design["pins"][name]["ports"]}

    interface = names_matching(settings["interface_pins"])
    outside_band = [name for name in interface if any(abs((port[1] + port[3]) / 2 - middle) > band / 2 for port in design["pins"][name]["ports"])]
    checks.check("estimator interface in the middle band", not outside_band, f"{len(outside_band)} pins outside {settings['interface_band']} um")
    group = float(settings["south_group"]) * units
    south = centres(names_matching(settings["south_pins"]))
    apart = [name for name, x in south.items() if abs(x - middle) > group / 2]
    checks.check(f"clock, reset and scan pins within {settings['south_group']} um at the middle of the south edge",
                 len(south) == len(settings["south_pins"]) and not apart,
                 f"{len(south)} of {len(settings['south_pins'])} pins, {len(apart)} outside {apart[:3]}")
    if south:
        order = [name for name, x in sorted(south.items(), key=lambda item: item[1])]
        checks.check("clock, reset and scan pins in the planned order", order == settings["south_pins"], f"west to east {order}")
        west_end = min(south.values())
        east_end = max(south.values())
        west_side = centres(names_matching(settings["interface_west_pins"]))
        east_side = centres(names_matching(settings["interface_east_pins"]))
        misplaced = [name for name, x in west_side.items() if x >= west_end] + [name for name, x in east_side.items() if x <= east_end]
        checks.check("estimator interface either side of them", west_side and east_side and not misplaced,
                     f"{len(west_side)} west, {len(east_side)} east, {len(misplaced)} on the wrong side {misplaced[:3]}")
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    grouped = set()
    for edge, patterns in groups:
        grouped.update(names_matching(patterns))
    checks.check("every signal pin in a planned group", set(signal_pins) <= grouped, f"{sorted(set(signal_pins) - grouped)[:5]}")

    shorted = []
    straps_by_layer = defaultdict(list)
    for layer, box in design["straps"]:
        straps_by_layer[layer].append(box)
    for name in signal_pins:
        for layer, *box in design["pins"][name]["ports"]:
            if any(overlaps(box, strap) for strap in straps_by_layer[layer]):
                shorted.append(name)
    checks.check("no signal pin on a supply strap", not shorted, f"{len(shorted)} pins, such as {shorted[:3]}")

    # layers
    top = settings["max_routing_layer"]
    bottom = settings["min_routing_layer"]
    checks.check("routing layers within M1 to M6", top == "M6" and LAYER_ORDER.index(bottom) <= LAYER_ORDER.index("M2"),
                 f"signal routing {bottom} to {top}")
    used = {port[0] for pin in design["pins"].values() for port in pin["ports"]} | design["special_layers"] | design.get("wire_layers", set())
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6"))
    checks.check("nothing above M6", not above, f"layers used {sorted(used)}")
    power_layers = {port[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for port in pin["ports"]}
    checks.check("power pins on the M6 straps", power_layers == {"M6"}, f"{sorted(power_layers)}")

    # scan
    chains = int(settings["scan_chains"])
    results = trace_chains(design, macros, chains, settings["scan_in"], settings["scan_out"])
    lengths = []
    on_chains = set()
    for chain, flops, reason in results:
        checks.check(f"scan chain {chain} stitched from {settings['scan_in']}[{chain}] to {settings['scan_out']}[{chain}]",
                     flops is not None and len(flops) > 0, reason or f"{len(flops)} flops")
        if flops:
            lengths.append(len(flops))
            on_chains.update(flops)
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    checks.check(f"{chains} chains present", len(lengths) == chains, f"{len(lengths)} traced")
    checks.check("chains balanced", lengths and max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    checks.check("every scan flop on a chain", scan_flops == on_chains, f"{len(scan_flops)} scan flops, {len(on_chains)} on chains")
    checks.check("no flop without scan", not plain_flops, f"{len(plain_flops)} plain flops {plain_flops[:3]}")
    enable = design["pins"].get(settings["scan_enable"])
    enable_loads = len([c for c in design["nets"].get(enable["net"], []) if c[0] != "PIN"]) if enable else None
    checks.check("scan enable buffered", enable_loads is not None and 0 < enable_loads <= int(settings["scan_enable_fanout"]),
                 f"{enable_loads} loads on the port's net")

    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
