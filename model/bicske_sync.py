import os
import re
from collections import namedtuple

from corr import OFF, PN_KIND, Correlator, Profile, reference, span_length
from loops import CarrierLoop, TimingLoop, msb
from reest import reestimate
from stream import (OVERRUN_INTERVAL, SEGMENT_SAMPLES, CarrierNco, FieldTimer, clamp_segments,
                    corr_sample, derotate, lut, pack_output, split_sample)
from sync import (LOCK, SEARCH, SyncFsm, capture_start, capture_words, choose_window, disturbed, ref_start,
                  spans, update_sample)

RTL_TOP = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "bicske_sync.sv")


def rtl_lanes(path=RTL_TOP):
    """LANES as the default of the top module's parameter, so the model always follows the RTL."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"\bparameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*(\d+)\s*[,)]", text)
    if len(found) != 1:
        raise RuntimeError("cannot read the LANES default from %s (%d matches)" % (path, len(found)))
    lanes = int(found[0])
    if not 16 <= lanes <= 25:
        raise RuntimeError("LANES = %d in %s is outside 16 to 25" % (lanes, path))
    return lanes


LANES = rtl_lanes()
STATE_NAMES = ("SEARCH", "VERIFY", "LOCK")


def reestimate_cycles(words):
    """Generous upper estimate of the re-estimate time of a window.

    The interface specification bounds it only by 4,096 cycles, so the model
    refuses any case in which a loop update could come before it ends.
    """
    return (5 * words) // 4 + 200


# Events closer than this many samples to an edge they race with are refused.
EDGE = 2


class TimingAmbiguity(Exception):
    """The outcome depends on cycle timing that the specification leaves open."""


# REGISTERS

ID_VALUE = 0xB5C00100
A_ID, A_FIELD_SEGS, A_SEARCH_THR, A_VERIFY_THR, A_LOSS_THR, A_LOSS_COUNT = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
A_TRAIN0_POS, A_TRAIN0_SEED, A_TRAIN1_POS, A_TRAIN1_SEED = 0x06, 0x07, 0x08, 0x09
A_CAR_GAIN, A_TIM_GAIN, A_RATE_NOMINAL, A_CAR_FREQ = 0x0A, 0x0B, 0x0C, 0x0D
A_STATUS, A_PEAK, A_PEAK_IDX, A_TIMING_ERR, A_PHASE_ERR, A_FREQ_ERR = 0x10, 0x11, 0x12, 0x13, 0x14, 0x15
A_RATE_INT, A_SPAN_SKIP, A_REEST_COUNT, A_REEST_DISCARD = 0x16, 0x17, 0x18, 0x19

REGISTER_NAMES = {
    A_ID: "ID", A_FIELD_SEGS: "FIELD_SEGS", A_SEARCH_THR: "SEARCH_THR", A_VERIFY_THR: "VERIFY_THR",
    A_LOSS_THR: "LOSS_THR", A_LOSS_COUNT: "LOSS_COUNT", A_TRAIN0_POS: "TRAIN0_POS",
    A_TRAIN0_SEED: "TRAIN0_SEED", A_TRAIN1_POS: "TRAIN1_POS", A_TRAIN1_SEED: "TRAIN1_SEED",
    A_CAR_GAIN: "CAR_GAIN", A_TIM_GAIN: "TIM_GAIN", A_RATE_NOMINAL: "RATE_NOMINAL",
    A_CAR_FREQ: "CAR_FREQ", A_STATUS: "STATUS", A_PEAK: "PEAK", A_PEAK_IDX: "PEAK_IDX",
    A_TIMING_ERR: "TIMING_ERR", A_PHASE_ERR: "PHASE_ERR", A_FREQ_ERR: "FREQ_ERR",
    A_RATE_INT: "RATE_INT", A_SPAN_SKIP: "SPAN_SKIP", A_REEST_COUNT: "REEST_COUNT",
    A_REEST_DISCARD: "REEST_DISCARD",
}

RW_RESET = {
    A_FIELD_SEGS: 313,
    A_SEARCH_THR: 0x00C000,
    A_VERIFY_THR: 0x00040000,
    A_LOSS_THR: 0x00020000,
    A_LOSS_COUNT: 3,
    A_TRAIN0_POS: 0,
    A_TRAIN0_SEED: 0xACE1,
    A_TRAIN1_POS: 0,
    A_TRAIN1_SEED: 0x1D2B,
    A_CAR_GAIN: 0x21,
    A_TIM_GAIN: 0x821,
    A_RATE_NOMINAL: 0x400000,
}

RW_MASK = {
    A_FIELD_SEGS: 0x1FF, A_SEARCH_THR: 0xFFFFFF, A_VERIFY_THR: 0xFFFFFFFF, A_LOSS_THR: 0xFFFFFFFF,
    A_LOSS_COUNT: 0xF, A_TRAIN0_POS: 0x8F1FF7FF, A_TRAIN0_SEED: 0xFFFF, A_TRAIN1_POS: 0x8F1FF7FF,
    A_TRAIN1_SEED: 0xFFFF, A_CAR_GAIN: 0xFF, A_TIM_GAIN: 0xFFF, A_RATE_NOMINAL: 0xFFFFFF,
}


def clamp_register(address, data):
    data &= RW_MASK[address]
    if address == A_FIELD_SEGS:
        return clamp_segments(data)
    if address == A_LOSS_COUNT:
        return data if data else 1
    return data


# SPANS AND WINDOWS

class Window:
    def __init__(self, ident, span, first_sample):
        self.ident = ident
        self.span = span
        self.first = first_sample
        self.words = []
        self.last = None
        self.close_cycle = None
        self.disturbed = False
        self.finish = None
        self.update_sample = None
        self.estimate = None


class Reference:
    def __init__(self, name, kind, seed, chunks, n0):
        self.name = name
        self.length = span_length(chunks)
        self.n0 = n0
        self.refs = reference(kind, seed, chunks)


Event = namedtuple("Event", "sample cycle text")
TraceRow = namedtuple("TraceRow", "n cycle seg smp parity state phase sample_i sample_q out_i out_q tuser sent "
                                  "correlated rate_word")


class BicskeSync:
    """The whole block at sample level, from core reset release on.

    Feed samples with step() in port order, then call finish(). Each sample
    is processed in pipeline order: derotation and flags at S1, then the
    sync decisions, correlation and capture at S4, then the loop tick and the
    advance of the NCO and the field timer. A decision taken at sample n's
    tick therefore first shows on sample n + 1.
    """

    def __init__(self, writes=(), lanes=LANES, trace=False):
        self.lanes = lanes
        self.regs = dict(RW_RESET)
        self.nco = CarrierNco()
        self.timer = FieldTimer()
        self.carrier = CarrierLoop()
        self.timing = TimingLoop()
        self.correlator = Correlator(lanes)
        self.profile = Profile(lanes)
        self.fsm = SyncFsm(lanes)
        self.apply_gains()
        for address, data in writes:
            self.write(address, data)

        self.overrun = False
        self.loss_event = False
        self.run = True
        self.live = True
        self.flush = False

        self.n = 0
        self.cn = 0
        self.cycle = 0
        self.reference = None

        self.windows = [None, None]
        self.capture = None
        self.pending = []
        self.applications = []

        self.span_skip = 0
        self.reest_count = 0
        self.reest_discard = 0
        self.estimate = None

        self.outputs = []
        self.events = []
        self.updates = []
        self.state_changes = []
        self.trace = [] if trace else None

    @property
    def state(self):
        return self.fsm.state

    # REGISTER ACCESS

    def apply_gains(self):
        car = self.regs[A_CAR_GAIN]
        tim = self.regs[A_TIM_GAIN]
        self.carrier.kp, self.carrier.ki = car & 0xF, (car >> 4) & 0xF
        self.timing.kp, self.timing.ki, self.timing.plen = tim & 0xF, (tim >> 4) & 0xF, (tim >> 8) & 0xF
        self.timer.segments = self.regs[A_FIELD_SEGS]

    def write(self, address, data):
        if address == A_CAR_FREQ:
            self.carrier.write_freq(data & 0xFFFFFF)
            return
        if address not in RW_MASK:
            return
        self.regs[address] = clamp_register(address, data)
        self.apply_gains()
        if address == A_RATE_NOMINAL:
            self.timing.write_nominal(self.regs[address])

    def read(self, address):
        if address == A_ID:
            return ID_VALUE
        if address in self.regs:
            return self.regs[address]
        estimate = self.estimate
        values = {
            A_CAR_FREQ: self.carrier.freq & 0xFFFFFF,
            A_STATUS: self.state | (int(self.overrun) << 2) | (int(self.loss_event) << 3) | (int(self.run) << 5),
            A_PEAK: self.profile.result.peak,
            A_PEAK_IDX: self.profile.result.idx & 0x7F,
            A_TIMING_ERR: estimate.et_n & 0xFFFF if estimate else 0,
            A_PHASE_ERR: estimate.phase_err & 0xFFFF if estimate else 0,
            A_FREQ_ERR: estimate.freq_err & 0xFFFFFF if estimate else 0,
            A_RATE_INT: self.timing.rate_int & 0xFFFFFF,
            A_SPAN_SKIP: min(self.span_skip, 0xFFFF),
            A_REEST_COUNT: min(self.reest_count, 0xFFFF),
            A_REEST_DISCARD: min(self.reest_discard, 0xFFFF),
        }
        return values.get(address, 0)

    def fsm_registers(self):
        return {
            "segs": self.regs[A_FIELD_SEGS],
            "train_pos": (self.regs[A_TRAIN0_POS], self.regs[A_TRAIN1_POS]),
            "train_seed": (self.regs[A_TRAIN0_SEED], self.regs[A_TRAIN1_SEED]),
            "search_thr": self.regs[A_SEARCH_THR],
            "verify_thr": self.regs[A_VERIFY_THR],
            "loss_thr": self.regs[A_LOSS_THR],
            "loss_count": self.regs[A_LOSS_COUNT],
        }

    # HELPERS

    def log(self, text):
        self.events.append(Event(self.n, self.cycle, text))

    def locked_spans(self):
        regs = self.fsm_registers()
        return spans(regs["segs"], regs["train_pos"], regs["train_seed"], True)

    def event_positions(self):
        segs = self.regs[A_FIELD_SEGS]
        positions = set()
        for span in self.locked_spans():
            for seg, smp in (ref_start(span, segs, self.lanes), capture_start(span, segs)):
                positions.add(seg * SEGMENT_SAMPLES + smp)
        return positions

    # ONE SAMPLE

    def pause(self, cycles):
        """Cycles without samples, such as a register write made between two samples."""
        self.cycle += cycles

    def step(self, gap, slot, tdata, run=None):
        """slot is slot_active in the sample's port cycle, which decides whether it is sent east.
        run is slot_active two cycles later, which the run state holds when the sample reaches S4.
        It is slot unless slot_active moves within two cycles after the port cycle. A sample is
        correlated and captured only if both are high, and one with slot low counts as a sample
        with run low, because run was low two cycles after its port cycle."""
        first = self.n == 0
        run = slot if run is None else run
        live = bool(slot) and bool(run)
        self.cycle += gap
        if not first and gap < OVERRUN_INTERVAL - 1:
            raise TimingAmbiguity("sample %d follows after %d cycles, below the 4 the model handles"
                                  % (self.n, gap))
        overrun = (not first) and gap < OVERRUN_INTERVAL
        self.overrun |= overrun
        seg, smp, parity = self.timer.seg, self.timer.smp, self.timer.parity
        state = self.state

        # STREAM PATH
        phase = self.nco.rotation_phase(gap, first)
        cos, sin = lut(phase)
        sample_i, sample_q = split_sample(tdata)
        out_i, out_q = derotate(sample_i, sample_q, cos, sin)
        seg_start, field_start, training = self.timer.flags((self.regs[A_TRAIN0_POS], self.regs[A_TRAIN1_POS]))
        tuser = int(seg_start) | (int(field_start) << 1) | (int(training) << 2) | (int(state == LOCK) << 3)
        word = pack_output(out_i, out_q)
        if slot:
            self.outputs.append((tuser, word))

        # RUN STATE
        if self.live and not live:
            self.log("run low")
            self.guard_drop("run falls")
            if self.capture is not None:
                self.log("capture into window %s dropped" % "AB"[self.capture.ident])
                self.windows[self.capture.ident] = None
                self.capture = None
        elif live and not self.live:
            self.log("run high")
        self.run = bool(run)
        self.live = live

        # SYNC DECISIONS AND SPAN STARTS
        correlated = live and not overrun
        if overrun and live and self.fsm.span is None and (state == SEARCH or self.starts_here(seg, smp)):
            raise TimingAmbiguity("span or search period start on the overrun sample %d" % self.n)
        event = self.fsm.step(seg, smp, parity, not overrun, live, self.fsm_registers(), self.result)
        if event["drop"]:
            if self.reference is not None or self.fsm.span is None:
                self.log("correlation dropped")
            self.reference = None
            self.flush = True
        if event["search_start"]:
            self.reference = Reference("search", PN_KIND, 0, 1, self.cn)
        if event["start"] is not None:
            span = event["start"]
            self.reference = Reference(span.name, span.kind, span.seed, span.chunks, self.cn)
            self.log("%s reference starts" % span.name)
        if event["decide"] is not None:
            name = "search" if event["decide"] == "search" else event["decide"].name
            if name != "search" or event["state"] != state:
                self.log("%s result: peak %d idx %d" % (name, *event["result"]))
        if event["loss"]:
            self.loss_event = True
        if event["state"] != state:
            if state == LOCK and self.capture is not None:
                raise TimingAmbiguity("lock ends at sample %d during a capture" % self.n)
            why = "%s peak %d idx %d" % ("search" if event["decide"] == "search" else event["decide"].name,
                                         *event["result"])
            self.state_changes.append((self.n, STATE_NAMES[state], STATE_NAMES[event["state"]], why))
            self.log("%s -> %s" % (STATE_NAMES[state], STATE_NAMES[event["state"]]))
        load = event["load"]
        if load is not None and event["decide"] != "search":
            self.guard_retime(seg, smp, load)

        # CORRELATOR
        if correlated:
            ref = OFF
            if self.reference is not None:
                k = self.cn - self.reference.n0
                if k < self.reference.length:
                    ref = self.reference.refs[k]
                else:
                    self.reference = None
            ci, cq = corr_sample(out_i, out_q)
            handed, _ = self.correlator.step(ci, cq, ref, self.flush)
            self.flush = False
            if handed is not None:
                self.profile.add(handed)
            self.cn += 1

        # CAPTURE
        if live and state == LOCK:
            segs = self.regs[A_FIELD_SEGS]
            for span in self.locked_spans():
                if (seg, smp) == tuple(capture_start(span, segs)):
                    self.start_capture(span)
        if self.capture is not None:
            window = self.capture
            window.words.append(word)
            if len(window.words) == capture_words(window.span.chunks):
                self.close_window(window)

        # LOOP TICK
        self.tick_loops()

        if self.trace is not None:
            self.trace.append(TraceRow(self.n, self.cycle, seg, smp, parity, state, phase, sample_i, sample_q,
                                       out_i, out_q, tuser, int(slot), int(correlated), self.timing.rate_word))

        # ADVANCE
        self.timer.advance()
        if load is not None:
            self.timer.load(*load)
        self.n += 1

    def result(self, span):
        return self.profile.result

    def starts_here(self, seg, smp):
        segs = self.regs[A_FIELD_SEGS]
        return any((seg, smp) == tuple(ref_start(span, segs, self.lanes)) for span in self.locked_spans())

    def since_last_close(self):
        """Correlated samples from the close of each open span's last sum to the current sample."""
        fsm = self.fsm
        last = 5 * self.lanes - 2
        distances = [count - (128 + last) for count, _ in fsm.periods] if fsm.state == SEARCH else []
        if fsm.span is not None:
            distances.append(fsm.span[1] - (span_length(fsm.span[0].chunks) + last))
        return distances

    def guard_drop(self, what):
        """A drop between the close of a span's last sum and its decision races with the latch."""
        if any(-EDGE <= distance <= 9 + EDGE for distance in self.since_last_close()):
            raise TimingAmbiguity("%s at sample %d next to a span result" % (what, self.n))

    def guard_retime(self, seg, smp, load):
        length = self.regs[A_FIELD_SEGS] * SEGMENT_SAMPLES
        natural = (seg * SEGMENT_SAMPLES + smp + 1) % length
        target = load[0] * SEGMENT_SAMPLES + load[1]
        delta = (target - natural + length // 2) % length - length // 2
        self.log("retime by %d samples" % delta)
        low = min(0, delta) - EDGE
        high = max(0, delta) + EDGE
        touched = {(natural + offset) % length for offset in range(low, high + 1)}
        if touched & self.event_positions():
            raise TimingAmbiguity("retime at sample %d moves across a span or capture start" % self.n)

    # CAPTURE AND RE-ESTIMATE

    def start_capture(self, span):
        for window in self.windows:
            if window is not None and window.update_sample is not None:
                if abs(self.n - window.update_sample) <= EDGE:
                    raise TimingAmbiguity("capture start at sample %d next to the release of window %s"
                                          % (self.n, "AB"[window.ident]))
        busy = [window is not None for window in self.windows]
        ident = choose_window(self.capture is not None, busy)
        if ident is None:
            self.span_skip += 1
            self.log("%s capture skipped" % span.name)
            return
        window = Window(ident, span, self.n)
        self.windows[ident] = window
        self.capture = window
        self.log("%s capture into window %s" % (span.name, "AB"[ident]))

    def close_window(self, window):
        window.last = self.n
        window.close_cycle = self.cycle
        self.capture = None
        ticks = []
        for first, last in self.applications:
            for edge in (first, last):
                if abs(edge - window.first) <= EDGE or abs(edge - window.last) <= EDGE:
                    raise TimingAmbiguity("loop application edge at sample %d next to the capture edges of "
                                          "window %s (%d..%d)" % (edge, "AB"[window.ident], window.first,
                                                                   window.last))
            ticks += range(max(first, window.first), min(last, window.last) + 1)
        window.disturbed = disturbed(window.first, window.last, ticks)
        start = max([window.close_cycle] + [other.finish for other in self.pending])
        window.finish = start + reestimate_cycles(len(window.words))
        window.update_sample = update_sample(window.last)
        span = window.span
        window.estimate = reestimate(window.words, span.kind, span.seed, span.chunks)
        self.pending.append(window)
        self.log("window %s closed (%s, samples %d..%d)%s" % ("AB"[window.ident], span.name, window.first,
                                                              window.last, ", disturbed" if window.disturbed
                                                              else ""))

    # LOOPS

    def tick_loops(self):
        window = None
        if self.pending and self.pending[0].update_sample == self.n:
            window = self.pending.pop(0)
            if self.cycle < window.finish + 8:
                raise TimingAmbiguity("update of window %s at sample %d may come before its re-estimate ends"
                                      % ("AB"[window.ident], self.n))
            self.windows[window.ident] = None
            self.estimate = window.estimate
        upd = window is not None and not window.disturbed
        if window is not None and window.disturbed:
            self.reest_discard += 1
            self.log("window %s update discarded" % "AB"[window.ident])

        estimate = window.estimate if upd else None
        gap = self.timing.gap
        if upd and (msb(max(gap - 1, 0)) != msb(gap) or msb(gap + 1) != msb(gap)):
            raise TimingAmbiguity("timing update at sample %d with a gap of %d ticks next to a power of two"
                                  % (self.n, gap))
        freq, step, step_en = self.carrier.tick(upd, estimate.phase_err if upd else 0,
                                                estimate.freq_err if upd else 0)
        self.timing.tick(upd, estimate.et_n if upd else 0)
        self.nco.advance(freq, step, step_en)
        if upd:
            self.reest_count += 1
            self.applications.append((self.n, self.n + max(1 << self.timing.plen, 1) - 1))
            self.updates.append((self.n, "AB"[window.ident], window.span.name, estimate.et_n,
                                 estimate.phase_err, estimate.freq_err, self.carrier.freq, self.timing.rate_int))
            self.log("loop update from window %s: et_n %d phase %d freq %d, F %d R %d"
                     % ("AB"[window.ident], estimate.et_n, estimate.phase_err, estimate.freq_err,
                        self.carrier.freq, self.timing.rate_int))

    # END OF RUN

    def finish(self):
        """Registers at the end of the run, once no result is left racing with the last sample."""
        if any(-EDGE <= distance <= 1 + EDGE for distance in self.since_last_close()):
            raise TimingAmbiguity("run ends next to the latch of a span result")
        return {address: self.read(address) for address in REGISTER_NAMES}
