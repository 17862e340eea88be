#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import copy
import math
import pathlib
import shutil
from dataclasses import dataclass, field

import numpy as np

import fde_model as model

GENERATOR = "model/gen_cases.py"
LEVEL_UNIT = 64
TRAIN_LEVEL = 5
PAD = 256
SINGLE_BIN = 37

# the regularized reference adds the mean power of the segment's bins divided by this
REGULARIZED_SHARE = 10

# with two equal branches and SIGMA2 at its floor, |E| = 2^19.5 gives the largest weight
LARGEST_WEIGHT_ESTIMATE = 724

# estimate parts of the reciprocal case, which keep the denominator within 2^20 to 2^21
STEPPED_PART_LOW = 256
STEPPED_PART_SPAN = 640
STEPPED_PART_CHUNK = 8
OTHER_PART_LIMIT = 512

ADDRESS = {"ctrl": 0x04, "train": 0x0C, "period": 0x10, "delay": 0x14,
           "sigma2": 0x18, "est": 0x1C, "level": 0x20}


# training sequences

def lfsr(taps, start, length):
    """Bits of s[n + degree] = xor of s[n + t] over taps, starting with the start bits."""
    bits = [int(b) for b in start]
    degree = len(bits)
    while len(bits) < length:
        n = len(bits) - degree
        bits.append(sum(bits[n + t] for t in taps) % 2)
    return np.array(bits[:length])


# x^9 + x^7 + x^6 + x^4 + x^3 + x + 1 and x^6 + x + 1 with their published start values
PN511 = lfsr((0, 1, 3, 4, 6, 7), "010000000", 511) * 2 - 1
PN63 = lfsr((0, 1), "100111", 63) * 2 - 1
SEGMENT_SYNC = np.array([1, -1, -1, 1])


def field_sync(field_number):
    middle = PN63 if field_number % 2 == 0 else -PN63
    return TRAIN_LEVEL * np.concatenate([SEGMENT_SYNC, PN511, PN63, middle, PN63])


def mobile_segment(length):
    return TRAIN_LEVEL * np.resize(PN511, length)


# case description

@dataclass
class Case:
    name: str
    summary: str
    blocks: int
    marks: list
    training: dict
    registers: dict = field(default_factory=dict)
    segment: str = "field"
    channels: tuple = (
        {0: 1.0, 3: 0.2 - 0.1j, 21: -0.1j},
        {0: 0.6 + 0.5j, 5: -0.2, 40: 0.08 + 0.05j},
    )
    noise: float = 8.0
    spacing: int = None
    lengths: list = None
    jobs: dict = None
    level_unit: int = 64
    slowest_sink: bool = False
    reference: str = "segment"
    branch_copy: bool = False
    bursts: tuple = ()
    impulse: int = None
    software: tuple = ()
    seed: int = 0


DEFAULT_REGISTERS = {"est_enable": 1, "dfe_adapt": 1, "length": 578, "offset": 64,
                     "period": 0, "delay": 32, "guard": 64, "sigma2": 1 << 20, "smooth": 4,
                     "ref_shift": None, "level_shift": 8, "level_step": 4}

# samples at the symbol rate at 120 MHz, in hundredths of a clk_dsp cycle
SYMBOL_RATE_SPACING = 1115

# samples by which the bank groups may become free earlier or later than the model's
# engine timing says, without changing a job decision of a case
JOB_MARGIN = 16

