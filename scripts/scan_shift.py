#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist: write the bench and its file list, then judge the simulation's log."""

import argparse
import json
import re
import sys
from pathlib import Path

PORT_REGISTERS = 2
MARGIN = 256
RING_CLOCK = """  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def module_ports(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        fail(f"no port declarations in module {top}")
    return ports


def flow_lengths(log_path):
    text = Path(log_path).read_text()
    # the last line counts, since the top links spare flops into its chains after stitching them
    partitions = list(re.finditer(r"^scan: (\d+) chains of ([\d, ]+) flops", text, re.M))
    tops = list(re.finditer(r"^scan: chains ([\d, ]+) of ([\d, ]+) flops", text, re.M))
    partition = partitions[-1] if partitions else None
    top = tops[-1] if tops else None
    if partition:
        lengths = [int(value) for value in partition.group(2).split(",")]
        if len(lengths) != int(partition.group(1)):
            fail(f"{log_path}: the scan line names {partition.group(1)} chains and {len(lengths)} lengths")
        return dict(enumerate(lengths))
    if top:
        chains = [int(value) for value in top.group(1).split(",")]
        lengths = [int(value) for value in top.group(2).split(",")]
        if len(chains) != len(lengths):
            fail(f"{log_path}: the scan line names {len(chains)} chains and {len(lengths)} lengths")
        return dict(zip(chains, lengths))
    fail(f"{log_path}: no line 'scan: ... flops'")


def bench_module(top, ports, chains, cycles):
    inputs = [name for direction, _, name in ports if direction == "input"]
    connections = []
    for direction, _, name in ports:
        if direction == "input":
            connections.append(f"    .{name} ({name})")
        elif name == "scan_out":
            connections.append("    .scan_out (scan_out)")
    declarations = []
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "ring_clk", "scan_en", "scan_in"):
            declarations.append(f"logic {width + ' ' if width else ''}{name} = '0;")
    ring = "ring_clk" in inputs
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic clk = 1'b0;
{"  logic ring_clk = 1'b0;" if ring else ""}
  logic scan_en = 1'b1;
  logic [{chains - 1}:0] scan_in = 'x;
  wire [{chains - 1}:0] scan_out;
{chr(10).join("  " + line for line in declarations)}
  logic [31:0] pattern [{chains}];

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift mode: both clocks at 10 ns. ring_clk rises 2.5 ns before clk, so that a flip-flop of the other
  // clock inside a chain passes its bit on in the same cycle and shortens the chain by one.
  always #5 clk = ~clk;
{RING_CLOCK if ring else ""}

  // one LFSR a chain, each from its own seed; inputs change at the falling edge, outputs are read there
  initial begin
    for (int chain = 0; chain < {chains}; chain++)
      pattern[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < {chains}; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {{1'b0, pattern[chain][31:1]}} ^ (pattern[chain][0] ? 32'h80200003 : 32'h0);
      end
      #1 $display("SCAN %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
"""
    return text


def bench(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    ports = module_ports(text, arguments.top)
    widths = {name: width for _, width, name in ports}
    if "scan_out" not in widths or "scan_in" not in widths:
        fail(f"{arguments.top} has no scan_in or scan_out")
    chains = int(re.match(r"\[(\d+):0\]", widths["scan_out"]).group(1)) + 1

    expected = {}
    own = flow_lengths(arguments.log)
    for chain, length in own.items():
        expected[chain] = {"length": length, "flops": length, "part": "scan flip-flops"}
    files = []
    if arguments.partition_netlist:
        partition_lengths = flow_lengths(arguments.partition_log)
        for chain in range(chains):
            if chain not in expected:
                inner = partition_lengths[chain % 4]
                expected[chain] = {"length": inner + PORT_REGISTERS, "flops": inner, "part": "partition and port registers"}
        files.append(arguments.partition_netlist)
    missing = [chain for chain in range(chains) if chain not in expected]
    if missing:
        fail(f"no expected length for chains {missing}")
    files += [arguments.netlist, str(out / "scan_shift_tb.sv")]

    cycles = max(entry["length"] for entry in expected.values()) + MARGIN
    (out / "scan_shift_tb.sv").write_text(bench_module(arguments.top, ports, chains, cycles))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "expected.json").write_text(json.dumps({"chains": chains, "cycles": cycles, "expected": expected}))
    print(f"scan shift: {arguments.top}, {chains} chains, {cycles} cycles")


def check(arguments):
    setting = json.loads(Path(arguments.expected).read_text())
    chains = setting["chains"]
    expected = {int(chain): entry for chain, entry in setting["expected"].items()}
    outputs = []
    inputs = []
    ended = False
    for line in Path(arguments.log).read_text().splitlines():
        if line.startswith("SCAN END"):
            ended = True
            continue
        match = re.match(r"^SCAN (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line)
        if not match:
            continue
        if int(match.group(1)) != len(outputs):
            fail(f"cycle {match.group(1)} out of order in {arguments.log}")
        outputs.append(match.group(2)[::-1].lower())
        inputs.append(match.group(3)[::-1].lower())
    if not ended or len(outputs) != setting["cycles"]:
        fail(f"the simulation ended after {len(outputs)} of {setting['cycles']} cycles")

    def stream(bits, chain):
        return "".join(row[chain] for row in bits)

    failures = 0
    for chain in range(chains):
        out = stream(outputs, chain)
        entry = expected[chain]
        known = [index for index, bit in enumerate(out) if bit in "01"]
        length = known[0] if known else None
        inversion = entry["flops"] % 2
        problems = []
        if length is None:
            problems.append("scan_out never known")
        else:
            if length != entry["length"]:
                problems.append(f"length {length:,}, the flow's {entry['length']:,}")
            unknown = [index for index in range(length, len(out)) if out[index] not in "01"]
            if unknown:
                problems.append(f"unknown again at cycle {unknown[0]}")
            wrong = [index for index in range(length, len(out)) if out[index] in "01"
                     and int(out[index]) != int(inputs[index - length][chain]) ^ inversion]
            if wrong:
                problems.append(f"{len(wrong)} of {len(out) - length} bits differ from the input "
                                f"{length:,} cycles before (first at cycle {wrong[0]:,})")
                for other in range(chains):
                    if other == chain:
                        continue
                    source = stream(inputs, other)
                    if all(out[index] not in "01" or int(out[index]) == int(source[index - length]) ^ inversion
                           for index in range(length, len(out))):
                        problems.append(f"carries chain {other}'s pattern")
        verdict = "ok" if not problems else "FAIL " + ", ".join(problems)
        measured = "-" if length is None else f"{length:,}"
        print(f"chain {chain:2d}: length {measured} (flow {entry['length']:,}: {entry['part']}), "
              f"{'inverted' if inversion else 'not inverted'}: {verdict}")
        failures += bool(problems)
    if failures:
        print(f"scan shift: FAIL, {failures} of {chains} chains")
        sys.exit(1)
    print(f"scan shift: PASS, {chains} chains over {setting['cycles']} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("bench")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--log", required=True, help="the placement log with the scan line")
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--partition-netlist", help="the partitions' placed netlist, for the top")
    prepare.add_argument("--partition-log", help="the partition's placement log")
    judge = commands.add_parser("check")
    judge.add_argument("--expected", required=True)
    judge.add_argument("--log", required=True)
    arguments = parser.parse_args()
    bench(arguments) if arguments.command == "bench" else check(arguments)


if __name__ == "__main__":
    main()
