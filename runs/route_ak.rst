Runs AA to AN: the floorplan by the data flow, aimed at 8.0 ns
===============================================================

These runs build the new 120 MHz database. Every layout stage reads ``clk_dsp`` at
8.0 ns with the 125 MHz stepping's uncertainty and port budgets, the bin pass and the
estimator's product are placed in groups (specification, section Floorplan), and the
reset and scan_en trees are built zone by zone. The netlist is the synthesis of the RTL
freeze 044229f, unchanged: its SHA-256 is 66e22c01ea8433177fb402d41bc7445b9196572209e900446ef3458f82217aa1
in every run, the same as run Z's. Slacks are at 8.0 ns from the flow's own estimate or
extraction unless sign-off is named. Runs AG and AH ran on 4 threads, and their
placement and global-route figures equalled those of the same settings on 8 threads.

Run AK, the routed database that the closure takes, is the committed flow of commit
51a2afc. Its closure with the taps balanced again is run AQ (``close_ao.rst``).

Results
-------

===== ================================== ======== ======= ======== ========== =============
Run   Change                             Place    Over    Global   Routed     Utilization
                                         WNS (ns) 100% of route    WNS (ns)
                                                  die     WNS (ns)
===== ================================== ======== ======= ======== ========== =============
AA    six groups, operand cones inside   +0.18    10.6%   --       --         --
AB    bin pass groups only               +0.22    4.1%    --       --         --
AC    AB and the estimator in the spine  +0.35    5.0%    --       --         --
AD    AC and both lanes' multipliers     +0.34    12.0%   --       --         --
AE    AC, zoned trees, spaced reset      +0.34    4.7%    -1.92    --         --
AF1   AB, zoned trees, root buffer       +0.34    4.9%    -2.74    --         --
AF2   AF1, strip under row 1 closed      +0.34    9.5%    -2.81    --         --
AF3   AF2, density 0.66                  +0.27    5.5%    -1.31    --         --
AF    AF3, losing rounds taken back      +0.27    5.5%    -0.64    -0.25      63.6%
AG    AF2 routed past a floor of -3.0    +0.34    9.5%    -2.81    -0.71      --
AH    AF3 without the reset's spacing    +0.27    5.5%    -1.75    --         --
AJ    AF and area recovery               +0.27    5.5%    -0.64    -0.31      63.6%
AK    AJ and the estimator in band B     +0.31    9.2%    +0.11    +0.31      64.0%
AL    AK, area spent from slack          +0.31    --      -3.72    --         --
AM    AK, lower price of area            +0.28    --      -0.31    +0.32      63.9%
AN    AK, routed margin 0.2 ns           +0.31    9.2%    -0.64    +0.21      63.4%
===== ================================== ======== ======= ======== ========== =============

"Over 100% of die" is the share of the die that global routing after placement finds
above what detailed routing can fill. The global-route WNS is the one that the route
stage judged, after its repair, and its gate stops a run below -1.0 ns.

What each run showed
--------------------

The groups are closed to other cells while the placer runs, so their area counts
against everything else. With the operand registers' cones inside (AA), the banks' read
multiplexers went east with the multipliers, and 128-bit buses crossed each band. With
both lanes' multipliers in boxes (AD), 780,000 um2 of bands A and B was closed to the
rest of the lanes and the fill, and global routing overflowed on 2,176 gcell edges.
Neither was kept. An estimator box in the spine beside ``u_ref`` (AC, AE) pushed the
bridge into band C, and global routing detoured the bridge's paths into ``u_regs``
around the corner where band C meets the register file's region (-1.92 ns).

Runs AF1 to AF3 failed the route stage's gate on paths that leave and re-enter a band.
In AF1 the bin pass's ``cycle`` register in band A reached bank 2's read address through
cells in bands B and C (-2.74 ns), and in AF2 some of lane 0's multiplier sat in the
strip under row 1's banks, which the router reaches only around the banks (-2.23 ns).
Closing that strip (AF2) crowded band A. A placement density of 0.66 (AF3) brought the
crowded share back to 5.5%, but each repair round on the global routes could lose what
the one before had won: AF3 read -2.20, -1.96, -0.64 and then -1.31 ns, and the last
round stood. The route stage now runs each round as a trial and takes back one that
loses, and run AF kept -0.64 ns. Detailed routing then ended at -0.25 ns, and sign-off
read -0.339 ns at 8.333 ns on 58 endpoints, the estimator's products with the reference
(``u_est.y_q`` to ``yr_im``) first. A closure round at 8.0 ns on that database stopped
at -0.70 ns and was not continued.

