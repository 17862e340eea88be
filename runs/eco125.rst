125 MHz timing ECO: trial rounds on run L
=========================================

The 125 MHz stepping is reached by ECO rounds on the routed 120 MHz database, as the
plan's section on sign-off and the ECO asks. A round resizes cells, adds hold buffers
where hold fails and moves cells to legal places, and nothing else: logic, macro
placement and the clock tree stay frozen, no flop is added, and all rounds together
touch at most 3% of the frozen database's instances. The rounds below ran on run L,
which is the current flow's routed database at 120 MHz but not the closed one. They are
trials of the scripts and do not count as the ECO. The rounds that count will run the
same commands on the closed 120 MHz database.

Targets
-------

``signoff/hamadan_fde_eco125.toml`` includes the same locked limits and adds the
stepping's own: clk_dsp at 8.0 ns in the functional mode, input budgets of 40% of the
period (3.2 ns) on the sample port and output budgets of 45% (3.6 ns) on the symbol
port. Its design file ``designs/hamadan_fde_eco125.json`` sets clk_dsp's target to
8.0 ns, which is what makes the period bind, because the locked 8.333 ns entry comes
first among the clock limits. The setup uncertainty stays at 0.25 ns, since the locked
limits ask for at least that much, and 3% of 8.0 ns would be only 0.24 ns.
``constraints/func_eco125.sdc`` sets it after ``constraints/func.sdc``, whose period
comes from ``clk_dsp_period`` and stays 8.333 ns by default.

The ``[frozen]`` table names the 120 MHz DEF and keeps logic, clock tree, placement,
ports, pins, pin order and outline. Legal moves are allowed, so each round lists the
start cells that it moved under ``except``, in ``build/eco125/round_N/frozen_except.toml``
as ``scripts/count_touched.py`` writes it. The same script counts touched instances
(added, removed, resized or moved) against the base of 189,937 instances of run L
without fill, which allows 5,698.

Commands
--------

::

    make signoff-slack                      # sign-off's SPEF of the start, 6 minutes
    make eco125-round ROUND=1 THREADS=4     # layout, GDS, count, proof, sign-off
    make eco125-row ROUND=1 ECO125_LABEL="trial 1"
    make eco125-round ROUND=2 THREADS=4
    make eco125-touched-damaged             # the count on a copy with one cell too many
    make eco125-period-binds                # 8.333 ns must fail the stepping's sdc check

A round (``flow/eco125.tcl``) reads the database of the round before and sign-off's SPEF
of it at both corners, with the 8.0 ns constraints. Registers, clock cells and macros
are kept from repair and locked in place. Cells on nets of over 200 um of wire stay in
place too, unless they are resized themselves. After the fill is taken out and an
incremental global route is opened, the drivers of loads and slews over their limits are
sized up. Setup is then repaired class by class (read-back, lane multipliers, SRAM
reads, ports, the rest), twice over, by sizing the cells along each failing endpoint's
worst path with the setup uncertainty raised by 50 ps. A larger size is kept only if it
gains setup TNS without a worse WNS or hold under 0.04 ns, and only if its row has room,
which neighbours with slack can make by a smaller size of their own. Hold is repaired
last. The new sizes are legalized with the locked cells staying put. Other neighbours
may shift within the room that was found for a size, and they count as moved, because
locking every unchanged cell (trial 1a below) pushed resized cells far from their nets.
The wires of every net on a changed cell are then destroyed, the incremental route is
closed, and the router, fill and writing of the database, DEF and netlist follow.

A round's sign-off is ``--only timing,frozen,placement,routing,antenna`` (11 to 12
minutes, about 20 GB). The layout part of a round takes under a minute, and its
netlist is proved equal to the frozen netlist by the equivalence checker in 1 to 2 s.

Start
-----

On sign-off's SPEF of run L at 8.0 ns, 134 endpoints miss setup at the slow corner
(``make slack125``)::

    check        class         WNS (ns)   TNS (ns)  failing
    setup        SRAM read      -0.1407    -0.2473        5
    setup        multipliers    -0.3025    -2.3775       20
    setup        read-back      -0.3238    -1.3832        6
    setup        ports               --    +0.0000        0
    setup        others         -0.2706    -8.7481      103
    setup        all            -0.3238   -12.7561      134

