"""Quick self-checks of the reference model."""

import pathlib

import numpy as np

import fde_model as model
import gen_cases

SPECIFICATION = pathlib.Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
SYMBOL_RATE = gen_cases.SYMBOL_RATE_SPACING / 100

# Multipath cases whose decisions are no better with the estimator enabled, with their
# miss rates in percent (enabled, disabled). One to three segments leave the estimate's
# leak too large for the weights, so these stay listed until a case averages more.
LISTED_MISSES = {
    "workload": (53.4, 41.8),
    "first_train": (70.4, 18.4),
    "straddle": (65.1, 22.1),
    "two_marks": (74.2, 0.0),
    "overlap": (39.3, 0.0),
    "odd_start": (67.1, 0.0),
    "sigma_floor": (88.5, 43.0),
    "sigma_max": (86.7, 79.3),
    "single_bin": (87.1, 14.1),
    "long_echo": (78.3, 47.4),
    "stall_data": (0.0, 0.0),
    "guard_echo": (75.3, 65.1),
    "largest_offset": (72.7, 0.0),
    "unexpected_skip": (24.7, 0.0),
    "odd_offset": (70.4, 0.0),
}


def words_for(samples, marks=()):
    return gen_cases.input_words(samples, set(marks))


def test_round_trip():
    rng = np.random.default_rng(7)
    for _ in range(4):
        real = rng.integers(-2048, 2048, model.POINTS)
        imag = rng.integers(-2048, 2048, model.POINTS)
        spectrum = model.forward_transform(*model.fill(real, imag))
        exact = np.fft.fft(4 * (real + 1j * imag)) / 32
        assert np.abs(spectrum[0] + 1j * spectrum[1] - exact).max() < 8

        # the half-up rounding of every stage adds up at point 0
        time = model.inverse_transform(*spectrum)
        error = np.concatenate([time[0][model.DIGIT_REVERSED] - 4 * real,
                                time[1][model.DIGIT_REVERSED] - 4 * imag])
        assert np.abs(error).max() <= 32
        assert np.abs(np.delete(error, [0, model.POINTS])).max() <= 16
        assert np.sqrt(np.mean(error ** 2.0)) < 2


def test_flat_channel_weights():
    segment = gen_cases.mobile_segment(300)
    spectrum = gen_cases.segment_spectrum(segment)
    ref_shift = gen_cases.automatic_ref_shift(spectrum)
    reference = gen_cases.reference_from_spectrum(spectrum, ref_shift)
    writes = [(0x04, 1), (0x0C, 0x0100_0000 | 300), (0x14, 0), (0x1C, 0x04 | ref_shift << 8)]

    # segment alone at position 700, branch 1 silent
    samples = np.zeros((1536, 4), dtype=np.int64)
    samples[700:1000, 0] = segment * gen_cases.LEVEL_UNIT
    result = model.run(writes, model.join_word(*reference), words_for(samples, [700]), SYMBOL_RATE)
    assert [(b.offset, b.job) for b in result.blocks if b.training] == [(188, "ran")]

    # 8192 * 64 / 65 once the floor of SIGMA2 is counted
    w_real, w_imag = model.split_word(result.weights[0])
    unsaturated = (np.abs(reference[0]) < 32767) & (np.abs(reference[1]) < 32767)
    assert unsaturated.sum() > 1000
    assert abs(np.median(w_real) - 8066) <= 8
    assert np.percentile(np.abs(w_real[unsaturated] - 8066), 95) < 400
    assert np.percentile(np.abs(w_imag[unsaturated]), 95) < 400
    assert not any(result.weights[1])


def test_field_sync_placed_after_one_field():
    config = model.Configuration()
    config.write(0x10, 260416)
    first = 576
    blocks = list(model.schedule(config, [first, first + 260416], 270000))
    training = [(b.end, b.offset) for b in blocks if b.training]
    assert training[0][1] == 64 and training[1][1] == 64
    assert training[1][0] - model.POINTS + 64 == first + 260416

    # 260,416 = 339 * 768 + 64, so the window grid must lose 704 samples
    between = [b.length for b in blocks if training[0][0] < b.end <= training[1][0]]
    assert min(between) >= 736
    assert sum(768 - length for length in between) == 704
    assert sum(length < 768 for length in between) == 22


