Hamadan-FDE specification
=========================

Hamadan-FDE is the dual-antenna frequency-domain equalizer of an 8-VSB mobile TV
demodulator. It takes two branches of complex baseband at the 10.76 MHz symbol rate,
equalizes each block of 768 new symbols in the frequency domain by overlap-save,
combines the branches with per-bin MMSE weights, removes the remaining postcursor
echoes with a 64-tap decision feedback canceller and hands soft symbols and decisions
to the trellis decoder. The block is one flat level, ``hamadan_fde``, on IHP SG13G2.
It runs at 120 MHz in the current stepping and at 125 MHz after the timing ECO.

The ports, registers and memory windows, and the outcome of requests that meet on one
resource, are given in the interface specification. This document gives the function,
the arithmetic that the reference model in ``model/`` implements bit for bit, the
units, the clocks and resets, the modes and the floorplan.

Data flow
---------

A block passes through the following steps, one after the other.

1. ``u_input`` writes each accepted sample of both branches into its ring.
2. When the last new sample of a block has been accepted, the window (the newest
   1,024 samples) is complete. ``u_fill0`` and ``u_fill1`` copy the two rings into
   bank groups 0 and 1.
3. ``u_lane0`` and ``u_lane1`` transform both groups forward, in place.
4. ``u_bin`` weights both spectra and writes their sum over group 0.
5. ``u_lane0`` transforms group 0 back.
6. ``u_dfe`` reads the block's outputs in time order, cancels the postcursor echoes
   and sends the symbols on ``m_axis``.

The sequencer starts the next block's fill once the canceller has issued its last
bank read.

The channel estimate is not formed inside a block. While a training window is still
filling, the sequencer runs an estimation job in the idle time between two blocks. The
fills copy the training segment with a guard on each side into the groups and write
zeros at every other point, the lanes transform both groups forward, and ``u_est``
forms the estimate and the new weights from these spectra. The job ends before the
training window completes, so the training block's own bin pass already uses the new
weights (see Estimation job).

The samples arrive with the pilot already removed by the front end, so the slicer's
levels are symmetric about zero.

Positions, windows and blocks
-----------------------------

Samples are counted from reset by a 24-bit position counter that wraps. The sample
accepted first after reset has position 0. All comparisons of positions are made on
the 24-bit difference taken as a signed number.

Block ``i`` ends at position ``E(i)`` (exclusive) and its window holds positions
``E(i) - 1024`` to ``E(i) - 1``. Window point ``n`` (0 to 1023) is position
``E(i) - 1024 + n``. The first block ends at 768, so its window starts with 256
points that the initialization pass has cleared to zero. Each later block ends at
``E(i) = E(i-1) + m(i)``, where ``m(i)`` is the number of new samples, normally 768
and never fewer than 736.

The output of block ``i`` is its last ``m(i)`` inverse-transform outputs, points
``1024 - m(i)`` to 1023, in that order. The output stream is therefore contiguous
and delayed against the input by the programmed delay ``D`` plus the processing time.

Ring
~~~~

Each ring is one 512x64 memory holding the newest 1,024 samples of its branch. The
sample at position ``p`` lies in word ``p[9:1]``, in bits 31:0 when ``p[0]`` is 0 and
in bits 63:32 otherwise, with the 12-bit I in bits 11:0 and the 12-bit Q in bits
23:12 of the half. Bits 31:24 of a half are written as zero.

The ring has one port. A sample write takes the port and a fill read waits that
cycle. ``u_input`` holds up to two accepted samples and writes a sample to the rings
only while its position is below the accept limit, which the sequencer sets to the
end of the window being filled plus the points that both fills have read of it, and
never beyond the end of the next window. The position of a sample and its mark are
counted when it is written to the ring. ``s_axis_tready`` falls only when both held
samples wait for the limit, which happens only when the engine has fallen behind the
source, so the ring never loses a sample. At each window end the limit stays for a
few cycles until the fill has read the oldest ring word, and the two held samples
cover that time at the symbol rate.

Bank groups and the point mapping
---------------------------------

The eight two-port banks form two groups of four. Group 0 (``u_group0``, banks 0 to
3) holds branch 0 and group 1 (``u_group1``, banks 4 to 7) holds branch 1. Each group
holds one block of 1,024 points of 32 bits, with the 16-bit I in bits 15:0 and the
16-bit Q in bits 31:16.

Write a location ``a`` (0 to 1023) as five base-4 digits ``a4 a3 a2 a1 a0``. It lies
in bank ``(a4 + a3 + a2 + a1 + a0) mod 4`` of its group, at word ``a >> 2``. The
four operands of every radix-4 butterfly differ in exactly one digit, so they lie in
four different banks. ``rev(a)`` is the digit-reversed location ``a0 a1 a2 a3 a4``.
Digit reversal keeps the digit sum, so ``a`` and ``rev(a)`` lie in the same bank.

Every bank port is driven by exactly one unit at a time, and every unit drives its
bank request outputs low while it has no pass. A read request presented in cycle
``c`` returns its data on the group's read bus in cycle ``c + 3``. A write presented
in cycle ``c`` is in the bank when a read presented in cycle ``c + 1`` reaches it. A
read and a write of the same word presented in the same cycle give an undefined read.

The transform stores its points as follows.

========================== ===================================== =====================
Contents                   Location of point ``n`` or bin ``k``  Written by
========================== ===================================== =====================
window samples             ``rev(n)``                            fill
forward spectrum ``Y``     ``k``                                 lane, forward
sum ``Z``                  ``k`` (group 0)                       bin unit
time outputs ``z``         ``rev(n)`` (group 0)                  lane, inverse
========================== ===================================== =====================

Fill
~~~~

The fill copies window points 0 to 1023 in pairs, point ``2j`` and ``2j + 1``
together. ``rev(2j + 1) = rev(2j) + 256``, so the two points of a pair lie in
adjacent banks and are written in one cycle. When the window starts on an odd
position, a ring word holds the second point of one pair and the first of the next,
and the fill keeps the upper half in a register for the next pair. It then reads 513
ring words instead of 512.

A sample becomes a 32-bit bank word with ``I16 = I12 * 4`` and ``Q16 = Q12 * 4``,
both sign-extended.

The fill reports the number of points copied so far, which the sequencer uses for the
accept limit. A block fill takes 518 cycles when no samples arrive and 568 at the
symbol rate (bench runs workload and echoes on the RTL of commit c810c3f).

