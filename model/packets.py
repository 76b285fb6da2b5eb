"""Received preamble streams for the four chains of PRUTAH-SYNC.

A stream is a sequence of segments (noise, packets, single Golay blocks,
Ga128 trains) seen through a per-chain channel with a common carrier offset,
noise, per-chain gain and phase, and quantization to 12 bits.
"""

from dataclasses import dataclass, field

import numpy as np

import golay

SAMPLE_RATE = 1.76e9
STEP_BITS = 20
STEP_UNIT_HZ = SAMPLE_RATE / 2 ** STEP_BITS
CHAINS = 4
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
STF_LENGTH = 17 * 128
CEF_LENGTH = 9 * 128

# The coarse tolerance adds to the 0.5 degree over 128 samples of the coarse cordic (11.4 units) half
# a unit of rounding and the floating-point estimate's error at analysis width 5, about 1 unit and at
# most 2.5 in a survey of 168 packets. That survey reached 13.1 units in hardware, 6.4 for the output
# step and 7/64 sample for the fine timing, whose tolerance the interface states against the timing of
# the noiseless channel.
STEP_TOLERANCE = 12
COARSE_TOLERANCE = 15

# The coarse and timing tolerances hold where the squared chip amplitudes of the chains that
# receive the packet add up to at least the square of 6 LSB of the analysis width, 768 in 12-bit
# units at width 5. A weak packet lies below that: it must be detected, armed in time and with its
# CEF start, but its estimates are not held to the tolerances.
WEAK_AMPLITUDE = 300

# The coarse step of an eight-iteration vectoring cordic on the floating-point coarse product is the
# expected one within 2 units wherever the angle lies 0.2 degree or more from every decision of that
# cordic, where the analysis width's rounding cannot change a decision. In the survey every such packet
# gave exactly the step of this model. Elsewhere the coarse tolerance applies around the true offset.
CORDIC_ITERATIONS = 8
CORDIC_MARGIN_DEGREES = 0.2
CORDIC_TOLERANCE = 2
PHASE_TOLERANCE_DEGREES = 6.0
TIMING_TOLERANCE = 10
RESPONSE_DIVISOR = 1024

# Rounding to the analysis width at the quantizer and again at the coarse derotator's output
# adds Q^2 / 12 to each component of each sample, with Q = 2^(12 - width) in 12-bit units. A
# bin of a response sums 4 blocks of 128 samples, weighted by |R(k)|^2 that add to 512 over
# the blocks, and divides by 1,024, so each of its components carries a standard deviation of
# Q / sqrt(96). The tolerance is six of those at width 5, the coarsest that the specification
# accepts.
COARSEST_WIDTH = 5
RESPONSE_TOLERANCE = int(np.ceil(6 * 2 ** (12 - COARSEST_WIDTH) / np.sqrt(96)))
RESPONSE_WORDS = 8

# one LSB of the analysis width in 12-bit units, at the width as built
ANALYSIS_STEP = 2 ** (12 - COARSEST_WIDTH)


def offset_to_step(offset_hz):
    return offset_hz / STEP_UNIT_HZ


@dataclass
class Packet:
    offset_hz: float
    snr_db: float = 25.0
    amplitude: float = 700.0
    data_length: int = 512
    fractional_delay: float = 0.0
    echoes: list = field(default_factory=lambda: [(1, 0.25), (3, 0.1)])
    corner_samples: bool = False
    reversed_field: bool = True
    train_periods: int = 16
    cef_present: bool = True
    chains: tuple = (0, 1, 2, 3)
    weak: bool = False
    chain_scale: tuple = (1.0, 1.0, 1.0, 1.0)
    chain_advance: tuple = (0, 0, 0, 0)
    coarse_chains: tuple = (0, 1, 2, 3)


@dataclass
class Overlay:
    """A packet of another station added onto the stream already built, from sample `at` of the
    payload of the last packet before it."""
    offset_hz: float
    at: int
    snr_db: float = 25.0
    amplitude: float = 700.0
    data_length: int = 500
    fractional_delay: float = 0.0
    echoes: list = field(default_factory=lambda: [(1, 0.25), (3, 0.1)])
    chains: tuple = (0, 1, 2, 3)
    chain_scale: tuple = (1.0, 1.0, 1.0, 1.0)
    chain_advance: tuple = (0, 0, 0, 0)
    expected: bool = True


