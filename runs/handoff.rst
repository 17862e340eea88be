Hand-off views of both steppings
================================

Chip integration gets the block as a set of views for each stepping, written by
``make handoff`` into ``build/handoff/120`` and ``build/handoff/125``. Nothing there is
committed. The 120 MHz views below come from run Z, the signed-off database of the
closure (``close_z.rst``), and the 125 MHz views from round B1 of ``eco125.rst``,
which is not signed off.

======================================= ================================================
File                                    Contents
======================================= ================================================
``hamadan_fde.gds``                     the routed layout merged with the cells' and the
                                        SRAMs' own layouts (``scripts/merge_gds.py``)
``hamadan_fde.lef``                     abstract: signal pins on Metal2 and Metal3,
                                        ``VDD`` and ``VSS`` straps on TopMetal1,
                                        blockages over the die on Metal1 to Metal5
``hamadan_fde_slow.lib``, ``_typical``, timing models of the functional mode, one
``_fast``                               session a corner, on sign-off's SPEF of that corner
``hamadan_fde.v``                       the layout netlist
``hamadan_fde_<corner>.spef``           sign-off's extraction at slow, typical and fast
``hamadan_fde_func.sdc``,               the constraints of each mode as the timer holds
``hamadan_fde_scan_shift.sdc``          them, with every budget as a number
======================================= ================================================

The constraints are read before the clock tree counts, so the port budgets count from
the clock's own edge (for example ``set_input_delay 3.2000 -clock clk_dsp -max`` on the
sample port at 125 MHz) and name no register inside the block. Inside the block they
count from the mean clock arrival at the registers, which sign-off of run Z read as
2.20 ns at the slow corner, 1.45 ns at the typical one and 1.01 ns at the fast one. The
chip's tree must deliver the front end's and the trellis decoder's clock at that point.

The models are written from the functional constraints without their driving cells, so
that each input's arcs start at the block's pin. Each corner has its own session,
because with several corners loaded the fast model takes the slow clock-to-output. In
the 120 MHz views of run Z the clock-to-output of ``m_axis_tvalid`` (rise, smallest
load) reads 3.46 ns slow, 2.20 ns typical and 1.49 ns fast, and in the 125 MHz views of
round B1 3.43, 2.19 and 1.48 ns. ``scripts/handoff_lef.py`` keeps the
blockages on Metal1 to Metal5 alone, so that the chip can reach the supply straps, and
fails if a pin or a blockage lies on another layer.

The abstract and the three models of each stepping were read once in the layout tool
and once in the static timer (``make handoff-read``). The layout tool found the 200
signal pins and the two supplies in the abstract and 200 pins in each model, and the
static timer 209 in each model, which are the 200 pins and the 9 buses that group
them. The warnings are listed in ``tools/README.rst``. The models leave
out the 8.0 ns bound from ``dsp_rst_n`` to the reset synchronizer, so the chip's timing
sees that input without it.

Not checked: the GDS against the abstract, the models against a flat timing of the
netlist and SPEF at the chip's level, and the scan shift mode, which has constraints but
no model.

Views of run AS and round S1
----------------------------

``make handoff`` wrote the views of the 120 MHz stepping from run AS's closed database
and the SPEF of the closure's last sign-off, and those of the 125 MHz stepping from
round S1 and the SPEF of its sign-off (``eco125.rst``, section Rounds on run AS), in 67
s. ``make handoff-read`` read both again: the layout tool found 202 pins in each
abstract (200 signals and the two supplies) and 200 pins in each model, and the static
timer 209. The clock-to-output of ``m_axis_tvalid`` (rise, smallest load and slew)
reads 3.26 ns slow, 2.09 ns typical and 1.42 ns fast in both steppings' models, since
round S1 changed no cell near that port. The mean clock arrival at the registers, from
sign-off of run AS, is 2.35 ns slow, 1.52 ns typical and 1.04 ns fast
(``doc/integration.rst``, section Clocks). The abstract's outline, pins, pin shapes and
layers equal those of run AQ's views line for line; only the pins' antenna areas
differ.

Views of run AW and round W1
----------------------------

``make handoff HANDOFF_125_SPEF=build/eco125/signoff_full/parasitics`` wrote the views of
the 120 MHz stepping from run AW's closed database and the SPEF of the closure's last
sign-off, and those of the 125 MHz stepping from round W1, which equals run AW's layout,
and the SPEF of the stepping's whole sign-off run (``eco125.rst``, section Rounds on run
AW). Each corner's model was written in a session of its own, with only that corner's
libraries loaded. ``make handoff-read`` read both: the layout tool found 202 pins in each
abstract and 200 pins in each model, and the static timer 209. The clock-to-output of
``m_axis_tvalid`` (rise, smallest load and slew) reads 3.10 ns slow, 1.98 ns typical
and 1.33 ns fast in both steppings' models. The mean clock arrival at the registers,
from sign-off of run AW, is 2.26 ns slow, 1.46 ns typical and 0.99 ns fast
(``doc/integration.rst``, section Clocks). Round W1 changed nothing and the models carry
no period, so the models of the two steppings are equal but for one table entry of the
typical corner, 0.16125 against 0.16124 ns.
