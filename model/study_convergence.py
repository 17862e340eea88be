#!/usr/bin/env python3
"""Decision miss rate per training period over many field syncs, estimator on and off.

Usage: model/study_convergence.py SYNCS SMOOTH
"""
import dataclasses
import sys

import gen_cases

syncs, smooth = int(sys.argv[1]), int(sys.argv[2])
workload = next(case for case in gen_cases.CASES if case.name == "workload")

# the workload's channels and noise, with one field sync every three blocks
case = dataclasses.replace(
    workload, name="convergence", blocks=3 * syncs - 1,
    marks=[576 + 2240 * index for index in range(syncs)],
    training=None, jobs=None, lengths=None, slowest_sink=False,
    registers=dict(workload.registers, smooth=smooth))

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
    print(f"estimator {'on ' if enable else 'off'} jobs {jobs:2d} miss % per period: {' '.join(rates)}")
