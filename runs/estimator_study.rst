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

The figures are from that script, the window columns at the commit that corrects its span. With ``plain`` it
reproduces the specification's errors and the listed miss rates exactly. One raw
estimate, guard 64, -6 dB echo at 20 and 150 symbols (leak / loss in dB):

=============== ============= ============= ============= =============
Variant         L 578, 20     L 578, 150    L 64, 20      L 64, 150
=============== ============= ============= ============= =============
plain           -4.9 / -34.0  -4.0 / -11.4  +4.7 / -33.4  +5.1 / -7.0
regularized     -8.3 / -14.0  -7.5 / -11.2  +1.8 / -10.9  +2.3 / -5.9
window          -17.0 / -44.4 -15.2 / -6.9  +0.8 / -40.3  +1.4 / -7.0
both            -22.1 / -16.3 -19.5 / -6.6  -2.0 / -11.3  -1.2 / -6.0
=============== ============= ============= ============= =============

The window of the script's first version kept points ``-D`` to ``GUARD`` of the raw
estimate's response, one ``D`` too late, since the estimator's rotation puts the main
path at point ``-D``. It cut the precursors and kept ``D`` points of leak after the
guard. The window and both columns are from the corrected script, which calls the
model's ``windowed_estimate`` and keeps points ``-2D`` to ``GUARD - D``. The first
version had pre_echo at 62.4% with the window against 24.6% now.

Decision miss rates from the block after the second segment, with the estimator
disabled and enabled; the last column also sets every case's ``SIGMA2`` to 2^24:

=============== ======== ======= =========== ======= ======= ===============
Case            Disabled Plain   Regularized Window  Both    Both, SIGMA2
                                                             2^24
=============== ======== ======= =========== ======= ======= ===============
workload        41.8%    53.4%   57.5%       34.5%   35.0%   1.2%
first_train     18.4%    70.4%   71.9%       52.6%   46.0%   34.5%
straddle        22.1%    65.1%   71.1%       15.1%   28.8%   0.7%
two_marks       0.0%     74.2%   77.2%       57.9%   50.7%   37.4%
overlap         0.0%     39.3%   39.6%       38.3%   37.7%   35.4%
odd_start       0.0%     67.1%   72.7%       45.7%   42.2%   28.7%
sigma_floor     43.0%    88.5%   88.5%       88.5%   88.5%   86.6%
sigma_max       79.3%    86.7%   83.5%       78.5%   82.3%   79.6%
single_bin      14.1%    87.1%   87.1%       87.0%   87.0%   85.3%
pre_echo        66.4%    60.1%   68.2%       24.6%   36.6%   12.5%
long_echo       47.4%    78.3%   78.3%       69.2%   71.9%   66.7%
stall_data      0.0%     0.0%    0.0%        0.0%    0.0%    0.0%
guard_echo      65.1%    75.3%   78.1%       64.9%   60.6%   57.6%
largest_offset  0.0%     72.7%   75.7%       43.6%   42.9%   24.6%
unexpected_skip 0.0%     24.7%   25.4%       16.6%   15.6%   13.6%
odd_offset      0.0%     70.4%   72.2%       39.4%   37.5%   20.1%
=============== ======== ======= =========== ======= ======= ===============

The regularized reference trades leak for loss and takes less than 3 dB off the sum of
the two errors of one estimate, which is not enough: the decisions get worse on most
cases. It is not recommended.

The window takes 12 dB off a field sync's leak, and with the regularized reference
and ``SIGMA2`` at 2^24 two or three field syncs give decisions that beat the canceller
alone (workload 1.2% against 41.8%, straddle 0.7% against 22.1%, pre_echo 12.5% against
66.4%). The mobile segments of 64 and 300 symbols keep a leak near 0 dB, since their
guards hold nearly as many data symbols as the segment, and with them the
estimator-enabled equalizer stays worse than the canceller alone, which clears those
cases' postcursor echoes by itself. So even the window would not meet case S1's test on
every case: short segments need many more estimates averaged, which no change to the
job alone gives. ``sigma_floor``, ``sigma_max`` and ``single_bin`` test register and
arithmetic corners with references of their own, and the ``SIGMA2`` column overrides
what the first two test.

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

The window in software
----------------------

The window does not have to wait for a plan change. Software can read both estimate
memories after each job, window them and write them back with their weights, and the
next job then smooths into the windowed estimate (integration notes, section Using
the estimator). By linearity this equals windowing every raw estimate, except that the
training block itself still uses the weights of the unwindowed estimate. The model
does it in ``Equalizer.software_window``, applied between two blocks, and
``model/study_software.py`` runs it::

    cd model && python3 study_software.py errors
    cd model && python3 study_software.py syncs 48 CHANNEL SETTING   # workload or pre_echo
    cd model && python3 study_software.py cases

