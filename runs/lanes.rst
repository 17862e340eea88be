Choice of the lane count
========================

``LANES = 1`` comes nearer the planned size (134,675 cells against 157,970 with two
lanes, run synth), so it was placed on the plan's floorplan before choosing. Both runs
used the RTL of commit 6fbaa9c, the scripts of placement run E and 8 threads.

=========================== ============ ============ ============
Figure                      Two lanes    One lane     One lane,
                            (run E)                   200 um channels
=========================== ============ ============ ============
Setup WNS (ns)              +0.25        +0.45        +0.47
Overflow (gcell edges)      0            16           7
Die above capacity          3.2%         4.4%         5.5%
Tightest gcell              --           153%         144%
=========================== ============ ============ ============

With one lane, the lane in band A reaches group 1 only through the channel of rows 2
and 3, and the global route overflows at that channel's mouth (tightest gcell at 734,
1022 um), as the plan review expected for a single lane. Doubling every channel to
200 um moved the hot spot but left 7 edges over, with more of the die above capacity.
Two lanes place on the planned floorplan with no overflow, and keep the worst block at
6,568 cycles against the limit of 8,560, where one lane would leave about 600 once the sink is throttled.

``LANES`` therefore stays 2. Both counts are far above 105,000, and neither
function nor logic was cut to reach it. A one-lane build would need a floorplan of its
own, with the lane beside both groups, which was not tried.
