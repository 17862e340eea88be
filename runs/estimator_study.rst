Estimator over many field syncs
===============================

The bench cases hold one to three training segments, and with the estimator enabled
their decisions miss more often than with it disabled (``signoff/pending``, rows
``miss-rate-*``). To see whether more segments turn this round, the reference model
ran the workload's channels and noise with 48 field syncs, one every three blocks, with
the estimator enabled and disabled, at smoothing shifts 2 to 4 and at three settings
of the canceller: its workload step of 8, a step of 2, and adaptation off (taps held
at zero)::

    cd model && python3 study_convergence.py 48 SMOOTH STEP      # STEP 0 clears DFE_ADAPT

Each figure is the share of decisions that miss over one training period, from the
model of the commit that gave ``model/study_convergence.py`` its STEP argument. Every
job ran. The last column is the mean over periods 41 to 48, and the error is that of
the smoothed estimates against the exact channels of both branches after the 48th job.

=================== ========= ======= ======= ======= ======= ======= ======= ======= ========
Estimator, SMOOTH   Canceller Period  Period  Period  Period  Period  Period  Period  Periods
(estimate error)    step      1       8       16      24      32      40      48      41-48
=================== ========= ======= ======= ======= ======= ======= ======= ======= ========
on, 2 (-16.3 dB)    2         54.5%   28.9%   17.6%   10.7%   15.7%   20.1%   17.0%   14.8%
on, 3 (-18.8 dB)    8         54.0%   54.6%   45.6%   43.8%   48.1%   43.5%   42.5%   40.4%
on, 3               2         54.5%   42.6%   11.0%   5.0%    4.0%    7.8%    6.7%    5.0%
on, 3               off       53.8%   39.4%   9.7%    5.3%    3.7%    7.2%    6.9%    4.5%
on, 4 (-20.5 dB)    8         54.0%   58.6%   48.5%   43.2%   37.0%   39.0%   39.5%   41.6%
on, 4               2         54.5%   54.4%   35.7%   23.8%   8.1%    6.2%    5.4%    3.5%
on, 4               off       53.8%   54.7%   31.8%   19.0%   8.3%    5.1%    5.8%    3.2%
off                 8         49.7%   40.4%   0.0%    0.0%    0.0%    0.0%    0.0%    0.0%
off                 2         49.8%   43.5%   43.2%   44.2%   44.2%   42.5%   44.8%   43.3%
off                 off       52.0%   52.2%   52.2%   52.1%   51.0%   51.5%   52.7%   51.7%
=================== ========= ======= ======= ======= ======= ======= ======= ======= ========

Three things follow from the table.

The estimate converges as the specification's section Estimate errors predicts. One raw
estimate of the workload is about 4 dB below the channel, since the 96 data symbols in
the guards leak in through the bins where the sync's spectrum is weak. Smoothing at
shift 4 brings it to -20.5 dB after 48 syncs, close to the 15 dB that averaging over
2^5 - 1 estimates should gain. The echo at 110 symbols on branch 1, beyond the reset
guard of 64, is 0.08 of the main path and adds little.

With the canceller's step of 8, the estimator never helps. With the estimator enabled,
the equalized output of the first syncs is poor, the canceller's decisions are wrong
on about half of the symbols, and sign-LMS then moves each tap by 8 counts a symbol with
a sign that is mostly noise. The taps walk away and stay there, and the decisions keep
missing on about 40% however good the estimate becomes. The same step is what lets the
canceller alone clear branch 0's echoes when the estimator is disabled.

With a step of 2 or with adaptation off, the estimator-enabled equalizer converges: at
shift 3 or 4 the decisions miss on 3 to 5% of symbols over the last eight periods,
where the estimate error is -19 to -20 dB. The same settings with the estimator disabled
leave branch 0's echoes in place and miss on 43 to 52%. Two scratch runs of six syncs,
with ``Equalizer.estimate`` changed and not committed, show where the step of 8 goes
wrong: with every job's estimate replaced by the exact channels, the decisions missed
on 0% from the second period at step 8; with it replaced by the estimate smoothed over
40 syncs at shift 4, they missed on 4 to 7% at step 8 and 1 to 4% with adaptation off.
A good estimate from the start therefore does not lock the canceller.

