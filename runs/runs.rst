Runs
====

Each run goes from the RTL to the placed design with ``make place``, at the slow corner
with ideal clocks, 8 threads and ``LANES = 2``. Slacks are setup and hold at 8.333 ns
from the placement's wire estimate. Overflow counts the gcell edges that global routing
leaves overfull. Area is all placed cells, macros included, and utilization is that of
the plan (standard cells over the core area outside the macros). For the routed runs F
to M the figures are the flow's own extraction after the last repair, the overflow is
that of placement, the DRC count is the router's, and the sign-off results stand in
their records.

===== ============= ===== ===== ===== ======== === ===== ===== ==== ===============
Run   Stage reached WNS   TNS   Hold  Overflow DRC Area  Util. Time Record
                    (ns)  (ns)  (ns)               (mm2)       (s)
===== ============= ===== ===== ===== ======== === ===== ===== ==== ===============
synth synthesis     +0.29 --    --    --       --  3.886 --    14   synth_lanes.rst
A     placement     +0.23 0.00  --    22       --  4.185 60.4% 50   place_a.rst
B     placement     -0.27 -4.25 --    28       --  4.178 60.3% 61   place_b.rst
C     placement     +0.17 0.00  -0.71 0        --  4.178 60.3% 48   place_c.rst
D     placement     +0.31 0.00  -0.71 4        --  4.184 60.4% 45   place_d.rst
E     placement     +0.25 0.00  -0.71 0        --  4.188 60.5% 30   place_e.rst
F     finish, GDS   +0.04 0.00  +0.10 0        0   4.225 61.5% 540  route_f.rst
G     global route  -1.32 --    +0.10 0        --  --    --    300  route_g.rst
H     finish, GDS   +0.32 0.00  +0.11 1        0   4.275 --    610  route_h.rst
I     finish, GDS   +0.31 0.00  +0.15 1        0   4.295 63.3% 650  route_i.rst
J     global route  -2.04 --    --    1        --  --    --    180  route_i.rst
K     global route  -1.50 --    --    0        --  --    --    180  route_i.rst
L     ECO, GDS      +0.33 0.00  +0.20 1        0   4.356 64.8% 100  route_i.rst
S2    synthesis     -1.58 -1471 --    --       --  3.867 --    15   synth_job.rst
M     global route  -7.60 -321  -0.24 0        --  --    --    --   route_m.rst
N     global route  -0.99 -22.7 +0.06 0        --  --    --    --   route_m.rst
O     global route  -0.75 -4.56 +0.08 19       --  --    --    --   route_m.rst
P     global route  -1.01 -22.0 +0.05 19       --  --    --    --   route_m.rst
Q     global route  -2.63 -39.7 +0.10 19       --  --    --    --   route_m.rst
R     global route  -0.63 -15.5 +0.10 1        --  --    --    140  clock_tree.rst
S     global route  -0.55 -6.83 +0.10 1        --  --    --    270  route_s.rst
T     global route  -0.78 -16.8 +0.10 0        --  --    --    270  route_s.rst
U     finish, GDS   +0.24 0.00  +0.12 0        0   4.408 63.4% 1070 route_s.rst
V     global route  -1.15 -43.7 +0.10 0        --  --    --    330  route_s.rst
W     finish, GDS   +0.32 0.00  +0.12 1        0   4.384 62.8% --   route_w.rst
X     finish, GDS   +0.17 0.00  +0.12 1        0   --    --    --   route_w.rst
Y     finish, GDS   +0.24 0.00  +0.12 0        0   --    --    --   route_w.rst
Z     closure, GDS  +0.02 0.00  +0.04 1        0   4.385 62.8% --   close_z.rst
===== ============= ===== ===== ===== ======== === ===== ===== ==== ===============

The synthesis slack is the synthesis tool's own layout estimate. Runs A to C ran while
the units were still being committed, so each of them also took a newer RTL, and run D
is the first on a committed RTL (6fbaa9c). Run E took 30 s because synthesis and the
floorplan were reused. ``place_e.png`` shows run E.