Run AK groups the estimator's product in band B, beside branch 1 of the bin pass, with
both branches' ``y_q`` registers, so that branch 0's spectrum crosses rows 2 and 3 into
``y_q`` and not inside the multiplier. Global route then read -0.90 ns before repair and
+0.11 ns after three rounds, and the routed repair ended at +0.31 ns with no router
violation and hold at +0.12 ns. Sign-off's slack check on the finished database read::

    setup/func/slow_1p08V_125C     pass 0.22855 ns, u_lane1.g_multiplier[3].u_twiddle_rom.wr[1] to u_lane1.g_multiplier[3].u_multiplier.re_re[28]
    recovery/func/slow_1p08V_125C  pass 2.7861 ns
    hold/func/fast_1p32V_m40C      pass 0.026752 ns

against -0.164 ns of setup and -0.300 ns of recovery on run W's finished database. The
zoned reset tree took the worst recovery path from 39 buffers and 10.0 mm of wire in run
Z to 26 buffers and 5.1 mm in run AF1, as the review of the plan measured.

Closure and sign-off
--------------------

``make close`` took run AK through three rounds of sizing at 8.0 ns on sign-off's SPEF.
Sign-off's slack check at 8.333 ns read, round by round (``close_status.py --summary``)::

    run                    setup  recovery  hold slow  hold fast  misses
    signoff_0              0.229      2.786      0.298      0.027  0
    signoff_1              0.337      2.787      0.281      0.054  0
    signoff_2              0.342      2.787      0.281      0.054  0
    signoff_3              0.342      2.787      0.281      0.054  0

The rounds changed 48, 13 and 5 instances. ``make signoff SIGNOFF_FLAGS=--record`` on
round 3 read SIGNOFF PASS, 29 passed, and renewed run AK's rows of ``signoff.csv``.
The project's checks beside it: scan shift through the 16 chains, the four-state runs
on the RTL and the netlist and both proofs passed (the synthesis proof in 276 s, the
layout proof in 4 s); the floorplan check failed on utilization (64.0%) and the clock
report on skew (0.657 ns over every sink against 0.6 ns, insertion 2.535 ns). Both
misses are listed in ``signoff/pending``. The first ``make signoff`` stopped its own
checks at the floorplan check, so the others ran in a second call, and the target now
runs them all with ``make -k``.

Hold cells by the class of the endpoint that they pad (``make hold-cells``):

=========== ============== ==============
Class       Run AK         Run Z
=========== ============== ==============
SRAM        1,519 (853)    1,647 (872)
crossing    0              0
scan shift  2,437 (1,807)  1,814 (1,320)
other       372 (284)      285 (224)
total       4,328          3,746
area (um2)  45,042         41,515
=========== ============== ==============

Endpoints padded are in brackets. Why the scan shift paths take 623 more cells than
in run Z was not traced. No hold cell pads a crossing.

Utilization
-----------

Aiming at 8.0 ns costs area. Run AK ended at 64.0% of the core outside the macros
(2.613 mm2 of cells), against 62.8% for run Z, and the floorplan check fails. By the
names that repair gives its cells, run AK has 27,700 um2 more of rebuffering cells and
10,000 um2 more of fanout buffers than run Z. Three ways to give area back were tried
on top of run AK or AF: OpenROAD's ``repair_timing -recover_power`` after the global-route
rounds (AJ, AK) gave nothing back; letting repair spend slack for area (AL) lost the
global route (-3.72 ns); a lower price of area in repair (AM) gave 0.1 points, and a
routed repair margin of 0.2 ns (AN) 0.6 points, both still over 63%. The utilization
stays listed as a miss. Runs AO and AP, with less margin in routing and area given back
in the closure, are in ``close_ao.rst``, and so is run AQ, which closes run AK's routed
layout with the clock taps balanced again.

Noise
-----

The layout tool's crosstalk estimate still warns on reset nets in run AK: a leaf net at
placement (``dsp_reset_tree_l0_312_net``, 0.76 of the supply), the ``dsp_rst_n`` pin's
net (0.63) and two repeater nets of the tree later (0.67 and 0.64). Run Z's worst was
0.81. Double spacing on the 253 branch nets above the leaves did not end the warnings,
and neither did the ``buf_8`` on the reset pin, which repair replaced. This stays open.

Not run
-------

The lanes' multipliers in smaller boxes, one a multiplier; a reserve of area for the
margin in the plan; a reset tree built as a trunk with fixed repeaters. A weakness found
by the review of the plan: the box of branch 1 overlaps ``u_wmem1``'s strip by 0.1 um
and the sum's box the weight memories' halos by 0.05 um, with no site affected.

Pictures
--------

``route_ak.png`` is run AK's finished layout, drawn by ``flow/picture.tcl`` from its DEF.
``place_ak_groups.png`` is its placement with each group's members in a colour (branch 0
red, branch 1 green, the sum blue, the estimator's product yellow), drawn by
``scripts/group_map.py`` from the placed DEF and the member lists of the floorplan.
