Runs AR to AU: cell area for the floorplan's 63%
================================================

Run AQ closed at 64.0% of the core outside the macros (2.613 mm2 of cells), over the
specification's 61 to 63%. These runs take the area back where the layout spends it
without need, and build the new 120 MHz databases, run AS and then run AU, which is run
AS with its shared ties returned to their pins after routing. The netlist is the synthesis
of the RTL freeze 044229f, unchanged (SHA-256 66e22c01...7aa1). Slacks are at 8.0 ns
from the flow's own estimate or extraction unless sign-off is named.

Where run AQ's area went
------------------------

Cell area by stage on run AQ, from its databases (``fill`` and ``decap`` cells left
out; hold cells are those that repair names ``hold``, tree cells those that the tree
builder adds):

================ =========== ========== ========== =========== ============
Stage            Logic       Registers  Repeaters  Tree cells  Hold cells
================ =========== ========== ========== =========== ============
synthesis        1,255,256   855,152    140,861    --          --
placement        1,299,119   858,436    288,618    --          174
clock tree       1,298,218   858,269    298,944    84,379      21,784
routing          1,302,188   858,081    323,081    84,379      45,013
closure          1,302,180   858,081    323,277    84,379      45,057
================ =========== ========== ========== =========== ============

Synthesis alone fills 55.1% of the core outside the macros (4.084 mm2). Two items stood
out as area that buys nothing:

* Ties. Placement gives every constant load a tie cell of its own, and design repair
  then merges the ties of logic inputs up to 8 loads each, but not those of the SRAMs:
  3,049 of the 4,330 ties (31,400 um2) each drove one tied-off SRAM input (BIST, write
  mask and delay pins), 22,100 um2 in all. The pins of one bit slice of a 2P macro lie
  within 17.6 um, two tied high and six tied low.
* Tree cells. With buf_16 on its list, the tree builder made 565 of its 3,145 cells
  buf_16, at 45 um2 each, on leaves that drive at most 8 registers.

Trials of the tree on run AK's placement
----------------------------------------

The clock tree stage was run alone on run AK's placed database with other cell lists
and a clock slew limit at the registers (``set_max_transition -clock_path``), from which
the tree builder takes its aim (115 ps at 0.15 ns, 167 ps at 0.25 and at 0.35 ns):

===== ================================ =========== ========= ======= ========== ===========
Trial Cells, slew limit                Tree cells  Latest    Setup   Hold cells Cell area
                                       (um2)       register  (ns)    (um2)      (um2)
                                                   (ns)
===== ================================ =========== ========= ======= ========== ===========
AK    buf_4, 8, 16; none (aim 84 ps)   84,379      2.407     +0.15   21,784     2,561,594
1     buf_4, 8, 16; 0.15 ns            82,871      2.220     +0.28   19,761     2,545,104
2     buf_4, 8, root buf_8; none       58,284      2.778     +0.17   29,386     2,529,167
3     buf_2, 4, 8, root buf_8; 0.25 ns 63,829      2.447     +0.15   22,529     2,534,016
4     as 3 with 0.35 ns                64,970      2.442     +0.06   21,903     2,535,497
5     as 3 with buf_2 at the leaves    45,329      2.906     +0.14   30,827     2,515,150
===== ================================ =========== ========= ======= ========== ===========

Setup and the hold cells' area are those after the stage's own repair, and hold read
+0.10 ns in every trial. The latest register is the tap balance's, on placement
estimates. Trials 2 and 5 save more area, but their trees end 0.37 and 0.50 ns later,
which would take the insertion delay (run AQ: 2.462 ns with the late derate) to within
0.2 ns of the 3.0 ns limit before routing adds its share, and they need 7,000 to
9,000 um2 more hold cells, so neither was taken further. Trial 3 is the flow's setting from run AR on: buf_2, buf_4 and buf_8,
buf_8 at the root of each tap's subtree, and a limit of 0.25 ns (an aim of 167 ps).

Runs
----

===== ========================================= ========= ========== ========== ============
Run   Change                                    Global    Routed     Sign-off   Utilization
                                                route     WNS (ns)   setup at
                                                WNS (ns)             8.333 ns
