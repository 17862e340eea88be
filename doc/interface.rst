Hamadan-FDE interface
=====================

This is what a user of ``hamadan_fde`` sees at its ports and through its registers,
in enough detail to verify the block from outside. The function behind it is in the
specification.

Ports
-----

================================ ===== ======= ===== =====================================
Port                             Dir   Clock   Edge  Meaning
================================ ===== ======= ===== =====================================
clk_dsp                          in            north engine clock, 120 MHz (125 after ECO)
hclk                             in            north AHB-Lite clock, 50 MHz, asynchronous
dsp_rst_n                        in            north engine reset, active low
hresetn                          in    hclk    north AHB reset, active low, released on hclk
s_axis_tvalid                    in    clk_dsp west  sample valid
s_axis_tready                    out   clk_dsp west  sample accepted
s_axis_tdata[47:0]               in    clk_dsp west  b0 I 11:0, b0 Q 23:12, b1 I 35:24, b1 Q 47:36
s_axis_tuser                     in    clk_dsp west  first sample of a training segment
m_axis_tvalid                    out   clk_dsp east  symbol valid
m_axis_tready                    in    clk_dsp east  symbol taken
m_axis_tdata[15:0]               out   clk_dsp east  soft 11:0, decision 14:12, training 15
m_axis_tlast                     out   clk_dsp east  last symbol of a block
m_axis_tuser                     out   clk_dsp east  first symbol of a block
hsel, haddr[15:0], htrans[1:0]   in    hclk    north AHB-Lite address phase
hwrite, hsize[2:0], hready       in    hclk    north AHB-Lite address phase
hwdata[31:0]                     in    hclk    north AHB-Lite write data
hreadyout, hresp, hrdata[31:0]   out   hclk    north AHB-Lite response
irq                              out   hclk    north interrupt, active high level
scan_en, test_mode               in    both    south scan shift controls, low in use
scan_in[15:0]                    in    both    south scan chain inputs
scan_out[15:0]                   out   both    south scan chain outputs
================================ ===== ======= ===== =====================================

Registers
---------

Every register is 32 bits wide at a word address. Only word transfers (``hsize`` = 2)
to aligned addresses are accepted. Reads of bits not listed return 0.

======= ============== ===== ============== ===========================================
Address Name           Type  Reset          Fields
======= ============== ===== ============== ===========================================
0x0000  ID             RO    0x46444531     identification
0x0004  CTRL           RW    0              EST_ENABLE 0, DFE_ADAPT 1
0x0008  STATUS         RO    0              INIT_BUSY 0, EST_BUSY 1, BIN_BUSY 2,
                                            DFE_BUSY 3, JOB_BUSY 4, SKIP_COUNT 15:8,
                                            BLOCK_COUNT 31:16
0x000C  TRAIN          RW    0x0040_0242    LEN 9:0 (578), OFFSET 25:16 (64)
0x0010  TRAIN_PERIOD   RW    0              PERIOD 23:0, in samples, 0 for none
0x0014  DELAY          RW    0x0040_0020    D 7:0 (32), GUARD 24:16 (64)
0x0018  SIGMA2         RW    0x0010_0000    noise variance, 32 bits, floor 2^20 in use
0x001C  EST            RW    0x0000_0D04    SMOOTH 2:0 (4), REF 11:8 (13)
0x0020  LEVEL          RW    0x0000_0406    SHIFT 3:0 (6), STEP 15:8 (4)
0x0024  IRQ_STATUS     W1C   0              BLOCK_DONE 0, TRAIN_DONE 1, INIT_DONE 2
0x0028  IRQ_ENABLE     RW    0              same bits as IRQ_STATUS
======= ============== ===== ============== ===========================================

A write of ``LEVEL.SHIFT`` outside 4 to 9 stores the nearest bound. ``irq`` is high
while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

``INIT_BUSY``, ``EST_BUSY``, ``BIN_BUSY`` and ``DFE_BUSY`` are high while that pass
runs. ``EST_BUSY`` is also high in the initialization pass, whose weights and
estimates the estimator writes, and ``DFE_BUSY`` stays high until the block's last
symbol has been taken. ``JOB_BUSY`` is high from the start of an estimation job's fill
until the job ends, with its estimator pass or where that pass is dropped.
``SKIP_COUNT`` counts, modulo 256, the estimation jobs that did not produce an estimate
although ``EST_ENABLE`` was set: jobs not started because too little of the training
window remained, and jobs dropped because ``EST_ENABLE`` was clear when they reached
their estimator pass. The specification gives both rules in section Estimation job.

