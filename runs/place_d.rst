Placement D: the kit's 1P Liberty
=================================

Synthesis, layout and sign-off read the kit's Liberty of the 1P macro, which differs from
the platform's only in the ``A_DOUT`` capacitance limit. The RTL is that of commit
6fbaa9c. The whole flow from RTL to the placed DEF took 45 s.

==================== ========== ==========
Figure               Run C      Run D
==================== ========== ==========
Setup WNS (ns)       +0.17      +0.31
Setup TNS (ns)       0.00       0.00
Hold WNS (ns)        -0.71      -0.71
A_DOUT over limit    all        0
Overflow (edges)     0          4
Utilization          60.3%      60.4%
==================== ========== ==========

Worst setup path of each unit, with ideal clocks:

==================== ======== =================================================
Unit                 Slack    Path
==================== ======== =================================================
u_est                0.31     u_twiddle.wr to rotated_re (twiddle rotation)
u_emem1              0.39     A_DOUT to rdata (1P read)
u_dfe                0.43     last_decision to g_tap sum (feedback loop)
u_emem0              0.44     A_DOUT to rdata (1P read)
u_ring0, u_ring1     0.47     A_DOUT to rdata (1P read)
u_wmem0, u_wmem1     0.47     A_DOUT to rdata (1P read)
u_lane1              0.52     twiddle ROM to multiplier product
u_lane0              0.56     operand to multiplier product
u_bin                0.56     y0_q to weighted product
u_input              0.77     u_seq.accept_limit to opened
u_seq                0.98     block_end to offset_negative
u_group0, u_group1   1.11     A_DOUT to rd_data (2P read)
==================== ======== =================================================

At 8.0 ns these lose 0.32 ns, which leaves the estimator's rotation and the 1P reads
near zero. Loading the read registers without an enable would take the multiplexer
(0.22 ns in run D) off the 1P reads.

Global routing shows 4 overflowing gcell edges on Metal4 and 3.5% of the die above what
detailed routing can fill. The hottest places are in band C between the channels of
rows 4 and 5, where the wires from the north pins and band C turn into the channels, and
at the mouth of the rows 2 and 3 channel in band A. The east spine is lightly used. Neither needs a floorplan change before the
clock tree.

Hold fails only at 1,247 macro input pins (448 ``A_BM``, 432 ``A_DIN``, 241 ``B_DIN``,
112 addresses and 14 enables), which want up to 1.01 ns, for 568 ns of hold TNS with
ideal clocks. That is left to the hold repair after the clock tree, as the plan foresees.

The early sign-off passes (lock 2 of 2, sdc 23 of 23, constrained 19 of 19, exceptions 3
of 3, SIGNOFF PARTIAL), and the floorplan check passes with 15 chains of 835 or 836
registers on clk_dsp and one of 108 on hclk. It fails as intended on the damaged copy
with u_ring0 turned by 90 degrees.

Not checked: clock tree, hold repair, routing, parasitics, the fast corner and the
scan shift mode's timing, which the early run checks only for its constraints.
