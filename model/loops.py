RATE_NOMINAL_RESET = 0x400000
GAP_MAX = (1 << 24) - 1
FRACTION_BITS = 16                      # bits of R below the step of the rate word


# HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def msb(value):
    """Position of the highest set bit, taken as 0 for 0."""
    return value.bit_length() - 1 if value > 0 else 0


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


# CARRIER LOOP

class CarrierLoop:
    """Doppler integral F held between updates, proportional term applied once as a phase step."""

    def __init__(self, freq_init=0, kp=1, ki=2):
        self.freq = signed24(freq_init)
        self.kp = kp
        self.ki = ki

    def write_freq(self, value):
        """CAR_FREQ write. It wins over a loop update in the same cycle and is not blocked by hold."""
        self.freq = signed24(value)

    def tick(self, upd=False, phase_err=0, freq_err=0, hold=False):
        """Return (freq, step, step_en) that the NCO uses at this sample tick."""
        if upd and not hold:
            self.freq = sat(self.freq + (freq_err >> self.ki), 24)
            step = sat((phase_err << 8) >> self.kp, 24)
            return self.freq, step, True
        return self.freq, 0, False


# TIMING LOOP

class TimingLoop:
    """Rate integral R with a gap-scaled gain, and a proportional rate offset for 2^plen ticks.

    R is held in rate_fine with fraction_bits below the step of the rate word. The word and
    RATE_INT carry R rounded half up to that step (rate_int). Every w_rate_valid pulse is
    appended to pulses as the word it carries.
    """

    def __init__(self, nominal=RATE_NOMINAL_RESET, kp=1, ki=2, plen=8, fraction_bits=FRACTION_BITS):
        self.nominal = nominal & 0xFFFFFF
        self.kp = kp
        self.ki = ki
        self.plen = plen
        self.fraction_bits = fraction_bits
        self.half_step = (1 << fraction_bits) >> 1
        # The bounds are the held values that still round into the signed 24-bit range.
        self.fine_min = -(1 << (23 + fraction_bits))
        self.fine_max = (1 << (23 + fraction_bits)) - self.half_step - 1
        self.rate_fine = 0
        self.gap = 0
        self.offset = 0
        self.offset_active = False
        self.remaining = 0
        self.rate_word = self.nominal
        self.pulses = [self._word()]

    @property
    def rate_int(self):
        return (self.rate_fine + self.half_step) >> self.fraction_bits

    def _word(self):
        value = self.nominal + self.rate_int + (self.offset if self.offset_active else 0)
        return max(0, min(GAP_MAX, value))

    def _publish(self):
        self.rate_word = self._word()
        self.pulses.append(self.rate_word)

    def write_nominal(self, value):
        """RATE_NOMINAL write: the word is recomputed and pulsed even while held."""
        self.nominal = value & 0xFFFFFF
        self._publish()

    def idle(self, ticks):
        """The same as ticks calls of tick() without an update, in one step."""
        if ticks <= 0:
            return
        self.gap = min(self.gap + ticks, GAP_MAX)
        if self.offset_active:
            self.remaining -= min(ticks, self.remaining)
            if self.remaining == 0:
                self.offset_active = False
                self._publish()

    def tick(self, upd=False, et_n=0, hold=False):
        """One sample tick. Returns True for a loop application: an update tick or a tick inside the offset period."""
        if hold:
            return self.offset_active

        if upd:
            fine = self.rate_fine + ((et_n << (10 + self.fraction_bits)) >> (msb(self.gap) + self.ki))
            self.rate_fine = max(self.fine_min, min(self.fine_max, fine))
            self.offset = sat((et_n << 10) >> (self.plen + self.kp), 24)
            self.gap = 0
            self.remaining = (1 << self.plen) - 1
            self.offset_active = self.remaining > 0
            self._publish()
            return True

        self.gap = min(self.gap + 1, GAP_MAX)
        if not self.offset_active:
            return False
        self.remaining -= 1
        if self.remaining == 0:
            self.offset_active = False
            self._publish()
        return True
