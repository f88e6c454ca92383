#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py : floating-point sanity check of the reference model
# -----------------------------------------------------------------------------

import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402

# Tolerances
CORRELATION_ERROR = 2e-3   # largest complex error over the peak, after a fitted scale
GAIN_ERROR = 0.01          # fitted scale against 2^-(pulse and reference exponents)
DELAY_ESTIMATE = 2.0       # model delay against the float estimator, 1/256 sample
DELAY_TRUE = 0.05          # model delay against the sampled delay, samples
WIDTH_ESTIMATE = 2.0       # 1/256 sample
LEVEL_ERROR = 0.1          # dB, PSL and ISR
RATE_ERROR = 0.05          # phase units a sample squared, clean chirps
START_ERROR = 5.0          # phase units a sample, clean chirps


def load_model(path):
    spec = importlib.util.spec_from_file_location("pcv_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["pcv_model"] = module
    spec.loader.exec_module(module)
    gen_cases.model = module
    return module


def complex_words(words):
    return np.array([complex(i, q) for i, q in words])


def float_correlation(samples, waveform):
    length = len(samples)
    x = np.zeros(1024, complex)
    r = np.zeros(1024, complex)
    x[:length] = complex_words(samples)
    r[:length] = complex_words(waveform)
    sign = np.where(np.arange(1024) % 2, -1.0, 1.0)
    return np.fft.ifft(np.fft.fft(x) * np.conj(np.fft.fft(r)) * sign) * 1024


def float_measure(v, length):
    low = 512 - (length - 1)
    high = 512 + (length - 1)
    peak = v.max()
    p = int(v.argmax())
    delay = (p - 512) + (v[p + 1] - v[p - 1]) / (2 * (2 * peak - v[p - 1] - v[p + 1]))

    l3 = next((a for a in range(p - 1, low - 1, -1) if 2 * v[a] < peak), None)
    r3 = next((a for a in range(p + 1, high + 1) if 2 * v[a] < peak), None)
    left = low if l3 is None else l3 + (peak / 2 - v[l3]) / (v[l3 + 1] - v[l3])
    right = high if r3 is None else r3 - 1 + (v[r3 - 1] - peak / 2) / (v[r3 - 1] - v[r3])

    nl = next((a for a in range(p - 1, low, -1) if v[a - 1] >= v[a]), low)
    nr = next((a for a in range(p + 1, high) if v[a + 1] >= v[a]), high)
    main = v[nl:nr + 1].sum()
    sides = np.concatenate((v[low:nl], v[nr + 1:high + 1]))
    psl = 10 * np.log10(sides.max() / peak)
    isr = 10 * np.log10((v.sum() - main) / main)
    return delay, right - left, psl, isr


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, label, value, limit, text):
        good = abs(value) <= limit
        self.failures += not good
        self.passes += good
        print("  %-4s %-34s %10.5f  (limit %g)" % ("ok" if good else "FAIL", label + " " + text,
                                                   value, limit))


def check_pulse(model, checker, name, words, truth=None, setup=0, start=0, rate=0,
                chirp=None, rounding="half_up"):
    print(name)
    table = model.twiddle_table()
    pulse = model.process_pulse(words, setup, start, rate, table, rounding)
    record = pulse.record
    samples = pulse.capture.samples
    length = pulse.capture.length

    # correlation
    reference = float_correlation(samples, pulse.waveform)
    result = complex_words(pulse.inverse[-1].words)
    scale = np.vdot(reference, result) / np.vdot(reference, reference)
    error = np.abs(result - scale * reference).max() / np.abs(scale * reference).max()
    checker.expect("correlation", error, CORRELATION_ERROR, "error")

    # the multiply divides by 2^15 besides its step
    exponent = record.exponent + sum(item.step for item in pulse.reference) + 15
    checker.expect("gain", abs(scale) * 2.0 ** exponent - 1.0, GAIN_ERROR, "error")

    # measurement
    v = np.abs(reference) ** 2
    delay, width, psl, isr = float_measure(v, length)
    checker.expect("delay", record.delay - 256 * delay, DELAY_ESTIMATE, "vs float")
    if truth is not None:
        checker.expect("delay", record.delay / 256.0 - truth, DELAY_TRUE, "vs sampled")
    checker.expect("width", record.width - 256 * width, WIDTH_ESTIMATE, "vs float")
    checker.expect("PSL", record.psl / 256.0 - psl, LEVEL_ERROR, "vs float")
    checker.expect("ISR", record.isr / 256.0 - isr, LEVEL_ERROR, "vs float")

    # fit
    if chirp is not None:
        checker.expect("start", pulse.fit.a_q / 2.0 ** 20 - chirp[0], START_ERROR, "vs chirp")
        checker.expect("rate", pulse.fit.b_q / 2.0 ** 20 - chirp[1], RATE_ERROR, "vs chirp")
    print("  record delay %.3f width %.3f PSL %.2f dB ISR %.2f dB exp %d"
          % (record.delay / 256, record.width / 256, record.psl / 256, record.isr / 256,
             record.exponent))


def main():
    parser = argparse.ArgumentParser(description="Compare the model with floating point.")
    parser.add_argument("--model", default=os.path.join(HERE, "pcv_model.py"),
                        help="model file to check")
    parser.add_argument("--rounding", choices=("half_up", "half_even"), default="half_up")
    args = parser.parse_args()
    model = load_model(args.model)
    checker = Checker()
    rng = np.random.default_rng(7)

    # clean and noisy chirps, fitted reference
    for length, bandwidth, amplitude, noise in ((512, 0.25, 20000, 0.0),
                                                (256, -0.4, 12000, 0.0),
                                                (100, 0.5, 30000, 0.0),
                                                (384, 0.3, 16000, 2000.0)):
        rate = bandwidth * 65536.0 / length
        start = -rate * length / 2.0
        words = gen_cases.chirp(length, start, rate, amplitude)
        if noise:
            words = [model.pack_word((model.sat16(i + int(rng.normal(0, noise))),
                                      model.sat16(q + int(rng.normal(0, noise)))))
                     for i, q in map(model.unpack_word, words)]
        check_pulse(model, checker, "chirp N=%d B=%.2f noise=%g" % (length, bandwidth, noise),
                    words, chirp=None if noise else (start, rate), rounding=args.rounding)

    # fractional delays, fixed reference
    start, rate = gen_cases.fixed_chirp_registers(gen_cases.DELAY_START, gen_cases.DELAY_RATE)
    for delay in (-0.3, 0.0, 0.4):
        words = gen_cases.chirp(256, gen_cases.DELAY_START, gen_cases.DELAY_RATE, 20000,
                                delay=delay)
        check_pulse(model, checker, "delay %+.1f, fixed reference" % delay, words, truth=delay,
                    setup=model.SETUP_FIXED_REF, start=start, rate=rate,
                    rounding=args.rounding)

    print("%d passed, %d failed" % (checker.passes, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
