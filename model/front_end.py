"""Front-end reference model."""

import math

PHASE_BITS = 32
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_SIZE = 256
TABLE_AMPLITUDE = 2047
MIX_SHIFT = 11
RESAMPLER_PHASES = 16
COEFFICIENT_ONE = 1024
OUTPUT_SHIFT = 6
COUNT_MASK = 0xFFFF
WINDOW_ADVANCE = 2
PASSED_WINDOW = 4096

# Fixed point for the table generator (pi x 2^30, rounded)
TABLE_FRACTION_BITS = 30
PI_SCALED = 3373259426


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sine_entry(index):
    """Quarter-wave entry: 2047 x sin(2 pi (index + 0.5) / 1024), by the integer series of the RTL."""
    one = 1 << TABLE_FRACTION_BITS
    angle = PI_SCALED * (2 * index + 1) // 1024
    term = angle
    total = angle
    for n in range(1, 7):
        term = term * angle >> TABLE_FRACTION_BITS
        term = term * angle >> TABLE_FRACTION_BITS
        term = term // ((2 * n) * (2 * n + 1))
        if n % 2 == 1:
            total -= term
        else:
            total += term
    return (total * TABLE_AMPLITUDE + (one >> 1)) >> TABLE_FRACTION_BITS


SINE_TABLE = [sine_entry(k) for k in range(TABLE_SIZE)]


def sine_lookup(index):
    """Signed sine for a 10-bit phase index (a full turn is 1024)."""
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant & 1:
        offset = TABLE_SIZE - 1 - offset
    value = SINE_TABLE[offset]
    if quadrant & 2:
        value = -value
    return value


def mix(i, q, phase):
    """Rotate one sample by minus the NCO phase, to 12 bits."""
    index = (phase >> 22) & 0x3FF
    sine = sine_lookup(index)
    cosine = sine_lookup((index + 256) & 0x3FF)
    rounding = 1 << (MIX_SHIFT - 1)
    mix_i = (i * cosine + q * sine + rounding) >> MIX_SHIFT
    mix_q = (q * cosine - i * sine + rounding) >> MIX_SHIFT
    return saturate(mix_i, 12), saturate(mix_q, 12)


def resampler_phase(remainder, step):
    """Branch number floor(16 x remainder / step), as the RTL's restoring division."""
    quotient = 0
    for _ in range(4):
        remainder = remainder << 1
        quotient = quotient << 1
        if remainder >= step:
            remainder -= step
            quotient |= 1
    return quotient


def window_start(word):
    return (word - WINDOW_ADVANCE) & COUNT_MASK


def schedule_decision(count_next, word):
    distance = (count_next - window_start(word)) & COUNT_MASK
    if 1 <= distance <= PASSED_WINDOW:
        return "passed"
    return "armed"


class NcoMixer:
    """Phase accumulator and rotation to baseband."""

    def __init__(self, nco_frequency):
        self.nco_frequency = nco_frequency & PHASE_MASK
        self.phase = 0

    def push(self, i, q):
        mixed = mix(i, q, self.phase)
        self.phase = (self.phase + self.nco_frequency) & PHASE_MASK
        return mixed


class Resampler:
    """Polyphase interpolator with a 32-bit step accumulator."""

    def __init__(self, taps, coefficients, step):
        if not 4 <= taps <= 8:
            raise ValueError("taps must be 4 to 8")
        if len(coefficients) != RESAMPLER_PHASES:
            raise ValueError("coefficients need 16 branches")
        for branch in coefficients:
            if len(branch) != taps:
                raise ValueError("each branch needs taps coefficients")
            for value in branch:
                if not -2048 <= value <= 2047:
                    raise ValueError("coefficient out of 12-bit range")
        if not 0 <= step <= PHASE_MASK:
            raise ValueError("resampler step out of range")
        self.taps = taps
        self.coefficients = [list(branch) for branch in coefficients]
        self.step = step
        self.accumulator = 0
        self.delay_line = [(0, 0)] * taps

    def push(self, i, q):
        self.delay_line = [(i, q)] + self.delay_line[:-1]
        total = self.accumulator + self.step
        self.accumulator = total & PHASE_MASK
        if total <= PHASE_MASK:
            return []

        branch = self.coefficients[resampler_phase(self.accumulator, self.step)]
        sum_i = 0
        sum_q = 0
        for k in range(self.taps):
            sum_i += branch[k] * self.delay_line[k][0]
            sum_q += branch[k] * self.delay_line[k][1]
        rounding = 1 << (OUTPUT_SHIFT - 1)
        out_i = saturate((sum_i + rounding) >> OUTPUT_SHIFT, 16)
        out_q = saturate((sum_q + rounding) >> OUTPUT_SHIFT, 16)
        return [(out_i, out_q)]


class FrontEnd:
    """Mixer, resampler and sample count from the first sample after run is set."""

    def __init__(self, taps, coefficients, nco_frequency, resampler_step):
        self.mixer = NcoMixer(nco_frequency)
        self.resampler = Resampler(taps, coefficients, resampler_step)
        self.count = 0

    def push(self, i, q):
        """Take one input sample with smp_valid high and return 0 or 1 resampled samples."""
        mixed = self.mixer.push(i, q)
        produced = self.resampler.push(*mixed)
        self.count = (self.count + len(produced)) & COUNT_MASK
        return produced


def design_coefficients(taps, cutoff=0.45):
    """Blackman-windowed sinc interpolator, each branch scaled to a DC gain of 1024.

    Branch p delays by taps/2 - 1 + (p + 0.5)/16 input samples, the middle of
    the range of fractions that selects it. cutoff is in cycles per input sample.
    """
    coefficients = []
    span = taps + 1
    for p in range(RESAMPLER_PHASES):
        delay = taps / 2 - 1 + (p + 0.5) / RESAMPLER_PHASES
        raw = []
        for k in range(taps):
            t = k - delay
            if t == 0:
                pulse = 2 * cutoff
            else:
                pulse = math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
            position = (t + span / 2) / span
            window = 0.42 - 0.5 * math.cos(2 * math.pi * position) + 0.08 * math.cos(4 * math.pi * position)
            raw.append(pulse * window)
        gain = sum(raw)
        branch = [int(round(COEFFICIENT_ONE * value / gain)) for value in raw]
        branch[taps // 2 - 1] += COEFFICIENT_ONE - sum(branch)
        coefficients.append([saturate(value, 12) for value in branch])
    return coefficients