``IRQ_STATUS.TRAIN_DONE`` is set when a job's estimator pass ends and ``BLOCK_DONE``
when the canceller has read a block's last point, while up to six of its symbols may
still wait for the sink. ``BLOCK_COUNT`` counts the ``BLOCK_DONE`` events, and
``INIT_DONE`` is set when the initialization pass ends, as ``s_axis_tready`` rises.
``BLOCK_COUNT`` and ``SKIP_COUNT`` return to 0 with ``dsp_rst_n`` and wrap. A job that
ran can be seen from outside by ``JOB_BUSY`` and ``EST_BUSY``, by ``TRAIN_DONE``, and
by the estimates and weights read through the EMEM and WMEM windows, and a job that was
skipped by ``SKIP_COUNT``.

Training bounds
~~~~~~~~~~~~~~~

The fields of ``TRAIN`` and ``DELAY`` are bounded together, so that the guarded span
of an expected segment ends early enough in its window for the estimation job to run:

::

    64 <= LEN <= 578
    D <= OFFSET
    OFFSET + LEN + GUARD <= 748
    GUARD <= 256 - D

A write stores each of its fields at the nearest value inside these bounds, with the
other register's fields as they stand, and is answered OKAY. A write of ``TRAIN``
first bounds ``LEN`` to 64 up to ``min(578, 748 - D - GUARD)`` and then ``OFFSET`` to
``D`` up to ``748 - LEN - GUARD``. A write of ``DELAY`` first bounds ``D`` to at most
``OFFSET`` and then ``GUARD`` to at most ``min(256 - D, 748 - OFFSET - LEN)``. The reset
values meet the bounds, so every stored setting does. The values read back are the
stored ones.

======================================= ========================= =========================
Write, from the reset values            Stored                    Bound that applies
======================================= ========================= =========================
``TRAIN`` LEN 578, OFFSET 256           LEN 578, OFFSET 106       OFFSET + LEN + GUARD
``TRAIN`` LEN 10, OFFSET 0              LEN 64, OFFSET 32         LEN and D <= OFFSET
``DELAY`` D 80, GUARD 64                D 64, GUARD 64            D <= OFFSET
``DELAY`` D 32, GUARD 300               D 32, GUARD 106           OFFSET + LEN + GUARD
======================================= ========================= =========================

Because each write is bounded by the other register, the order of writes matters when
both change. Writing ``DELAY`` as 0 first, then ``TRAIN`` and then ``DELAY`` reaches
every setting inside the bounds.

One more condition is software's to keep, and no write enforces it:
``OFFSET + LEN >= 257``. Below it an expected segment also lies whole in the window
before its target, where it is used and its job is skipped (specification, section
Training), so no expected segment is estimated and ``SKIP_COUNT`` rises at each one.

Memory windows
--------------

Each window holds one 32-bit word per bin, with I in bits 15:0 and Q in bits 31:16.

============== ============== ==========================================
Address        Window         Contents
============== ============== ==========================================
0x1000-0x1FFC  REF            reference spectrum ``R[k]`` at 0x1000 + 4k
0x2000-0x2FFC  EMEM0          smoothed estimate ``E0[k]``
0x3000-0x3FFC  EMEM1          smoothed estimate ``E1[k]``
0x4000-0x4FFC  WMEM0          weight ``W0[k]``
0x5000-0x5FFC  WMEM1          weight ``W1[k]``
0x6000-0x60FC  TAPS           canceller tap ``b_i`` at 0x6000 + 4(i - 1),
                              bits 15:0, read back sign-extended
============== ============== ==========================================

Any other address reads 0 and ignores writes, with an OKAY response.

AHB-Lite transfers
------------------

The port is an AHB-Lite subordinate clocked by ``hclk``. It takes a transfer when
``hsel``, ``htrans[1]`` and ``hready`` are all high, so NONSEQ and SEQ transfers are
treated alike and each one stands alone. IDLE and BUSY transfers get a zero-wait OKAY
response. The port decodes all of ``haddr[15:0]``, so it needs a 64 KiB region.

A word transfer to an aligned address is carried to the ``clk_dsp`` domain while the
port holds ``hreadyout`` low. For a write, ``hwdata`` is taken during the wait states
of the data phase. The data phase ends OKAY once the register file has answered, with
the read data on ``hrdata``. A transfer of any other size (``hsize`` other than 2) or
with ``haddr[1:0]`` not zero gets the two-cycle ERROR response at once and makes no
access. The only other case of an ERROR response is an access to the ``clk_dsp``
domain while it is in reset, described under Resets. ``hrdata`` has no defined value
after a write or an ERROR response.

Every transfer crosses to the ``clk_dsp`` domain and back. Each crossing takes two to
three cycles of the receiving clock, or one more when its first synchronizer stage
resolves late, and the port and the bridge add a few register stages on each side.
With the engine idle this gives the wait states in the table, measured in simulation
over all phases of the two clocks, with transfers issued both singly and back to back
(testbench run ``+test=regs``).

