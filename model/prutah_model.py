"""Writes the test inputs and expected values of the testbench into tests/cases/.

    python3 model/prutah_model.py            write every case
    python3 model/prutah_model.py --check    compare with the files in tests/cases/
"""

import argparse
import pathlib
import sys

import numpy as np

import correlator
import packets
from packets import ExactBlock, ExactPacket, LevelPacket, LoneBlock, Noise, Overlay, Packet

# echoes of 0.3 at 6, 13, 27 and 64 samples turn the response by up to half a turn
# from one bin to the next, so that bins one, two or up to 32 apart differ
MULTIPATH = [(1, 0.25), (3, 0.1), (6, 0.3), (13, 0.3), (27, 0.3), (64, 0.3)]

# Packets follow each other after at least 100 samples of noise, in which the input energy falls to
# the payload hold's end level. 802.11ay leaves at least 3 us between packets, 5,280 samples.
GAP = 300

# Exact zeros before the level packet of boundaries_hold, 800 cycles at full rate, in which the energy of
# the packet before it falls to 15 and the payload hold samples it as the background.
HOLD_SILENCE = 1600

CASES = {
    "traffic": (1, [
        Noise(301),
        Packet(+1.31e6, snr_db=22, data_length=517, fractional_delay=0.10),
        Noise(GAP),
        Packet(-0.73e6, snr_db=30, data_length=600, fractional_delay=-0.45),
        Noise(GAP),
        Packet(+2.20e6, snr_db=20, data_length=455, fractional_delay=0.20),
        Noise(GAP),
        Packet(-2.05e6, snr_db=26, data_length=700, fractional_delay=0.15),
        Noise(200),
    ]),
    "spaced": (6, [
        Noise(301),
        Packet(+0.9e6, snr_db=24, data_length=500, fractional_delay=0.05),
        Noise(1400),
        Packet(-1.6e6, snr_db=24, data_length=500, fractional_delay=0.15),
        Noise(1400),
        Packet(+2.5e6, snr_db=24, data_length=500, fractional_delay=0.10),
        Noise(200),
    ]),
    # between the two loud packets, one weak packet on each chain alone
    "offset_max": (2, [
        Noise(255),
        Packet(+2.8e6, snr_db=25, amplitude=1100, data_length=600, corner_samples=True),
        Noise(100),
    ] + [segment for chain, offset in enumerate((+1.6e6, -2.3e6, +0.4e6, -1.1e6))
         for segment in (Packet(offset, snr_db=25, amplitude=packets.WEAK_AMPLITUDE, data_length=200,
                                chains=(chain,), weak=True), Noise(100))] + [
        Packet(+4.4e6, snr_db=25, amplitude=900, data_length=200),
        Noise(100),
        Packet(-4.0e6, snr_db=25, amplitude=900, data_length=201, fractional_delay=-0.2),
        Noise(100),
        Packet(-2.8e6, snr_db=25, amplitude=1100, data_length=601, corner_samples=True, fractional_delay=0.1),
        Noise(100),
    ]),
    # Five lone blocks come first, through a second path of 0.8 at 1 sample (first path on an odd
    # index), at 4 samples (odd, then even) and at 3 samples (odd), and of 1.3 at 3 samples (first
    # path on an even index), of which the peak rule must keep only the stronger path, so that the
    # sequencer waits exactly 128 valid pairs after the one peak. The last five packets reach one
    # chain alone, at an amplitude of about 900 after the chain's gain, through a second path 1 to 4
    # samples after the first, strong enough to pass the detection threshold. The lengths set the
    # first path's peaks on odd indices for chains 0 and 1, on even indices for chains 2 and 3, and
    # on even indices for the second packet on chain 0, whose second path then falls in the same
    # pair, and the offsets lie where the coarse cordic is exact.
    "false_detect": (3, [
        Noise(300),
        LoneBlock(+0.6e6, echoes=[(1, 0.8)]),
        Noise(400),
        LoneBlock(-0.8e6, echoes=[(4, 0.8)]),
        Noise(401),
        LoneBlock(+1.5e6, echoes=[(4, 0.8)]),
        Noise(400),
        LoneBlock(-1.3e6, echoes=[(3, 1.3)]),
        Noise(401),
        LoneBlock(+2.1e6, echoes=[(3, 0.8)]),
        Noise(400),
        LoneBlock(+1.0e6),
        Noise(512),
        Packet(+1.0e6, snr_db=25, data_length=400),
        Noise(100),
        Packet(-2.045e6, snr_db=25, amplitude=1130, data_length=300, fractional_delay=0.45, echoes=[], chains=(0,)),
        Noise(100),
        Packet(+1.495e6, snr_db=25, amplitude=1040, data_length=301, echoes=[(2, 0.8)], chains=(1,)),
        Noise(100),
        Packet(-0.815e6, snr_db=25, amplitude=780, data_length=300, echoes=[(3, 0.8)], chains=(2,)),
        Noise(100),
        Packet(-1.7e6, snr_db=25, amplitude=900, data_length=300, echoes=[(1, 0.8)], chains=(0,)),
        Noise(100),
        Packet(+2.52e6, snr_db=25, amplitude=865, data_length=300, echoes=[(4, 0.8)], chains=(3,)),
        Noise(100),
    ]),
    "timeout": (4, [
        Noise(300),
        Packet(+0.9e6, train_periods=24, reversed_field=False, cef_present=False, data_length=0),
        Noise(700),
        Packet(-1.5e6, snr_db=25, data_length=400),
        Noise(700),
        Packet(-0.6e6, train_periods=24, reversed_field=False, cef_present=False, data_length=0),
        Noise(400),
    ]),
    # A packet that chain 3 sees as noise alone, then noise at the level of a packet, which tests the
    # rotation of every chain. Then a packet during which the testbench holds one chain's valid bit
    # low from the CEF on, so that its capture times out, and a packet after it.
    "fade": (7, [
        Noise(301),
        Packet(+1.2e6, snr_db=25, data_length=500, fractional_delay=0.1),
        Noise(GAP),
        Packet(-1.7e6, snr_db=25, data_length=600, chains=(0, 1, 2)),
        Noise(GAP),
        Noise(400, snr_db=0),
        Noise(1000),
        Packet(+0.8e6, snr_db=25, data_length=600),
        Noise(3400),
        Packet(-2.2e6, snr_db=25, data_length=500, fractional_delay=-0.2),
        Noise(200),
    ]),
    # Five packets 3,000 samples apart, so that a reset 600 samples before a packet leaves the
    # outputs of the packet before it whole. The lengths set odd and even CEF starts.
    "skew": (8, [
        Noise(301),
        Packet(+2.6e6, snr_db=25, data_length=500, fractional_delay=0.1),
        Noise(3000),
        Packet(-1.4e6, snr_db=25, data_length=500, fractional_delay=-0.3),
        Noise(3000),
        Packet(+0.7e6, snr_db=25, data_length=501),
        Noise(3000),
        Packet(-2.5e6, snr_db=25, data_length=500, fractional_delay=0.2),
        Noise(3001),
        Packet(+1.9e6, snr_db=25, data_length=500, fractional_delay=0.05),
        Noise(200),
    ]),
    # A packet with a payload of 27,000 samples, into which two other stations' preambles fall at a
    # similar level: one 9,150 samples into the payload (about 5,000 cycles at 962 MHz), inside any
    # payload hold, and one 20,000 samples into it, about 1,600 cycles after a hold limit of 8,192
    # valid pairs from the arming has passed. A packet follows after a gap of noise. The noise before
    # the first packet leaves time for a CONTROL write before it.
    "payload_hold": (9, [
        Noise(2400),
        Packet(+1.1e6, snr_db=25, data_length=27000, fractional_delay=0.1),
        Overlay(-1.9e6, at=9150, data_length=500, fractional_delay=-0.1),
        Overlay(+0.6e6, at=20000, data_length=500, fractional_delay=0.2),
        Noise(GAP),
        Packet(-0.9e6, snr_db=25, data_length=500),
        Noise(200),
    ]),
    # Blocks on chain 0 alone in LSB of the analysis width, without noise, at the edges of the peak rule.
    # The first fills the first whole window after the reset. The next two lie exactly on the detection
    # threshold (a peak on an even and on an odd index), the fourth has two equal paths 4 samples apart
    # whose later output is larger by 1 in |c|^2, the fifth a path of 4/3 one sample after a first path
    # on an odd index. The sixth, at one LSB on the threshold and the energy floor, leans towards the
    # output 3 samples later, which is larger but holds less than the floor's energy. Each packet's last
    # STF block is turned just past the perpendicular to the direction of its train, where the reversal
    # test gives -1, the smallest value that ends the field. The two packets differ in their chips, and
    # the testbench runs the second one cycle later against the first. The last packet comes half a
    # sample later from CEF sample 640 on, so that H1 and H2 give different slopes.
    "boundaries": (7, [
        ExactBlock(2),
        Noise(173, amplitude=0.0),
        ExactBlock(2, flips=32),
        Noise(401, amplitude=0.0),
        ExactBlock(2, flips=32),
        Noise(401, amplitude=0.0),
        ExactBlock(2, echoes=[(4, 2)], changes=[(128, 1j)]),
        Noise(401, amplitude=0.0),
        ExactBlock(3, echoes=[(1, 4)]),
        Noise(400, amplitude=0.0),
        ExactBlock(1, lean=3, lean_correlation=64),
        Noise(401, amplitude=0.0),
        ExactPacket(5 + 4j, last_correlation=-613 + 766j),
        Noise(408, amplitude=0.0),
        ExactPacket(-4 + 5j, last_correlation=771 + 617j),
        Noise(400, amplitude=0.0),
        ExactPacket(3 + 5j, late_delay=0.5),
        Noise(200, amplitude=0.0),
    ]),
    # Eight packets on chain 3 alone at an amplitude of about 850 after the chain's gain, whose offsets
    # put the coarse angle 0.23 to 0.44 degree from the nearest decision of the coarse cordic, so that
    # the coarse step is held to the cordic's own value. An error of 32 in the Q part of each previous
    # peak of the train, which the correlator's integer model gives as 0.29 to 0.95 degree, would move
    # each of them by a cordic step.
    "coarse_margin": (10, [Noise(301)] + [
        segment for offset in (-2.59e6, -1.847e6, -1.12e6, -0.364e6, +0.3814e6, +1.1193e6, +1.867e6, +2.6275e6)
        for segment in (Packet(offset, snr_db=25, amplitude=1030, data_length=200, chains=(3,)), Noise(100))
    ]),
    "previous_step": (5, [
        Noise(300),
        Packet(-1.2e6, snr_db=25, data_length=701),
        Noise(GAP),
        Packet(+2.0e6, snr_db=25, data_length=500, fractional_delay=0.05, echoes=MULTIPATH),
        Noise(100),
    ]),
    # The detection mask's cases. One packet on each chain alone, 600 samples apart, so that CONTROL can
    # be written between them while the sequencer is idle.
    "lone_chains": (11, [Noise(301)] + [
        segment for chain, offset in enumerate((+1.21e6, -0.66e6, +2.05e6, -1.83e6))
        for segment in (Packet(offset, snr_db=25, amplitude=900, data_length=300, chains=(chain,)), Noise(600))
    ]),
    # Five packets on all four chains. Chain 0 receives packet 1 one sample early, so that its field ends
    # on the earlier sample of the pair whose later sample ends the others' fields. Packet 3 reaches
    # chain 0 at 0.4 of the others' level, where the estimator's coarse step from chain 0's product alone
    # lies 41 units from that of the four chains' sum. Chain 2 receives packet 4 four samples early, so
    # that its field ends two pairs before the others' and its coarse product is not summed.
    "mask_traffic": (12, [
        Noise(301),
        Packet(+1.3e6, snr_db=25, data_length=300, fractional_delay=0.1),
        Noise(301),
        Packet(-0.8e6, snr_db=25, data_length=300, chain_advance=(1, 0, 0, 0)),
        Noise(800),
        Packet(+2.1e6, snr_db=25, data_length=300),
        Noise(600),
        Packet(-1.7e6, snr_db=25, data_length=300, chain_scale=(0.4, 1.0, 1.0, 1.0)),
        Noise(300),
        Packet(+0.7e6, snr_db=25, data_length=300, chain_advance=(0, 0, 4, 0), coarse_chains=(0, 1, 3)),
        Noise(200),
    ]),
    # A packet whose payload of 4,200 samples holds another station's preamble on chain 1 alone, 4 dB
    # above the payload, whose field ends about 1,800 samples after the packet is armed. A packet follows.
    "mask_hold": (13, [
        Noise(301),
        Packet(+1.4e6, snr_db=25, data_length=4200, fractional_delay=0.05),
        Overlay(-1.2e6, at=600, amplitude=1100, data_length=200, chains=(1,)),
        Noise(300),
        Packet(-2.0e6, snr_db=25, data_length=300),
        Noise(200),
    ]),
}


