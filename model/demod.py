"""Top-level demodulator model and burst synthesis."""

import cmath
import math
import random

from front_end import COUNT_MASK, FrontEnd, schedule_decision, window_start
from back_end import demodulate_burst

INPUT_RATE = 72e6
SYMBOLS_PER_BURST = 512
SAMPLES_PER_BURST = 4 * SYMBOLS_PER_BURST
FULL_TURN = 1 << 32


def resampler_step(output_rate, input_rate=INPUT_RATE):
    """Output to input rate ratio x 2^32, as RESAMPLER_STEP takes it."""
    return min(FULL_TURN - 1, int(round(output_rate / input_rate * FULL_TURN)))


def nco_frequency(frequency, input_rate=INPUT_RATE):
    """Phase step per input sample for a carrier at frequency (Hz), turns x 2^32."""
    return int(round(frequency / input_rate * FULL_TURN)) % FULL_TURN


def pattern_point(value):
    """Constellation point of a two-bit pattern symbol."""
    return (1 + 1j) / math.sqrt(2) * (1j ** value)


def data_point(b1, b0):
    """Gray-mapped QPSK point: I carries b0 and Q carries b1."""
    return complex(1 - 2 * b0, 1 - 2 * b1) / math.sqrt(2)


def root_raised_cosine(t, rolloff):
    """Root raised cosine pulse, t in symbols."""
    if abs(t) < 1e-9:
        return 1 - rolloff + 4 * rolloff / math.pi
    edge = 1 / (4 * rolloff)
    if abs(abs(t) - edge) < 1e-9:
        return rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                         + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    numerator = math.sin(math.pi * t * (1 - rolloff)) + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))
    denominator = math.pi * t * (1 - (4 * rolloff * t) ** 2)
    return numerator / denominator


class Burst:
    """One transmitted burst, placed by the resampled sample index of its first symbol."""

    def __init__(self, start, pattern, preamble_length, rng, offset=0.0, frequency_offset=0.0, phase=None, gain=1.0):
        self.start = start
        self.gain = gain
        self.offset = offset
        self.frequency_offset = frequency_offset
        self.phase = rng.uniform(0, 2 * math.pi) if phase is None else phase
        self.bits = []
        self.points = []
        for k in range(SYMBOLS_PER_BURST):
            if k < preamble_length:
                value = pattern[k]
                b1, b0 = [(0, 0), (0, 1), (1, 1), (1, 0)][value]
                self.points.append(pattern_point(value))
            else:
                b1 = rng.getrandbits(1)
                b0 = rng.getrandbits(1)
                self.points.append(data_point(b1, b0))
            self.bits.append((b1, b0))


class Transmitter:
    """ADC samples of a stream of bursts at the input rate.

    Resampled sample n sits at input sample (n + 1) x 2^32 / step - taps / 2,
    counted from the first sample after run is set, which is where the
    accumulator crosses a whole turn less the resampler's group delay.
    """

    def __init__(self, taps, step, carrier, amplitude=900.0, noise=40.0, rolloff=0.35, span=8, seed=1):
        self.taps = taps
        self.step = step
        self.carrier = carrier
        self.amplitude = amplitude
        self.noise = noise
        self.rolloff = rolloff
        self.span = span
        self.rng = random.Random(seed)

    def input_position(self, resampled_index):
        return (resampled_index + 1) * FULL_TURN / self.step - self.taps / 2

    def render(self, length, bursts, quiet=()):
        """Return length (i, q) samples of 12 bits holding every burst of the list.

        quiet lists (first, last) input ranges that get no noise.
        """
        inputs_per_symbol = 4 * FULL_TURN / self.step
        signal = [0j] * length
        for burst in bursts:
            first = self.input_position(burst.start + burst.offset)
            frequency = 2 * math.pi * burst.frequency_offset / INPUT_RATE
            low = max(0, int(first - self.span * inputs_per_symbol))
            high = min(length, int(first + (SYMBOLS_PER_BURST + self.span) * inputs_per_symbol) + 1)
            for j in range(low, high):
                position = (j - first) / inputs_per_symbol
                nearest = int(round(position))
                total = 0j
                for k in range(max(0, nearest - self.span), min(SYMBOLS_PER_BURST, nearest + self.span + 1)):
                    total += burst.points[k] * root_raised_cosine(position - k, self.rolloff)
                signal[j] += total * burst.gain * cmath.exp(1j * (burst.phase + frequency * (j - first)))
        samples = []
        for j, value in enumerate(signal):
            turns = (j * self.carrier) % FULL_TURN / FULL_TURN
            value = value * self.amplitude * cmath.exp(2j * math.pi * turns)
            noise = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            if not any(first <= j <= last for first, last in quiet):
                value += noise
            i = max(-2048, min(2047, int(round(value.real))))
            q = max(-2048, min(2047, int(round(value.imag))))
            samples.append((i, q))
        return samples


