import math

SEGMENT_SAMPLES = 1664
MAX_SEGMENTS = 313
PHASE_BITS = 24
LATENCY = 7
OVERRUN_INTERVAL = 5


# HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def split_sample(tdata):
    """Return (I, Q) of a 24-bit port word {Q[11:0], I[11:0]}."""
    return wrap_signed(tdata, 12), wrap_signed(tdata >> 12, 12)


def pack_output(out_i, out_q):
    return ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)


# SINE TABLE AND LOOKUP

def sine_table():
    """Quarter-wave table T[k] = round(2047 sin(pi/2 (k + 0.5) / 256)), rounded half away from zero."""
    return [int(math.floor(2047 * math.sin(math.pi / 2 * (k + 0.5) / 256) + 0.5)) for k in range(256)]


TABLE = sine_table()


def lut(phase):
    """Return (cos, sin) for a 24-bit NCO phase."""
    index = (phase >> 14) & 0x3FF
    quadrant = index >> 8
    i = index & 0xFF
    if quadrant == 0:
        return TABLE[255 - i], TABLE[i]
    if quadrant == 1:
        return -TABLE[i], TABLE[255 - i]
    if quadrant == 2:
        return -TABLE[255 - i], -TABLE[i]
    return TABLE[i], -TABLE[255 - i]


# DEROTATION

def derotate(sample_i, sample_q, cos, sin):
    """Multiply by exp(-j phase), round and saturate to 16 bits."""
    yi = sample_i * cos + sample_q * sin
    yq = sample_q * cos - sample_i * sin
    return sat((yi + 64) >> 7, 16), sat((yq + 64) >> 7, 16)


def corr_sample(out_i, out_q):
    """12-bit correlator sample taken from the S4 word."""
    return out_i >> 4, out_q >> 4


# CARRIER NCO

class CarrierNco:
    """Phase accumulator whose cos/sin registers trail the phase by one cycle.

    A sample that follows the previous one by a single cycle is still rotated
    with the previous sample's phase, because the lookup has not caught up.
    """

    def __init__(self):
        self.phase = 0
        self.previous_phase = 0

    def rotation_phase(self, gap, first):
        if first or gap >= 2:
            return self.phase
        return self.previous_phase

    def advance(self, freq, step=0, step_en=False):
        self.previous_phase = self.phase
        increment = freq + (step if step_en else 0)
        self.phase = (self.phase + increment) & ((1 << PHASE_BITS) - 1)


# FIELD TIMER

def train_fields(pos_word):
    """Return (enable, chunks, segment, offset) of a TRAINt_POS word."""
    chunks = (pos_word >> 24) & 0xF
    return (pos_word >> 31) & 1, chunks if chunks else 1, (pos_word >> 12) & 0x1FF, pos_word & 0x7FF


def training_flag(seg, smp, train_pos):
    """A training span is flagged inside its own segment only: it never spills into the next one."""
    for word in train_pos:
        enable, chunks, span_seg, span_smp = train_fields(word)
        if enable and seg == span_seg and span_smp <= smp < span_smp + 128 * chunks:
            return True
    return False


def clamp_segments(value):
    value &= 0x1FF
    if value == 0:
        return 1
    return min(value, MAX_SEGMENTS)


class FieldTimer:
    """Sample position counters of the field, advanced once per accepted sample.

    The counters always hold the position that the next sample to enter S1
    will get. A load from the sync state machine overwrites them at once, so
    it is called after every sample whose S1 cycle is not later than the
    load cycle (with intervals of 4 or more, right after the sample whose S4
    tick carries the load).
    """

    def __init__(self, segments=MAX_SEGMENTS):
        self.segments = segments
        self.seg = 0
        self.smp = 0
        self.parity = 0

    def flags(self, train_pos=(0, 0)):
        """Return (seg_start, field_start, training) of the current position."""
        seg_start = self.smp == 0
        field_start = seg_start and self.seg == 0
        return seg_start, field_start, training_flag(self.seg, self.smp, train_pos)

    def _move(self, seg, smp):
        if seg == 0 and smp == 0:
            self.parity ^= 1
        self.seg, self.smp = seg, smp

    def load(self, seg, smp):
        self._move(seg, smp)

    def advance(self):
        if self.smp == SEGMENT_SAMPLES - 1:
            self._move(0 if self.seg + 1 >= self.segments else self.seg + 1, 0)
        else:
            self._move(self.seg, self.smp + 1)


# STREAM PATH

class StreamSample:
    """What the stream path does with one accepted sample."""

    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return "StreamSample(%s)" % ", ".join("%s=%r" % item for item in sorted(self.__dict__.items()))


class StreamPath:
    """Sample-level model of carrier_nco, derotator and field_timer together.

    Call sample() once per accepted sample in port order. The carrier loop's
    outputs for this sample's tick (freq, step, step_en) and the lock state at
    the sample's S1 cycle are passed in. Register writes are made directly on
    the attributes (timer.segments, train_pos), and retiming goes through
    timer.load(). A sample that is sent leaves the east port LATENCY cycles
    after its port cycle and is in S4 four cycles after it.
    """

    def __init__(self, segments=MAX_SEGMENTS, train_pos=(0, 0)):
        self.nco = CarrierNco()
        self.timer = FieldTimer(segments)
        self.train_pos = list(train_pos)
        self.count = 0

    def sample(self, tdata, gap, slot=True, locked=False, freq=0, step=0, step_en=False):
        """gap is the number of port cycles since the previous accepted sample (ignored for the first)."""
        first = self.count == 0
        overrun = (not first) and gap < OVERRUN_INTERVAL

        phase = self.nco.rotation_phase(gap, first)
        cos, sin = lut(phase)
        sample_i, sample_q = split_sample(tdata)
        out_i, out_q = derotate(sample_i, sample_q, cos, sin)

        seg_start, field_start, training = self.timer.flags(self.train_pos)
        tuser = int(seg_start) | (int(field_start) << 1) | (int(training) << 2) | (int(bool(locked)) << 3)
        record = StreamSample(
            index=self.count,
            seg=self.timer.seg,
            smp=self.timer.smp,
            parity=self.timer.parity,
            phase=phase,
            cos=cos,
            sin=sin,
            overrun=overrun,
            sent=bool(slot),
            out_i=out_i,
            out_q=out_q,
            tdata=pack_output(out_i, out_q),
            tuser=tuser,
            corr=corr_sample(out_i, out_q),
        )

        self.nco.advance(freq, step, step_en)
        self.timer.advance()
        self.count += 1
        return record