# The case boundaries unchanged, then a noiseless packet on every chain at +1.05 MHz, which the
# boundaries run feeds at full rate like all after its second packet. Every STF and CEF pair of that
# packet sums 954 in the payload hold's energy, so that the hold's level is exactly 15,264 and its end
# level 3,827. Its payload of 6,000 samples sums 239 a pair, whose energy settles at 3,839, 12 above
# that end level and 12 below the end level of a background 32 higher. Another station's preamble,
# which must not be armed, falls 1,500 samples into that payload. After as many exact zeros as before
# the level packet, the half-sample packet of boundaries comes again with the same samples, so that the
# store is read back on a packet whose H1 and H2 have different slopes.
CASES["boundaries_hold"] = (CASES["boundaries"][0], CASES["boundaries"][1] + [
    Noise(HOLD_SILENCE, amplitude=0.0),
    LevelPacket(+1.05e6, count=119, count_zero_even=121, payload_count=30, payload_zero_even=29, data_length=6000,
                echoes=MULTIPATH),
    Overlay(-1.9e6, at=1500, amplitude=1400, data_length=300, fractional_delay=0.1, expected=False),
    Noise(HOLD_SILENCE, amplitude=0.0),
    ExactPacket(3 + 5j, late_delay=0.5, repeat_data=True),
    Noise(200, amplitude=0.0),
])

