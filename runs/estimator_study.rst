Estimator over many field syncs
===============================

The bench cases hold one to three training segments, and with the estimator enabled
their decisions miss more often than with it disabled (``signoff/pending``, rows
``miss-rate-*``). To see whether more segments would turn this round, the reference
model ran the workload's channels and noise with 24 field syncs, one every three
blocks, once with the estimator enabled and once disabled::

    cd model && python3 study_convergence.py 24 2
    cd model && python3 study_convergence.py 24 4

Each figure is the share of decisions that miss over one training period, from the
model of the commit that added ``model/study_convergence.py``. Every job ran.

========================= ======= ======= ======= ======= ======= ======= =======
Period                    1       4       8       12      16      20      24
========================= ======= ======= ======= ======= ======= ======= =======
Estimator on, SMOOTH 2    56.1%   52.7%   47.9%   48.4%   40.5%   42.6%   38.0%
Estimator on, SMOOTH 4    56.1%   62.1%   59.3%   53.4%   48.8%   43.4%   47.8%
Estimator off             53.8%   38.1%   33.6%   34.9%   30.3%   0.0%    0.0%
========================= ======= ======= ======= ======= ======= ======= =======

With the estimator off, the canceller adapts on its own and its decisions are clean
from period 18 on. With it on, the weights from the segment's estimate leave the
equalized output too noisy for the canceller to converge, and after 24 syncs the
decisions still miss on about 40% of symbols at either smoothing. The workload's second
branch has an echo at 110 symbols, past the reset guard of 64, whose loss is the same in
every estimate and is not averaged down. Whether that loss or the leak of the data in
the guards is the larger part was not measured. The estimate of the amendment is therefore not yet good enough to
enable in a receiver, and design review case S1 stays open.

Not run: other guards, noise levels or channels, and any run on the RTL (the bench
matches the model on every case it holds, bench run ``misses``).
