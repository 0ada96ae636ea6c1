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
Cycles count the whole run, reset and final drain included. Wall times were
measured on the project machine under load, for a build with the sign-off
options of Verilator. All runs together take about 12 s.

============================ ============================================= ======= ======
Plusargs                     Cases                                          Cycles Time s
============================ ============================================= ======= ======
``+test=queue``              enqueue then request one cycle later, runs      5,563    0.4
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
``+test=link``               write queue full with ``lmw0_ready`` low for   18,181    1.3
                             hundreds of cycles; one queue closing a word
                             every cycle while its old words wait for
                             link reads; a head run held in the write
                             queue, the next word closing behind it, and
                             the head run requested once the link accepts
                             it
``+test=slots``              one tail bank per pipe with seven scattered    20,261    1.8
                             pointers per queue; an open next word closed
                             0 to 24 cycles after its head retires; link
                             returns of ten queues meeting closes of open
                             head words in one slot bank
``+test=random +seed=1``     spread random traffic, ``lmwP_ready``          11,313    0.9
                             toggling, pointer reuse across queues and
                             pipes
``+test=random +seed=2``     three hot queues per pipe, the newest freed    28,741    2.6
                             pointer reused first
``+test=random +seed=3``     ``lmwP_ready`` low for long stretches           8,727    0.8
``+test=random +seed=4``     rates, hot queues, pointer sources and         11,565    1.1
                             ``lmwP_ready`` stretches drawn from the seed
``+test=reset_core``         core resets of 1, 3 and 17 cycles in            4,169    0.4
                             mid-traffic; an AXI read held across each;
                             transfers in the first cycle after
                             initialization; AXI reads and writes taken
                             at the edge at which a core reset acts, and
                             2 to 7 cycles before it
``+test=reset_axi``          AXI resets with BREADY or RREADY held low,      1,821    0.2
                             between a write handshake and its response,
                             and with a request held across the reset,
                             while core traffic runs; the reset pin
                             falling after AWREADY or ARREADY rose and
                             before the handshake
``+test=init``               CTRL.INIT in mid-traffic and at rest,           5,045    0.5
                             counters and registers kept, INIT_BUSY,
                             a CTRL write without byte 0, CTRL.INIT
                             while a QSEL snapshot waits behind a
                             request every cycle
``+test=regs``               every register, unmapped addresses, strobes,    3,663    0.3
                             AW and W apart, a write and a read at one
                             edge, ERROR clearing, snapshots at rest and
                             under full dequeue traffic, a second QSEL
                             write in each pipe while the first snapshot
                             waits
``+test=workload``           the sustained workload of section 4             9,197    0.6
============================ ============================================= ======= ======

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
R6     ``slots`` (link returns meeting closes of open head words)
R7     ``link`` (write queue full, runs of one), link memory check
R8-R11 layout and timing runs, not the testbench
S1     ``slots`` (one bank per pipe), ``enqP_ready`` check
S2     ``link`` (head run held in the write queue)
S3     ``slots`` (returns, closes and ``lmwP_ready`` low in one bank)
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
(``signoff run signoff/pcp.toml --only coverage``) on the RTL of the main
branch at commit ea30aca.

========== ============ ========= =====
Measure    Covered      Figure    Bar
========== ============ ========= =====
lines      742 of 742   100.0 %   90 %
branches   383 of 383   100.0 %   90 %
========== ============ ========= =====

Two places in the AXI slave are excluded in the sign-off configuration,
because no input reaches them. Without the exclusions the figures are 99.7%
of 749 lines and 99.5% of 386 branches. The following table gives the
excluded places.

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

A covered line is not always an exercised case. The invalidation of a
slot-write buffer entry whose word has retired is reached only for entries
that have already drained. No run leaves a buffered slot write in place
until its word retires, which needs link returns that hold one slot macro's
write port for several cycles in a row.

6.2 Mutants
-----------

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic, and a mutant is caught when a run fails or hangs. The
following table gives the verdicts of the mutant check
(``signoff run signoff/pcp.toml --only mutants``) on the bench before the
snapshot and withdrawn-transfer tests were added. The check has not been
repeated on the present bench.

=========== ====== ====== ======== ============
Draw        Caught Hung   Survived Bar (caught)
=========== ====== ====== ======== ============
all         17     9      4        26 of 30
control     8      10     2        14 of 20
=========== ====== ====== ======== ============

The survivors are listed in the following table with what each changes. The
first shows at the ports only in a case that no run reaches, the last
changes only the timing of link reads, and the other four change nothing at
the ports.

====================== ========================================================
Mutant                 Effect
====================== ========================================================
``u_pft.buf_live``,    A buffered slot write whose word has retired is still
entry 1 taken as live  written when it reaches the head of the buffer. This
at the head            shows at the ports only when a newer word of the same
                       queue and slot was written past the stale entry and is
                       read after it. That needs the buffer held by link
                       returns (section 6.1) while one queue closes, expands
                       and retires a head word behind them. None of the runs
                       leaves an invalidated entry in the buffer.
``u_dec.d2_valid``     The kind field of the answer queue entry just past the
stuck at 1 in the kind last one is written in cycles without a push. Every
write                  reader masks entries by the count, and the next push
                       writes that entry again before it is read.
``u_dec.op_new_hs``,   The choice of the retire-with-read branch uses the
head slot inverted in  presence of the other slot. The two differ only while a
its condition          link read is in flight into the next slot, and that read
                       always marks the next word closed, which excludes the
                       branch.
``u_dec.busy``, D0     The round robin may pick the queue of the request in D0,
term stuck at 0        so one queue is refilled in two consecutive cycles. The
                       second refill takes the state, prefetch-queue pointers
                       and slot words of the first through the same-edge
                       forwarding of R1 and the write stage. All twelve runs
                       pass with the term removed for all 128 queues.
``u_qst.snap_held``    The held snapshot queue follows QSEL in every cycle.
latched every cycle    QSEL changes only by a write, which also marks an
                       outstanding snapshot stale, so a count read for the
                       newer queue number is always discarded and taken again.
``u_dec.fetch_second`` A retiring head no longer starts the link read of the
stuck at 0             word after its next word. The next refill of the new
                       head issues it a few cycles later. With the term
                       removed, a backlog of 24 runs of one to eight pointers
                       per queue drained from the link memory within two
                       cycles of the unchanged design, and the interface
                       bounds no latency for runs in the link memory.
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
