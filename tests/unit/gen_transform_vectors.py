#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_transform_vectors.py : transform engine test vectors from the model
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pcv_model as model  # noqa: E402

EXPECT_LINES = 35

# Pulse lengths and peak amplitudes of each case
CASES = {
    "basic":  [(512, 30000), (200, 9000), (40, 20000), (10, 5000), (512, 3000), (300, 32767)],
    "stream": [(512, 24000)] * 8,
}


def frame_hash(words):
    value = 0
    for word in words:
        value = ((value * 0x01000193) & 0xFFFFFFFF) ^ word
    return value


def pass_hash(item):
    return frame_hash([model.pack_word(w) for w in item.words])


def make_pulse(rng, length, amplitude):
    start = rng.uniform(-0.2, 0.2)
    rate = rng.uniform(-0.4, 0.4) / length
    phase = rng.uniform(0.0, 2.0 * math.pi)
    words = []
    for n in range(length):
        angle = phase + 2.0 * math.pi * (start * n + 0.5 * rate * n * n)
        i = model.sat16(round(amplitude * math.cos(angle)) + rng.randint(-40, 40))
        q = model.sat16(round(amplitude * math.sin(angle)) + rng.randint(-40, 40))
        words.append(model.pack_word((i, q)))
    return words


def expected_lines(pulse):
    if pulse.record.short:
        return [0] * EXPECT_LINES
    lines = [pulse.capture.input_max, pulse.waveform_max, pulse.record.exponent, int(pulse.record.saturated)]
    lines += [pass_hash(item) for item in pulse.reference]
    lines += [pass_hash(item) for item in pulse.forward]
    lines.append(pass_hash(pulse.product))
    lines += [pass_hash(item) for item in pulse.inverse]
    return lines


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="Write the transform engine vectors.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "transform"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    table = model.twiddle_table()
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "twiddle.hex"), model.twiddle_words(table), 8)
    for name, pulses in CASES.items():
        rng = random.Random("%s-%d" % (name, args.seed))
        directory = os.path.join(args.out, name)
        os.makedirs(directory, exist_ok=True)
        lengths = []
        samples = []
        waveforms = []
        expect = []
        for length, amplitude in pulses:
            words = make_pulse(rng, length, amplitude)
            pulse = model.process_pulse(words, table=table)
            lengths.append(length)
            samples += words
            if pulse.waveform is None:
                waveforms += [0] * length
            else:
                waveforms += [model.pack_word(w) for w in pulse.waveform]
            expect += expected_lines(pulse)
        write_hex(os.path.join(directory, "lengths.hex"), lengths, 3)
        write_hex(os.path.join(directory, "samples.hex"), samples, 8)
        write_hex(os.path.join(directory, "waveforms.hex"), waveforms, 8)
        write_hex(os.path.join(directory, "expect.hex"), expect, 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
