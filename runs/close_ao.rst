Runs AO, AP and AQ: utilization and skew on the 8.0 ns base
============================================================

Run AK met the 125 MHz stepping's slack but left two of the project's checks failing:
utilization at 64.0% of the core outside the macros (61 to 63% asked) and the clock
report's skew at 0.657 ns over every sink (0.6 ns asked). These runs keep run AK's
netlist, floorplan, placement and clock tree, which the flow rebuilds bit for bit, and
change the route stage or the closure:

* runs AO and AP route with 0.2 and 0.15 ns of setup margin in place of 0.3 ns, and
  their closures have four rounds: rounds 1 and 2 give area back on paths with slack and
  size nothing for setup, round 1 also gives the reset tree's repeaters larger sizes,
  and rounds 3 and 4 size the failing paths;
* run AQ is run AK's routed layout closed by run AK's three rounds, each of which first
  balances the clock taps again on the routed wires (specification, section Clock
  balance on the routed wires).

The netlist is the synthesis of the RTL freeze, SHA-256 66e22c01...7aa1, in every run.
Slacks are sign-off's (``signoff run ... --only slack,electrical`` of each closure step)
at 8.333 ns unless 8.0 ns is named, and utilization and skew are the project's clock
report. ``make close`` of this record's commit builds run AQ. Run AO was built by the
same scripts with ``CLOSE_ROUNDS=4 CLOSE_RECOVER_ROUNDS="1 2" CLOSE_RESET_REPEATERS=1``, a
route margin of 0.2 ns in ``flow/route.tcl`` (0.15 ns for run AP) and useful skew bounded
two stages below the latest sink, where this commit bounds it one stage below. Run AQ is
the 120 MHz database from here on.

Route stage
-----------

===== ======== ======== ======== ========== ========== =========== ==========
Run   Margin   Global   Routed   Sign-off   Sign-off   Utilization Skew, own
      (ns)     route    WNS, own setup      hold fast              report
               WNS (ns) (ns)     8.333 ns   (ns)                   (ns)
===== ======== ======== ======== ========== ========== =========== ==========
AK    0.3      +0.11    +0.31    +0.229     +0.027     64.0%       0.656
AO    0.2      -0.64    +0.22    +0.200     -0.007     63.1%       0.660
AP    0.15     -0.18    +0.19    +0.357     -0.004     63.5%       0.649
===== ======== ======== ======== ========== ========== =========== ==========

The global route and routed figures are the flow's own at 8.0 ns. Less margin did not
give less area in step with it: run AP's route stage kept three rounds of repair on the
global routes where run AO kept one, and ended with 17,000 um2 more than run AO and
0.16 ns more slack at sign-off. Its setup at 8.0 ns on sign-off's SPEF was +0.02 ns,
against run AO's -0.13 ns.

Closure of run AO
-----------------

Rounds 1 and 2 recovered area (at 0.2 ns of slack, taken back under 0.1 ns) and rounds 3
and 4 sized, each round after balancing the taps (``make close`` with
``CLOSE_ROUNDS=4 CLOSE_RECOVER_ROUNDS="1 2"`` in the Makefile of that run):

======== ========== ========== ======== ======== =========== ===========================
Round    Sign-off   Sign-off   Changed  Nets     Utilization Skew, own report (ns)
         setup,     hold fast           routed
         8.333 ns   (ns)                again
======== ========== ========== ======== ======== =========== ===========================
finish   +0.200     -0.007     --       --       63.1%       0.660
1        +0.184     +0.014     2,308    4,912    63.0%       0.552
2        +0.184     +0.038     193      387      63.0%       0.552
3        +0.153     +0.038     68       164      --          --
4        -0.252     +0.038     137      314      63.0%       0.552
======== ========== ========== ======== ======== =========== ===========================

Round 1 took one delay stage out of ``clock_free_band2_tap0`` and put one behind each of
two SRAM taps of band 0, and stopped at a tap whose captures had no step to spare
(``clock_gate3_band2_tap2``, 0.047 ns); the skew came down from 0.660 to 0.552 ns and
stayed there. It made 2,060 cells one size smaller (7,900 um2) and 113 reset repeaters
larger, and utilization came to 2.572 mm2, 62.98% of the core outside the macros. The
reset repeaters took the crosstalk estimate's worst branch net (``net68457``) from 0.67
to 0.65 of the supply, still a warning.

Rounds 3 and 4 then lost what rounds 1 and 2 had kept. Their sizing changed 68 and 137
instances, and the router laid their nets again with detours of up to 267 um
(``net37692``, 78 um before) in round 3 and 192 um (``net77194``, 16 um before) in round
4. The worst path after round 4, in lane 1's fourth multiplier from
``u_twiddle_rom.wr[2]`` to ``u_multiplier.re_re[17]``, ends at -0.252 ns at 8.333 ns;
which of the detoured nets lie on it was not traced. Run AP's closure read +0.332,
+0.312, -0.003 and +0.052 ns after its four rounds; its third round changed 15
instances and laid ``net47674`` 147 um long, 2 um before.
Run AK's closure, which sized from its first round on, had changed 48, 13 and 5
instances with no such detour. Why the router detours those nets after the recovery
rounds was not traced; the recovery's 4,900 rerouted nets in round 1 are the change
that came before them.

Run AO is therefore not the 120 MHz database: it meets the floorplan check and the clock
report, but not slack. Area recovery and the reset repeaters stay options of ``make
close`` (``CLOSE_RECOVER_ROUNDS``, ``CLOSE_RESET_REPEATERS``) that no round uses.

