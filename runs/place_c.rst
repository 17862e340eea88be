Placement C: register strips in front of the macros
===================================================

Each SRAM wrapper's registers were put into an inclusive region 50 um deep in front of
its macro's pin edge, behind the 10 um halo. The RTL had changed since run B, so part
of the difference in slack may be the RTL's, but the register distances show the
strips' effect directly.

==================== ========== ==========
Figure               Run B      Run C
==================== ========== ==========
Setup WNS (ns)       -0.27      +0.17
Setup TNS (ns)       -4.25      0.00
Farthest wrapper
register (um)        976        58
Overflow (edges)     28         0
Utilization          60.3%      60.3%
==================== ========== ==========

The worst paths were still the 1P reads, now 0.17 to 0.22 ns positive. The repair
report listed the 1P ``A_DOUT`` pins as over their capacitance limit (all 416 connected
ones in run B's report), since the platform's Liberty gives them 6.4e-14 pF, against
0.064 pF in the kit's copy. Repair was spending buffers on a limit that no wire meets,
right on the tightest paths. The next run reads the kit's 1P Liberty, and sign-off is
pointed at the same file.

Not checked: hold, which waits for the clock tree.