# cases in which every end of field that the correlator finds must be one that a record lists
LISTED_ENDS = ("lone_chains", "mask_traffic", "mask_hold")

PHASE_TOLERANCE = round(packets.PHASE_TOLERANCE_DEGREES / 360 * 2 ** packets.STEP_BITS)
WORDS_PER_PACKET = 12
FORMAT_VERSION = 2


def word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def sample_lines(real, imag):
    lines = []
    for position in range(real.shape[1]):
        text = ""
        for chain in reversed(range(packets.CHAINS)):
            text += f"{imag[chain, position] & 0xFFF:03x}{real[chain, position] & 0xFFF:03x}"
        lines.append(text)
    return lines


def expected_lines(count, records, estimates):
    lines = [word(count), word(len(records)), word(FORMAT_VERSION), word(0)]
    for record, estimate in zip(records, estimates):
        flags = ((1 if record.expected else 0) | (2 if record.kind == "train" else 0)
                 | (4 if record.kind == "lone" else 0) | (8 if record.weak else 0)
                 | (16 if record.kind == "overlay" else 0))
        coarse, total, timing = estimate if estimate else (0.0, 0.0, 0.0)
        coarse_step, coarse_tolerance = packets.expected_coarse(coarse, record.step)
        lines += [
            word(record.stf_last),
            word(round(record.step * 16)),
            word(packets.STEP_TOLERANCE),
            word(PHASE_TOLERANCE),
            word(round(record.timing * 64)),
            word(packets.TIMING_TOLERANCE),
            word(flags),
            word(record.auxiliary),
            word(coarse_tolerance),
            word(round(coarse_step * 16)),
            word(round(total * 16)),
            word(round(timing * 64)),
        ]
    return lines


