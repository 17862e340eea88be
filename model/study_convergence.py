#!/usr/bin/env python3
"""Decision miss rate per training period over many field syncs, estimator on and off.

Usage: model/study_convergence.py SYNCS SMOOTH [STEP]

STEP is the canceller's LEVEL.STEP; 0 clears CTRL.DFE_ADAPT, so that the taps stay at
zero. Without it the workload's own step of 8 applies. Each line gives the share of
decisions that miss over each training period, and the smoothed estimate's error
against the exact channel at the last job.
"""
import dataclasses
import sys

import numpy as np

import fde_model as model
import gen_cases

syncs, smooth = int(sys.argv[1]), int(sys.argv[2])
workload = next(case for case in gen_cases.CASES if case.name == "workload")
registers = dict(workload.registers, smooth=smooth)
if len(sys.argv) > 3:
    step = int(sys.argv[3])
    registers.update(dfe_adapt=int(step > 0), level_step=step)

# the workload's channels and noise, with one field sync every three blocks
case = dataclasses.replace(
    workload, name="convergence", blocks=3 * syncs - 1,
    marks=[576 + 2240 * index for index in range(syncs)],
    training=None, jobs=None, lengths=None, slowest_sink=False, registers=registers)


def estimate_error(equalizer):
    """Error of both smoothed estimates in dB against the exact channels of the case."""
    bins = np.arange(model.POINTS)
    rotation = np.exp(2j * np.pi * bins * equalizer.config.delay / model.POINTS)
    error = power = 0.0
    for (real, imag), channel in zip(equalizer.estimates, case.channels):
        exact = 8192 * rotation * sum(gain * np.exp(-2j * np.pi * bins * delay / model.POINTS)
                                      for delay, gain in channel.items())
        error += np.sum(np.abs(real + 1j * imag - exact) ** 2)
        power += np.sum(np.abs(exact) ** 2)
    return 10 * np.log10(error / power)


last_error = []
estimate = model.Equalizer.estimate


def estimate_and_measure(equalizer, spectra, offset):
    estimate(equalizer, spectra, offset)
    last_error.append(estimate_error(equalizer))


model.Equalizer.estimate = estimate_and_measure

for enable in (1, 0):
    run = gen_cases.simulate(case, est_enable=enable)
    rates = []
    position = delay = errors = count = 0
    for block in run.result.blocks:
        if block.job == "ran":
            delay = run.config.delay
        for n in range(block.length):
            word = run.result.outputs[position + n]
            errors += (2 * ((word >> 12) & 7) - 7) != run.symbols[gen_cases.PAD + position + n - delay]
        count += block.length
        position += block.length
        if block.training:
            rates.append(f"{100 * errors / count:.1f}")
            errors = count = 0
    jobs = sum(block.job == "ran" for block in run.result.blocks)
    error = f"{last_error[-1]:.1f} dB" if enable and last_error else "--"
    print(f"estimator {'on ' if enable else 'off'} step {run.config.level_step if run.config.dfe_adapt else 0} "
          f"jobs {jobs:2d} last estimate error {error} miss % per period: {' '.join(rates)}")