================================== =========================== =============
Access                             ``clk_dsp`` cycles in the   Wait states
                                   register file
================================== =========================== =============
register or unmapped address       1                           6 to 9
REF, EMEM or WMEM write            5                           8 to 9
REF, EMEM or WMEM read             9                           10 to 11
TAPS write                         5                           8 to 9
TAPS read                          6                           8 to 10
================================== =========================== =============

The table holds for the 120 MHz stepping. With ``clk_dsp`` at 8.0 ns the nine cycles
of a window read end an ``hclk`` cycle sooner at some phases of the two clocks, and a
window read takes 9 to 11 wait states in the testbench run ``regs`` of the 125 MHz
stepping. The other accesses stay within the ranges of the table.

A memory window access also waits while the engine uses that memory, as described
under Requests that meet.

Stream ports
------------

Both stream ports transfer in a ``clk_dsp`` cycle in which valid and ready are both
high.

Each transfer on ``s_axis`` carries one sample of each branch. The block holds
``s_axis_tready`` low during the initialization pass that follows a ``clk_dsp`` reset,
and when the engine has fallen behind the source so that the rings have no room for
further samples. The source may hold ``s_axis_tvalid`` low at any time, and a block
simply ends when its last new sample has been taken.

``m_axis`` sends each block as a burst of its new symbols, normally 768 and at least
736 for a shortened block, with ``m_axis_tuser`` on the first and ``m_axis_tlast`` on
the last. ``m_axis_tvalid`` never waits for ``m_axis_tready``, and the sink may lower
``m_axis_tready`` in any cycle without loss of a symbol.

The sink must take every block's symbols within 1,500 ``clk_dsp`` cycles of the first
one offered, which is one symbol every 1.95 cycles on average. At that rate the bank
groups are free early enough in each training window for its estimation job, and the
engine is free for the next window within 8,560 cycles of a window completing, inside
the block period of 8,563 cycles at 120 MHz. A slower sink delays the next block's fill
and the estimation jobs. Jobs are then skipped and counted in ``STATUS.SKIP_COUNT``,
and once the engine has fallen behind the rings fill up and ``s_axis_tready`` falls,
so the source has to wait.

Requests that meet
------------------

Memory windows and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB access to a memory window waits, with wait states on the bus, while a pass of
the engine uses that memory. From the cycle the access reaches the register file until
it has been made, the sequencer starts no estimator, bin, canceller or initialization
pass, so the access waits at most for the pass already running, which is never
stopped. A pass that was starting in the cycle the access arrived goes first. Each
pass therefore sees its memories unchanged from its start to its end, and the access
sees the memory as the pass left it.

============== ======================================= ==============================
Window         Waits while                             Longest wait
============== ======================================= ==============================
REF            estimator pass                          about 1,050 ``clk_dsp`` cycles
EMEM0, EMEM1   estimator or initialization pass        about 1,050 cycles
WMEM0, WMEM1   estimator, bin or initialization pass   about 1,050 cycles
TAPS           canceller pass                          the block's burst
============== ======================================= ==============================

The estimator pass runs only as the last pass of an estimation job. The job's fill and
forward transforms use no memory behind a window, so they neither wait for a window
access nor hold one. The canceller pass lasts about 775 cycles when the sink is always
ready and up to 1,500 at the slowest sink allowed. Note that a TAPS access waits as long as the sink stalls.
A register access never waits for the engine. While a window access waits, the engine
can start no new pass, so software should keep window traffic to configuration time
or accept that each access may push the schedule back by about ten cycles. The estimate
update after each job (integration notes, section Using the estimator) is traffic of
the second kind.

Register writes during a block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write is in effect from the ``clk_dsp`` cycle after it reaches the register
file, and each value is read by the unit that uses it when it next uses it. Where a
write and a use fall in the same cycle, the order is free.

================================= ==============================================================
Field                             Taken
================================= ==============================================================
``CTRL.EST_ENABLE``               by the sequencer while it checks a job's start, and again when
                                  the job reaches its estimator pass
``CTRL.DFE_ADAPT``, ``LEVEL``     by the canceller in every cycle, so also within a block,
                                  and around a write, one symbol may be sliced with the old
                                  ``SHIFT`` and update the taps with the new ``STEP`` and
                                  ``DFE_ADAPT``, because the canceller slices a symbol one
                                  pipeline step before it decides it, and a sink stall holds
                                  it between the two
``TRAIN``, ``TRAIN_PERIOD``       by the sequencer at each window end, and ``TRAIN`` also while
                                  it checks a job's start
``DELAY``                         ``D`` and ``GUARD`` by the sequencer while it checks a job's
                                  start, for the span, and ``D`` by the estimator when its pass
                                  starts, for the rotation
``SIGMA2``, ``EST``               by the estimator when its pass starts
``IRQ_ENABLE``                    at once, ``irq`` follows within three ``hclk`` cycles
================================= ==============================================================