def bin_word(value):
    real = int(np.clip(round(value.real), -32768, 32767))
    imag = int(np.clip(round(value.imag), -32768, 32767))
    return f"{imag & 0xFFFF:04x}{real & 0xFFFF:04x}"


def response_lines(records, responses):
    """Words to read back from the response store, for each record, chain and response.

    Each entry is the word address (bit 6 for H2), then bin a and bin a + 64 with Q in the
    upper 16 bits and I in the lower 16.
    """
    lines = [word(packets.RESPONSE_WORDS), word(len(records)), word(1), word(packets.RESPONSE_TOLERANCE)]
    coverage = []
    for record, response in zip(records, responses):
        covered = np.zeros(6, dtype=bool)
        for chain in range(packets.CHAINS):
            for half in range(2):
                if response is None:
                    lines += [word(0)] * (3 * packets.RESPONSE_WORDS)
                    continue
                words, bits = packets.discriminating_words(response[chain, half], packets.RESPONSE_WORDS,
                                                           2 * packets.RESPONSE_TOLERANCE)
                covered |= bits
                for address in words:
                    lines += [word(64 * half + address), bin_word(response[chain, half, address]),
                              bin_word(response[chain, half, address + 64])]
        coverage.append(covered if response is not None else None)
    return lines, coverage