CASES = [
    Case("workload",
         "Sustained workload at the symbol rate: both branches through echo channels with "
         "noise and three field syncs with the estimator enabled, each estimated by a job "
         "before its window completes. The training period shortens blocks 2, 3, 5 and 6 "
         "so that the second and third syncs lie at TRAIN.OFFSET 64.",
         blocks=8, marks=[576, 2816, 5056], training={1: 64, 4: 64, 7: 64},
         jobs={1: "ran", 4: "ran", 7: "ran"},
         registers={"period": 2240, "smooth": 2, "sigma2": 1 << 22, "level_step": 8},
         channels=({0: 1.0, 3: 0.3 - 0.2j, 17: -0.15 + 0.1j, 60: 0.1j},
                   {0: 0.8 + 0.3j, 5: -0.25, 33: 0.12 - 0.1j, 110: 0.08}),
         noise=10.0, lengths=[768, 768, 736, 736, 768, 736, 736, 768], slowest_sink=True,
         seed=101),
    Case("first_train",
         "The first training block after reset is block 0, whose window still holds 256 "
         "cleared ring points. Its raw estimate is stored although the smoothing shift is 4.",
         blocks=2, marks=[100], training={0: 356},
         registers={"length": 300}, segment="mobile", seed=102),
    Case("straddle",
         "The second field sync would straddle windows 3 and 4 without shortening. Three "
         "blocks of 736 place it at the programmed offset 32 of window 4.",
         blocks=5, marks=[544, 2752], training={1: 32, 4: 32},
         registers={"offset": 32, "period": 2208},
         lengths=[768, 768, 736, 736, 736], seed=103),
    Case("two_marks",
         "Two marks in window 1 (the earlier one is used), a pending mark that keeps a later "
         "one out of window 3, and a mark in window 4 that never fits and is replaced by one "
         "in window 5.",
         blocks=6, marks=[812, 1112, 2180, 2528, 3556, 4084], training={1: 300, 3: 132, 5: 500},
         registers={"length": 300}, segment="mobile", seed=104),
    Case("overlap",
         "A 64-symbol segment at offset 800 of window 1 also lies at offset 32 of window 2 "
         "and is used once. TRAIN.LEN is written as 10 and reads as 64.",
         blocks=4, marks=[1312, 2648], training={1: 800, 3: 600},
         registers={"length": 10}, segment="mobile", seed=105),
    Case("odd_start",
         "Shortening by 32 and then by 5 samples starts windows 3 and 4 on odd positions.",
         blocks=5, marks=[768, 3035], training={1: 256, 4: 256},
         registers={"length": 400, "offset": 256, "period": 2267}, segment="mobile",
         lengths=[768, 768, 736, 763, 768], seed=106),
    Case("sigma_floor",
         "SIGMA2 is 0, so the floor applies. Branch 1 carries a copy of branch 0, and the "
         "reference is fitted to the training block so that every estimate is 724 + 0j, "
         "which gives the largest weights (23168, so the branch sum has a gain of 5.66). "
         "Bursts of samples clipped at 2047 + 2047j in block 2 then saturate the forward "
         "transforms, Z, the inverse transform and the soft output.",
         blocks=3, marks=[712], training={1: 200},
         registers={"length": 300, "sigma2": 0}, segment="mobile", reference="largest_weight",
         branch_copy=True, bursts=[(1700, 128), (2100, 16)], seed=107),
    Case("sigma_max",
         "SIGMA2 is 0xFFFFFFFF, which makes every weight small. LEVEL.SHIFT is written as 2 "
         "and reads as 4. Block 1 holds a burst of 128 samples clipped at 2047 + 2047j on "
         "both branches, which saturates the forward transforms.",
         blocks=2, marks=[100], training={0: 356}, bursts=[(1200, 128)],
         registers={"length": 300, "sigma2": 0xFFFF_FFFF, "level_shift": 2},
         segment="mobile", seed=108),
    Case("zero_input",
         "All samples are zero, with marks, the estimator and adaptation enabled. The "
         "denominator is the floor alone. LEVEL.SHIFT is written as 15 and reads as 9.",
         blocks=4, marks=[576, 2112], training={1: 64, 3: 64},
         registers={"smooth": 3, "level_shift": 15, "level_step": 255},
         channels=(None, None), noise=0.0, seed=109),
    Case("single_bin",
         "The reference is zero except in bin 37, so the estimate and the sum are a single "
         "bin. Branch 1 is silent and SIGMA2 is 0. R[37] is chosen so that W0[37] saturates.",
         blocks=3, marks=[576], training={1: 64},
         registers={"sigma2": 0, "ref_shift": 10},
         channels=({0: 1.0, 3: 0.2 - 0.1j, 21: -0.1j}, None), reference="single_bin",
         seed=110),
    Case("pre_echo",
         "A pre-echo of 0.3 at 20 symbols on both branches, with DELAY 80 so that the "
         "precursor taps stay inside the kept points and inside each job's span.",
         blocks=4, marks=[608, 2144], training={1: 96, 3: 96},
         registers={"delay": 80, "offset": 80, "smooth": 1},
         channels=({-20: 0.3, 0: 1.0, 7: 0.1j},
                   {-20: 0.24 + 0.06j, 0: 0.8 + 0.2j, 13: -0.15}), seed=111),
    Case("long_echo",
         "Post-echoes of 0.25 at 196 symbols and 0.2 at 203 symbols, inside the 224 symbols "
         "after the main path that DELAY 32 leaves, and inside each job's span with "
         "DELAY.GUARD 224.",
         blocks=4, marks=[612, 2248], training={1: 100, 3: 200},
         registers={"length": 300, "guard": 224}, segment="mobile",
         channels=({0: 1.0, 196: 0.25}, {0: 0.7 - 0.3j, 2: 0.1, 203: 0.2 + 0.1j}),
         seed=112),
    Case("reciprocal",
         "Branch 0 holds a single sample of 2047 + 0j at position 512, which is window point 0 "
         "of training block 1, so Y0 = 256 in every bin there. Branch 1 is silent. With EST.REF "
         "8 and DELAY 0 the raw estimate is then R itself. R is chosen bin by bin, with "
         "denominators from 2^20 to 2^21 whose division leaves a remainder within 2^16 of zero "
         "in even bins and of the denominator in odd bins. W0 would change there with a "
         "reciprocal one count lower or higher.",
         blocks=2, marks=[512], training={1: 0},
         registers={"delay": 0, "ref_shift": 8}, segment="mobile", reference="reciprocal",
         channels=(None, None), noise=0.0, impulse=512, seed=114),
    Case("stall_data",
         "Plain traffic for the stall and reset runs: the estimator is off, so W0 = 1 and "
         "W1 = 0 throughout, and block 1 carries the training flag.",
         blocks=3, marks=[1000], training={1: 488},
         registers={"est_enable": 0, "length": 300}, segment="mobile", seed=113),
    Case("guard_echo",
         "Echoes of 0.5 at 150 symbols on branch 0 and 0.3 at 130 symbols on branch 1, "
         "beyond the reset guard, with DELAY.GUARD 160 so that each job keeps them. The "
         "first segment lies at offset 64 unexpected, and the period places the second at "
         "TRAIN.OFFSET 64 too.",
         blocks=6, marks=[576, 2816], training={1: 64, 4: 64}, jobs={1: "ran", 4: "ran"},
         registers={"length": 300, "guard": 160, "period": 2240, "smooth": 2},
         segment="mobile", channels=({0: 1.0, 150: 0.5}, {0: 0.7 + 0.3j, 3: 0.1, 130: 0.3}),
         lengths=[768, 768, 736, 736, 768, 736], seed=115),
    Case("largest_offset",
         "TRAIN.OFFSET at its bound of 384 for LEN 300 and GUARD 64, so that each span ends at "
         "window point 747 and its job starts with the last sample that the start rule "
         "allows.",
         blocks=5, marks=[896, 3136], training={1: 384, 4: 384}, jobs={1: "ran", 4: "ran"},
         registers={"length": 300, "offset": 384, "period": 2240}, segment="mobile",
         lengths=[768, 768, 736, 736, 768], seed=116),
    Case("unexpected_skip",
         "An unexpected first segment at offset 500 of window 1, whose span ends at window "
         "point 863, so its job is skipped and counted. It still sets the expectation, and "
         "the second segment, at TRAIN.OFFSET 64 of window 4, is estimated.",
         blocks=5, marks=[1012, 2812], training={1: 500, 4: 64}, jobs={1: "skipped", 4: "ran"},
         registers={"length": 300, "period": 1800}, segment="mobile",
         lengths=[768, 768, 736, 736, 764], seed=117),
    Case("odd_offset",
         "TRAIN.OFFSET 101 with DELAY 32, so that each span starts on the odd window point "
         "69 inside a quad, and a period that starts window 4 on an odd position.",
         blocks=5, marks=[613, 2852], training={1: 101, 4: 101}, jobs={1: "ran", 4: "ran"},
         registers={"length": 300, "offset": 101, "period": 2239}, segment="mobile",
         lengths=[768, 768, 736, 736, 767], seed=118),
    Case("software_window",
         "Field syncs through channels with a pre-echo of 0.3 at 20 symbols, which the "
         "canceller alone cannot remove, with the estimator used as the integration notes "
         "describe: a regularized reference, SIGMA2 2^24, LEVEL.STEP 2, and after each of the "
         "first two jobs software reads EMEM0 and EMEM1, keeps the D + GUARD + 1 points of the "
         "guarded span in the time domain, and writes the windowed estimates and their weights "
         "back before block 2 and block 5 start.",
         blocks=8, marks=[592, 2832, 5072], training={1: 80, 4: 80, 7: 80},
         jobs={1: "ran", 4: "ran", 7: "ran"},
         registers={"period": 2240, "delay": 80, "offset": 80, "smooth": 3, "sigma2": 1 << 24,
                    "level_step": 2},
         channels=({-20: 0.3, 0: 1.0, 7: 0.1j}, {-20: 0.24 + 0.06j, 0: 0.8 + 0.2j, 13: -0.15}),
         noise=10.0, lengths=[768, 768, 736, 736, 768, 736, 736, 768], reference="regularized",
         software=(1, 4), seed=121),
    Case("reset_values",
         "Every register at its reset value but CTRL.EST_ENABLE: field syncs at the reset "
         "TRAIN.OFFSET 64 of windows 1 and 4 are estimated by their jobs. EST.REF 13 makes "
         "the reference saturate, and the samples are scaled to LEVEL.SHIFT 6, so the "
         "channels are flat.",
         blocks=5, marks=[576, 2880], training={1: 64, 4: 64}, jobs={1: "ran", 4: "ran"},
         registers={"dfe_adapt": 0, "ref_shift": 13, "level_shift": 6},
         channels=({0: 1.0}, {0: 0.5 - 0.25j}), noise=2.0, level_unit=16, seed=119),
]


