125 MHz timing ECO
==================

The 125 MHz stepping is reached by ECO rounds on the routed 120 MHz database, as the
plan's section on sign-off and the ECO asks. A round resizes cells, adds buffers and
moves cells to legal places, and nothing else: logic, macro placement and the clock
tree stay frozen, no flop is added, and all rounds together touch at most 3% of the
frozen database's instances. The rounds that count start from run Z, the signed-off
120 MHz database (``close_z.rst``). The trials on runs L and W before it are kept at the
end of this record.

Targets
-------

``signoff/hamadan_fde_eco125.toml`` includes the same locked limits and adds the
stepping's own: clk_dsp at 8.0 ns in the functional mode, input budgets of 40% of the
period (3.2 ns) on the sample port and output budgets of 45% (3.6 ns) on the symbol
port. Its design file (``build/eco125_bench/design.json``) sets clk_dsp's target to
8.0 ns, which is what makes the period bind, because the locked 8.333 ns entry comes
first among the clock limits. The setup uncertainty stays at 0.25 ns, since the locked
limits ask for at least that much, and 3% of 8.0 ns would be only 0.24 ns.
``constraints/func_eco125.sdc`` sets it after ``constraints/func.sdc``, whose period
comes from ``clk_dsp_period`` and stays 8.333 ns by default.

The ``[frozen]`` table names run Z's DEF (``build/close/round_3/final.def``) and keeps
logic, clock tree, placement, ports, pins, pin order and outline. Legal moves are
allowed, so each round lists the start cells that it moved under ``except``, in
``round_N/frozen_except.toml`` of its folder as ``scripts/count_touched.py`` writes it.
The same script counts touched instances (added, removed, resized or moved) against the
base of 185,551 instances of run Z without fill, decaps and taps, which allows 5,566.

Commands
--------

::

    make close                                            # run Z and sign-off's SPEF of it
    make slack125                                         # the start at 8.0 ns by class
    make eco125-round ROUND=1 ECO125_DIR=build/eco125_b ECO125_SIZE_REGISTERS=1
    make eco125-round ROUND=2 ECO125_DIR=build/eco125_c ECO125_ROUND_SCRIPT=flow/eco_repeaters.tcl
    make eco125-row ROUND=1 ECO125_DIR=build/eco125_b ECO125_LABEL=B1
    make eco125-touched-damaged                           # one cell too many must fail
    make eco125-period-binds                              # 8.333 ns must fail the sdc check

A sizing round (``flow/timing_eco.tcl``) reads the database of the round before and
sign-off's SPEF of it at both corners, with the 8.0 ns constraints. Registers, clock
cells and macros are kept from repair and locked in place, and with
``ECO125_SIZE_REGISTERS=1`` registers may be resized in place. Cells on nets of over
200 um of wire stay in place too, unless they are resized themselves. After the fill is
taken out and an incremental global route is opened, the drivers of loads and slews
over their limits are sized up. Setup is then repaired class by class (read-back, lane
multipliers, SRAM reads, ports, the rest), twice over, by sizing the cells along each
failing endpoint's worst path with the setup uncertainty raised by 50 ps. A larger size
is kept only if it gains setup TNS without a worse WNS or hold under 0.04 ns, and only
if its row has room, which neighbours with slack can make by a smaller size of their
own. Hold is repaired last. The new sizes are legalized with the locked cells staying
put, and neighbours that shift within the room found for a size count as moved. The
wires of every net on a changed cell are then destroyed and routed again.

A repeater round (``flow/eco_repeaters.tcl``) splits the stages of failing paths that
spend over 0.15 ns in a wire of over 200 um, with a ``buf_8`` halfway along, off the
macros and the blockages between their rows. Every cell more than 30 um from a repeater
stays locked.

The rounds below ran sign-off with ``--only slack,electrical,frozen`` (about 9
minutes). The layout part of a round takes 3 to 9 minutes, and its netlist is proved
equal to run Z's by the equivalence checker in 3 to 4 s.

Rounds on run AW
----------------

