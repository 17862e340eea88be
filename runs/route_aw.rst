Runs AV and AW: the mended register bridge, and the clock taps balanced on sign-off's SPEF
==========================================================================================

Both runs build the 120 MHz database from the RTL of commit 52b0199, whose register
bridge holds a transfer until its synchronizers into ``hclk`` carry samples taken after
``hresetn`` rose. The change adds two registers in the ``hclk`` domain. Run AV ran on 6
threads and run AW on 8, and both are closed by the three rounds of ``make close`` at
8.0 ns.

Run AV took that RTL through the flow of commit 027b69a, run AU's. It closed with setup
+0.390 ns and hold +0.294 / +0.041 ns (slow / fast) on sign-off's ``--only
slack,electrical`` run of round 3, but the clock report failed: 0.629 ns of skew on the
flow's own extraction, which the closure's tap balance read, and 0.671 ns on sign-off's
SPEF. The trace of the band 2 trunk leg on run AU (``route_as.rst``, section The trunk
leg of band 2) had shown why the two readings disagree: the platform's RC script gives
every cut 2 ohm, a tenth of what the kit's technology LEF and sign-off give it, and the
trunk legs hold 50 to 108 cuts in series.

Run AW is run AV with four changes to the flow:

* ``read_constraints`` sets the cut layers to the LEF's resistances (20 ohm for Via1 to
  Via4, 4.0 and 2.2 ohm for the top vias) after the platform's RC script, so the routed
  repair and every report after routing see the cuts as sign-off does.
* The closure's tap balance reads its arrivals on sign-off's SPEF of the round before,
  as it already read its slacks, and the clock report on the closed database reads the
  same SPEF (``CHECK_SPEF`` in ``make signoff``).
* Any tap may gain delay stages behind it, not only taps of SRAMs alone, if the paths
  that its sinks launch keep the round's margin and those they capture keep hold. The
  fast corner is charged with the fast corner's stage delay, 0.07 ns (sg13g2_buf_2 is
  about 0.55 times as fast there in the kit's Liberty), and not the slow corner's
  0.11 ns. The reset synchronizer's tap thus gave up one stage of its lead, since the
  reset tree's recovery keeps 4.27 ns.
* A second stage behind the same tap is put behind the first, not on the tap's net,
  where the first stage's input sits on a protected instance (ODB-0370 stopped one
  attempt there).

Three attempts came before. With the SRAM-only rule and the slow step charged at the fast
corner, round 1 foresaw 0.634 ns and stopped at the reset synchronizer's tap. With the
rule lifted, round 1 foresaw 0.603 ns, and round 2 read 0.600 ns on sign-off's SPEF of
round 1 and stopped at ``clock_free_band1_early3``, whose SRAM inputs kept 0.149 ns of
hold at the fast corner against a slow step of 0.11 ns and the closure's floor of
0.04 ns. With the fast corner's step, round 1 stopped on the second stage behind one tap.
Each was stopped there and the closure started again from round 1.

========================================== ============ ============
Figure                                     Run AV       Run AW
========================================== ============ ============
Global route, setup at 8.0 ns (kept round) -0.570 ns    -0.737 ns
Routed, before the routed repair           -0.275 ns    -0.416 ns
Routed repair, round 3                     +0.340 ns    +0.383 ns
Sign-off before the closure, setup         +0.222 ns    +0.466 ns
Sign-off before the closure, hold fast     +0.031 ns    +0.086 ns
Closure rounds, instances changed          71, 5, 0     331, 58, 0
Delay stages put in by the balance         1 (1 out)    12
Sign-off after the closure, setup          +0.390 ns    +0.467 ns
Sign-off after the closure, hold slow/fast +0.294 /     +0.181 /
                                           +0.041 ns    +0.047 ns
Skew, sign-off's SPEF, before the closure  --           0.713 ns
Skew, sign-off's SPEF, closed              0.671 ns     0.560 ns
Insertion, sign-off's SPEF, closed         2.917 ns     2.653 ns
Skew, flow's extraction, closed            0.629 ns     0.555 ns
                                           (2 ohm cuts) (LEF cuts)
Utilization of the closed layout           62.6%        62.6%
========================================== ============ ============

Slacks before and after the closure are sign-off's at 8.333 ns, the others the flow's
at 8.0 ns. Skew and insertion are the project's clock report: clk_dsp over all 12,318
sinks, the 23 SRAM clock pins included, at the slow corner with the 5% late derate.
With the cuts at the LEF's values the flow's extraction and sign-off's SPEF read the
closed tree within 5 ps of each other, where on run AV they were 42 ps apart and on run
AU 265 ps. The routed repair starts from a worse setup slack (-0.416 against -0.275 ns),
because it now sees the cuts, and ends 43 ps better. The balance's later SRAM clocks
cost hold at the slow corner (0.181 against 0.294 ns) and none at the fast one.

The latest sinks sit below ``clock_gate3_band0_tap2``, which has one delay stage, on its
band's shared net, that the balance keeps, and the earliest below
``clock_free_band0_early5``, whose SRAM inputs keep 0.103 ns of hold at the fast corner
after two stages. So 0.560 ns is where the balance stops on this tree.

Before the closure the tree reads 0.713 ns on sign-off's SPEF (insertion 2.651 ns),
which is the clock report that ``make check`` runs on the routed design. It stays a
listed miss with that figure (``signoff/pending``, row ``clock-report:skew:clk_dsp``).

Sign-off of run AW
------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working build, with the flow of commit 2e9b342, read
SIGNOFF PASS and renewed the 120 MHz rows of ``signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  bench        13 of 13 items passed, 85 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  grid         7 of 7 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  crossings    6 of 6 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   19 of 19 items passed, 847 s
    PASS  parasitics   3 of 3 items passed, 853 s
    PASS  slack        42 of 42 items passed, 860 s
    PASS  corners      12 of 12 items passed, 928 s
    PASS  macros       11 of 11 items passed, 1117 s
    PASS  gatesim      18 of 18 items passed, 1202 s
    PASS  constrained  19 of 19 items passed, 1235 s
    PASS  exceptions   3 of 3 items passed, 1235 s
    PASS  clocks       16 of 16 items passed, 1235 s
    PASS  sdc          23 of 23 items passed, 1235 s
    PASS  power        4 of 4 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1351 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  rtl          7 of 7 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 2001 s
    PASS  lvs          11 of 11 items passed, 2026 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       52 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hamadan_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, reco

Setup +0.467, +2.289 and +3.042 ns (slow, typical, fast), hold +0.182, +0.137 and
+0.047 ns, recovery +4.271 ns, scan shift setup +6.665 ns and hold +0.087 ns; router
violations, DRC markers and opens 0; IR drop 0.14%; power 84.6 mW on the workload at the
typical corner. Beside it the floorplan check, scan shift through all 16 chains, the
four-state runs, the clock report on sign-off's SPEF (0.560 ns, insertion 2.653 ns) with
its cut-SPEF test, the same report on the flow's extraction (0.555 ns, insertion
2.582 ns) and both proofs (synthesis exit 0 in 145 s, layout exit 0 in 4 s) passed. Hold
cells by the class of their endpoint: 1,600 at SRAM inputs (875 endpoints), 2,165 on
scan paths (1,498), 342 others (271), none on a crossing, 45,942 um2 in all
(``make hold-cells``).

Not run: the closure on run AW without the fast corner's own step, so the share of each
change in the final figure is known only from the attempts' forecasts above. The
clock report's skew at the fast corner was not read.
