#!/usr/bin/env python3
import argparse
import sys
import time

from channel import Channel, Training, samples
from loops import FRACTION_BITS, TimingLoop, msb, sat
from reest import TRAIN_KIND, reestimate
from stream import MAX_SEGMENTS, SEGMENT_SAMPLES, derotate, lut, pack_output

FIELD = MAX_SEGMENTS * SEGMENT_SAMPLES
RATE_ERROR = 0.05e-6
RATE_STEP = 2.0 ** -22                  # relative rate of one step of the rate word (nominal 0x400000)
GAPS = range(1, 9)                      # idle fields between updates
UPDATES = 20
SETTLE = 10
REACH = 1.5                             # samples of timing error the early-late sums still follow

SPAN_START = 1168
CHUNKS = 2
SEED = 0xACE1
COS, SIN = lut(0)


# DISCRIMINATOR

def timing_error(delay):
    """et_n of a training window whose samples are late by delay samples."""
    channel = Channel(segments=1, start=SPAN_START - 16, delay=delay, seed=5,
                      training=[Training(0, SPAN_START, CHUNKS, SEED)])
    words = [pack_output(*derotate(i, q, COS, SIN)) for i, q in samples(channel, 128 * CHUNKS + 32)]
    return reestimate(words, TRAIN_KIND, SEED, CHUNKS).et_n


# LOOP RUNS

def integral_shift(gap, scaling, ki):
    if scaling:
        return msb(gap) + ki
    return msb(FIELD - 1) + ki


def run(gap_fields, scaling=True, bit_accurate=False, fraction_bits=FRACTION_BITS):
    """Rate error (relative) after each update, the timing error seen at each update, and the
    number of updates at which the model's integral left the loop law.

    The loop law holds the integral with fraction_bits below the LSB of R and drives the
    resampler with its exact value. The bit-accurate run is the model's TimingLoop, whose rate
    word carries R rounded to its step, with the law followed beside it. Without scaling the
    integral shift is fixed at the value for a one-field gap; TimingLoop gets that shift by
    seeing a one-field gap before every update.
    """
    gap = gap_fields * FIELD
    seen_gap = gap if scaling else FIELD
    loop = TimingLoop(fraction_bits=fraction_bits)
    fine = 0
    integral = 0.0
    offset_samples = 0
    delay = 0.0
    rate_errors = []
    delays = []
    departures = 0
    for _ in range(UPDATES):
        # A rate word above nominal is taken to make the samples later. The interface leaves the
        # resampler's sense open, and only this sense gives the loop negative feedback.
        delay += gap * (RATE_ERROR + RATE_STEP * integral) + RATE_STEP * offset_samples
        delays.append(delay)
        if abs(delay) > REACH:
            break
        et_n = timing_error(delay)

        wide = et_n << (10 + fraction_bits)
        fine = sat(fine + (wide >> integral_shift(seen_gap - 1, True, loop.ki)), 24 + fraction_bits)
        offset = sat((et_n << 10) >> (loop.plen + loop.kp), 24)
        if bit_accurate:
            loop.idle(seen_gap - 1)
            assert loop.gap == seen_gap - 1
            loop.tick(True, et_n)
            if loop.rate_fine != fine or loop.offset != offset:
                departures += 1
            integral = loop.rate_int
        else:
            integral = fine / (1 << fraction_bits)
        offset_samples = offset << loop.plen
        rate_errors.append(RATE_ERROR + RATE_STEP * integral)
    return rate_errors, delays, departures


def settled_mean(rate_errors):
    tail = rate_errors[SETTLE - 1:]
    return sum(tail) / len(tail)


def converged(rate_errors, average=False):
    """The rate error is at most half the initial one from the SETTLE-th update on.

    With average, the mean from that update on is taken instead. The rate word has steps of
    RATE_STEP, more than the rate error itself, so the bit-accurate loop can only meet it by
    moving between neighbouring steps.
    """
    if len(rate_errors) < UPDATES:
        return False
    if average:
        return abs(settled_mean(rate_errors)) <= RATE_ERROR / 2
    return all(abs(error) <= RATE_ERROR / 2 for error in rate_errors[SETTLE - 1:])


def report(gap_fields, rate_errors, delays, average=False):
    worst = max(abs(delay) for delay in delays)
    if len(rate_errors) < UPDATES:
        outcome = "lost at update %d" % len(delays)
    elif average:
        outcome = "%+.3f ppm mean from update %d" % (settled_mean(rate_errors) * 1e6, SETTLE)
    else:
        outcome = "%+.3f ppm after %d updates" % (rate_errors[-1] * 1e6, UPDATES)
    if average:
        steps = sorted(set(round((error - RATE_ERROR) / RATE_STEP) for error in rate_errors[SETTLE - 1:]))
        detail = "word steps %-10s" % ",".join("%+d" % step for step in steps)
    else:
        halved = [k + 1 for k, error in enumerate(rate_errors) if abs(error) <= RATE_ERROR / 2]
        detail = "halved at update %-4s" % (halved[0] if halved else "-")
    print("  %d field%s  %-30s %s worst timing error %.3f samples" %
          (gap_fields, " " if gap_fields == 1 else "s", outcome, detail, worst))