Run AW is the 120 MHz database built from the mended register bridge, with the cuts at
the kit's resistances and the clock taps balanced on sign-off's SPEF (``route_aw.rst``),
and the frozen database of the stepping from here on. The base has 186,933 instances
without fill, decaps and taps, which allows 5,607 touched. ``make slack125`` on the SPEF
of the closure's last sign-off reads no failing endpoint at 8.0 ns: setup WNS
+0.133 ns, hold +0.182 ns at the slow corner and +0.047 ns at the fast one. The closure
sizes at 8.0 ns with 50 ps of margin, and on run AW it left that much to spare.

Round W1 is the round that ``make signoff-125`` builds (``ROUND=1
ECO125_SIZE_REGISTERS=1``). It sized nothing and moved nothing (``TOUCHED PASS 0 of at
most 5607``), and a trial aimed 0.1 ns past the constraints (``SETUP_MARGIN=0.1``) sized
nothing either. The equivalence checker proved its netlist equal to the frozen netlist
(exit 0). Sign-off's frozen check stops on a round that equals its frozen database
(``frozen.start is the final layout itself``), as it did on round Q1, so the item stays
open in ``signoff/pending`` as a ``tool:`` row, with the count and the proof standing in.

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    +0.133   0        +0.182   +0.047   --       --       --       --          PASS at 8.333
W1       +0.134   0        +0.182   +0.047   0        0        0.00%    equivalent  OPEN on frozen
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF, and round W1's row is sign-off's
whole run of the stepping's configuration with ``--record`` (``make signoff-125
SIGNOFF_FLAGS=--record``). It read SIGNOFF OPEN, 29 checks passed and only frozen open,
and renewed the stepping's rows of ``signoff.csv``: setup +0.134, +2.089 and +2.842 ns
at the slow, typical and fast corners, recovery +3.938 ns, power 88.1 mW::

    OPEN  frozen       0 of 1 items passed, 42 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN hamadan_fde_eco125 (not signed off): 29 passed; open: frozen; not
    applicable: rebuilt, levels, faults, record

Rounds on run AU
----------------

Run AU is run AS with its shared SRAM ties moved back to their pins after routing
(``route_as.rst``), and the frozen database of the stepping from here on:
``build/close/round_3/final.def`` holds its closed DEF, and the base has 186,633
instances without fill, decaps and taps, which allows 5,598 touched. ``make slack125``
on the SPEF of the closure's last sign-off reads one failing endpoint at 8.0 ns,
``u_input.sample_count[1]`` to ``u_input.opened`` in the class of the rest: setup WNS
-0.005 ns, TNS -0.005 ns, hold +0.312 ns at the slow corner and +0.044 ns at the fast
one.

Round U1 is the round that ``make signoff-125`` builds (``ROUND=1
ECO125_SIZE_REGISTERS=1``). Its sizing, 50 ps past the constraints, where the base
reads -0.055 ns, resized one cell on a lane multiplier path and two others, reached
-0.000 ns on its own timing with that margin, and moved one neighbour: 4 instances
touched (``TOUCHED PASS 4 of at most 5598``), 10 nets routed again. The equivalence
checker proved its netlist equal to the frozen netlist (exit 0, 3 s).

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    -0.005   -0.005   +0.312   +0.044   --       --       --       --          PASS at 8.333
U1       +0.036   0        +0.312   +0.044   4        4        0.00%    equivalent  PASS
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF, and round U1's row is sign-off's
whole run of the stepping's configuration with ``--record`` (``make signoff-125
SIGNOFF_FLAGS=--record``). It read SIGNOFF PASS, 30 passed, the frozen check among them,
and renewed the stepping's rows of ``signoff.csv``: setup +0.036, +1.945 and +2.739 ns
at the slow, typical and fast corners, hold +0.312, +0.152 and +0.044 ns, recovery
+3.451 ns, power 88.7 mW at 8.0 ns. Its first run was lost when the disk filled, and it
was run again.

Rounds on run AS
----------------

Run AS is the 120 MHz database of release 2.1, which closes at 62.4% (``route_as.rst``),
and was the frozen database of the stepping until run AU:
``build/close/round_3/final.def`` held its closed DEF, and the base has 186,629
instances without fill, decaps and taps, which allows 5,598 touched. ``make slack125``
on the SPEF that the closure's last sign-off extracted from it reads five failing
endpoints at 8.0 ns, all from lane 1's multiplier 3 (``u_twiddle_rom.wr[2]`` to
``u_multiplier.re_re[19]`` and four more bits): setup WNS -0.022 ns, TNS -0.048 ns, hold
+0.314 ns at the slow corner and +0.046 ns at the fast one. By class, all five are
multipliers; the SRAM reads, read-back, ports and the rest have none.

