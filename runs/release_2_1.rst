Release 2.1 runs
================

Both runs were made one after the other from a clean checkout of commit 5953eaf, with an
empty build folder, on 8 threads.

120 MHz, ``make signoff SIGNOFF_FLAGS=--release`` (61 minutes from the RTL)
---------------------------------------------------------------------------

The flow rebuilt run AS: the synthesized netlist with SHA-256 66e22c01...7aa1, and the
placed, routed, finished and closed layouts equal to those of the working build, file
for file (the working build ran on 6 threads). Sign-off read::

    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS hamadan_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` and of the README's run AS column. The
project's checks beside it all passed: the floorplan check at 62.4%, scan shift, the
four-state runs on the RTL and the netlist, the clock report and both proofs (synthesis
exit 0 in 216 s, layout exit 0 in 3 s)::

    clock clk_dsp   12318 sinks (23 macro pins)  insertion 2.552 ns  min 2.000  mean 2.322  skew 0.553 ns
    clock and utilization report passed

The target ended with exit status 0.

125 MHz, ``make signoff-125 SIGNOFF_FLAGS=--release``
-----------------------------------------------------

The target rebuilt round S1 on that database (``TOUCHED PASS 13 of at most 5598``) and
proved it equal to the frozen netlist (exit 0). Its sign-off passed every check that
had finished, 24 of them, slack at 8.0 ns, electrical, frozen (8 of 8) and power among
them, when the machine's memory limit stopped it after 1,101 s: the closure of run AU
was running sign-off's slack check beside it, and the kernel ended the sign-off's
largest process (about 17 GB). No verdict was reached. A second run was queued behind
the working build's runs and never started, because the queue ended when the disk
filled. Release 2.1's 125 MHz stepping therefore has no release verdict; the working
build's ``make signoff-125 SIGNOFF_FLAGS=--record`` on round S1 at this commit read
SIGNOFF PASS with 30 checks passed (``eco125.rst``, section Rounds on run AS).

``make check`` on a clean clone of this commit failed one step, sign-off's electrical
check of the routed design before the closure, on eight BIST inputs of ``u_wmem1``
behind one shared tie (``route_as.rst``, section Run AU). Run AS's closed database, which
both release runs judge, passes that check.
