Routes S to U: the integrated design through global route
=========================================================

Runs S to U take the integrated RTL (estimation job, register read-back stage and
canceller, 156,724 cells after synthesis) through the resized floorplan, placement,
the trunk clock tree and global route, on 4 threads. Run S is the branch as merged.
Run T keeps cells out of the strip below row 1's banks, and run U also puts the bin
pass's registers into a region of the spine. Run U passes the route stage's floor of
-0.3 ns and goes on through detailed routing, the hold ECO and the finish to the GDS.
The floorplan and placement changes of runs T to V were not kept: run W, which is run
S taken past a floor of -1.0 ns, read better at sign-off than run U (``route_w.rst``),
so the committed flow is that of run S.
Trial V, a mend of a port fault that sign-off found in run U, missed the floor and was
taken back. The router's own lines of these runs stand in ``tools/logs/route_s.txt``.

Run S
-----

Global route of run S left one gcell edge short of free tracks and 874 over the
adjusted capacity, and setup missed the floor::

    worst slack max -0.55
    tns max -6.83

The worst paths fall into three groups, and each runs through a long wire:

======================================================= ======= ====================
Path                                                    Slack   Longest net
======================================================= ======= ====================
``u_bin.cycle[4]`` to ``u_group0.u_bank2.rd_addr_q[3]`` -0.55   0.47 pF, ``inv_2``
``u_est.u_divider`` stage 1 to stage 2                  -0.48   0.17 pF, ``buf_1``
``u_bin.p1_re[1][5]`` to ``u_bin.z_q[1][12]``           -0.45   0.51 pF, register
======================================================= ======= ====================

The tightest gcells (138%) lie just east of row 1's channel, over the strip between
the die edge and banks 0 and 1. The banks are 54 um shorter than u_ring0 and face
north, so a cell in that strip can reach the rest of the die only along Metal3 to the
channel or the spine, or on Metal5 over the banks. Placement had filled it with the
divider of u_est (both registers of the divider path above stand at y = 41 and 49 um)
and with butterfly logic of u_lane0. The nets whose pins lie on both sides of a macro
row were counted, and each was classed by the nearest named register of its driver. In run
S's placement 430 nets crossed row 1 in this way, 217 of them from u_lane0 and 67 from
u_est.

Run T: the strip below row 1's banks
------------------------------------

The floorplan now puts a full placement blockage over that strip, from the west halo
of bank 0 to the east halo of bank 1 (1,446 by 54 um, about 63,000 um2 of rows). The row-1 crossings fell from
430 to 25, and the edges over the adjusted capacity from 874 to 141. The tightest gcell
moved to the west end of the gap between rows 2 and 3.

Setup was then bound by the bin pass (-0.78 ns, TNS -16.82 ns), with the estimator's
read of group 0 next at -0.57 ns. The bin pass
forms branch 1's product in band B and adds it to branch 0 in band A, and no region
held it, so its registers sat on both sides of rows 2 and 3 (397 in band A and 199 in
band B in run S). In run T the worst path starts at ``u_bin.p1_re[0][1]`` (1164, 1118)
um, above row 3, and ends at ``u_bin.z_q[0][12]`` (725, 597) um in band A, with an
``inv_16`` on 0.61 pF between them. Global route counted 234 u_bin nets across rows 2
and 3. Run T was kept for its congestion, because its setup misses lie on the paths
that run U mends.

Run U: the bin pass in the spine
--------------------------------

The bin pass's 596 registers (41,093 um2) go into a region east of u_wmem0 and u_wmem1,
where a net passes between bands A and B with no macro in its way. The region reaches
120 um into each band, so that it also stands beside the strips of both weight
memories (y 541.5 to 1173.5 um). A region's sites are closed to every other cell,
which is what made the detailed placer fail in an earlier trial with a region over the
whole spine. This one is only as wide as the registers need at 60% of its sites, 108
um (x 2335.8 to 2444.1 um), and the bin pass's logic is free to settle beside it.

With the region in place, timing-driven global placement put a buffer behind
``u_dsp_reset_sync.meta``, and the scan stitching stopped because that stage no longer
fed exactly one register. The nets of the synchronizers' first stages are now held
untouched through global placement and freed again before the stitching, which has to
connect to them.

Global route then read -0.10 ns, within the floor::

    worst slack max -0.10
    tns max -0.27
    worst slack min 0.10

The u_bin nets across rows 2 and 3 fell from 234 to 32. The worst paths are now the
estimator's. ``u_est.cycle[1]`` to ``u_est.y_q[0][20]`` (-0.10 ns) carries bank data of
group 0 to registers in band B, through an ``inv_1`` on 0.24 pF (1.49 ns of slew) and
an ``inv_4`` on 0.45 pF. Next comes the divider's last stage into ``u_est.er_re[1]``
(-0.09 ns). Detailed routing ended with no violation and no antenna fault. The routed
repair kept its second round at +0.27 ns of setup and +0.12 ns of hold, and the hold
ECO ended at +0.24 ns and +0.12 ns.

The congestion came back in another place. Of the 737 edges over the adjusted
capacity, 385 lie in and beside the channel of rows 2 and 3 (x 600 to 800 um, y 600 to
1000 um). The nets named there come mostly from u_lane1 (158) and u_est (96). In run U,
105 registers of u_lane1 and 29 of its butterfly stand in band A, against 2 in run S.
Its twiddle position sits at about (300, 580) um among cells of u_lane0, with which
synthesis shares part of the twiddle logic, and the lane's operands cross rows 2 and 3
through the channel. Global route counted 218 u_lane1 nets across rows 2 and 3,
against 20 in run S.

Sign-off of run U
-----------------