Round S1 is the round that ``make signoff-125`` builds (``ROUND=1
ECO125_SIZE_REGISTERS=1``). Its sizing, 50 ps past the constraints, resized 8 cells on
the multiplier paths in its first pass and 2 more in its second, reaching +0.001 ns on
its own timing with the margin, and moved 3 neighbours to make room: 13 instances
touched (``TOUCHED PASS 13 of at most 5598``), 33 nets routed again. The equivalence
checker proved its netlist equal to the frozen netlist (exit 0, 3 s).

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    -0.022   -0.048   +0.314   +0.046   --       --       --       --          PASS at 8.333
S1       +0.050   0        +0.314   +0.045   13       13       0.01%    equivalent  PASS
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF, and round S1's row is sign-off's
reading of ``make eco125-signoff ROUND=1`` (timing, frozen, placement, routing and
antennas, all passed; ``make eco125-row`` prints the row). The whole sign-off of the
stepping's configuration on round S1, ``make signoff-125 SIGNOFF_FLAGS=--record``, which
rebuilt the round with the same 13 instances touched and proved it again, read SIGNOFF
PASS, 30 checks passed, the frozen check among them (8 of 8 items: no change of logic,
clock tree, placement, ports, pins, pin order or outline beyond the listed moves), and
renewed the stepping's rows of ``signoff.csv``: setup +0.050, +1.951 and +2.744 ns at the
slow, typical and fast corners, hold +0.314, +0.154 and +0.045 ns, recovery +3.450 ns,
power 88.7 mW at 8.0 ns. One round was enough, so no second attempt was made.

Rounds on run AQ
----------------

Run AQ is run AK's routed layout closed by the closure that balances the clock taps
again on the routed wires (``close_ao.rst``), and was the frozen database of the stepping
until run AS: ``build/close/round_3/final.def`` held its closed DEF, and the base has
190,871 instances without fill, decaps and taps, which allows 5,726 touched. ``make
slack125`` on sign-off's SPEF of it reads no failing endpoint at 8.0 ns: setup WNS
+0.020 ns, hold +0.183 ns at the slow corner and +0.042 ns at the fast one.

Round Q1 is the round that ``make signoff-125`` builds (``ROUND=1
ECO125_SIZE_REGISTERS=1``). Its sizing aims 50 ps past the constraints, where the base
reads -0.030 ns, found no size that gains, and changed no instance (``TOUCHED PASS 0 of
at most 5726``). Its netlist is run AQ's, and the equivalence checker proved it equal to
the frozen netlist (exit 0).

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    +0.020   0        +0.183   +0.042   --       --       --       --          PASS at 8.333
Q1       +0.022   0        +0.182   +0.041   0        0        0.00%    equivalent  slack passes;
                                                                                    frozen refused
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF, and round Q1's row is sign-off's
whole run of the stepping's configuration with ``--record`` (``make eco125-signoff-full
ROUND=1 ECO125_SIZE_REGISTERS=1 SIGNOFF_FLAGS=--record``), which read SIGNOFF OPEN, 29
checks passed, open only on frozen; setup at the typical and fast corners +1.636 and
+2.502 ns. As on round K1, sign-off's
frozen check cannot judge a round that equals its frozen database, and that item stays
open in ``signoff/pending`` with the count of touched instances and the proof standing
in.

One more round was tried on run AK to give the frozen check a change to judge: round M1,
the same sizing aimed at 0.1 ns past the constraints (``SETUP_MARGIN=0.1`` to
``flow/timing_eco.tcl``). It resized 30 cells, moved 369 neighbours (399 touched, 0.21%),
and sign-off's frozen check passed on it (8 of 8 items). Its slack check failed: the
reroute of the resized cells' nets took lane 1's multiplier path from
``u_twiddle_rom.wr[1]`` to ``u_multiplier.re_re[28]`` from +0.011 ns to -0.020 ns at
8.0 ns (``signoff run ... --only slack,frozen``). Round M1 was dropped.

Rounds on run AK
----------------

