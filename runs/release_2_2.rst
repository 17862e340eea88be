Release 2.2 runs
================

Both runs were made one after the other from a clean checkout with an empty build
folder. The 120 MHz run was made at commit f8c4fc0, which differs from the release
commit only in the 125 MHz rows of ``signoff.csv`` and in documents, and the 125 MHz run
at the release commit, 1fb9506, in the same checkout and build. The flow up to the
finished layout (``make gds``) ran first on 6 threads, beside the working build's
125 MHz sign-off, and ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads took it from
there.

120 MHz, ``make signoff SIGNOFF_FLAGS=--release``
-------------------------------------------------

The flow rebuilt run AW: the synthesized netlist, the placed, routed and finished
databases and the closed DEF and netlist of each closure round equal those of the
working build file for file. The finished GDS differs only in the dates that it stamps
on its structures. Sign-off read::

    PASS  slack        42 of 42 items passed, 854 s
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  lvs          11 of 11 items passed, 2179 s
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS hamadan_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` and of the README's run AW column. The
project's checks beside it all passed: the floorplan check at 62.6%, scan shift, the
four-state runs on the RTL and the netlist, the clock report on sign-off's SPEF
(0.560 ns of skew, insertion 2.653 ns) with its cut-SPEF test, the same report on the
flow's extraction (0.555 ns) and both proofs (synthesis exit 0 in 149 s, layout exit 0
in 4 s). The target ended with exit status 0. The closure and sign-off took 79 minutes
after the 20 minutes of the flow.

125 MHz, ``make signoff-125 SIGNOFF_FLAGS=--release``
-----------------------------------------------------

The target rebuilt round W1 on that database (``TOUCHED PASS 0 of at most 5607``) and
proved it equal to the frozen netlist (exit 0). Sign-off read::

    ERROR frozen       0 of 1 items passed, 720 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF FAIL hamadan_fde_eco125 (not signed off): 30 passed; failed: frozen; not
    applicable: rebuilt, levels, faults

Every check but frozen passed, slack at 8.0 ns (setup +0.134 ns at the slow corner)
and the record among them. Under the release bars the pending list no longer excuses
the frozen check, which cannot judge a round that equals its frozen database (the
``tool:`` row), so the 125 MHz stepping of release 2.2 is not signed off. The target
ended with exit status 2.
