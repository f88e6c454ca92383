#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pcv_model.py : bit-exact reference model of Cavaillon-PCV
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

FRAME = 1024
RECORD_WORDS = 512
SHORT_LIMIT = 16
TWIDDLE_ENTRIES = 256

SETUP_SWAP_IQ = 0x1
SETUP_NEGATE_Q = 0x2
SETUP_FIXED_REF = 0x4

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
K0 = 9949

ACC_MASK = (1 << 36) - 1
NO_LEVEL = -32768


# -----------------------------------------------------------------------------
# Integer operations
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def rdiv(x, y):
    quotient = (2 * abs(x) + y) // (2 * y)
    return -quotient if x < 0 else quotient


def rhu(x, k):
    return (x + (1 << (k - 1))) >> k


def rhe(x, k):
    quotient = x >> k
    rest = x - (quotient << k)
    half = 1 << (k - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


ROUNDERS = {"half_up": rhu, "half_even": rhe}


def cmax(word):
    return max(abs(word[0]), abs(word[1]))


def block_max(words):
    return max((cmax(word) for word in words), default=0)


def step_for(maximum):
    if maximum >= 16384:
        return 2
    if maximum >= 8192:
        return 1
    return 0


def unpack_word(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_word(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

@dataclass
class Capture:
    samples: list
    length: int
    truncated: bool
    input_max: int
    accepted: int


def capture(words, setup=0):
    samples = []
    for word in words[:RECORD_WORDS]:
        i, q = unpack_word(word)
        if setup & SETUP_SWAP_IQ:
            i, q = q, i
        if setup & SETUP_NEGATE_Q:
            q = sat16(-q)
        samples.append((i, q))
    return Capture(samples=samples,
                   length=len(samples),
                   truncated=len(words) > RECORD_WORDS,
                   input_max=block_max(samples),
                   accepted=len(words))


# -----------------------------------------------------------------------------
# Phase and chirp fit
# -----------------------------------------------------------------------------

def vector_phase(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for n, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
    return z & 0xFFFF


def measure_phases(samples):
    return [vector_phase(i, q) for i, q in samples]


def phase_differences(phases):
    return [signed(phases[n] - phases[n - 1], 16) for n in range(1, len(phases))]


@dataclass
class Fit:
    a_q: int
    b_q: int
    sums: dict = field(default_factory=dict)


def chirp_fit(differences):
    m = len(differences)
    sum_d = sum(differences)
    sum_nd = sum(n * d for n, d in enumerate(differences, 1))
    s1 = m * (m + 1) // 2
    s2 = m * (m + 1) * (2 * m + 1) // 6
    den = m * s2 - s1 * s1
    num_b = m * sum_nd - s1 * sum_d

    b_q = clamp(rdiv(num_b * (1 << 20), den), -(1 << 31), (1 << 31) - 1)
    a_q = clamp(rdiv(sum_d * (1 << 20) - b_q * s1, m), -(1 << 35), (1 << 35) - 1)
    sums = {"Sd": sum_d, "Snd": sum_nd, "S1": s1, "S2": s2, "Den": den, "NumB": num_b}
    return Fit(a_q, b_q, sums)


def reference_slope(phases, setup, chirp_start, chirp_rate):
    if setup & SETUP_FIXED_REF:
        return Fit(signed(chirp_start, 32) * 16, signed(chirp_rate, 32))
    return chirp_fit(phase_differences(phases))


# -----------------------------------------------------------------------------
# Reference synthesis
# -----------------------------------------------------------------------------

def reference_angles(phase0, a_q, b_q, length):
    accumulator = (phase0 << 20) & ACC_MASK
    frequency = a_q
    angles = [signed(accumulator >> 20, 16)]
    for _ in range(1, length):
        frequency += b_q
        accumulator = (accumulator + frequency) & ACC_MASK
        angles.append(signed(accumulator >> 20, 16))
    return angles


def rotate(theta):
    z = theta & 0xFFFF
    if (z >> 15) & 1 != (z >> 14) & 1:
        x = -K0
        z = signed(z - 32768, 16)
    else:
        x = K0
        z = signed(z, 16)
    y = 0
    for n, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
        else:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
    return sat16(x), sat16(y)


def synthesize(angles):
    return [rotate(theta) for theta in angles]


# -----------------------------------------------------------------------------
# Twiddle table
# -----------------------------------------------------------------------------

def twiddle_table():
    table = []
    for e in range(TWIDDLE_ENTRIES):
        angle = 2.0 * math.pi * e / FRAME
        table.append((round(32767.0 * math.cos(angle)), round(-32767.0 * math.sin(angle))))
    return table


def twiddle_words(table):
    return [pack_word(entry) for entry in table]


def table_from_words(words):
    return [unpack_word(word) for word in words]


def twiddle(table, e):
    c, s = table[e & 0xFF]
    if e & 0x100:
        return s, sat16(-c)
    return c, s


# -----------------------------------------------------------------------------
# Transforms
# -----------------------------------------------------------------------------

@dataclass
class Pass:
    name: str
    step: int
    words: list
    maximum: int
    saturated: bool


def scale(x0, x1, shift, rounder):
    r0 = rounder(x0, shift)
    r1 = rounder(x1, shift)
    s0 = sat16(r0)
    s1 = sat16(r1)
    return (s0, s1), (s0 != r0 or s1 != r1)


def stage_zero_input(samples, length):
    frame = [(0, 0)] * FRAME
    for n in range(min(length, RECORD_WORDS)):
        frame[n] = samples[n]
    return frame


def forward_stage(frame, stage, step, table, rounder):
    half = 1 << (9 - stage)
    shift = 15 + step
    out = [None] * FRAME
    saturated = False
    for j in range(FRAME):
        if j & half:
            continue
        a0, a1 = frame[j]
        b0, b1 = frame[j + half]
        w0, w1 = twiddle(table, (j & (half - 1)) << stage)
        d0 = a0 - b0
        d1 = a1 - b1
        out[j], sat_low = scale((a0 + b0) << 15, (a1 + b1) << 15, shift, rounder)
        out[j + half], sat_high = scale(d0 * w0 - d1 * w1, d0 * w1 + d1 * w0, shift, rounder)
        saturated = saturated or sat_low or sat_high
    return Pass("forward %d" % stage, step, out, block_max(out), saturated)


def inverse_stage(frame, stage, step, table, rounder):
    half = 1 << stage
    shift = 15 + step
    out = [None] * FRAME
    saturated = False
    for j in range(FRAME):
        if j & half:
            continue
        a0, a1 = frame[j]
        b0, b1 = frame[j + half]
        w0, w1 = twiddle(table, (j & (half - 1)) << (9 - stage))

        # b * conj(w), kept exact
        p0 = b0 * w0 + b1 * w1
        p1 = b1 * w0 - b0 * w1
        out[j], sat_low = scale((a0 << 15) + p0, (a1 << 15) + p1, shift, rounder)
        out[j + half], sat_high = scale((a0 << 15) - p0, (a1 << 15) - p1, shift, rounder)
        saturated = saturated or sat_low or sat_high
    return Pass("inverse %d" % stage, step, out, block_max(out), saturated)


def forward_fft(samples, length, input_max, table, rounding="half_up"):
    rounder = ROUNDERS[rounding]
    frame = stage_zero_input(samples, length)
    maximum = input_max
    passes = []
    for stage in range(10):
        result = forward_stage(frame, stage, step_for(maximum), table, rounder)
        passes.append(result)
        frame = result.words
        maximum = result.maximum
    return passes


def multiply(frame, spectrum, maximum, rounding="half_up"):
    rounder = ROUNDERS[rounding]
    step = step_for(maximum)
    shift = 15 + step
    out = [None] * FRAME
    saturated = False
    for position in range(FRAME):
        a0, a1 = frame[position]
        r0, r1 = spectrum[position]
        x0 = a0 * r0 + a1 * r1
        x1 = a1 * r0 - a0 * r1

        # odd bin: lag m moves to address 512 + m
        if position & 0x200:
            x0, x1 = -x0, -x1
        out[position], sat = scale(x0, x1, shift, rounder)
        saturated = saturated or sat
    return Pass("multiply", step, out, block_max(out), saturated)


def inverse_fft(frame, maximum, table, rounding="half_up"):
    rounder = ROUNDERS[rounding]
    passes = []
    for stage in range(10):
        result = inverse_stage(frame, stage, step_for(maximum), table, rounder)
        passes.append(result)
        frame = result.words
        maximum = result.maximum
    return passes


def bit_reverse(value, bits=10):
    return int(format(value, "0%db" % bits)[::-1], 2)


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------

LOG_TABLE = [round(256.0 * math.log2(1.0 + f / 256.0)) for f in range(256)]


def log2_q8(x):
    k = x.bit_length() - 1
    fraction = ((x << 8) >> k) & 0xFF
    return 256 * k + LOG_TABLE[fraction]


def db(x, y):
    return sat16((12330 * (log2_q8(x) - log2_q8(y)) + 2048) >> 12)


@dataclass
class Measurement:
    peak: int
    address: int
    energy: int
    low: int
    high: int
    edge: bool = False
    below: int = 0
    above: int = 0
    left_3db: object = None
    right_3db: object = None
    left_null: int = 0
    right_null: int = 0
    main_energy: int = 0
    sidelobe: int = 0
    delay: int = 0
    width: int = 0
    psl: int = 0
    isr: int = 0


def power(frame):
    return [i * i + q * q for i, q in frame]


def measure(frame, length):
    v = power(frame)
    low = 512 - (length - 1)
    high = 512 + (length - 1)

    # pass 1
    peak = max(v)
    p = v.index(peak)
    result = Measurement(peak=peak, address=p, energy=sum(v), low=low, high=high)
    if peak == 0:
        return result
    if not low < p < high:
        result.edge = True
        result.delay = 256 * (p - 512)
        return result

    # pass 2
    result.below = v[p - 1]
    result.above = v[p + 1]
    result.left_3db = next((a for a in range(p - 1, low - 1, -1) if 2 * v[a] < peak), None)
    result.right_3db = next((a for a in range(p + 1, high + 1) if 2 * v[a] < peak), None)
    result.left_null = next((a for a in range(p - 1, low, -1) if v[a - 1] >= v[a]), low)
    result.right_null = next((a for a in range(p + 1, high) if v[a + 1] >= v[a]), high)

    # pass 3
    nl = result.left_null
    nr = result.right_null
    result.main_energy = sum(v[nl:nr + 1])
    sides = v[low:nl] + v[nr + 1:high + 1]
    result.sidelobe = max(sides) if sides else 0

    # delay and width
    result.delay = 256 * (p - 512) + rdiv(256 * (result.above - result.below),
                                          2 * (2 * peak - result.below - result.above))
    l3 = result.left_3db
    if l3 is None:
        left = 256 * low
    else:
        left = 256 * l3 + rdiv(256 * (peak - 2 * v[l3]), 2 * (v[l3 + 1] - v[l3]))
    r3 = result.right_3db
    if r3 is None:
        right = 256 * high
    else:
        right = 256 * (r3 - 1) + rdiv(256 * (2 * v[r3 - 1] - peak), 2 * (v[r3 - 1] - v[r3]))
    result.width = min(right - left, 65535)

    # levels
    result.psl = db(result.sidelobe, peak) if result.sidelobe else NO_LEVEL
    side_energy = result.energy - result.main_energy
    result.isr = db(side_energy, result.main_energy) if side_energy else NO_LEVEL
    return result


# -----------------------------------------------------------------------------
# One pulse
# -----------------------------------------------------------------------------

@dataclass
class Record:
    length: int
    truncated: bool = False
    short: bool = False
    no_signal: bool = False
    edge: bool = False
    saturated: bool = False
    exponent: int = 0
    delay: int = 0
    width: int = 0
    psl: int = 0
    isr: int = 0
    peak: int = 0


@dataclass
class Pulse:
    capture: Capture
    record: Record
    phases: list = None
    fit: Fit = None
    waveform: list = None
    waveform_max: int = 0
    reference: list = None
    forward: list = None
    product: Pass = None
    inverse: list = None
    measurement: Measurement = None


def process_pulse(words, setup=0, chirp_start=0, chirp_rate=0, table=None,
                  rounding="half_up"):
    if table is None:
        table = twiddle_table()
    captured = capture(words, setup)
    length = captured.length
    record = Record(length=length, truncated=captured.truncated)
    pulse = Pulse(capture=captured, record=record)
    if length < SHORT_LIMIT:
        record.short = True
        return pulse

    # reference builder
    pulse.phases = measure_phases(captured.samples)
    pulse.fit = reference_slope(pulse.phases, setup, chirp_start, chirp_rate)
    angles = reference_angles(pulse.phases[0], pulse.fit.a_q, pulse.fit.b_q, length)
    pulse.waveform = synthesize(angles)
    pulse.waveform_max = block_max(pulse.waveform)

    # transforms
    pulse.reference = forward_fft(pulse.waveform, length, pulse.waveform_max, table, rounding)
    pulse.forward = forward_fft(captured.samples, length, captured.input_max, table, rounding)
    pulse.product = multiply(pulse.forward[-1].words, pulse.reference[-1].words,
                             pulse.forward[-1].maximum, rounding)
    pulse.inverse = inverse_fft(pulse.product.words, pulse.product.maximum, table, rounding)

    pulse_passes = pulse.forward + [pulse.product] + pulse.inverse
    record.exponent = sum(item.step for item in pulse_passes)
    record.saturated = any(item.saturated for item in pulse_passes)

    # measurement
    found = measure(pulse.inverse[-1].words, length)
    pulse.measurement = found
    if found.peak == 0:
        record.no_signal = True
        return pulse
    record.peak = found.peak
    record.delay = found.delay
    if found.edge:
        record.edge = True
        return pulse
    record.width = found.width
    record.psl = found.psl
    record.isr = found.isr
    return pulse


# -----------------------------------------------------------------------------
# Record and stream
# -----------------------------------------------------------------------------

RECORD_FIELDS = (
    # name        low  width
    ("seq",         0,   8),
    ("length",      8,  10),
    ("truncated",  18,   1),
    ("short",      19,   1),
    ("no_signal",  20,   1),
    ("edge",       21,   1),
    ("saturated",  22,   1),
    ("exponent",   23,   6),
    ("delay",      29,  18),
    ("width",      47,  16),
    ("psl",        64,  16),
    ("isr",        80,  16),
    ("peak",       96,  32),
)

SIGNED_FIELDS = ("delay", "psl", "isr")


def pack_record(record, seq):
    values = dict(vars(record), seq=seq & 0xFF)
    value = 0
    for name, low, width in RECORD_FIELDS:
        value |= (int(values[name]) & ((1 << width) - 1)) << low
    return value


def unpack_record(value):
    fields = {}
    for name, low, width in RECORD_FIELDS:
        item = (value >> low) & ((1 << width) - 1)
        fields[name] = signed(item, width) if name in SIGNED_FIELDS else item
    return fields


def split_pulses(beats):
    pulses = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            pulses.append(current)
            current = []
    return pulses, current


def run_stream(beats, setup=0, chirp_start=0, chirp_rate=0, table=None,
               rounding="half_up"):
    if table is None:
        table = twiddle_table()
    pulses, _ = split_pulses(beats)
    results = []
    for seq, words in enumerate(pulses):
        pulse = process_pulse(words, setup, chirp_start, chirp_rate, table, rounding)
        results.append((pack_record(pulse.record, seq), pulse))
    return results


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_case(directory):
    meta = read_hex(os.path.join(directory, "meta.hex"))
    samples = read_hex(os.path.join(directory, "samples.hex"))
    beats = [(word & 0xFFFFFFFF, (word >> 32) & 1) for word in samples]
    return meta, beats


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def dump_pulse(pulse, directory):
    os.makedirs(directory, exist_ok=True)
    if pulse.phases is None:
        return
    write_words(os.path.join(directory, "phase.hex"), pulse.phases, 4)
    write_words(os.path.join(directory, "waveform.hex"), [pack_word(w) for w in pulse.waveform], 8)
    groups = (("reference", pulse.reference), ("forward", pulse.forward),
              ("multiply", [pulse.product]), ("inverse", pulse.inverse))
    with open(os.path.join(directory, "passes.txt"), "w") as summary:
        summary.write("a_q %d\nb_q %d\n" % (pulse.fit.a_q, pulse.fit.b_q))
        summary.write("input_max %d\nwaveform_max %d\n"
                      % (pulse.capture.input_max, pulse.waveform_max))
        for name, passes in groups:
            for number, item in enumerate(passes):
                label = "%s%d" % (name, number) if len(passes) > 1 else name
                write_words(os.path.join(directory, label + ".hex"),
                            [pack_word(w) for w in item.words], 8)
                summary.write("%-10s step %d max %5d sat %d\n"
                              % (label, item.step, item.maximum, item.saturated))


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case directory.")
    parser.add_argument("case", help="directory with meta.hex and samples.hex")
    parser.add_argument("--rounding", choices=sorted(ROUNDERS), default="half_up")
    parser.add_argument("--dump", metavar="DIR", help="write every pass of every pulse under DIR")
    args = parser.parse_args()

    meta, beats = read_case(args.case)
    results = run_stream(beats, meta[2], meta[3], meta[4], rounding=args.rounding)
    expected_path = os.path.join(args.case, "records.hex")
    expected = read_hex(expected_path) if os.path.exists(expected_path) else None
    mismatches = 0
    for index, (value, pulse) in enumerate(results):
        fields = unpack_record(value)
        mark = ""
        if expected is not None:
            if index >= len(expected) or expected[index] != value:
                mark = "  differs from records.hex"
                mismatches += 1
        print("%032x %s%s" % (value, " ".join("%s=%d" % item for item in fields.items()), mark))
        if args.dump:
            dump_pulse(pulse, os.path.join(args.dump, "pulse%03d" % index))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