===== ========================================= ========= ========== ========== ============
AR    run AK's flow, SRAM ties shared, trial 3  -1.09     --         --         --
AR2   AR at a placement density of 0.64         -1.07     --         --         --
AS    AR, reset repeaters sized, pin buffer     -0.36     +0.32      +0.313     62.4%
AT    AS, pin buffer moved to the pin           -1.03     --         --         --
===== ========================================= ========= ========== ========== ============

The global-route WNS is the one that the route stage judged after its repair rounds,
and its gate stops a run below -1.0 ns.

Run AR shares the tied SRAM pins of one macro and one level, up to 8 pins within 40 um
along the pin edge (the Liberty fanout limit is 8): 3,049 pins on 437 ties. The shared
nets are kept from repair, whose hold repair had given each pin its own tie again when
run AO's closure shared them (``close_ao.rst``). With trial 3's tree, the cell area
after the clock tree stage fell to 2,535,042 um2 (run AQ: 2,561,594), with setup at
+0.32 ns. Global route then stopped at -1.09 ns: a path from the estimator's
``er_im[0]`` into ``w_q[0][27]`` ran through a ``buf_4`` repair buffer driving 0.60 pF,
a net that global routing had detoured around the channel of rows 2 and 3, where the
congestion report places its worst edges. Run AR2, the same at a placement density of
0.64 in place of 0.66, read -2.44 ns after its first round and -1.07 ns after its
second, and stopped too.

Run AS adds the reset tree's changes of the section Noise below. They move a few cells
at placement, and the run took another way: global route read -1.03 ns before repair
and -0.36 ns after its first round (the second lost and was taken back), detailed
routing left no violation, and the routed repair ended at +0.32 ns of setup and
+0.12 ns of hold, 2,548,720 um2. Run AT moved the reset pin's buffer to the pin as well,
and stopped at global route on -1.03 ns. Whether a run passes the gate depends on such
small changes; the gate did its job, and run AS is the database.

Closure and sign-off of run AS
------------------------------

``make close`` took run AS through three rounds at 8.0 ns on sign-off's SPEF. Sign-off's
slack check at 8.333 ns read, round by round (``close_status.py --summary``)::

    run                    setup  recovery  hold slow  hold fast  misses
    signoff_0              0.219      3.783      0.205     -0.021  4
    signoff_1              0.255      3.783      0.314      0.046  0
    signoff_2              0.311      3.783      0.314      0.045  0
    signoff_3              0.313      3.783      0.314      0.045  0

