Release runs of release 1.1
===========================

Release 1.1 adds the software window of the estimate (integration notes, section Using
the estimator) and the testbench case software_window that runs it on the RTL. The RTL,
the constraints, the flow and the closure are those of release 1.0, so run Z is the
database of both. Both release runs were made one after the other in a clean checkout
whose build folder still held the flow and closure stages of release 1.0, which the
content stamps of their inputs let the runs reuse. The sign-off checks themselves all
ran again.

The first 120 MHz run, at commit 1195d31, failed on the record check alone, because the
bench prints two figures that ``runs/signoff.csv`` did not hold yet::

    FAIL  record       51 of 52 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_miss_rate_disabled_software_window, bench_miss_rate_enabled_software_window

``signoff run --only bench --record`` in the working checkout added them for each
configuration (commits d51ba0d and fce7bb2). The runs that count:

============================= ======== =============================================== ================
Configuration                 Commit   Release run                                     Verdict
============================= ======== =============================================== ================
120 MHz, run Z                d51ba0d  ``make signoff SIGNOFF_FLAGS=--release``        SIGNOFF PASS,
                                                                                       30 passed
125 MHz, round B1 on run Z    fce7bb2  ``make signoff-125 SIGNOFF_FLAGS=--release``    SIGNOFF FAIL,
                                                                                       30 passed
============================= ======== =============================================== ================

The two commits differ only in the 125 MHz rows of ``runs/signoff.csv``. Lines of the
120 MHz run::

    PASS  bench        13 of 13 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  slack        42 of 42 items passed, 819 s
    PASS  gatesim      18 of 18 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS hamadan_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are run Z's: 156,709 cells from synthesis, die 2,913 by 2,081 um, 88.5 mW,
IR drop 0.18%, mutants 90% and 85% (the six survivors of the README), and block_cycles
8,084. The project's own checks beside it passed: the floorplan and scan check, scan
shift, the four-state runs on the RTL and the netlist, the clock report (insertion
2.330 ns, skew 0.558 ns) and both proofs (EQUIVALENT).

The 125 MHz run rebuilt round B1 (865 instances touched, proved equivalent to the
frozen netlist) and failed on slack alone, the miss that ``signoff/pending`` lists::

    FAIL  slack        41 of 42 items passed, 490 s
            fail setup/func/slow_1p08V_125C: -0.37613 ns (at least 0),
            u_bin.p1_re[1][12]$_DFF_P_/Q to u_bin.z_q[1][12]$_DFF_P_/D; 47 of 26202 endpoints miss
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF FAIL hamadan_fde_eco125 (not signed off): 30 passed; failed: slack

Not run: ``make check`` whole in this stop (its steps are those that CI runs on the
landing), and the hand-off views, which depend on the layout alone and are those of
release 1.0.