# CHECKS

def idle_matches_ticks():
    """TimingLoop.idle(n) must equal n plain ticks, or the bit-accurate run means nothing."""
    stepped = TimingLoop()
    jumped = TimingLoop()
    for loop in (stepped, jumped):
        loop.tick(True, -3000)
    for _ in range(1000):
        stepped.tick()
    jumped.idle(1000)
    for loop in (stepped, jumped):
        loop.tick(True, 7)
    return all(getattr(stepped, name) == getattr(jumped, name) for name in ("gap", "rate_fine", "rate_word", "pulses"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-gap-scaling", action="store_true",
                        help="check the loop with the integral shift fixed at its one-field value")
    parser.add_argument("--bit-accurate", action="store_true",
                        help="also require the model's timing loop to converge")
    args = parser.parse_args()
    scaling = not args.no_gap_scaling
    start = time.time()
    failures = []

    if not idle_matches_ticks():
        failures.append("TimingLoop.idle differs from single ticks")

    print("discriminator: et_n %d at -0.25 samples, %d at 0, %d at +0.25" %
          (timing_error(-0.25), timing_error(0.0), timing_error(0.25)))
    print("rate error %.2f ppm, %d updates per gap, one field is %d samples" % (RATE_ERROR * 1e6, UPDATES, FIELD))

    # LOOP LAW
    print("loop law, integral with %d fraction bits, %s:" % (FRACTION_BITS, "gap scaling" if scaling else "fixed gain"))
    for gap_fields in GAPS:
        rate_errors, delays, _ = run(gap_fields, scaling)
        report(gap_fields, rate_errors, delays)
        if not converged(rate_errors):
            failures.append("loop law does not converge with a gap of %d fields" % gap_fields)

    # FIXED GAIN
    print("loop law, integral with %d fraction bits, %s:" % (FRACTION_BITS, "fixed gain" if scaling else "gap scaling"))
    diverged = []
    for gap_fields in GAPS:
        rate_errors, delays, _ = run(gap_fields, not scaling)
        report(gap_fields, rate_errors, delays)
        if len(rate_errors) < UPDATES or abs(rate_errors[-1]) > RATE_ERROR:
            diverged.append(gap_fields)
    if scaling and not diverged:
        failures.append("the fixed gain converges at every gap, so the gap scaling is not shown to matter")
    if scaling:
        print("  the fixed gain diverges with gaps of %s fields" % ", ".join(str(g) for g in diverged))

    # BIT-ACCURATE LOOP
    # The model's own TimingLoop, whose word carries R rounded to one step. Shown by default,
    # asserted with --bit-accurate.
    print("bit-accurate timing loop, %s (one step of the word is %.3f ppm):" %
          ("gap scaling" if scaling else "fixed gain", RATE_STEP * 1e6))
    for gap_fields in GAPS:
        rate_errors, delays, departures = run(gap_fields, scaling, bit_accurate=True)
        report(gap_fields, rate_errors, delays, average=True)
        if departures:
            failures.append("TimingLoop leaves the loop law at %d updates with a gap of %d fields" %
                            (departures, gap_fields))
        if args.bit_accurate and not converged(rate_errors, average=True):
            failures.append("the bit-accurate loop does not converge with a gap of %d fields" % gap_fields)
    # 24-BIT INTEGRAL
    # The same loop without the fraction bits must fail the same check, or the check proves nothing.
    print("bit-accurate timing loop without fraction bits (control, must not converge):")
    accepted = []
    for gap_fields in GAPS:
        rate_errors, delays, departures = run(gap_fields, scaling, bit_accurate=True, fraction_bits=0)
        report(gap_fields, rate_errors, delays, average=True)
        if departures:
            failures.append("TimingLoop without fraction bits leaves the loop law with a gap of %d fields" % gap_fields)
        if converged(rate_errors, average=True):
            accepted.append(gap_fields)
    if accepted:
        failures.append("the check accepts the integral without fraction bits at gaps of %s fields" %
                        ", ".join(str(g) for g in accepted))

    finest = ", ".join("%.4f" % (((1 << (10 + FRACTION_BITS)) >> integral_shift(g * FIELD - 1, scaling, TimingLoop().ki))
                                 / (1 << FRACTION_BITS)) for g in GAPS)
    print("  integral change for et_n = 1, in steps of the word, by gap: %s" % finest)

    print("%.1f s" % (time.time() - start))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
