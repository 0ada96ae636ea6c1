.. ==========================================================================
.. verification.rst : PCP testbench, its checks and its runs
.. ==========================================================================

================
PCP verification
================

1 Testbench
===========

The top-level testbench ``pcp_tb`` drives the PCP only through its ports and
judges it only by what the interface specification states. It never reads
inside the design, overrides no parameter and writes no file. It reads the
prefetch depth from ``STATUS``. One run is selected by ``+test=NAME`` (and
``+seed=N`` for random traffic). The sign-off harness appends
``+period_ns=0.909``, from which ``clk`` is generated with ``axi_clk`` at
twice the period, their rising edges aligned. ``+trace=N`` prints the port
traffic of queue ``N`` (``-1`` for every queue) for diagnosis.

The testbench is made of the parts in the following table.

=================== ==========================================================
File                Part
=================== ==========================================================
``pcp_tb_pkg.sv``   register map, own random generator, error count
``pcp_tb_link.sv``  link memory with two write ports, two read ports and
                    reads sampled four edges after the request
``pcp_tb_score.sv`` per-queue scoreboard, link-word rule, ready and reset
                    timing, latency bound, event totals
``pcp_tb_axi.sv``   AXI4-Lite master and protocol checks
``pcp_tb.sv``       clocks, reset pins, pointer pool, port drivers, runs
=================== ==========================================================

Inputs change on the falling edge of ``clk`` and every check samples on the
rising edge, so the bench has no race with the design on either clock. Reset
pins also change at other fractions of the period to model an asynchronous
assertion. A pin change that would fall in the same time step as the falling
edge of ``clk`` is moved 1 ps later. In that time step Verilator can skip the
update of the clock-gate latches, which a build with line coverage showed as
lost pointers in ``reset_axi``, and which no netlist would do. Nothing is
judged before a reset has acted, and the table initialization that follows
every reset is waited for, so a gate-level run from a random state is judged
like an RTL run.

A run passes when its last line is ``BENCH PASS``. Every failed check prints
``ERROR cycle N:`` with the rule and the values seen, and the run ends with
``BENCH FAIL`` after 25 errors, at its end, or when the watchdog stops it.

2 Checks
========

The scoreboard keeps, for each queue, the pointers that it holds and that no
request has claimed, in enqueue order. A request claims the oldest of them at
its acceptance edge. Requests and enqueues of one edge are taken request
first. The checks are listed in the following table with the section of the
interface specification that they apply.

============================================ ==================================== =======
Check                                        Rule                                 Section
============================================ ==================================== =======
answer content                               claimed pointer; ``empty`` with      4.2
                                             pointer 0, or the oldest pointer
                                             enqueued after the request; error
                                             answer for the other pipe's queue
answer order and count                       in request order, exactly one per    4.2
                                             request, none without a request,
                                             none after a reset or CTRL.INIT
answer latency                               6 cycles under every condition of    4.3
                                             the section, for pointer, empty and
                                             error answers
hang                                         no request unanswered for 3000       4.2
                                             cycles (1500 in the link stalls)
link write                                   valid held with address and word     4.4
                                             until taken; address equals base;
                                             bit 63 set
link word content                            each written word is the next        3, 4.4
                                             closed word of its pipe, exactly as
                                             the compression rule forms it
link word choice                             no word written that closed as its   3
                                             queue's head or next word, or that
                                             holds an answered pointer; a word
                                             stands ahead while it holds a
                                             pointer not answered 4 cycles
                                             before the close
link memory                                  no write to an address whose word    4.4, 4.5
                                             was not read back; no read of an
                                             address without a word, or before
                                             the edge after the write
link read data                               returned only at the fourth edge,    4.5
                                             random data at every other edge
end of run                                   every queue drains, every written    4.5
                                             word was read back, no link write
                                             left
``enqP_ready``, ``deqP_ready`` in reset      low from the third edge after the    6
                                             pin falls until initialization ends
ready release                                all four rise together, 128 to 136   6
                                             cycles after the reset ends, or
                                             after CTRL.INIT takes effect
``deqP_ready``                               low only while requests wait; high   4.2
                                             throughout the sustained workload
``enqP_ready``                               high with ``lmwP_ready`` high under  4.1
                                             spread traffic; falls before the
                                             write queue overflows
AXI handshake                                AWREADY with WREADY, both only with  4.6
                                             AWVALID and WVALID unless the
                                             master withdrew them at an AXI
                                             reset; one transfer at a time;
                                             write before read
