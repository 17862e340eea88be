"""Bit-exact reference model of Hamadan-FDE."""

import math
from dataclasses import dataclass, field

import numpy as np

POINTS = 1024
BLOCK_LENGTH = 768
SHORTENING_LIMIT = 32
TAP_COUNT = 64
POSITION_BITS = 24
SIGMA2_FLOOR = 1 << 20

# the last window point of the next sample at which an estimation job may start
JOB_LAST_START = 748
TRAIN_LENGTH_LOW = 64
TRAIN_LENGTH_HIGH = 578


def signed_position(value):
    value &= (1 << POSITION_BITS) - 1
    if value >> (POSITION_BITS - 1):
        value -= 1 << POSITION_BITS
    return value


def sat16(value):
    return np.clip(value, -32768, 32767)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def digit_reverse(location):
    result = 0
    for _ in range(5):
        result = result * 4 + location % 4
        location //= 4
    return result


DIGIT_REVERSED = np.array([digit_reverse(a) for a in range(POINTS)])
TWIDDLE_REAL = np.array([math.floor(16384 * math.cos(2 * math.pi * e / POINTS) + 0.5)
                         for e in range(POINTS)], dtype=np.int64)
TWIDDLE_IMAG = np.array([math.floor(-16384 * math.sin(2 * math.pi * e / POINTS) + 0.5)
                         for e in range(POINTS)], dtype=np.int64)


def multiply(a_real, a_imag, b_real, b_imag, shift):
    return (rnd(a_real * b_real - a_imag * b_imag, shift),
            rnd(a_real * b_imag + a_imag * b_real, shift))


def multiply_sat(a_real, a_imag, b_real, b_imag, shift):
    real, imag = multiply(a_real, a_imag, b_real, b_imag, shift)
    return sat16(real), sat16(imag)


# registers

