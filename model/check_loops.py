#!/usr/bin/env python3
import argparse
import sys
import time

from channel import Channel, Training, samples
from loops import TimingLoop, msb, sat
from reest import TRAIN_KIND, reestimate
from stream import MAX_SEGMENTS, SEGMENT_SAMPLES, derotate, lut, pack_output

FIELD = MAX_SEGMENTS * SEGMENT_SAMPLES
RATE_ERROR = 0.05e-6
RATE_STEP = 2.0 ** -22                  # relative rate of one step of the rate word (nominal 0x400000)
GAPS = range(1, 9)                      # idle fields between updates
UPDATES = 20
SETTLE = 10
FINE_BITS = 16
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


def run(gap_fields, scaling=True, fraction_bits=0, law=False):
    """Rate error (relative) after each update, and the timing error seen at each update.

    With fraction_bits = 0 and scaling the integral is the model's own timing loop.
    Otherwise the loop law is followed with fraction_bits kept below the LSB of R,
    and without scaling the integral shift is fixed at the value for a one-field gap.
    """
    gap = gap_fields * FIELD
    law = law or fraction_bits or not scaling
    loop = TimingLoop()
    fine = 0
    offset_samples = 0
    delay = 0.0
    rate_errors = []
    delays = []
    for _ in range(UPDATES):
        integral = fine / (1 << fraction_bits) if law else loop.rate_int

        # A rate word above nominal is taken to make the samples later. The interface leaves the
        # resampler's sense open, and only this sense gives the loop negative feedback.
        delay += gap * (RATE_ERROR + RATE_STEP * integral) + RATE_STEP * offset_samples
        delays.append(delay)
        if abs(delay) > REACH:
            break
        et_n = timing_error(delay)

        if law:
            wide = et_n << (10 + fraction_bits)
            fine = sat(fine + (wide >> integral_shift(gap - 1, scaling, loop.ki)), 24 + fraction_bits)
            integral = fine / (1 << fraction_bits)
            offset = sat((et_n << 10) >> (loop.plen + loop.kp), 24)
        else:
            loop.idle(gap - 1)
            assert loop.gap == gap - 1
            loop.tick(True, et_n)
            integral = loop.rate_int
            offset = loop.offset
        offset_samples = offset << loop.plen
        rate_errors.append(RATE_ERROR + RATE_STEP * integral)
    return rate_errors, delays


def converged(rate_errors):
    """The rate error is at most half the initial one from the SETTLE-th update on."""
    if len(rate_errors) < UPDATES:
        return False
    return all(abs(error) <= RATE_ERROR / 2 for error in rate_errors[SETTLE - 1:])


def report(gap_fields, rate_errors, delays):
    worst = max(abs(delay) for delay in delays)
    halved = [k + 1 for k, error in enumerate(rate_errors) if abs(error) <= RATE_ERROR / 2]
    if len(rate_errors) < UPDATES:
        outcome = "lost at update %d" % len(delays)
    else:
        outcome = "%+.3f ppm after %d updates" % (rate_errors[-1] * 1e6, UPDATES)
    print("  %d field%s  %-26s halved at update %-4s worst timing error %.3f samples" %
          (gap_fields, " " if gap_fields == 1 else "s", outcome, halved[0] if halved else "-", worst))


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
    same = (stepped.gap, stepped.rate_word, stepped.pulses) == (jumped.gap, jumped.rate_word, jumped.pulses)
    return same


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-gap-scaling", action="store_true",
                        help="check the loop with the integral shift fixed at its one-field value")
    parser.add_argument("--bit-accurate", action="store_true",
                        help="also require the 24-bit integral to converge")
    args = parser.parse_args()
    scaling = not args.no_gap_scaling
    start = time.time()
    failures = []

    if not idle_matches_ticks():
        failures.append("TimingLoop.idle differs from single ticks")
    for gap_fields in (1, 8):
        if run(gap_fields) != run(gap_fields, law=True):
            failures.append("the loop law with no fraction bits differs from TimingLoop at %d fields" % gap_fields)

    print("discriminator: et_n %d at -0.25 samples, %d at 0, %d at +0.25" %
          (timing_error(-0.25), timing_error(0.0), timing_error(0.25)))
    print("rate error %.2f ppm, %d updates per gap, one field is %d samples" % (RATE_ERROR * 1e6, UPDATES, FIELD))

    # LOOP LAW
    print("integral with %d fraction bits, %s:" % (FINE_BITS, "gap scaling" if scaling else "fixed gain"))
    for gap_fields in GAPS:
        rate_errors, delays = run(gap_fields, scaling, FINE_BITS)
        report(gap_fields, rate_errors, delays)
        if not converged(rate_errors):
            failures.append("loop law does not converge with a gap of %d fields" % gap_fields)

    # FIXED GAIN
    print("integral with %d fraction bits, %s:" % (FINE_BITS, "fixed gain" if scaling else "gap scaling"))
    diverged = []
    for gap_fields in GAPS:
        rate_errors, delays = run(gap_fields, not scaling, FINE_BITS)
        report(gap_fields, rate_errors, delays)
        if len(rate_errors) < UPDATES or abs(rate_errors[-1]) > RATE_ERROR:
            diverged.append(gap_fields)
    if scaling and not diverged:
        failures.append("the fixed gain converges at every gap, so the gap scaling is not shown to matter")
    if scaling:
        print("  the fixed gain diverges with gaps of %s fields" % ", ".join(str(g) for g in diverged))

    # BIT-ACCURATE LOOP
    # R has no fraction bits, so the floor of the shift drops every correction below one step of the rate
    # word, and any negative et_n still takes a whole step. Shown by default, asserted with --bit-accurate.
    print("bit-accurate timing loop (24-bit R, one step is %.3f ppm):" % (RATE_STEP * 1e6))
    for gap_fields in GAPS:
        rate_errors, delays = run(gap_fields, scaling, 0)
        report(gap_fields, rate_errors, delays)
        if args.bit_accurate and not converged(rate_errors):
            failures.append("24-bit R does not converge with a gap of %d fields" % gap_fields)
    smallest = ", ".join("%d" % ((1 << (msb(g * FIELD - 1) + TimingLoop().ki)) >> 10) for g in GAPS)
    print("  smallest positive et_n that raises R, by gap: %s" % smallest)

    print("%.1f s" % (time.time() - start))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
