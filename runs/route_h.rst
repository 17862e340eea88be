Route H: buffer trees for the reset and scan_en, and timing sign-off with setup met
==================================================================================

Run H takes the RTL of commit fce8d02, which differs from run G's only in an assertion
of the canceller's skid buffer, through ``make route finish gds`` with
four changes to the flow. It is the first routed run since F, and its timing sign-off
meets setup in both modes at all three corners.

What changed
------------

Run G stopped at global route on the recovery paths of the clk_dsp reset, which
design repair had buffered as chains of up to 40 small buffers across the die. The
reset and scan_en now get a buffer tree of their own right after global placement
(``flow/buffer_trees.tcl``). The buffers that timing-driven placement put on the two
nets (734 on the reset, 2,297 on scan_en) are taken out, the loads are cut into groups
of eight by halving along the longer side, and each group gets a buffer at its mean
position, level by level up to one root. Design repair then adds repeaters on the long
upper branches, and after that the trees' own buffers and nets are kept from later
repairs.

================ ====== ========== ========== ========= =========== =========
Tree             Loads  Level 0    Level 1    Level 2   Level 3     Level 4
================ ====== ========== ========== ========= =========== =========
scan_en          12,188 1,524 buf_4 191 buf_8 24 buf_16 3 buf_16    1 buf_16
clk_dsp reset    3,998  500 buf_4  63 buf_8   8 buf_16  1 buf_16
================ ====== ========== ========== ========= =========== =========

With the trees in place the first placement overflowed on 209 gcell edges, nearly all
in the gap between the back-to-back macro rows 2 and 3 east of the channel (x 800 to
1,500 um, y 750 to 950 um), against none in run E. The gap serves no macro pin, so it
now carries a placement blockage of 25% density, and the overflow fell to one edge.

Sign-off's extraction had read run F's worst setup path 0.27 ns slower than the flow,
and six loads 6% heavier. Every repair therefore aims at 0.3 ns of setup slack and
keeps 10% of each capacitance limit in hand.

The routed repair and the wiring check now run from hooks, since they use commands
that only the layout tool has.

Results
-------

========================== ========== ========== ========== ===========
Figure                     Run G      Run H      Run H      Run H
                           global     placed     global     final
                           route                 route
========================== ========== ========== ========== ===========
Setup WNS (ns)             -1.32      +0.51      -0.21      +0.32
Hold WNS (ns)              +0.10      -0.70      +0.02      +0.11
Recovery, worst (ns)       -1.32      --         +0.58      --
Gcell edges over capacity  --         1          --         --
Router violations          --         --         --         0
========================== ========== ========== ========== ===========

The tree of clk_dsp came to 2.69 to 2.81 ns with 113 ps of skew in the tree builder's
own report. The two misses at global route were long nets behind weak drivers in the
estimator and the register file, which the routed repair took up. The design area is
4.27 mm2 with the macros (75% of the core).

Timing sign-off
---------------

``signoff run signoff/hamadan_fde.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
(11.5 minutes) passes clocks, sdc, constrained and exceptions::

    slack pass setup/func/slow_1p08V_125C 0.0572 ns (at least 0), u_regs.target[4]$_DFFE_PP0P_/Q_N to u_regs.rdata[7]$_DFFE_PP_/D
    slack pass recovery/func/slow_1p08V_125C 0.62502 ns (at least 0), u_dsp_reset_sync.sync$_DFF_P_/Q to u_input.s_axis_tready$_DFF_PP0_/RESET_B
    slack fail hold/func/fast_1p32V_m40C -0.011915 ns (at least 0), u_est.y_q[0][14]$_DFF_P_/Q to u_wmem1.rdata[7]$_DFF_P_/SCD; 1 of 25733 endpoints miss
    electrical pass capacitance/func/slow_1p08V_125C 0 pins over; worst rebuffer18951/X 296.5 fF (at most 300)

============ =========== ========== ========== ========== ========== ==========
Mode         Setup slow  Setup typ  Setup fast Hold slow  Hold typ   Hold fast
             (ns)        (ns)       (ns)       (ns)       (ns)       (ns)
============ =========== ========== ========== ========== ========== ==========
func         +0.057      +2.355     +3.213     +0.250     +0.129     -0.012
scan_shift   +6.508      +7.119     +7.452     +0.281     +0.129     -0.012
============ =========== ========== ========== ========== ========== ==========

The only miss is one scan path at the fast corner, into a 2P wrapper's read register,
whose capture clock comes late behind the macro's own leaf. The routed repair had
seen it with its 0.1 ns margin, so sign-off's extraction reads this path about 0.11 ns
worse than the flow's. The scan-shift hold misses of run F (bridge paths) are gone,
since the scan-shift constraints now bound those crossings as the functional ones do.
Setup in sign-off is again 0.26 ns below the flow's own figure, so the 0.3 ns margin
is about what it costs.

Weaknesses and what was not run
-------------------------------

The repair's crosstalk estimate warns that one branch of the reset tree
(``dsp_reset_tree_l0_0_net``, whose eight loads spread over 577 um) may swing by 0.71 of
the supply when its neighbours switch (``tools/logs/route_h.txt`` names the messages).
Sign-off has no noise check, so this stands as an open weakness. Two attempts to cure it
both lost the route: buffers at the middle of each group's extent, with the repeaters of
the trees fixed too and double spacing on the reset's wires, gave -1.68 ns at global
route on the reset's own branches, whose detours the fixed repeaters could no longer
follow; and leaving the trees free of the hold gave -2.10 ns on an estimator path after
heavy rebuilding.

Not run on this database: the whole sign-off (DRC, LVS, power, IR drop, routing,
crossings and the netlist simulations) and equivalence of the routed netlist.