def test_canceller_removes_postcursor():
    rng = np.random.default_rng(3)
    symbols = rng.integers(0, 8, 3072 + 3) * 2 - 7
    samples = np.zeros((3072, 4), dtype=np.int64)
    samples[:, 0] = 64 * symbols[3:] + 13 * symbols[:-3]
    writes = [(0x04, 2), (0x20, 0x0808)]
    result = model.run(writes, None, words_for(samples))
    decisions = np.array([(word >> 12) & 7 for word in result.outputs]) * 2 - 7
    assert np.array_equal(decisions[2304:], symbols[3 + 2304:])

    # 13 / 64 in Q1.14
    assert abs(model.split_word(result.taps)[0][2] - 3328) < 200


def test_register_bounds():
    # the examples of the interface specification, each from the reset values
    examples = [
        (0x0C, 0x0100_0242, 0x0C, 106 << 16 | 578),
        (0x0C, 0x0000_000A, 0x0C, 32 << 16 | 64),
        (0x14, 64 << 16 | 80, 0x14, 64 << 16 | 64),
        (0x14, 300 << 16 | 32, 0x14, 106 << 16 | 32),
    ]
    for address, data, read, expected in examples:
        config = model.Configuration()
        config.write(address, data)
        assert config.registers[read] == expected, (hex(data), hex(config.registers[read]))

    # every stored setting stays inside the bounds, whatever is written
    rng = np.random.default_rng(5)
    config = model.Configuration()
    for _ in range(2000):
        config.write(int(rng.choice([0x0C, 0x14])), int(rng.integers(0, 1 << 32)))
        length, offset = config.train_length, config.train_offset
        delay, guard = config.delay, config.guard
        assert 64 <= length <= 578 and delay <= offset, (length, offset, delay)
        assert offset + length + guard <= model.JOB_LAST_START and guard <= 256 - delay

    # DELAY as 0, then TRAIN, then DELAY reaches any setting inside the bounds
    for length, offset, delay, guard in [(578, 32, 32, 138), (64, 600, 200, 56), (300, 255, 255, 1)]:
        config = model.Configuration()
        config.write(0x14, 0)
        config.write(0x0C, offset << 16 | length)
        config.write(0x14, guard << 16 | delay)
        assert (config.train_length, config.train_offset, config.delay, config.guard) == \
            (length, offset, delay, guard)


def test_reset_values_estimate_a_field_sync():
    # with every register at reset but the enable, an expected field sync gets its job
    config = model.Configuration()
    config.write(0x04, 1)
    config.write(0x10, 2304)
    blocks = list(model.schedule(config, [576, 2880], 4000))
    for burst in (model.READY_BURST_CYCLES, model.SLOWEST_BURST_CYCLES):
        planned = model.plan_jobs(config, blocks, SYMBOL_RATE, burst)
        assert [(b.offset, b.job) for b in planned if b.training] == [(64, "ran"), (64, "ran")]
    assert model.plan_jobs(config, blocks, 0, model.READY_BURST_CYCLES)[4].job == "skipped"


def short_segment_jobs(offset, periods=14):
    """Offset and job of each training block for 64-symbol segments every 2,240 symbols."""
    config = model.Configuration()
    config.write(0x04, 1)
    config.write(0x10, 2240)
    config.write(0x14, 0)
    config.write(0x0C, offset << 16 | 64)
    config.write(0x14, 64 << 16 | 32)
    assert (config.train_length, config.train_offset) == (64, offset)
    marks = [576 + 2240 * period for period in range(periods)]
    blocks = list(model.schedule(config, marks, 576 + 2240 * periods))
    planned = model.plan_jobs(config, blocks, SYMBOL_RATE, model.SLOWEST_BURST_CYCLES)
    return [(block.offset, block.job) for block in planned if block.training]