REGISTER_RESET = {
    0x04: 0x0000_0000,
    0x0C: 0x0040_0242,
    0x10: 0x0000_0000,
    0x14: 0x0040_0020,
    0x18: 0x0010_0000,
    0x1C: 0x0000_0D04,
    0x20: 0x0000_0406,
}


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass
class Configuration:
    registers: dict = field(default_factory=lambda: dict(REGISTER_RESET))

    def write(self, address, data):
        # TRAIN and DELAY are bounded together, each write against the other as it stands
        if address == 0x0C:
            high = min(TRAIN_LENGTH_HIGH, JOB_LAST_START - self.delay - self.guard)
            length = clamp(data & 0x3FF, TRAIN_LENGTH_LOW, high)
            offset = clamp((data >> 16) & 0x3FF, self.delay, JOB_LAST_START - length - self.guard)
            data = offset << 16 | length
        elif address == 0x14:
            delay = min(data & 0xFF, self.train_offset)
            high = min(256 - delay, JOB_LAST_START - self.train_offset - self.train_length)
            guard = clamp((data >> 16) & 0x1FF, 0, high)
            data = guard << 16 | delay
        elif address == 0x20:
            shift = clamp(data & 0xF, 4, 9)
            data = (data & 0xFF00) | shift
        if address in self.registers:
            self.registers[address] = data & 0xFFFF_FFFF

    def bits(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    est_enable = property(lambda self: self.bits(0x04, 0, 1))
    dfe_adapt = property(lambda self: self.bits(0x04, 1, 1))
    train_length = property(lambda self: self.bits(0x0C, 0, 10))
    train_offset = property(lambda self: self.bits(0x0C, 16, 10))
    train_period = property(lambda self: self.bits(0x10, 0, 24))
    delay = property(lambda self: self.bits(0x14, 0, 8))
    guard = property(lambda self: self.bits(0x14, 16, 9))
    sigma2 = property(lambda self: self.bits(0x18, 0, 32))
    smooth = property(lambda self: self.bits(0x1C, 0, 3))
    ref_shift = property(lambda self: self.bits(0x1C, 8, 4))
    level_shift = property(lambda self: self.bits(0x20, 0, 4))
    level_step = property(lambda self: self.bits(0x20, 8, 8))


# sequencer

@dataclass
class Block:
    end: int
    length: int
    training: bool = False
    offset: int = 0
    job: str = ""
    job_start: int = 0


def schedule(config, marks, sample_count):
    """Yield the blocks that end within sample_count samples, for sorted mark positions."""
    last_offset = POINTS - config.train_length
    pending = None
    expected = None
    end = 0
    length = BLOCK_LENGTH
    next_mark = 0
    while end + length <= sample_count:
        end += length
        start = end - POINTS

        # marks of this block's new samples
        while next_mark < len(marks) and marks[next_mark] < end:
            if pending is None or signed_position(pending - start) < 0:
                pending = marks[next_mark]
            next_mark += 1

        # window end
        block = Block(end, length)
        if pending is not None:
            offset = signed_position(pending - start)
            if 0 <= offset <= last_offset:
                block.training = True
                block.offset = offset
                if config.train_period:
                    expected = pending + config.train_period
                pending = None
            elif offset < 0:
                pending = None

        # shortening ahead of the expected segment
        length = BLOCK_LENGTH
        if expected is not None:
            distance = signed_position(expected - config.train_offset + POINTS - end)
            if distance <= 0:
                expected = None
            else:
                excess = -distance % BLOCK_LENGTH
                length = BLOCK_LENGTH - min(SHORTENING_LIMIT, excess)
        yield block


# estimation jobs

# Engine timing in clk_dsp cycles with samples at the symbol rate, measured in the
# testbench's workload run. Only the job decisions use it, and the case generator
# refuses a case whose decisions lie near enough to the limit for it to matter.
BLOCK_PASS_CYCLES = 3740
JOB_PASS_CYCLES = 1322 + 1052 + 16
READY_BURST_CYCLES = 770
SLOWEST_BURST_CYCLES = 1500


def job_span(config, offset):
    """First and last window point that an estimation job copies."""
    return max(0, offset - config.delay), offset + config.train_length + config.guard - 1


def job_fill_cycles(config, offset, spacing):
    first, last = job_span(config, offset)
    low = first // 4 * 4
    high = min(POINTS, (last + 4) // 4 * 4)
    pairs = (high - low) // 2
    waits = pairs / spacing if spacing else 0
    return (POINTS - high + low) // 4 + pairs + waits + 8


def plan_jobs(config, blocks, spacing, burst_cycles, shift=0):
    """Marks the job of each training block as run or skipped.

    Samples arrive every spacing cycles (0 for back to back) and each block's canceller
    burst takes burst_cycles. The window point at which the bank groups become free is
    moved by shift samples, so that a caller can see how near each decision lies.
    """
    free_cycle = 0.0
    for index, block in enumerate(blocks):
        start = block.end - POINTS
        if index == 0:
            free = POINTS - block.length
        elif not spacing:
            free = POINTS
        else:
            free = math.ceil(free_cycle / spacing) - start
        block.job = ""
        block.job_start = 0
        if block.training and config.est_enable:
            _, last = job_span(config, block.offset)
            block.job_start = max(last + 1, free + shift)
            block.job = "ran" if block.job_start <= JOB_LAST_START else "skipped"

        # the block starts once its window is complete and its job has ended
        begin = (block.end - 1) * spacing
        if block.job == "ran" and spacing:
            job_end = (start + block.job_start) * spacing + JOB_PASS_CYCLES
            begin = max(begin, job_end + job_fill_cycles(config, block.offset, spacing))
        free_cycle = begin + BLOCK_PASS_CYCLES + burst_cycles
    return blocks


def job_window(samples, end, config, offset):
    """Window points of a job: the guarded span from the rings and zeros elsewhere."""
    points = window(samples, end)
    first, last = job_span(config, offset)
    kept = np.zeros(POINTS, dtype=bool)
    kept[first:last + 1] = True
    points[~kept] = 0
    return points


# transforms

def butterfly(operands, inverse):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = operands
    outputs = [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
    ]
    if inverse:
        outputs[1], outputs[3] = outputs[3], outputs[1]
    return outputs


def butterfly_locations(span):
    bases = np.arange(0, POINTS, 4 * span)
    index = np.arange(span)
    first = (bases[:, None] + index[None, :]).ravel()
    return first, np.tile(index, len(bases))


def fill(window_real, window_imag):
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    real[DIGIT_REVERSED] = 4 * np.asarray(window_real, dtype=np.int64)
    imag[DIGIT_REVERSED] = 4 * np.asarray(window_imag, dtype=np.int64)
    return real, imag


def forward_transform(real, imag):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(5):
        span = 4 ** stage
        first, index = butterfly_locations(span)
        operands = []
        for q in range(4):
            location = first + q * span
            operand = (real[location], imag[location])
            if q:
                exponent = q * index * 4 ** (4 - stage)
                operand = multiply(*operand, TWIDDLE_REAL[exponent], TWIDDLE_IMAG[exponent], 14)
            operands.append(operand)
        for p, (y_real, y_imag) in enumerate(butterfly(operands, inverse=False)):
            location = first + p * span
            real[location] = sat16(rnd(y_real, 1))
            imag[location] = sat16(rnd(y_imag, 1))
    return real, imag


def inverse_transform(real, imag):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(5):
        span = 4 ** (4 - stage)
        first, index = butterfly_locations(span)
        operands = [(real[first + q * span], imag[first + q * span]) for q in range(4)]
        for p, (y_real, y_imag) in enumerate(butterfly(operands, inverse=True)):
            c_real = sat16(rnd(y_real, 1))
            c_imag = sat16(rnd(y_imag, 1))
            if p:
                exponent = p * index * 4 ** stage
                c_real, c_imag = multiply_sat(c_real, c_imag, TWIDDLE_REAL[exponent],
                                              -TWIDDLE_IMAG[exponent], 14)
            location = first + p * span
            real[location] = c_real
            imag[location] = c_imag
    return real, imag


# estimator and bin pass

def raw_estimate(spectrum, reference, phase, ref_shift):
    product = multiply_sat(*spectrum, *reference, ref_shift)
    return multiply_sat(*product, TWIDDLE_REAL[phase], -TWIDDLE_IMAG[phase], 14)


def smooth_estimate(old, new, shift):
    return tuple(sat16(o + rnd(n - o, shift)) for o, n in zip(old, new))


def mmse_weights(estimates, sigma2):
    denominator = max(sigma2, SIGMA2_FLOOR)
    for real, imag in estimates:
        denominator = denominator + real * real + imag * imag
    reciprocal = (1 << 46) // denominator
    return [(sat16(rnd(real * reciprocal, 20)), sat16(rnd(-imag * reciprocal, 20)))
            for real, imag in estimates]


def bin_pass(spectra, weights):
    real = 0
    imag = 0
    for (y_real, y_imag), (w_real, w_imag) in zip(spectra, weights):
        real = real + w_real * y_real - w_imag * y_imag
        imag = imag + w_real * y_imag + w_imag * y_real
    return sat16(rnd(real, 13)), sat16(rnd(imag, 13))


# the software window of the estimate (integration notes, section Using the estimator)

def windowed_estimate(real, imag, delay, guard):
    """Estimate kept on the points of the response that a job's span can hold.

    The estimator's rotation puts the main path at point -D, so precursors of up to D
    symbols lie at points -2D to -D and postcursors of up to GUARD at points -D to
    GUARD - D. Everything else is what the data symbols in the guards leaked in.
    Software works in double precision and rounds to the memory's format.
    """
    response = np.fft.ifft(np.asarray(real, dtype=float) + 1j * np.asarray(imag, dtype=float))
    kept = (np.arange(POINTS) + 2 * delay) % POINTS <= delay + guard
    response[~kept] = 0
    spectrum = np.fft.fft(response)
    return (sat16(np.floor(spectrum.real + 0.5).astype(np.int64)),
            sat16(np.floor(spectrum.imag + 0.5).astype(np.int64)))


# canceller

class Canceller:
    def __init__(self):
        self.partial = np.zeros(TAP_COUNT, dtype=np.int64)
        self.taps = np.zeros(TAP_COUNT, dtype=np.int64)
        self.history = np.zeros(TAP_COUNT, dtype=np.int64)

    def symbol(self, x, shift, step, adapt):
        feedback = (int(self.partial[0]) * (1 << shift) + (1 << 13)) >> 14
        y = x - feedback
        decision = clamp((y >> (shift + 1)) + 4, 0, 7)
        level = 2 * decision - 7
        error = y - level * (1 << shift)
        soft = clamp((y + 2) >> 2, -2048, 2047)

        # state update with the taps from before it
        self.partial[:-1] = self.partial[1:] + self.taps[:-1] * level
        self.partial[-1] = self.taps[-1] * level
        if adapt:
            self.taps = sat16(self.taps + step * sign(error) * self.history)
        self.history[1:] = self.history[:-1]
        self.history[0] = sign(level)
        return decision, soft


# whole block

def window(samples, end):
    """Window points of the block ending at end; positions before 0 read the cleared ring."""
    start = end - POINTS
    points = np.zeros((POINTS, samples.shape[1]), dtype=np.int64)
    first = max(start, 0)
    points[first - start:] = samples[first:end]
    return points


def decode_samples(words):
    words = np.asarray(words, dtype=np.int64)
    fields = [(words >> (12 * part)) & 0xFFF for part in range(4)]
    samples = np.stack(fields, axis=1)
    samples -= (samples >> 11) << 12
    marks = np.flatnonzero((words >> 48) & 1).tolist()
    return samples, marks


def split_word(words):
    words = np.asarray(words, dtype=np.int64)
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    return real - ((real >> 15) << 16), imag - ((imag >> 15) << 16)


def join_word(real, imag):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(real, imag)]


@dataclass
class Result:
    blocks: list
    outputs: list
    estimates: list
    weights: list
    taps: list
    skips: int = 0
    software: list = field(default_factory=list)


@dataclass
class SoftwareStep:
    """Memories that software reads and writes between two blocks."""
    block: int
    read: list
    estimates: list
    weights: list


class Equalizer:
    def __init__(self, config, reference):
        self.config = config
        self.reference = reference
        zero = np.zeros(POINTS, dtype=np.int64)
        self.weights = [(zero + 8192, zero.copy()), (zero.copy(), zero.copy())]
        self.estimates = [(zero.copy(), zero.copy()), (zero.copy(), zero.copy())]
        self.first_pass = True
        self.canceller = Canceller()

    def estimate(self, spectra, offset):
        config = self.config
        phase = (np.arange(POINTS) * (offset + config.delay)) % POINTS
        raw = [raw_estimate(spectrum, self.reference, phase, config.ref_shift)
               for spectrum in spectra]
        if self.first_pass:
            self.estimates = raw
        else:
            self.estimates = [smooth_estimate(old, new, config.smooth)
                              for old, new in zip(self.estimates, raw)]
        self.first_pass = False
        self.weights = mmse_weights(self.estimates, config.sigma2)

    def software_window(self):
        """What software writes to EMEM and WMEM after a job: the windowed estimates and
        their weights by the estimator's own arithmetic."""
        config = self.config
        self.estimates = [windowed_estimate(*estimate, config.delay, config.guard)
                          for estimate in self.estimates]
        self.weights = mmse_weights(self.estimates, config.sigma2)

    def process(self, block, samples):
        if block.job == "ran":
            points = job_window(samples, block.end, self.config, block.offset)
            spectra = [forward_transform(*fill(points[:, 2 * b], points[:, 2 * b + 1]))
                       for b in range(2)]
            self.estimate(spectra, block.offset)
        points = window(samples, block.end)
        spectra = [forward_transform(*fill(points[:, 2 * b], points[:, 2 * b + 1]))
                   for b in range(2)]
        summed = bin_pass(spectra, self.weights)
        time_real, _ = inverse_transform(*summed)
        outputs = []
        config = self.config
        for n, x in enumerate(time_real[DIGIT_REVERSED][POINTS - block.length:]):
            decision, soft = self.canceller.symbol(int(x), config.level_shift,
                                                   config.level_step, config.dfe_adapt)
            word = (soft & 0xFFF) | (decision << 12) | (int(block.training) << 15)
            word |= (n == block.length - 1) << 16
            word |= (n == 0) << 17
            outputs.append(word)
        return outputs


def run(register_writes, reference_words, input_words, spacing=0.0, burst_cycles=READY_BURST_CYCLES,
        software_blocks=()):
    """Blocks, symbols and final memories for samples every spacing cycles (0 for back to back).

    After each block whose index is in software_blocks, software windows the estimates
    and writes them with their weights before the next block's bin pass.
    """
    config = Configuration()
    for address, data in register_writes:
        config.write(address, data)
    if reference_words is None:
        reference_words = [0] * POINTS
    samples, marks = decode_samples(input_words)
    equalizer = Equalizer(config, split_word(reference_words))
    blocks = plan_jobs(config, list(schedule(config, marks, len(samples))), spacing, burst_cycles)
    outputs = []
    software = []
    for index, block in enumerate(blocks):
        outputs.extend(equalizer.process(block, samples))
        if index in software_blocks:
            read = [join_word(*e) for e in equalizer.estimates]
            equalizer.software_window()
            software.append(SoftwareStep(index, read,
                                         [join_word(*e) for e in equalizer.estimates],
                                         [join_word(*w) for w in equalizer.weights]))
    return Result(
        blocks=blocks,
        outputs=outputs,
        estimates=[join_word(*e) for e in equalizer.estimates],
        weights=[join_word(*w) for w in equalizer.weights],
        taps=[int(t) & 0xFFFF for t in equalizer.canceller.taps],
        skips=sum(block.job == "skipped" for block in blocks),
        software=software,
    )


# estimate error

def estimate_error(segment, reference, ref_shift, echo_delay, guard, delay=32, offset=32,
                   level_unit=64, sequences=16, windowed=False):
    """Leak and loss of one raw job estimate in dB against the channel 1 + 0.5 z^-echo_delay.

    The leak is the mean power of the change that random data symbols around the segment
    make to the estimate, and the loss the power of the error of the estimate with no data
    beside the segment, both over the mean power of the exact estimate. A negative
    echo_delay is a pre-echo. With windowed set, software's window is applied first.
    """
    config = Configuration()
    config.write(0x14, 0)
    config.write(0x0C, offset << 16 | len(segment))
    config.write(0x14, guard << 16 | delay)
    assert (config.train_offset, config.guard, config.delay) == (offset, guard, delay)
    phase = (np.arange(POINTS) * (offset + delay)) % POINTS
    bins = np.arange(POINTS)
    exact = 8192 * (1 + 0.5 * np.exp(-2j * np.pi * bins * echo_delay / POINTS)) \
        * np.exp(2j * np.pi * bins * delay / POINTS)

    def estimate(symbols):
        symbols = symbols.copy()
        symbols[POINTS // 2 + offset:POINTS // 2 + offset + len(segment)] = segment
        sent = symbols * level_unit
        echo = np.roll(sent, echo_delay)[POINTS // 2:]
        received = sent[POINTS // 2:] + 0.5 * echo
        samples = np.zeros((POINTS, 4), dtype=np.int64)
        samples[:, 0] = np.clip(np.floor(received[:POINTS] + 0.5), -2048, 2047)
        points = job_window(samples, POINTS, config, offset)
        spectrum = forward_transform(*fill(points[:, 0], points[:, 1]))
        real, imag = raw_estimate(spectrum, reference, phase, ref_shift)
        if windowed:
            real, imag = windowed_estimate(real, imag, delay, guard)
        return real + 1j * imag

    length = POINTS + POINTS // 2
    clean = estimate(np.zeros(length, dtype=np.int64))
    rng = np.random.default_rng(1)
    leak = np.mean([np.mean(np.abs(estimate(rng.integers(0, 8, length) * 2 - 7) - clean) ** 2)
                    for _ in range(sequences)])
    scale = np.mean(np.abs(exact) ** 2)
    loss = np.mean(np.abs(clean - exact) ** 2)
    return 10 * math.log10(leak / scale), 10 * math.log10(loss / scale)
