Synthesis with two lanes and with one
=====================================

The first synthesis of the whole design was run with ``LANES = 2`` and ``LANES = 1`` on
the RTL of commit 6fbaa9c, with ``tools/synth.tcl`` at the slow corner and the
functional constraints. Registers keep their names and polarity, so equal and constant
registers stay (the register policy asked for by equivalence and sign-off).

===================================== ============ ============
Figure                                LANES = 2    LANES = 1
===================================== ============ ============
All cells (macros included)           157,970      134,675
Logic cells (no buffers, no ties)     151,809      129,655
Registers                             12,636       11,323
Macros                                15           15
Cell area without macros (mm2)        2.065        1.789
Macro area (mm2)                      1.821        1.821
Estimated slack at 8.333 ns (ns)      0.29         0.21
Run time (s)                          14           10
===================================== ============ ============

The second lane costs about 22,000 logic cells and 0.28 mm2. Both counts lie well above
the planned 105,000 and 70,000 cells, although the area is close to the planned 1.9 mm2:
the netlist is made of many small AOI and OAI gates. The count stays far below the
sign-off ceiling of 210,000 cells.

Two points for the RTL came out of the cell list. Every 1P wrapper keeps 64 mask
registers (``bm_q``) for its two mask bits, because equal registers are kept, which is
448 flops over the seven 1P macros. The read registers of both wrappers load under an
enable, and the enable multiplexer (an ``a22oi`` and an inverter, about 0.25 ns) sits
on the macro read path, which is the tightest path class of the block.

With two lanes, synthesis infers 20 clock gates (sg13g2_slgcp_1) for 94 register bits
beside the 6 gates that the RTL instantiates. Most register enables get no gate, because
they cover too few bits or come late. The inferred gates come with their test enable
tied low, which the scan swap moves onto the RTL's test enable net.

Not checked here: equivalence of either netlist with the RTL.
