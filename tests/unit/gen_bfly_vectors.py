#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_bfly_vectors.py : butterfly lane test vectors and expected results
# -----------------------------------------------------------------------------

import argparse
import os
import random

FORWARD = 0
INVERSE = 1
MULTIPLY = 2

FULL_SCALE = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)
TERMINATOR = "_".join(["f"] * 4 + ["ffffffff"] * 5 + ["f", "ffff"])


# -----------------------------------------------------------------------------
# Arithmetic of the block specification, section 5.2
# -----------------------------------------------------------------------------

def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def butterfly(mode, step, negate, conj, a, b, w):
    if conj:
        w = w.conjugate()
    if mode == FORWARD:
        x0 = (a + b) * 32768
        x1 = (a - b) * w
    elif mode == INVERSE:
        x0 = a * 32768 + b * w
        x1 = a * 32768 - b * w
    else:
        x0 = -(a * w) if negate else a * w
        x1 = None

    components = [x0.real, x0.imag]
    if x1 is not None:
        components += [x1.real, x1.imag]

    results = []
    saturated = False
    for value in components:
        rounded = rhu(value, 15 + step)
        results.append(sat16(rounded))
        saturated |= rounded != sat16(rounded)
    maximum = max(abs(value) for value in results)
    if x1 is None:
        results += [0, 0]
    return results, saturated, maximum


# -----------------------------------------------------------------------------
# Exact complex integers
# -----------------------------------------------------------------------------

class Gaussian:
    def __init__(self, real, imag):
        self.real = real
        self.imag = imag

    def __add__(self, other):
        return Gaussian(self.real + other.real, self.imag + other.imag)

    def __sub__(self, other):
        return Gaussian(self.real - other.real, self.imag - other.imag)

    def __neg__(self):
        return Gaussian(-self.real, -self.imag)

    def __mul__(self, other):
        if isinstance(other, int):
            return Gaussian(self.real * other, self.imag * other)
        return Gaussian(self.real * other.real - self.imag * other.imag,
                        self.real * other.imag + self.imag * other.real)

    def conjugate(self):
        return Gaussian(self.real, -self.imag)


# -----------------------------------------------------------------------------
# Vector lines
# -----------------------------------------------------------------------------

def word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def line(mode, step, negate, conj, a, b, w):
    results, saturated, maximum = butterfly(
        mode, step, negate, conj, Gaussian(*a), Gaussian(*b), Gaussian(*w))
    fields = [
        "%x" % mode, "%x" % step, "%x" % negate, "%x" % conj,
        "%08x" % word(*a), "%08x" % word(*b), "%08x" % word(*w),
        "%08x" % word(results[0], results[1]),
        "%08x" % word(results[2], results[3]),
        "%x" % int(saturated), "%04x" % maximum,
    ]
    return "_".join(fields), saturated


def sample(rng):
    return rng.randint(-32768, 32767)


def pick(rng, values):
    return (rng.choice(values), rng.choice(values))


def corner_lines(rng):
    lines = []

    # Full-scale operands in every mode
    for mode in (FORWARD, INVERSE, MULTIPLY):
        for conj in (0, 1):
            for step in (0, 1, 2):
                for _ in range(40):
                    a = pick(rng, FULL_SCALE)
                    b = pick(rng, FULL_SCALE)
                    w = pick(rng, FULL_SCALE)
                    lines.append(line(mode, step, rng.randint(0, 1), conj, a, b, w)[0])

    # Largest products, where the wide sums reach their limits
    extremes = (-32768, 32767)
    for mode in (FORWARD, INVERSE, MULTIPLY):
        for conj in (0, 1):
            for step in (0, 1, 2):
                for ar in extremes:
                    for br in extremes:
                        for wr in extremes:
                            a = (ar, -ar - 1)
                            b = (br, br)
                            w = (wr, -wr - 1 if conj else wr)
                            lines.append(line(mode, step, 1, conj, a, b, w)[0])

    # Exact halves, half a unit either side of the saturation limits
    for mode in (INVERSE, MULTIPLY):
        for step in (0, 1, 2):
            for a_value in (-32768, -32767, -16385, -2, -1, 0, 1, 2, 16383, 32766, 32767):
                for b_value in (-3, -1, 1, 3):
                    a = (a_value, -a_value - 1)
                    b = (b_value, -b_value)
                    w = (16384, 0)
                    lines.append(line(mode, step, rng.randint(0, 1), rng.randint(0, 1), a, b, w)[0])

    # Forward sums, odd at steps 1 and 2
    for step in (0, 1, 2):
        for _ in range(60):
            a = (sample(rng), sample(rng))
            b = (rng.randint(-3, 3) - a[0], rng.randint(-3, 3) - a[1])
            b = (max(-32768, min(32767, b[0])), max(-32768, min(32767, b[1])))
            lines.append(line(FORWARD, step, 0, rng.randint(0, 1), a, b, pick(rng, FULL_SCALE))[0])

    # Multiply with negation of the minimum word
    for negate in (0, 1):
        for conj in (0, 1):
            for step in (0, 1, 2):
                a = (-32768, -32768)
                lines.append(line(MULTIPLY, step, negate, conj, a, (0, 0), (-32768, -32768))[0])
                lines.append(line(MULTIPLY, step, negate, conj, a, (0, 0), (-32768, 32767))[0])
    return lines


def random_lines(rng, count):
    lines = []
    saturated = 0
    while len(lines) < count:
        mode = rng.choice((FORWARD, INVERSE, MULTIPLY))
        step = rng.randint(0, 2)
        a = (sample(rng), sample(rng))
        b = (sample(rng), sample(rng))
        if rng.random() < 0.25:
            w = (rng.choice((16384, -16384, 8192)), rng.randint(-4, 4))
        else:
            w = (sample(rng), sample(rng))
        text, sat = line(mode, step, rng.randint(0, 1), rng.randint(0, 1), a, b, w)
        lines.append(text)
        saturated += int(sat)
    return lines, saturated


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/gen_bfly_vectors.py, do not edit\n")
        handle.write("// mode_step_negate_conj_a_b_w_x0_x1_sat_max\n")
        for text in lines:
            handle.write(text + "\n")
        handle.write(TERMINATOR + "\n")


def main():
    parser = argparse.ArgumentParser(description="butterfly lane vectors")
    parser.add_argument("--out", default="tests/cases/bfly")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    corners = corner_lines(rng)
    randoms, saturated = random_lines(rng, args.count)
    write(os.path.join(args.out, "corners.hex"), corners)
    write(os.path.join(args.out, "random.hex"), randoms)
    print("corners %d, random %d (%d saturated)" % (len(corners), len(randoms), saturated))


if __name__ == "__main__":
    main()
