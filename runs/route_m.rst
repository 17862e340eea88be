Routes M to Q: the new outline, the register file's region, wire limits and leaves
==================================================================================

Runs M to Q take the synthesized netlist of run L through the new outline of 2,913 by
2,081 um, placement and the clock tree to global route, on 4 threads. Every one of them
stops at the flow's gate at global route (-0.3 ns). Run O was then taken on through
detailed routing, the hold ECO and the finish as a trial, with the gate moved to -2.0 ns
in a copy of the route script, to read utilization, the noise estimate and the loads on
a routed layout. The before column is run L as the flow of commit c810c3f rebuilds it.

Outline and bands
-----------------

The die grows by 42.7 um across and 30.2 um up. In run L's placement, bands A and B held
62% and 61% of their area west of the spine and band C 53%, so the eight new rows go to
bands A and B (455 um each) and the spine takes the new width. The channels stay at 100
um. The derivation stands in the specification, section Floorplan. A first placement
with the outline and the register file's region alone read +0.65 ns and 57.1% of placed
cells, with the tightest gcell at 139% in row 4's channel.

The register file's region
--------------------------

Run M kept the registers of ``u_regs`` in band C, centred on the mean x of the five
memories that it reads and the bus pins (1,549 to 1,905 um). The bridge followed, and so
did the fill of ring 1, with 107 of its 162 registers above row 4 against 2 in run L.
Twice as many nets then crossed row 4 west of the spine, and global routing overflowed.
The router's congestion report counted 1,171 gcell edges over the adjusted capacity by
2,280 tracks, all of them with free tracks. Its tightest area, from (849.6, 1483.2) to
(878.4, 1512.0) um, asked for 145% of what detailed routing can fill, and 6.0% of the
die was above 100% (raw lines in ``tools/logs/route_m.txt``). The flow's gate then
stopped the run::

    Error: route.tcl, 42 setup slack -7.603 ns at global route

The worst path ran through an ``a22oi_1`` on a 0.69 pF detour. Run N moved the region to
where band C meets the spine, beside row 4 and below the strips of row 5 (2,335.7 to
2,499.0 um across, 1,508.6 to 1,812.5 um up). The weight memories reach it up the spine
and row 5's along band C, so no read-back wire crosses a macro row.

========================================= ======== ======== ========
Nets crossing row 4 west of the spine     Run L    Run M    Run N
========================================= ======== ======== ========
through its channel                       141      297      86
through the gap between banks 6 and 7     59       133      100
round by the spine                        124      70       147
========================================= ======== ======== ========

Wire length and transition
--------------------------

Run L's worst load, ``rebuffer18951`` (a ``buf_1``) at 300.9 fF, was made by setup
repair at placement, with its pins 761 um apart across row 4, which is about 135 fF at
the flow's wire capacitance.
In run L's placement 288 ``buf_1`` cells drive nets over 650 um between their pins (the
longest 923 um). The placement repair now holds a 1.0 ns transition and 650 um wires,
derived in the placement settings. A trial at 0.8 ns and 700 um added 6,145 repair
buffers and took the placed cells to 58.6%, against 5,745 and 58.1% at 1.0 ns and 650
um. After it, no ``buf_1`` drives a net over 530 um. In run N the clock tree's setup
repair, which did not hold the limit, put a ``buf_1`` on 0.33 pF with 2.10 ns of slew,
and that was the worst path at global route (-0.99 ns). From run O every stage holds the
transition limit.

Tree leaves
-----------

The reset tree of run L had leaves of eight loads spread over up to 577 um (route record
H), and design
repair had shrunk 86 of its leaves and nearly every upper buffer to ``buf_1``. The trees
now split a leaf again while its loads span more than 150 um (half the perimeter of
their bounding box), and their buffers keep their sizes. That gives 588 reset leaves and
1,687 on scan_en, the widest 149.1 and 149.9 um. In run N, setup repair then moved
``u_bin.cycle[7]`` 520 um away from ``u_bin.cycle[8]``, the other load of its leaf,
which came to 0.41 pF at global route. Run O builds both trees again after setup repair
and repairs setup once more, and its widest leaves are then 165.8 um on scan_en and
149.4 um on the reset, driver included. A placement trial whose setup repair moved no
cell still ended with leaves of 660 um, so legalization splits them too, where global
placement left registers over rows 2 and 3. Run P therefore built the trees once, on
the legalized placement. Its leaves ended at 196.7 and 179.0 um, but its clock tree
came to 2.85 to 3.22 ns with 370 ps of skew, global route read -1.01 ns on the reset's
recovery paths, and the flow stays with run O's order.