Hold meets at both corners (+0.050 ns fast). The worst read-back path
(``u_regs.target[4]`` to ``u_regs.rdata[7]``) has an ``inv_4`` driving 423 fF, and
taking it to ``inv_8`` alone brings that endpoint from -0.324 to -0.048 ns. The SRAM
reads of ``u_emem1`` leave the macro through a ``buf_2`` that drives 159 fF to the
capture flop, and ``buf_8`` there would gain 0.37 ns. The lane multiplier paths lose
0.25 ns to the skew between launch and capture, which the frozen tree keeps.

Results
-------

======== ======== ======== ======== ======== ======== ======== ======== =========== ==================
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==================
trial 1a -1.852   -31.77   +0.384   +0.054   224      224      0.12%    equivalent  FAIL (slack)
trial 1b -0.119   -0.72    +0.398   +0.060   765      765      0.40%    equivalent  FAIL (slack,
                                                                                    electrical)
trial 1  -0.137   -0.86    +0.380   +0.052   627      627      0.33%    equivalent  FAIL (slack)
trial 2  -0.137   -1.06    +0.380   +0.052   77       664      0.35%    equivalent  FAIL (slack)
trial 3  -0.140   -0.78    +0.152   +0.020   37       693      0.36%    equivalent  FAIL (slack)
trial 4  -0.141   -0.72    +0.272   +0.052   17       698      0.37%    equivalent  FAIL (slack)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==================

Every row is a trial on run L. Setup and hold are sign-off's, in the functional mode
at 8.0 ns. The scan shift mode met setup and hold in every trial (+6.485 ns, and +0.072 to
+0.074 ns of hold at the fast corner).
All sign-off checks run in a round passed but those named.

Trial 1a sized cells along the failing paths with ``replace_cell`` on sign-off's SPEF
and then locked every cell that had not changed while the resized ones were
legalized. In the multiplier rows there was no room, and the legalizer moved resized
cells up to 68 um away. Their nets came back from the router 5 to 75 times heavier
(``_135463_`` from 0.7 to 52.5 fF), and sign-off read -1.85 ns where the sizing had
read +0.025 ns. The lesson was that a resized cell must stay near its place.

Trial 1b took a larger size only where the row had room for the cell and ten
neighbours on each side between cells that never move, and let those neighbours give
way. Sign-off read -0.119 ns, with 12 endpoints failing by 0.72 ns in all, and hold at
+0.060 ns. Two new electrical faults came with it: ``max_cap33203``, a ``buf_1`` that
only shifted by 2 um, had its 836 um net routed again with twice the wire (182 to
390 fF, against the 300 fF limit), and the two inputs it drives went over their slew
limit (2.641 against 2.507 ns). The rounds now keep every cell on a net of over 200 um
locked, and ``reports/rerouted.txt`` lists each rerouted net's growth (at most +48 um
in trial 1).

Trials 1 to 4 are rounds 1 to 4, each from the one before, with every cell on a net of
over 200 um locked.
Trial 1 sized 187 cells and moved 440 neighbours by a few microns, and sign-off read
-0.137 ns with 21 endpoints failing by 0.86 ns in all, against 134 by 12.76 ns at the
start. The flow's timer on the same SPEF read -0.143 ns and -0.89 ns
(``make slack125``). The read-back paths were closed, and so were all but a few of the
estimator and canceller paths::

    check        class         WNS (ns)   TNS (ns)  failing
    setup        SRAM read      -0.1430    -0.2002        2
    setup        multipliers    -0.1167    -0.5165       10
    setup        read-back           --    +0.0000        0
    setup        ports               --    +0.0000        0
    setup        others         -0.0385    -0.1766        9
    setup        all            -0.1430    -0.8933       21

