"""Quick self-checks of the reference model."""

import numpy as np

import fde_model as model
import gen_cases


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
    result = model.run(writes, model.join_word(*reference), words_for(samples, [700]))
    assert [b.offset for b in result.blocks if b.training] == [188]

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
    first = 768
    blocks = list(model.schedule(config, [first, first + 260416], 270000))
    training = [(b.end, b.offset) for b in blocks if b.training]
    assert training[0][1] == 256 and training[1][1] == 256
    assert training[1][0] - model.POINTS + 256 == first + 260416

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
