Run Z: timing closure at 120 MHz by rounds on sign-off's SPEF
=============================================================

Run Z is run W's finished database (the flow of commit 2a217a5, which later commits
leave unchanged) taken through the closure stage, ``make close``. Run W missed setup by
0.164 ns on 28 endpoints and recovery by 0.300 ns on 2 at the slow corner, because
sign-off weighs the long wires of the bin pass 12% heavier than the flow's own
extraction (``correlation.rst``). The flow's repair cannot see that gap, so the stage
repairs on sign-off's own SPEF.

The stage
---------

Sign-off's slack and electrical checks run on the finished database, and each of three
rounds of ``flow/timing_eco.tcl`` then sizes the design on the SPEF that sign-off
extracted from the round before. A round is the 125 MHz stepping's round with two more
moves that the closure allows. Registers may be resized, and a clock tap may get one
more delay buffer in front. The tap rule reads, for the registers below each tap, the
worst setup slack as captures and as launches and the worst hold as captures. A tap is
delayed by one stage (about 0.11 ns at the slow corner) where its captures miss setup,
its launches have the stage and 50 ps to spare, and its captures keep hold over the
stage at both corners. The round's hold repair then restores its 0.04 ns floor.

Sizing alone stalled at -0.114 ns. The trial chain without the two moves read::

    signoff_1  setup -0.192 ns, 15 endpoints  u_bin.y1_q[0][17] to u_bin.p1_re[0][31]
    signoff_2  setup -0.116 ns,  8 endpoints  u_bin.y1_q[0][1] to u_bin.p1_re[0][31]
    signoff_3  setup -0.114 ns,  8 endpoints  u_bin.p1_re[1][12] to u_bin.z_q[1][12]

Every one of those paths runs from a register below gate 6's tap in band 1 (clock at
2.32 ns) to one below its tap in band 0 (2.04 ns), and loses the 0.28 ns between them.
The tap report of round 1 shows the room on the other side::

    clock_gate6_band0_tap0  capture setup -0.165 launch setup +0.197 capture hold +0.399 slow +0.126 fast  one stage later
    clock_gate6_band1_tap0  capture setup +0.187 launch setup -0.066 capture hold +0.401 slow +0.108 fast

Results
-------

============================ ========= ========= ========= =========
Sign-off, func, slow corner  Finished  Round 1   Round 2   Round 3
============================ ========= ========= ========= =========
Setup WNS (ns)               -0.164    -0.088    +0.018    +0.022
Setup endpoints missing      28        1         0         0
Recovery WNS (ns)            -0.300    +0.025    +0.144    +0.151
Hold WNS, slow (ns)          +0.278    +0.255    +0.256    +0.255
Hold WNS, fast (ns)          +0.025    +0.042    +0.042    +0.042
Electrical                   pass      pass      pass      pass
Instances changed            --        146       36        9
============================ ========= ========= ========= =========

Round 1 resized 79 cells (two of them registers on the recovery path,
``u_bin.cycle[4]`` and ``u_fill0.write_valid``), added the tap's delay buffer and 7
hold buffers, and moved 59 neighbours by a few microns. Its one miss,
``u_est.cycle[1]`` to ``u_est.y_q[0][28]`` at -0.088 ns, came from the reroute. Two
nets on the path came back from the router about 1 mm longer (``net57660`` from 581 to
1,663 um), and the ``buf_1`` that drives one of them took 1.35 ns. Round 2 resized 10
cells on sign-off's reading of that, and round 3 changed 9 more.

Not run in this record: sign-off's other checks, which the whole sign-off of run Z
runs (``signoff_z.rst``). Why the router detoured those two nets was not traced.