AXI response                                 held until taken; OKAY or SLVERR by  4.6, 6
                                             address; SLVERR once a core reset
                                             has acted during the transfer
AXI in reset                                 nothing taken in either reset, apart  6
                                             from the first cycle of a core
                                             reset; no response after an AXI
                                             reset; a transfer withdrawn before
                                             its handshake has no effect
registers and counters                       ID, CTRL, STATUS, ERROR as W1C, 14   5
                                             counters, QSEL with strobes, QENQ
                                             and QDEQ snapshots within 60 cycles,
                                             of the last QSEL written when a
                                             second write meets a waiting
                                             snapshot; VALID after CTRL.INIT
============================================ ==================================== =======

The snapshot checks and the check of a withdrawn AXI transfer were each seen
to fail on a faulty copy of the RTL. Each fault is kept as a patch in
``tests/cases``, which is applied to a copy of ``rtl/`` before the bench is
built and the run is repeated. The following
table gives them with the first error of each run.

================================== ============== ==============================
Patch                              Run            First error
================================== ============== ==============================
``tb_snapshot_lost_at_init.patch`` ``init``       snapshot not VALID 116 cycles
                                                  after initialization
``tb_snapshot_stale_qsel.patch``   ``regs``       QENQ VALID with the count of
                                                  the first QSEL queue
``tb_axi_withdrawn_write.patch``   ``reset_axi``  QSEL changed by a write
                                                  withdrawn at an AXI reset
================================== ============== ==============================

3 Runs
======

The runs are listed in the following table with the cases that each covers.
Cycles count the whole run, reset and final drain included. Wall times are
those of the sign-off bench check on the project machine under load. All
runs together take about 13 s.

============================ ============================================= ======= ======
Plusargs                     Cases                                          Cycles Time s
============================ ============================================= ======= ======
``+test=queue``              a queue of 4,096 pointers in each pipe with    13,841    1.3
                             a request one cycle after each append;
                             enqueue then request one cycle later, runs
                             of one and of eight, each bank and pipe;
                             small backlogs; a hot queue at one enqueue
                             and one request a cycle; a queue emptied
                             while appended; back-to-back appends in each
                             bank and two queues of one bank alternating;
                             an answered open-head base reused at once in
                             the same pipe and the other; runs at the
                             wrap of 2^16, of exactly one and of eight;
                             other-pipe transfers; empty requests; the
                             ordering-model counterexamples with sweeps
``+test=link``               write queue full with ``lmw0_ready`` low for   17,675    1.7
                             hundreds of cycles; one queue closing a word
                             every cycle while its old words wait for
                             link reads; a head run held in the write
                             queue, the next word closing behind it, and
                             the head run requested once the link accepts
                             it
``+test=slots``              link returns holding one slot macro while a    22,575    2.0
                             close into it waits in the slot-write buffer,
                             is expanded from it, retires there and has
                             its next word returned into the same slot, at
                             each of the eight buffer entries; one tail
                             bank per pipe with seven scattered pointers
                             per queue; an open next word closed 0 to 24
                             cycles after its head retires; link returns
                             of ten queues meeting closes of open head
                             words in one slot bank
``+test=random +seed=1``     spread random traffic, ``lmwP_ready``          10,973    0.7
                             toggling, pointer reuse across queues and
                             pipes
``+test=random +seed=2``     three hot queues per pipe, the newest freed    29,629    2.7
                             pointer reused first
``+test=random +seed=3``     ``lmwP_ready`` low for long stretches           9,013    0.8
``+test=random +seed=4``     rates, hot queues, pointer sources and         11,581    1.7
                             ``lmwP_ready`` stretches drawn from the seed
``+test=reset_core``         core resets of 1, 3 and 17 cycles in            4,059    0.4
                             mid-traffic; an AXI read held across each;
                             transfers in the first cycle after
                             initialization; AXI reads and writes taken
                             at the edge at which a core reset acts, and
                             2 to 7 cycles before it
``+test=reset_axi``          AXI resets with BREADY or RREADY held low,      2,077    0.2
                             between a write handshake and its response,
                             and with a request held across the reset,
                             while core traffic runs; the reset pin
                             falling after AWREADY or ARREADY rose and
                             before the handshake
``+test=init``               CTRL.INIT in mid-traffic and at rest,           5,113    0.8
                             counters and registers kept, INIT_BUSY,
                             a CTRL write without byte 0, CTRL.INIT
                             while a QSEL snapshot waits behind a
                             request every cycle