So no single setting of this workload makes the estimator-enabled equalizer beat the
canceller alone, which reaches 0% from period 14 at step 8. With the estimator enabled,
a receiver needs a small canceller step and 30 to 40 field syncs (about one second)
before the decisions settle, and they then still miss on a few percent of symbols,
which the trellis decoder has to absorb. Design review case S1 therefore stays open.
What would close it is an estimate with less leak. Keeping only the guarded span's
points in the time domain (an inverse and a forward transform of the estimate) takes
12 dB off a raw estimate of a field sync (next section), but needs about 2,650 more
cycles in each job, which the idle time before the training window completes does not
have.

Not run: other guards, noise levels or channels, a canceller step that starts small and
grows, and any run on the RTL (the bench matches the model on every case it holds,
bench run ``misses``).

Two changes to the job's estimate
---------------------------------

What would close case S1 was then measured instead of reasoned. ``model/study_leak.py``
runs the model's estimate-error function and every multipath case of the testbench with
one of two changes to each job's raw estimate:

* a regularized reference, ``R = 2^(13 + RS) conj(S) / (|S|^2 + 0.1 mean |S|^2)``,
  which software could load in place of the specified one and which takes the weight
  off the bins where the segment's spectrum is weak;
* a time-domain window: the raw estimate transformed back, kept on the ``D + GUARD + 1``
  points of the guarded span and transformed forward again. The window runs in
  floating point in the study. In the block it would need an inverse and a forward
  transform of both branches in every job, at least 2,650 more cycles, which the job
  limit of the specification's section Start and skip does not leave. It is therefore
  a change of the plan's job budget.

::

    cd model && python3 study_leak.py VARIANT [ALPHA] [SIGMA2]    # plain, regularized, window, both, binomial

The figures are from that script at the commit that adds it. With ``plain`` it
reproduces the specification's errors and the listed miss rates exactly. One raw
estimate, guard 64, -6 dB echo at 20 and 150 symbols (leak / loss in dB):

=============== ============= ============= ============= =============
Variant         L 578, 20     L 578, 150    L 64, 20      L 64, 150
=============== ============= ============= ============= =============
plain           -4.9 / -34.0  -4.0 / -11.4  +4.7 / -33.4  +5.1 / -7.0
regularized     -8.3 / -14.0  -7.5 / -11.2  +1.8 / -10.9  +2.3 / -5.9
window          -16.7 / -44.4 -15.2 / -6.9  +1.7 / -40.5  +2.1 / -7.0
both            -21.5 / -16.3 -19.4 / -6.6  -1.0 / -12.0  -0.4 / -6.1
=============== ============= ============= ============= =============

Decision miss rates from the block after the second segment, with the estimator
disabled and enabled; the last column also sets every case's ``SIGMA2`` to 2^24:

=============== ======== ======= =========== ======= ======= ===============
Case            Disabled Plain   Regularized Window  Both    Both, SIGMA2
                                                             2^24
=============== ======== ======= =========== ======= ======= ===============
workload        41.8%    53.4%   57.5%       28.8%   24.6%   2.3%
first_train     18.4%    70.4%   71.9%       53.3%   47.3%   30.1%
straddle        22.1%    65.1%   71.1%       21.3%   28.4%   2.4%
two_marks       0.0%     74.2%   77.2%       54.8%   50.5%   37.1%
overlap         0.0%     39.3%   39.6%       39.0%   39.8%   37.4%
odd_start       0.0%     67.1%   72.7%       43.8%   41.3%   28.1%
sigma_floor     43.0%    88.5%   88.5%       88.5%   88.5%   86.7%
sigma_max       79.3%    86.7%   83.5%       78.8%   83.1%   79.6%
single_bin      14.1%    87.1%   87.1%       87.4%   87.4%   85.3%
pre_echo        66.4%    60.1%   68.2%       62.4%   60.5%   61.3%
long_echo       47.4%    78.3%   78.3%       70.9%   70.8%   67.6%
stall_data      0.0%     0.0%    0.0%        0.0%    0.0%    0.0%
guard_echo      65.1%    75.3%   78.1%       65.1%   59.9%   54.1%
largest_offset  0.0%     72.7%   75.7%       51.8%   48.8%   33.6%
unexpected_skip 0.0%     24.7%   25.4%       18.3%   16.9%   13.9%
odd_offset      0.0%     70.4%   72.2%       41.0%   37.2%   24.4%
=============== ======== ======= =========== ======= ======= ===============

