Timing correlation: the flow's timer against sign-off on run L
==============================================================

Run L's routed database reads +0.33 ns of setup slack in the flow's own report and
+0.012 ns at sign-off, and its worst load reads 270 fF in the flow and 300.9 fF at
sign-off. Before the 125 MHz ECO can repair on the flow's timer, the flow has to read
what sign-off reads. This record compares the two on the same database.

The database is run L as the flow of commit c810c3f rebuilds it (``make gds``). Its
sign-off slack run gave exactly run L's figures (setup +0.012331 ns slow, hold
+0.049908 ns fast, ``rebuffer18951/X`` at 300.9 fF).

Commands
--------

::

    make signoff-slack            # signoff run ... --only slack,electrical --out build/signoff_slack
    make correlation THREADS=4    # flow/signoff_timing.tcl twice, then scripts/correlation.py

The sign-off run took 6 minutes. ``flow/signoff_timing.tcl`` reads the routed database,
both corners' libraries and the functional constraints with the scan pins held by case
analysis, as sign-off's functional mode has them. With ``SPEF_DIR`` set it reads
sign-off's ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` with
``read_spef -corner``, before and again after the constraints, because the port loads
of the SDC are set after the first reading. Without it the script extracts the wires
with the flow's own rules, as ``flow/finish.tcl`` does. Each session takes 5 to 11
seconds.

Results
-------

The five worst setup endpoints at the slow corner, the five worst hold endpoints at the
fast corner, and five heavy loads on sign-off's worst setup paths (the first is the
one over its limit), all in the functional mode at 8.333 ns:

=========== ========================================================= ======== ========== =========
Check       Endpoint or driver                                        Sign-off Flow,      Flow,
                                                                               sign-off   own
                                                                               SPEF       extraction
=========== ========================================================= ======== ========== =========
setup, slow ``u_regs.rdata[7]$_DFFE_PP_/D``                           +0.012   +0.009     +0.756
setup, slow ``g_two_lanes.u_lane1.g_multiplier[2]``                   +0.032   +0.030     +0.420
            ``.u_multiplier.re_im[21]$_DFF_P_/D``
setup, slow ``u_regs.rdata[18]$_DFFE_PP_/D``                          +0.053   +0.051     +0.805
setup, slow ``u_est.yr_re[0][25]$_DFF_P_/D``                          +0.066   +0.062     +0.444
setup, slow ``u_regs.rdata[6]$_DFFE_PP_/D``                           +0.071   +0.073     +0.755
hold, fast  ``u_emem1.u_macro/A_DIN[31]``                             +0.050   +0.050     +0.209
hold, fast  ``u_emem1.u_macro/A_DIN[38]``                             +0.052   +0.052     +0.209
hold, fast  ``u_emem1.u_macro/A_DIN[21]``                             +0.056   +0.056     +0.216
hold, fast  ``u_emem1.u_macro/A_DIN[60]``                             +0.059   +0.059     +0.206
hold, fast  ``u_emem1.u_macro/A_DIN[6]``                              +0.059   +0.059     +0.219
load (fF)   ``rebuffer18951/X``                                       300.9    300.9      266.0
load (fF)   ``rebuffer17907/Y``                                       511.8    511.8      459.3
load (fF)   ``u_est.y_q[0][20]$_DFF_P_/Q``                            437.3    437.3      393.5
load (fF)   ``rebuffer63750/Y``                                       423.1    423.1      380.8
load (fF)   ``rebuffer65392/X``                                       352.2    352.2      316.5
=========== ========================================================= ======== ========== =========

Slacks are in ns. Over the 5,000 worst clk_dsp endpoints of each check in the flow, the
flow on sign-off's SPEF reads setup 0.9 ps worse than sign-off on average and hold
0.3 ps worse, and on its own extraction setup 125 ps better and hold 4.7 ps better
(worst single endpoint 0.84 ns better in setup and 0.16 ns better in hold). The worst
slacks of the two runs on sign-off's SPEF are:

============================ ========== ===================
Figure                       Sign-off   Flow, sign-off SPEF
============================ ========== ===================
Setup WNS, slow (ns)         +0.0123    +0.0092
Hold WNS, slow (ns)          +0.382     +0.382
Hold WNS, fast (ns)          +0.0499    +0.0500
============================ ========== ===================

Cause
-----

Both extract with the same rules file (the platform's ``rcx_patterns.rules`` is a link
to the kit's ``IHP_rcx_patterns.rules``), but sign-off then scales the wire capacitance
for each corner. Its SPEF headers read ``*C_UNIT 1.12 PF`` at the slow corner,
``0.88 PF`` at the fast one and ``1 PF`` at the typical one, and it gives the vias their
resistance (20 ohm for Via1 to Via4). The flow's own extraction is the typical RC at
every corner. That explains all of the load figures (the wire part of each load is 12%
heavier at sign-off) and most of the slack. The read-back paths of ``u_regs`` gain the
most (0.74 ns), because they are long wires behind small drivers. At the fast corner
sign-off's lighter wires make the SRAM data inputs 0.16 ns worse in hold than the flow
reads them, which is the gap that run I met.

The flow's 10% capacitance margin and 0.3 ns setup margin were set from run F to
cover this gap, and they cover it only on average. Loads are 11 to 13% heavier and the
read-back setup paths 0.75 ns slower, so both margins miss on the worst nets.

Residual differences
--------------------

On sign-off's SPEF, the 31 setup and 53 hold endpoints that differ by more than 10 ps
are nearly all port paths (``scan_out[10]``, ``s_axis_tready``, ``m_axis_tdata[14]``),
which the flow reads up to 0.21 ns worse in setup and 0.09 ns worse in hold. The port
budgets count from one register near the mean clock arrival. The flow's session has
both corners loaded and picks ``u_est.e_carry[9][1][25]$_DFF_P_/CLK``, while sign-off
picks ``u_lane0.multiplier_re[1][6]$_DFF_P_/CLK`` in its session of one corner. The
flow is pessimistic on those paths, which is safe for a repair. The other outliers are
two estimator endpoints (``u_est.power_q[0][31]``, 50 ps worse in the flow).

What follows
------------

Repairs of the ECO time on sign-off's SPEF of the last round, not on the flow's
extraction. Nets that a round changes have no extracted wires until the next sign-off
run, so within a round they are timed on the incremental global routes.

The flow's timer was not run in the scan shift mode or at the typical corner, and the
recovery and removal checks were left out of the comparison.
