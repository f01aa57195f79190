import math
import random
from dataclasses import dataclass, field

from corr import pn511_bits, training_bits
from stream import SEGMENT_SAMPLES

SEGMENT_SYMBOLS = SEGMENT_SAMPLES // 2
SEGMENT_SYNC = (5, -5, -5, 5)
DATA_LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
TRAINING_LEVELS = (5, 7)
SYNC_LEVEL = 5
LEVEL_SCALE = 128
FIELD_SYNC_SYMBOL = 4
FIELD_SYNC_SYMBOLS = 512
FULL_SCALE = (2047, -2048)


@dataclass
class Training:
    segment: int
    offset: int                           # sample offset in the segment, even
    chunks: int
    seed: int


@dataclass
class Channel:
    segments: int = 1
    start: int = 0                        # field position of the first sample sent
    freq: float = 0.0                     # carrier offset in cycles per sample
    phase: float = 0.0                    # carrier phase at the first sample, radians
    noise: float = 0.0                    # standard deviation per component, LSB
    delay: float = 0.0                    # sample delay at the first sample
    drift: float = 0.0                    # growth of the delay per sample
    training: list = field(default_factory=list)
    full_scale_sync: bool = False         # field sync at +2047 / -2048 on I and Q
    signal_until: int = None              # from this sample on only noise is sent
    seed: int = 1


def field_symbols(channel, rng):
    """Symbol levels of one transmitted field, with fresh random data."""
    count = channel.segments * SEGMENT_SYMBOLS
    levels = [rng.choice(DATA_LEVELS) for _ in range(count)]
    kinds = ["data"] * count

    for segment in range(channel.segments):
        base = segment * SEGMENT_SYMBOLS
        levels[base:base + 4] = SEGMENT_SYNC
        kinds[base:base + 4] = ["segment sync"] * 4

    bits = pn511_bits(FIELD_SYNC_SYMBOLS)
    for k, bit in enumerate(bits):
        levels[FIELD_SYNC_SYMBOL + k] = SYNC_LEVEL if bit else -SYNC_LEVEL
        kinds[FIELD_SYNC_SYMBOL + k] = "field sync"

    for span in channel.training:
        if span.offset % 2:
            raise ValueError("training spans must start on a symbol boundary")
        first = span.segment * SEGMENT_SYMBOLS + span.offset // 2
        for k, bit in enumerate(training_bits(span.seed, 64 * span.chunks)):
            magnitude = rng.choice(TRAINING_LEVELS)
            levels[first + k] = magnitude if bit else -magnitude
            kinds[first + k] = "training"
    return levels, kinds


def clip(value):
    return max(-2047, min(2047, value))


def samples(channel, count):
    """(I, Q) of count samples, the first at field position channel.start."""
    rng = random.Random(channel.seed)
    noise_rng = random.Random(channel.seed * 7919 + 1)
    field_samples = channel.segments * SEGMENT_SAMPLES
    first_field = channel.start // field_samples
    last_field = (channel.start + count) // field_samples + 1
    levels = []
    kinds = []
    for _ in range(first_field, last_field + 1):
        field_levels, field_kinds = field_symbols(channel, rng)
        levels += field_levels
        kinds += field_kinds

    out = []
    for n in range(count):
        # Linear interpolation between samples of the rectangular symbol stream.
        when = channel.start + n - channel.delay - channel.drift * n
        m = math.floor(when)
        fraction = when - m
        value = ((1.0 - fraction) * levels[max(m, 0) >> 1] + fraction * levels[(m + 1) >> 1]) * LEVEL_SCALE
        if channel.signal_until is not None and n >= channel.signal_until:
            value = 0.0

        symbol = (m + 1) >> 1 if fraction >= 0.5 else max(m, 0) >> 1
        if channel.full_scale_sync and kinds[symbol] == "field sync" and value != 0.0:
            full = FULL_SCALE[0] if levels[symbol] > 0 else FULL_SCALE[1]
            out.append((full, full))
            continue

        angle = 2 * math.pi * channel.freq * n + channel.phase
        noise_i = noise_rng.gauss(0.0, channel.noise) if channel.noise else 0.0
        noise_q = noise_rng.gauss(0.0, channel.noise) if channel.noise else 0.0
        sample_i = math.floor(value * math.cos(angle) + noise_i + 0.5)
        sample_q = math.floor(value * math.sin(angle) + noise_q + 0.5)
        out.append((clip(sample_i), clip(sample_q)))
    return out


def port_word(sample_i, sample_q):
    return ((sample_q & 0xFFF) << 12) | (sample_i & 0xFFF)


def gaps(count, first=16, pattern=(5, 6), overrides=()):
    """Port cycles before each sample. overrides holds (first, last, gap) ranges."""
    result = [pattern[(n - 1) % len(pattern)] for n in range(count)]
    result[0] = first
    for low, high, gap in overrides:
        for n in range(low, min(high + 1, count)):
            result[n] = gap
    return result


def slots(count, off=()):
    """slot_active per sample; off holds (first, last) ranges with slot_active low."""
    result = [1] * count
    for low, high in off:
        for n in range(low, min(high + 1, count)):
            result[n] = 0
    return result