@dataclass
class Noise:
    length: int
    amplitude: float = 700.0
    snr_db: float = 25.0


@dataclass
class LoneBlock:
    offset_hz: float
    amplitude: float = 700.0
    snr_db: float = 25.0
    echoes: list = field(default_factory=list)
    fractional_delay: float = 0.0
    chains: tuple = (0, 1, 2, 3)


@dataclass
class ExactBlock:
    """A lone Ga128 block given in LSB of the analysis width, without channel, offset or noise.

    Each echo is a delay and a complex chip amplitude. The direct path inverts flips of its chips,
    every fourth from the first. With lean, it also inverts, from the first chip on, each chip that
    differs from the chip lean samples before it, until its correlation with Ga128 has fallen to
    lean_correlation, which moves the correlation towards the output lean samples later. Each change
    adds a complex value to one sample, counted from the block's start.
    """
    amplitude: complex
    echoes: list = field(default_factory=list)
    flips: int = 0
    lean: int = 0
    lean_correlation: int = 128
    changes: list = field(default_factory=list)
    chains: tuple = (0,)


@dataclass
class ExactPacket:
    """A packet of complex chips in LSB of the analysis width, without channel, offset or noise.

    The STF has sixteen Ga128 blocks and a last block, -Ga128 unless last_correlation gives its
    correlation, from chips of the nearest multiple of 1/128 of it and unit changes on its first
    samples for the rest. The CEF and random QPSK data follow at the packet's amplitude. With
    late_delay, the chips from CEF sample 640 on, which H2 takes, come that many samples later, by
    linear interpolation. The timing is that of the specification's slope on these noiseless chips.
    With repeat_data, the data of the exact packet before it come again in place of a new draw, so that
    two exact packets of the same parameters have the same samples.
    """
    amplitude: complex
    last_correlation: complex = None
    late_delay: float = 0.0
    data_length: int = 300
    chains: tuple = (0,)
    repeat_data: bool = False


@dataclass
class LevelPacket:
    """A packet on every chain without noise, whose every pair adds a set sum to the payload
    hold's energy, |I| + |Q| on the upper eight bits of each component with a negative one in ones'
    complement.

    Each sample lies in the direction of the chip or payload symbol through the echoes, with random
    phases, turned by the offset and the chain's phase, and its components count `count` together, so
    that the sum does not follow the direction. A component of count c is 16 c + 8 or its negative.
    Chain zero's even samples take their own count, which sets the sum of a pair to any integer. A count
    may not pass 127, the largest on one component.
    """
    offset_hz: float
    count: int = 119
    count_zero_even: int = 119
    payload_count: int = 34
    payload_zero_even: int = 34
    data_length: int = 6000
    echoes: list = field(default_factory=list)


@dataclass
class PacketRecord:
    stf_last: int
    cef_start: int
    step: float
    timing: float
    expected: bool
    auxiliary: int = -1
    description: str = ""
    kind: str = "packet"
    weak: bool = False
    coarse_chains: tuple = (0, 1, 2, 3)
    chain_ends: tuple = ()
    payload_end: int = -1


def constant_count(values, counts):
    """Samples in the direction of values whose two components count `counts` together on the upper eight
    bits, the first component taking its share of the count rounded."""
    weight = np.abs(values.real) / (np.abs(values.real) + np.abs(values.imag))
    real_counts = np.round(counts * weight).astype(int)
    imag_counts = counts - real_counts
    real = np.where(values.real < 0, -1, 1) * (16 * real_counts + 8)
    imag = np.where(values.imag < 0, -1, 1) * (16 * imag_counts + 8)
    return real + 1j * imag


def fractional_filter(delay):
    """Linear interpolation between the two nearest samples.

    A truncated sinc would keep the phase linear only below the Nyquist edge,
    where the slope estimate then bends back towards zero.
    """
    if delay >= 0:
        return np.array([0, 1]), np.array([1 - delay, delay])
    return np.array([-1, 0]), np.array([-delay, 1 + delay])


