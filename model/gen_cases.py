#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : testbench vectors written by the reference model
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import shutil
import sys
import textwrap
from dataclasses import dataclass, field

import pcv_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RERUN = "python3 model/gen_cases.py"


# -----------------------------------------------------------------------------
# Pulse shapes
# -----------------------------------------------------------------------------

def word(i, q):
    return model.pack_word((model.sat16(round(i)), model.sat16(round(q))))


def chirp(length, start, rate, amplitude, phase=0.0, delay=0.0, noise=0.0, rng=None):
    # Phase follows the reference recursion, a t + b t (t + 1) / 2 phase units.
    words = []
    for n in range(length):
        t = n - delay
        angle = 2.0 * math.pi * (phase + start * t + rate * t * (t + 1) / 2.0) / 65536.0
        i = amplitude * math.cos(angle)
        q = amplitude * math.sin(angle)
        if noise:
            i += rng.gauss(0.0, noise)
            q += rng.gauss(0.0, noise)
        words.append(word(i, q))
    return words


def sweep(length, bandwidth, amplitude, centre=0.0, **options):
    # bandwidth and centre as fractions of the sample rate
    rate = bandwidth * 65536.0 / length
    start = centre * 65536.0 - rate * length / 2.0
    return chirp(length, start, rate, amplitude, **options)


def corners(words):
    out = []
    for value in words:
        i, q = model.unpack_word(value)
        out.append(word(math.copysign(32767, i), math.copysign(32767, q)))
    return out


def random_words(length, rng, low=-32768, high=32767):
    return [word(rng.randint(low, high), rng.randint(low, high)) for _ in range(length)]


# -----------------------------------------------------------------------------
# Case description
# -----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    text: str
    pulses: list
    setup: int = 0
    chirp_start: int = 0
    chirp_rate: int = 0
    # (pulse index, SEQ) of every record that leaves the block
    records: list = None
    notes: str = ""
    results: list = field(default_factory=list)


def fixed_chirp_registers(start, rate):
    return int(round(start * 65536)) & 0xFFFFFFFF, int(round(rate * (1 << 20))) & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_basic():
    rng = random.Random("basic")
    pulses = [
        sweep(64, 0.5, 24000),
        sweep(128, 0.25, 16000, noise=1000.0, rng=rng),
        sweep(256, -0.3, 30000, phase=12000),
        sweep(512, 0.25, 12000, noise=1500.0, rng=rng),
        sweep(200, 0.4, 8000, centre=0.1, phase=-20000),
        sweep(384, 0.2, 20000, centre=-0.05, noise=4000.0, rng=rng),
    ]
    return Case("basic", "Six linear chirps of 64 to 512 samples, three with noise.", pulses)


def edge_pulse(table):
    # A fitted reference has no closed form, so a seeded family of single-spike
    # pulses is searched for one whose peak falls on the edge of the extent.
    rng = random.Random("edge")
    for _ in range(400):
        alpha = rng.uniform(0.0, 2.0 * math.pi)
        words = [word(30000 * math.cos(alpha), 30000 * math.sin(alpha))]
        words += random_words(15, rng, -200, 200)
        if model.process_pulse(words, table=table).record.edge:
            return words
    raise RuntimeError("no edge pulse found")


def case_lengths(table):
    rng = random.Random("lengths")
    pulses = [
        sweep(512, 0.25, 20000),
        sweep(300, 0.35, 20000, phase=5000),
        sweep(16, 0.5, 20000),
        random_words(1, rng),
        random_words(2, rng),
        random_words(3, rng),
        random_words(15, rng),
        sweep(16, -0.4, 25000, noise=500.0, rng=rng),
        sweep(600, 0.25, 20000),
        [word(0, 0)] * 64,
        edge_pulse(table),
    ]
    notes = ("Pulses 0 to 2 put a 16-sample pulse into the record that held a "
             "512-sample pulse. Pulse 8 has 600 samples and is truncated, pulse 9 "
             "is all zero and pulse 10 has its peak on the edge of the correlation "
             "extent.")
    return Case("lengths", "Record reuse, short, truncated, silent and edge pulses.",
                pulses, notes=notes)


DELAY_START = -8192.0
DELAY_RATE = 64.0


def case_delays():
    start, rate = fixed_chirp_registers(DELAY_START, DELAY_RATE)
    pulses = [chirp(256, DELAY_START, DELAY_RATE, 20000, delay=delay)
              for delay in (-0.3, 0.0, 0.4)]
    notes = ("The pulses are one chirp sampled with delays of -0.3, 0 and +0.4 "
             "samples. The reference is the undelayed chirp, programmed through "
             "CHIRP_START and CHIRP_RATE.")
    return Case("delays", "Fractional delays against a fixed reference.", pulses,
                setup=model.SETUP_FIXED_REF, chirp_start=start, chirp_rate=rate, notes=notes)


