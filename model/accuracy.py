"""Worst errors of est_coarse_step, est_step and est_timing at the analysis width as built.

    python3 model/accuracy.py                       draw every class and write model/accuracy.csv
    python3 model/accuracy.py --check               rerun each class's worst packets and its first 40
                                                    packets, and compare them with the table
    python3 model/accuracy.py --show CLASS PACKET   print one packet's conditions and estimates
    python3 model/accuracy.py --case DIR CLASS PACKET [CLASS PACKET ...]
                                                    write those packets as the testbench's case accuracy

The estimates follow the design's integer arithmetic from the 12-bit samples on: the correlator and
its train (correlator.py), the estimator's coarse path (prutah_model.estimator_coarse), the coarse
derotator with its table of 128 points a turn, the FFT with its 9-bit twiddles and rounded products,
the combiner's reference spectra and scaling, the estimator's 10-bit operands, its normalization and
its twelve cordic iterations. Each chain's coarse derotator phase depends on the packets before and on
the chain's lag, so each packet draws it for every chain. The top-level testbench's workload run on 40
cases of twelve packets from these classes, written with --case, gave the same est_coarse_step,
est_step, est_timing and est_cef_start in all 472 packets that it armed, with each chain's derotator
phase read from the RTL at CEF sample 640, and the same coarse step for the 8 packets whose fields
ended early.
"""

import argparse
import csv
import multiprocessing
import pathlib
import sys
import time

import numpy as np

import correlator
import golay
import packets
import prutah_model
from packets import Noise, Packet

WIDTH = correlator.ANALYSIS_WIDTH
STEP_BITS = packets.STEP_BITS
TURN = 1 << STEP_BITS
MAX_OFFSET_HZ = 2.8e6
LEAD = 300
TAIL = 300
DATA_LENGTH = 64
PROCESSES = 4
TABLE = pathlib.Path(__file__).resolve().parent / "accuracy.csv"
SEED = 26

# share of cycles with the valid bit low at 1.0 GHz, the larger of the two rates
GAP_SHARE = 0.12

# The estimator sums the coarse products of the chains that flag in the first cycle or the two after it.
COARSE_SUM_CYCLES = 2

# coarse derotator: 2^(WIDTH + 2) points a turn at a scale of 2^(WIDTH + 1)
DEROTATOR_INDEX_BITS = WIDTH + 2
DEROTATOR_AMPLITUDE_BITS = WIDTH + 1

# FFT twiddles of WIDTH + 4 bits with WIDTH + 2 fraction bits
TWIDDLE_FRACTION = WIDTH + 2

# combiner: reference spectra in 2^-6, products scaled by 2^-(WIDTH + 4)
REFERENCE_FRACTION = 6
COMBINER_SHIFT = WIDTH + 4

# estimator: upper 10 bits of each 16-bit component, a constant one below the LSB
OPERAND_SHIFT = 6
NORMALIZE_CYCLES = 10
FINE_ARCTANGENT = prutah_model.CORDIC_ARCTANGENT + [652, 326, 163, 81]


def quarter_sine(address_bits, amplitude_bits):
    """Sine and cosine of the first quadrant, rounded as the sine table rounds its master table."""
    master = np.round(2.0 ** 20 * np.sin(np.pi / 2 * np.arange(257) / 256)).astype(np.int64)
    quarter = 1 << address_bits
    spacing = 256 // quarter
    half = 1 << (20 - amplitude_bits - 1)
    positions = np.arange(quarter)
    sine = (master[positions * spacing] + half) >> (20 - amplitude_bits)
    cosine = (master[(quarter - positions) * spacing] + half) >> (20 - amplitude_bits)
    return sine, cosine


DEROTATOR_SINE, DEROTATOR_COSINE = quarter_sine(DEROTATOR_INDEX_BITS - 2, DEROTATOR_AMPLITUDE_BITS)