For an estimation job the fill copies only the guarded span, window points ``f`` to
``l``, and writes zero at every other point. The window is taken in quads of points
``4q`` to ``4q + 3``, which lie at ``rev(4q) + 256 r`` for ``r`` = 0 to 3 and so in
four different banks, at the same word of each. A zero needs no ring read, so a quad
that holds no point of the span is written as four zeros in one cycle. The quads from
``4 floor(f / 4)`` to ``4 ceil((l + 1) / 4) - 1`` are copied in pairs as in a block
fill, reading the ring from the word that holds the first of them, and their points
outside ``f`` to ``l`` are written as zero. The fill writes the zero quads first, from
the quad after the span up to quad 255 and on from quad 0 to the quad before the span,
and then the copied pairs. For ``C`` copied points the job's fill takes about
``(1024 - C) / 4 + C / 2`` cycles, plus the ring cycles that sample writes take and a
few cycles of pipeline, which made 464 cycles for the reset span (points 32 to 705, in
169 quads) in the testbench's workload run. A block fill is the same fill with ``f = 0`` and ``l = 1023``,
so it writes no zero quad.

Number formats and rounding
---------------------------

Every stored spectrum, weight and estimate is a complex number of two signed 16-bit
parts. ``sat16(v)`` clamps to -32768..32767 and ``sat12(v)`` to -2048..2047. ``v >> s``
is an arithmetic shift (rounding toward minus infinity). ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` for ``s > 0`` and ``v`` for ``s = 0``. Complex products are
formed exactly and rounded once per part.

======================= ========= ============================================
Quantity                Format    Value of 1.0
======================= ========= ============================================
bank word, ``Y``, ``Z`` 16-bit    none (integer samples times 4)
twiddle                 Q1.14     16384
weight ``W``            Q2.13     8192
estimate ``E``, ``H``   Q2.13     8192
canceller tap ``b``     Q1.14     16384
======================= ========= ============================================

The twiddle table holds ``tw(e)`` for ``e`` = 0 to 1023, with real part
``floor(16384 * cos(2 pi e / 1024) + 0.5)`` and imaginary part
``floor(-16384 * sin(2 pi e / 1024) + 0.5)``, which is ``exp(-j 2 pi e / 1024)``.
``conj`` negates the imaginary part.

Transforms
----------

Both transforms have five radix-4 stages of 256 butterflies and halve every output of
every stage, so that each direction scales by 1/32 and a forward and inverse pair
restores the input. A complex product ``a * w`` with a twiddle is rounded as
``rnd(a * w, 14)`` in each part.

The radix-4 butterfly of inputs ``a0`` to ``a3`` in the forward direction is

::

    y0 = a0 + a1 + a2 + a3
    y1 = a0 - j a1 - a2 + j a3
    y2 = a0 - a1 + a2 - a3
    y3 = a0 + j a1 - a2 - j a3

and in the inverse direction ``j`` and ``-j`` change places.

Forward transform (decimation in time)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input lies in digit-reversed order and the output is in natural order. Stage
``s`` (0 to 4) has span ``L = 4^s``. For each base ``g`` that is a multiple of
``4L`` and each ``i`` from 0 to ``L - 1``, the butterfly takes locations
``g + i + qL`` for ``q`` = 0 to 3:

::

    a_q = rnd(A[g + i + qL] * tw(q * i * 4^(4-s)), 14)     (q = 0 gives A unchanged)
    A[g + i + pL] = sat16(rnd(y_p, 1))                     for p = 0 to 3

The twiddle products are kept at full width into the butterfly and only its outputs
saturate.

Inverse transform (decimation in frequency)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input lies in natural order and the output in digit-reversed order. Stage ``s``
(0 to 4) has span ``L = 4^(4-s)``. For each base ``g`` that is a multiple of ``4L``
and each ``i`` from 0 to ``L - 1``, the butterfly takes locations ``g + i + qL``:

::

    c_p = sat16(rnd(y_p, 1))                                with y_p of the inverse butterfly
    A[g + i + pL] = sat16(rnd(c_p * conj(tw(p * i * 4^s)), 14))

The product with ``tw(0)`` returns its input unchanged.

Lane schedule
~~~~~~~~~~~~~

A lane issues one butterfly a cycle. It reads its four operands on port A of the four
banks and writes the four results to the same locations on port B. Within a stage the
butterflies are independent. Between stages the lane waits until the last write of the
stage has reached the banks, because the banks do not resolve a read and a write of one
word in one cycle. A forward transform takes 1,322 cycles and the inverse 1,327 (bench
run workload on the RTL of commit c810c3f). Lane 0 transforms group 0 and lane 1 group
1 at the same time. The inverse transform always runs on lane 0.

Bin pass
--------

The bin unit takes two bins a cycle, ``k`` and ``k + 1`` for even ``k``, which lie in
different banks. Weight memory ``u_wmem0`` holds ``W0`` and ``u_wmem1`` holds ``W1``,
two bins a word: bin ``k`` in word ``k >> 1``, bits 31:0 for even ``k`` and 63:32 for
odd ``k``, with I in the lower 16 bits of the half. The estimate and reference
memories use the same layout. For each bin

::

    Z = sat16(rnd(W0 * Y0 + W1 * Y1, 13))      in each part, with the sum formed exactly

and ``Z`` is written over ``Y0`` in group 0. The pass takes 520 cycles.

Estimator
---------

The estimator pass is the last pass of an estimation job (see Estimation job). It takes
the forward spectra ``Y_0`` and ``Y_1`` of the job's guarded span and the job's offset
``o``, the window point of the segment's first sample. For each bin ``k`` from 0 to
1023 and each branch ``b``:

::

    phi  = (k * (o + D)) mod 1024
    P_b  = sat16(rnd(Y_b[k] * R[k], RS))               RS = EST.REF
    H_b  = sat16(rnd(P_b * conj(tw(phi)), 14))
    E_b  = H_b                                          on the first estimator pass after reset
    E_b  = sat16(E_old + rnd(H_b - E_old, S))           otherwise, S = EST.SMOOTH, in each part
    den  = |E_0|^2 + |E_1|^2 + max(SIGMA2, 2^20)        exact, unsigned
    r    = floor(2^46 / den)
    W_b  = sat16(rnd(conj(E_b) * r, 20))                in each part

``R`` is the reference spectrum in ``u_ref``. Software loads it as
``R[k] = 2^(13 + RS) * conj(S[k]) / |S[k]|^2``, rounded, where ``S`` is the spectrum
that the training segment alone, placed at window point 0, gives in units of ``Y``.
The rotation ``conj(tw(phi))`` moves the segment from offset ``o`` back to 0 and
advances the estimate by ``D`` symbols, so that the equalizer's response (precursors
included) lies inside the points that overlap-save keeps and the output is delayed
by ``D``. The response may span ``D`` symbols before the main path and ``256 - D``
after it. The job places the segment at its own window point ``o``, so the reference
and the rotation are those of a whole-window estimate.

The floor on ``SIGMA2`` bounds every weight. ``|W| <= |E| r / 2^20 <= 2^26 |E| /
(|E|^2 + 2^20)``, which is at most 32768 and is met at ``|E| = 1024``, so the weight
saturates at worst by one count and the denominator is never zero.

The pass writes ``E_b`` to ``u_emem0`` and ``u_emem1`` and ``W_b`` to ``u_wmem0`` and
``u_wmem1``. It reads each estimate word and writes it back, so the single-port
memories take one bin a cycle and the pass takes 1,052 cycles (bench run workload on
the RTL of commit c810c3f). The new weights take effect in the next bin pass, which
is that of the training block. Software may rewrite both memories through their
windows between jobs, and the next pass, unless it is the first after reset, then
smooths from what software wrote.

Estimation job
--------------

A job serves the segment that the window now filling will hold whole. With that
window ending at ``E`` (its start is ``E - 1024``), the job is due when the pending
mark ``t`` gives ``o = t - (E - 1024)`` with ``0 <= o <= 1024 - L``, which by the rule
of section Training makes the window a training block. The job's guarded span is
window points ``f`` to ``l``:

::

    f = max(0, o - D)
    l = o + L + G - 1             G = DELAY.GUARD

The guard before the segment is the delay ``D``, so that the segment's precursor
echoes stay in the span, and the guard ``G`` after it keeps its postcursor echoes.
For an expected segment ``f = o - D``, because ``TRAIN.OFFSET >= D``. An unexpected
segment can lie closer to the window start, and its span then begins at point 0.

The job has three passes, which use both bank groups:

1. Both fills copy the span from the rings, every point at its own window point, and
   write zeros at every other point (see Fill).
2. Both lanes transform their groups forward.
3. The estimator pass of section Estimator runs with the offset ``o``.

Start and skip
~~~~~~~~~~~~~~

The sequencer checks a due job in every cycle in which the bank groups are free, that
is from the canceller's last bank read of the previous block (or from the end of the
initialization pass) until the window completes. With ``p = S - (E - 1024)``, the
window point of the next sample, where ``S`` counts the samples written to the rings,
the job starts when all of the following hold:

* ``p > l``, so the span's last point is in both rings,
* ``CTRL.EST_ENABLE`` is set,
* ``p <= 748``, so at least 276 samples of the window are still to come.

The sequencer evaluates these conditions on the sample count and the pending mark of
the cycle before, which makes no difference at the symbol rate but lets a source that
delivers a sample in every cycle be one sample further on. When the first two hold
and ``p`` is above 748, the job is skipped. This happens when
the span ends after window point 747, which only an unexpected segment can do, or when
the groups become free too late, because the sink is slower than its minimum rate or
the source faster than the symbol rate. A job that is still due, with
``EST_ENABLE`` set, when its window completes is skipped too. Each skip with ``EST_ENABLE`` set adds one to
``STATUS.SKIP_COUNT``. While ``EST_ENABLE`` is clear a due job neither starts nor
counts, and it starts later if the bit is set while ``p <= 748``. A job is started or
skipped at most once for each mark. The mark itself is used at the window end by the
rule of section Training whether its job ran or not, so the block carries the training
flag and the segment sets the expectation of the next one.

The limit of 748 comes from the job's length. The job takes at most about 2,865
cycles (table in section Schedule and throughput), which is 257 samples at the symbol
rate of 11.15 cycles a sample at 120 MHz, and 16 samples more cover the handshakes
and the wait for a memory window access, which leaves 3 samples to spare. So a job started at ``p = 748``
ends before the window completes, and the training block's fill is never delayed at
the symbol rate. The same limit gives the programmed bounds ``TRAIN.OFFSET >= D`` and
``TRAIN.OFFSET + L + G <= 748`` that the interface specification states, which place
an expected segment's span at points ``OFFSET - D`` to 747 at the latest.

When the job's forward transforms end, the sequencer waits, as for every estimator
pass, until no memory window access is held, and then samples ``CTRL.EST_ENABLE``
again. If it is clear, the estimator pass does not run, the job ends there without
reading ``u_ref`` or writing a memory, and ``SKIP_COUNT`` is incremented. Software
that clears the bit to reload ``u_ref`` or to write its own weights is therefore
never overtaken by a job already under way. A write that clears the bit while the
estimator pass runs gets its response after the pass, as the interface specification
states.

A training block's bin pass uses the weights that its job has just written. The
training block has 768 new samples whenever block shortening has met its target one
block early, which is the normal case (a field sync's target is met more than 300
blocks early). Only when the training period leaves exactly enough blocks for the
shortening does the last shortening fall on the training block itself, as in case
straddle, whose training block 4 has 736 samples. Its window then starts up to 32
samples earlier, and the bank groups become free up to 32 samples later in it, at
about window point 757 at the slowest sink. The job still runs with a sink that keeps
up with the symbols but is skipped at the slowest sink rate. If the source runs faster
than the symbol rate and the window completes while the job runs, the training block's
fill starts when the job ends.

Estimate errors
~~~~~~~~~~~~~~~

Two errors remain in the raw estimate of a job. Data symbols inside the guards leak
into it, about ``(D + G) P_x / (L P_s)`` of the channel power per bin for data power
``P_x`` and segment power ``P_s``, and more in the bins where the segment's spectrum is
weak. The data differs from one segment to the next, so the smoothing averages this
error down, by ``2^(S+1) - 1`` in power (15 dB at ``S = 4``). Echoes longer than the
guard lose the end of the segment's own echo, and that error is the same in every
estimate, because the segment is a known sequence, so smoothing does not remove it.
The guard is therefore set from the longest echo expected.

The tables give both errors of one raw estimate, ``10 log10`` of the mean over the
bins of ``|H_0 - H|^2`` against the mean of ``|H|^2``, where ``H`` is the exact
``8192 (1 + 0.5 e^(-j 2 pi k tau / 1024)) e^(j 2 pi k D / 1024)``. They are computed
with ``estimate_error`` of the reference model for a noiseless channel
``1 + 0.5 z^-tau`` (an echo of -6 dB), ``D = 32`` and ``OFFSET = 32``, with data
symbols of the eight levels at 64 a level around a segment at level 5 (320). The
segment of 578 symbols is the start of a field sync and the one of 64 symbols the start
of PN511. The leak is the mean over 16 data sequences of the change that the data
makes to the estimate, and the loss is the error of the estimate without data. Each
length is given at the reset guard of 64 and at the largest guard that the bounds
allow at ``OFFSET = 32`` (138 for ``L = 578``, 224 for ``L = 64``).

=========== ========= ========== ========== ========== ==========
Leak, dB    Guard     tau = 20   tau = 100  tau = 150  tau = 200
=========== ========= ========== ========== ========== ==========
L = 64      64        +4.7       +5.0       +5.1       +5.2
L = 64      224       +7.2       +7.3       +7.4       +7.4
L = 578     64        -4.9       -4.3       -4.0       -3.6
L = 578     138       -2.6       -2.3       -2.3       -2.1
=========== ========= ========== ========== ========== ==========

=========== ========= ========== ========== ========== ==========
Loss, dB    Guard     tau = 20   tau = 100  tau = 150  tau = 200
=========== ========= ========== ========== ========== ==========
L = 64      64        -33.4      -5.7       -7.0       -7.0
L = 64      224       -33.4      -36.8      -33.1      -30.8
L = 578     64        -34.0      -13.8      -11.4      -8.8
L = 578     138       -34.0      -29.9      -18.6      -12.1
=========== ========= ========== ========== ========== ==========

A loss near -34 dB is the rounding floor of the arithmetic. With ``L = 64`` and the
reset guard, an echo of 100 symbols or more loses its whole tail and the loss stays
near -6 dB however many segments are averaged, while the leak of +5.0 dB falls to
about -10 dB at ``S = 4``. A guard of 224 brings the loss back to the floor at the
price of 2.5 dB more leak.

The leak is what limits the decisions of the testbench cases, which hold one to three
segments each. The model's own test (``model/test_model.py``) reports the decision
miss rate of every case with the estimator enabled and disabled. With the estimator
disabled the canceller alone removes the cases' postcursor echoes. With it enabled,
one to three raw or lightly smoothed estimates still carry most of their leak, and the
miss rate is higher in every multipath case but pre_echo, whose precursor the
canceller cannot remove. The test lists those cases with their figures.

Most of the leak lies outside the points where the channel can be, and software removes
it by windowing the estimate after each job (integration notes, section Using the
estimator). For one raw estimate at the reset guard, the window takes the leak of
``L = 578`` to -17.0 dB at ``tau = 20`` and -15.2 dB at ``tau = 150``, and that of
``L = 64`` to +0.8 dB and +1.4 dB (``model/study_software.py errors``). An echo
inside the guard keeps its points, and the loss at ``tau = 20`` falls to -44.4 dB. An
echo beyond the guard is cut off whole, so its loss rises to -6.9 dB at ``tau = 150``,
and with the window the guard must cover the longest echo.

Canceller
---------

The canceller reads group 0 at ``rev(n)`` for the block's output points ``n``, in
order, and takes ``x`` as the I part. It keeps 64 partial sums ``T_1`` to ``T_64``
(transposed form), 64 taps ``b_1`` to ``b_64`` and the signs of the last 64 decisions.
All are zero after reset. With ``A = LEVEL.SHIFT`` (4 to 9) and ``mu = LEVEL.STEP``, each
symbol is

::

    f     = (T_1 * 2^A + 2^13) >> 14
    y     = x - f
    d     = clamp((y >> (A + 1)) + 4, 0, 7)
    s     = 2 d - 7
    e     = y - s * 2^A
    soft  = sat12((y + 2) >> 2)

followed by the state update, which uses the taps from before it:

::

    T_i   = T_(i+1) + b_i * s        for i = 1 to 63
    T_64  = b_64 * s
    b_i   = sat16(b_i + mu * sign(e) * sign(s_(n-i)))     for i = 1 to 64, when CTRL.DFE_ADAPT is 1

where ``s_(n-i)`` is the decision ``i`` symbols before this one and its sign is 0
before 64 decisions have been made after reset. ``sign(0) = 0``. The state runs on
across blocks, since the output stream is contiguous.

``m_axis_tdata`` carries ``soft`` in bits 11:0, ``d`` in bits 14:12 and the training
flag of the block in bit 15. ``m_axis_tuser`` marks the first symbol of a block and
``m_axis_tlast`` its last.

Each decision enters the next symbol's feedback sum, so the loop is closed in one cycle.
The canceller computes ``x - f`` for all eight possible previous decisions one cycle
ahead, slices all eight, and selects with the decision when it is made. A point goes
from its bank read to its decision at the output register in at most five cycles. The
canceller reads a point and advances its pipeline, loop included, whenever its output
register is empty or being taken, so ``m_axis_tvalid`` never waits for
``m_axis_tready`` and no symbol is lost when the sink stalls.

Training
--------

``s_axis_tuser`` marks the first sample of a training segment. ``TRAIN.LEN`` (``L``, 64
to 578) gives its length, ``TRAIN_PERIOD`` (``P``) the expected distance to the next
segment and ``TRAIN.OFFSET`` (``O``) the window point at which the sequencer aims to
place it. ``DELAY.GUARD`` (``G``) is the guard after the segment that its estimation
job copies. The interface specification bounds ``O``, ``L``, ``D`` and ``G`` together
(``D <= O`` and ``O + L + G <= 748``), so that the guarded span of a segment at offset
``O`` ends in time for its job. These bounds do not cover a short segment: with
``O + L <= 256`` the segment also lies whole at offset ``O + 768`` of the window
before the one that shortening aims at, is used there by the rule below, and its job
is skipped, because its span ends after window point 747. Software therefore keeps
``O + L >= 257`` (``O >= 193`` for a segment of 64 symbols). The register file does
not enforce this, and the reset values (``O + L = 642``) meet it.

The sequencer keeps one pending mark. A new mark replaces the pending one only if
there is none or if the pending mark's position is below the start of the window now
being filled. So the earliest mark is kept until the window being filled starts after
it, even where it can no longer fit, and a later mark is ignored meanwhile. A mark on
the last sample of a window belongs to that window. While the window fills, the
pending mark can make an estimation job due (see Estimation job). At each window end
``E``:

* If the pending mark ``t`` satisfies ``0 <= t - (E - 1024) <= 1024 - L``, the block
  is a training block with offset ``o = t - (E - 1024)``. The mark is used and
  cleared, and when ``P`` is not zero the sequencer expects the next segment at
  ``t + P``, and when ``P`` is zero it expects none.
* If ``t - (E - 1024) < 0``, the mark is dropped.
* Otherwise the mark stays pending for a later window.

A segment is therefore used once, in the first window that holds it, and its job runs
before that window completes.

Block shortening places an expected segment at offset ``O``. With an expected
position ``x``, the target end is ``E* = x - O + 1024`` and ``d = E* - E``. When
``d <= 0`` the expectation is dropped and the next block has 768 samples. Otherwise
the next block has

::

    delta = (768 - (d mod 768)) mod 768
    m     = 768 - min(32, delta)

new samples. Each block thus comes 32 samples nearer the target until the window end
meets it. A field sync 260,416 symbols after the last one is 339 blocks and 64 symbols
away, so the grid must lose 704 samples, which takes the 22 blocks that follow the
previous sync. The grid then meets the target long before the sync, and the training
block itself has 768 samples.

At a window end the sequencer first decides whether the block is a training block,
which may set a new expectation, and then computes the next block's length from the
expectation in force.

With the reset values (``O`` = 64, ``L`` = 578, ``D`` = 32, ``G`` = 64) an expected
field sync lies at window points 64 to 641 of its window, and its job copies points 32
to 705. The bank groups become free at about window point 725 when the sink takes its
symbols at the slowest allowed rate (section Schedule and throughput), so the job
starts there, with 299 samples of the window still to come.

Schedule and throughput
-----------------------

The block period is ``768 / 10.762 MHz``, which is 8,563 cycles at 120 MHz and 8,920 at
125 MHz, so 120 MHz binds. Every block runs the same passes, and a training window
also needs an estimation job in the idle time before it completes. The table gives
the passes in cycles with two lanes and samples at the symbol rate, as measured in the
workload run of the testbench on the RTL with the estimation job, at the reset span of
674 points. The job's fill for the largest span of 748 points is computed from it
(section Fill).

==================================== ============= ======================================
Pass                                 Cycles        Note
==================================== ============= ======================================
Block fill of both branches          568           518 with no sample arriving
Forward transforms                   1,322
Bin pass                             520
Inverse transform                    1,327
Canceller burst                      770 to 1,500  sink always ready, sink at its
                                                   slowest allowed rate
Block, window completion to the      3,740 +       5,233 at the slowest sink
canceller's last read                burst
Job fill                             464           674 points, about 490 for 748
Job forward transforms               1,322
Job estimator pass                   1,052
Job, from its start to its end       2,840         about 2,865 for 748 points, or
                                                   257 samples at the symbol rate
==================================== ============= ======================================

The sink must take a block's symbols within 1,500 cycles of the first one offered, one
every 1.95 cycles on average. In the workload run, whose sink takes one symbol every
1.95 cycles, the bank groups became free at window point 725 of each training window
and the job ended at window point 980, 44 samples before the window completed.

The figure that the workload run reports, ``FIGURE block_cycles``, is the worst time
from a window's completion until the engine is free for the next window, which is when
the block's last symbol has been taken or an estimation job started behind it has
ended, whichever is later. Its limit is 8,560 cycles. In the workload run the job
behind a block ended 8,072 cycles after that block's window completed, read from the
sequencer's state, and the last symbols were taken within 5,247 cycles. The latest
job start allowed is ``p = 748``, 492 samples or 5,486 cycles after the previous window
completed, so a job ends within about 8,350 cycles of it.

``LANES`` must be 2. A training period takes five transforms, two for the job and
three for the block, and one lane would need about 2,560 cycles more, which leaves no
room for the job at the symbol rate. Elaboration stops with an error for any other
value.

Initialization and resets
-------------------------

After the ``clk_dsp`` domain leaves reset, the initialization pass writes ``W0 = 1``
(8192 + 0j), ``W1 = 0``, zeros to both estimate memories and zeros to both rings, in
512 cycles, while ``s_axis_tready`` stays low. It does not write ``u_ref``, which
keeps its contents over a reset of ``clk_dsp``. The first estimator pass after reset
stores the raw estimate.

``dsp_rst_n`` is taken into ``clk_dsp`` by a two-flop synchronizer on both edges, so
the domain enters reset two ``clk_dsp`` edges after the pin falls and leaves it two
edges after the pin rises. Because assertion is on a clock edge too, the registers
that drive the SRAM pins clear together on a timed edge, and an access in progress
either completes at that edge or never starts. The address and data registers at
the SRAM pins have no reset. ``clk_dsp`` must run while ``dsp_rst_n`` is low.

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires, and resets
the ``hclk`` domain directly, with recovery and removal timed from the port. The
first transfer after its release is therefore taken. The synchronizers into ``hclk``
show their reset values for two edges after the release, so the bridge starts no
request and answers no ERROR until they carry samples of the ``clk_dsp`` side. Both
resets can then be released in either order, at any distance.

A reset of one domain alone leaves the other running. An access to the ``clk_dsp``
domain while it is in reset ends with an ERROR response. An access caught by a reset
of either side may or may not take place, but no other access ever does, because the
bridge's held address, data, write flag and read data have no reset and load only in
the handshake. The minimum length of each reset, and what it must clear, are given in
the interface specification, section Resets.

A reset can meet an estimation job in any of its passes. A ``clk_dsp`` reset stops the
job with the rest of the engine and clears the pending mark, the expectation and
``SKIP_COUNT``. The job leaves nothing that is used afterwards: the bank groups are
refilled by the next block, and the initialization pass writes the weights and
estimates again, also over a reset in the estimator pass, which may have written part
of them. ``u_ref`` is only read by a job, so it keeps its contents. An ``hresetn``
alone leaves the job running. A ``CTRL`` write caught by that reset may or may not take
place, and if it clears ``EST_ENABLE`` during the job's fill or forward transforms,
the job is dropped at its estimator pass as usual.

============================ ========================================= ======================
Job pass when the reset      ``dsp_rst_n``                             ``hresetn`` alone
comes
============================ ========================================= ======================
fill or forward transforms   job stopped, groups refilled by the next  job runs on
                             block, weights and estimates reset by
                             the initialization pass
estimator pass               as above, the part of EMEM and WMEM       job runs on, a CTRL
                             already written is overwritten by the     write waiting for the
                             initialization pass                       pass may or may not
                                                                       take place
waiting for a memory window  as above                                  the caught access is
access                                                                 made or not, the job
                                                                       follows it
============================ ========================================= ======================

Clocks and modes
----------------

=========== ========== ====================== ================ ===========
Clock       Port       Period                 Uncertainty      Mode
=========== ========== ====================== ================ ===========
clk_dsp     clk_dsp    8.333 ns (8.0 after    3% setup, 50 ps  func
                       the ECO)               hold
hclk        hclk       20 ns                  3% setup, 50 ps  func
                                              hold
both        own ports  40 ns                  3% setup, 50 ps  scan_shift
                                              hold
=========== ========== ====================== ================ ===========

The two functional clocks are asynchronous. Each path between them is bounded to
8.0 ns. In ``scan_shift``, ``test_mode`` and ``scan_en`` are high, every clock gate is
open through its test enable, the ``clk_dsp`` reset is taken from its pin and the SRAM
wrappers hold every macro disabled. There are 16 scan chains, 15 on ``clk_dsp`` and
one on ``hclk``, balanced within a domain, with no chain crossing domains and none
ending on a synchronizer's first stage.

Units
-----

============== ================= ====================================================
Instance       Module            Job
============== ================= ====================================================
u_input        fde_input         ``s_axis`` handshake, ring writes and arbitration,
                                 marks, ring initialization
u_ring0/1      fde_sram_1p       input rings
u_seq          fde_sequencer     windows, pass order, training, shortening, accept
                                 limit, estimation jobs, initialization
u_fill0/1      fde_fill          ring to bank group copy, guarded copy of a job
u_group0/1     fde_bank_group    four banks each
u_lane0/1      fde_lane          radix-4 butterfly, twiddles, bank addressing
u_bin          fde_bin           per-bin weighting and branch sum
u_est          fde_estimator     raw estimate, smoothing, reciprocal, weights, and the
                                 weight and estimate part of the initialization pass
u_wmem0/1      fde_sram_1p       weights
u_emem0/1      fde_sram_1p       smoothed estimates
u_ref          fde_sram_1p       reference spectrum
u_dfe          fde_canceller     64 taps, slicer, sign-LMS, ``m_axis``
u_ahb          fde_ahb           AHB-Lite subordinate in ``hclk``
u_bridge       fde_reg_bridge    request and acknowledge crossing
u_regs         fde_regs          registers and memory windows in ``clk_dsp``
============== ================= ====================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``fde_sram_1p``,
``fde_sram_2p``, ``fde_clock_gate`` (around sg13g2_slgcp_1), ``fde_sync`` and
``fde_reset_sync``. Every SRAM wrapper registers its inputs and its read data beside
the macro, so a read presented in cycle ``c`` returns in cycle ``c + 3``. The lane
count is the top parameter ``LANES``, which must be 2.

The register file reads five of the memories (``u_ref``, ``u_emem0``, ``u_emem1``,
``u_wmem0`` and ``u_wmem1``), which lie in three macro rows. Each of these wrappers
also registers a select from ``u_regs`` and gates its read data with it, so the
read-back buses are zero except for the memory being read and ``u_regs`` merges them
by OR. The merged word, with the half of the addressed bin, is registered once more
beside ``u_regs`` before it reaches the read data of the register file. A memory
window read therefore returns to the register file four cycles after its request, one
cycle later than a read by the engine.

=========================================== ================ =====================
Register                                    Module           Placed
=========================================== ================ =====================
``u_<memory>.g_read_back.read_select_held`` ``fde_sram_1p``  beside the wrapper's
                                                             read data registers
``u_regs.read_data_held[31:0]``             ``fde_regs``     beside ``u_regs``
=========================================== ================ =====================

Unit handshakes
~~~~~~~~~~~~~~~

Every pass unit takes a one-cycle ``start`` with its parameters and answers with a
one-cycle ``done`` once its last bank or memory write has been presented. Parameters
are held by the sequencer from ``start`` to ``done``. A unit drives every bank and
memory request low outside its pass. The canceller's ``done`` follows its last bank
read, so that the next fill may begin while the last symbols leave.

Floorplan
---------

The die is a 1.4:1 rectangle of 2,913 by 2,081 um (6.062 mm2), with the core on whole
sites and rows 15 um inside it. It is sized so that the placed standard cells (scan
flops, clock trees and repair buffers included, fill excluded) take 62% of the core
area outside the macros. Run L placed 2,535,700 um2 of such cells. With the 1,820,850
um2 of the 15 macros, 62% needs a core of 5.911 mm2, and a 1.4:1 core with the 15 um
margins gives the die above. The core is 2,881.9 by 2,048.8 um (6,004 sites and 542
rows from 15.36 and 15.12 um), 42.7 um wider and 30.2 um taller than the first die of
2,870 by 2,050 um. The floorplan check holds the finished layout between 61% and 63%,
and the finished trial of run O came to 61.4% (2.509 mm2 of cells).

The macros sit in five east-to-west rows pushed to the west, with a channel of 100 um
near the middle of each row, 10 um halos and an open spine along the east edge. The
heights of the rows follow from the macros, so the new height goes to the bands
between them. In run L, bands A and B were filled to 62% and 61% of their area west
of the spine and band C to 53%, so bands A and B get four more rows each and band C
keeps its height. Band C takes what the others leave.

========================== ======= ===================================================
Row or band (south up)     Height  Contents
========================== ======= ===================================================
Row 1, MX                  191     u_ring0, bank 0, bank 1
Band A                     455     u_input branch 0, u_fill0, u_lane0
Rows 2 (R0) and 3 (MX)     392     banks 2 and 3 with u_wmem0, banks 4 and 5 with
                                   u_wmem1
Band B                     455     u_input branch 1, u_fill1, u_lane1
Row 4, R0                  191     u_ring1, bank 6, bank 7
Band C                     173     u_ahb, u_bridge, u_regs, u_seq, u_est
Row 5, R0                  191     u_emem0, u_emem1, u_ref
========================== ======= ===================================================

The channel width follows from the nets that cross a row. In run L's placement, 227
nets had their shortest way over rows 2 and 3 through the channel, which offers 416
tracks on Metal2 and Metal4 (374 once global routing holds back a fifth of Metal2).
Another 339 would take the 20 um gap between two abutting halos next to u_wmem0, which
has about 80 tracks, so they share the channel and the spine. Row 4's channel carries
141 such nets. Rows 1 and 5 lie on the core edge, so no net crosses them and their
channels carry the scan, clock and reset pins. The channels therefore stay at 100 um,
and the spine takes all of the new width. It is 561.6 um wide beside rows 1 to 4 and
398.3 um beside row 5. The spine was the densest part of run L, with its cells on 75%
of its area. Those cells would take 68% of the wider spine, and run N placed 71% there.

Every SRAM wrapper keeps its registers in a strip 50 um deep in front of its macro's
pin edge. The register file reads the weight memories of rows 2 and 3 and the estimate
and reference memories of row 5, and it answers the bridge, whose bus pins lie on the
north edge above the spine. Its registers (every register named ``u_regs.*``, so also
a read-back stage added later) are kept in a region where band C meets the spine,
east of row 4 and west of the spine's part beside row 5, from the bottom of row 4 up to
the strips of row 5. In run N that is 2,335.7 to 2,499.0 um across and 1,508.6 to
1,812.5 um up, for 212 registers. The weight memories' read data reach the region up
the spine and those of row 5 along band C, so none of them crosses a macro row. Other
cells may share the region. Run M kept the registers in band C at the mean x of the
memories' pin edges and the bus pins (1,549 to 1,905 um) instead. The bridge and the
fill of ring 1 followed them there, 430 nets crossed row 4 through its channel and
the gap next to it (200 in run L and 186 in run N), and global routing overflowed.

Metal5 is the only signal layer that crosses a macro and it runs east to west, which
is why the macros lie in east-to-west rows. Macros are placed R0 (pins down) or MX
(pins up) so that their Metal4 supply pins stay upright under the Metal5 straps. The
east spine holds ``u_bin`` and ``u_dfe``. Samples enter on the west edge, symbols leave
on the east, AHB-Lite, clocks and resets enter on the north and the scan ports on the
south. Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps over
the whole core as the block's supply pins and Metal5 straps across each macro's
Metal4 supply pins. TopMetal2 stays with the chip. The clock enters at the north and
runs down the middle channels, with insertion delay at most 3.0 ns and skew at most
0.6 ns over all sinks, the 23 macro clock pins included.

Bin pass and estimator
~~~~~~~~~~~~~~~~~~~~~~

The bin pass is the one unit whose data meet across a macro row. Branch 0's spectrum
comes from group 0 and its weights from ``u_wmem0``, whose pin edges all face band A,
and branch 1's come from group 1 and ``u_wmem1`` in band B. The products ``p0`` and
``p1`` (two bins of 33-bit real and imaginary parts, 264 registers) must therefore be
added somewhere between the bands, and the sum goes back to group 0. Left to the
placer, the adders and ``z_q`` went to band A and the ``p1`` registers to band B, and the
sum crossed rows 2 and 3 through the channel. In run Z the wire out of
``u_bin.p1_re[1][12]`` took 1.7 ns before the first adder (0.61 ns of clock-to-output
into a ``buf_16`` that drove 466 fF and an ``a22oi_1`` that took 0.80 ns), and this
path was the worst one of the 125 MHz ECO.

We keep each branch's multipliers at the east end of its band, where the weight
memories' pins are, and put the adders in the spine between rows 2 and 3, where no
macro stands in the way. Three groups hold the unit's cells: each branch's ``p``
registers with the logic of their fan-in cones and its ``y`` and ``w`` registers (whose
cones are the banks' read multiplexers and stay free), and the sum's ``z_q`` registers
with their cones, the adders. The estimator's product with the reference gets a fourth
group in the same way (``yr_re`` and ``yr_im`` with their cones, and both branches'
``y_q`` and the reference registers), west of branch 1 in band B, so that branch 0's
spectrum crosses rows 2 and 3 on its way into ``y_q`` and not inside the multiplier.
Each group's box is sized for its cells at a density of 0.65:

=============== ========= ======== ========== =======================================
Group           Registers Cells    Area (um2) Box (um)
=============== ========= ======== ========== =======================================
bin, branch 0   260       9,017    105,143    2,003 to 2,486 across, 267 to 602 up
bin, branch 1   260       8,868    103,515    2,010 to 2,486 across, 1,114 to 1,449 up
bin, sum        64        692      11,485     2,336 to 2,462 across, 788 to 928 up
estimator       260       8,690    102,104    1,531 to 2,000 across, 1,114 to 1,449 up
=============== ========= ======== ========== =======================================

The branch boxes reach 150 um into the spine, and the sum's box starts at the spine's
west edge halfway between the bands, so the ``p`` registers launch wires of at least
186 um into the adders. Those wires share the spine beside rows 2 and 3 with about
1,100 other nets that cross there. After the TopMetal1 straps' via stacks, that strip
offers about 1,080 vertical tracks on Metal4 and, with the global router's reserve,
about 865 on Metal2. The driver counts more than the wire. A ``sdfrbp_2`` into 110 fF
takes about 0.65 ns at the slow corner, and in the first placements of the groups the
worst ``p`` register needed 1.19 ns to reach its first adder (921 um, with a
repeater). At 8.0 ns that leaves 8.0 - 0.25 (uncertainty) - 0.42 (setup) - 1.19 =
6.14 ns for the 34-bit sum, its rounding and its saturation, against 5.84 ns of logic
on run Z's worst such path, or about 0.2 ns once the late derate and the clock skew
between the groups are counted.

The placer closes a region to every other cell, so the groups hold during global
placement alone and are released before the first repair. Legalization and repair then
move cells only locally: no member ended more than 8 um outside its box.

Boxes for each lane's three twiddle multipliers were tried the same way and left out.
In the middle of bands A and B they closed 390,000 um2 of each band to the rest of the
lane and the fill, and global routing after placement overflowed on 2,176 gcell edges
with 12% of the die above what detailed routing can fill (run AD). An estimator box in
the spine beside ``u_ref`` pushed the bridge into band C and the corner where band C
meets the register file's region overflowed (runs AC and AE).

Timing margin
~~~~~~~~~~~~~

The 120 MHz database is the start of the 125 MHz ECO, and the ECO may only resize
cells, add buffers and move cells to legal places, on at most 3% of the instances,
with the logic, the macros and the clock tree frozen. On run Z, which was closed at
8.333 ns with 22 ps to spare, three such attempts stopped at -0.376 ns, because what
remained were wires that only placement can shorten (``runs/eco125.rst``). The layout
therefore aims at the stepping's constraints from placement on: ``clk_dsp`` at 8.0 ns
with 0.25 ns of setup uncertainty and the port budgets as shares of 8.0 ns
(``constraints/func.sdc`` read with the period of 8.0 ns, then
``constraints/func_eco125.sdc``). Every repair keeps its 0.3 ns of setup margin, which
covers the 0.27 ns by which sign-off's extraction read run F's worst path slower than
the flow's own, and the closure rounds size at 8.0 ns on sign-off's SPEF. Sign-off of
the 120 MHz stepping, its constraints and its hand-off views stay at 8.333 ns.

The margin costs area. Run AK ended at 64.0% of the core outside the macros, over the
61 to 63% that the floorplan check holds, because the repairs at 8.0 ns rebuilt and
upsized more logic than those of run Z (147,000 um2 of rebuilt cones in run AM, which
differs from AK only in the price of area, against 88,000 um2 in run Z). Giving area
back in the closure (``runs/close_ao.rst``, run AO) reached 63.0% but cost the
stepping's slack, because the sizing rounds after it had their nets detoured. The
layout therefore takes the area back where it buys nothing (``runs/route_as.rst``):

* Tied-off SRAM inputs (BIST, write mask and delay pins) got a tie cell each from tie
  repair, 3,049 of the 4,330 ties. The pins of one macro and one level now share a tie,
  up to eight pins (the Liberty fanout limit) within 40 um along the pin edge: 437 ties,
  about 19,000 um2 less. Their nets are kept from repair, which would split them again.
  Global placement can leave the tie that a group keeps far from its pins (1,371 um of
  wire in run AS, which put eight BIST inputs' slew over the SRAM's limit before the
  closure), so after routing every shared tie whose net runs over 100 um moves to the
  middle of its pins and its net is routed again (run AU: at most 249 um).
* The clock tree builder made 565 of its cells ``buf_16``. It now builds from
  ``buf_2``, ``buf_4`` and ``buf_8`` under a clock slew limit of 0.25 ns at the
  registers (an aim of 167 ps), 15,000 um2 less, with the latest register 0.05 ns later.

Runs AS and AU, built so, close at 62.4% with the same margin, and their repairs also
needed 27,000 um2 fewer repeaters than run AQ's.

Clock balance on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree balances its taps on placement estimates (``runs/clock_tree.rst``), with
the SRAMs' and the reset synchronizer's taps 0.3 ns ahead of the latest register. On
run AK's routed wires band 0's taps ended up to 0.15 ns earlier than estimated and band
2's up to 0.15 ns later, so that the sinks spread over 0.657 ns, over the 0.6 ns asked.
Every closure round therefore balances the taps again before it repairs anything, on
sign-off's SPEF of the round before, which the project's clock report also reads on the
closed database. While the sinks spread over 0.5 ns, the tap of the latest sink loses a
delay stage (0.11 ns at the slow corner) if the paths into its registers have that and
50 ps to spare, or else the tap of the earliest sink gains one behind it if the paths
from its sinks have that and 50 ps to spare and the paths into them still meet hold
with 0.04 ns at both corners. A stage adds about 0.07 ns at the fast corner, where sg13g2_buf_2 takes
about 0.55 of its slow delay. The first stage of each chain stays, so that the bands'
shared trunk nets keep their wires. The reset synchronizer's early tap may give up its
lead, because the reset tree's recovery has over 4 ns to spare. The closure's useful
skew may still delay a tap by one stage for setup, where its sinks then still end
before the latest sink.

The trunks run on the wide rule through many cuts, up to 108 in series on one 2.1 mm
leg, and the tree builder sees none of them, so the cuts must carry the kit's
resistance (20 ohm for Via1 to Via4) in every timing after routing. On run AW the
balance put 12 stages behind early taps and took none out of late ones, and the sinks
spread over 0.560 ns on sign-off's SPEF and 0.555 ns on the flow's extraction. The
latest sinks lie below ``clock_gate3_band0_tap2``, whose one delay stage stays, and
the earliest below ``clock_free_band0_early5``, whose SRAM inputs keep 0.103 ns of hold
at the fast corner after two stages.

Reset tree
~~~~~~~~~~

Macro rows 2 and 3 and row 4 split the core into three zones that a wire can only leave
through a channel or the spine. The reset tree of run Z grouped its loads by distance
alone, went from band A to band B and back, and its worst recovery path ran through 40
buffers and about 10 mm of wire. The layout's crosstalk estimate also warned on its
upper branches, at 0.70 to 0.81 of the supply. The tree of ``clk_dsp``'s reset is
therefore built zone by zone (4,182 loads, in run AK 1,999 below the middle of rows 2
and 3, 1,600 up to the middle of row 4 and 583 above), with leaves of at most 8 loads
grouped within 150 um, ``buf_8`` and ``buf_16`` above them, and one ``buf_16`` beside
the synchronizer for the three zones' roots. Design repair then puts repeaters on the
long trunks from that buffer to the roots, after which every net of the tree is locked
so that later repairs cannot string more buffers onto it, and the branches above the
leaves are routed with twice the spacing. The scan_en tree is built the same way.
Before the branches are routed, every repeater that design repair put on them becomes a
``buf_8``, or a ``buf_16`` where the branch's pins span more than 300 um, and is kept
from repair, and the buffer on the ``dsp_rst_n`` pin's net is a ``buf_16`` kept from
repair with that net. In run AQ the layout's crosstalk estimate still named such
repeaters (``buf_4`` and ``buf_1`` on branches of 238 to 632 um) at 0.62 to 0.64 of the
supply; in run AS it warns on no net ahead of a reset pin from global routing on.
