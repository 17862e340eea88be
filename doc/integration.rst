Hamadan-FDE integration notes
=============================

``hamadan_fde`` is delivered as one hard block with its own clock tree and power grid.
It takes samples from the front end on the west edge, hands symbols to the trellis
decoder on the east edge and is configured over AHB-Lite from the north. These notes
give what the chip has to provide around it. The behaviour at the ports is in the
interface specification.

Clocks
------

``clk_dsp`` runs at 120 MHz in the current stepping and at 125 MHz in the next one.
``hclk`` runs at 50 MHz and has no phase or frequency relation to ``clk_dsp``. Every
path between the two stays inside the block, through its register bridge and two-flop
synchronizers, so the chip declares the two clocks asynchronous and times nothing
between them. In scan shift both clocks run at 25 MHz on their own ports.

The stream ports have no retiming registers. The front end and the trellis decoder
must therefore be clocked from the same point of the ``clk_dsp`` tree as the block and
balanced to the block's mean clock arrival. Inside the block the insertion delay is at
most 3.0 ns. The mean arrival at the block's registers, the point to balance the front
end and the trellis decoder to, was measured by sign-off on run AW, the 120 MHz database
of the mended register bridge built with the 125 MHz stepping's margin, on run AS, the
database of release 2.1, on run AQ, the database of release 2.0 with the larger clock
tree cells, on run AK, run AQ's layout before the closure balanced the clock taps again,
and on run Z, the database of release 1.1:

===================== ============ =========== =========== ===========
Clock                 Database     Slow        Typical     Fast
===================== ============ =========== =========== ===========
``clk_dsp``           run AW       2.257 ns    1.458 ns    0.994 ns
``hclk``              run AW       1.033 ns    0.662 ns    0.452 ns
``clk_dsp``           run AS       2.353 ns    1.523 ns    1.041 ns
``hclk``              run AS       1.162 ns    0.744 ns    0.508 ns
``clk_dsp``           run AQ       2.307 ns    1.507 ns    1.044 ns
``hclk``              run AQ       1.219 ns    0.784 ns    0.534 ns
``clk_dsp``           run AK       2.310 ns    1.508 ns    1.045 ns
``hclk``              run AK       1.219 ns    0.784 ns    0.534 ns
``clk_dsp``           run Z        2.201 ns    1.447 ns    1.008 ns
``hclk``              run Z        1.091 ns    0.705 ns    0.482 ns
===================== ============ =========== =========== ===========

On run AW the latest ``clk_dsp`` arrival is 2.653 ns at the slow corner with the 5%
late derate, and the skew over all 12,318 sinks, the 23 SRAM clock pins included, is
0.560 ns, within the 0.6 ns that the block aims at. Both figures are the project's clock
report on sign-off's SPEF of the closed database, the extraction that the hand-off views
carry; the layout's own extraction reads 0.555 ns. Sign-off's own skew figure, 0.425 ns,
leaves the SRAM clock pins out. Earlier databases were balanced and reported on the
layout's own extraction, whose cuts had a tenth of the kit's resistance: run AS read
0.553 ns there, and run AU, run AS with its ties returned, 0.819 ns on sign-off's SPEF.
Each database's timing views carry its own arrivals, so the chip balances to the views
that it takes.

Resets
------

``hresetn`` may be asserted at any time and must be released synchronously to
``hclk``, as AHB-Lite requires. The block has no synchronizer on it, so its recovery
and removal are timed from the port.

``dsp_rst_n`` may be asserted and released at any time. The block takes both edges
through a two-flop synchronizer, and ``clk_dsp`` must keep running while it is low.

Either reset may be used alone, and the other domain keeps working. Both have minimum
lengths, given in the interface specification, section Resets. After a ``dsp_rst_n``
release the block runs an initialization pass of about 512 cycles, during which
``s_axis_tready`` stays low.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers. An input
budget is the share of the period that the chip may use before the pin, and an output
budget the share that it needs after the pin. The block is timed with sg13g2_buf_2
driving every input and 10 fF on every output, so a larger load needs a buffer on the
chip side.

========================================== ======== ==================== ======== ========
Ports                                      Clock    Budget               120 MHz  125 MHz
========================================== ======== ==================== ======== ========
``s_axis`` inputs and ``m_axis_tready``    clk_dsp  input, 40%           3.33 ns  3.20 ns
``m_axis`` outputs and ``s_axis_tready``   clk_dsp  output, 45%          3.75 ns  3.60 ns
AHB-Lite inputs                            hclk     input                10 ns    10 ns
AHB-Lite outputs and ``irq``               hclk     output               10 ns    10 ns
``scan_in``, ``scan_en``, ``test_mode``    both     input, 40% of 40 ns  16 ns    16 ns
``scan_out``                               both     output, 40% of 40 ns 16 ns    16 ns
========================================== ======== ==================== ======== ========

Front end and trellis decoder
-----------------------------