def case_fullscale():
    pulses = [
        sweep(512, 0.25, 32767),
        sweep(512, 0.25, 32767, phase=8192),
        corners(sweep(256, 0.5, 32767)),
        [word(32767, 32767)] * 128,
        [word(-32768, -32768)] * 64,
        sweep(512, 0.9, 32767, phase=4096),
        corners(sweep(512, -0.7, 32767, phase=8192)),
    ]
    notes = ("Pulses 2 and 6 hold only components of 32,767 or -32,767, and pulses 3 "
             "and 4 are constant at (32,767, 32,767) and (-32,768, -32,768). No "
             "record has the saturation flag.")
    return Case("fullscale", "Full-scale pulses at several phases and chirp rates.", pulses,
                notes=notes)


def setup_pulses(rng):
    return [
        sweep(128, 0.3, 36000, phase=3000),
        sweep(256, -0.25, 18000, centre=0.05, noise=800.0, rng=rng),
        sweep(96, 0.5, 24000, phase=-9000),
    ]


SETUP_NOTES = ("The three pulses are the same in every setup case. Pulse 0 is "
               "clipped, so it holds Q = -32,768 samples, and it is the chirp that "
               "CHIRP_START and CHIRP_RATE describe. Pulses 1 and 2 differ from it, so "
               "with SETUP.FIXED_REF their references are mismatched.")


def case_setup(name, setup, text):
    rng = random.Random(name)
    start, rate = fixed_chirp_registers(-9830.4, 153.6)
    pulses = setup_pulses(rng)
    return Case(name, text, pulses, setup=setup, chirp_start=start, chirp_rate=rate,
                notes=SETUP_NOTES)


def case_workload():
    rng = random.Random("workload")
    pulses = []
    for index in range(12):
        bandwidth = rng.choice((-1, 1)) * rng.uniform(0.15, 0.5)
        centre = rng.uniform(-0.1, 0.1)
        amplitude = rng.uniform(12000, 24000)
        phase = rng.uniform(-32768, 32767)
        pulses.append(sweep(512, bandwidth, amplitude, centre=centre, phase=phase))
    return Case("workload", "Twelve back-to-back 512-sample chirps.", pulses)


def case_tones():
    rng = random.Random("tones")
    pulses = []
    for index in range(8):
        amplitude = rng.uniform(14000, 24000)
        phase = rng.uniform(-32768, 32767)
        if index in (3, 6):
            bandwidth = rng.choice((-1, 1)) * rng.uniform(0.2, 0.45)
            pulses.append(sweep(512, bandwidth, amplitude, phase=phase))
        else:
            centre = rng.uniform(-0.2, 0.2)
            length = 420 if index in (1, 5) else 512
            pulses.append(sweep(length, 0.0, amplitude, centre=centre, phase=phase))
    notes = ("Pulses 3 and 6 are chirps and the others are tones, whose triangular "
             "correlation has its -3 dB points about 0.29 N lags from the peak. The "
             "width of a 512-sample tone reaches the limit of 65,535, so pulses 1 "
             "and 5 have 420 samples. Sent back to back, each read-out of a wide "
             "mainlobe overlaps stage 0 of the next pulse FFT while the next "
             "reference waits for a frame.")
    return Case("tones", "Back-to-back tones and chirps.", pulses, notes=notes)


GAP_PULSES = 7
GAP_PAIRS = 8


def case_gaps():
    rng = random.Random("gaps")
    pulses = []
    for index in range(GAP_PULSES):
        amplitude = rng.uniform(12000, 24000)
        phase = rng.uniform(-32768, 32767)
        centre = rng.uniform(-0.1, 0.1)
        bandwidth = 0.0 if index == 3 else rng.choice((-1, 1)) * rng.uniform(0.15, 0.5)
        pulses.append(sweep(512, bandwidth, amplitude, centre=centre, phase=phase))
    records = [(index % GAP_PULSES, index) for index in range(2 * GAP_PAIRS)]
    notes = ("Record k comes from pulse k mod %d, so that consecutive uses of "
             "one spectrum area hold different pulses. pulses.hex gives the samples "
             "of each record, and meta.hex counts the %d distinct pulses' samples "
             "only. The testbench sends the %d records in pairs, sets the idle "
             "cycles within each pair and sweeps them, so that the reference build "
             "of the second pulse falls before, across and after stage 9 of the "
             "first pulse's reference FFT."
             % (GAP_PULSES, GAP_PULSES, 2 * GAP_PAIRS))
    return Case("gaps", "Pulse pairs with a swept gap for spectrum port 0.", pulses,
                records=records, notes=notes)


