Placement B: the sign-off views
===============================

This run read the platform's LEF and Liberty, as sign-off does, and the RTL had moved on
(the register bridge became one module). Setup failed on SRAM read paths.

::

    worst slack max -0.27
    tns max -4.25
    u_emem0.u_macro/A_DOUT[33]     6.753
    rebuffer11954/X (sg13g2_buf_1) 0.745   (0.154 pF of wire)
    u_emem0.rdata[33]/D            8.006   slack -0.267

The 27 failing endpoints were read registers of u_emem0 (21), u_ref (5) and one in u_dfe.
The placer had pulled the wrapper registers towards their readers: the registers of
u_emem0 lay a median of 355 um and at most 976 um from the macro's pin edge, under
u_emem1. A 1P read takes 6.75 ns of the 8.33 ns period at the slow corner, so its read
register must sit beside the pins. The next run keeps each wrapper's registers in a
strip 50 um deep in front of its macro's pin edge.

=================== ========= ==========================
Wrapper             Median    Farthest register (um)
=================== ========= ==========================
u_emem0             355       976
u_group1.u_bank3    554       740
u_ring1             207       283
u_group0.u_bank0    165       327
=================== ========= ==========================

The early sign-off then failed on the functional mode's budgets for ``hresetn`` and the
scan ports, which the locked limits do not list. The configuration now states them
(hresetn 10 ns as the bus, scan ports 40% of their chain's clock), and the early run
passes.

Not checked: hold, and whether the RTL change alone moved the read paths.