A write to ``DELAY``, ``SIGMA2`` or ``EST`` during an estimator pass therefore applies
from the next pass. Software should change ``TRAIN`` and ``DELAY`` only while
``STATUS.JOB_BUSY`` is clear and no segment is pending, because a job and the window
end that follows it would otherwise use different values. A write to ``CTRL`` with
``EST_ENABLE`` = 0 clears the bit at once but gets its OKAY response only after a
running estimator pass has ended. A job that is in its fill or its forward transforms
when the bit is cleared samples it again before its estimator pass, finds it clear and
ends without reading REF or writing a memory, and ``SKIP_COUNT`` counts it. After the
OKAY response, therefore, no pass reads REF or writes EMEM or WMEM until the bit is set
again, which is how software reloads the reference or writes weights of its own.

::

    write CTRL, EST_ENABLE = 0     (OKAY once no estimator pass is running)
    write REF bins 0 to 1023
    write CTRL, EST_ENABLE = 1

An event that sets an ``IRQ_STATUS`` bit in the same cycle as a write that clears it
wins, so the bit stays set and no event is lost.

Training marks
~~~~~~~~~~~~~~

``s_axis_tuser`` travels with its sample and is recorded whatever the engine is
processing. A mark that arrives while a training block is being processed is kept for
the windows still to come, by the rule in the specification, section Training.

Stalls
~~~~~~

A sink stall holds the symbol on ``m_axis`` and stops the canceller's pipeline. A
source stall only delays the end of the window being filled. The two are independent,
and when both happen the order is free.

Accesses to a domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer to the ``clk_dsp`` domain while it is in reset ends with the ERROR response
and makes no access. While ``hresetn`` is low the port takes no transfer and keeps
``hreadyout`` high and ``hresp`` low.

Resets
------

Each domain has its own reset, and a reset of one leaves the other running. An access
caught by a reset of either side may or may not take place, but no other access ever
does. It takes place at most once, and never after any transfer that follows it.

=============================== ======================================= ======================================
                                ``dsp_rst_n`` alone                     ``hresetn`` alone
=============================== ======================================= ======================================
``clk_dsp`` domain              registers to their reset values,        keeps running, registers and memories
                                engine stopped, initialization pass     unchanged
                                after the release, REF kept
``hclk`` domain                 keeps running                           port and bridge idle
transfer in progress            OKAY if it was answered before the      dropped from the bus, and may still be
                                reset, otherwise ERROR, and then it may made by the ``clk_dsp`` side
                                or may not have been made
``irq``                         low within three ``hclk`` cycles, since low during the reset, follows the
                                ``IRQ_STATUS`` is cleared               register file within three ``hclk``
                                                                        cycles after the release
first transfer after release    served if its address phase comes four  taken in the first cycle
                                or more ``hclk`` cycles after
                                ``dsp_rst_n`` rises, earlier ones may
                                end with ERROR
=============================== ======================================= ======================================

A reset that meets an estimation job is described in the specification, section
Initialization and resets.

After a ``clk_dsp`` reset the initialization pass runs for about 512 cycles, so EMEM
and WMEM accesses wait for it while registers, REF and TAPS are served at once. After
an ``hresetn`` the ``clk_dsp`` side may still be completing the caught access, for
example one that waits for a busy memory, and the first new transfer then waits behind
it. The port also holds a transfer until its synchronizers carry samples of the
``clk_dsp`` side, two ``hclk`` edges after ``hresetn`` rises, so a transfer taken in
the first cycle after the release may take one wait state more.

Each reset must last at least as long as the table gives, so that the other side sees
it through its synchronizer and the handshake is idle when the reset ends. Both clocks
must run during a reset. When both resets are asserted, each must meet its own length,
and they may be released in either order.

================== =============================== ===========================================
Reset              Minimum length                  Reason
================== =============================== ===========================================
``dsp_rst_n``      16 ``clk_dsp`` cycles and       The reset synchronizer and the engine's
                   4 ``hclk`` cycles               pipelines must clear, and the ``hclk`` side
                                                   must see the reset and drop a pending
                                                   request before the domain leaves reset, so
                                                   that the request is not served after it.
``hresetn``        4 ``hclk`` cycles and           The ``clk_dsp`` side must see the request
                   4 ``clk_dsp`` cycles            fall and drop its acknowledge before the
                                                   ``hclk`` side leaves reset.
================== =============================== ===========================================

``irq`` is a level, high while a bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``,
and passes a two-flop synchronizer into ``hclk``. It follows the register file within
three ``hclk`` cycles. When a write to ``IRQ_STATUS`` clears the last enabled bit,
``irq`` is already low at the end of that write's data phase, unless a new event has
set a bit again, so an interrupt handler can return without reading the status back.