# registers

def register_words(fields):
    return {
        "ctrl": fields["est_enable"] | fields["dfe_adapt"] << 1,
        "train": fields["length"] | fields["offset"] << 16,
        "period": fields["period"],
        "delay": fields["delay"] | fields["guard"] << 16,
        "sigma2": fields["sigma2"],
        "est": fields["smooth"] | fields["ref_shift"] << 8,
        "level": fields["level_shift"] | fields["level_step"] << 8,
    }


def register_writes(fields):
    """Writes of every register whose value differs from its reset value, in address order.

    TRAIN and DELAY are bounded against each other, so when either changes DELAY is
    written as 0 first, which lets TRAIN and then DELAY take any setting inside the bounds.
    """
    writes = []
    words = register_words(fields)
    joint = any(words[name] != model.REGISTER_RESET[ADDRESS[name]] for name in ("train", "delay"))
    for name, data in words.items():
        address = ADDRESS[name]
        if name == "train" and joint:
            writes.append((ADDRESS["delay"], 0))
        if data != model.REGISTER_RESET[address] or (name == "delay" and joint):
            writes.append((address, data))
    return writes


def configuration(writes):
    config = model.Configuration()
    for address, data in writes:
        config.write(address, data)
    return config


# signal

def transmit(rng, case, sample_count, segment):
    symbols = rng.integers(0, 8, sample_count + 2 * PAD) * 2 - 7
    for number, mark in enumerate(case.marks):
        sent = field_sync(number) if case.segment == "field" else segment
        symbols[PAD + mark:PAD + mark + len(sent)] = sent
    return symbols


