Route F: clock tree, routing and the first timing sign-off
==========================================================

Run F takes the placement of ``make place`` on the RTL of commit 5cf2a7c (setup
+0.57 ns, hold -0.69 ns with ideal clocks) through ``make cts route finish gds``. The
whole chain from the placed database to the GDS took about 9 minutes on 8 threads.

Clock tree
----------

The first trees were built on the placement of run E. With buffers at most 150 um
apart the tree of clk_dsp was 48 levels deep and 5.5 to 6.0 ns long. At 400 um it came
to 2.52 to 2.93 ns with 404 ps of skew. The 23 SRAM clock pins were then taken off the net
while the tree is built, and each was hung on the net one level above a leaf that clocks its
own wrapper's registers, so that a macro is clocked one buffer ahead of its read
registers and never after them. With 600 um and a skew aim of 0.25 ns the tree is 16
levels deep.

=============== ========== ========= =============== ============ ==========
Trial           Distance   Skew aim  SRAM clock      Latency      Skew (ps)
                (um)       (ns)      pins            (ns)
=============== ========== ========= =============== ============ ==========
1 (run E)       150        0.4       tree sinks      5.53-5.98    452
2 (run E)       400        0.4       tree sinks      2.52-2.93    404
3 (run E)       600        0.25      register tree   2.50-2.61    104
F               600        0.25      register tree   2.43-2.54    105
=============== ========== ========= =============== ============ ==========

Trials 2 and 3 also priced the leaf wires as Metal4, which run F does not. After the
tree, setup repair and hold repair at a margin of 0.1 ns left +0.23 ns and +0.10 ns,
with 1,560 hold buffers.

Global route
------------

In the router's congestion report every setting below left free tracks on every gcell
edge (``tools/logs/route_f.txt``), so the choice was made on timing at global route and
on how far wires went round the channel of rows 2 and 3, where the tightest gcell lies
(820, 806 um) in every trial.

========================== =============== ================
Adjustment                 Edges over the  Setup after
(Metal2 to Metal5)         adjusted cap.   repair (ns)
========================== =============== ================
0.65, 0.5, 0.15, 0.15      2,775           -0.48
0.45, 0.3, 0.1, 0.1        1,035           -0.31
0.3, 0.2, 0.05, 0.05       164             -0.73
none                       27              -1.54
0.2 on Metal2 alone        13              +0.03
========================== =============== ================

The misses came from a few long nets behind weak drivers (an ``inv_1`` on 0.22 pF), and
they moved from trial to trial, so the global-route figure is a coarse guide. With 0.2
on Metal2, detailed routing ended with no violation in 96 s on 4 threads, and
extraction then read -0.34 ns (TNS -2.38 ns) with two slew and six load misses. The
route stage therefore repairs once more on extracted wires.

====================== ========== ========== ==========
Figure                 Run F CTS  Run F GR   Run F final
====================== ========== ========== ==========
Setup WNS (ns)         +0.23      +0.03      +0.04
Setup TNS (ns)         0.00       0.00       0.00
Hold WNS (ns)          +0.10      +0.10      +0.10
Router violations      --         --         0
Antenna violations     --         --         0
Utilization            --         --         61.5%
====================== ========== ========== ==========

Sign-off of timing
------------------

``signoff run ... --only slack,electrical,clocks,sdc,constrained,exceptions`` took
9 minutes::

    fail setup/func/slow_1p08V_125C: -0.23455 ns (at least 0), u_est.u_twiddle.wr[1]$_DFF_P_/Q_N to u_est.rotated_re[0][31]$_DFF_P_/D; 24 of 25771 endpoints miss
    fail hold/scan_shift/slow_1p08V_125C: -1.3694 ns (at least 0), u_bridge.hold_addr[8]$_DFFE_PP_/Q to u_bridge.d_addr[8]$_DFFE_PP_/D; 48 of 24390 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_wmem0.rdata[44]$_DFF_P_/Q 319.1 fF (at most 300)
    figures: clock_latency_ns=2.70 clock_skew_ns=0.255 port_skew_ns=0.135 clock_slew_ps=64.7

Clocks, sdc, constrained and exceptions pass. The insertion delay (2.70 ns) and skew
(0.25 ns) meet the specification's 3.0 and 0.6 ns. Sign-off's extraction reads the
estimator's rotation 0.27 ns slower than the flow's, and the six loads 6% higher. The
scan shift hold misses lie on the bridge's paths from hclk to clk_dsp, which the
functional constraints exempt from hold and which the layout therefore never repaired.
The next run repairs hold with the scan shift constraints loaded as well, and keeps a
setup and load margin in the routed repair.

Not run: the whole sign-off (drc, lvs, routing, power and the rest), equivalence of the
routed netlist, and the crossings check on the routed netlist.