The rounds changed 111, 53 and 33 instances. Each round's tap balance foresaw a skew of
0.553 to 0.554 ns over the clk_dsp sinks; the balance of round 1 took one delay stage
out of band 2's free tap, and useful skew delayed no tap. The nets that the rounds
routed again grew by at most 151 um (each round's ``reports/rerouted.txt``): round 1
moved the hold cell ``hold124454`` by about 105 um, and its net to ``u_group0.u_bank3``'s
``A_ADDR[4]`` grew from 69 to 220 um. That is the SRAM input whose slew the crosstalk
estimate names (section Noise). No reroute detoured a net by 0.5 mm or more.

``make signoff SIGNOFF_FLAGS=--record`` on round 3 read SIGNOFF PASS, 29 passed
(frozen, rebuilt, levels, faults and record not applicable), and renewed run AS's rows
of ``signoff.csv``:

============================ ========== ========== ==========
Check                        Slow       Typical    Fast
============================ ========== ========== ==========
setup, functional            +0.313 ns  +2.151 ns  +2.944 ns
hold, functional             +0.314 ns  +0.154 ns  +0.045 ns
recovery, functional         +3.783 ns  +5.330 ns  +6.189 ns
setup, scan shift            +6.393 ns  +7.068 ns  +7.435 ns
hold, scan shift             +0.314 ns  +0.154 ns  +0.045 ns
============================ ========== ========== ==========

Router violations 0, DRC 0, LVS clean, static IR drop 0.14% on VDD and 0.12% on VSS,
power 85.2 mW on the workload at the typical corner (run AQ: 90.3 mW), wire 11.12 m
(run AQ: 11.57 m). The project's checks beside it: the floorplan check passed at 62.4%,
scan shift through the 16 chains and the four-state runs on the RTL and the netlist
passed, the clock report passed (clk_dsp insertion 2.552 ns with the late derate, skew
0.553 ns over all 12,318 sinks), and both proofs passed (synthesis in 210 s, layout in
3 s). The whole run took 28 minutes.

Sign-off's own clock figures, which no limit judges, read a mean latency of 2.353 ns
and a skew of 0.694 ns (run AQ: 2.307 and 0.532 ns). The difference to the project's
report lies in one trunk leg: ``clock_gate5_band2_net``, 2,113 um on the wide rule from
the band 2 node of ``clock_gate5`` in the row 5 channel to its tap at the east edge,
brings the tap's first delay stage its clock 0.27 ns later on sign-off's SPEF than on
the flow's own extraction (1.316 against 1.045 ns with the late derate). The two give
the wire nearly the same capacitance (0.28 and 0.30 pF), but sign-off's SPEF of the
slow corner sums its resistance to 3,106 ohm in 76 pieces, and the flow's extraction to
696 ohm in 16. Sign-off times every path on its own SPEF and passes. The section The
trunk leg of band 2 below traces the difference.

The clock report that ``make check`` runs on the routed design before the closure reads
0.650 ns of skew (insertion 2.649 ns), over 0.6 ns, as run AQ's did at 0.656 ns, since
the tree balances its taps on placement estimates and only the closure balances them
on the routed wires; that step stays listed.

At 8.0 ns the flow's timer on the SPEF of the closure's last sign-off finds five
failing endpoints, all in lane 1's multiplier 3: WNS -0.022 ns, TNS -0.048 ns, against
run Z's -0.311 ns, -10.52 ns and 126 endpoints and run AQ's +0.020 ns. The 125 MHz
rounds on run AS are in ``eco125.rst``.

Area
----

============== ============ ============
Class          Run AQ (um2) Run AS (um2)
============== ============ ============
logic          1,302,180    1,282,697
 of it ties    31,425       12,490
registers      858,081      857,286
repeaters      323,277      296,355
tree cells     84,379       69,444
hold cells     45,057       43,602
total          2,612,974    2,549,384
utilization    64.0%        62.4%
============== ============ ============

The tie count fell from 4,330 to 1,721. The repeaters fell by 27,000 um2: 4,700 at
placement, 17,100 in the clock tree stage and 5,200 in the route stage, which also made
149 reset repeaters larger. The clock tree stage of run AS ended at +0.29 ns of setup
with fewer repeaters than it started with, where run AQ's added 10,300 um2 of them to
reach +0.15 ns; why its repair needed so much less was not traced.

Hold cells by the class of the endpoint that they pad (``scripts/hold_cells.tcl``, the
script of ``make hold-cells``):

=========== ============== ============== ==============
Class       Run AS         Run AQ         Run Z
=========== ============== ============== ==============
SRAM        1,623 (861)    1,521 (854)    1,647 (872)
crossing    0              0              0
scan shift  2,274 (1,771)  2,437 (1,807)  1,814 (1,320)
other       272 (224)      372 (284)      285 (224)
total       4,169          4,330          3,746
area (um2)  43,602         45,057         41,515
=========== ============== ============== ==============

Endpoints padded are in brackets. The scan shift paths take more cells than in run Z.
On run AQ's closed database, with the placement estimate at the fast corner, a probe
traced 1,747 padded shift paths back to their launching register: 1,506 have their
capture clock within 50 ps of their launch clock, 140 have it 50 to 100 ps later and
101 that much earlier. Of the 10,057 shift paths with no cell, 9,993 are within 50 ps.
Skew between neighbours in a chain thus pads about 140 of them; what pads the rest was
not traced, and the routed repair keeps 0.12 ns of hold margin on every path.

Noise
-----

Each of run AQ's closure rounds ended with the layout tool's crosstalk estimate warning
on three nets ahead of reset pins, the worst ``net68451`` (a ``buf_4`` repair repeater
at the end of 502 um of a reset branch) at 0.63 of the supply. The stages before had
named ``net68586`` (a ``buf_1`` fanout buffer on 238 um of a branch) at 0.64 after
routing, and the ``dsp_rst_n`` pin's own net (213 um behind the specification's
``buf_2`` driver) at 0.63 at the clock tree's repair. On run AQ's closed database, timed
on sign-off's SPEF, a ``buf_16`` on the first, a ``buf_8`` on the second and a
``buf_16`` on the pin's buffer left two warnings, the worst ``net68445``, 632 um behind
another ``buf_4`` repeater, at 0.62.