def receive(rng, symbols, channel, noise, sample_count, level_unit):
    if channel is None:
        return np.zeros((sample_count, 2), dtype=np.int64)
    # the front end removes the pilot before the equalizer
    sent = symbols * level_unit
    signal = np.zeros(sample_count, dtype=complex)
    for delay, gain in channel.items():
        signal += gain * sent[PAD - delay:PAD - delay + sample_count]
    parts = np.stack([signal.real, signal.imag], axis=1)
    parts += rng.normal(0.0, noise, parts.shape) if noise else 0.0
    return np.clip(np.floor(parts + 0.5), -2048, 2047).astype(np.int64)


def input_words(samples, marks):
    words = []
    for position, row in enumerate(samples):
        word = 0
        for part, value in enumerate(row):
            word |= (int(value) & 0xFFF) << (12 * part)
        words.append(word | (position in marks) << 48)
    return words


# reference

def segment_spectrum(segment, level_unit=LEVEL_UNIT):
    points = np.zeros(model.POINTS, dtype=np.int64)
    points[:len(segment)] = segment * level_unit
    return model.forward_transform(*model.fill(points, np.zeros_like(points)))


def automatic_ref_shift(spectrum):
    """REF_SHIFT that puts the median reference magnitude near 4096."""
    magnitude = np.median(np.hypot(*spectrum))
    return model.clamp(round(math.log2(magnitude)) - 1, 0, 15)