Run AK is the database built with the layout aimed at 8.0 ns and closed by the three
rounds of ``make close`` at 8.0 ns on sign-off's SPEF (``route_ak.rst``). It was the
frozen database of the stepping until run AQ: the ``[frozen]`` table's
``build/close/round_3/final.def`` then held run AK's closed DEF, and the base had 190,868
instances without fill, decaps and taps, which allows 5,726 touched. ``make slack125``
on sign-off's SPEF of it reads no failing endpoint at 8.0 ns (setup WNS +0.011 ns,
hold +0.281 ns at the slow corner and +0.043 ns at the fast one), against run Z's
-0.311 ns, -10.52 ns and 126 endpoints.

Round K1 is attempt B's round (``make eco125 eco125-equivalence ROUND=1
ECO125_SIZE_REGISTERS=1``). Its sizing aims 50 ps past the constraints, where the base
reads -0.039 ns and TNS -0.058 ns, and it found no size that gains without a loss in
hold or room, so it changed no instance. Its netlist is therefore run AK's, and the
equivalence checker proved it equal to the frozen netlist.

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    +0.011   0        +0.281   +0.043   --       --       --       --          PASS at 8.333
K1       +0.012   0        +0.281   +0.054   0        0        0.00%    equivalent  slack passes;
                                                                                    frozen refused
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF, and round K1's row is sign-off's
whole run of the stepping's configuration with ``--record`` (``make eco125-signoff-full
ROUND=1 ECO125_SIZE_REGISTERS=1 SIGNOFF_FLAGS=--record``). Its slack check passed every
item at 8.0 ns and failed only on the pending row of round B1's miss, which no longer
fails and was removed. Its frozen check refused to run, because the round's layout is the
frozen layout itself (``frozen.start is the final layout itself``): a stepping that needs
no change cannot be compared with its start. That item stays open in
``signoff/pending`` as a fault of the command, and the count of touched instances stands
in for it (``TOUCHED PASS 0 of at most 5726``) together with the proof. A second whole
run of the configuration, with those rows in place and no flags, read::

    SIGNOFF OPEN hamadan_fde_eco125 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults

and its record check passed on all 54 figures. ``make handoff`` then wrote the
stepping's views from round K1, with sign-off's SPEF of that run.

Rounds on run Z
---------------

Run Z at 8.0 ns, timed by ``make slack125`` on sign-off's SPEF of run Z, misses setup on
126 endpoints at the slow corner and meets hold at both corners::

    check        class         WNS (ns)   TNS (ns)  failing
    setup        SRAM read      -0.0365    -0.0365        1
    setup        multipliers    -0.1909    -1.1000       18
    setup        read-back           --    +0.0000        0
    setup        ports          -0.0828    -0.0828        1
    setup        others         -0.3111    -9.3041      106
    setup        all            -0.3111   -10.5234      126

The closure more than halved the 8.0 ns misses of run W (-0.636 ns, 158 endpoints).
What is left is mostly the bin pass's second product. Its ``p1`` registers lie below
gate 6's clock tap in band 1, and the adders and ``z_q`` registers that take the sums
lie below its tap in band 0, across macro rows 2 and 3. Each bit's wire there takes 0.5
to 0.8 ns.

Three attempts ran from run Z, each a different kind of move:

======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
Round    Setup    Setup    Hold     Hold     Changed  Changed  Share    Equivalence Sign-off
         WNS slow TNS slow WNS slow WNS fast in round in total of base
         (ns)     (ns)     (ns)     (ns)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============
start    -0.311   -10.52   +0.255   +0.042   --       --       --       --          PASS at 8.333
A1       -0.375   -5.66    +0.253   +0.041   846      846      0.46%    equivalent  FAIL (slack)
B1       -0.376   -5.59    +0.255   +0.042   865      865      0.47%    equivalent  FAIL (slack)
B2       -0.534   -9.31    +0.255   +0.042   304      1136     0.61%    equivalent  FAIL (slack)
C2       -0.376   -5.99    +0.255   +0.042   3        868      0.47%    equivalent  FAIL (slack)
======== ======== ======== ======== ======== ======== ======== ======== =========== ==============

The start row is the flow's timer on sign-off's SPEF of run Z, and the rounds are
sign-off's own reading (``--only slack,electrical,frozen``), in the functional mode at
8.0 ns. Electrical and frozen passed on every round, and the scan shift mode met setup
and hold.

