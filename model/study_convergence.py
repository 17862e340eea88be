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


last_error = []
estimate = model.Equalizer.estimate


def estimate_and_measure(equalizer, spectra, offset):
    estimate(equalizer, spectra, offset)
    last_error.append(gen_cases.estimate_error(equalizer.estimates, case.channels, equalizer.config.delay))


model.Equalizer.estimate = estimate_and_measure

for enable in (1, 0):
    run = gen_cases.simulate(case, est_enable=enable)
    rates = [f"{100 * rate:.1f}" for rate in gen_cases.period_miss_rates(run)]
    jobs = sum(block.job == "ran" for block in run.result.blocks)
    error = f"{last_error[-1]:.1f} dB" if enable and last_error else "--"
    print(f"estimator {'on ' if enable else 'off'} step {run.config.level_step if run.config.dfe_adapt else 0} "
          f"jobs {jobs:2d} last estimate error {error} miss % per period: {' '.join(rates)}")
