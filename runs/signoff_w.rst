Sign-off of run W
=================

``make signoff`` ran from a clean checkout of commit 2a217a5 (RTL of commit 044229f),
on 8 threads, in 1,639 s of sign-off after the flow. It rebuilt run W exactly, with the
same slacks as the trial of the same flow (``route_w.rst``). Its verdict::

    SIGNOFF FAIL hamadan_fde (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that checkout, which lies away from the
project's shared folder; ``signoff lock`` in the working checkout reads LOCK PASS. The
record check failed because ``runs/signoff.csv`` still held run L's figures. Sign-off
then ran again on the same build with ``--record`` and the pending list of commit
4348682, which lists the two slack items, and read::

    SIGNOFF OPEN hamadan_fde (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Check lines of the first run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        13 of 13 items passed, 53 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  grid         7 of 7 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  crossings    6 of 6 items passed, 367 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  electrical   19 of 19 items passed, 613 s
    PASS  parasitics   3 of 3 items passed, 615 s
    PASS  macros       11 of 11 items passed, 618 s
    FAIL  slack        40 of 42 items passed, 620 s
    PASS  corners      12 of 12 items passed, 625 s
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  gatesim      18 of 18 items passed, 909 s
    PASS  constrained  19 of 19 items passed, 910 s
    PASS  exceptions   3 of 3 items passed, 911 s
    PASS  clocks       16 of 16 items passed, 911 s
    PASS  sdc          23 of 23 items passed, 912 s
    PASS  power        4 of 4 items passed, 1006 s
    PASS  routing      6 of 6 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1456 s
    PASS  rtl          7 of 7 items passed, 1475 s
    PASS  lvs          11 of 11 items passed, 1638 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run

The slack items that failed::

    fail recovery/func/slow_1p08V_125C: -0.30049 ns (at least 0), u_dsp_reset_sync.sync$_DFF_P_/Q to u_bin.cycle[4]$_DFFE_PP0P_/RESET_B; 2 of 4228 endpoints miss, by 0.601 ns in all
    fail setup/func/slow_1p08V_125C: -0.16404 ns (at least 0), u_bin.p1_im[1][0]$_DFF_P_/Q to u_bin.z_q[1][30]$_DFF_P_/D; 28 of 26202 endpoints miss, by 1.921 ns in all

Notes that sign-off printed on what it left out: the SRAMs are black boxes to DRC and
LVS, the kit's extra DRC rules and density were not run (``decks.extra_rules`` is false
at this size), the register comparison left 1,500 of 41,716 compare points to 20,000
random cycles, and power leaves out glitches because its activity comes from a run
without cell delays.

The project's own checks ran on the same build after sign-off (``make scan-shift
xcheck-rtl xcheck-netlist clock-report equivalence``), and all passed::

    SCAN pass, 3 s (build/checks/scan/scan.log)
    XCHECK pass, 0 s (build/checks/xcheck/rtl.log)
    XCHECK pass, 3 s (build/checks/xcheck/netlist.log)
    utilization 62.8% (2.563 mm2 of cells, 4.084 mm2 of core outside the macros)
    clock clk_dsp   12318 sinks (23 macro pins)  insertion 2.332 ns  min 1.772  mean 2.131  skew 0.560 ns
    clock hclk        108 sinks ( 0 macro pins)  insertion 1.140 ns  min 1.096  mean 1.118  skew 0.044 ns
    clock and utilization report passed

The equivalence checker proved the synthesized netlist equal to the RTL in 290 s and the
layout netlist equal to the synthesized one in 5 s, both with exit 0.

On the same build, ``python3 model/test_model.py`` passed 9 of 9, and the checks that
must fail on a damaged input failed as they must (``make check-floorplan-damaged
scan-shift-broken xcheck-broken clock-report-tight equivalence-layout-broken``): a macro
turned E, a chain that never shifts out whole, X on the stream outputs, a skew bound
of 10 ps, and a NAND turned NOR (exit 1). The early check on the placed design was not
run.
