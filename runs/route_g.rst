Route G: the reset's recovery paths stop the flow before detailed routing
========================================================================

Run G repeats run F's scripts on the RTL of commit 0a64b61, whose only change is a
wait condition in the register file, with the dsp_rst_n bound now naming the first flop
of its synchronizer. Synthesis, placement and the clock tree behave as in run F, but at
global route the flow's gate stops the run, because the worst setup slack is far below
its floor of -0.3 ns.

================================ ========== ==========
Figure                           Run F      Run G
================================ ========== ==========
Placed setup WNS (ns)            +0.57      +0.41
After the clock tree, setup (ns) +0.23      +0.22
After the clock tree, hold (ns)  +0.10      +0.10
At global route, setup (ns)      +0.03      -1.32
================================ ========== ==========

The worst paths are recovery checks of the clk_dsp reset, from the synchronizer's
second flop to the canceller's skid buffer and other distant registers::

    Startpoint: u_dsp_reset_sync.sync$_DFF_P_
    Endpoint: u_dfe.u_skid.entries[1][9]$_DFFE_PP0P_ (recovery check)
                              4.12    4.12   clock network delay (propagated)

The synchronizer's flop is clocked about 1.4 ns after the mean of the tree, and the
reset then crosses the die through a chain of small buffers that design repair built
for slew, not a balanced tree. A first attempt without the named flop in the bound
failed the same way (-1.87 ns) on the pin's path through the test multiplexer, which
the layout times because it leaves test_mode free. A further attempt with one
reset register for each region of the die failed too (-1.25 ns), because the regional
registers stayed beside the synchronizer, and was taken back.

The fix that remains is the one the plan asks for: a buffer tree for the reset, built
like a clock tree from a synchronizer placed near the middle of the die, with the
synchronizer's clock taken from the trunk. It has not been tried. Until then the
flow ends at global route and ``signoff/pending`` lists it.
