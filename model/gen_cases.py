#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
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
    spacing: int = 0
    lengths: list = None
    reference: str = "segment"
    branch_copy: bool = False
    bursts: tuple = ()
    impulse: int = None
    seed: int = 0


DEFAULT_REGISTERS = {"est_enable": 1, "dfe_adapt": 1, "length": 578, "offset": 256,
                     "period": 0, "delay": 32, "sigma2": 1 << 20, "smooth": 4,
                     "ref_shift": None, "level_shift": 8, "level_step": 4}

CASES = [
    Case("workload",
         "Sustained workload at the symbol rate: both branches through echo channels with "
         "noise, two field syncs with the estimator enabled, and a training period that "
         "shortens blocks 2, 3 and 5.",
         blocks=6, marks=[812, 3008], training={1: 300, 4: 256},
         registers={"period": 2196, "smooth": 2, "sigma2": 1 << 22, "level_step": 8},
         channels=({0: 1.0, 3: 0.3 - 0.2j, 17: -0.15 + 0.1j, 60: 0.1j},
                   {0: 0.8 + 0.3j, 5: -0.25, 33: 0.12 - 0.1j, 110: 0.08}),
         noise=10.0, spacing=11, lengths=[768, 768, 736, 736, 768, 736], seed=101),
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
         registers={"length": 400, "period": 2267}, segment="mobile",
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
         blocks=2, marks=[300], training={0: 556}, bursts=[(1200, 128)],
         registers={"length": 300, "sigma2": 0xFFFF_FFFF, "level_shift": 2},
         segment="mobile", seed=108),
    Case("zero_input",
         "All samples are zero, with marks, the estimator and adaptation enabled. The "
         "denominator is the floor alone. LEVEL.SHIFT is written as 15 and reads as 9.",
         blocks=3, marks=[44, 1680], training={0: 300, 2: 400},
         registers={"smooth": 3, "level_shift": 15, "level_step": 255},
         channels=(None, None), noise=0.0, seed=109),
    Case("single_bin",
         "The reference is zero except in bin 37, so the estimate and the sum are a single "
         "bin. Branch 1 is silent and SIGMA2 is 0. R[37] is chosen so that W0[37] saturates.",
         blocks=3, marks=[812], training={1: 300},
         registers={"sigma2": 0, "ref_shift": 10},
         channels=({0: 1.0, 3: 0.2 - 0.1j, 21: -0.1j}, None), reference="single_bin",
         seed=110),
    Case("pre_echo",
         "A pre-echo of 0.3 at 20 symbols on both branches, with DELAY 80 so that the "
         "precursor taps stay inside the kept points.",
         blocks=4, marks=[812, 2248], training={1: 300, 3: 200},
         registers={"delay": 80, "smooth": 1},
         channels=({-20: 0.3, 0: 1.0, 7: 0.1j},
                   {-20: 0.24 + 0.06j, 0: 0.8 + 0.2j, 13: -0.15}), seed=111),
    Case("long_echo",
         "Post-echoes of 0.25 at 196 symbols and 0.2 at 203 symbols, inside the 224 symbols "
         "after the main path that DELAY 32 leaves.",
         blocks=4, marks=[612, 2398], training={1: 100, 3: 350},
         registers={"length": 300}, segment="mobile",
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
]


# registers

def register_words(fields):
    return {
        "ctrl": fields["est_enable"] | fields["dfe_adapt"] << 1,
        "train": fields["length"] | fields["offset"] << 16,
        "period": fields["period"],
        "delay": fields["delay"],
        "sigma2": fields["sigma2"],
        "est": fields["smooth"] | fields["ref_shift"] << 8,
        "level": fields["level_shift"] | fields["level_step"] << 8,
    }


def register_writes(fields):
    """Writes of every register whose value differs from its reset value, in address order."""
    writes = []
    for name, data in register_words(fields).items():
        address = ADDRESS[name]
        if data != model.REGISTER_RESET[address]:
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


def receive(rng, symbols, channel, noise, sample_count):
    if channel is None:
        return np.zeros((sample_count, 2), dtype=np.int64)
    # the front end removes the pilot before the equalizer
    sent = symbols * LEVEL_UNIT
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

def segment_spectrum(segment):
    points = np.zeros(model.POINTS, dtype=np.int64)
    points[:len(segment)] = segment * LEVEL_UNIT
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


def training_spectrum(case, config, samples, blocks):
    """Branch 0 spectrum of the first training block and the estimator's rotation there."""
    block_index = min(case.training)
    points = model.window(samples, blocks[block_index].end)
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
    return int(block.training) << 31 | block.offset << 16 | block.length