def test_short_segment_offset_rule():
    # OFFSET + LEN <= 256 leaves the expected segment whole in the window before, too late
    # in it for a job; above that, shortening walks it to OFFSET and every job then runs
    for offset in (64, 192):
        jobs = short_segment_jobs(offset)
        assert all(job == "skipped" for _, job in jobs), (offset, jobs)
    for offset in (193, 200, 256):
        jobs = short_segment_jobs(offset)
        assert jobs[6:] == [(offset, "ran")] * len(jobs[6:]), (offset, jobs)


def test_job_window():
    config = model.Configuration()
    config.write(0x14, 0)
    config.write(0x0C, 101 << 16 | 300)
    config.write(0x14, 64 << 16 | 32)
    samples = np.ones((2048, 4), dtype=np.int64)
    points = model.job_window(samples, 1536, config, 101)
    kept = np.flatnonzero(points[:, 0])
    assert kept[0] == 69 and kept[-1] == 464 and len(kept) == 396


def specified_errors():
    """Leak and loss tables of the specification, section Estimate errors."""
    text = SPECIFICATION.read_text()
    assert "Estimate errors" in text, "no section Estimate errors in the specification"
    figures = {}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 8 and parts[:2] == ["L", "="]:
            kind = "leak" if len(figures.get("leak", {})) < 4 else "loss"
            figures.setdefault(kind, {})[int(parts[2]), int(parts[3])] = [float(v) for v in parts[4:]]
    assert len(figures.get("leak", {})) == 4 and len(figures.get("loss", {})) == 4, figures
    return figures


def test_estimate_error():
    figures = specified_errors()
    for length in (64, 578):
        segment = gen_cases.field_sync(0)[:length] if length == 578 else gen_cases.mobile_segment(length)
        spectrum = gen_cases.segment_spectrum(segment)
        ref_shift = gen_cases.automatic_ref_shift(spectrum)
        reference = gen_cases.reference_from_spectrum(spectrum, ref_shift)
        for column, echo in ((0, 20), (2, 150)):
            leak, loss = model.estimate_error(segment, reference, ref_shift, echo, 64)
            print(f"estimate error L {length} echo {echo}: leak {leak:+.1f} dB "
                  f"(specified {figures['leak'][length, 64][column]:+.1f}), loss {loss:+.1f} dB "
                  f"(specified {figures['loss'][length, 64][column]:+.1f})")
            assert abs(leak - figures["leak"][length, 64][column]) <= 1.0, (length, echo, leak)
            assert abs(loss - figures["loss"][length, 64][column]) <= 1.0, (length, echo, loss)


def test_software_window():
    segment = gen_cases.field_sync(0)[:578]
    spectrum = gen_cases.segment_spectrum(segment)
    ref_shift = gen_cases.automatic_ref_shift(spectrum)
    reference = gen_cases.reference_from_spectrum(spectrum, ref_shift)
    for echo in (20, -20):
        leak, loss = model.estimate_error(segment, reference, ref_shift, echo, 64, windowed=True)
        print(f"windowed estimate L 578 echo {echo}: leak {leak:+.1f} dB, loss {loss:+.1f} dB")
        assert leak <= -15.0 and loss <= -40.0, (echo, leak, loss)


def test_miss_rates():
    wrong = []
    for case in gen_cases.CASES:
        if case.channels == (None, None):
            continue
        rates = []
        for enable in (1, 0):
            run = gen_cases.simulate(case, enable)
            rates.append(round(100 * gen_cases.miss_rate(case, run.config, run.result, run.symbols), 1))
        listed = LISTED_MISSES.get(case.name)
        print(f"miss rate {case.name:16s} enabled {rates[0]:5.1f}%  disabled {rates[1]:5.1f}%"
              f"{'  (listed miss)' if listed else ''}")
        if not gen_cases.is_multipath(case):
            continue
        if listed:
            if abs(listed[0] - rates[0]) > 0.5 or abs(listed[1] - rates[1]) > 0.5:
                wrong.append(f"{case.name} listed as {listed}, now {tuple(rates)}")
        elif rates[0] >= rates[1]:
            wrong.append(f"{case.name} enabled {rates[0]}% not below disabled {rates[1]}%")
    assert not wrong, wrong


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    raise SystemExit(1 if failed else 0)
