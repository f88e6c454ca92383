#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_refgen_vectors.py : reference builder vectors from the model
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pcv_model as model

OUTPUT = os.path.join(ROOT, "tests", "cases", "refgen", "vectors.hex")
MASK32 = (1 << 32) - 1
MASK36 = (1 << 36) - 1


# -----------------------------------------------------------------------------
# Pulse shapes
# -----------------------------------------------------------------------------

def from_angles(angles, amplitude, rng=None, noise=0.0):
    samples = []
    for angle in angles:
        i = amplitude * math.cos(2.0 * math.pi * angle / 65536.0)
        q = amplitude * math.sin(2.0 * math.pi * angle / 65536.0)
        if noise:
            i += rng.gauss(0.0, noise)
            q += rng.gauss(0.0, noise)
        samples.append((model.sat16(round(i)), model.sat16(round(q))))
    return samples


def chirp(length, bandwidth, amplitude, centre=0.0, offset=0.0, rng=None, noise=0.0):
    # bandwidth and centre as fractions of the sample rate
    rate = bandwidth * 65536.0 / length
    start = centre * 65536.0 - rate * length / 2.0
    angles = [offset + start * n + rate * n * n / 2.0 for n in range(length)]
    return from_angles(angles, amplitude, rng, noise)


def wild(length, rng, amplitude=20000):
    return from_angles([rng.randint(0, 65535) for _ in range(length)], amplitude)


def stepped(length, rng, amplitude=20000):
    # Phase steps that swing across most of a turn give large b and a
    first = rng.randint(-32768, 32767)
    slope = rng.choice([-1, 1]) * rng.randint(2000, 9000)
    angles = [rng.randint(0, 65535)]
    for n in range(length - 1):
        angles.append(angles[-1] + model.signed(int(first + slope * n), 16))
    return from_angles(angles, amplitude)


def corners(length, rng):
    values = (-32768, -32767, 32767, 0)
    return [(rng.choice(values), rng.choice(values)) for _ in range(length)]


def uniform(length, rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]


def fit_of(samples, fixed, chirp_start, chirp_rate):
    setup = model.SETUP_FIXED_REF if fixed else 0
    phases = model.measure_phases(samples)
    return phases, model.reference_slope(phases, setup, chirp_start, chirp_rate)


def clamp_case(rng, wanted):
    # Search the stepped and wild shapes for a fit that meets one clamp
    limits = {"b_high": ("b_q", (1 << 31) - 1), "b_low": ("b_q", -(1 << 31)),
              "a_high": ("a_q", (1 << 35) - 1), "a_low": ("a_q", -(1 << 35))}
    name, value = limits[wanted]
    for _ in range(100000):
        shape = stepped if rng.random() < 0.7 else wild
        samples = shape(16, rng)
        _, fit = fit_of(samples, False, 0, 0)
        if getattr(fit, name) == value:
            return samples
    raise RuntimeError("no pulse meets the %s clamp" % wanted)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def cases():
    rng = random.Random(20261222)
    out = []

    def add(name, samples, fixed=False, chirp_start=0, chirp_rate=0):
        out.append((name, samples, fixed, chirp_start & MASK32, chirp_rate & MASK32))

    add("chirp 16", chirp(16, 0.3, 16000))
    add("chirp 17", chirp(17, -0.5, 16000, centre=0.1))
    add("chirp 100", chirp(100, 0.6, 12000, centre=-0.05, offset=9000))
    add("chirp 512 up", chirp(512, 0.8, 20000))
    add("chirp 512 down", chirp(512, -0.9, 30000, centre=0.02, offset=40000))
    add("chirp 512 slow", chirp(512, 0.01, 8000, centre=0.3))
    add("chirp 100 noisy", chirp(100, 0.4, 4000, rng=rng, noise=800.0))
    add("chirp 512 noisy", chirp(512, -0.7, 6000, rng=rng, noise=2500.0))
    add("chirp 300 noise only", chirp(300, 0.5, 300, rng=rng, noise=3000.0))
    add("fixed 64 positive", chirp(64, 0.5, 16000), True, 0x0123_4567, 0x0004_5678)
    add("fixed 200 negative", chirp(200, -0.5, 16000), True, -0x0234_5678, -0x0003_0F00)
    add("fixed 512 extremes", chirp(512, 0.5, 16000), True, 0x7FFF_FFFF, -0x8000_0000)
    add("fixed 16 mixed", wild(16, rng), True, -0x8000_0000, 0x7FFF_FFFF)
    add("full scale corners", corners(128, rng))
    add("zero samples", [(0, 0)] * 40)
    add("negative full scale", [(-32768, -32768)] * 20 + [(-32768, 32767)] * 20)
    for wanted in ("b_high", "b_low", "a_high", "a_low"):
        add("16 wild, %s clamp" % wanted, clamp_case(rng, wanted))
    add("16 wild", wild(16, rng))
    add("16 uniform", uniform(16, rng))
    add("511 uniform", uniform(511, rng))
    add("257 stepped", stepped(257, rng))
    return out


# -----------------------------------------------------------------------------
# Vector file
# -----------------------------------------------------------------------------

def main():
    rng = random.Random(7)
    lines = ["// generated by tests/unit/gen_refgen_vectors.py from the reference model, do not edit"]
    items = cases()
    lines.append("%020x" % len(items))
    for number, (name, samples, fixed, chirp_start, chirp_rate) in enumerate(items):
        length = len(samples)
        phases, fit = fit_of(samples, fixed, chirp_start, chirp_rate)
        angles = model.reference_angles(phases[0], fit.a_q, fit.b_q, length)
        waveform = model.synthesize(angles)
        wave_max = model.block_max(waveform)
        area = number & 1
        record = (number >> 1) & 1
        gap = rng.randint(0, 40)
        lines.append("// case %d: %s" % (number, name))
        lines.append("%020x" % (length | fixed << 16 | area << 17 | record << 18 | gap << 24))
        lines.append("%020x" % (chirp_rate << 32 | chirp_start))
        lines.append("%020x" % (fit.a_q & MASK36))
        lines.append("%020x" % (wave_max << 32 | (fit.b_q & MASK32)))
        for n in range(length):
            sample = model.pack_word(samples[n])
            expected = model.pack_word(waveform[n])
            lines.append("%020x" % (phases[n] << 64 | expected << 32 | sample))
        print("case %2d  %-26s N %3d  a_q %12d  b_q %11d  max %5d"
              % (number, name, length, fit.a_q, fit.b_q, wave_max))
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