class Configuration:
    """Register contents that the model needs, as the host writes them."""

    def __init__(self, taps, coefficients, nco_frequency, resampler_step, preamble_length, pattern, loop_gain):
        self.taps = taps
        self.coefficients = coefficients
        self.nco_frequency = nco_frequency
        self.resampler_step = resampler_step
        self.preamble_length = preamble_length
        self.pattern = list(pattern) + [0] * (256 - len(pattern))
        self.loop_gain = loop_gain

    def pattern_words(self):
        words = []
        for j in range(16):
            word = 0
            for i in range(16):
                word |= (self.pattern[16 * j + i] & 3) << (2 * i)
            words.append(word)
        return words


class Segment:
    """Input samples from the setting of smp CTRL.run until the count is cleared.

    words holds (take, word) pairs, where take is the resampled index of the
    next sample to be produced when burst_timer takes the word. dropped holds
    the window starts that find no free bank. That depends on how the stream
    stalls, so the test gives it.
    """

    def __init__(self, configuration, samples, words, dropped=()):
        self.configuration = configuration
        self.samples = samples
        self.words = words
        self.dropped = set(dropped)


def resample(configuration, samples):
    """Resampled samples of a segment, indexed from zero, and the count after each input."""
    front_end = FrontEnd(configuration.taps, configuration.coefficients,
                         configuration.nco_frequency, configuration.resampler_step)
    resampled = []
    produced_after = []
    for i, q in samples:
        resampled.extend(front_end.push(i, q))
        produced_after.append(len(resampled))
    return resampled, produced_after


def schedule(words, produced):
    """Apply the passed window and the slot rules.

    Returns the resampled indices that get a start bit and the number of
    passed words. produced is the number of resampled samples in the segment.
    """
    starts = []
    passed = 0
    armed_until = -1
    for take, word in words:
        if take <= armed_until:
            raise ValueError(f"word {word:#06x} taken at {take} while the slot is armed until {armed_until}")
        if schedule_decision(take & COUNT_MASK, word) == "passed":
            passed += 1
            continue
        start = take + ((window_start(word) - take) & COUNT_MASK)
        armed_until = start
        if start < produced:
            starts.append(start)
    return starts, passed


def land(starts, dropped, limit):
    """Landing rules of burst_writer: a start while landing is ignored, one with no free bank is dropped."""
    landed = []
    ignored = 0
    dropped_count = 0
    landing_until = -1
    for start in starts:
        if start <= landing_until:
            ignored += 1
            continue
        if start in dropped:
            dropped_count += 1
            continue
        landing_until = start + SAMPLES_PER_BURST - 1
        if landing_until < limit:
            landed.append(start)
    return landed, ignored, dropped_count


def run_segment(segment):
    """Model one segment and return its bursts and counters."""
    configuration = segment.configuration
    resampled, produced_after = resample(configuration, segment.samples)
    produced = len(resampled)
    starts, passed = schedule(segment.words, produced)
    landed, ignored, dropped = land(starts, segment.dropped, produced)
    bursts = []
    for start in landed:
        result = demodulate_burst(resampled[start:start + SAMPLES_PER_BURST], configuration.preamble_length,
                                  configuration.pattern, configuration.loop_gain)
        result["start"] = start
        bursts.append(result)
    return {
        "bursts": bursts,
        "resampled": resampled,
        "produced_after": produced_after,
        "count": produced & COUNT_MASK,
        "marked": len(starts),
        "passed": passed,
        "ignored": ignored,
        "dropped": dropped,
        "done": len(bursts),
    }


def hard_decisions(result):
    """Bits (b1, b0) decided from the soft bytes, symbols L to 511."""
    return [(1 if soft_q < 0 else 0, 1 if soft_i < 0 else 0) for soft_i, soft_q in result["soft"]]


def bit_errors(result, burst, preamble_length):
    decided = hard_decisions(result)
    sent = burst.bits[preamble_length:]
    return sum((a[0] != b[0]) + (a[1] != b[1]) for a, b in zip(decided, sent))