def case_stall():
    rng = random.Random("stall")
    pulses = [sweep(rng.choice((256, 384, 512)), rng.uniform(0.2, 0.45), 16000,
                    noise=300.0, rng=rng)
              for _ in range(8)]
    return Case("stall", "Eight chirps for a long result stall.", pulses)


RESET_BEAT = 201


def case_reset():
    pulses = [
        sweep(512, 0.25, 20000),
        sweep(512, -0.3, 20000),
        sweep(512, 0.3, 18000, phase=7000),
        sweep(256, 0.4, 22000),
        sweep(128, -0.45, 16000, phase=-3000),
    ]
    records = [(0, 0), (2, 0), (3, 1), (4, 2)]
    return Case("reset", "Core reset in the middle of a pulse.", pulses, records=records)


def case_random():
    rng = random.Random("random")
    pulses = []
    for _ in range(10):
        length = rng.randint(1, 600)
        amplitude = rng.uniform(1000, 32000)
        noise = rng.uniform(0.0, amplitude / 4.0)
        bandwidth = rng.uniform(-0.9, 0.9)
        centre = rng.uniform(-0.3, 0.3)
        phase = rng.uniform(-32768, 32767)
        pulses.append(sweep(length, bandwidth, amplitude, centre=centre, phase=phase,
                            noise=noise, rng=rng))
    return Case("random", "Ten seeded random pulses of 1 to 600 samples.", pulses)


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

INDEX_README = """\
==========================
Testbench vectors
==========================

Generated by model/gen_cases.py, rerun with ``{rerun}``. The generator
is seeded and rewrites exactly the same files. Every expected record comes from
the bit-exact reference model in model/pcv_model.py, with the {revision}.

1. Files
========

Every file is read with ``$readmemh``, one word a line. The table lists them.

=========================== ======== =================================================================
File                        Digits   Lines
=========================== ======== =================================================================
twiddle.hex                 8        256 twiddle entries, -sin in 31:16 and cos in 15:0
<case>/meta.hex             8        sample count, record count, SETUP, CHIRP_START, CHIRP_RATE
<case>/samples.hex          9        one sample a line, tlast in bit 32, s_axis_tdata in 31:0
<case>/records.hex          32       expected records in order, bits 127:0
<case>/pulses.hex           8        two lines a record: first sample index, samples sent
=========================== ======== =================================================================

The sample count of pulses.hex includes samples dropped above 512.

2. Running a case
=================

A case starts from a reset of both domains. The testbench loads twiddle.hex
through the twiddle window, writes SETUP, CHIRP_START and CHIRP_RATE from
meta.hex, sets CTRL.ENABLE and then streams samples.hex. The first pulse is
captured. The records must arrive in the order of records.hex. The reset and
gaps cases add steps of their own, given in their READMEs.

3. Cases
========

The cases are listed below.

{table}"""


RESET_README = """\
Core reset in mid-pulse
=======================

Generated by model/gen_cases.py, rerun with ``{rerun}``.

The case has five pulses, all with SETUP 0, because a core reset returns the
remote registers to 0. The testbench sends them as follows:

1. Pulse 0 (samples 0 to 511) is sent, and its record (SEQ 0) is taken before
   pulse 1 starts.
2. Pulse 1 (samples 512 to 1023) is sent up to beat {beat}. core_rst_n is
   asserted before beat {beat} is transferred, held for at least the minimum
   reset length, and released. Beats {beat} to 511 of pulse 1 are then sent,
   up to and including their tlast, and are discarded. DISCARD_COUNT reads 1
   and IRQ_STATUS.DISCARD is set.
3. Pulses 2 to 4 are sent and give the records with SEQ 0, 1 and 2.

Pulse 1 has no record and no entry in pulses.hex. CTRL.ENABLE and the twiddle
table are kept through the core reset, so the testbench does not write them
again.
"""


REVISIONS = {
    "half_up": "base revision's\nrounding (half up)",
    "half_even": "ECO revision's\nrounding (half to even)",
}


def rerun_command(rounding):
    if rounding == "half_up":
        return RERUN
    return "%s --rounding %s" % (RERUN, rounding)


def write_index(cases, folder, rounding):
    width = max(len(case.name) for case in cases)
    texts = [case.text.rstrip(".") for case in cases]
    rule = "%s %s" % ("=" * width, "=" * max(len(text) for text in texts))
    rows = [rule, "%-*s Content" % (width, "Case"), rule]
    rows += ["%-*s %s" % (width, case.name, text) for case, text in zip(cases, texts)]
    rows.append(rule)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(INDEX_README.format(rerun=rerun_command(rounding),
                                         revision=REVISIONS[rounding],
                                         table="\n".join(rows) + "\n"))


