Run R: clock trunks, and hold cells by endpoint class
=====================================================

Run R takes run L's placement (``make place`` rebuilds it bit for bit from commit
c810c3f) through a new clock-tree stage and global route, with 4 threads. It stops at
the route stage's gate on setup, so it has no detailed route and no sign-off.

Clock tree
----------

Run L's tree was 16 to 17 levels deep because six clock gates of clk_dsp drive 584 to
2,994 registers each, spread over the whole die, and sat beside their registers. The
tree builder then clocked each gate like a register and built a second tree across
the die below it, so that 8,700 of the 12,079 registers came after two trees.

In run R the root buffer stands at the clk_dsp pin, and the six gates with more than
64 registers move to the root. The free clock and each of those gates drive a trunk
of their own, which runs down the macro channels on the wide rule to a node in each
band and along the band to taps. A tap serves at most 512 registers of one band, and
the tree builder builds only the leaves below the taps (4 or 5 levels). The ten small
gates, the SRAM clock pins and the reset synchronizer get taps of their own. After
the leaves are built, every tap that ends early gets a chain of buffers in front of
it, so that all taps of a clock end together. The taps of the SRAMs and of the
synchronizer share one driver and one chain in each band, and end 0.3 ns ahead of the
latest register. hclk is built the same way. The stage finds the macro rows, their channels and the bands from the placed macros,
and on a resized floorplan (2,913 by 2,081 um, rows and channels moved) it read 2.495 ns of
insertion and 0.403 ns of skew at the clock-tree stage with no change.

The tree of clk_dsp holds 93 trunk, node and tap buffers, 231 delay buffers and 3,220
leaf buffers, against 3,285 buffers in run L, and hclk adds 20 delay buffers. A first
build with a chain in front of each SRAM tap needed 392 delay buffers. The project's
clock report now estimates a globally routed layout from its routes::

    parasitics: global routes
    utilization 62.8% (2.456 mm2 of cells, 3.910 mm2 of core outside the macros)
    clock clk_dsp   12102 sinks (23 macro pins)  insertion 2.531 ns  min 1.997  mean 2.385  skew 0.534 ns
    clock hclk        108 sinks ( 0 macro pins)  insertion 1.302 ns  min 1.203  mean 1.249  skew 0.100 ns

========================================== =============== ===============
Figure                                     Run L           Run R
========================================== =============== ===============
clk_dsp insertion, clock stage (ns)        3.217           2.473
clk_dsp skew, clock stage (ns)             0.469           0.522
clk_dsp insertion, global route (ns)       3.614           2.531
clk_dsp skew, global route (ns)            0.635           0.534
clk_dsp insertion, routed (ns)             3.248           --
hclk skew, global route (ns)               0.079           0.100
Setup WNS, clock stage (ns)                +0.12           +0.23
Setup WNS, global route (ns)               -0.21           -0.63
Setup TNS, global route (ns)               -0.30           -15.54
Hold cells, clock stage                    1,842           1,917
========================================== =============== ===============

The figures of the first six rows come from the project's clock report at the slow
corner with the 5% late derate. At global route the worst path runs from
``u_est.smooth_shift_q[1]`` to ``u_est.e_q[0][31]`` (-0.63 ns), whose two registers
hang on different trunks::

                              2.50    2.50   clock network delay (propagated)
                              2.22   10.56   clock network delay (propagated)
                              0.03   10.34   clock reconvergence pessimism

The next are twiddle paths of lane 1 (-0.63 ns). Two earlier builds of this tree read
-0.59 ns and -1.07 ns at global route, on an estimator path behind a ``buf_1`` on
0.37 pF and on the register file's read-back (``u_regs.target[5]`` to
``u_regs.rdata[17]``, an ``a22oi_1`` on 0.24 pF). These are the paths that moved by
over a nanosecond between the trees of runs I to K. No change of the RTL or of the
floorplan for them is in this run.

Hold cells
----------

``make hold-cells`` counts the hold cells of a layout (the cells that hold repair
names ``hold``) by the endpoint past each chain: an SRAM input, a path between clocks,
a scan shift path into SCD, or any other. Run L's final database::

    class         cells   area (um2)  endpoints
    sram           1882        25768        924
    crossing          0            0          0
    scan          10485        89976       8624
    other          1710        14000       2234
    total         14077       129744

Most of these endpoints carry one cell (1.2 on average for scan paths), so the count
is set by how many endpoints are padded, not by chains of buffers. A shift path runs
from Q straight into the next register's SCD, and on the global routes of run R
7,554 of the 12,187 SCD pins meet hold at the fast corner by 0.15 to 0.20 ns and
1,207 by 0.10 to 0.15 ns with no cell at all. The routed repair kept 0.15 ns and the
hold ECO 0.2 ns, so nearly every shift path got a cell to close a gap that sign-off
never saw. The routed repair and the ECO now keep 0.12 ns, above the 0.11 ns by which
sign-off read a shift path worse than the flow in run H, and the SRAM inputs alone
keep the 0.2 ns with which run L passed there, as extra hold uncertainty at the SRAM
clock pins in the layout's session.

The effect was judged on the global routes of both trees, by repairing hold there at
the ECO's margins and counting. Each count includes the cells that the clock stage and
global route had already added at 0.1 ns.

=================================== ===== ===== ===== ====== ===========
Global routes, hold repaired at     SRAM  Scan  Other Total  Area (um2)
=================================== ===== ===== ===== ====== ===========
Run L, 0.2 ns everywhere            1,733 8,853 1,003 11,589 119,286
Run L, 0.12 ns, 0.2 ns at SRAMs     1,788 909   223   2,920  35,005
Run R, 0.2 ns everywhere            1,507 9,540 1,209 12,256 120,206
Run R, 0.12 ns, 0.2 ns at SRAMs     1,493 1,971 250   3,714  38,892
=================================== ===== ===== ===== ====== ===========

The margins take the count to a quarter or less on either tree. The SRAM class falls
by 13 to 16% with the 0.3 ns lead of the SRAM clock pins. The scan class is larger
on run R's tree (1,377 scan endpoints already padded at global route, against 541 on
run L's), because registers side by side often hang on different trunks. Such a pair shares only the
root, and the 5% derates then count on the whole of both clock paths.

Weaknesses and what was not run
-------------------------------

Detailed routing, the routed repair, the hold ECO and every sign-off check were not
run on this tree, since global route misses the stage's floor of -0.3 ns. The clocks
check of sign-off, the routed insertion delay, the hold counts of a routed run and
the margins' effect at sign-off are therefore unchecked. In particular, no run shows
yet that 0.12 ns keeps the shift paths clear at sign-off.

Paths between registers on different trunks lose about 0.25 ns to the derates at the
slow corner, as the worst path above shows, where neighbours on the old tree shared
most of their clock path. This is the price of moving the gates to the root, and it
is the likeliest reason why global route reads worse than in run L. The delay buffers
lengthen those unshared paths further.

Equivalence of the layout netlist was not rerun, although the tree only moves the
gates and adds buffers.
Utilization is 62.8% outside the macros at global route, over the 62% target, as in
run L. With this tree alone ``make gds`` stops at the route stage, so the layout
steps of ``make check`` fail on this branch until the global-route misses are mended.