Trial 2 sized 18 more cells and read -0.81 ns of TNS on its own estimate, but sign-off
read -1.06 ns, worse than trial 1. The 187 nets that it routed again grew by up to
20 um each (``reports/rerouted.txt``). We have not traced which of them cost the most.
Trial 3 ran with the step added since, which gives neighbours with slack a smaller size
where a row has no room, and with loads and slews mended again after the sizing. It
came to -0.78 ns over 14 endpoints. Those
smaller neighbours took hold at the fast corner down to the 0.02 ns floor that the
sizing kept then (+0.020 ns at sign-off, and +0.152 ns at the slow corner), so the
floor is now 0.04 ns. Trial 4 is the current scripts' round on trial 3. Its hold repair
brought the fast corner back to +0.052 ns, and 11 endpoints still fail by 0.72 ns in
all, with 698 instances touched over the four rounds (12% of the 5,698 allowed).

The rounds converge at about -0.14 ns on run L. What is left lies in two places. The
SRAM reads of ``u_emem1`` (``rdata[0]`` and ``rdata[7]``) leave the macro through
``buf_2`` cells in a row that is full from one register to the next, and within 60 um
in the two rows on either side, so the ``buf_8`` that would close them finds no room.
The lane 1 multiplier of ``g_multiplier[2]`` (``re_im[19]`` to ``re_im[30]``) loses
0.25 ns to the skew between its launch and capture registers, which the frozen tree
keeps, and its cells sit in the densest rows of band B. Run L has less slack than the
closed database is planned to have at 120 MHz, so these figures are the scripts'
trial, not a forecast of the rounds that count.

The count of touched instances was seen to fail on a copy of the frozen DEF with one
cell more moved than the limit (``make eco125-touched-damaged``)::

    total: 5698 touched (3.00% of the base): 0 added, 0 removed, 0 resized, 5698 moved
    TOUCHED PASS 5698 of at most 5698
    total: 5699 touched (3.00% of the base): 0 added, 0 removed, 0 resized, 5699 moved
    TOUCHED FAIL 5699 over the limit of 5698

The equivalence checker ended in a difference (exit 1) on trial 1a's netlist with its
first NAND turned into a NOR (``make eqcheck-layout-broken`` with the round's netlist).

With the 120 MHz constraints (``-D period=8.333``) the stepping's configuration fails
its sdc check on the period alone (``make eco125-period-binds``, 9 minutes)::

    FAIL  sdc          22 of 23 items passed, 552 s
            fail target/clk_dsp: 8.333 ns (at most 8), the shortest period of any mode, against the design's target_ns

The same run before the stepping had its own design file passed all 23 items, because
the locked 8.333 ns clock entry binds ahead of the stepping's own.

What was not run
----------------

No whole sign-off ran on any round, so DRC, LVS, power, IR drop, gate simulation and
sign-off's own equivalence checks were not run. The layout netlist of every round was
proved equal to run L's by ``make eco125-eqcheck`` only. The SRAM read of
``u_emem1.rdata[0]`` stays at about -0.12 ns, because its ``buf_2`` stands in a row
that is full from one register to the next, and within 60 um in the two rows on
either side. The rounds that count have still to run on the closed 120 MHz database.

Trial on run W
--------------

One round ran on run W's routed database (``route_w.rst``), the integrated design on the
outline of the RTL freeze, with sign-off's SPEF of run W at 8.0 ns. Run W is not closed
at 120 MHz, so this round is a trial as well.

=============================== ============ ============
Figure                          Start        Round 1
=============================== ============ ============
Setup WNS, slow (ns)            -0.636       -0.776
Setup TNS, slow (ns)            -27.0        -23.5
Setup endpoints missing         not counted  95
Hold WNS, fast (ns)             +0.025       +0.041
Instances touched               --           592 (0.32%)
Equivalence to run W            --           proved
Sign-off (slack and layout)     --           FAIL (slack)
=============================== ============ ============

The start is the flow's timer on sign-off's SPEF of run W, and round 1 is sign-off's
own reading. The base of run W is 185,543 instances without fill, decaps and taps,
which allows 5,566. The misses are the bin pass's sums across rows 2 and 3 and its
multiplier of branch 1 (``u_bin.y1_q`` to ``u_bin.p1_re``). Sizing took TNS down but
left the worst path 0.14 ns worse at sign-off, after the reroute of its changed nets.
The round's own estimate had read -0.942 ns. Sign-off's frozen, electrical,
placement, routing and antenna checks passed on the round. No second round ran.