Forty-eight field syncs, one every three blocks, with the workload's noise, through the
workload's channels (postcursors up to 110 symbols) and through the pre_echo case's
(0.3 at 20 symbols before the main path, ``D`` = 80). Each figure is the share of
wrong decisions in one training period, which ends with its sync's block. With the
estimator, software windows after every job, the canceller's step is 2 and
``EST.SMOOTH`` starts at 3 and rises by one every fourth job up to 7. The regularized
setting loads the reference of the section above with ``SIGMA2`` at 2^24, and the
specified one the specification's reference with the workload's ``SIGMA2`` of 2^22.
The error is that of both smoothed estimates against the exact channels after the
48th job. Figures from the script at the commit that adds it:

========== ========================= ====== ====== ====== ====== ======== ========
Channels   Equalizer                 2      3      5      13     41-48    Error
========== ========================= ====== ====== ====== ====== ======== ========
workload   canceller alone, step 8   41.3%  41.7%  45.6%  8.2%   0.00%    --
workload   canceller alone, step 2   42.4%  43.6%  43.6%  44.3%  43.3%    --
workload   estimator, regularized    3.8%   0.9%   0.3%   0.3%   0.12%    -15.6 dB
workload   estimator, specified      19.2%  6.9%   1.0%   0.4%   0.06%    -21.9 dB
pre_echo   canceller alone, step 8   57.3%  57.0%  57.5%  58.2%  57.7%    --
pre_echo   canceller alone, step 2   63.8%  64.6%  63.1%  63.5%  59.4%    --
pre_echo   estimator, regularized    17.9%  10.9%  4.1%   2.0%   1.11%    -16.0 dB
pre_echo   estimator, specified      34.6%  26.3%  13.5%  1.7%   0.45%    -22.3 dB
========== ========================= ====== ====== ====== ====== ======== ========

With the window the estimator works. It acquires the workload's channels in two or
three syncs, where the canceller alone takes 13, and it equalizes the pre-echo, which
the canceller alone never does. The regularized reference acquires fastest, and its
bias of about -16 dB (the loss of the table above) then sets a floor of about 0.1% and
1%. The specified reference acquires more slowly and ends lower. On the workload's
channels, which hold postcursors only, the canceller alone ends with no wrong decision
at all, which neither setting reaches. A receiver could start with the regularized
reference and load the specified one once the decisions have settled, which was not
run.

The bench's cases with the window after every job, as the case sets the estimator
(window), and with the regularized reference and ``SIGMA2`` at 2^24 as well:

=============== ======== ======== ======== ================
Case            Disabled As set   Window   Window, regular-
                                           ized, SIGMA2
                                           2^24
=============== ======== ======== ======== ================
workload        41.8%    53.4%    29.3%    9.5%
first_train     18.4%    70.4%    53.1%    33.2%
straddle        22.1%    65.1%    18.5%    3.9%
two_marks       0.0%     74.2%    56.4%    34.0%
overlap         0.0%     39.3%    39.3%    38.2%
odd_start       0.0%     67.1%    41.3%    27.6%
sigma_floor     43.0%    88.5%    88.5%    88.5%
sigma_max       79.3%    86.7%    77.9%    79.4%
single_bin      14.1%    87.1%    86.6%    86.6%
pre_echo        66.4%    60.1%    41.5%    29.4%
long_echo       47.4%    78.3%    69.6%    66.3%
stall_data      0.0%     0.0%     0.0%     0.0%
guard_echo      65.1%    75.3%    66.3%    55.0%
largest_offset  0.0%     72.7%    45.4%    24.1%
unexpected_skip 0.0%     24.7%    24.7%    24.1%
odd_offset      0.0%     70.4%    40.7%    21.2%
software_window 64.1%    60.9%    10.4%    10.4%
=============== ======== ======== ======== ================

These cases hold one to three segments, so the figures are those of acquisition. With
the full setting the field-sync cases with multipath (workload, straddle, pre_echo,
guard_echo) miss less than with the estimator disabled, and the mobile cases and
first_train do not. Seven of the mobile cases miss on no decision with the estimator
disabled, which no estimator can better. The window after the training block also
helps less than the window of each raw estimate in the section above (workload 9.5%
against 1.2%), because the training block's own output, made with the unwindowed
weights, already moves the canceller's taps.

The case software_window was added to the bench cases so that the RTL runs the
procedure. The testbench holds the source after blocks 1 and 4, reads EMEM0 and EMEM1
over AHB and compares them with the model, writes the model's windowed estimates and
weights, and compares every symbol that follows with the model (run ``misses``).

Not run: the window with a guard other than the case's, other ``SMOOTH`` schedules, a
switch of reference after acquisition, mobile training periods, and the weights'
transient while software writes WMEM during a block.
