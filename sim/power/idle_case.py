#!/usr/bin/env python3
"""Writes the case of the idle power study into sim/power/cases/: the four packets of the case traffic with
a stretch of background noise before the last, and prints the window of that stretch in which the block is
idle, for the periods of both revisions.

    python3 sim/power/idle_case.py            write the case and print the window
    python3 sim/power/idle_case.py --check    compare with the files in sim/power/cases/
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import packets  # noqa: E402
import prutah_model  # noqa: E402
from packets import Noise, Packet  # noqa: E402

# 802.11ay leaves at least 5,280 samples between packets. 12,000 samples are 6,000 pairs, about 6,560 cycles
# at the 962 MHz valid pattern, long enough that the window below starts after the delay line has passed
# the last sample of packet 2 and still spans more than 4,000 cycles.
IDLE_SAMPLES = 12000

SEGMENTS = [
    Noise(301),
    Packet(+1.31e6, snr_db=22, data_length=517, fractional_delay=0.10),
    Noise(prutah_model.GAP),
    Packet(-0.73e6, snr_db=30, data_length=600, fractional_delay=-0.45),
    Noise(prutah_model.GAP),
    Packet(+2.20e6, snr_db=20, data_length=455, fractional_delay=0.20),
    Noise(IDLE_SAMPLES),
    Packet(-2.05e6, snr_db=26, data_length=700, fractional_delay=0.15),
    Noise(200),
]
SEED = 1
NAME = "idle"

# The testbench releases the first reset after 40 cycles and forces the first accepted pair valid 4 edges
# later. The window starts when the last pair of packet 2 has crossed the 1,536-cycle delay line and the
# output derotator, with 300 cycles more for the pipeline on both sides of it, and ends 100 cycles before
# the first pair of packet 3 is captured.
FIRST_CAPTURE = 44
DELAY_CYCLES = 1536
AFTER_PACKET = 300
BEFORE_PACKET = 100
STF_SAMPLES = 2176
CEF_SAMPLES = 1152
PERIODS_NS = {"base": 1.04, "eco": 1.0}


def capture_edges(pairs, full_rate, pattern):
    """The capture edge of each pair, with the workload run's valid pattern and full-rate stretch."""
    edges, edge, step = [], FIRST_CAPTURE, 0
    while len(edges) < pairs:
        position = 2 * len(edges)
        if full_rate[0] <= position < full_rate[1] or pattern[step % len(pattern)]:
            edges.append(edge)
        step += 1
        edge += 1
    return edges


def toggles(real, imag, first, last):
    """Share of the 12 bits of a component that change from one pair to the next on a port, and the rms level."""
    changed = []
    for component in (real[:, first:last], imag[:, first:last]):
        for phase in (0, 1):
            words = component[:, phase::2].astype(np.int64) & 0xFFF
            flips = words[:, 1:] ^ words[:, :-1]
            changed.append(np.mean([bin(int(flip)).count("1") for flip in flips.ravel()]) / 12)
    level = np.sqrt(np.mean(real[:, first:last].astype(float) ** 2 + imag[:, first:last].astype(float) ** 2) / 2)
    return np.mean(changed), level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    builder = packets.StreamBuilder(SEED)
    bounds = []
    for segment in SEGMENTS:
        start = builder.length
        builder.add(segment)
        bounds.append((start, builder.length))
    real, imag = builder.quantized()
    records = builder.records
    prutah_model.exact_peaks(real, imag, records)
    estimates = [packets.float_estimate(real, imag, record) if record.expected else None for record in records]
    responses = [packets.expected_responses(real, imag, record) if record.expected else None for record in records]
    files = {
        f"{NAME}_samples.hex": prutah_model.sample_lines(real, imag),
        f"{NAME}_expected.hex": prutah_model.expected_lines(real.shape[1], records, estimates),
        f"{NAME}_responses.hex": prutah_model.response_lines(records, responses)[0],
    }

    # window in cycles, from the stream positions of the idle stretch
    idle_start, idle_end = bounds[6]
    packet2_stf_first = records[2].stf_last + 1 - STF_SAMPLES
    full_rate = (packet2_stf_first, records[2].stf_last + 1 + CEF_SAMPLES)
    edges = capture_edges(idle_end // 2 + 1, full_rate, packets.valid_pattern(962))
    first_edge = edges[idle_start // 2 - 1] + DELAY_CYCLES + AFTER_PACKET
    last_edge = edges[idle_end // 2] - BEFORE_PACKET
    print(f"{NAME}: {real.shape[1]} samples, {len(records)} records, idle noise at samples {idle_start} to {idle_end - 1}")
    print(f"  last pair of packet 2 captured at edge {edges[idle_start // 2 - 1]}, first of packet 3 at {edges[idle_end // 2]}")
    print(f"  window: edges {first_edge} to {last_edge}, {last_edge - first_edge} cycles")
    for revision, period in PERIODS_NS.items():
        print(f"  {revision}: from_ns = {first_edge * period:.0f}, to_ns = {last_edge * period:.0f}")

    # input bits that change a pair, background noise against the fields of packet 3
    stf_first = records[3].stf_last + 1 - STF_SAMPLES
    for label, first, last in (("idle noise", idle_start, idle_end), ("packet 3 STF", stf_first, records[3].stf_last + 1),
                               ("packet 3 CEF", records[3].stf_last + 1, records[3].stf_last + 1 + CEF_SAMPLES),
                               ("packet 3 data", records[3].stf_last + 1 + CEF_SAMPLES, bounds[7][1])):
        share, level = toggles(real, imag, first, last)
        print(f"  {label}: {share:.3f} of the bits of a component change a pair, {level:.1f} LSB rms")

    folder = ROOT / "sim" / "power" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    stale = []
    for filename, lines in files.items():
        text = "\n".join(lines) + "\n"
        path = folder / filename
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(filename)
        else:
            path.write_text(text)
    if stale:
        print("stale or missing:", " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