def twiddle_cosine(exponent):
    """cos(2 pi n / 128) rounded to 2^-TWIDDLE_FRACTION, as the FFT rounds it."""
    angle = np.asarray(exponent) % 128
    folded = np.select([angle < 32, angle < 64, angle < 96], [angle, 64 - angle, angle - 64], 128 - angle)
    quarter = np.round(2.0 ** 20 * np.cos(2 * np.pi * folded / 128)).astype(np.int64)
    magnitude = (quarter + (1 << (19 - TWIDDLE_FRACTION))) >> (20 - TWIDDLE_FRACTION)
    return np.where((angle >= 32) & (angle < 96), -magnitude, magnitude)


def reverse_bits(value, bits=6):
    return int(f"{value:0{bits}b}"[::-1], 2)


POSITIONS = np.arange(64)
TWIDDLE_EXPONENTS = [
    2 * (POSITIONS % 16) * ((POSITIONS // 32) % 2 + 2 * ((POSITIONS // 16) % 2)),
    8 * (POSITIONS % 4) * ((POSITIONS // 8) % 2 + 2 * ((POSITIONS // 4) % 2)),
    np.array([reverse_bits(p) for p in POSITIONS]),
]
TWIDDLES = [(twiddle_cosine(e), twiddle_cosine(e + 32)) for e in TWIDDLE_EXPONENTS]
BIN_OF_POSITION = TWIDDLE_EXPONENTS[2]


def reference_spectra():
    """Ga128 and Gb128 spectra in 2^-REFERENCE_FRACTION, rounded half up, as the combiner holds them."""
    tables = []
    for sequence in (golay.GA128, golay.GB128):
        spectrum = np.fft.fft(sequence.astype(float))
        scale = 2 ** REFERENCE_FRACTION
        tables.append((np.floor(spectrum.real * scale + 0.5).astype(np.int64),
                       np.floor(spectrum.imag * scale + 0.5).astype(np.int64)))
    return tables


REFERENCES = reference_spectra()


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    return ((value + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def coarse_derotate(i, q, phase):
    """Analysis samples turned by -2 pi phase / 2^20, the index taken from the top bits of the phase."""
    index = (phase >> (STEP_BITS - DEROTATOR_INDEX_BITS)) & ((1 << DEROTATOR_INDEX_BITS) - 1)
    quadrant = index >> (DEROTATOR_INDEX_BITS - 2)
    address = index & ((1 << (DEROTATOR_INDEX_BITS - 2)) - 1)
    folded_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [i, q, -i], -q)
    folded_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q, -i, -q], i)
    sine = DEROTATOR_SINE[address]
    cosine = DEROTATOR_COSINE[address]
    half = 1 << (DEROTATOR_AMPLITUDE_BITS - 1)
    rotated_i = (folded_i * cosine + folded_q * sine + half) >> DEROTATOR_AMPLITUDE_BITS
    rotated_q = (folded_q * cosine - folded_i * sine + half) >> DEROTATOR_AMPLITUDE_BITS
    return saturate(rotated_i, WIDTH), saturate(rotated_q, WIDTH)


def fft_lane(real, imag, lane):
    """64-point radix-2^2 transform of one lane in the FFT's order of positions, with its roundings."""
    real = real.copy()
    imag = imag.copy()
    for stage in range(1, 7):
        distance = 64 >> stage
        first = POSITIONS[(POSITIONS & distance) == 0]
        second = first + distance
        head_real, head_imag = real[..., first], imag[..., first]
        operand_real, operand_imag = real[..., second], imag[..., second]
        if stage % 2 == 0:
            swap = (second & (2 * distance)) != 0
            operand_real, operand_imag = (np.where(swap, operand_imag, operand_real),
                                          np.where(swap, -operand_real, operand_imag))
        real[..., first], imag[..., first] = head_real + operand_real, head_imag + operand_imag
        real[..., second], imag[..., second] = head_real - operand_real, head_imag - operand_imag
        group = stage // 2 - 1
        if stage % 2 == 0 and (group < 2 or lane == 1):
            cosine, sine = TWIDDLES[group]
            half = 1 << (TWIDDLE_FRACTION - 1)
            bits = WIDTH + 3 + 2 * group
            rotated_real = (real * cosine - imag * sine + half) >> TWIDDLE_FRACTION
            rotated_imag = (real * sine + imag * cosine + half) >> TWIDDLE_FRACTION
            real, imag = saturate(rotated_real, bits), saturate(rotated_imag, bits)
    return real, imag


def fft128(real, imag):
    """Bins 0 to 127 of each 128-sample block along the last axis, from the lanes of even and odd samples."""
    even_real, even_imag = fft_lane(real[..., 0::2], imag[..., 0::2], 0)
    odd_real, odd_imag = fft_lane(real[..., 1::2], imag[..., 1::2], 1)
    out_real = np.zeros(real.shape, dtype=np.int64)
    out_imag = np.zeros(real.shape, dtype=np.int64)
    out_real[..., BIN_OF_POSITION] = even_real + odd_real
    out_imag[..., BIN_OF_POSITION] = even_imag + odd_imag
    out_real[..., BIN_OF_POSITION + 64] = even_real - odd_real
    out_imag[..., BIN_OF_POSITION + 64] = even_imag - odd_imag
    return out_real, out_imag


def combine(real, imag):
    """H1 and H2 from the bins of blocks two to nine (axis -2), in the combiner's units and saturation."""
    responses_real = np.zeros(real.shape[:-2] + (2, 128), dtype=np.int64)
    responses_imag = np.zeros(real.shape[:-2] + (2, 128), dtype=np.int64)
    half = 1 << (COMBINER_SHIFT - 1)
    for block in range(8):
        reference_real, reference_imag = REFERENCES[block % 2]
        x_real, x_imag = real[..., block, :], imag[..., block, :]
        term_real = wrap((x_real * reference_real + x_imag * reference_imag + half) >> COMBINER_SHIFT, 16)
        term_imag = wrap((x_imag * reference_real - x_real * reference_imag + half) >> COMBINER_SHIFT, 16)
        sign = 1 if block in (0, 5) else -1
        target = block // 4
        base_real = 0 if block % 4 == 0 else responses_real[..., target, :]
        base_imag = 0 if block % 4 == 0 else responses_imag[..., target, :]
        responses_real[..., target, :] = saturate(base_real + sign * term_real, 16)
        responses_imag[..., target, :] = saturate(base_imag + sign * term_imag, 16)
    return responses_real, responses_imag


def operand(value):
    return 2 * (value >> OPERAND_SHIFT) + 1


def product_sum(u_real, u_imag, v_real, v_imag):
    """Sum of u conj(v) over all elements, on the estimator's operands, wrapped to the accumulator's 32 bits.

    The estimator's 24-bit sums of four products would need four responses near full scale to overflow.
    """
    u_real, u_imag, v_real, v_imag = (operand(x) for x in (u_real, u_imag, v_real, v_imag))
    total_real = int(np.sum(u_real * v_real + u_imag * v_imag))
    total_imag = int(np.sum(u_imag * v_real - u_real * v_imag))
    return wrap(total_real, 32), wrap(total_imag, 32)


def normalized(vector):
    """Both parts shifted left together, by four or by one, while room remains, then bits [31:16]."""
    real, imag = vector
    for _ in range(NORMALIZE_CYCLES):
        if all(-(1 << 26) <= x < (1 << 26) for x in (real, imag)):
            real, imag = real << 4, imag << 4
        elif all(-(1 << 29) <= x < (1 << 29) for x in (real, imag)):
            real, imag = real << 1, imag << 1
    return real >> 16, imag >> 16


def cordic_angle(x, y, arctangents=FINE_ARCTANGENT):
    """Angle in 2^-20 turn of a vectoring cordic behind the quadrant pre-rotation, signed."""
    angle = 0
    if x < 0:
        x, y = ~x, ~y
        angle = TURN // 2
    for iteration, arctangent in enumerate(arctangents):
        if y < 0:
            x, y = x - (y >> iteration), y + (x >> iteration)
            angle -= arctangent
        else:
            x, y = x + (y >> iteration), y - (x >> iteration)
            angle += arctangent
    return (angle + TURN // 2) % TURN - TURN // 2


def design_estimates(real, imag, first_sample, start_phase, gaps=(False, False)):
    """est_coarse_step, est_step, est_timing and est_cef_start of the first packet from first_sample on.

    The start phase is each chain's coarse derotator phase at sample zero, in 2^-20 turn, or one for all.
    Returns None when no chain ends a field there. The coarse product sums the chains whose fields end
    within COARSE_SUM_CYCLES cycles of the first end, counting a cycle for each later pair and one for
    each gap, a cycle with the valid bit low before the first or second pair after the first end.
    """
    ends = []
    for chain in range(packets.CHAINS):
        model = correlator.Correlator(real[chain], imag[chain])
        peaks = model.peaks(first_sample)
        _, chain_ends = correlator.train(peaks, {n: model.value(n) for n in peaks})
        if chain_ends:
            ends.append((int(chain_ends[0][0]), chain, chain_ends[0][1]))
    if not ends:
        return None
    first_pair = min(end for end, _, _ in ends) >> 1
    flagged = sorted((chain, end) for end, chain, _ in ends if end >> 1 == first_pair)
    cef_start = flagged[0][1] + 1
    cycles = [0] + [1 + k + sum(gaps[:k + 1]) for k in range(len(gaps))]
    summed = [pair for pair, cycle in enumerate(cycles) if cycle <= COARSE_SUM_CYCLES]
    products = [product for end, _, product in ends if (end >> 1) - first_pair in summed]
    coarse_step = prutah_model.estimator_coarse(products)

    # analysis samples from CEF sample 128, turned by the coarse derotator
    positions = cef_start + 128 + np.arange(1024)
    i = correlator.quantize(real[:, positions])
    q = correlator.quantize(imag[:, positions])
    phase = (np.reshape(start_phase, (-1, 1)) + coarse_step * positions) % TURN
    i, q = coarse_derotate(i, q, phase)
    bins_real, bins_imag = fft128(i.reshape(packets.CHAINS, 8, 128), q.reshape(packets.CHAINS, 8, 128))
    h_real, h_imag = combine(bins_real, bins_imag)

    # slope over both responses without the pair of bins 63 and 64, cross of H2 and H1
    later = np.array([k for k in range(1, 129) if k != 64]) % 128
    earlier = np.array([k for k in range(0, 128) if k != 63])
    slope = product_sum(h_real[..., later], h_imag[..., later], h_real[..., earlier], h_imag[..., earlier])
    cross = product_sum(h_real[:, 1], h_imag[:, 1], h_real[:, 0], h_imag[:, 0])
    cross_angle = cordic_angle(*normalized(cross))
    slope_angle = cordic_angle(*normalized(slope))
    residual = (cross_angle + 256) >> 9
    timing = (64 - slope_angle) >> 7
    step = int(wrap(coarse_step + residual, STEP_BITS))
    return {"coarse_step": coarse_step, "step": step, "timing": timing, "cef_start": cef_start,
            "ends": sorted((chain, end) for end, chain, _ in ends), "summed": len(products)}


def noiseless_timing(builder, offset_hz, cef_start):
    """Slope estimate in 1/64 sample of the packet's channel without noise and offset, at this CEF start."""
    clean = np.array(builder.clean)
    positions = np.arange(clean.shape[1] - LEAD)
    clean[:, LEAD:] *= np.exp(-2j * np.pi * offset_hz / packets.SAMPLE_RATE * positions)
    return packets.slope_timing(packets.cef_responses(clean, cef_start)) * 64


def uniform(rng, low, high):
    return float(rng.uniform(low, high))


class Conditions:
    """One class of packets, each of which draws its offset, SNR, level, fractional delay and channel.

    The level is the root of the summed squares of the chip amplitudes of the chains that receive the
    packet, in 12-bit units, each chain's amplitude being the packet's amplitude A times the chain's
    gain. The noise on every chain is A 10^(-SNR / 20), and the paths' amplitudes are given as
    fractions of A. Every path passes the fractional delay of the model's channel.
    """

    def __init__(self, name, text, paths, snr=(20, 50), level=(768, 2000), offset_units=None,
                 chains=None, spread=0, within=True):
        self.name = name
        self.text = text
        self.paths = paths
        self.snr = snr
        self.level = level
        self.offset_units = offset_units
        self.chains = chains
        self.spread = spread
        self.within = within

    def description(self):
        def span(low, high):
            return f"{low:g}" if low == high else f"{low:g} to {high:g}"
        offsets = ("offsets within 2.8 MHz" if self.offset_units is None
                   else f"offsets within {self.offset_units} units")
        return f"{self.text}, SNR {span(*self.snr)} dB, level {span(*self.level)}, {offsets}"

    def draw(self, rng):
        if self.offset_units is None:
            offset_hz = uniform(rng, -MAX_OFFSET_HZ, MAX_OFFSET_HZ)
        else:
            offset_hz = uniform(rng, -self.offset_units, self.offset_units) * packets.STEP_UNIT_HZ
        chains = (0, 1, 2, 3)
        if self.chains is not None:
            count = int(rng.integers(self.chains[0], self.chains[1] + 1))
            chains = tuple(sorted(int(chain) for chain in rng.choice(packets.CHAINS, count, replace=False)))
        delays = (0,) * packets.CHAINS
        if self.spread:
            delays = tuple(int(delay) for delay in rng.integers(0, self.spread + 1, packets.CHAINS))
        first, echoes = self.paths(rng)
        return {
            "offset_hz": offset_hz,
            "snr_db": uniform(rng, *self.snr),
            "level": uniform(rng, *self.level),
            "fractional_delay": uniform(rng, -0.45, 0.2),
            "first": first,
            "echoes": echoes,
            "chains": chains,
            "delays": delays,
            "start_phase": tuple(int(phase) for phase in rng.integers(0, TURN, packets.CHAINS)),
            "gaps": tuple(bool(x < GAP_SHARE) for x in rng.random(2)),
        }


def model_paths(rng):
    return 1.0, [(1, 0.25), (3, 0.1)]


def near_path(rng):
    delay = int(rng.integers(1, 5))
    return 1.0, [(delay, uniform(rng, 0.1, 0.5 if delay == 1 else 0.9))]


def adjacent_paths(rng):
    first = uniform(rng, 0.6, 0.8)
    return first, [(1, uniform(rng, 0.6, 0.8) / first)]


def later_path(low, high, ratio):
    def paths(rng):
        return 1.0, [(int(rng.integers(low, high + 1)), uniform(rng, *ratio))]
    return paths


def single_path(rng):
    return 1.0, []


# The interface's conditions are SNR of 20 dB or more, offsets up to 2.8 MHz and a level of 768 or more.
# The classes within them add a channel whose first path is the strongest, with a path one sample
# after it at no more than half its amplitude and every other path at no more than 0.9 of it, seen by
# every chain within one sample of the others. The last three classes lie outside that channel, as
# some of the cases that missed the stated limits did.
CLASSES = [
    Conditions("model_channel", "model channel, paths 1, 0.25 and 0.1 at 0, 1 and 3 samples", model_paths),
    Conditions("small_offset", "model channel", model_paths, snr=(30, 60), offset_units=100),
    Conditions("low_level", "model channel", model_paths, level=(768, 900)),
    Conditions("fewer_chains", "model channel on 1 to 3 chains, noise alone on the others", model_paths,
               level=(768, 1600), chains=(1, 3)),
    Conditions("chain_skew", "model channel, each chain's paths 0 or 1 sample late", model_paths, spread=1),
    Conditions("near_path", "second path 1 sample later at 0.1 to 0.5 or 2 to 4 samples later at 0.1 to 0.9",
               near_path),
    Conditions("far_path", "second path 5 to 64 samples later at 0.1 to 0.9", later_path(5, 64, (0.1, 0.9))),
    Conditions("late_path", "second path 20 to 60 samples later at 0.5 to 0.9", later_path(20, 60, (0.5, 0.9)),
               snr=(25, 40), level=(900, 900)),
    Conditions("path_52", "second path 52 samples later at 0.5 to 0.9", later_path(52, 52, (0.5, 0.9)),
               snr=(45, 45), level=(1500, 1500)),
    Conditions("strong_late_path", "second path 20 to 60 samples later at 0.9 to 0.99",
               later_path(20, 60, (0.9, 0.99)), snr=(25, 45), level=(900, 1500), within=False),
    Conditions("adjacent_paths", "two paths 1 sample apart at 0.6 to 0.8 each", adjacent_paths, within=False),
    Conditions("chain_spread", "one path a chain, the chains' paths 0 to 24 samples apart", single_path,
               spread=24, within=False),
]


def class_index(name):
    for index, conditions in enumerate(CLASSES):
        if conditions.name == name:
            return index
    raise KeyError(f"no class {name}")


def packet_parameters(index, number):
    return CLASSES[index].draw(np.random.default_rng([SEED, index, number]))


def packet_stream(index, number):
    """Samples of one packet between noise, with its record, parameters and builder."""
    parameters = packet_parameters(index, number)
    builder = packets.StreamBuilder([SEED, index, number, 1])
    advance = tuple(max(parameters["delays"]) - delay for delay in parameters["delays"])
    gains = builder.chain_gain[list(parameters["chains"])]
    amplitude = parameters["level"] / np.sqrt(np.sum(gains ** 2))
    snr = parameters["snr_db"]
    builder.add(Noise(LEAD, amplitude=amplitude, snr_db=snr))
    builder.add(Packet(parameters["offset_hz"], snr_db=snr + 20 * np.log10(parameters["first"]),
                       amplitude=amplitude * parameters["first"], data_length=DATA_LENGTH,
                       fractional_delay=parameters["fractional_delay"], echoes=parameters["echoes"],
                       chains=parameters["chains"], chain_advance=advance))
    builder.add(Noise(TAIL, amplitude=amplitude, snr_db=snr))
    real, imag = builder.quantized()
    return real, imag, builder.records[0], parameters, builder


def packet_errors(key):
    """Errors of one packet, or None when no chain ends its field.

    The steps' errors are taken against the true offset in units. The timing's error is taken against
    the noiseless slope estimate at the design's CEF start, in 1/64 sample. The shift is the design's
    CEF start less that of the earliest path.
    """
    index, number = key
    real, imag, record, parameters, builder = packet_stream(index, number)
    first_cef = record.cef_start - (max(parameters["delays"]) - min(parameters["delays"]))
    estimate = design_estimates(real, imag, first_cef - packets.STF_LENGTH - 64, parameters["start_phase"],
                                parameters["gaps"])
    if estimate is None:
        return key, None
    reference = noiseless_timing(builder, parameters["offset_hz"], estimate["cef_start"])
    return key, {
        "coarse": estimate["coarse_step"] - record.step,
        "step": estimate["step"] - record.step,
        "timing": estimate["timing"] - reference,
        "shift": estimate["cef_start"] - first_cef,
        "estimate": estimate,
        "true_step": record.step,
        "reference_timing": reference,
    }


def run_packets(keys, processes=PROCESSES):
    with multiprocessing.Pool(processes) as pool:
        return dict(pool.map(packet_errors, keys, chunksize=16))


def write_case(folder, name, keys):
    """The packets of keys one after the other as a case of the testbench's layout, for a run of the RTL."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    parts_real, parts_imag, records = [], [], []
    start = 0
    for index, number in keys:
        real, imag, record, _, _ = packet_stream(index, number)
        record.stf_last += start
        record.cef_start += start
        record.chain_ends = tuple((chain, end + start) for chain, end in record.chain_ends)
        records.append(record)
        parts_real.append(real)
        parts_imag.append(imag)
        start += real.shape[1]
    real = np.concatenate(parts_real, axis=1)
    imag = np.concatenate(parts_imag, axis=1)
    estimates = [packets.float_estimate(real, imag, record) for record in records]
    responses = [packets.expected_responses(real, imag, record) for record in records]
    files = {
        f"{name}_samples.hex": prutah_model.sample_lines(real, imag),
        f"{name}_expected.hex": prutah_model.expected_lines(real.shape[1], records, estimates),
        f"{name}_responses.hex": prutah_model.response_lines(records, responses)[0],
    }
    for clock in (962, 1000):
        files[f"valid_{clock}.hex"] = [str(bit) for bit in packets.valid_pattern(clock)]
    for filename, lines in files.items():
        (folder / filename).write_text("\n".join(lines) + "\n")


# A field that ends more than this many samples from the earliest path's last STF sample has ended on
# another block, and its estimates are counted apart.
NEAR_END = 4
PACKETS_PER_CLASS = 10000
CHECK_PACKETS = 40

# the output step's error is also taken apart for offsets of 0.5 MHz or more
LARGE_OFFSET_UNITS = 0.5e6 / packets.STEP_UNIT_HZ

# figure, error and the smallest offset in units of the packets that it takes
FIGURES = (("coarse", "coarse", 0.0), ("step", "step", 0.0), ("large_offset_step", "step", LARGE_OFFSET_UNITS),
           ("timing", "timing", 0.0))
COLUMNS = (["class", "packets", "no_end", "misplaced_end", "moved_start"]
           + [f"{name}_{field}" for name, _, _ in FIGURES for field in ("worst", "p99", "worst_packet")]
           + ["within", "conditions"])
HEADER = (f"# generated by model/accuracy.py (seed {SEED}): errors of est_coarse_step and est_step in units of"
          f" 2^-20 turn a sample and of est_timing in 1/64 sample, at analysis width {WIDTH}")


def figure(value):
    return f"{value:.2f}"


def summarize(index, results):
    """One row of the table from the errors of a class's packets, keyed by packet number."""
    numbers = sorted(results)
    ended = [n for n in numbers if results[n] is not None]
    near = [n for n in ended if abs(results[n]["shift"]) <= NEAR_END]
    row = {
        "class": CLASSES[index].name,
        "packets": len(numbers),
        "no_end": len(numbers) - len(ended),
        "misplaced_end": len(ended) - len(near),
        "moved_start": sum(1 for n in near if results[n]["shift"] != 0),
        "within": "yes" if CLASSES[index].within else "no",
        "conditions": CLASSES[index].description(),
    }
    for name, error, smallest in FIGURES:
        taken = [n for n in near if abs(results[n]["true_step"]) >= smallest]
        row.update({f"{name}_worst": "", f"{name}_p99": "", f"{name}_worst_packet": ""})
        if taken:
            errors = np.abs([results[n][error] for n in taken])
            worst = int(np.argmax(errors))
            row[f"{name}_worst"] = figure(errors[worst])
            row[f"{name}_p99"] = figure(np.quantile(errors, 0.99, method="higher"))
            row[f"{name}_worst_packet"] = taken[worst]
    return row


def write_table(rows, path):
    with open(path, "w", newline="") as table:
        table.write(HEADER + "\n")
        writer = csv.DictWriter(table, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_table(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise ValueError(f"{path}: the first line is not the generator's header")
    rows = list(csv.DictReader(lines[1:]))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise ValueError(f"{path}: the columns are not {', '.join(COLUMNS)}")
    return rows


def check(path):
    """Reruns each class's worst packets and its first packets, and compares them with the table."""
    rows = read_table(path)
    if [row["class"] for row in rows] != [conditions.name for conditions in CLASSES]:
        raise ValueError(f"{path}: the classes are not those of the script")
    keys = set()
    for index, row in enumerate(rows):
        if row["conditions"] != CLASSES[index].description() or int(row["packets"]) < CHECK_PACKETS:
            raise ValueError(f"{path}: class {row['class']} has other conditions or too few packets")
        keys |= {(index, int(row[f"{name}_worst_packet"])) for name, _, _ in FIGURES if row[f"{name}_worst_packet"]}
        keys |= {(index, number) for number in range(CHECK_PACKETS)}
    results = run_packets(sorted(keys))
    failures = []
    for index, row in enumerate(rows):
        for name, error, smallest in FIGURES:
            if not row[f"{name}_worst_packet"]:
                continue
            number = int(row[f"{name}_worst_packet"])
            errors = results[(index, number)]
            if errors is None or figure(abs(errors[error])) != row[f"{name}_worst"]:
                found = "no end of field" if errors is None else figure(abs(errors[error]))
                failures.append(f"{row['class']} packet {number}: {name} error {found}, table {row[name + '_worst']}")
        for number in range(CHECK_PACKETS):
            errors = results[(index, number)]
            if errors is None or abs(errors["shift"]) > NEAR_END:
                continue
            for name, error, smallest in FIGURES:
                if abs(errors["true_step"]) >= smallest and row[f"{name}_worst"] \
                        and float(figure(abs(errors[error]))) > float(row[f"{name}_worst"]):
                    failures.append(f"{row['class']} packet {number}: {name} error {figure(abs(errors[error]))}"
                                    f" beyond the table's worst {row[name + '_worst']}")
    for failure in failures:
        print(failure)
    print(f"{len(keys)} packets rerun, {len(failures)} differences from {path}")
    return 1 if failures else 0


def show(name, number):
    index = class_index(name)
    parameters = packet_parameters(index, number)
    _, errors = packet_errors((index, number))
    print(f"{name} packet {number}: {CLASSES[index].description()}")
    print(f"  offset {parameters['offset_hz'] / 1e6:+.4f} MHz ({parameters['offset_hz'] / packets.STEP_UNIT_HZ:+.2f}"
          f" units), SNR {parameters['snr_db']:.1f} dB, level {parameters['level']:.0f},"
          f" fractional delay {parameters['fractional_delay']:+.3f}")
    print(f"  first path {parameters['first']:.3f}, later paths {[(d, round(r, 3)) for d, r in parameters['echoes']]},"
          f" chains {parameters['chains']}, chain delays {parameters['delays']}, gaps {parameters['gaps']}")
    if errors is None:
        print("  no chain ends its field")
        return
    estimate = errors["estimate"]
    print(f"  field ends (chain, sample) {estimate['ends']}, {estimate['summed']} products summed,"
          f" CEF start {errors['shift']:+d} from the earliest path's")
    print(f"  est_coarse_step {estimate['coarse_step']} (error {errors['coarse']:+.2f}), est_step {estimate['step']}"
          f" (error {errors['step']:+.2f}), true {errors['true_step']:.2f}")
    print(f"  est_timing {estimate['timing']}/64, noiseless slope estimate {errors['reference_timing']:.2f}/64"
          f" (error {errors['timing']:+.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--count", type=int, default=PACKETS_PER_CLASS)
    parser.add_argument("--show", nargs=2, metavar=("CLASS", "PACKET"))
    parser.add_argument("--case", nargs="+", metavar="ARGUMENT")
    arguments = parser.parse_args()
    if arguments.show:
        show(arguments.show[0], int(arguments.show[1]))
        return 0
    if arguments.case:
        folder, pairs = arguments.case[0], arguments.case[1:]
        if not pairs or len(pairs) % 2:
            parser.error("--case takes a folder and pairs of class and packet")
        keys = [(class_index(pairs[k]), int(pairs[k + 1])) for k in range(0, len(pairs), 2)]
        write_case(folder, "accuracy", keys)
        return 0
    if arguments.check:
        try:
            return check(arguments.table)
        except (OSError, ValueError, KeyError) as error:
            print(f"check failed: {error}")
            return 1

    start = time.time()
    keys = [(index, number) for index in range(len(CLASSES)) for number in range(arguments.count)]
    results = run_packets(keys)
    rows = [summarize(index, {number: results[(index, number)] for number in range(arguments.count)})
            for index in range(len(CLASSES))]
    write_table(rows, arguments.table)
    for row in rows:
        print(f"{row['class']:17s} {row['packets']} packets, no end {row['no_end']}, misplaced {row['misplaced_end']},"
              f" moved {row['moved_start']}; worst (99th percentile): coarse {row['coarse_worst']}"
              f" ({row['coarse_p99']}), step {row['step_worst']} ({row['step_p99']}), from 0.5 MHz"
              f" {row['large_offset_step_worst'] or '-'}, timing {row['timing_worst']} ({row['timing_p99']})")
    print(f"{len(keys)} packets in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