def exact_peaks(real, imag, records):
    """Puts each lone block's peak where the correlator's peak rule finds it, the earliest of all chains.

    The testbench times the sequencer's wait from that peak. The peaks of one block must fall in one
    pair, so that the sequencer sees one peak. A packet whose STF ends in a turned block must end its
    field there.
    """
    chains = [correlator.Correlator(real[chain], imag[chain]) for chain in range(packets.CHAINS)]
    tests = {}
    for index, record in enumerate(records):
        if record.kind == "lone":
            nominal = record.auxiliary
            found = [n for chain in chains for n in chain.peaks(nominal - 16, nominal + 16)]
            if not found or max(found) // 2 != min(found) // 2:
                raise RuntimeError(f"record {index}: peaks {found} of a lone block, expected one pair")
            record.auxiliary = int(min(found))
        elif record.description == "exact packet":
            for chain in chains:
                peaks = chain.peaks(record.stf_last - 17 * 128, record.stf_last + 4)
                if not peaks:
                    continue
                values = {n: chain.value(n) for n in peaks}
                tested, ends = correlator.train(peaks, values)
                if [n for n, _ in ends] != [record.stf_last]:
                    raise RuntimeError(f"record {index}: the exact packet's field ends at {ends}")
                tests[index] = dict(tested)[record.stf_last]
            if index not in tests:
                raise RuntimeError(f"record {index}: no chain ends the exact packet's field")
    return tests


def field_ends(real, imag):
    """Every end of field that the correlator finds, with its coarse product, for each chain."""
    ends = []
    for chain in range(packets.CHAINS):
        model = correlator.Correlator(real[chain], imag[chain])
        peaks = model.peaks()
        _, chain_ends = correlator.train(peaks, {n: model.value(n) for n in peaks})
        ends += [(chain, int(n), product) for n, product in chain_ends]
    return ends


def listed_ends(real, imag, records):
    """Checks that the chains end their fields exactly where the records say, and nowhere else."""
    found = field_ends(real, imag)
    listed = {(chain, end) for record in records for chain, end in record.chain_ends}
    seen = {(chain, end) for chain, end, _ in found}
    if seen != listed:
        raise RuntimeError(f"ends of field {sorted(seen - listed)} not listed, {sorted(listed - seen)} not found")
    return found


def energy_sums(real, imag):
    """Each pair's sum of |I| + |Q| over the four chains on the upper eight bits, a negative component in
    ones' complement, as the payload hold's energy adds it."""
    def counts(values):
        bits = ((values & 0xFFF) >> 4) & 0x7F
        return np.where(values < 0, 0x7F - bits, bits)
    per_sample = np.sum(counts(real) + counts(imag), axis=0)
    pairs = len(per_sample) // 2
    return per_sample[0:2 * pairs:2] + per_sample[1:2 * pairs:2]


