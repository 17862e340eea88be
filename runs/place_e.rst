Placement E: macro straps that start with VDD
=============================================

The SRAM grid's Metal5 straps started with VSS, which put the only VDD strap over the
VDD! pins of an MX 1P macro on its top edge, at 190 of 191.34 um. The straps now start
with VDD at a quarter of the 40 um pitch. A count of the Metal4 to Metal5 vias on each
macro's own pin shapes found every VDD!, VDDARRAY! and VSS! pin joined (84, 256 and 340
vias on a 1P macro, 96 or 64, 64 and 120 on a 2P macro). The RTL and the other scripts
are those of run D.

==================== ========== ==========
Figure               Run D      Run E
==================== ========== ==========
Setup WNS (ns)       +0.31      +0.25
Setup TNS (ns)       0.00       0.00
Hold WNS (ns)        -0.71      -0.71
Overflow (edges)     4          0
Utilization          60.4%      60.5%
Limit violations     0          1
==================== ========== ==========

The moved straps change the routing estimate over the macros a little, and the
placement follows it. The worst paths are now the 1P reads again, 0.25 to 0.42 ns
positive, with the canceller loop at 0.48 ns and the lanes, the estimator and the bin
unit at 0.54 to 0.56 ns. The differences of up to 0.2 ns on single paths against run D
show how far one placement can move from another at this stage.

One capacitance limit is missed by 6 fF, on ``u_ref.u_macro/A_DOUT[46]``, which setup
repair left after the design repair. The early sign-off passes as in run D (SIGNOFF
PARTIAL), the crossing check passes its 6 items on the placed netlist, and the floorplan
check passes and fails as intended on the damaged copy. ``place_e.png`` shows this run.

Not checked: the same as in run D.