Attempt A sized combinational cells only. Round A1 resized 265 cells and moved 581
neighbours by a few microns, which halved the TNS. The worst endpoint got worse,
because the reroute of the changed nets around ``u_bin.p1_re[1][12]`` came back longer.

Attempt B also resized registers in place. Round B1 took 12 registers to a larger size
(``u_bin.y1_q[0][17]`` among them) and came out at nearly the same place as A1. The
launch registers of the worst paths were already at ``sdfrbp_2`` or had no room in
their rows. Round B2, a second sizing round on
B1's SPEF, resized 107 more cells and read -0.376 ns on its own timing, but sign-off
read -0.534 ns on 43 endpoints. On its worst path, ``remap86240`` had been taken from
``nand2_2`` to ``nand2_1`` to give a neighbour room, and its net came back from the
router 48 um longer, which the round's timing on B1's SPEF could not see.

Attempt C split long wires. Round C2 ran on B1 with ``flow/eco_repeaters.tcl``, which
found three stages of the worst paths spending over 0.15 ns in wires of over 200 um, and
put a ``buf_8`` halfway along each (``net70339`` from ``u_bin.p1_re[1][12]`` among
them). The worst endpoint then moved to ``u_bin.p1_re[1][7]`` into the same
``u_bin.z_q[1][12]`` at the same slack, through its own wire (``wire90968``, a
``buf_8`` driving 387 fF, and 0.78 ns to the next stage). The other bits of the product
have wires like it, and a repeater on each would touch the same rows.

One more move was tried on round 1 and dropped before sign-off. The layout tool's own
setup repair, with buffering and no logic rebuilt, changed no cell on sign-off's SPEF
but took the detailed wires off the 1,142 nets that it had tried, and read -0.596 ns on
the estimates that replaced them.

On a copy of run Z's DEF with one cell more moved than the limit, the count of touched
instances fails as it must (``make eco125-touched-damaged``)::

    TOUCHED PASS 5566 of at most 5566
    TOUCHED FAIL 5567 over the limit of 5566

With the 120 MHz constraints (``-D period=8.333``) the stepping's configuration fails
its sdc check on the period alone (``make eco125-period-binds`` on round B1, 749 s)::

    FAIL  sdc          22 of 23 items passed, 749 s
            fail target/clk_dsp: 8.333 ns (at most 8), the shortest period of any mode, against the design's target_ns

The 47 endpoints that round B1 leaves were sorted by start and end register with
``make slack125 SLACK125_DB=build/eco125_b/round_1/final.odb
SLACK125_SPEF=build/eco125_b/record/parasitics``, on the SPEF of B1's recording
sign-off run (worst setup slack at the slow corner, 8.0 ns):

=============================================== ========= ========
Start and end                                   Endpoints WNS (ns)
=============================================== ========= ========
``u_bin.p1_*[1]`` to ``u_bin.z_q[1]`` (sum)     13        -0.376
``u_est.reference_q`` to ``u_est.yr_*[0]``      11        -0.229
``u_bin.y1_q[0]`` to ``u_bin.p1_*[0]``          14        -0.207
other ``u_bin`` products                        6         -0.098
lane multipliers                                3         -0.081
=============================================== ========= ========

Twelve of the sums start at one register, ``u_bin.p1_re[1][12]``, the rounding bit of
the second product, whose carry runs through the low sum bits. It sits north of macro
rows 2 and 3 and its loads south of them, and its 466 fF net costs about 0.8 ns before
the first adder. The other 34 endpoints are multipliers (the bin pass's products, the
estimator's product with the reference and the lanes' twiddle products), whose cells
the sizing rounds had already taken as far as their rows allowed.

What limits the stepping is therefore twofold: the placement of the bin pass across
macro rows 2 and 3, which the ECO must keep, and the depth of the multipliers, which
resizing alone does not shorten by 0.2 ns. Closing 125 MHz needs the ``p1`` registers
and the adders that take them in one band and a shorter multiplier path, or a pipeline
stage on each, which is a change of the 120 MHz database and of the RTL. The best round, B1, stays listed in ``signoff/pending``, and
its views are the 125 MHz hand-off (``handoff.rst``).

Release run of round B1
-----------------------

