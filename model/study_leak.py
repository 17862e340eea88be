#!/usr/bin/env python3
"""Decision miss rates of the testbench cases with two changes to the job's estimate.

Usage: model/study_leak.py VARIANT [ALPHA] [SIGMA2]

VARIANT is one of
  plain        the estimator as specified
  regularized  a reference R = 2^(13 + RS) conj(S) / (|S|^2 + ALPHA mean |S|^2), which
               software could load in place of the specified one
  window       the raw estimate of each job transformed back to the time domain, cut to
               the D + GUARD + 1 points of the guarded span and transformed forward again,
               in floating point, as a plan change with two more transforms a job would do
  both         the two together
  binomial     the raw estimate smoothed across bins by the circular kernel
               (1, 6, 15, 20, 15, 6, 1) / 64, which the estimator pass could apply as it
               streams the bins, with shifts and adds and no more cycles

ALPHA defaults to 0.1. SIGMA2, when given, replaces every case's SIGMA2 register. Each
line gives a multipath case's decision miss rate with the estimator enabled and
disabled, counted as gen_cases.miss_rate counts it. The first lines give one raw
estimate's leak and loss for a -6 dB echo at 20 and 150 symbols, as the specification's
section Estimate errors defines them.
"""
import dataclasses
import sys

import numpy as np

import fde_model as model
import gen_cases

VARIANTS = ("plain", "regularized", "window", "both", "binomial")

variant = sys.argv[1]
if variant not in VARIANTS:
    raise SystemExit(f"VARIANT must be one of {', '.join(VARIANTS)}")
alpha = float(sys.argv[2]) if len(sys.argv) > 2 else 0.1
sigma2 = int(sys.argv[3]) if len(sys.argv) > 3 else None


def regularized_reference(spectrum, ref_shift):
    s = spectrum[0].astype(float) + 1j * spectrum[1]
    power = np.abs(s) ** 2
    floor = alpha * np.mean(power)
    reference = (1 << (13 + ref_shift)) * np.conj(s) / np.maximum(power + floor, 1e-30)
    return (model.sat16(np.floor(reference.real + 0.5).astype(np.int64)),
            model.sat16(np.floor(reference.imag + 0.5).astype(np.int64)))


specified_raw_estimate = model.raw_estimate
span = {"delay": 32, "guard": 64}


def windowed_raw_estimate(spectrum, reference, phase, ref_shift):
    """Raw estimate kept only on the points where the rotated response can lie."""
    real, imag = specified_raw_estimate(spectrum, reference, phase, ref_shift)
    if len(real) != model.POINTS:
        return real, imag
    return model.windowed_estimate(real, imag, span["delay"], span["guard"])


BINOMIAL = (1, 6, 15, 20, 15, 6, 1)


def binomial_raw_estimate(spectrum, reference, phase, ref_shift):
    """Raw estimate averaged over each bin and its three neighbours on either side."""
    real, imag = specified_raw_estimate(spectrum, reference, phase, ref_shift)
    if len(real) != model.POINTS:
        return real, imag
    half = len(BINOMIAL) // 2
    total = sum(BINOMIAL)

    def smooth(part):
        weighted = sum(weight * np.roll(part, half - index) for index, weight in enumerate(BINOMIAL))
        return model.sat16((weighted + total // 2) // total)

    return smooth(real), smooth(imag)


if variant in ("regularized", "both"):
    gen_cases.reference_from_spectrum = regularized_reference
if variant in ("window", "both"):
    model.raw_estimate = windowed_raw_estimate
if variant == "binomial":
    model.raw_estimate = binomial_raw_estimate

for length in (578, 64):
    segment = gen_cases.field_sync(0)[:length] if length == 578 else gen_cases.mobile_segment(length)
    spectrum = gen_cases.segment_spectrum(segment)
    ref_shift = gen_cases.automatic_ref_shift(spectrum)
    reference = gen_cases.reference_from_spectrum(spectrum, ref_shift)
    for echo in (20, 150):
        leak, loss = model.estimate_error(segment, reference, ref_shift, echo, 64)
        print(f"{variant} L {length} echo {echo}: leak {leak:+.1f} dB, loss {loss:+.1f} dB")

for case in gen_cases.CASES:
    if not gen_cases.is_multipath(case) or case.software:
        continue
    if sigma2 is not None:
        case = dataclasses.replace(case, registers=dict(case.registers, sigma2=sigma2))
    fields = dict(gen_cases.DEFAULT_REGISTERS, **case.registers)
    span.update(delay=fields["delay"], guard=fields["guard"])
    rates = []
    for enable in (1, 0):
        run = gen_cases.simulate(case, enable)
        rates.append(100 * gen_cases.miss_rate(case, run.config, run.result, run.symbols))
    print(f"{variant} {case.name:16s} enabled {rates[0]:5.1f}%  disabled {rates[1]:5.1f}%",
          flush=True)