The front end must hold a sample while ``s_axis_tready`` is low. That happens during the
initialization pass and when the block has fallen behind, which in normal operation
only a slow sink can cause.

The trellis decoder may stall ``m_axis`` at any time, but on average it must keep up.
It must take each block's symbols within 1,500 ``clk_dsp`` cycles of the first one
offered, which is one symbol every 1.95 cycles. A block arrives as a burst, and the
block never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``. The rate is
tighter than the symbol rate alone would need, because the estimation job of each
training window runs in the time that the decoder leaves between bursts. A decoder that
is slower than this does not lose symbols, but the jobs are then skipped
(``STATUS.SKIP_COUNT`` rises) and the weights stop following the channel.

Training and the guard
----------------------

The estimate is formed from the training segment and two guards around it, ``D``
symbols before and ``DELAY.GUARD`` symbols after it. The guard after it should cover
the longest postcursor echo expected, because an echo beyond it leaves an error in
every estimate that smoothing does not remove, while a longer guard lets more data
into each estimate, which smoothing does remove. The specification, section Estimate
errors, gives both errors for echoes of 20 to 200 symbols. The registers ``TRAIN`` and
``DELAY`` are bounded together so that an expected segment ends, with its guard, by
window point 747. Software programs them in the order that the interface specification
gives (``DELAY`` as 0, then ``TRAIN``, then ``DELAY``) and reads them back to see what
was stored. For a field sync (``TRAIN.LEN`` 578) and ``D`` = 32 the longest guard is
138 symbols, with ``TRAIN.OFFSET`` at 32.

A short segment needs ``TRAIN.OFFSET + TRAIN.LEN >= 257``, which the bounds do not
enforce: at the reset offset of 64, a segment of 64 symbols also fits whole in the
window before its target and its job is always skipped. With the sum at 257 or more,
shortening brings the grid to the target and every expected segment's job runs. With a
training period of only a few blocks, as in the model's test of this rule (2,240
symbols), shortening needs five segments to get there and their jobs are skipped. With
a field's period the grid meets the target long before the next segment.

Using the estimator
-------------------

Each raw estimate carries the data symbols of its guards, and for a field sync that
leak is only 5 dB below the channel (specification, section Estimate errors). Used as
the block leaves it, the estimator therefore makes the decisions worse than the
canceller alone on almost every channel. The leak is spread over the whole response,
while the channel can only lie on the ``D + G + 1`` points that the job's span holds,
so software removes most of it after every job. The estimator's rotation places the
main path at point ``-D`` of the estimate's response, which puts the span on points
``-2D`` to ``G - D`` (modulo 1024). After each ``TRAIN_DONE`` interrupt, software:

1. writes ``CTRL`` with ``EST_ENABLE`` clear, which is answered once no estimator pass
   runs,
2. reads EMEM0 and EMEM1,
3. transforms each branch's 1,024 bins back to the time domain, zeros every point
   outside the span, transforms forward again and rounds each part to 16 bits,
4. writes the result to EMEM0 and EMEM1, and to WMEM0 and WMEM1 the weights of the
   specification's section Estimator computed from it, with the same ``SIGMA2``,
5. writes ``CTRL`` with ``EST_ENABLE`` set again.

The next job smooths its raw estimate into the windowed one, so the estimate keeps
only the span. A window of one raw field-sync estimate takes its leak from -4.9 to
-17.0 dB, and an echo inside the guard keeps its points (``model/study_software.py
errors``). The update takes 2,048 reads and 4,096 writes. At about twelve ``hclk``
cycles a transfer (interface specification, section AHB-Lite transfers) that is about
1.5 ms at 50 MHz, or some 20 blocks. An access that meets a pass of the engine waits
for it or delays its start by one access, about ten cycles (interface specification,
section Requests that meet), which the idle time of each block absorbs. The blocks
that the engine processes meanwhile use weights that may be partly old and partly new,
which is a short transient. A segment whose job falls due while the bit is clear is
not estimated unless the bit is set again by window point 748 of its window, and it is
not counted while the bit stays clear, so the update must end before the next segment.
A field's period leaves ample time. A mobile training period of a few blocks does not,
and for segments that short the window gains little.

The settings that go with it are a regularized reference,
``R[k] = 2^(13 + RS) conj(S[k]) / (|S[k]|^2 + P / 10)`` with ``P`` the mean of
``|S|^2`` over the bins, a ``SIGMA2`` of 2^24 at the workload's levels, a canceller step of 2, whose taps then do
not walk away during the first syncs, and ``EST.SMOOTH`` started at 3 and raised by
one every fourth job up to 7. The regularized reference acquires faster but leaves a
bias of about -16 dB in the estimate. The specified reference, with the workload's
``SIGMA2`` of 2^22, acquires more slowly and ends near -22 dB. The reference model
gives these shares of wrong decisions in training periods 2, 3, 5 and 13 and over
periods 41 to 48, with one field sync every three blocks, each period ending with its
sync's block, and the workload's noise (record Estimator over many field syncs,
section The window in software):

