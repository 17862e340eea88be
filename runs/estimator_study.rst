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
What would close it is an estimate with less leak. By reasoning, not by a run: keeping
only the 96 points of the channel's span in the time domain (an inverse and a forward
transform of the estimate) would take about 10 dB off a raw estimate, but needs about
2,650 more cycles in each job, which the idle time before the training window completes
does not have.

Not run: other guards, noise levels or channels, a canceller step that starts small and
grows, and any run on the RTL (the bench matches the model on every case it holds,
bench run ``misses``).