def write_case(case, table, folder, rounding):
    rerun = rerun_command(rounding)
    directory = os.path.join(folder, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    beats = []
    starts = []
    for words in case.pulses:
        starts.append(len(beats))
        beats += [(value, index == len(words) - 1) for index, value in enumerate(words)]

    order = case.records or [(index, index) for index in range(len(case.pulses))]
    records = []
    for index, seq in order:
        pulse = model.process_pulse(case.pulses[index], case.setup, case.chirp_start,
                                    case.chirp_rate, table, rounding)
        value = model.pack_record(pulse.record, seq)
        records.append(value)
        case.results.append((index, seq, value, pulse))

    model.write_words(os.path.join(directory, "meta.hex"),
                      [len(beats), len(records), case.setup, case.chirp_start, case.chirp_rate], 8)
    model.write_words(os.path.join(directory, "samples.hex"),
                      [(int(last) << 32) | value for value, last in beats], 9)
    model.write_words(os.path.join(directory, "records.hex"), records, 32)
    pulse_lines = []
    for index, _ in order:
        pulse_lines += [starts[index], len(case.pulses[index])]
    model.write_words(os.path.join(directory, "pulses.hex"), pulse_lines, 8)

    with open(os.path.join(directory, "README.rst"), "w") as handle:
        if case.name == "reset":
            handle.write(RESET_README.format(rerun=rerun, beat=RESET_BEAT))
            return
        title = case.text.rstrip(".")
        handle.write("%s\n%s\n\nGenerated by model/gen_cases.py, rerun with ``%s``.\n"
                     % (title, "=" * len(title), rerun))
        if case.notes:
            handle.write("\n%s\n" % textwrap.fill(case.notes, 78))


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def flag_text(fields):
    names = ("truncated", "short", "no_signal", "edge", "saturated")
    return ",".join(name for name in names if fields[name]) or "-"


def print_case(case, detail):
    flags = {}
    for _, _, value, _ in case.results:
        for name in ("truncated", "short", "no_signal", "edge", "saturated"):
            flags[name] = flags.get(name, 0) + model.unpack_record(value)[name]
    summary = " ".join("%s=%d" % item for item in flags.items() if item[1])
    print("%-16s %3d pulses %3d records  %s" % (case.name, len(case.pulses),
                                              len(case.results), summary or "no flags"))
    if not detail:
        return
    print("  pulse  length  exp   delay   width     PSL      ISR   flags")
    for index, _, value, _ in case.results:
        fields = model.unpack_record(value)
        print("  %5d  %6d  %3d  %6.3f  %6.3f  %6.2f dB  %6.2f dB  %s"
              % (index, fields["length"], fields["exponent"], fields["delay"] / 256.0,
                 fields["width"] / 256.0, fields["psl"] / 256.0, fields["isr"] / 256.0,
                 flag_text(fields)))


def main():
    parser = argparse.ArgumentParser(description="testbench vectors from the reference model")
    parser.add_argument("detail", nargs="*", help="cases to print pulse by pulse, or all")
    parser.add_argument("--rounding", choices=sorted(model.ROUNDERS), default="half_up")
    parser.add_argument("--out", default=CASES, help="folder of the cases")
    args = parser.parse_args()

    table = model.twiddle_table()
    os.makedirs(args.out, exist_ok=True)
    model.write_words(os.path.join(args.out, "twiddle.hex"), model.twiddle_words(table), 8)

    cases = [
        case_basic(),
        case_lengths(table),
        case_delays(),
        case_fullscale(),
        case_setup("setup_swap_iq", model.SETUP_SWAP_IQ, "SETUP.SWAP_IQ set."),
        case_setup("setup_negate_q", model.SETUP_NEGATE_Q, "SETUP.NEGATE_Q set."),
        case_setup("setup_fixed_ref", model.SETUP_FIXED_REF, "SETUP.FIXED_REF set."),
        case_setup("setup_all", model.SETUP_SWAP_IQ | model.SETUP_NEGATE_Q | model.SETUP_FIXED_REF,
                   "SETUP.SWAP_IQ, NEGATE_Q and FIXED_REF set."),
        case_workload(),
        case_tones(),
        case_gaps(),
        case_stall(),
        case_reset(),
        case_random(),
    ]
    write_index(cases, args.out, args.rounding)
    detail = set(args.detail) or {"workload"}
    for case in cases:
        write_case(case, table, args.out, args.rounding)
        print_case(case, case.name in detail or "all" in detail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
