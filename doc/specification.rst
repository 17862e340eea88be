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
4. On a training block with the estimator enabled, ``u_est`` forms the channel
   estimate and the new weights.
5. ``u_bin`` weights both spectra and writes their sum over group 0.
6. ``u_lane0`` transforms group 0 back.
7. ``u_dfe`` reads the block's outputs in time order, cancels the postcursor echoes
   and sends the symbols on ``m_axis``.

The sequencer starts the next block's fill once the canceller has issued its last
bank read.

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
accept limit. A fill takes about 520 cycles when no samples arrive and about 570 at
the symbol rate.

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
word in one cycle. A transform takes about 1,330 cycles. With two lanes, lane 0
transforms group 0 and lane 1 group 1 at the same time. With one lane, lane 0
transforms group 0 and then group 1. The inverse transform always runs on lane 0.

Bin pass
--------

The bin unit takes two bins a cycle, ``k`` and ``k + 1`` for even ``k``, which lie in
different banks. Weight memory ``u_wmem0`` holds ``W0`` and ``u_wmem1`` holds ``W1``,
two bins a word: bin ``k`` in word ``k >> 1``, bits 31:0 for even ``k`` and 63:32 for
odd ``k``, with I in the lower 16 bits of the half. The estimate and reference
memories use the same layout. For each bin

::

    Z = sat16(rnd(W0 * Y0 + W1 * Y1, 13))      in each part, with the sum formed exactly

and ``Z`` is written over ``Y0`` in group 0. The pass takes about 530 cycles.

Estimator
---------

A block is a training block when its window is the first to hold a marked training
segment whole (see Training). Its offset ``o`` is the window point of the segment's
first sample. If the estimator enable ``CTRL.EST_ENABLE`` is set when the sequencer
reaches the estimator pass of a training block, the pass runs between the forward
transforms and the bin pass. The enable is sampled only there.

For each bin ``k`` from 0 to 1023 and each branch ``b``:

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
after it.

The floor on ``SIGMA2`` bounds every weight. ``|W| <= |E| r / 2^20 <= 2^26 |E| /
(|E|^2 + 2^20)``, which is at most 32768 and is met at ``|E| = 1024``, so the weight
saturates at worst by one count and the denominator is never zero.

The pass writes ``E_b`` to ``u_emem0`` and ``u_emem1`` and ``W_b`` to ``u_wmem0`` and
``u_wmem1``. It reads each estimate word and writes it back, so the single-port
memories take one bin a cycle and the pass takes about 1,070 cycles. The new weights
take effect in the bin pass of the same block.

Note that the raw estimate is formed from the whole window, which holds data symbols
beside the training segment. The data adds an error of about ``(1024 - L) / L`` times
the data-to-sync power ratio per bin, which the smoothing over training blocks reduces.
This is a known weakness of the plan, listed in the design review.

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
place it.

The sequencer keeps one pending mark. A new mark replaces the pending one only if
there is none or if the pending one can no longer lie whole in a window, that is if
its position is below the start of the window now being filled. So of several marks
in one window, the earliest that can still fit is kept. At each window end ``E``:

* If the pending mark ``t`` satisfies ``0 <= t - (E - 1024) <= 1024 - L``, the block
  is a training block with offset ``o = t - (E - 1024)``. The mark is used and
  cleared, and when ``P`` is not zero the sequencer expects the next segment at
  ``t + P``.
* If ``t - (E - 1024) < 0``, the mark is dropped.
* Otherwise the mark stays pending for a later window.

A segment is therefore used once, in the first window that holds it.

Block shortening places an expected segment at offset ``O``. With an expected
position ``x``, the target end is ``E* = x - O + 1024`` and ``d = E* - E``. When
``d <= 0`` the expectation is dropped and the next block has 768 samples. Otherwise
the next block has

::

    delta = (768 - (d mod 768)) mod 768
    m     = 768 - min(32, delta)

new samples. Each block thus comes 32 samples nearer the target until the window end
meets it. A field sync 260,416 symbols after the last one is 339 blocks and 64 symbols
away, so the grid must lose 704 samples, which takes the last 22 blocks before the sync.

At a window end the sequencer first decides whether the block is a training block,
which may set a new expectation, and then computes the next block's length from the
expectation in force. ``TRAIN.OFFSET`` should not exceed ``1024 - L``; it is used as
written.

Schedule and throughput
-----------------------

The block period is ``768 / 10.762 MHz``, which is 8,563 cycles at 120 MHz and 8,920 at
125 MHz, so 120 MHz binds. The table gives the worst block, a training block, in cycles
after its window completes, with the sink always ready and two lanes.

==================================== ========== ===========
Pass                                 Two lanes  One lane
==================================== ========== ===========
Fill of both branches                570        570
Forward transforms                   1,360      2,720
Estimate and weights (training only) 1,070      1,070
Bin pass                             530        530
Inverse transform                    1,360      1,360
Canceller burst                      775        775
Total                                5,665      7,025
==================================== ========== ===========

The sink must take a block's symbols within 1,800 cycles of the first one offered,
one every 2.3 cycles on average. At that rate a training block with two lanes takes
about 6,700 cycles. The limit on the worst block from window completion to its last
symbol taken is 8,560 cycles.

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
first transfer after its release is therefore taken.

A reset of one domain alone leaves the other running. An access to the ``clk_dsp``
domain while it is in reset ends with an ERROR response. An access caught by a reset
of either side may or may not take place, but no other access ever does, because the
bridge's held address, data, write flag and read data have no reset and load only in
the handshake. The minimum length of each reset, and what it must clear, are given in
the interface specification, section Resets.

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
                                 limit, initialization
u_fill0/1      fde_fill          ring to bank group copy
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
count is the top parameter ``LANES``.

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