# The energy of zeros settles at 15 after any activity, and the mutant check's fault of the sampled idle
# energy with bit 5 stuck at 1 reads it as 47. The payload's energy must have settled before the arming,
# which the boundaries run sees 425 cycles after the level packet's payload starts.
SETTLED_BACKGROUND = 15
FAULTY_BACKGROUND = 47
HOLD_MARGIN = 8
HOLD_SETTLE_PAIRS = 256


def hold_levels(real, imag, record):
    """Level, end levels and payload energies of a level packet that comes wholly at full rate.

    The energy e <- e - e / 16 + x rises from below to exactly 16 x on the STF, so the level does not
    depend on the cycle in which the design takes it, and falls from above to 16 x + 15 on the payload.
    The payload's energy must keep the hold with the settled background and, settled, end it with the
    faulty one.
    """
    sums = energy_sums(real, imag)
    stf_start = record.stf_last + 1 - packets.STF_LENGTH
    data_start = record.cef_start + packets.CEF_LENGTH
    if stf_start % 2 or np.any(real[:, stf_start - HOLD_SILENCE:stf_start]) or np.any(
            imag[:, stf_start - HOLD_SILENCE:stf_start]):
        raise RuntimeError("the level packet must start on a pair after its silence")
    energy = SETTLED_BACKGROUND
    field = []
    for x in sums[stf_start // 2:data_start // 2]:
        energy = energy - (energy >> 4) + int(x)
        field.append(energy)
    level = field[-1]
    if any(value != level for value in field[-(packets.CEF_LENGTH // 2 + 64):]):
        raise RuntimeError("the level packet's energy is not settled at the end of its STF")
    payload = [int(x) for x in sums[data_start // 2:record.payload_end // 2]]
    energies = []
    for x in payload:
        energy = energy - (energy >> 4) + x
        energies.append(energy)
    settled = energies[HOLD_SETTLE_PAIRS]
    if any(value != 16 * payload[0] + 15 for value in energies[HOLD_SETTLE_PAIRS // 2:HOLD_SETTLE_PAIRS + 1]):
        raise RuntimeError("the level packet's payload energy is not settled")
    lowest = min(energies)
    end = SETTLED_BACKGROUND + ((level - SETTLED_BACKGROUND) >> 2)
    faulty_end = FAULTY_BACKGROUND + ((level - FAULTY_BACKGROUND) >> 2)
    if lowest - end < HOLD_MARGIN or faulty_end - settled < HOLD_MARGIN:
        raise RuntimeError(f"payload energy {settled}, lowest {lowest}, not {HOLD_MARGIN} inside end levels"
                           f" {end} and {faulty_end}")
    return level, end, faulty_end, settled, lowest, min(payload), max(payload)


# arctangent of 2^-i in 2^20 units a turn, as the estimator's cordic holds it
CORDIC_ARCTANGENT = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304]


def estimator_coarse(products):
    """Coarse step that the estimator's integer path gives on the field products of some chains.

    Bits [23:8] of each product are summed, and bits [17:2] of the sum enter the eight-iteration
    vectoring cordic, whose quadrant pre-rotation takes the one's complement of a vector in the left half
    plane. The step is the angle divided by 128, rounded half up.
    """
    x = sum(product[0] >> 8 for product in products) >> 2
    y = sum(product[1] >> 8 for product in products) >> 2
    angle = 0
    if x < 0:
        x, y = ~x, ~y
        angle = 1 << (packets.STEP_BITS - 1)
    for iteration, arctangent in enumerate(CORDIC_ARCTANGENT):
        if y < 0:
            x, y = x - (y >> iteration), y + (x >> iteration)
            angle -= arctangent
        else:
            x, y = x + (y >> iteration), y - (x >> iteration)
            angle += arctangent
    angle = (angle + (1 << (packets.STEP_BITS - 1))) % (1 << packets.STEP_BITS) - (1 << (packets.STEP_BITS - 1))
    return (angle + 64) >> 7


def build(name):
    seed, segments = CASES[name]
    builder = packets.StreamBuilder(seed)
    for segment in segments:
        builder.add(segment)
    real, imag = builder.quantized()
    tests = exact_peaks(real, imag, builder.records)
    ends = listed_ends(real, imag, builder.records) if name in LISTED_ENDS else None
    for record in builder.records:
        if record.description == "level packet":
            hold_levels(real, imag, record)
    return real, imag, builder.records, tests, ends


def summary(name, real, imag, records, estimates, coverage, tests, ends):
    print(f"{name}: {real.shape[1]} samples, {len(records)} records")
    for index, (record, estimate, covered) in enumerate(zip(records, estimates, coverage)):
        if index in tests:
            print(f"  {record.description}: reversal test {tests[index]} at the last STF sample")
        if ends is not None and record.chain_ends:
            own = [(chain, end, product) for chain, end, product in ends if (chain, end) in record.chain_ends]
            summed = [product for chain, _, product in own if chain in record.coarse_chains]
            alone = " ".join(f"{estimator_coarse([product])}" for _, _, product in own)
            print(f"  {record.description}: ends of field {[(chain, end) for chain, end, _ in own]},"
                  f" estimator's coarse step {estimator_coarse(summed)}, from each of those chains alone {alone}")
        if record.description == "level packet":
            level, end, faulty_end, settled, lowest, smallest, largest = hold_levels(real, imag, record)
            print(f"  {record.description}: level {level}, end level {end}, {faulty_end} with the background at"
                  f" {FAULTY_BACKGROUND}, payload energy settled at {settled}, lowest {lowest}, pair sums"
                  f" {smallest} to {largest}")
        if record.expected:
            coarse, total, timing = estimate
            quantized = packets.float_estimate(real, imag, record, packets.COARSEST_WIDTH)
            bits = "".join(str(bit) for bit in range(6) if covered[bit])
            coarse_step, coarse_tolerance = packets.expected_coarse(coarse, record.step)
            print(f"  {record.description}: last STF sample {record.stf_last}, CEF start {record.cef_start}"
                  f" ({'odd' if record.cef_start % 2 else 'even'}), step {record.step:.1f},"
                  f" coarse {coarse_step:.1f} within {coarse_tolerance},"
                  f" float coarse {coarse - record.step:+.1f} ({quantized[0] - record.step:+.1f} at width"
                  f" {packets.COARSEST_WIDTH}), float total {total - record.step:+.2f}"
                  f" ({quantized[1] - record.step:+.2f}), timing {record.timing * 64:+.1f}/64, float"
                  f" {(timing - record.timing) * 64:+.2f} ({(quantized[2] - record.timing) * 64:+.2f}),"
                  f" address bits seen {bits}")
        elif record.kind == "overlay":
            print(f"  {record.description}: last STF sample {record.stf_last}, another station's, not to be armed")
        else:
            print(f"  {record.description}: last peak at {record.auxiliary}")
            if record.kind == "lone":
                chain = correlator.Correlator(real[0], imag[0])
                print(f"    chain 0: |c|^2 {chain.magnitude[record.auxiliary]}, threshold margin"
                      f" {chain.margin(record.auxiliary)}")
    clipped = np.sum((np.abs(real) >= 2047) | (np.abs(imag) >= 2047))
    print(f"  components at full scale: {clipped}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)

    files = {}
    for name in CASES:
        real, imag, records, tests, ends = build(name)
        estimates = [packets.float_estimate(real, imag, record) if record.expected else None for record in records]
        responses = [packets.expected_responses(real, imag, record) if record.expected else None
                     for record in records]
        files[f"{name}_samples.hex"] = sample_lines(real, imag)
        files[f"{name}_expected.hex"] = expected_lines(real.shape[1], records, estimates)
        files[f"{name}_responses.hex"], coverage = response_lines(records, responses)
        if not arguments.quiet:
            summary(name, real, imag, records, estimates, coverage, tests, ends)
    for clock in (962, 1000):
        files[f"valid_{clock}.hex"] = [str(bit) for bit in packets.valid_pattern(clock)]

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