Closure of run AQ
-----------------

Run AQ is run AK's routed layout (``build/finish``, the same files) closed by run AK's
three sizing rounds, each of which balances the taps first. The balance took one delay
stage out of ``clock_free_band2_tap0``, whose registers capture the reads of ``u_emem1``
and ``u_ref``, and put one behind each of the SRAM taps ``clock_free_band0_early2`` and
``clock_free_band0_early5``. It then stopped: the latest sinks were below
``clock_gate3_band2_tap2``, whose captures had 0.098 ns (less than a stage and the
margin), and the earliest below ``clock_free_band0_early1``, whose SRAM's inputs have
0.117 ns of hold at the fast corner, under a stage and the round's floor of 0.04 ns.
The useful skew of round 1 delayed ``clock_gate1_band1_tap1``, the captures of lane 1's
multipliers, by one stage, as in run AK, where their sinks still end before the latest.
The nets that the rounds routed again grew by at most 13 um, besides the balance's new
ones (the longest, behind ``clock_free_band0_early2``, 266 um). The crosstalk estimate
warns as on run AK (``net68451``, a ``buf_4`` at the end of 504 um of a reset branch, at
0.63 of the supply).

======== ========== ========== ======== ===================
Round    Sign-off   Sign-off   Changed  Run AK's round:
         setup,     hold fast           setup, changed
         8.333 ns   (ns)
======== ========== ========== ======== ===================
start    +0.229     +0.027     --       +0.229
1        +0.335     +0.041     53       +0.337, 48
2        +0.344     +0.041     26       +0.342, 13
3        +0.344     +0.041     5        +0.342, 5
======== ========== ========== ======== ===================

A first closure of run AQ bounded useful skew two stages below the latest sink, after
the stage in front of a gated tap of band 2 had come out 0.2 ns long in run AO. That
barred the stage on lane 1's captures, and round 1 read +0.230 ns, 0.105 ns short of the
closure above; it was stopped after round 1, and the bound is one stage.

What the closure came to, tried and dropped
-------------------------------------------

The closure's first version, with the balance, recovery and repeaters in its first
round and sizing in each of three rounds as before, was run on run AO several times on
the way. What each attempt showed, in the order they ran:

* Balance timed on estimates (on run AK's routed design). The first balance took a
  stage out, timed the design again and went on. The nets that an edit changes have no
  SPEF until the next extraction, so they were timed on estimates, and the balance went
  on to take stages out of two of band 0's taps, which the extraction had read early
  (nine stages in all). The stages are now counted on the arrivals before any edit.
* Balance without timing. With those nine stages out, the round ended at -0.118 ns at
  8.0 ns after its sizing, where run AK's own first round had reached -0.013 ns on its
  own timing. A tap now loses a stage only where the paths into its registers have the
  step and the margin to spare; in run AO that stops the balance at
  ``clock_gate3_band2_tap2``, whose captures have 0.047 ns.
* SRAM taps one stage later, in front of the tap. The early taps of a band share one
  net of 2.7 mm. A stage in front of an early tap takes that net's wires off, and the
  router laid band 1's 238 um longer, which moved every SRAM of the band: hold at the
  SRAM inputs of ``u_group0.u_bank2`` and ``u_wmem1`` missed by 0.10 ns at the fast
  corner. The stage now goes behind the tap, on the tap's own short net.
* Sizing in the round that recovers. With the recovery's 2,000 smaller cells and 4,300
  nets routed again in the same round, the sizing of that round, timed on the SPEF of
  the round before, left the worst lane multiplier path (``u_lane1.g_multiplier[3]``)
  0.29 ns worse at 8.0 ns than before the round: two cells that it made larger on that
  path had their nets rerouted longer. The rounds that recover now size nothing.
* Balance on sign-off's SPEF. Sign-off's SPEF reads the SRAM clock pins about 0.2 ns
  later than the flow's own extraction, which the project's clock report reads, and
  a gated tap of band 2 only 0.07 ns later. A balance that foresaw 0.56 ns on the SPEF
  read 0.645 ns on the report, the more so as useful skew then put a stage in front of
  that tap, which came out 0.2 ns long. The report read the flow's extraction, whose
  cuts have a tenth of the kit's resistance, so the two readings could not agree
  (route record AS, section The trunk leg of band 2). The balance and the report on the
  closed database now both read sign-off's SPEF, and useful skew keeps a tap below the
  latest sink.
* The layout tool's own recovery. ``repair_timing -recover_power 100`` and setup repair
  with ``set_opt_config -spend_slack 1`` changed nothing on run AK's closed database,
  which met its target (setup +0.011 ns at 8.0 ns).
* Taking buffers out. Buffers that setup repair had put on nets with 1 ns of slack, 1,496
  of them where the driver's net would keep within 8 loads, read -0.31 ns once taken out;
  at 2 ns, 724 read -0.25 ns, and at 4 ns the 144 that stayed gave 1,000 um2. Dropped.
* Sharing the SRAMs' ties. 3,049 of run AO's 4,330 tie cells each drive one tied-off SRAM
  pin (BIST, delay and test pins), 22,100 um2. Grouping each macro's pins of one level
  in runs of 8 took 2,652 ties out, and the layout tool's hold repair, later in the same
  round, gave each of those pins a tie of its own again (``tools/logs/close_ao.txt``).
  Dropped.
