Synthesis with the estimation job
=================================

The RTL with the estimation job (commit 7ba0c7a) was synthesized once with
``make synth`` and ``LANES = 2``. For a fair comparison the frozen RTL (commit c810c3f)
was synthesized with the same script and tool version on the same day, since the
synthesis tool's slack estimate no longer matches the one of the first synthesis run.

===================================== ============ ============ ==========
Figure                                Frozen RTL   With the job Change
===================================== ============ ============ ==========
All cells (macros included)           155,562      157,402      +1,840
Logic cells (no buffers, no ties)     149,273      151,711      +2,438
Registers                             12,187       12,366       +179
Macros                                15           15           0
Area with macros (mm2)                3.846        3.867        +0.021
Estimated worst slack (ns)            -1.49        -1.58        -0.09
Estimated total negative slack (ns)   -1,385       -1,471       -86
Inferred clock gates                  30           20           -10
===================================== ============ ============ ==========

The README's 155,547 cells are those of run L, 15 fewer than the frozen RTL gives
today. The new cells are the job's span and start logic in the sequencer, the zero
quads and span masks of both fills and the bounded writes of ``TRAIN`` and ``DELAY``.
The log holds the same three warnings as the frozen run and no error.

Both estimates are taken before any repair, with ideal clocks and wires by fan-out,
and their latest paths run through the bin unit (with the job) and the estimator's
rotation (frozen), neither of which the change touches. Synthesis no longer infers the
ten clock gates that held ``u_input.tail_data`` and ``tail_user`` in groups of five,
although ``fde_input`` is unchanged, so those 49 flops now take every clock edge behind
their enable multiplexers. The synthesis log counts them among the bits whose enable
arrives late:

::

    frozen:   30 clock gates for 143 bits, of which 49 keep a multiplexer;
              no gate for 6 bits in small sets and 184 with a late or untimed enable
    with job: 20 clock gates for 94 bits, of which 0 keep a multiplexer;
              no gate for 55 bits in small sets and 193 with a late or untimed enable

Which new load makes that enable late was not traced, and the power of the
workload was not measured again.

Placement, routing and sign-off of this RTL have not been run, so the timing of the
new paths (the job's start compare and the joint bounds of the register writes) is
known only from this estimate.