The regularized reference trades leak for loss and takes less than 3 dB off the sum of
the two errors of one estimate, which is not enough: the decisions get worse on most
cases. It is not recommended.

The window takes 12 dB off a field sync's leak, and with the regularized reference
and ``SIGMA2`` at 2^24 two or three field syncs give decisions that beat the canceller
alone (workload 2.3% against 41.8%, straddle 2.4% against 22.1%). The mobile segments
of 64 and 300 symbols keep a leak near 0 dB, since their guards hold nearly as many
data symbols as the segment, and with them the estimator-enabled equalizer stays worse
than the canceller alone, which clears those cases' postcursor echoes by itself. So
even the plan change would not meet case S1's test on every case: short segments need
many more estimates averaged, which no change to the job alone gives. ``sigma_floor``, ``sigma_max`` and ``single_bin`` test register
and arithmetic corners with references of their own, and the ``SIGMA2`` column
overrides what the first two test.

A cheaper relative of the window was run as well: ``binomial`` smooths each raw
estimate across bins with the kernel (1, 6, 15, 20, 15, 6, 1) / 64, which the estimator
pass could apply with shifts and adds as it streams the bins, without another cycle.
It is a cosine-power window in the time domain, so it keeps the response near the
main path and damps the leak elsewhere. It takes 7 dB off a field sync's leak (-12.2
dB at an echo of 20 symbols, -11.1 dB at 150) and 1 dB off a short segment's (+3.6 dB),
which is not enough: with the estimator enabled the workload misses on 36.8% against
41.8% disabled and pre_echo on 51.8% against 66.4%, but every other multipath case
stays worse than the canceller alone (straddle 49.6% against 22.1%, two_marks 70.5%
against 0.0%). With ``SIGMA2`` at 2^24 too, the workload goes to 43.9%. So no change
within the estimator pass's cycles was found that makes the estimator worth enabling.

Where the window could run
~~~~~~~~~~~~~~~~~~~~~~~~~~

By arithmetic from the specification's table in section Schedule and throughput, not
built or run: the window does not fit into the job, which already ends about 8,072
cycles after the previous window completed against the limit of 8,560, but it would
fit into the idle time of the two blocks that follow a training block, if it works on
the smoothed estimate in the estimate memories instead of on each raw one. At the
slowest sink a block leaves 8,563 - 5,233 = 3,330 idle cycles.

* First block after the training block: fill both bank groups from ``u_emem0`` and
  ``u_emem1`` (about 512 cycles, two bins a word), transform both back (2,654 cycles
  on lane 0, which alone has the inverse, or 1,327 if lane 1 were given it), and write
  the ``D + GUARD + 1`` points of the span back into the estimate memories with zeros
  elsewhere (about 100 cycles). That is about 3,270 cycles, 60 under the idle time,
  or about 1,940 with a second inverse lane.
* Second block: fill both groups from the estimate memories, transform forward (1,322)
  and run the weights part of the estimator pass on the result (1,052), about 2,890
  cycles.

The window is linear and leaves a windowed estimate as it is, so windowing the
smoothed estimate after each job gives the same estimates as windowing each raw one,
rounding aside. Only the training block and the block after it would still use weights
from the unwindowed estimate, and the job itself would stay as it is. This is a change of the plan
and the RTL (a new pass order in the sequencer, a fill from the estimate memories, a
write-back pass and the estimator pass without a new raw estimate), and the study's
figures say that it would make the estimator worth enabling for field syncs only.

Not run: the window in bit-exact arithmetic or on the RTL, other values of ``ALPHA``
than 0.1, other values of ``SIGMA2`` than 2^24, other kernels than the binomial one of
seven taps, and the 48-sync convergence run with any of these changes.
