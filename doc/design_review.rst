Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second set of cases was worked through the plan later. Each row
gives the failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Runs are those of the top-level testbench (``+test=NAME``) and of
the layout flow.

First review
------------

+-----+----------+------------------------------------+------------------------------------+----------------------------+
| No. | Severity | Failing case                       | Fix                                | Covered by                 |
+=====+==========+====================================+====================================+============================+
| R1  | high     | After reset the first training     | The initialization pass also       | ``resets`` (case           |
|     |          | block averaged uninitialized       | clears both estimate memories and  | first_train), four-state   |
|     |          | estimate words, the first window   | both rings, the first estimator    | check after reset,         |
|     |          | read unwritten ring words, and the | pass stores the raw estimate, and  | gate-level runs from       |
|     |          | estimator could run on an empty    | the estimator enable resets to     | random starts              |
|     |          | reference.                         | off.                               |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R2  | high     | ``hresetn`` falls after a write    | The bridge's held address, data,   | ``resets`` (each reset in  |
|     |          | request has crossed, clears the    | write flag and read data have no   | each cycle of a transfer,  |
|     |          | held address and data, and the     | reset and load only in the         | every register read back)  |
|     |          | ``clk_dsp`` side writes address 0. | handshake.                         |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R3  | high     | The canceller read the banks only  | The canceller advances whenever    | ``stalls``                 |
|     |          | while ``m_axis_tready`` was high,  | its output register is empty or    |                            |
|     |          | so a sink waiting for valid hung   | being taken.                       |                            |
|     |          | the block and stalls lost symbols. |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R4  | high     | A pre-echo of 0.3 at 20 symbols    | The programmed delay ``D`` is      | ``bounds`` (cases pre_echo |
|     |          | gave inverse taps that wrapped     | added to the rotation, so the      | and long_echo)             |
|     |          | around the window, so outputs      | response may span ``D`` symbols    |                            |
|     |          | 1004 to 1023 used stale samples.   | before the main path.              |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R5  | high     | Scan flops and buffering took the  | The die is planned for 2.4 mm2 of  | floorplan check on every   |
|     |          | placed cells to 72 to 78% of the   | placed cells and set at RTL freeze | placed run                 |
|     |          | first die.                         | from the measured area.            |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R6  | medium   | Sample writes and the fill meet on | The sample write takes the port    | ``workload``               |
|     |          | the ring's single port about 47    | and the fill waits, within the     |                            |
|     |          | times a fill.                      | 570-cycle budget.                  |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R7  | medium   | Segments straddled windows, a      | Blocks are shortened ahead of an   | ``training`` (cases        |
|     |          | segment in the overlap was used    | expected segment, and each segment | straddle, two_marks,       |
|     |          | twice, and two marks in a window   | is used once in the first window   | overlap)                   |
|     |          | had no rule.                       | that holds it. The earliest mark   |                            |
|     |          |                                    | is kept until the window being     |                            |
|     |          |                                    | filled starts after it, even where |                            |
|     |          |                                    | it can no longer fit, and a later  |                            |
|     |          |                                    | mark is ignored meanwhile. A mark  |                            |
|     |          |                                    | on the last sample of a window     |                            |
|     |          |                                    | belongs to that window.            |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R8  | medium   | With ``SIGMA2`` at 0 a weight      | ``SIGMA2`` has a floor of 2^20 in  | ``bounds`` (cases          |
|     |          | overflowed and an all-zero         | use and ``Z`` saturates.           | sigma_floor, sigma_max,    |
|     |          | estimate divided by zero.          |                                    | zero_input, single_bin)    |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R9  | medium   | One lane cannot reach group 1      | The floorplan is for two lanes.    | first placement's          |
|     |          | through the 100 um channel of the  | One lane would need its own.       | congestion map             |
|     |          | middle rows.                       |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R10 | low      | With one lane a sink at the symbol | The sink must take a block within  | ``workload`` (sink         |
|     |          | rate lets the backlog grow.        | 1,800 cycles of its first symbol.  | throttled to that rate)    |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| R11 | low      | Rows had no halos and row 5        | 10 um halos and a wider spine.     | floorplan check            |
|     |          | narrowed the spine.                |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+

