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
assertion. Nothing is judged before a reset has acted, and the table
initialization that follows every reset is waited for, so a gate-level run
from a random state is judged like an RTL run.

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
                                             AWVALID and WVALID; one transfer at
                                             a time; write before read
AXI response                                 held until taken; OKAY or SLVERR by  4.6, 6
                                             address; SLVERR once a core reset
                                             has acted during the transfer
AXI in reset                                 nothing taken in either reset, apart  6
                                             from the first cycle of a core
                                             reset; no response after an AXI
                                             reset
registers and counters                       ID, CTRL, STATUS, ERROR as W1C, 14   5
                                             counters, QSEL with strobes, QENQ
                                             and QDEQ snapshots within 60 cycles
============================================ ==================================== =======

3 Runs
======

The runs are listed in the following table with the cases that each covers.
Cycles count the whole run, reset and final drain included. Wall times were
measured on the project machine under load, for a build with Verilator's
default options. All runs together take about 15 s.

============================ ============================================= ======= ======
Plusargs                     Cases                                         Cycles  Time s
============================ ============================================= ======= ======
``+test=queue``              enqueue then request one cycle later, runs       5,563    0.8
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
``+test=link``               write queue full with ``lmw0_ready`` low for    18,181    2.0
                             hundreds of cycles; one queue closing a word
                             every cycle while its old words wait for
                             link reads; a head run held in the write
                             queue, the next word closing behind it, and
                             the head run requested once the link accepts
                             it
``+test=slots``              one tail bank per pipe with seven scattered     20,261    2.2
                             pointers per queue; an open next word closed
                             0 to 24 cycles after its head retires; link
                             returns of ten queues meeting closes of open
                             head words in one slot bank
``+test=random +seed=1``     spread random traffic, ``lmwP_ready``           10,579    1.1
                             toggling, pointer reuse across queues and
                             pipes
``+test=random +seed=2``     three hot queues per pipe, the newest freed     29,833    3.8
                             pointer reused first
``+test=random +seed=3``     ``lmwP_ready`` low for long stretches            8,923    1.2
``+test=random +seed=4``     rates, hot queues, pointer sources and          10,239    1.3
                             ``lmwP_ready`` stretches drawn from the seed
``+test=reset_core``         core resets of 1, 3 and 17 cycles in             4,119    0.5
                             mid-traffic; an AXI read held across each;
                             transfers in the first cycle after
                             initialization; AXI reads and writes taken
                             at the edge at which a core reset acts, and
                             2 to 7 cycles before it
``+test=reset_axi``          AXI resets with BREADY or RREADY held low,       2,119    0.3
                             between a write handshake and its response,
                             and with a request held across the reset,
                             while core traffic runs
``+test=init``               CTRL.INIT in mid-traffic and at rest,            4,685    0.5
                             counters and registers kept, INIT_BUSY,
                             a CTRL write without byte 0
``+test=regs``               every register, unmapped addresses, strobes,     3,491    0.4
                             AW and W apart, a write and a read at one
                             edge, ERROR clearing, snapshots at rest and
                             under full dequeue traffic
``+test=workload``           the sustained workload of section 4              9,197    1.0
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

6 Limits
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