========== ============================== ====== ====== ====== ====== ========
Channels   Equalizer                      2      3      5      13     41-48
========== ============================== ====== ====== ====== ====== ========
workload   canceller alone, step 8        41.3%  41.7%  45.6%  8.2%   0.00%
workload   estimator, regularized         3.8%   0.9%   0.3%   0.3%   0.12%
workload   estimator, specified reference 19.2%  6.9%   1.0%   0.4%   0.06%
pre-echo   canceller alone, step 8        57.3%  57.0%  57.5%  58.2%  57.7%
pre-echo   estimator, regularized         17.9%  10.9%  4.1%   2.0%   1.11%
pre-echo   estimator, specified reference 34.6%  26.3%  13.5%  1.7%   0.45%
========== ============================== ====== ====== ====== ====== ========

So the estimator acquires a field-sync channel within two or three syncs, where the
canceller alone needs about 13, and it is the only way to equalize a pre-echo. On a
channel of postcursor echoes alone the canceller alone ends with no wrong decisions,
which the estimator's residual error does not reach. The testbench runs the procedure
on the RTL in case software_window (run ``misses``), a pre-echo channel with three
field syncs and the regularized reference, where 10.4% of the decisions after the
second sync miss against 64.1% with the estimator disabled. Mobile segments of 64 to
300 symbols carry nearly as many data symbols in their guards as in the segment, and on
the testbench's mobile cases the estimator stays worse than the canceller alone with
the window too.

The block is built with two butterfly lanes only. One lane cannot serve the estimation
job within the block period.

AHB-Lite and interrupt
----------------------

The block needs a 64 KiB region and answers word transfers only. Other sizes get an
ERROR response. A transfer takes several wait states because it crosses into the
``clk_dsp`` domain. ``irq`` is an active-high level in the ``hclk`` domain and is
connected to a level-sensitive input of the interrupt controller.

Scan
----

There are 16 scan chains, 15 on ``clk_dsp`` and one on ``hclk``, balanced within each
domain. No chain crosses between the domains. ``scan_en`` and ``test_mode`` are both
high in scan shift and both low in functional use. In test mode every clock gate is
open, the ``clk_dsp`` reset comes straight from ``dsp_rst_n`` and the SRAMs are held
disabled. Chain lengths and order come with the netlist.

Pins and power
--------------

Samples enter on the west edge and symbols leave on the east. AHB-Lite, the clocks and
the resets are on the north edge, and the scan ports on the south. Signals use Metal1
to Metal5.

The supply pins are TopMetal1 straps running north to south over the whole core,
2.2 um wide, with VDD and VSS alternating every 37.8 um. TopMetal2 is left free, and
the chip's grid connects to the straps from there. The block's IR drop is computed
for a chip grid whose TopMetal2 straps cross the block east to west, VDD and VSS
alternating every 151.2 um (VDD at 75.6 um from the block's south edge, VSS at
226.8 um), each joining every TopMetal1 strap of its own net where the two cross. A
chip grid at that pitch or finer keeps the block within its own budget of 3% static
drop on each rail, measured from those crossings. The chip's drop up to the crossings
adds to it, so the chip must budget its own share on top.

Steppings and views
-------------------

The 120 MHz stepping is the database that ``make`` builds from the frozen RTL and
scripts, including the three rounds of the timing closure (``build/close/round_3``).
Release 1.1 hands over run Z, signed off, release 2.0 run AQ, which passes sign-off at
120 MHz but misses its utilization aim, release 2.1 run AS and release 2.2 run AW. The
flow builds run AW from the RTL of commit 52b0199, whose register bridge is mended for both resets
ending close together, and run AW passes sign-off at 120 MHz with utilization at 62.6%
(README). The 125 MHz stepping is a timing ECO on that closed database, made by
resizing, buffering and legal moves in rounds (``make eco125-round ROUND=N``), with
logic, macros and the clock tree unchanged. It is chosen by taking the views of its
last signed-off round. Run AW meets 8.0 ns with no change (+0.133 ns of setup on the
layout's timer on sign-off's SPEF), so its round W1 touches nothing, and sign-off's
frozen check cannot judge a round that equals its frozen database; every other check
of the stepping passes on it. On run AS, round S1 resizes 10 cells and moves 3, and its
sign-off passes at 8.0 ns with +0.050 ns of setup. On run AQ round Q1 met 8.0 ns without
a change, like round W1, and on run Z the best round, B1, missed setup by 0.376 ns.

``make handoff`` writes the views of each stepping into ``build/handoff/120`` and
``build/handoff/125``: the GDS merged with the cells' and SRAMs' layouts, a LEF
abstract (signal pins on Metal2 and Metal3, supply straps on TopMetal1, blockages on
Metal1 to Metal5), Liberty models of the functional mode at the slow, typical and fast
corners, each written in a session of its own, the layout netlist, sign-off's SPEF of
each corner, and the constraints of both modes with the port budgets as plain numbers
(``runs/handoff.rst``).