``+test=regs``               every register, unmapped addresses, strobes,    3,677    0.4
                             AW and W apart, a write and a read at one
                             edge, ERROR clearing, snapshots at rest and
                             under full dequeue traffic, a second QSEL
                             write in each pipe while the first snapshot
                             waits
``+test=workload``           the sustained workload of section 4             9,055    0.8
============================ ============================================= ======= ======

The held slot macro of ``slots`` is built from sets of fifteen queues and
one victim queue in one bank, each holding runs of one: two pointers in the
prefetch queue, the head and next words in their slots and one far word in
the link memory. A request a cycle to the fifteen queues retires their head
words and returns their far words into slot A for about sixteen cycles in a
row, and the victim's open head word closes into the same macro in that
stretch. Its base has address bit 10 set. Each set leaves one entry in the
buffer, so the eight sets in turn reach every entry in both pipes. The
victim's close is timed on the RTL of this checkout, and a change of the
refill or link-return latency can move it out of the stretch.

4 Sustained workload
====================

Every queue of both pipes is used. Each pipe offers one allocation and one
request in every cycle. Allocations come in bursts to one queue, half of
them 6 to 12 long from consecutive free pointers, which form runs of eight,
and half 1 to 3 long from the pointers freed longest ago, which form runs of
one. A queue is requested only when its oldest pointer has waited 64 cycles,
and at most twice in 20 cycles, which a prefetch queue of depth two can
sustain. ``lmwP_ready`` stays high. After 1,500 cycles of warm-up the run
counts allocations taken and requests answered with a pointer over 6,000
cycles, prints ``FIGURE enq_per_cycle``, ``FIGURE deq_per_cycle`` and
``FIGURE cycles``, and then drains every queue. The following table gives
the figures measured on the RTL of this checkout.

==================== ======= ======
Figure               Goal    Result
==================== ======= ======
``enq_per_cycle``    2.000   2.000
``deq_per_cycle``    2.000   2.000
==================== ======= ======

5 Review cases
==============

The following table gives the run that covers each case of the two design
reviews.

====== ===================================================================
Case   Run and check
====== ===================================================================
R1     ``queue`` (reuse from an open head word, both pipes, and the
       ordering-model case), link memory and link word checks
R2     ``slots`` (open next word closed 0 to 24 cycles after promotion)
R3     ``queue`` (hot queue, first answer timed), ``slots``
R4     ``queue`` (request one cycle after its enqueue, runs of one and
       eight), latency check, ``workload``
R5     ``link`` (one queue closing every cycle with reads pending), hang
       check
R6     ``slots`` (link returns meeting closes of open head words, and
       holding one slot macro while a buffered close retires)
R7     ``link`` (write queue full, runs of one), link memory check
R8-R11 layout and timing runs, not the testbench
S1     ``slots`` (one bank per pipe), ``enqP_ready`` check
S2     ``link`` (head run held in the write queue)
S3     ``slots`` (returns, closes and ``lmwP_ready`` low in one bank, a
       close held in each buffer entry)
S4     ``reset_axi`` (AXI reset at several phases around a write)
S5     ``reset_core`` (SLVERR for reads and writes)
====== ===================================================================

6 Coverage and mutants
======================

6.1 Coverage
------------

Line and branch coverage are measured by the sign-off command over the
twelve runs together, with the instances of a module counted as one. The
following table gives the figures of the coverage check
(``signoff run signoff/pcp.toml --only coverage``) on the RTL and bench of
this checkout.

========== ============ ========= =====
Measure    Covered      Figure    Bar
========== ============ ========= =====
lines      912 of 914   99.8 %    90 %
branches   485 of 486   99.8 %    90 %
========== ============ ========= =====

The one place not reached is the third arm of the update of the answer
head's prefetch pointers in ``pcp_dec`` (``else if (p_wsel)``). No input
reaches it, because the first two arms leave it only when the FIFO head is
valid and not answered, and a valid head whose queue is in the write stage
always pops and is answered.

Two places in the AXI slave are excluded in the sign-off configuration,
because no input reaches them. The following table gives the excluded
places.

============================== =============================================
Place                          Reason
============================== =============================================
``pcp_axi``, else arm of the   the core acknowledges a request at the first
``WAIT`` state                 ``clk`` edge after its toggle, and
                               ``axi_clk`` is ``clk`` divided by two, so
                               ``WAIT`` always finds the crossing idle
