Routes I to L: the first whole sign-off, the clock tree's depth and a hold ECO
============================================================================

Run I repeats run H with the routed repair's hold margin raised from 0.1 to 0.15 ns.
Placement and the clock tree came out exactly as in run H, and the routed repair ended
at +0.313 ns of setup and +0.151 ns of hold. The whole sign-off of run I took 26
minutes and passed 26 checks, DRC, LVS, IR drop, power, routing, crossings, gatesim
and equivalence with the synthesized netlist among them.

Whole sign-off of run I
-----------------------

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -1e-05 ns (at least 0), u_emem1.wdata_q[17]$_DFFE_PP_/Q to u_emem1.u_macro/A_DIN[17]
    FAIL  rtl          fail registers: 1060 of 12187 registers' next states differ from the RTL: u_dfe.candidate_error_negative[0], ...
                       note: 1 registers of the RTL have no partner: u_dfe.g_tap[1].u_tap.sum[0]
    PASS  ir           drop/VDD 0.097167 % (at most 3), 1.17 mV
    PASS  power        total 69.93 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          ran 590 KLayout rules
    PASS  lvs          compared 460350 instances, 195839 nets and 202 ports
    ERROR record       runs/signoff.csv has no row for hamadan_fde

Each miss has its own cause. ``htrans[0]`` is not read by design, since the AHB port
takes NONSEQ and SEQ alike, and it is now listed with that reason. Synthesis removes
the canceller's ``sum[0]`` of tap 1, which is constant from reset on, and the
register-by-register comparison with the RTL then fails on 1,060 canceller registers
that depend on it. The synthesized netlist is proved equal to the RTL by the
equivalence checker (188 s) and the layout equal to the synthesized netlist by
sign-off's equiv check, so ``u_dfe.*`` is listed under ``[[retimed]]``. The record row
is written by the next whole run.

The hold miss is 10 fs on one SRAM data input at the fast corner, where the routed
repair had read at least 0.15 ns. Run L mends it on the routed database (below).

The project's clock report on run I's routed tree reads an insertion delay of 3.246 ns
with the 5% late derate, over the specification's 3.0 ns, with 0.375 ns of skew.

Clock tree depth, runs J and K
------------------------------

The tree of run I is 16 to 17 levels deep. Four trials of the clock-tree stage alone,
on run I's placement, changed one setting each. The latency is the tree builder's own
report (``tools/logs/route_i.txt``):

=============================== ======== ================== ========== ===============
Trial                           Levels   Latency (ns)       Skew (ps)  Own report,
                                         (tree builder)                insertion (ns)
=============================== ======== ================== ========== ===============
run I (600 um, buf_4 to buf_16) 17       2.69-2.81          113        3.217
1,000 um, buf_8 and buf_16      12       1.94-2.48          536        2.686
600 um, buf_8 and buf_16        18       2.39-2.77          381        --
leaves up to 120 um across      18       2.61-2.86          250        3.045
1,000 um, buf_4 to buf_16       12       2.21-2.35          136        2.728
=============================== ======== ================== ========== ===============

The distance between trunk repeaters was the lever. Run J took the last trial through
routing and stopped at the flow's gate with -2.04 ns at global route, on estimator
paths whose nets came to 0.25 to 0.34 pF behind ``inv_1`` and ``nand2_1`` cells with
2.1 to 2.3 ns of slew. Those slews lie under the library's 2.5 ns limit, so design
repair left them. Run K added a 1.0 ns transition limit for the layout alone and still
stopped at -1.50 ns, now on the register file's read-back paths (``u_regs.target`` to
``u_regs.rdata``), which cross the die through 0.46 pF nets. That path is also the
worst setup path of run I at sign-off (+0.057 ns), so the register read-back is the
block's weakest timing, and its figure at global route moves by over a nanosecond
from one clock tree to the next. Both settings were taken back, and the flow stays on
run I's tree, with the clock report's miss listed.

Hold ECO, run L
---------------

``flow/eco.tcl`` runs one more round of the routed repair on run I's routed database
with a hold margin of 0.2 ns, 0.05 ns beyond the gap between the flow's and
sign-off's readings. A trial at 0.25 ns found 14,065 endpoints under the margin and
added 6,700 hold buffers in two rounds (2 minutes), with setup at +0.307 ns and hold
at +0.193 ns.

At 0.2 ns the ECO added 7,358 hold buffers in three rounds and routed them with no
violation (100 s with fill and the final database). Utilization outside the macros rose
from 63.3% to 64.8%.

The whole sign-off of run L (28 minutes) fails on one item alone::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer18951/X 300.9 fF (at most 300)
    SIGNOFF FAIL hamadan_fde (not signed off): 28 passed; failed: electrical

============ =========== ========== ========== ========== ========== ==========
Mode         Setup slow  Setup typ  Setup fast Hold slow  Hold typ   Hold fast
             (ns)        (ns)       (ns)       (ns)       (ns)       (ns)
============ =========== ========== ========== ========== ========== ==========
func         +0.012      +2.282     +3.169     +0.382     +0.174     +0.050
scan_shift   +6.485      +7.105     +7.445     +0.477     +0.225     +0.072
============ =========== ========== ========== ========== ========== ==========

The worst setup path is again the register file's read-back (``u_regs.target[4]`` to
``u_regs.rdata[7]``). The load of ``rebuffer18951`` read 296.5 fF in run I and grew by
4.4 fF with the hold buffers of the ECO, while the flow's extraction kept it under the
270 fF that its 10% margin allows. Power is 70.5 mW on the workload at the typical
corner, and the static drop 1.21 mV (0.10%) on VDD from the 259 feed points. Clock
latency at sign-off is 3.04 ns mean at the slow corner with 0.34 ns of skew; the
project's clock report on run L reads 3.248 ns insertion (0.371 ns skew) and 64.8%
utilization, both over their targets.

Passing a 15% capacitance margin to the ECO's design repair changed nothing, since the
routed repair calls design repair only for loads over the limit itself; its whole
sign-off (24 minutes) repeated run L's figures exactly. A further ECO round for that
load, with a 260 fF limit set in the ECO session alone,
found 513 pins at or over it in the flow's extraction, resized 741 cells, added 1,353
buffers and 9,910 hold buffers, and was undone by the routed repair itself at -1.51 ns
of setup. It was stopped there, and the 300.9 fF load stays listed. The driver is a
``buf_1`` on a single input across a long wire of the register file's read-back.