Second review
-------------

+-----+----------+------------------------------------+------------------------------------+----------------------------+
| No. | Severity | Failing case                       | Fix                                | Covered by                 |
+=====+==========+====================================+====================================+============================+
| S1  | high     | The raw estimate is formed from    | An estimation job before the       | ``misses`` (every training |
|     |          | the whole window, so the data      | training window completes copies   | case with the estimator    |
|     |          | symbols around the segment add an  | the segment with its guards from   | enabled and disabled, the  |
|     |          | error only a few dB below the      | the rings, zeros the rest, and     | cases where it does not    |
|     |          | channel, and more for short        | transforms it for the estimator    | help listed in             |
|     |          | segments.                          | (amendment below). Software then   | signoff/pending, and case  |
|     |          |                                    | windows each estimate to the       | software_window),          |
|     |          |                                    | job's span (integration notes).    | ``jobs``, ``training``,    |
|     |          |                                    |                                    | ``echoes``, model tests    |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| S2  | high     | An asynchronous ``dsp_rst_n``      | The ``clk_dsp`` reset is asserted  | ``resets`` (reference read |
|     |          | assertion clears the registers at  | on a clock edge too, and the       | back after a reset during  |
|     |          | the ``u_ref`` pins at different    | address and data registers at the  | an estimator pass and a    |
|     |          | times inside its hold window and   | SRAM pins have no reset, so every  | REF write), recovery and   |
|     |          | can corrupt the reference.         | macro input changes on a timed     | removal timing             |
|     |          |                                    | edge.                              |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| S3  | medium   | A window starting on an odd        | The fill always writes aligned     | ``training`` (case         |
|     |          | position paired points 63 and 64,  | pairs and keeps the odd half word  | odd_start)                 |
|     |          | which lie in one bank.             | in a register.                     |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| S4  | medium   | The first AHB transfer after       | ``hresetn`` is released on         | ``resets`` (an access in   |
|     |          | ``hresetn`` was lost behind the    | ``hclk`` and resets the ``hclk``   | the first cycle after each |
|     |          | reset synchronizer.                | domain directly, timed from the    | reset)                     |
|     |          |                                    | port.                              |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| S5  | medium   | Clearing the estimator enable      | The enable is sampled when a pass  | ``regs``                   |
|     |          | during a pass let a reference      | starts, and a write that clears it |                            |
|     |          | reload meet the running pass.      | is acknowledged only after a       |                            |
|     |          |                                    | running pass has ended.            |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+

Case S1 is closed for field syncs by its fix together with a software step, and stays
open for mobile segments. The estimation job alone leaves each raw estimate with the
data of its guards, about 5 dB below the channel for a field sync, and with the
estimator enabled as the block leaves it the decisions miss more often than with it
disabled on 14 of the 15 multipath cases of the testbench (``signoff/pending``, rows
``miss-rate-*``). Most of that leak lies outside the points where the channel can be.
Software removes it after every job by windowing both estimates to the job's span and
writing them back with their weights (integration notes, section Using the estimator),
which takes a field sync's leak from -4.9 to -17.0 dB. With the window, a regularized
reference and a canceller step of 2, the reference model acquires the workload's
channels in two or three field syncs, where the canceller alone needs 13, and
equalizes a pre-echo that the canceller alone never removes (1.1% of decisions wrong
after 40 syncs against 57.7%). The testbench runs the procedure on the RTL in case
software_window, with 10.4% wrong against 64.1% disabled (``runs/estimator_study.rst``,
section The window in software). On postcursor-only channels the canceller alone still
ends lower, with no wrong decisions. Mobile segments of 64 to 300 symbols hold nearly as
many data symbols in their guards as in the segment, so the window leaves their leak
near 0 dB and the estimator stays worse than the canceller alone on those cases. Short
segments are estimated only when ``TRAIN.OFFSET + TRAIN.LEN >= 257``, which the
interface specification asks of software and the register file does not enforce. Below
it they fit whole in the window before the one that shortening aims at
(``signoff/pending``, row ``short-segment-jobs``).