``pcp_axi``, default item of   the state register holds only the five
the state case                 encoded states
============================== =============================================

6.2 Mutants
-----------

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic, and a mutant is caught when a run fails or hangs. The
following table gives the verdicts of the mutant check
(``signoff run signoff/pcp.toml --only mutants``) on the RTL and bench of
this checkout. Two more mutants of the draw over all modules were proved
equivalent and replaced.

=========== ====== ====== ======== ============
Draw        Caught Hung   Survived Bar (caught)
=========== ====== ====== ======== ============
all         21     7      2        26 of 30
control     12     6      2        14 of 20
=========== ====== ====== ======== ============

These figures are of the frozen RTL (commit 2ba4e44). Its refill pick starts
one cycle after initialization, which turned the control mutant of
``u_dec.r1_reqdrv`` below into a survivor. It was caught on the RTL before.

Three mutants of this draw survived the bench before the deep queue of
``queue`` and the held slot macro of ``slots`` were added. The following
table gives them with the first error of the run that now catches each.

=============================== ============ ==================================
Mutant                          Run          First error
=============================== ============ ==================================
``u_qst.carry_mask`` bit 12     ``queue``    request one cycle after an append
stuck at 1, pipe 1                           to a queue of 4,096 pointers
                                             answered ``empty``
``u_pft.buf_live`` entry 1      ``slots``    link read of an address that holds
taken as live at the head,                   no word, after the retired word
pipe 0                                       overwrote the returned one
``u_pft.find_word`` bit 10 of   ``slots``    wrong pointer, bit 10 of the base
entry 6 of slot A stuck at 0,                of a word read from the buffer
pipe 1                                       cleared
=============================== ============ ==================================

The survivors are listed in the following table with what each changes.
None of them changes anything that the interface specification fixes.

====================== ========================================================
Mutant                 Effect
====================== ========================================================
``u_dec.busy``, R0     While R0 holds a refill, the round robin may pick only
compare inverted,      that same queue, so background refills come at most
pipe 0                 every other cycle and one queue can be refilled twice
                       at once. The second refill takes the writes of the
                       first through the commit stage. A request that no
                       earlier one precedes drives its own refill in D0, which
                       does not pass the pick, so only the answer times of
                       requests behind an earlier one, and of runs in the link
                       memory, grow, and the interface bounds neither. With
                       the workload's age and spacing lowered to 32 and 10
                       cycles the longest answer grew from 50 to 73 cycles,
                       and both designs kept ``deqP_ready`` high, in a trial
                       with a modified copy of the workload. At 16 and 8
                       cycles the unchanged design also lowers it.
``u_dec.occ_d``, full  A prefetch queue of queue 0xAB holding one pointer
flag of queue 43 stuck counts as full, so a request with one claim ahead of it
at 1, pipe 1           does not drive its own refill and waits for the pick.
                       A request with no claim ahead, the only kind whose
                       latency the interface bounds, drives its refill exactly
                       when the prefetch queue is empty, which the empty flag
                       still tells.
``u_dec.r1_reqdrv``,   The request-drive flag of R1 takes the inverted pick
``~pk_turn`` inverted, turn when no request drove, so R1 may treat a
pipe 1                 background pick as request-driven or the reverse. No
                       better test has been written yet, and the effect on
                       answers has not been analysed.
``u_qst.snap_held``    The held snapshot queue follows QSEL in every cycle.
latched every cycle,   QSEL changes only by a write, which also marks an
pipe 1                 outstanding snapshot stale, so a count read for the
                       newer queue number is always discarded and taken
                       again. The stale counts show in QENQ and QDEQ only
                       while VALID is 0, where the interface gives no value.
====================== ========================================================

7 Limits
========

The testbench does not check the following.

- Which closed words must go to the link memory. Port events fix only the
  words that must not.
- Latency of a request issued while an earlier one is outstanding, beyond
  the hang limit.
- Counter wrap at 2^32 and the per-queue counts at 2^17.
- QENQ and QDEQ across CTRL.INIT, since the specification does not say
  whether the per-queue counts are kept with the counters or cleared with
  the pipes.
- Metastability at an asynchronous reset assertion, which a zero-delay
  simulation cannot show.
- Scan shift.
- The choice of a newer pointer for a request that found its queue empty.
  The RTL always answers such a request ``empty``, so that branch of the
  answer check is not exercised.