From run AS on, the route stage makes every repair repeater on a reset branch a
``buf_8``, or a ``buf_16`` where the branch's pins span more than 300 um (149
repeaters in run AS), and keeps them from repair. The buffer on the reset pin's net is
a ``buf_16``, kept from repair with the pin's net. In run AS the estimate warned at
placement and at the clock tree's repair (on placement estimates, up to 0.68 of the
supply), and not once from global routing on: neither in the route stage's repairs nor
in any of the three closure rounds.

On run AS's closed database, timed on sign-off's SPEF at 8.0 ns, the same hold repair
that printed run AQ's warnings prints none on a net ahead of a reset pin
(``tools/logs/route_as.txt``).

The layout tool's repair reports 430 of the shared ties as holding too many pins or too
much wire for its own taste and leaves them as they are, since their nets are kept
(``tools/logs/route_as.txt``). Each drives at most 8 SRAM inputs, within the Liberty
fanout limit, and sign-off's electrical check passed on them.

Run AU: the shared ties back at their pins
------------------------------------------

``make check`` on commit 5953eaf, which builds run AS, failed one step: sign-off's
electrical check of the routed design before the closure read::

    fail slew/func/fast_1p32V_m40C: 8 pins over; worst u_wmem1.u_macro/A_BIST_ADDR[5] 0.3845 ns (at most 0.38), u_wmem1.u_macro/A_BIST_ADDR[2] 0.3845 ns (at most 0.38)

The eight pins share one tie, which stood where global placement had put the tie of one
of them, 456 um below their pin edge across rows 2 and 3, on 1,371 um of wire. Of run
AS's 437 shared tie nets, 368 ran over 100 um and 75 over 200 um after routing, where
run AQ's single ties had run at most 155 um. On run AS's closed database the closure's
reroutes had taken that net 16 um shorter, and sign-off's check passed.

From run AU on, the stage after routing moves every shared tie whose net runs over
100 um to the middle of its pins and legalizes it with every other cell held, and the
router lays those nets again before the routed repair. In run AU that took the 368 ties
up to 201 um from their pins' middle, to the nearest free site, since the rows beside the
pin edges are full (``tools/logs/route_as.txt``), and the longest shared tie net came to
249 um. Detailed routing ended with no violation, the routed repair at +0.316 ns of
setup and +0.120 ns of hold, and sign-off's checks of the routed design that
``make check`` runs passed, electrical 19 of 19. Run AU shares run AS's databases up to
routing, and its ECO stage gave the same database on 4 and on 6 threads.

The closure's rounds changed 102, 98 and 18 instances. Sign-off's slack check at
8.333 ns read::

    run                    setup  recovery  hold slow  hold fast  misses
    signoff_0              0.219      3.785      0.223     -0.009  2
    signoff_1              0.248      3.785      0.312      0.044  0
    signoff_2              0.353      3.784      0.312      0.044  0
    signoff_3              0.329      3.784      0.312      0.044  0

Round 3 took 0.024 ns of setup back from round 2, and the closure hands over its last
round. At 8.0 ns the flow's timer on the SPEF of the closure's last sign-off finds one
failing endpoint, ``u_input.sample_count[1]`` to ``u_input.opened``, at -0.005 ns
(TNS -0.005 ns), against run AS's five at -0.022 ns. The cell area is 2,549,361 um2,
62.4% of the core outside the macros.

``make signoff SIGNOFF_FLAGS=--record`` on round 3 read SIGNOFF PASS, 29 passed, and
renewed the rows of ``signoff.csv``:

============================ ========== ========== ==========
Check                        Slow       Typical    Fast
============================ ========== ========== ==========
setup, functional            +0.329 ns  +2.145 ns  +2.939 ns
hold, functional             +0.312 ns  +0.152 ns  +0.044 ns
recovery, functional         +3.785 ns  +5.331 ns  +6.190 ns
setup, scan shift            +6.393 ns  +7.068 ns  +7.435 ns
hold, scan shift             +0.312 ns  +0.152 ns  +0.044 ns
============================ ========== ========== ==========

