#!/usr/bin/env python3
"""The estimator with software's window of the estimate after each job.

Usage: model/study_software.py errors
       model/study_software.py syncs COUNT CHANNEL SETTING
       model/study_software.py cases

errors gives one raw estimate's leak and loss in dB, as the specification's section
Estimate errors defines them, with and without the window, for the specified and the
regularized reference. syncs runs COUNT field syncs, one every three blocks, through the
workload's channels or the pre_echo case's (CHANNEL workload or pre_echo) with the
workload's noise, and prints the share of decisions that miss in each training period.
SETTING is one of
  alone8    estimator disabled, LEVEL.STEP 8
  alone2    estimator disabled, LEVEL.STEP 2
  window    regularized reference, SIGMA2 2^24, LEVEL.STEP 2, the window after every job,
            and EST.SMOOTH from 3, raised by one every fourth job up to 7
  specified as window, with the specified reference and the workload's SIGMA2 2^22
cases gives each multipath case's miss rate, counted as gen_cases.miss_rate counts it, with
the estimator as the case sets it, with the window after every job, with the window and
the regularized reference and SIGMA2 2^24, and with the estimator disabled.
"""
import dataclasses
import sys

import fde_model as model
import gen_cases

SETTINGS = ("alone8", "alone2", "window", "specified")
GEAR_JOBS = 4
GEAR_TOP = 7


def errors():
    for length in (578, 64):
        segment = gen_cases.field_sync(0)[:length] if length == 578 else gen_cases.mobile_segment(length)
        spectrum = gen_cases.segment_spectrum(segment)
        ref_shift = gen_cases.automatic_ref_shift(spectrum)
        references = {"specified": gen_cases.reference_from_spectrum(spectrum, ref_shift),
                      "regularized": gen_cases.regularized_reference(spectrum, ref_shift)}
        for name, reference in references.items():
            for windowed in (False, True):
                figures = []
                for echo in (20, 150, -20):
                    leak, loss = model.estimate_error(segment, reference, ref_shift, echo, 64,
                                                      windowed=windowed)
                    figures.append(f"{leak:+6.1f} / {loss:+6.1f}")
                print(f"L {length:3d} {name:11s} {'window' if windowed else 'raw':6s} "
                      f"echo 20, 150, -20 (leak / loss): {'   '.join(figures)}")


def geared_window(equalizer):
    """The window, then EST.SMOOTH one higher after every fourth job."""
    window(equalizer)
    equalizer.jobs = getattr(equalizer, "jobs", 0) + 1
    config = equalizer.config
    if equalizer.jobs % GEAR_JOBS == 0 and config.smooth < GEAR_TOP:
        config.write(0x1C, config.registers[0x1C] + 1)


window = model.Equalizer.software_window


def job_blocks(case):
    """Blocks whose job runs, from a run without the window."""
    run = gen_cases.simulate(case, 1, ())
    return tuple(index for index, block in enumerate(run.result.blocks) if block.job == "ran")


def syncs(count, channel, setting):
    workload = next(case for case in gen_cases.CASES if case.name == "workload")
    registers = dict(workload.registers, smooth=3)
    extra = {}
    if channel == "pre_echo":
        extra["channels"] = next(case for case in gen_cases.CASES if case.name == "pre_echo").channels
        registers.update(delay=80, offset=80)
    enabled = setting in ("window", "specified")
    registers.update(level_step=8 if setting == "alone8" else 2)
    if setting == "window":
        registers.update(sigma2=1 << 24)
        extra["reference"] = "regularized"
    case = dataclasses.replace(
        workload, **extra, name="syncs", blocks=3 * count - 1,
        marks=[576 + 16 * (channel == "pre_echo") + 2240 * index for index in range(count)],
        training=None, jobs=None, lengths=None, slowest_sink=False, registers=registers)
    case = dataclasses.replace(case, software=job_blocks(case))
    model.Equalizer.software_window = geared_window
    run = gen_cases.simulate(case, est_enable=int(enabled))
    rates = [f"{100 * rate:.1f}" for rate in gen_cases.period_miss_rates(run)]
    jobs = sum(block.job == "ran" for block in run.result.blocks)
    last = [float(rate) for rate in rates[-8:]]
    estimates = [model.split_word(words) for words in run.result.estimates]
    error = f"{gen_cases.estimate_error(estimates, case.channels, run.config.delay):.1f} dB" if enabled else "--"
    print(f"{channel} {setting} jobs {jobs} estimate error {error} mean of the last 8 periods "
          f"{sum(last) / len(last):.2f}% miss % per period: {' '.join(rates)}")


def cases():
    for case in gen_cases.CASES:
        if not gen_cases.is_multipath(case):
            continue
        every_job = job_blocks(case)
        variants = [(case, 1, ()), (case, 1, every_job),
                    (dataclasses.replace(case, reference="regularized",
                                         registers=dict(case.registers, sigma2=1 << 24)), 1, every_job),
                    (case, 0, ())]
        if case.reference not in ("segment", "regularized"):
            variants[2] = variants[1]
        rates = []
        for variant, enable, software in variants:
            run = gen_cases.simulate(variant, enable, software)
            rates.append(f"{100 * gen_cases.miss_rate(variant, run.config, run.result, run.symbols):5.1f}%")
        print(f"{case.name:16s} as set {rates[0]}  window {rates[1]}  window, regularized, "
              f"SIGMA2 2^24 {rates[2]}  disabled {rates[3]}", flush=True)


if sys.argv[1:2] == ["errors"]:
    errors()
elif sys.argv[1:2] == ["syncs"] and len(sys.argv) == 5 and sys.argv[4] in SETTINGS:
    syncs(int(sys.argv[2]), sys.argv[3], sys.argv[4])
elif sys.argv[1:2] == ["cases"]:
    cases()
else:
    raise SystemExit(__doc__)
