Sign-off of run Z
=================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout on the build of the
flow of commit 2a217a5 (RTL of commit 044229f) and the closure rounds of commit d522597
(``close_z.rst``), on 8 threads. Its verdict::

    SIGNOFF PASS hamadan_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run wrote ``signoff.csv``. The lock
check compared the locked limits and passed. Check lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  bench        13 of 13 items passed, 114 s
    PASS  placement    3 of 3 items passed, 146 s
    PASS  structure    7 of 7 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 306 s
    PASS  grid         7 of 7 items passed, 320 s
    PASS  crossings    6 of 6 items passed, 401 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  macros       11 of 11 items passed, 607 s
    PASS  parasitics   3 of 3 items passed, 693 s
    PASS  electrical   19 of 19 items passed, 693 s
    PASS  slack        42 of 42 items passed, 755 s
    PASS  corners      12 of 12 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 1058 s
    PASS  constrained  19 of 19 items passed, 1058 s
    PASS  exceptions   3 of 3 items passed, 1064 s
    PASS  sdc          23 of 23 items passed, 1065 s
    PASS  gatesim      18 of 18 items passed, 1192 s
    PASS  power        4 of 4 items passed, 1304 s
    PASS  routing      6 of 6 items passed, 1488 s
    PASS  rtl          7 of 7 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 1860 s
    PASS  lvs          11 of 11 items passed, 2066 s
    PASS  drc          3 of 3 items passed, 2112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       50 figures were written to runs/signoff.csv, not compared

The project's checks that ``make signoff`` runs after sign-off, all on the closed
database (``build/close/round_3``), passed::

    floorplan check passed
    SCAN pass, 5 s (build/checks/scan/scan.log)
    XCHECK pass, 1 s (build/checks/xcheck/rtl.log)
    XCHECK pass, 3 s (build/checks/xcheck/netlist.log)
    clock clk_dsp   12318 sinks (23 macro pins)  insertion 2.330 ns  min 1.772  mean 2.134  skew 0.558 ns
    clock hclk        108 sinks ( 0 macro pins)  insertion 1.140 ns  min 1.096  mean 1.118  skew 0.044 ns

Both proofs of the equivalence checker ended in exit 0, the synthesis proof in 305 s and
the layout proof in 4 s.

The simulations reused the simulator's compiled models from earlier runs, which is why
they took seconds. ``make hold-cells`` on the same database counts 3,746 hold cells
(41,515 um2): 1,647 at SRAM inputs, 1,814 on scan paths and 285 elsewhere.

Figures
-------

=============================== ===================== =====================
Figure                          Run W (finished)      Run Z (closed)
=============================== ===================== =====================
Setup WNS, func, slow           -0.164 ns             +0.022 ns
Recovery WNS, func, slow        -0.300 ns             +0.151 ns
Setup WNS, func, typical, fast  +1.653, +2.573 ns     +1.685, +2.582 ns
Hold WNS, func, slow, fast      +0.278, +0.025 ns     +0.255, +0.042 ns
Scan shift, setup and hold      +6.366, +0.027 ns     +6.369, +0.042 ns
Clock latency, sign-off         2.199 ns, skew 0.35   2.201 ns, skew 0.35
Cells, finished (no fill)       2,563,118 um2         2,563,978 um2
Power, workload, typical        88.5 mW               88.5 mW
IR drop                         0.18%                 0.18%
Wire length                     10.98 m               10.92 m
Verdict                         FAIL (slack, record)  PASS
=============================== ===================== =====================

Clean checkout and release
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean checkout of commit
543f6d9, with an empty build folder, on 8 threads. It rebuilt the finished database
with the same DEF as run W and every closure round with the same slacks (setup
-0.088266, +0.018257 and +0.022079 ns after rounds 1 to 3), and read::

    SIGNOFF PASS hamadan_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       52 of 52 items passed, 0 s

The release bars add nothing that failed. The project's checks after it passed as in
the working checkout, with the same clock report (insertion 2.330 ns, skew 0.558 ns).