def reference_from_spectrum(spectrum, ref_shift):
    scale = 1 << (14 + ref_shift)
    real = []
    imag = []
    for s_real, s_imag in zip(*spectrum):
        power = int(s_real) ** 2 + int(s_imag) ** 2
        if power == 0:
            real.append(0)
            imag.append(0)
            continue
        real.append((scale * int(s_real) + power) // (2 * power))
        imag.append((-scale * int(s_imag) + power) // (2 * power))
    return model.sat16(np.array(real)), model.sat16(np.array(imag))


def regularized_reference(spectrum, ref_shift):
    """R = 2^(13 + RS) conj(S) / (|S|^2 + P / 10), with P the mean of |S|^2 over the bins.

    The added tenth of the mean power takes the weight off the bins where the segment's
    spectrum is weak, which software loads with the window of the integration notes.
    """
    scale = 1 << (14 + ref_shift)
    powers = [int(r) ** 2 + int(i) ** 2 for r, i in zip(*spectrum)]
    floor = sum(powers) // (REGULARIZED_SHARE * model.POINTS)
    real = []
    imag = []
    for s_real, s_imag, power in zip(*spectrum, powers):
        denominator = power + floor
        real.append((scale * int(s_real) + denominator) // (2 * denominator))
        imag.append((-scale * int(s_imag) + denominator) // (2 * denominator))
    return model.sat16(np.array(real)), model.sat16(np.array(imag))


def training_spectrum(case, config, samples, blocks):
    """Branch 0 spectrum of the first job and the estimator's rotation there."""
    block_index = min(case.training)
    points = model.job_window(samples, blocks[block_index].end, config, case.training[block_index])
    spectrum = model.forward_transform(*model.fill(points[:, 0], points[:, 1]))
    phase = (np.arange(model.POINTS) * (case.training[block_index] + config.delay)) % model.POINTS
    return spectrum, phase


def reference_for_estimate(spectrum, phase, ref_shift, target):
    """Reference that turns the given spectrum into the raw estimate target + 0j."""
    rotation = (model.TWIDDLE_REAL[phase] + 1j * model.TWIDDLE_IMAG[phase]) / 16384
    ideal = target * rotation * (1 << ref_shift) / (spectrum[0] + 1j * spectrum[1])
    return (model.sat16(np.floor(ideal.real + 0.5).astype(np.int64)),
            model.sat16(np.floor(ideal.imag + 0.5).astype(np.int64)))


def edge_estimate(start, turn, odd, floor):
    """First estimate from the given real part up whose reciprocal is at the edge of a count.

    The imaginary parts are tried in a turned order, so that neighbouring bins differ.
    """
    other_parts = np.roll(np.arange(-OTHER_PART_LIMIT, OTHER_PART_LIMIT + 1), turn)
    for low in range(start, 32768 - STEPPED_PART_CHUNK, STEPPED_PART_CHUNK):
        real = np.repeat(np.arange(low, low + STEPPED_PART_CHUNK), len(other_parts))
        imag = np.tile(other_parts, STEPPED_PART_CHUNK)
        denominator = real * real + imag * imag + floor
        reciprocal = (1 << 46) // denominator
        remainder = (1 << 46) - reciprocal * denominator
        if odd:
            edge = remainder >= denominator - (1 << 16)
            neighbour = reciprocal + 1
        else:
            edge = remainder < 1 << 16
            neighbour = reciprocal - 1
        changes = np.zeros(len(real), dtype=bool)
        for part in (real, -imag):
            weight = model.sat16(model.rnd(part * reciprocal, 20))
            changes |= (np.abs(weight) < 32767) & (weight != model.sat16(model.rnd(part * neighbour, 20)))
        found = np.flatnonzero(edge & changes)
        if found.size:
            return real[found[0]], imag[found[0]]
    raise ValueError(f"no estimate from {start}")


def reciprocal_reference(sigma2):
    """Estimates whose reciprocal lies at the edge of a count, where the weight shows it.

    In even bins the division leaves a remainder below 2^16, so the reciprocal is only just
    reached, and W0 would change with a reciprocal one count lower. In odd bins the remainder
    lies within 2^16 of the denominator, and W0 would change with one count higher.
    """
    floor = max(sigma2, model.SIGMA2_FLOOR)
    reference = (np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    for k in range(model.POINTS):
        start = STEPPED_PART_LOW + k * STEPPED_PART_SPAN // model.POINTS
        reference[0][k], reference[1][k] = edge_estimate(start, 97 * k, k % 2, floor)
    return reference


def single_bin_reference(spectrum, phase, ref_shift, k, target):
    """Zero but for bin k, searched so that the raw estimate there is exactly target + 0j."""
    ideal = reference_for_estimate(spectrum, phase, ref_shift, target)
    spectrum_k = (spectrum[0][k:k + 1], spectrum[1][k:k + 1])
    best = None
    for real in range(ideal[0][k] - 8, ideal[0][k] + 9):
        for imag in range(ideal[1][k] - 8, ideal[1][k] + 9):
            candidate = (np.array([real]), np.array([imag]))
            h_real, h_imag = model.raw_estimate(spectrum_k, candidate, phase[k:k + 1], ref_shift)
            miss = abs(int(h_real[0]) - target) + abs(int(h_imag[0]))
            if best is None or miss < best[0]:
                best = (miss, real, imag)
    reference = (np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    reference[0][k] = best[1]
    reference[1][k] = best[2]
    return reference


# files

def write_hex(path, values, digits, title):
    lines = [f"// {title}, generated by {GENERATOR}"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def block_word(block):
    return (int(block.training) << 31 | int(block.job == "ran") << 30
            | int(block.job == "skipped") << 29 | block.offset << 16 | block.length)


def is_multipath(case):
    return any(channel is not None and len(channel) > 1 for channel in case.channels)


def miss_rate(case, config, result, symbols):
    """Decisions that differ from the sent symbols, from the block after the second segment.

    A case with one segment is counted from the block after it. Once a job has run, the
    output is delayed by DELAY.
    """
    training = [index for index, block in enumerate(result.blocks) if block.training]
    after = [index + 1 for index in training if index + 1 < len(result.blocks)]
    first = after[min(1, len(after) - 1)]
    errors = 0
    count = 0
    position = 0
    delay = 0
    for index, block in enumerate(result.blocks):
        if block.job == "ran":
            delay = config.delay
        if index >= first:
            for n in range(block.length):
                word = result.outputs[position + n]
                errors += (2 * ((word >> 12) & 7) - 7) != symbols[PAD + position + n - delay]
                count += 1
        position += block.length
    return errors / count if count else float("nan")


def period_miss_rates(run):
    """Share of decisions that miss in each training period, which ends with its training block."""
    rates = []
    position = delay = errors = counted = 0
    for block in run.result.blocks:
        if block.job == "ran":
            delay = run.config.delay
        for n in range(block.length):
            word = run.result.outputs[position + n]
            errors += (2 * ((word >> 12) & 7) - 7) != run.symbols[PAD + position + n - delay]
        counted += block.length
        position += block.length
        if block.training:
            rates.append(errors / counted)
            errors = counted = 0
    return rates


def estimate_error(estimates, channels, delay):
    """Error in dB of both branches' estimates, as (real, imag) pairs, against the exact channels."""
    bins = np.arange(model.POINTS)
    rotation = np.exp(2j * np.pi * bins * delay / model.POINTS)
    error = power = 0.0
    for (real, imag), channel in zip(estimates, channels):
        exact = 8192 * rotation * sum(gain * np.exp(-2j * np.pi * bins * echo / model.POINTS)
                                      for echo, gain in channel.items())
        error += np.sum(np.abs(real + 1j * imag - exact) ** 2)
        power += np.sum(np.abs(exact) ** 2)
    return 10 * np.log10(error / power)


def job_decisions_hold(config, blocks, spacing, slowest_sink):
    """True when every job decision of the case stays as it is for bank groups free
    JOB_MARGIN samples earlier or later, with a sink always ready and, where the case is
    also run so, at its slowest rate. A source running back to back must leave JOB_MARGIN
    samples between a job's start and the limit."""
    nominal = [block.job for block in blocks]
    bursts = [model.READY_BURST_CYCLES] + [model.SLOWEST_BURST_CYCLES] * slowest_sink
    for burst in bursts:
        for shift in (-JOB_MARGIN, 0, JOB_MARGIN):
            moved = model.plan_jobs(config, [copy.copy(b) for b in blocks], spacing, burst, shift)
            if [block.job for block in moved] != nominal:
                return False
    if not spacing:
        for block in blocks:
            if block.job == "ran" and block.job_start + JOB_MARGIN > model.JOB_LAST_START:
                return False
    return True


@dataclass
class Simulation:
    fields: dict
    writes: list
    config: model.Configuration
    reference_words: list
    words: list
    symbols: np.ndarray
    result: model.Result
    spacing: int


def simulate(case, est_enable=None, software=None):
    """Samples, reference and model run of a case, optionally with the estimator and the
    software window set apart."""
    rng = np.random.default_rng(case.seed)
    fields = dict(DEFAULT_REGISTERS, **case.registers)
    spacing = case.spacing
    if spacing is None:
        spacing = SYMBOL_RATE_SPACING if fields["est_enable"] else 0
    if est_enable is not None:
        fields["est_enable"] = est_enable
    length = model.clamp(fields["length"], model.TRAIN_LENGTH_LOW, model.TRAIN_LENGTH_HIGH)
    segment = field_sync(0) if case.segment == "field" else mobile_segment(length)
    spectrum = segment_spectrum(segment[:length], case.level_unit)
    if fields["ref_shift"] is None:
        fields["ref_shift"] = automatic_ref_shift(spectrum)
    writes = register_writes(fields)
    config = configuration(writes)
    assert (config.train_length, config.train_offset, config.delay, config.guard) == \
        (length, fields["offset"], fields["delay"], fields["guard"]), case.name

    # schedule, samples and reference
    blocks = list(model.schedule(config, case.marks, 1 << 20))[:case.blocks]
    sample_count = blocks[-1].end
    symbols = transmit(rng, case, sample_count, segment)
    samples = np.concatenate([receive(rng, symbols, channel, case.noise, sample_count, case.level_unit)
                              for channel in case.channels], axis=1)
    if case.branch_copy:
        samples[:, 2:] = samples[:, :2]
    if case.impulse is not None:
        samples[case.impulse, 0] = 2047
    if case.reference == "segment":
        reference = reference_from_spectrum(spectrum, config.ref_shift)
    elif case.reference == "regularized":
        reference = regularized_reference(spectrum, config.ref_shift)
    elif case.reference == "reciprocal":
        reference = reciprocal_reference(config.sigma2)
    else:
        tuned = training_spectrum(case, config, samples, blocks)
        if case.reference == "single_bin":
            reference = single_bin_reference(*tuned, config.ref_shift, SINGLE_BIN, 1024)
        else:
            reference = reference_for_estimate(*tuned, config.ref_shift, LARGEST_WEIGHT_ESTIMATE)
    for first, count in case.bursts:
        samples[first:first + count] = 2047
    reference_words = model.join_word(*reference) if config.est_enable else None
    words = input_words(samples, set(case.marks))
    if software is None:
        software = case.software
    software_blocks = software if config.est_enable else ()
    result = model.run(writes, reference_words, words, spacing / 100, software_blocks=software_blocks)
    return Simulation(fields, writes, config, reference_words, words, symbols, result, spacing)


def build(case, root):
    run = simulate(case)
    config = run.config
    result = run.result

    # the case's own checks
    training = {i: b.offset for i, b in enumerate(result.blocks) if b.training}
    jobs = {i: b.job for i, b in enumerate(result.blocks) if b.job}
    assert len(result.blocks) == case.blocks, case.name
    assert training == case.training, (case.name, training)
    assert case.jobs is None or jobs == case.jobs, (case.name, jobs)
    assert job_decisions_hold(config, result.blocks, run.spacing / 100, case.slowest_sink), case.name
    if case.lengths:
        assert [b.length for b in result.blocks] == case.lengths, (case.name, [b.length for b in result.blocks])
    if case.reference == "single_bin":
        assert result.weights[0][SINGLE_BIN] & 0xFFFF == 0x7FFF, case.name
    if case.reference == "reciprocal":
        assert result.estimates[0] == run.reference_words, case.name

    # files
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    reference_count = 0 if run.reference_words is None else model.POINTS
    meta = [len(run.writes), len(run.words), len(result.outputs), reference_count, run.spacing]
    write_hex(folder / "meta.hex", meta, 8,
              "writes, samples, symbols, reference words, sample spacing in hundredths of a cycle")
    write_hex(folder / "regs.hex", [v for pair in run.writes for v in pair], 8,
              "address and data of each register write")
    if run.reference_words is not None:
        write_hex(folder / "ref.hex", run.reference_words, 8, "reference R[k] as {Q, I}")
    write_hex(folder / "input.hex", run.words, 13, "{tuser, tdata[47:0]} of each sample")
    write_hex(folder / "output.hex", result.outputs, 5, "{tuser, tlast, tdata[15:0]} of each symbol")
    for branch in range(2):
        write_hex(folder / f"emem{branch}.hex", result.estimates[branch], 8,
                  f"E{branch}[k] as {{Q, I}} after the last block")
        write_hex(folder / f"wmem{branch}.hex", result.weights[branch], 8,
                  f"W{branch}[k] as {{Q, I}} after the last block")
    write_hex(folder / "taps.hex", result.taps, 4, "taps b_1 to b_64 after the last symbol")
    if result.software:
        write_hex(folder / "software.hex", [step.block for step in result.software], 8,
                  "blocks after whose last symbol software windows the estimates")
    for number, step in enumerate(result.software):
        for branch in range(2):
            write_hex(folder / f"software{number}_read{branch}.hex", step.read[branch], 8,
                      f"E{branch}[k] as {{Q, I}} that software reads after block {step.block}")
            write_hex(folder / f"software{number}_emem{branch}.hex", step.estimates[branch], 8,
                      f"windowed E{branch}[k] as {{Q, I}} that software writes after block {step.block}")
            write_hex(folder / f"software{number}_wmem{branch}.hex", step.weights[branch], 8,
                      f"W{branch}[k] as {{Q, I}} that software writes after block {step.block}")
    write_hex(folder / "blocks.hex", [block_word(b) for b in result.blocks], 8,
              "{training 31, job ran 30, job skipped 29, offset 25:16, length 9:0} of each block")
    write_readme(folder / "README.txt", case, run)

    if case.channels == (None, None):
        return None
    return miss_rate(case, config, result, run.symbols)


def write_readme(path, case, run):
    lines = [f"Case {case.name}, generated by {GENERATOR} (seed {case.seed}). Do not edit.", ""]
    lines += [case.summary, ""]
    lines += ["Register writes (address, data), the other registers keep their reset values:"]
    lines += [f"  0x{address:04x}  0x{data:08x}" for address, data in run.writes]
    lines += ["", "Block  End   New  Training  Offset  Job"]
    for number, block in enumerate(run.result.blocks):
        lines.append(f"{number:5d}  {block.end:4d}  {block.length:3d}  "
                     f"{'yes' if block.training else 'no':8s}  {block.offset:6d}  {block.job or '-'}")
    for step in run.result.software:
        lines.append(f"Software windows the estimates after block {step.block}.")
    lines += ["", f"Jobs skipped (STATUS.SKIP_COUNT at the end): {run.result.skips}",
              f"Sample spacing {run.spacing / 100:.2f} clk_dsp cycles (0 for back to back)."]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=pathlib.Path, default=default_root)
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    arguments = parser.parse_args()
    for case in CASES:
        if arguments.cases and case.name not in arguments.cases:
            continue
        rate = build(case, arguments.out)
        if rate is None:
            print(f"{case.name:16s} no signal")
        else:
            print(f"{case.name:16s} decision misses {100.0 * rate:5.1f}%")


if __name__ == "__main__":
    main()