Round B1 was rebuilt in a clean checkout of commit 25a329e, after its 120 MHz release run,
and came out with the same DEF. Its netlist was proved equal to run Z's (exit 0, 5 s),
and the whole release sign-off of the 125 MHz configuration read::

    SIGNOFF FAIL hamadan_fde_eco125 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, slack, record; not applicable: rebuilt, levels, faults
    FAIL  bench        10 of 11 items passed, 66 s
            fail run/test=regs: BENCH FAIL, after: ERROR: 1394865100 window reads take 9 to 11 wait states, outside 10 to 11
    FAIL  slack        41 of 42 items passed, 787 s
            fail setup/func/slow_1p08V_125C: -0.37613 ns (at least 0), u_bin.p1_re[1][12]$_DFF_P_/Q to u_bin.z_q[1][12]$_DFF_P_/D; 47 of 26202 endpoints miss, by 5.591 ns in all
    FAIL  gatesim      12 of 14 items passed, 954 s

The testbench run ``regs`` holds memory window reads to the 10 to 11 wait states
measured at 120 MHz, and with ``clk_dsp`` at 8.0 ns a read ends an ``hclk`` cycle sooner
at some phases. It fails the same way on the RTL and on both netlists, so coverage and
mutants could not run. The stepping's bench is now a copy of ``tb/`` with
``eco/regs_window_waits.patch`` applied (9 to 11 wait states for window reads), named
by a design file that ``scripts/eco125_design.py`` writes from ``design.json`` with
clk_dsp at 8.0 ns (``make eco125-bench``). The design file that the configuration read
before had fallen behind ``design.json`` and ran six of the nine testbench runs. On
round B1 in the working checkout, ``--only bench,coverage,mutants,gatesim`` then passed
all nine runs on the RTL and on both netlists, 99.4% of lines and 98.9% of branches,
and 90% (27 of 30) and 85% (17 of 20) of mutants; it failed only on the four pending
rows of these checks, which were then removed. A whole sign-off of round B1 with
``--record`` in the working checkout then read::

    SIGNOFF OPEN hamadan_fde_eco125 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

and wrote the configuration's figures to ``runs/signoff.csv``. The record had failed
in the first release run because ``runs/signoff.csv`` had no row for this
configuration, and a release run cannot write one.

The release run was then repeated with ``make signoff-125 SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 8478d6b, after the 120 MHz release run in the same checkout
(SIGNOFF PASS, 30 passed). The target rebuilt round B1 on run Z (865 instances touched,
the same count as before), proved its netlist equal to run Z's (exit 0) and read::

    SIGNOFF FAIL hamadan_fde_eco125 (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults
    FAIL  slack        41 of 42 items passed, 513 s
            fail setup/func/slow_1p08V_125C: -0.37613 ns (at least 0), u_bin.p1_re[1][12]$_DFF_P_/Q to u_bin.z_q[1][12]$_DFF_P_/D; 47 of 26202 endpoints miss, by 5.591 ns in all
    PASS  record       52 of 52 items passed, 0 s

Bench, coverage, mutants, gate-level runs, DRC, LVS, IR drop, power, equivalence,
frozen, electrical and the rest passed, so the listed setup miss is the only thing
between this stepping and sign-off. The same target at commit 51b64b2 had read the
same verdict and figures.

Trials on run L
---------------

Start
~~~~~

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
~~~~~~~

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
20 um each (``reports/rerouted.txt``). Which of them cost the most was not traced.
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
first NAND turned into a NOR (``make equivalence-layout-broken`` with the round's
netlist).

With the 120 MHz constraints (``-D period=8.333``) the stepping's configuration fails
its sdc check on the period alone (``make eco125-period-binds``, 9 minutes)::

    FAIL  sdc          22 of 23 items passed, 552 s
            fail target/clk_dsp: 8.333 ns (at most 8), the shortest period of any mode, against the design's target_ns

The same run before the stepping had its own design file passed all 23 items, because
the locked 8.333 ns clock entry binds ahead of the stepping's own.

What was not run on run L
~~~~~~~~~~~~~~~~~~~~~~~~~

No whole sign-off ran on any round, so DRC, LVS, power, IR drop, gate simulation and
sign-off's own equivalence checks were not run. The layout netlist of every round was
proved equal to run L's by ``make eco125-equivalence`` only. The SRAM read of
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