Router violations 0, DRC 0, LVS clean, IR drop 0.14% on VDD and 0.12% on VSS, power
85.2 mW, wire 11.10 m, sign-off's clock figures 2.353 ns mean latency and 0.677 ns skew.
The project's checks beside it passed: the floorplan check at 62.4%, scan shift, the
four-state runs, the clock report (insertion 2.553 ns, skew 0.554 ns) and both proofs.
Hold cells by class: 1,625 at SRAM inputs (861 endpoints), 2,277 on scan shift paths
(1,772), 271 others (224), none on a crossing; 4,173 cells, 43,602 um2. The first
attempt at this record run was stopped by the machine's memory limit while it ran beside
``make check``; it was run again alone.

The trunk leg of band 2
-----------------------

We traced the leg on run AU as the flow of commit 027b69a builds it again: the routed
design before the closure (``build/finish``), the closed round 3, and sign-off's
``--only slack,electrical`` runs on both (``build/close/signoff_0`` and ``signoff_3``).
The closure does not touch the leg, and sign-off's SPEF still sums it to 3,106.03 ohm in
76 pieces.

``clock_gate5_band2_net`` runs from the band 2 node of ``clock_gate5`` at (935, 1785) um
to the first delay stage of ``clock_gate5_band2_tap0`` at (2830, 1646) um, with no
branch. In the DEF it carries ``NONDEFAULTRULE clock_trunk``, which the NONDEFAULTRULES
section gives as the tree stage creates it (``create_ndr -width {Metal4:Metal5 *2}
-spacing {Metal4:Metal5 *2}``): 0.4 um wide at 0.42 um spacing on Metal4 and Metal5, the
default 0.2 um on Metal2 and Metal3, and the kit's single-cut vias.

========== ========== =========== ========
Layer      Width (um) Length (um) Squares
========== ========== =========== ========
Metal5     0.4        1,821.9     4,555
Metal4     0.4        212.0       530
Metal3     0.2        75.3        376
tapers     0.2        0.9         5
========== ========== =========== ========

Every piece lies on the way to the tap, and so do its 108 cuts: 72 Via4, 32 Via3, two
Via2 and two Via1. The Metal5 run along y = 1646.4 um leaves its track for Metal4 or
Metal3 at every Via4 landing of another net that lies within the rule's 0.42 um spacing,
mostly for 1 to 20 um, and twice for 52 and 90 um on a nearby track. Each jog takes four
cuts, so 100 of the 108 cuts are jogs and 8 climb from the pins to Metal5 and back. The
other trunk legs of 2.1 to 2.7 mm have 50 to 68 cuts.

The two extractions and a hand count read the leg as follows. The rules hold 0.44 ohm/um
at 0.2 um on Metal2 to Metal5, 0.088 ohm a square, and the kit's max rules 0.104:

====================================== ======== ======= ======= ======= ======= ======
Reading                                Width    Ohms a  Wire    Cuts    Total   Pieces
                                       taken    cut     (ohm)   (ohm)   (ohm)
====================================== ======== ======= ======= ======= ======= ======
Flow's extraction (report, balance)    drawn    2       480     216     696     16
Sign-off's SPEF, all three corners     0.2 um   20      946     2,160   3,106   76
By hand, nominal sheet                 drawn    20      481     2,160   2,641   --
By hand, max sheet                     drawn    20      568     2,160   2,728   --
====================================== ======== ======= ======= ======= ======= ======

The wire columns of the two extractions are their totals less the cuts. With its cut
layers at 20 ohm the flow's extraction sums the leg to 2,639.6 ohm, within 0.1% of the
hand count. The two differ in two ways:

* Cuts. The platform's RC script, which ``read_constraints`` sources at every stage,
  sets ``set_layer_rc -via Via1 -resistance 2.0E-3`` and the like, 2 ohm in the
  libraries' kilohms, and the databases keep that value, which the flow's extraction
  takes. The kit's technology LEF gives every cut layer and every via 20 ohm, and
  sign-off sets those on the cut layers before it extracts. The kit's typical
  interconnect file gives 9 ohm.
* Width. Sign-off's extraction takes the rules' 0.44 ohm/um whatever the drawn width: a
  95.3 um piece of Metal4 at 0.4 um reads 42.3 ohm, and the leg with its
  ``NONDEFAULTRULE`` taken out of the DEF reads 3,098 ohm against 3,106. The flow's
  extraction scales to the drawn width.