``make signoff-slack`` (slack and electrical only) took 6 minutes on the finished
database and fails on four items::

    fail recovery/func/slow_1p08V_125C: -0.73416 ns (at least 0), u_dsp_reset_sync.sync$_DFF_P_/Q to u_group0.u_bank3.wr_en_q$_DFF_PP0_/RESET_B; 20 of 4228 endpoints miss, by 6.221 ns in all
    fail setup/func/slow_1p08V_125C: -0.37273 ns (at least 0), u_est.u_divider.g_stage[12].quotient_q[21]$_DFF_P_/Q to u_est.er_re[1][42]$_DFF_P_/D; 24 of 26202 endpoints miss, by 2.871 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    fail pending/capacitance/*: nothing fails under the pending row hamadan_fde:electrical:capacitance/*: remove the row

Hold passes at +0.056 ns. The flow's own timer read the same database at +0.24 ns,
recovery included. The recovery path runs from the reset synchronizer at (1514, 1701)
um, just above row 4, to bank 3 of group 0 at (1179, 604) um in band A, through 72
cells of the reset tree and of the repeaters that design repair put on its long nets.
Three ``buf_16`` there drive 0.30 to 0.40 pF, and two of those wires take 0.70 ns each. The setup path is the divider's
last stage again, now with an ``inv_16`` on 0.57 pF, and its two registers hang on the
taps of different bands. Setup repair at placement had joined ``rebuffer33189``,
``rebuffer33190``, a clock gate and a NAND straight to the net of ``s_axis_tvalid``, so
its input buffer was gone. The pending row is the one that trial O also reported.

Trial V: the port nets kept as they are
---------------------------------------

The port fault arises in placement. Timing-driven global placement had put a
``buf_4`` on ``s_axis_tvalid``, so the port buffering gave that port no buffer of its
own, and setup repair later moved loads back onto the port's net. Trial V kept every
port net with a single buffer on it untouched from the port buffering on. The port
then kept its one buffer, and placement read +0.66 ns. But the changed repair drew
another placement, and global route read -1.15 ns (TNS -43.68 ns) on ``u_bin.cycle[1]``
to ``u_bin.y1_q[0][3]``, with the tightest gcells in row 4's channel (148% near (777.6,
1713.6) um) and 9% of the die over 100%. The change was taken back, and run U stays
the committed state. Trial V shows that the bin pass's select paths can still miss by
a nanosecond on another draw.

Results
-------

=================================== ========= ========= =========
Figure                              Run S     Run T     Run U
=================================== ========= ========= =========
Placed setup WNS (ns)               +0.64     +0.65     +0.44
Placed cells (mm2)                  4.243     4.232     4.247
Tightest gcell, placement           136%      125%      142%
Global route setup WNS (ns)         -0.55     -0.78     -0.10
Global route TNS (ns)               -6.83     -16.82    -0.27
Global route hold WNS (ns)          +0.10     +0.10     +0.10
Edges over adjusted capacity        874       141       737
Edges short of free tracks          1         0         0
Tightest gcell, global route        144%      137%      138%
Nets across rows 2 and 3, u_bin     201       234       32
Nets across row 1                   430       25        24
Routed repair, setup (ns)           --        --        +0.27
Hold ECO, setup (ns)                --        --        +0.24
Hold ECO, hold (ns)                 --        --        +0.12
Sign-off setup (ns)                 --        --        -0.37
Sign-off recovery (ns)              --        --        -0.73
Sign-off hold (ns)                  --        --        +0.056
Router violations                   --        --        0
Finished cells (mm2)                --        --        4.408
Utilization, finished               --        --        63.4%
=================================== ========= ========= =========

Placed and finished cells include the macros. The global-route figures are those after
the repair there, and the tightest gcell is the one that the router names with its
share of the die over 100%. The crossing counts of run S are taken on its placement,
those of runs T and U on their global routes. Utilization is that of
``make check-floorplan``.

Weaknesses and what was not run
-------------------------------

``make check-floorplan`` fails on run U, whose 2.587 mm2 of standard cells take 63.4%
of the core outside the macros, over the check's 63%. Trial O finished at 61.4%. The
6,477 hold cells (59,082 um2) include 2,975 that the hold ECO added on 2,087 endpoints
that already met its 0.12 ns margin (``tools/README.rst``). By endpoint class
(``make hold-cells``), 4,133 of them pad 1,669 scan shift paths, 2.5 cells each, and
1,817 the SRAM inputs. Neither the ECO nor the scan stitching was changed here.

Run U fails sign-off on setup (-0.37 ns), on recovery (-0.73 ns) and on the buffer of
``s_axis_tvalid``, and trial V's mend of the last was not kept.

The routed repair ended at +0.27 ns, under its own aim of 0.3 ns, and the hold ECO at
+0.24 ns. Sign-off's extraction reads long wires heavier than the flow's. The
divider's last stage has such a wire (0.57 pF), and sign-off misses setup there, as
it did on the estimator's paths in trial O. The 737 edges over the adjusted capacity are far more than the 13 of run
O. Detailed routing closed them, but the channel of rows 2 and 3 is now the crowded
place, and the next step there is u_lane1's twiddle logic, which this floorplan does
not hold in band B. The bin region's width and reach were not varied, and each run is
a single placement draw, which trial V shows to matter.

``make equivalence-layout`` proved run U's finished netlist equal to the synthesized one,
register by register, in 3 s (exit 0).

Not run: every sign-off check beyond slack and electrical, the early check, and the
project's other layout checks. The flow's timer was not compared with sign-off on this
database (``make correlation``), so the 1 ns by which the two read the reset path apart
is not yet explained.
