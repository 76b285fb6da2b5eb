"""The partition's correlator on the 12-bit samples of a case, in integers.

The quantizer, the Ga128 correlation, the window energy, the detection rule and the peak rule are
those of the interface (section Partition ports): an output c with window energy E passes when
256 |c|^2 >= threshold x 128 E and E >= 128, and it is a peak when it passes and is larger than every
passing output up to 4 samples before it and no smaller than every one up to 4 samples after it. The
quantizer rounds half up and clamps the top, as the correlator does.

The train follows the correlator's own arithmetic, as its comments state it. A peak 127 to 129
samples after the previous one continues the train, a closer one is passed over and a later one starts
a new train. Each peak that continues it adds c conj(previous) / 16, rounded down, to a running sum
saturated to 24 bits, and the direction that the next peak is tested against is the peak times that
sum, halved until both parts fit 12 bits. From the third peak that continues a train, a peak whose
test Re(c conj(direction)) is negative reverses the train, which ends the field there.
"""

import numpy as np

import golay

ANALYSIS_WIDTH = 5
ENERGY_FLOOR = 128
THRESHOLD = 64
PRODUCT_SHIFT = 2 * ANALYSIS_WIDTH - 6
DIRECTION_LIMIT = 2 ** 11
SUM_LIMIT = 2 ** 23


def quantize(samples, width=ANALYSIS_WIDTH):
    shift = 12 - width
    scaled = (np.asarray(samples, dtype=np.int64) + (1 << (shift - 1))) >> shift
    return np.minimum(scaled, (1 << (width - 1)) - 1)


class Correlator:
    """Outputs of one chain: correlation, energy, squared magnitude and the detection rule."""

    def __init__(self, real, imag, threshold=THRESHOLD):
        self.i = quantize(real)
        self.q = quantize(imag)
        kernel = golay.GA128[::-1].astype(np.int64)
        count = len(self.i)
        self.c_i = np.convolve(self.i, kernel)[:count]
        self.c_q = np.convolve(self.q, kernel)[:count]
        power = self.i * self.i + self.q * self.q
        self.energy = np.convolve(power, np.ones(128, dtype=np.int64))[:count]
        self.magnitude = self.c_i * self.c_i + self.c_q * self.c_q
        positions = np.arange(count)
        self.passes = ((positions >= 127) & (self.energy >= ENERGY_FLOOR)
                       & (256 * self.magnitude >= threshold * 128 * self.energy))

    def margin(self, n):
        """256 |c|^2 - threshold x 128 E at output n, zero on the threshold."""
        return int(256 * self.magnitude[n] - THRESHOLD * 128 * self.energy[n])

    def is_peak(self, n):
        if not self.passes[n]:
            return False
        for k in range(1, 5):
            if n - k >= 0 and self.passes[n - k] and self.magnitude[n] <= self.magnitude[n - k]:
                return False
            if n + k < len(self.passes) and self.passes[n + k] and self.magnitude[n] < self.magnitude[n + k]:
                return False
        return True

    def peaks(self, first=0, last=None):
        last = len(self.passes) - 1 if last is None else last
        return [n for n in np.flatnonzero(self.passes[first:last + 1]) + first if self.is_peak(n)]

    def value(self, n):
        return int(self.c_i[n]), int(self.c_q[n])


def saturate(value, limit):
    return max(-limit, min(limit - 1, value))


def direction(previous, running_sum):
    """Previous peak times the running sum, halved until both parts fit 12 bits."""
    d_i = previous[0] * running_sum[0] - previous[1] * running_sum[1]
    d_q = previous[0] * running_sum[1] + previous[1] * running_sum[0]
    while not (-DIRECTION_LIMIT <= d_i < DIRECTION_LIMIT and -DIRECTION_LIMIT <= d_q < DIRECTION_LIMIT):
        d_i >>= 1
        d_q >>= 1
    return d_i, d_q


def train(peaks, values):
    """Reversal tests and ends of field of a sequence of peaks of one chain.

    Returns a list of (peak, test) for every tested peak and a list of (peak, product) for every end
    of field, the product being the running sum that the field reports.
    """
    tests = []
    ends = []
    previous_peak = None
    count = 0
    previous = (0, 0)
    running_sum = (0, 0)
    current = None
    for n in peaks:
        c = values[n]
        distance = None if previous_peak is None else n - previous_peak
        spaced = distance is not None and 127 <= distance <= 129
        early = distance is not None and distance < 127
        if early:
            continue
        previous_peak = n
        if not spaced:
            count = 0
            previous = c
            running_sum = (0, 0)
            current = None
            continue
        if count == 2:
            test = c[0] * current[0] + c[1] * current[1]
            tests.append((n, test))
            if test < 0:
                ends.append((n, running_sum))
                count = 0
                previous = c
                running_sum = (0, 0)
                continue
        else:
            count += 1
        product = (c[0] * previous[0] + c[1] * previous[1], c[1] * previous[0] - c[0] * previous[1])
        running_sum = (saturate(running_sum[0] + (product[0] >> PRODUCT_SHIFT), SUM_LIMIT),
                       saturate(running_sum[1] + (product[1] >> PRODUCT_SHIFT), SUM_LIMIT))
        previous = c
        current = direction(previous, running_sum)
    return tests, ends
