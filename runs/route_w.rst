Run W: the integrated design through sign-off
=============================================

Run W is run S (``route_s.rst``) taken past global route with the route stage's floor
at -1.0 ns, on 8 threads. It is the committed flow of commit 2a217a5 on the RTL of
commit 044229f, and ``make signoff`` from a clean checkout of that commit rebuilds it.
Runs X and Y each changed one thing to close the gap to sign-off, and neither was
kept.

Global route read -0.55 ns (TNS -6.83 ns). The routed repair and the hold ECO then
ended at +0.32 ns of setup and +0.12 ns of hold in the flow, with no router violation.
Sign-off's slack check on the finished database (slack, electrical, clocks, placement
and routing only) read::

    fail recovery/func/slow_1p08V_125C: -0.30049 ns (at least 0), u_dsp_reset_sync.sync$_DFF_P_/Q to u_bin.cycle[4]$_DFFE_PP0P_/RESET_B; 2 of 4228 endpoints miss, by 0.601 ns in all
    fail setup/func/slow_1p08V_125C: -0.16404 ns (at least 0), u_bin.p1_im[1][0]$_DFF_P_/Q to u_bin.z_q[1][30]$_DFF_P_/D; 28 of 26202 endpoints miss, by 1.921 ns in all
    PASS  clocks       16 of 16 items passed

No pin is within 10% of its capacitance limit, and the electrical check passes. The
setup misses are the bin pass's sums across rows 2 and 3, which the flow's own
extraction reads 0.48 ns lighter than sign-off does. The recovery path runs from the
reset synchronizer through 45 repeaters that placement repair put on the reset tree's
long nets, 8.3 ns from the synchronizer's clock pin to the register.

Runs X and Y
------------

Run X raised the routed repair's setup aim from 0.3 to 0.5 ns, to cover that gap. The
repair then ended at +0.17 ns in the flow and sign-off read -0.42 ns on 45 endpoints,
worse than run W. Run Y took the same aim on run U's floorplan (bin pass in the spine,
strip below row 1 closed) and read -0.28 ns on 13 setup endpoints and -0.60 ns on 26
recovery endpoints. Both aims went back to 0.3 ns.

Timing ECO at 120 MHz (trial)
-----------------------------

The 125 MHz ECO's round (``flow/eco125.tcl``) was run twice on run W's database with
the 8.333 ns period, each round sizing on sign-off's SPEF of the round before. These
rounds are trials outside ``make``:

========================= ============ ============ =========== ============
Figure                    Run W        Round 1      Round 2     Flow aim
========================= ============ ============ =========== ============
Setup WNS, slow (ns)      -0.164       -0.164       -0.102      0
Setup endpoints missing   28           13           5           0
Recovery WNS, slow (ns)   -0.300       met          met         0
Hold WNS, fast (ns)       +0.025       +0.041       +0.041      0
Instances changed         --           162          98          --
========================= ============ ============ =========== ============

Sign-off's slack and electrical checks ran on both rounds, with an uncommitted copy of
the configuration whose layout files name the round. Electrical passed on both. Round
2 left 5 endpoints of the bin pass (TNS -0.318 ns); a third round was not run.

Slack at 8.0 ns
---------------

For the 125 MHz stepping, ``make slack125`` timed run W at 8.0 ns on sign-off's SPEF
of run W (functional mode, slow corner for setup, both corners for hold):

=============== ========== ========== ========
Class           WNS (ns)   TNS (ns)   Failing
=============== ========== ========== ========
SRAM read       -0.048     -0.048     1
Multipliers     -0.194     -1.143     18
Read-back       met        0          0
Ports           -0.122     -0.122     1
Others          -0.636     -25.696    138
All             -0.636     -27.009    158
=============== ========== ========== ========

Hold meets at 8.0 ns at both corners. By endpoint, 75 of the 158 lie in the bin pass
(2 of them the recovery paths of the reset tree), 29 in the canceller, 27 in the
estimator, 18 in the lanes and 9 elsewhere. The worst is the reset tree's recovery
path into ``u_bin.cycle``, which misses at 8.333 ns too.

Layout figures of run W
-----------------------

======================================= ==================
Figure                                  Run W
======================================= ==================
Die                                     2,913 x 2,081 um
Standard cells, finished (no fill)      2,563,118 um2
Utilization outside the macros          62.8%
clk_dsp insertion, own report           2.332 ns (skew 0.560 ns)
hclk insertion, own report              1.140 ns (skew 0.044 ns)
clk_dsp mean arrival, sign-off          2.199 ns slow, 1.446 typical, 1.008 fast
Hold cells (SRAM, scan, other)          1,646, 1,808, 285 (41,486 um2)
Router violations                       0
Wire length                             10.98 m
======================================= ==================

The clock report reads the extracted wires with the 5% late derate. Run L carried
14,077 hold cells (129,744 um2); the routed repair and the ECO now keep 0.12 ns of
hold, and 0.2 ns at the SRAM inputs alone (``clock_tree.rst``). The layout's noise
estimate at the hold ECO warns on six nets, the worst ``dsp_reset_tree_l2_0_net`` (an
upper branch of the reset tree) at 0.70 of the supply.

Not run on run W in this record: the checks of sign-off other than those named above,
which the whole sign-off of the clean checkout runs.