def symbol_error_rate(case, config, result, symbols):
    """Decisions against the sent symbols from the first block that ran the estimator."""
    estimated = bool(config.est_enable and case.training)
    first = min(case.training) if estimated else 1
    delay = config.delay if estimated else 0
    position = sum(block.length for block in result.blocks[:first])
    errors = 0
    count = 0
    for word in result.outputs[position:]:
        sent = symbols[PAD + position - delay]
        errors += (2 * ((word >> 12) & 7) - 7) != sent
        count += 1
        position += 1
    return errors, count


def build(case, root):
    rng = np.random.default_rng(case.seed)
    fields = dict(DEFAULT_REGISTERS, **case.registers)
    length = model.clamp(fields["length"], 64, 578)
    segment = field_sync(0) if case.segment == "field" else mobile_segment(length)
    spectrum = segment_spectrum(segment[:length])
    if fields["ref_shift"] is None:
        fields["ref_shift"] = automatic_ref_shift(spectrum)
    writes = register_writes(fields)
    config = configuration(writes)

    # schedule, samples and reference
    blocks = list(model.schedule(config, case.marks, 1 << 20))[:case.blocks]
    sample_count = blocks[-1].end
    symbols = transmit(rng, case, sample_count, segment)
    samples = np.concatenate([receive(rng, symbols, channel, case.noise, sample_count)
                              for channel in case.channels], axis=1)
    if case.branch_copy:
        samples[:, 2:] = samples[:, :2]
    if case.impulse is not None:
        samples[case.impulse, 0] = 2047
    if case.reference == "segment":
        reference = reference_from_spectrum(spectrum, config.ref_shift)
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

    # model run and the case's own checks
    result = model.run(writes, reference_words, words)
    training = {i: b.offset for i, b in enumerate(result.blocks) if b.training}
    assert len(result.blocks) == case.blocks, case.name
    assert training == case.training, (case.name, training)
    if case.lengths:
        assert [b.length for b in result.blocks] == case.lengths, case.name
    if case.reference == "single_bin":
        assert result.weights[0][SINGLE_BIN] & 0xFFFF == 0x7FFF, case.name
    if case.reference == "reciprocal":
        assert result.estimates[0] == reference_words, case.name

    # files
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    reference_count = 0 if reference_words is None else model.POINTS
    meta = [len(writes), len(words), len(result.outputs), reference_count, case.spacing]
    write_hex(folder / "meta.hex", meta, 8, "writes, samples, symbols, reference words, spacing")
    write_hex(folder / "regs.hex", [v for pair in writes for v in pair], 8,
              "address and data of each register write")
    if reference_words is not None:
        write_hex(folder / "ref.hex", reference_words, 8, "reference R[k] as {Q, I}")
    write_hex(folder / "input.hex", words, 13, "{tuser, tdata[47:0]} of each sample")
    write_hex(folder / "output.hex", result.outputs, 5, "{tuser, tlast, tdata[15:0]} of each symbol")
    for branch in range(2):
        write_hex(folder / f"emem{branch}.hex", result.estimates[branch], 8,
                  f"E{branch}[k] as {{Q, I}} after the last block")
        write_hex(folder / f"wmem{branch}.hex", result.weights[branch], 8,
                  f"W{branch}[k] as {{Q, I}} after the last block")
    write_hex(folder / "taps.hex", result.taps, 4, "taps b_1 to b_64 after the last symbol")
    write_hex(folder / "blocks.hex", [block_word(b) for b in result.blocks], 8,
              "{training 31, offset 25:16, length 9:0} of each block")
    write_readme(folder / "README.txt", case, config, writes, result)

    if case.channels == (None, None):
        return None
    return symbol_error_rate(case, config, result, symbols)


def write_readme(path, case, config, writes, result):
    lines = [f"Case {case.name}, generated by {GENERATOR} (seed {case.seed}). Do not edit.", ""]
    lines += [case.summary, ""]
    lines += ["Register writes (address, data), the other registers keep their reset values:"]
    lines += [f"  0x{address:04x}  0x{data:08x}" for address, data in writes]
    lines += ["", "Block  End   New  Training  Offset"]
    for number, block in enumerate(result.blocks):
        lines.append(f"{number:5d}  {block.end:4d}  {block.length:3d}  "
                     f"{'yes' if block.training else 'no':8s}  {block.offset:6d}")
    lines += ["", f"Sample spacing {case.spacing} clk_dsp cycles (0 for free running)."]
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
        errors = build(case, arguments.out)
        if errors is None:
            print(f"{case.name:12s} no signal")
        else:
            wrong, count = errors
            print(f"{case.name:12s} symbol errors {wrong:5d} of {count:5d} "
                  f"({100.0 * wrong / count:5.1f}%)")


if __name__ == "__main__":
    main()