The noise estimate moves with this from the leaves to the repeaters of the reset tree's
upper branches, which the later repairs keep free and size down. On the routed design
the layout tool's crosstalk estimate no longer warns:

==================================== ======== ============================ ===========
Layout                               Nets     Net named                    Swing (of
                                     warned                                the supply)
==================================== ======== ============================ ===========
run L, route stage, routed           1        ``dsp_reset_tree_l0_0_net``  0.71
run O, route stage, global route     7        ``net59564``                 0.81
run O, after the repair there        5        ``net64971``                 0.80
trial O, routed repair, last round   none     --                           --
==================================== ======== ============================ ===========

In that last round the estimate found only 2 nets ahead of set or reset pins. The raw
lines are in ``tools/logs/route_m.txt``. ``net59564`` and ``net64971`` join two
``buf_2`` repeaters each on the reset tree.

Results
-------

=============================== ======= ======= ======= ======= ======= =======
Figure                          Run L   Run M   Run N   Run O   Run P   Trial O
=============================== ======= ======= ======= ======= ======= =======
Placed setup WNS (ns)           +0.51   +0.64   +0.69   +0.65   +0.65   --
Placed cells (mm2)              2.337   2.374   2.366   2.378   2.383   --
Gcell edges short, placement    1       0       0       19      19      --
Tightest gcell, placement       126%    135%    121%    121%    122%    --
Global route setup WNS (ns)     -0.21   -7.60   -0.99   -0.75   -1.01   -0.75
Global route TNS (ns)           -0.30   -321.0  -22.72  -4.56   -22.03  -4.56
Edges over adjusted capacity    17      1,171   13      13      13      13
Routed repair, setup (ns)       +0.31   --      --      --      --      +0.34
Routed repair, hold (ns)        +0.15   --      --      --      --      +0.15
Router violations               0       --      --      --      --      0
Utilization, finished           64.8%   --      --      --      --      61.4%
=============================== ======= ======= ======= ======= ======= =======

The flow's own clock-tree figures were 2.59 to 2.74 ns (153 ps of skew) in run M, 2.71
to 2.84 ns (121 ps) in run N and 2.62 to 2.74 ns (129 ps) in run O. Run O's place-stage
overflow of 19 edges lies at the scan pins in row 1's channel, and global routing after
the clock tree cleared it. Its worst path at global route is ``u_bin.cycle[8]`` to
``u_bin.y1_q[0][17]``, on two nets of about 0.4 pF that cross rows 2 and 3. In run O's
placement 299 nets would take the 20 um gap beside ``u_wmem0`` over rows 2 and 3, which
has about 80 tracks, against 185 through the channel. A first trial that widened that
gap to 50 um in rows 2 and 3 stopped in the scan stitching, because timing-driven
placement put a buffer between the reset synchronizer's two stages. With those wires
kept unbuffered through global placement, the same gap (run Q) placed at +0.51 ns, with
a clock tree of 2.62 to 2.76 ns (135 ps), but global route read -2.63 ns (TNS -39.73
ns) on the same ``u_bin`` paths, and both changes were taken back. Its noise estimate at
global route named only tree nets (``dsp_reset_tree_l1_0_net`` at 0.71 of the supply).

Sign-off of the trial
---------------------

``signoff run signoff/hamadan_fde.toml --only slack,electrical`` on the finished trial
took 6 minutes::

    FAIL  electrical   19 of 20 items passed
          fail pending/capacitance/*: nothing fails under the pending row hamadan_fde:electrical:capacitance/*: remove the row
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_ref.u_macro/A_DOUT[58] 50.57 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.47055 ns (at least 0), u_est.y_q[0][7]$_DFF_P_/Q_N to u_est.yr_im[0][29]$_DFF_P_/D; 60 of 25770 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.019399 ns (at least 0), u_group0.u_bank0.rd_data[10]$_DFF_P_/Q to u_est.y_q[0][10]$_DFF_P_/D; 2 of 25733 endpoints miss

No pin comes within 10% of its capacitance limit. The nearest is an SRAM output at 79%
of its 64 fF, and the check's only fault is the pending row that no longer fails.
Setup reads 0.81 ns worse than the routed repair's own +0.34 ns, on the estimator's
paths from the bank read registers, which cross rows 2 and 3, so the trial does not
sign off. It is not the committed flow's layout, whose route stops at the gate.

Not run: the whole sign-off, the flow from the clock tree on with the committed gate,
and sign-off of any of runs M to Q. One placement trial of the tree leaves alone ran on
8 threads. The committed feed points of the IR drop analysis still follow the first die
until ``make power-sources`` rewrites them, as ``make signoff`` does.