Runs AA to AN build the 120 MHz database with the layout aimed at 8.0 ns, so their
slacks are at 8.0 ns: placement's estimate, the global route that the route stage
judged, and the routed repair's extraction (``route_ak.rst``). Run AK is the routed
database that the closure takes. Runs AO and AP route it again with less margin and
close it with area recovery, and run AQ closes run AK's routed layout with the clock taps
balanced again (``close_ao.rst``); their utilization is that of the closed layout. Runs
AR to AU take area back for the floorplan's 63%: shared SRAM ties, smaller clock tree
cells and stronger reset repeaters (``route_as.rst``). Run AS, closed in three rounds, is
the database of release 2.1, and run AU, run AS with its shared ties returned to their
pins after routing, was the 120 MHz database until run AW. Runs AS and AU ran on 6
threads. Runs AV and AW build the mended register bridge of commit 52b0199: run AV on
run AU's flow, and run AW, the 120 MHz database, with the cuts at the kit's resistances
and the clock taps balanced on sign-off's SPEF (``route_aw.rst``). Run AV ran on 6
threads and run AW on 8.

===== ============= ===== ===== ===== ======== ===== =============
Run   Stage reached Place GR    Route Over     Util. Record
                    WNS   WNS   WNS   100% of
                    (ns)  (ns)  (ns)  die
===== ============= ===== ===== ===== ======== ===== =============
AA    placement     +0.18 --    --    10.6%    --    route_ak.rst
AB    placement     +0.22 --    --    4.1%     --    route_ak.rst
AC    placement     +0.35 --    --    5.0%     --    route_ak.rst
AD    placement     +0.34 --    --    12.0%    --    route_ak.rst
AE    global route  +0.34 -1.92 --    4.7%     --    route_ak.rst
AF1   global route  +0.34 -2.74 --    4.9%     --    route_ak.rst
AF2   global route  +0.34 -2.81 --    9.5%     --    route_ak.rst
AF3   global route  +0.27 -1.31 --    5.5%     --    route_ak.rst
AF    finish        +0.27 -0.64 -0.25 5.5%     63.6% route_ak.rst
AG    routed        +0.34 -2.81 -0.71 9.5%     --    route_ak.rst
AH    global route  +0.27 -1.75 --    5.5%     --    route_ak.rst
AJ    finish        +0.27 -0.64 -0.31 5.5%     63.6% route_ak.rst
AK    finish        +0.31 +0.11 +0.31 9.2%     64.0% route_ak.rst
AL    global route  +0.31 -3.72 --    --       --    route_ak.rst
AM    finish        +0.28 -0.31 +0.32 --       63.9% route_ak.rst
AN    finish        +0.31 -0.64 +0.21 9.2%     63.4% route_ak.rst
AO    closure       +0.31 -0.64 +0.22 9.2%     63.0% close_ao.rst
AP    closure       +0.31 -0.18 +0.19 9.2%     --    close_ao.rst
AQ    closure       +0.31 +0.11 +0.31 9.2%     64.0% close_ao.rst
AR    global route  +0.32 -1.09 --    6.4%     --    route_as.rst
AR2   global route  +0.34 -1.07 --    8.8%     --    route_as.rst
AS    closure       +0.28 -0.36 +0.32 9.2%     62.4% route_as.rst
AT    global route  +0.30 -1.03 --    9.2%     --    route_as.rst
AU    closure       +0.28 -0.36 +0.32 9.2%     62.4% route_as.rst
AV    closure       +0.36 -0.57 +0.34 9%       62.6% route_aw.rst
AW    closure       +0.35 -0.74 +0.38 7%       62.6% route_aw.rst
===== ============= ===== ===== ===== ======== ===== =============

Runs M to Q are on the outline of the RTL freeze (2,913 by 2,081 um) and ran on 4
threads, with the slacks of global route. A trial of run O past the gate of global
route reached the finish in 340 s from the clock tree, with +0.34 ns of setup, +0.15 ns
of hold, no router violation, 4.330 mm2 and 61.4% (``route_m.rst``).

Run Z is run W's finished database taken through the three rounds of the 120 MHz
closure on sign-off's SPEF, and its slacks are sign-off's (``close_z.rst``,
``signoff_z.rst``).

The canceller's register comparison, with its two trials on synthesized netlists, is
recorded in ``register_pairing.rst``.

Three records stand beside the table. ``correlation.rst`` compares the flow's timer with
sign-off on run L, and ``eco125.rst`` tables the 125 MHz ECO's trial rounds on run L
with sign-off's figures at 8.0 ns. ``handoff.rst`` describes the hand-off views, and ``release_1_1.rst`` gives the release
runs of release 1.1 on run Z.
