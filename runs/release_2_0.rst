Release 2.0 runs
================

Both runs were made one after the other from a clean checkout of commit 3a99709, with an
empty build folder, on 8 threads.

120 MHz, ``make signoff SIGNOFF_FLAGS=--release`` (61 minutes from the RTL)
---------------------------------------------------------------------------

The flow rebuilt run AQ: the synthesized netlist with SHA-256 66e22c01...7aa1, the
route stage and the three closure rounds, which changed as many instances as in the
working build. Sign-off read::

    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS hamadan_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` and of the README's run AQ column
(setup +0.344 ns and hold +0.041 ns at the worst corners, clock skew 0.532 ns on
sign-off's reading, power 90.3 mW, IR drop 0.13%). Of the project's checks beside it,
scan shift, the four-state runs and both proofs passed (synthesis exit 0 in 204 s,
layout exit 0), and the floorplan check and the clock report failed on utilization
alone::

    clock clk_dsp   12318 sinks (23 macro pins)  insertion 2.462 ns  min 1.909  mean 2.255  skew 0.553 ns
    FAULT utilization 64.0% is above 63.0%

Both are listed misses (rows ``floorplan`` and ``clock-report``), so the target ended
with make's exit status 2.

125 MHz, ``make signoff-125 SIGNOFF_FLAGS=--release`` (24 minutes)
-----------------------------------------------------------------

The target rebuilt round Q1 on that database (``TOUCHED PASS 0 of at most 5726``),
proved it equal to the frozen netlist (exit 0) and ran the stepping's sign-off::

    ERROR frozen       0 of 1 items passed, 268 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        42 of 42 items passed, 566 s
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF FAIL hamadan_fde_eco125 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Under the release bars nothing may be open, so the frozen check's listed refusal of a
round that changed nothing fails the release, where the working run without them read
SIGNOFF OPEN. Every other check passed, slack at 8.0 ns among them.