Sign-off's three SPEFs hold the same resistances and differ only in ``*C_UNIT`` (1.12 PF
in ``slow_1p08V_125C.spef``, 1 in ``typ_1p20V_25C.spef``, 0.88 in
``fast_1p32V_m40C.spef``), so its slow corner keeps the nominal sheet. The flow's
extraction is nominal at every corner. By hand, sign-off's reading is 14% over the leg
at the max sheet and the flow's 74% under it.

Arrivals at the slow corner with the late derate, on the closed round 3. The third row
swaps the leg in sign-off's SPEF for the flow's extraction of it at 20 ohm a cut, scaled
to sign-off's capacitance, on the routed design before the closure:

=============================================== ========== ======== ======== ==========
Reading                                         First      Its slew Tap      Latest
                                                stage (ns) (ns)     (ns)     sink (ns)
=============================================== ========== ======== ======== ==========
Flow's extraction                               1.041      0.225    1.914    2.433
Flow's extraction, cuts at 20 ohm               1.278      0.671    2.280    2.808
Sign-off's SPEF, leg at the drawn width         1.258      0.635    2.251    --
Sign-off's SPEF                                 1.303      0.722    2.313    2.839
=============================================== ========== ======== ======== ==========

Of the 0.26 ns at the first stage, the cuts give 0.22 ns and sign-off's width 0.05 ns.
Sign-off's reading holds in the main, and the flow's extraction reads the leg short by
its cuts. Sign-off's width is a fault of its extraction, listed as a ``tool:`` row in
``signoff/pending``.

The project's clock report gives the insertion delay and skew of clk_dsp as follows
(``make clock-report``, with ``CHECK_SPEF`` naming sign-off's SPEF of the slow corner
for the second row, and the same script with the cut layers at 20 ohm for the third):

=========================== ========================== ==========================
Reading                     Routed, before the closure Closed, round 3
=========================== ========================== ==========================
Flow's extraction           2.649 ns, skew 0.650 ns    2.553 ns, skew 0.554 ns
Sign-off's SPEF             2.839 ns, skew 0.818 ns    2.839 ns, skew 0.819 ns
Flow's, cuts at 20 ohm      2.807 ns, skew 0.794 ns    2.808 ns, skew 0.794 ns
=========================== ========================== ==========================

On sign-off's SPEF the leg's tap holds the latest sinks and ``clock_free_band1_early4``
(an SRAM) the earliest. Sign-off's own skew figure of run AU, 0.677 ns, leaves the SRAM
clock pins out.

The balance on sign-off's SPEF that the closure record of runs AO to AQ keeps (0.56 ns
foreseen, 0.645 ns on the report) was judged by a report on the flow's extraction, which
reads the SRAM clock pins up to 0.25 ns and this tap 0.40 ns earlier than sign-off's
SPEF, so the two could not agree. The closure now takes the balance's arrivals from
sign-off's SPEF, and the report judges the closed database on the SPEF of the closure's
last sign-off run. To see what that balance does, its decisions were run on sign-off's
SPEF of the routed design at 8.0 ns, with no edit. On the flow's extraction they repeat
round 1 exactly (one stage out of ``clock_free_band2_tap0``, 0.554 ns foreseen). On
sign-off's SPEF they take two stages out of the leg's tap and one each out of
``clock_free_band2_tap0`` and ``_tap1``, put one behind ``clock_free_band1_early4`` and
``_early3``, and stop at 2.660 ns below ``clock_gate3_band0_tap2``, whose one delay
stage is the first of its chain and stays, and 2.123 ns below
``clock_free_band0_early2``, whose SRAM inputs keep 0.139 ns of hold at the fast corner:
0.537 ns foreseen, insertion 2.660 ns.

The 0.537 ns is a forecast: each stage counts 0.11 ns, and the round's sizing and hold
repair come after it. The closure that took the change, with the cuts at the LEF's
resistances in the flow too, is run AW (``route_aw.rst``), which closed at 0.560 ns.

Not run
-------

A lower hold margin for the scan shift paths alone, a larger lead of the SRAM clock
pins, and sharing the logic ties beyond what repair does.