def channel_taps(rng, echoes, fractional_delay):
    """Integer-delay echoes with random phases, then a fractional delay."""
    length = max(delay for delay, _ in echoes) + 1 if echoes else 1
    taps = np.zeros(length, dtype=complex)
    taps[0] = 1.0
    for delay, magnitude in echoes:
        taps[delay] += magnitude * np.exp(2j * np.pi * rng.random())
    offsets, kernel = fractional_filter(fractional_delay)
    combined = np.convolve(taps, kernel)
    first = offsets[0]
    return first, combined


def apply_channel(signal, first, taps):
    out = np.convolve(signal, taps)
    start = -first
    return out[start:start + len(signal)]


class StreamBuilder:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.chain_gain = 0.75 + 0.5 * self.rng.random(CHAINS)
        self.chain_phase = 2 * np.pi * self.rng.random(CHAINS)
        self.clean = [np.zeros(0, dtype=complex) for _ in range(CHAINS)]
        self.noise_level = []
        self.overrides = []
        self.records = []
        self.data_start = -1
        self.exact_data = None

    @property
    def length(self):
        return len(self.clean[0])

    def _append(self, per_chain, noise_amplitude):
        for chain in range(CHAINS):
            self.clean[chain] = np.concatenate([self.clean[chain], per_chain[chain]])
        self.noise_level.append((len(per_chain[0]), noise_amplitude))

    def _impaired(self, baseband, offset_hz, amplitude, echoes, fractional_delay, chains=(0, 1, 2, 3),
                  scale=(1.0, 1.0, 1.0, 1.0), advance=(0, 0, 0, 0)):
        """Each chain's copy through its own channel. A chain with an advance receives the packet that
        many samples early, its first samples falling before the segment and being lost."""
        count = len(baseband)
        drift = np.exp(2j * np.pi * (offset_hz / SAMPLE_RATE * np.arange(count) + self.rng.random()))
        per_chain = []
        responses = []
        for chain in range(CHAINS):
            first, taps = channel_taps(self.rng, echoes, fractional_delay)
            gain = amplitude * scale[chain] * self.chain_gain[chain] * np.exp(1j * self.chain_phase[chain])
            early = advance[chain]
            padded = np.concatenate([baseband, np.zeros(early)])
            received = gain * apply_channel(padded, first, taps)[early:] * drift
            per_chain.append(received if chain in chains else np.zeros(count, dtype=complex))
            responses.append((first - early, gain * taps))
        return per_chain, responses

    def noise(self, segment):
        self._append([np.zeros(segment.length, dtype=complex)] * CHAINS,
                     segment.amplitude * 10 ** (-segment.snr_db / 20))

    def lone_block(self, segment):
        start = self.length
        per_chain, _ = self._impaired(golay.GA128.astype(float), segment.offset_hz, segment.amplitude,
                                      segment.echoes, segment.fractional_delay, segment.chains)
        self._append(per_chain, segment.amplitude * 10 ** (-segment.snr_db / 20))
        self.records.append(PacketRecord(-1, -1, 0.0, 0.0, False, start + 127, "lone Ga128", "lone"))

    def _packet_signal(self, segment, train_periods=16, reversed_field=True, cef_present=True):
        train = np.tile(golay.GA128, train_periods).astype(float)
        fields = [train]
        if reversed_field:
            fields.append(-golay.GA128.astype(float))
        stf_length = sum(len(part) for part in fields)
        if cef_present:
            fields.append(golay.cef())
        data = (self.rng.choice([-1.0, 1.0], segment.data_length)
                + 1j * self.rng.choice([-1.0, 1.0], segment.data_length)) / np.sqrt(2)
        fields.append(data)
        baseband = np.concatenate(fields)
        per_chain, responses = self._impaired(baseband, segment.offset_hz, segment.amplitude,
                                              segment.echoes, segment.fractional_delay, segment.chains,
                                              segment.chain_scale, segment.chain_advance)
        responses = [response for chain, response in enumerate(responses) if chain in segment.chains]
        return per_chain, responses, stf_length, len(train)

    def overlay(self, segment):
        """Adds a packet onto the payload of the last packet, keeping that packet's noise level."""
        start = self.data_start + segment.at
        per_chain, responses, stf_length, _ = self._packet_signal(segment)
        if self.data_start < 0 or start + len(per_chain[0]) > self.length:
            raise ValueError("an overlay must lie inside the stream built so far")
        for chain in range(CHAINS):
            self.clean[chain][start:start + len(per_chain[chain])] += per_chain[chain]
        stf_last = start + stf_length - 1
        self.records.append(PacketRecord(stf_last, stf_last + 1, offset_to_step(segment.offset_hz),
                                         reference_timing(responses), segment.expected, -1,
                                         f"overlay {segment.offset_hz / 1e6:+.3f} MHz", "overlay",
                                         chain_ends=tuple((chain, stf_last) for chain in segment.chains)))

    def packet(self, segment):
        start = self.length
        per_chain, responses, stf_length, train_length = self._packet_signal(
            segment, segment.train_periods, segment.reversed_field, segment.cef_present)
        self._append(per_chain, segment.amplitude * 10 ** (-segment.snr_db / 20))
        self.data_start = start + stf_length + (CEF_LENGTH if segment.cef_present else 0)

        if segment.corner_samples:
            data_start = start + stf_length + CEF_LENGTH
            corners = [(1500, 1500), (-1500, 1500), (-1500, -1500), (1500, -1500),
                       (2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)]
            for position in range(data_start + 16, data_start + segment.data_length - 16, 6):
                value = corners[(position // 6) % len(corners)]
                self.overrides.append((position, complex(*value)))

        stf_last = start + stf_length - 1
        if segment.reversed_field and segment.cef_present:
            timing = reference_timing(responses)
            ends = tuple((chain, stf_last - segment.chain_advance[chain]) for chain in segment.chains)
            self.records.append(PacketRecord(stf_last, stf_last + 1, offset_to_step(segment.offset_hz),
                                             timing, True, -1, f"packet {segment.offset_hz / 1e6:+.3f} MHz",
                                             weak=segment.weak, coarse_chains=segment.coarse_chains,
                                             chain_ends=ends))
        else:
            self.records.append(PacketRecord(-1, -1, offset_to_step(segment.offset_hz), 0.0, False,
                                             start + train_length - 1, f"train of {segment.train_periods}", "train"))

    def _exact(self, chips, chains):
        per_chain = [ANALYSIS_STEP * chips if chain in chains else np.zeros(len(chips), dtype=complex)
                     for chain in range(CHAINS)]
        self._append(per_chain, 0.0)

    def exact_block(self, segment):
        start = self.length
        direct = golay.GA128.astype(complex)
        direct[0:4 * segment.flips:4] *= -1
        if segment.lean:
            for chip in range(segment.lean, 128):
                if np.sum(direct.real * golay.GA128) <= segment.lean_correlation:
                    break
                if golay.GA128[chip] != golay.GA128[chip - segment.lean]:
                    direct[chip] *= -1
        length = 128 + max((delay for delay, _ in segment.echoes), default=0)
        chips = np.zeros(length, dtype=complex)
        chips[:128] = segment.amplitude * direct
        for delay, amplitude in segment.echoes:
            chips[delay:delay + 128] += amplitude * golay.GA128
        for offset, value in segment.changes:
            chips[offset] += value
        self._exact(chips, segment.chains)
        self.records.append(PacketRecord(-1, -1, 0.0, 0.0, False, start + 127, "exact Ga128", "lone"))

    def exact_packet(self, segment):
        start = self.length
        target = segment.last_correlation if segment.last_correlation is not None else -128 * segment.amplitude
        base = complex(round(target.real / 128), round(target.imag / 128))
        last = base * golay.GA128.astype(complex)
        left = target - 128 * base
        for part, unit in ((int(round(left.real)), 1), (int(round(left.imag)), 1j)):
            last[:abs(part)] += np.sign(part) * unit * golay.GA128[:abs(part)]
        if segment.repeat_data:
            if self.exact_data is None or len(self.exact_data) != segment.data_length:
                raise ValueError("no exact packet of that data length before it")
            data = self.exact_data
        else:
            data = (self.rng.choice([-1, 1], segment.data_length) + 1j * self.rng.choice([-1, 1], segment.data_length))
        self.exact_data = data
        chips = np.concatenate([segment.amplitude * np.tile(golay.GA128, 16), last,
                                segment.amplitude * golay.cef(), segment.amplitude * data])
        if segment.late_delay:
            offsets, kernel = fractional_filter(segment.late_delay)
            late = STF_LENGTH + 640
            delayed = apply_channel(chips, offsets[0], kernel)
            chips[late:] = delayed[late:]
        self._exact(chips, segment.chains)
        noiseless = np.zeros((CHAINS, len(chips)), dtype=complex)
        noiseless[0] = ANALYSIS_STEP * chips
        timing = slope_timing(cef_responses(noiseless, STF_LENGTH))
        stf_last = start + STF_LENGTH - 1
        self.records.append(PacketRecord(stf_last, stf_last + 1, 0.0, timing, True, -1, "exact packet"))

    def level_packet(self, segment):
        start = self.length
        if max(segment.count, segment.count_zero_even, segment.payload_count, segment.payload_zero_even) > 127:
            raise ValueError("a level packet's count may not pass 127")
        data = (self.rng.choice([-1.0, 1.0], segment.data_length)
                + 1j * self.rng.choice([-1.0, 1.0], segment.data_length)) / np.sqrt(2)
        symbols = np.concatenate([golay.stf(), golay.cef(), data])
        if segment.echoes:
            first, taps = channel_taps(self.rng, segment.echoes, 0.0)
            symbols = apply_channel(symbols, first, taps)
        if np.any(symbols == 0):
            raise ValueError("a level packet's symbol has no direction")
        positions = np.arange(len(symbols))
        turned = symbols * np.exp(2j * np.pi * (segment.offset_hz / SAMPLE_RATE * positions + self.rng.random()))
        payload = positions >= STF_LENGTH + CEF_LENGTH
        even = (start + positions) % 2 == 0
        per_chain = []
        for chain in range(CHAINS):
            counts = np.where(payload, segment.payload_count, segment.count)
            if chain == 0:
                counts = np.where(even, np.where(payload, segment.payload_zero_even, segment.count_zero_even), counts)
            per_chain.append(constant_count(turned * np.exp(1j * self.chain_phase[chain]), counts))
        self._append(per_chain, 0.0)
        self.data_start = start + STF_LENGTH + CEF_LENGTH
        step = offset_to_step(segment.offset_hz)
        corrected = np.array(per_chain) * np.exp(-2j * np.pi * step * positions / 2 ** STEP_BITS)
        timing = slope_timing(cef_responses(corrected, STF_LENGTH))
        stf_last = start + STF_LENGTH - 1
        self.records.append(PacketRecord(stf_last, stf_last + 1, step, timing, True, -1, "level packet",
                                         chain_ends=tuple((chain, stf_last) for chain in range(CHAINS)),
                                         payload_end=self.length))

    def add(self, segment):
        if isinstance(segment, Noise):
            self.noise(segment)
        elif isinstance(segment, LoneBlock):
            self.lone_block(segment)
        elif isinstance(segment, Overlay):
            self.overlay(segment)
        elif isinstance(segment, ExactBlock):
            self.exact_block(segment)
        elif isinstance(segment, ExactPacket):
            self.exact_packet(segment)
        elif isinstance(segment, LevelPacket):
            self.level_packet(segment)
        else:
            self.packet(segment)

    def quantized(self):
        samples = np.zeros((CHAINS, self.length), dtype=complex)
        for chain in range(CHAINS):
            noise = np.concatenate([np.full(count, level) for count, level in self.noise_level])
            white = (self.rng.standard_normal(self.length) + 1j * self.rng.standard_normal(self.length)) / np.sqrt(2)
            samples[chain] = self.clean[chain] + noise * white
        real = np.clip(np.round(samples.real), SAMPLE_MIN, SAMPLE_MAX).astype(int)
        imag = np.clip(np.round(samples.imag), SAMPLE_MIN, SAMPLE_MAX).astype(int)
        for position, value in self.overrides:
            real[:, position] = int(value.real)
            imag[:, position] = int(value.imag)
        return real, imag


def block_spectrum(reference):
    return np.fft.fft(reference)


def reference_timing(responses):
    """Fine timing in samples that the slope estimator sees on noiseless blocks.

    Each chain's blocks two to nine pass its channel without offset or noise.
    The slope sums H(k+1) conj(H(k)) over both responses and all chains and
    leaves out the pair of bins 63 and 64.
    """
    cef = golay.cef()
    references = golay.cef_block_references()
    slope = 0j
    for first, taps in responses:
        received = apply_channel(np.concatenate([np.zeros(256), cef, np.zeros(256)]), first, taps)
        received = received[256:256 + len(cef)]
        halves = []
        for blocks in (range(1, 5), range(5, 9)):
            response = np.zeros(128, dtype=complex)
            for block in blocks:
                window = received[128 * block:128 * block + 128]
                response += np.fft.fft(window) * np.conj(block_spectrum(references[block]))
            halves.append(response)
        for response in halves:
            for bin_index in range(128):
                if bin_index == 63:
                    continue
                slope += response[(bin_index + 1) % 128] * np.conj(response[bin_index])
    return -np.angle(slope) * 128 / (2 * np.pi)


def analysis_quantized(real, imag, width):
    """Samples rounded to the analysis width and back to 12-bit units, saturating."""
    step = 2 ** (12 - width)
    top = 2 ** (width - 1) - 1
    bottom = -2 ** (width - 1)
    quantized_real = np.clip(np.round(real / step), bottom, top) * step
    quantized_imag = np.clip(np.round(imag / step), bottom, top) * step
    return quantized_real, quantized_imag


def cef_responses(samples, cef_start):
    """H1 and H2 of each chain in response units, the sum of blocks two to five and six to nine.

    A flat channel of unit gain with chips of amplitude A in 12-bit units gives A / 2 in
    every bin, which is the scaling of the specification at any analysis width.
    """
    references = golay.cef_block_references()
    responses = np.zeros((CHAINS, 2, 128), dtype=complex)
    for chain in range(CHAINS):
        for half, blocks in enumerate((range(1, 5), range(5, 9))):
            for block in blocks:
                window = samples[chain, cef_start + 128 * block:cef_start + 128 * block + 128]
                responses[chain, half] += np.fft.fft(window) * np.conj(block_spectrum(references[block]))
    return responses / RESPONSE_DIVISOR


def slope_timing(responses):
    slope = 0j
    for chain in range(CHAINS):
        for half in range(2):
            response = responses[chain, half]
            for bin_index in range(128):
                if bin_index == 63:
                    continue
                slope += response[(bin_index + 1) % 128] * np.conj(response[bin_index])
    return -np.angle(slope) * 128 / (2 * np.pi)


def expected_responses(real, imag, record):
    """Responses with the true offset taken out and no rotation at CEF sample 640.

    The testbench turns them by the coarse derotator's phase at sample 640 and by the
    coarse step's error over the distance from sample 640 to the middle of each response.
    """
    samples = real + 1j * imag
    positions = np.arange(samples.shape[1]) - (record.cef_start + 640)
    corrected = samples * np.exp(-2j * np.pi * record.step * positions / 2 ** STEP_BITS)
    return cef_responses(corrected, record.cef_start)


def float_estimate(real, imag, record, width=None):
    """Coarse step, output step and fine timing by the specification's method in floating point.

    It uses the true CEF start, so it shows what the test input allows and not what the
    hardware detects. With a width, the samples are first rounded to that analysis width. The
    coarse product sums the chains whose end of field the estimator takes, all four unless the
    record names fewer.
    """
    if width is not None:
        real, imag = analysis_quantized(real, imag, width)
    samples = real + 1j * imag
    cef_start = record.cef_start
    stf_start = record.stf_last + 1 - STF_LENGTH
    coarse_product = 0j
    for chain in record.coarse_chains:
        peaks = []
        for period in range(16):
            window = samples[chain, stf_start + 128 * period:stf_start + 128 * period + 128]
            peaks.append(np.sum(window * golay.GA128))
        for earlier, later in zip(peaks[:-1], peaks[1:]):
            coarse_product += later * np.conj(earlier)
    coarse = np.angle(coarse_product) / (2 * np.pi) / 128 * 2 ** STEP_BITS
    positions = np.arange(samples.shape[1])
    corrected = samples * np.exp(-2j * np.pi * coarse * positions / 2 ** STEP_BITS)
    responses = cef_responses(corrected, cef_start)
    cross = np.sum(responses[:, 1] * np.conj(responses[:, 0]))
    residual = np.angle(cross) / (2 * np.pi) / 512 * 2 ** STEP_BITS
    return coarse, coarse + residual, slope_timing(responses)


def cordic_coarse(coarse):
    """Coarse step of an eight-iteration vectoring cordic on the angle of a floating-point coarse step.

    Returns the step, rounded half up as a division of the angle by 128, and the smallest distance of
    the angle from a decision of the cordic, in degrees. A vector in the left half-plane is first
    turned by half a turn, as the quadrant pre-rotation of the specification does, so that the
    decision of that pre-rotation lies at 90 degrees.
    """
    angle = (coarse * 128 / 2 ** STEP_BITS * 360.0 + 180.0) % 360.0 - 180.0
    result = 0.0
    margin = abs(abs(angle) - 90.0)
    if abs(angle) > 90.0:
        result = 180.0 if angle > 0 else -180.0
    for iteration in range(CORDIC_ITERATIONS):
        residual = angle - result
        margin = min(margin, abs(residual))
        arctangent = np.degrees(np.arctan(2.0 ** -iteration))
        result += arctangent if residual >= 0 else -arctangent
    return int(np.floor(result / 360.0 * 2 ** STEP_BITS / 128 + 0.5)), margin


def expected_coarse(coarse, true_step):
    """Expected coarse step and its tolerance, both in step units."""
    step, margin = cordic_coarse(coarse)
    if margin >= CORDIC_MARGIN_DEGREES:
        return float(step), CORDIC_TOLERANCE
    return true_step, COARSE_TOLERANCE


def discriminating_words(responses, count, margin):
    """Words of one response to read back, in reading order.

    Each word is chosen so that reading the word whose address differs in one bit, or the
    word read just before, gives some component that differs by more than the margin.
    Returns the words and the address bits that the choice covers.
    """
    words = np.stack([responses[:64].real, responses[:64].imag, responses[64:].real, responses[64:].imag], axis=1)
    distance = np.abs(words[:, None, :] - words[None, :, :]).max(axis=2)
    covers = np.array([[distance[word, word ^ (1 << bit)] > margin for bit in range(6)] for word in range(64)])
    chosen = []
    covered = np.zeros(6, dtype=bool)
    while len(chosen) < count:
        best = None
        best_score = None
        for word in range(64):
            if word in chosen:
                continue
            if chosen and distance[chosen[-1], word] <= margin:
                continue
            score = (int(np.sum(covers[word] & ~covered)), int(np.sum(covers[word])),
                     float(np.min(distance[word, chosen])) if chosen else 0.0, -word)
            if best_score is None or score > best_score:
                best = word
                best_score = score
        if best is None:
            best = min(word for word in range(64) if word not in chosen)
        chosen.append(best)
        covered |= covers[best]
    return chosen, covered


def valid_pattern(clock_mhz, pair_rate_mhz=880):
    """One period of the valid bit from a phase accumulator (1 = valid)."""
    if clock_mhz == pair_rate_mhz:
        return [1]
    period = clock_mhz // np.gcd(clock_mhz, pair_rate_mhz)
    accumulator = 0
    pattern = []
    for _ in range(period):
        accumulator += pair_rate_mhz
        if accumulator >= clock_mhz:
            accumulator -= clock_mhz
            pattern.append(1)
        else:
            pattern.append(0)
    return pattern
