"""Timing model of the partition from its port budgets, for the top's synthesis.

Each input's setup time is the period less the input delay that the partition's constraints leave to the
level above, and each output's delay from the clock is the period less its output delay, with the clock
ideal at the partition's pin. The ports and the area come from the partition's pin table. Ports under case analysis
and the clock get no arcs. Any other port without a budget, or a constraint line that names ports and is
not read, stops the script.
"""
import argparse
import csv
import re
from collections import OrderedDict

INPUT_CAPACITANCE_FF = 1.0
CLOCK_CAPACITANCE_FF = 2.0
OUTPUT_TRANSITION_PS = 20.0


def read_ports(path):
    with open(path) as table:
        lines = table.readlines()
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    outline = [re.search(r"DEF units (\d+) a micron, die (-?\d+) (-?\d+) (-?\d+) (-?\d+)", line) for line in lines]
    outline = [match for match in outline if match]
    if not rows or not outline:
        raise SystemExit(f"{path}: no ports or no die")
    units, x1, y1, x2, y2 = (int(value) for value in outline[0].groups())
    area = (x2 - x1) * (y2 - y1) / units ** 2
    return OrderedDict((row["name"], row["direction"]) for row in rows), area


def matching(ports, pattern):
    escaped = pattern.replace("[", "\\[").replace("]", "\\]").replace("*", ".*").replace("?", ".")
    return [name for name in ports if re.fullmatch(escaped, name)]


def read_budgets(path, ports):
    text = open(path).read()
    period = re.search(r"^set period ([0-9.]+)", text, re.M)
    clock = re.search(r"^create_clock .*\[get_ports (\w+)\]", text, re.M)
    if not period or not clock:
        raise SystemExit(f"{path}: no period or clock")
    groups = {}
    for name, patterns in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M):
        groups[name] = patterns.split()
    constant = set()
    for patterns in re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]*)\}?\]", text, re.M):
        for pattern in patterns.split():
            constant.update(matching(ports, pattern))
    budgets = {}
    for line in text.splitlines():
        command = re.match(r"^set_(input|output)_delay .*-max ([0-9.]+) \$(\w+)\s*$", line)
        if line.startswith(("set_input_delay", "set_output_delay")) and "-max" in line and not command:
            raise SystemExit(f"{path}: unread line '{line}'")
        if not command:
            continue
        kind, value, group = command.groups()
        if group not in groups:
            raise SystemExit(f"{path}: no port group {group}")
        for pattern in groups[group]:
            matched = matching(ports, pattern)
            if not matched:
                raise SystemExit(f"{path}: {pattern} matches no port")
            for port in matched:
                budgets[port] = (kind, float(value))
    return float(period.group(1)), clock.group(1), constant, budgets


def buses(ports):
    grouped = OrderedDict()
    for name, direction in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, name, direction))
    return grouped


def scalar(value):
    return f'scalar) {{ values ("{value:.1f}"); }}'


def arcs(kind, value, period, clock, indent):
    pad = " " * indent
    if kind == "input":
        setup = period - value
        return [f"{pad}timing () {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : setup_rising;",
                f"{pad}  rise_constraint ({scalar(setup)}", f"{pad}  fall_constraint ({scalar(setup)}", f"{pad}}}",
                f"{pad}timing () {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : hold_rising;",
                f"{pad}  rise_constraint ({scalar(0.0)}", f"{pad}  fall_constraint ({scalar(0.0)}", f"{pad}}}"]
    delay = period - value
    return [f"{pad}timing () {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : rising_edge;",
            f"{pad}  cell_rise ({scalar(delay)}", f"{pad}  cell_fall ({scalar(delay)}",
            f"{pad}  rise_transition ({scalar(OUTPUT_TRANSITION_PS)}",
            f"{pad}  fall_transition ({scalar(OUTPUT_TRANSITION_PS)}", f"{pad}}}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    ports, area = read_ports(arguments.pins)
    period, clock, constant, budgets = read_budgets(arguments.sdc, ports)
    unbudgeted = [name for name in ports if name != clock and name not in constant and name not in budgets]
    if unbudgeted:
        raise SystemExit(f"{arguments.sdc}: no budget for {', '.join(unbudgeted[:10])}")
    for name, (kind, _) in budgets.items():
        if kind.upper() != ports[name]:
            raise SystemExit(f"{arguments.sdc}: {name} is an {ports[name].lower()} with an {kind} delay")

    lines = [f"/* written by scripts/budget_liberty.py from {arguments.sdc} and {arguments.pins} */",
             f"library ({arguments.cell}_budget) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1nW";', "  capacitive_load_unit (1, ff);", "  nom_process : 1;",
             "  nom_voltage : 0.63;", "  nom_temperature : 100;"]
    grouped = buses(ports)
    widths = sorted({len(bits) for bits in grouped.values() if bits[0][0] is not None})
    for width in widths:
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += [f"  cell ({arguments.cell}) {{", f"    area : {area:.3f};", "    dont_use : true;",
              "    dont_touch : true;", "    interface_timing : true;"]
    for base, bits in grouped.items():
        direction = bits[0][2].lower()
        capacitance = CLOCK_CAPACITANCE_FF if base == clock else INPUT_CAPACITANCE_FF
        if bits[0][0] is None:
            lines += [f"    pin ({base}) {{", f"      direction : {direction};"]
            if base == clock:
                lines.append("      clock : true;")
            if direction == "input":
                lines.append(f"      capacitance : {capacitance:.1f};")
            if base in budgets:
                lines += arcs(budgets[base][0], budgets[base][1], period, clock, 6)
            lines.append("    }")
            continue
        indexes = sorted(index for index, _, _ in bits)
        if indexes != list(range(len(bits))):
            raise SystemExit(f"{arguments.pins}: bus {base} has gaps")
        lines += [f"    bus ({base}) {{", f"      bus_type : bus_{len(bits)};", f"      direction : {direction};"]
        if direction == "input":
            lines.append(f"      capacitance : {capacitance:.1f};")
        budget = {budgets.get(name) for _, name, _ in bits}
        if len(budget) != 1:
            raise SystemExit(f"{arguments.sdc}: bus {base} has bits with different budgets")
        budget = budget.pop()
        if budget:
            lines += arcs(budget[0], budget[1], period, clock, 6)
        lines.append("    }")
    lines += ["  }", "}"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(ports)} ports, {len(budgets)} with budgets at {period:.1f} ps")


main()
