Register comparison of the canceller
====================================

Without the ``[[retimed]]`` entry for ``u_dfe.*``, sign-off's rtl check found 1,060
canceller registers whose next states differ from the RTL. The equivalence checker had
proved the frozen netlist equal to the RTL from reset, so the search turned to states
that the design never reaches. The canceller was synthesized alone with the project's
script, every register was cut in both the RTL and the netlist, the registers were
paired by name and each next-state function was compared as plain logic. The first counterexamples did sit in
unreachable states (a level code of 7, an empty skid buffer with unequal pointers), but
the flags still differed with those states ruled out, and the value on the RTL side was
always the one of candidate 7 - j.

Cause
-----

The error and rounding flags of the eight candidates were unpacked arrays of single bits
(``logic candidate_error_negative [8]``). Sign-off reads such an array as one 8-bit
vector whose bit 0 holds element 7, while synthesis names the registers by element. So
``candidate_error_negative[0]`` was candidate 7 in the RTL and candidate 0 in the
netlist, and the comparison paired the wrong registers. Every tap reads the flags
through the selection by the last decision, and the soft symbol adds the rounding flag,
which gives the rest of the list:

================================== ====== =======================================
Registers                          Bits   Why they differed
================================== ====== =======================================
candidate_error_positive/negative  16     paired with candidate 7 - j
candidate_soft_round               8      paired with candidate 7 - j
g_tap[*].u_tap.tap                 1,024  sign-LMS step reads the selected flags
m_axis_tdata[11:0]                 12     soft symbol adds the selected rounding flag
================================== ====== =======================================

The wider arrays (``candidate_decision``, ``candidate_soft_base``) are named by element
and bit on both sides and were not affected. With the pairing corrected by hand on the
old RTL, 6 of these registers (flags of three kinds, a tap bit and two output bits) proved
equal with no condition on the state, so synthesis had not used any unreachable state.

Fix
---

The three flags are now packed vectors (``logic [7:0]``), which every reader numbers
from candidate 0. The logic is the same. On the new RTL, all 24 flags, bits 0 and 15 of
taps 1, 10, 33 and 64, and bits 0, 3, 7, 11 to 15 of ``m_axis_tdata`` proved equal in
the project's own comparison, again with no condition on the state.

Results
-------

Both trials ran ``signoff run --only rtl`` on a DEF of the synthesized netlist with
``LANES = 2`` (floorplan only, no placement), before and after the change:

=================================== ================= =================
Figure                              Before (46be361)  After (b2bc190)
=================================== ================= =================
Cells of the synthesized netlist    157,173           156,724
Registers                           12,403            12,403
Registers that differ               1,060             0
Registers proved                    --                10,902
Points left to random runs          1,477             1,501
Canceller points among them         121               145
Random runs                         not run           0 differences
Verdict of the rtl check            FAIL              PASS
Time (s)                            297               596
=================================== ================= =================

::

    before: fail registers 1060 of 12403 registers' next states differ from the RTL:
            u_dfe.candidate_error_negative[0], ...
    after:  pass registers 10902 of 12403 registers' next states proved equal to the RTL
            pass random 0 differences from the RTL in 64 random runs of 20000 cycles

The 145 canceller points left to the random runs are ``candidate_decision``,
``candidate_soft_base``, the 24 flags and one bit of ``rd_en``. Synthesis of the new RTL
gave 449 cells fewer for the same registers. The testbench passed its seven runs and
the model tests passed (9 passed, 0 failed).

Not checked
-----------

The trials compared synthesized netlists, not a layout. The routed layout still predates
the RTL of the estimation job, so the whole sign-off's rtl check waits for the next
layout. The equivalence checker's proof of the synthesized netlist against the RTL was
not run for this change.