Review of the amendment
-----------------------

The estimation job of case S1 changed the architecture after RTL freeze, and its plan
was reviewed in the same way, with the requirements, the plan and the specification
of the frozen design.

+-----+----------+------------------------------------+------------------------------------+----------------------------+
| No. | Severity | Failing case                       | Fix                                | Covered by                 |
+=====+==========+====================================+====================================+============================+
| A1  | high     | With ``TRAIN`` at its old reset    | ``TRAIN`` and ``DELAY`` are        | ``jobs`` (reset values     |
|     |          | values (OFFSET 256, LEN 578) a     | bounded together (OFFSET >= D,     | read back, then case       |
|     |          | field sync ends at window point    | OFFSET + LEN + GUARD <= 748), a    | reset_values with both     |
|     |          | 833, too late for its job, so no   | write stores the nearest bound,    | jobs run), ``regs`` (the   |
|     |          | sync is ever estimated.            | and the reset values (OFFSET 64,   | bound examples and random  |
|     |          |                                    | LEN 578, D 32, GUARD 64) meet it.  | writes of TRAIN and DELAY) |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| A2  | high     | Clearing the estimator enable      | The enable is sampled again when   | ``jobs`` (the enable       |
|     |          | during a job's fill is answered at | the job reaches its estimator      | cleared in the fill, the   |
|     |          | once, and the job's estimator pass | pass, which is dropped and counted | forward transforms and the |
|     |          | then reads a half-reloaded         | in ``SKIP_COUNT`` if the bit is    | estimator pass, then REF   |
|     |          | reference or overwrites weights    | clear.                             | reloaded and WMEM written  |
|     |          | that software has written.         |                                    | and read back), ``resets`` |
|     |          |                                    |                                    | (hresetn catching that     |
|     |          |                                    |                                    | write)                     |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| A3  | high     | Zeroing every point after the      | The job copies a guarded span, D   | ``echoes`` (case           |
|     |          | segment cuts off the echo of its   | points before the segment and      | guard_loss against the     |
|     |          | end, an error that is the same in  | ``DELAY.GUARD`` after it, and the  | specified loss of -29.9    |
|     |          | every estimate and that smoothing  | sink's rate is tightened to a      | dB, case guard_echo),      |
|     |          | keeps.                             | block in 1,500 cycles to leave the | model test of the estimate |
|     |          |                                    | job its time.                      | error                      |
+-----+----------+------------------------------------+------------------------------------+----------------------------+

Review of the floorplan for the 125 MHz margin
-----------------------------------------------

The datapath groups, the 8.0 ns aim of the layout and the zoned reset tree changed the
floorplan, and they were reviewed before the database was closed by working concrete
cases on the plan, the scripts and the first placements and global routes of run AF.
The review found no fault in the groups' boxes and member counts, the members' positions
after legalization (at most 8 um outside their boxes), the distance from the products to
the adders (at least 186 um), the density of the spine, the reset tree's coverage of all
4,182 reset pins, or the periods that each stage reads.

+-----+----------+------------------------------------+------------------------------------+----------------------------+
| No. | Severity | Failing case                       | Fix                                | Covered by                 |
+=====+==========+====================================+====================================+============================+
| F1  | high     | The changed flow stopped at the    | Placement density 0.66, repair     | runs AF3, AF and AK        |
|     |          | route stage's gate: run AF1 read   | rounds taken back when they lose,  | (``route_ak.rst``)         |
|     |          | -2.74 ns at global route on        | and the estimator's product        |                            |
|     |          | ``u_bin.cycle`` to bank 2's read   | grouped in band B. Run AK read     |                            |
|     |          | address, through cells in bands B  | +0.11 ns at global route and +0.31 |                            |
|     |          | and C.                             | ns routed.                         |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F2  | medium   | The global-route repair loop kept  | Each round runs as a trial and a   | runs AF and AK             |
|     |          | its worst round: AF2 read -2.24,   | round that loses setup is taken    |                            |
|     |          | -1.01, then -2.81 ns and was       | back with its wiring.              |                            |
|     |          | judged on the last.                |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F3  | medium   | At 8.0 ns utilization leaves the   | Recovery, a lower price of area    | floorplan check on runs AJ |
|     |          | 61 to 63% window: 64.11% at AF2's  | and a 0.2 ns routed margin left    | to AN and on runs AS, AU   |
|     |          | global route.                      | 63.4% at best. Shared SRAM ties    | (``route_as.rst``)         |
|     |          |                                    | and smaller clock tree cells bring |                            |
|     |          |                                    | runs AS and AU to 62.4%.           |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F4  | medium   | The ``dsp_rst_n`` pin's ``buf_8``  | The pin's buffer is a ``buf_16``   | runs AK, AS and AU         |
|     |          | is replaced by later repair, down  | kept from repair with the pin's    | (``route_as.rst``)         |
|     |          | to a ``buf_1``, and the crosstalk  | net, and the branches' repeaters   |                            |
|     |          | estimate still warns on the pin's  | at least ``buf_8``. Run AK warned  |                            |
|     |          | net (0.62 to 0.64).                | at 0.63; runs AS and AU warn on no |                            |
|     |          |                                    | reset net from global routing on.  |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F5  | low      | The plan's zone split came from    | The plan gives run AK's split and  | specification, section     |
|     |          | run AE, and the root ``buf_16``    | describes the trunk's repeaters.   | Floorplan                  |
|     |          | drives one repeater, with the      |                                    |                            |
|     |          | zones' roots 6 to 9 repeaters down |                                    |                            |
|     |          | a shared trunk.                    |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F6  | low      | The plan allowed 0.80 ns of driver | The plan budgets the driver with   | specification, section     |
|     |          | and wire before the adders; the    | its load and gives the smaller     | Floorplan; sign-off slack  |
|     |          | worst placed ``p`` register needs  | cushion.                           | of run AK                  |
|     |          | 1.19 ns, which leaves about 0.2    |                                    |                            |
|     |          | ns, not 0.6 ns.                    |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F7  | low      | The spine's 1,170 tracks are raw   | The plan gives the usable tracks   | global route of runs AF1   |
|     |          | width; the straps' via stacks      | and the crossing count.            | and AF2 (no overflow in    |
|     |          | leave about 1,080 on Metal4 and    |                                    | the spine)                 |
|     |          | 865 on Metal2, and about 1,160     |                                    |                            |
|     |          | nets cross there.                  |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F8  | low      | Branch 1's box overlaps            | Not changed; no site lies in the   | run AK floorplan           |
|     |          | ``u_wmem1``'s strip by 0.1 um and  | overlap.                           |                            |
|     |          | the sum's box the weight memories' |                                    |                            |
|     |          | halos by 0.05 um.                  |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F9  | low      | The route stage's stamp missed     | Added to the stamp.                | Makefile                   |
|     |          | ``flow/buffer_trees.tcl``, which   |                                    |                            |
|     |          | it now sources.                    |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F10 | low      | The plan said that repair buffers  | The reason for releasing the       | specification, section     |
|     |          | join no group; the strips' groups  | groups is their area, as the plan  | Floorplan                  |
|     |          | hold repair buffers.               | now says.                          |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
| F11 | low      | One reset leaf spanned 216 um with | The plan says the leaves are       | run AF1                    |
|     |          | its driver, over the stated 150    | grouped within 150 um. The dropped |                            |
|     |          | um, and the router dropped the     | rule is not checked.               |                            |
|     |          | double spacing on one reset        |                                    |                            |
|     |          | branch.                            |                                    |                            |
+-----+----------+------------------------------------+------------------------------------+----------------------------+
