.. ==========================================================================
.. verification.rst : PCP testbench, its checks and its runs
.. ==========================================================================

================
PCP verification
================

1 Testbench
===========

The top-level testbench ``pcp_tb`` drives the PCP only through its ports and
judges it by what the interface specification states, and in three timed
sequences also by refill timing rules of the PCP specification (section 2). It never reads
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
                                             error answers; a run not yet
                                             written at the answer counts as
                                             never queued for the link memory
answer latency, run written to the link      in every run, 6 cycles for a         4.3
                                             pointer of a run whose word is
                                             accepted at most 2 edges after the
                                             request, and 7 edges after the
                                             write when only the write comes
                                             later, under the conditions of
                                             section 2.1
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
                                             holds an answered pointer; a closed
                                             word stands ahead until a pointer
                                             of the word after it, closed or
                                             open, has been answered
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

The link word choice check counts, at each close, the closed words of the
queue that can still stand ahead of the closing word, and fails a written
word that closed with fewer than two. A closed word counts until a pointer of
the word after it, closed or open, has been answered. The interface
specification (section 3) lets a fully answered head word stay until the
word after it is known on the block, which refill timing decides. A word's
pointers are expanded only once it is the head (PCP specification, section
3.6), so the word before it has left by the time one of them is answered.

The testbench of commit ea2f25e stopped counting a fully answered word 4
cycles after its last answer, unless the word after it was a link word with
no pointer answered. Its two bank draws in ``workload`` (section 4) showed
that count to be too narrow. At seed 1 on the RTL of commit a1520fc, the
head word of queue 0xA4 (base 0x25B8) had its last pointer answered at cycle
29879. Its next word 0x3806 had closed at cycle 29876 and was kept on the
block. The word 0x89DD closed behind both at cycle 29886, and its write at
cycle 29890 failed under that count. The following table gives the errors
of the check in ``+test=workload`` with each testbench, built with Verilator
at ``-O0``. The runs on the RTL of commit db48dad, before a1520fc, failed
only on ``enqP_ready``.

==== ====================== ====================== ======================
Seed Testbench ea2f25e,     Testbench 93dd9ed,     Testbench 93dd9ed,
     RTL a1520fc            RTL a1520fc            RTL db48dad
==== ====================== ====================== ======================
1    3                      0                      0
2    1                      0                      0
3    3                      0                      0
4    2                      0                      0
5    1                      0                      0
6    1                      0                      0
==== ====================== ====================== ======================

Three checks of ``queue`` hold the refill engine to timing rules of the PCP
specification that the interface does not state. Each applies to a timed
sequence of its own, logged at the ports. The following table gives them
with the section of the PCP specification that each follows.

=========================== ============================================ =======
Check                       Rule                                         Section
=========================== ============================================ =======
request pair                the second of two requests one cycle apart,  3.6,
                            which finds one pointer in the prefetch      3.10
                            queue and the next in the open head word,
                            drives its own refill and is answered in 6
                            cycles; every queue of both pipes, with
                            requests to an empty queue in the other
                            cycles so that no background refill can
                            read the open word
waiting answer              the answers of a burst to a queue of runs    3.9
                            of one, several of them waiting at the FIFO
                            head for link returns, come in the same
                            cycles when every cycle of the burst also
                            appends to a new queue of the same bank
refill rate                 one request to each of 16 queues in 16       3.6
                            cycles, each with a head, a next word and
                            far words, gives a link read of each queue,
                            4 cycles after its answer (the pick, R0, R1
                            and R2) when the queues are requested
                            upward, and within 12 downward, where the
                            round robin reaches a queue below its last
                            grant later; every group of 16 queues of
                            both pipes in both orders
=========================== ============================================ =======

The snapshot checks, the check of a withdrawn AXI transfer, the latency
check of runs written to the link memory and the link word choice check were
each seen to fail on a faulty copy of the RTL. Each fault is kept
as a patch in ``tests/cases``, which is applied to a copy of ``rtl/`` before
the bench is built and the run is repeated. The head-run patch applies to
the RTL that loads far words from the write queue (commit d9195af), and it
gives the same answers as the RTL before the load (section 3). The
loaded-bit patch clears the next-loaded bit of a queue at every append, the
fault of PCP design review row W13 (section 3). The next-word patch pushes a
word that closes as its queue's next word into the write queue as well as
into its slot, so that it is also written to the link memory. On commit
93dd9ed it fails all twelve runs, seven of them first on a word written that
closed as its queue's next word. The following table gives the patches with
the first error of each run.

==================================== ============== ==============================
Patch                                Run            First error
==================================== ============== ==============================
``tb_snapshot_lost_at_init.patch``   ``init``       snapshot not VALID 116 cycles
                                                    after initialization
``tb_snapshot_stale_qsel.patch``     ``regs``       QENQ VALID with the count of
                                                    the first QSEL queue
``tb_axi_withdrawn_write.patch``     ``reset_axi``  QSEL changed by a write
                                                    withdrawn at an AXI reset
``tb_head_run_not_loaded.patch``     ``link``       run written 3 edges before
                                                    its request answered 14
                                                    cycles after it, in the
                                                    first head-run sequence
``tb_loaded_bit_dropped.patch``      ``link``       head run appended to 1 edge
                                                    before its request answered
                                                    16 cycles after it, with the
                                                    write 2 edges after it
``tb_next_word_written.patch``       ``workload``   word of queue 0xC8 written 4
                                                    edges after it closed as the
                                                    queue's next word
==================================== ============== ==============================

2.1 Runs written to the link memory
-----------------------------------

A pointer whose run was written to the link memory is timed when its
request meets every condition of the interface specification (section 4.3)
for a run queued for the link memory. The scoreboard sees each condition at
the ports, as the following table gives, with ``T`` the edge at which
``lmwP_ready`` accepts the run's word and ``A`` the request's acceptance
edge.

================================== ==========================================
Condition                          Seen at the ports as
================================== ==========================================
no earlier request unanswered      no request of the port waiting at ``A``
run queued for the link memory     the word written at ``T``, matched to its
                                   run by the link-word check
word offered from ``T`` - 4 to     ``lmwP_valid`` high with the same word at
``T``                              the 5 edges up to ``T``, none of them a
                                   transfer before ``T``
pointer before the run answered    the last pointer of the queue's previous
by ``T`` - 2                       run answered at an edge no later than
                                   ``T`` - 2
other queues empty from ``T`` - 10 no other queue of the pipe holds a pointer
                                   enqueued and not yet answered at any edge
                                   from ``T`` - 10 to the answer, a pointer
                                   counting as held up to its answer edge
traffic to this queue alone        every enqueue and request of the pipe from
                                   the pointer's enqueue on names this queue
no snapshot waiting                no QSEL write from 40 cycles before ``A``
                                   to the answer
================================== ==========================================

The answer must be sampled at ``A`` + 6 at the latest when ``T`` is at most
``A`` + 2, and at ``T`` + 7 otherwise. A later answer fails the run. Each run
prints the number of answers from written runs, those whose request met the
port, traffic and snapshot conditions, those that also met the offer and the
answer before the run, and those timed, with how many of them came after
the write and how many followed an append to the queue after the word
closed.

A run whose pointer is answered before its word is written was never queued
for the link memory, because a queued run is answered only after its write,
so the check of the other on-block cases times it. The testbench of commit
b4a676b and earlier left such an answer untimed when the run had closed
behind two closed words of its queue. Timing it added 38 answers in
``queue`` and 2 in ``link``, all within 6 cycles.

3 Runs
======

The runs are listed in the following table with the cases that each covers.
Cycles count the whole run, reset and final drain included. Wall times are
those of the sign-off bench check of the function run of section 6.1, on
the project machine beside a layout run. All runs together took about 21 s
there.

============================ ============================================= ======= ======
Plusargs                     Cases                                          Cycles Time s
============================ ============================================= ======= ======
``+test=queue``              a queue of 4,096 pointers in each pipe with    28,681    3.7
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
                             ordering-model counterexamples with sweeps;
                             the refill timing sequences of section 2
``+test=link``               write queue full with ``lmw0_ready`` low for   22,737    2.2
                             hundreds of cycles; one queue closing a word
                             every cycle while its old words wait for
                             link reads; a head run held in the write
                             queue, the next word closing behind it, and
                             the head run requested once the link accepts
                             it; the head run timed against the bound,
                             with the request and the write at fifteen
                             spacings, five of them with an append to
                             the queue 1 or 2 edges before the request,
                             in each pipe and bank
``+test=slots``              a close held in slot A by link returns whose   26,437    2.5
                             word retires at once, then the queue's next
                             close into slot A, in each bank; link
                             returns holding one slot macro while a
                             close into it waits in the slot-write buffer,
                             is expanded from it, retires there and has
                             its next word returned into the same slot, in
                             four sets of queues in each bank; fifteen
                             link returns into one slot macro on
                             consecutive edges while sixteen queues close
                             full words into it, filling the buffer, for
                             each macro of both pipes, twice with every
                             offset bit inverted; one tail
                             bank per pipe with seven scattered pointers
                             per queue; an open next word closed 0 to 24
                             cycles after its head retires; link returns
                             of ten queues meeting closes of open head
                             words in one slot bank
``+test=random +seed=1``     spread random traffic, ``lmwP_ready``          11,315    0.8
                             toggling, pointer reuse across queues and
                             pipes
``+test=random +seed=2``     three hot queues per pipe, the newest freed    29,629    3.2
                             pointer reused first
``+test=random +seed=3``     ``lmwP_ready`` low for long stretches           9,213    1.1
``+test=random +seed=4``     rates, hot queues, pointer sources and         11,517    1.6
                             ``lmwP_ready`` stretches drawn from the seed
``+test=reset_core``         core resets of 1, 3 and 17 cycles in           12,563    1.4
                             mid-traffic; an AXI read held across each;
                             transfers in the first cycle after
                             initialization; AXI reads and writes taken
                             at the edge at which a core reset acts, and
                             2 to 7 cycles before it; reads of four
                             registers handshaken up to 3 cycles before
                             and at the second edge of resets of 3 and 6
                             edges, each SLVERR with zero data; a QSEL
                             write and an ID read handshaken in the first
                             ``axi_clk`` cycle of resets of 2 and 3 edges,
                             answered SLVERR without effect
``+test=reset_axi``          AXI resets with BREADY or RREADY held low,      1,907    0.2
                             between a write handshake and its response,
                             and with a request held across the reset,
                             while core traffic runs; the reset pin
                             falling after AWREADY or ARREADY rose and
                             before the handshake
``+test=init``               CTRL.INIT in mid-traffic and at rest,           5,113    0.4
                             counters and registers kept, INIT_BUSY,
                             a CTRL write without byte 0, CTRL.INIT
                             while a QSEL snapshot waits behind a
                             request every cycle
``+test=regs``               every register, unmapped addresses, strobes,    5,045    0.5
                             AW and W apart, a write and a read at one
                             edge, ERROR clearing, snapshots at rest and
                             under full dequeue traffic, a second QSEL
                             write in each pipe while the first snapshot
                             waits; three QSEL writes 14 and 16 cycles
                             apart on pipe 1 under traffic on 24 queues
                             a pipe, VALID within 32 cycles of the last
``+test=workload``           the sustained workload of section 4, then two 118,033   15.0
                             draws of 8,000 cycles of one allocation a
                             cycle per pipe to any of its 128 queues,
                             each queue asked for 600 cycles after its
                             allocation, and one draw of 20,000 cycles
                             in each tail-table bank, each queue asked
                             for 210 cycles after its allocation, every
                             run of one pointer, with ``enqP_ready``
                             held high throughout; then the two forms
                             of the dequeue rate, 20,000 cycles each
============================ ============================================= ======= ======

The row of ``workload`` is from the sign-off bench check of a function run
on the RTL and testbench of the chained link reads instead (record "Dequeue
rate under spread traffic"), because the function run of section 6.1
predates the bank draws and the dequeue forms. All twelve runs took 34.0 s
there. The row of ``slots`` is likewise from the run
``+test=slots`` on commit c1db98b, built at ``-O1`` on the project machine
beside other runs, because the function run predates the retired-word case.
Three such runs took 2.0 to 2.5 s, and the twelve runs of that build took
24.4 s one after another.

The held slot macro of ``slots`` is built from sets of fifteen queues and
one victim queue in one bank, each holding runs of one: two pointers in the
prefetch queue, the head and next words in their slots and one far word in
the link memory. A request a cycle to the fifteen queues retires their head
words and returns their far words into slot A for about sixteen cycles in a
row, and the victim's open head word closes into the same macro in that
stretch. Its base has address bit 10 set. On the RTL of commit ce08836,
whose return budget drains the buffer between sets, every set's close waits
in entry 0, and the run as a whole still holds all eight entries live at
once (a probe bound into the buffer on commit c1db98b). Whether it fills all
ten entries of the chained-read RTL's buffer was not measured. The
victim's close is timed on the RTL of this checkout, and a change of the
refill or link-return latency can move it out of the stretch.

The retired-word case of ``slots`` runs first, while every queue still has
its head in slot A from reset. Its fifteen queues hold runs of one as above,
and its victim holds two pointers in the prefetch queue and one in its open
head word. The victim is requested in the three cycles ending with its first
append. That append closes the head word into slot A while the returns hold
the macro, and the refill of the last request expands the word and retires
it at once, so the buffered close must leave without a write. The next two
appends close a word into slot B and then one into slot A, which waits
behind the returns too, and the refill that reads it must find that word
alone. The retired base has address bit 10 set and the newer one has it
clear. The last request is timed on the RTL of this checkout so that its
refill meets the close, and a change of the refill latency can move it away,
as for the held slot macro.

The timed head run of ``link`` is built in one queue of runs of one
(``p1`` to ``p7``) with the rest of the pipe empty. The words of ``p3`` to
``p5`` are written with ``lmwP_ready`` high. ``lmwP_ready`` is then held low
while ``p7`` closes the word of ``p6``, which waits at the head of the write
queue, offered on ``lmwP_valid``. ``p1`` to ``p5`` are requested one at a
time, each in the first idle cycle after the answer before it. Counting from
the edge of the answer to ``p5``, the request for ``p6`` is accepted at edge
``a`` and ``lmwP_ready`` rises for edge ``t``, at which the word is taken. In
five of the cases a pointer ``p8``, which joins the open word of ``p7``, is
appended ``b`` edges before the request, after the word of ``p6`` entered
the write queue. The following table gives the fifteen spacings, each run in
both pipes.

========= ================== ======= ====================== ==============
``a``     ``t``              ``b``   Word at the request    Bound
========= ================== ======= ====================== ==============
1         2, 3               none    offered                6 cycles
2         2                  none    taken at that edge     6 cycles
3, 4, 6   2                  none    written before         6 cycles
4         3                  none    written before         6 cycles
1         4, 5, 7            none    offered                ``t`` + 7
2         4                  1       offered                6 cycles
3         5                  1       offered                6 cycles
4         6                  2       offered                6 cycles
4         4                  1       taken at that edge     6 cycles
2         5                  1       offered                ``t`` + 7
========= ================== ======= ====================== ==============

The answer to ``p6`` is timed by the scoreboard under the rule of section
2.1, as in every other run. The case also confirms from the ports that every
condition of the interface holds (the word offered at the 4 edges before its
write, the answer to ``p5`` at least 2 edges before the write, no pointer in
another queue of the pipe, both edges where they were scripted) and that the
scoreboard timed exactly this answer. If either does not, it reports a bench
fault.

The bound was first run on the RTL of commit 23df142, which loads no word
from the write queue, so that a run waiting there is answered only after its
write, a link read and the return. The sign-off bench check
(``signoff run signoff/pcp.toml --only design,bench``) failed ``link`` with
20 errors, one for every timed request, and passed the other eleven runs. Its
first error was::

   ERROR cycle 17659: deq0 request of cycle 17641 for queue 18, whose run
   waited in the write queue until its write at cycle 17642, answered at cycle
   17657; the limit is 6 cycles (17647)

The same testbench was then run on the RTL of commit d9195af, which loads a
waiting far word into its slot from the head or skid register of the write
queue. A copy of that commit with the testbench of this checkout passed the
sign-off bench check, 16 of 16 items, so every timed request met its bound.

The following table gives the answer to ``p6`` on both RTL versions, in
cycles after its request, or in edges after the write for the last three
spacings. Both pipes gave the same figures.

===== ===== ============ ============ ============
``a`` ``t`` Bound        RTL 23df142  RTL d9195af
===== ===== ============ ============ ============
1     2     6            16           6
1     3     6            16           6
2     2     6            16           6
3     2     6            16           6
4     2     6            15           6
6     2     6            13           6
4     3     6            15           6
1     4     ``t`` + 7    ``t`` + 17   ``t`` + 7
1     5     ``t`` + 7    ``t`` + 16   ``t`` + 6
1     7     ``t`` + 7    ``t`` + 14   ``t`` + 4
===== ===== ============ ============ ============

The five cases with an append were added for PCP design review row W13, in
which the next-loaded bit was cleared by the append and the word was then
read back over the link instead of being loaded again. They were run on the
RTL of this checkout and on a copy with ``tb_loaded_bit_dropped.patch``
applied. The following table gives the answer to ``p6``, in cycles after its
request, or in edges after the write for the last spacing. Both pipes gave
the same figures.

===== ===== ===== ============ ============ ============
``a`` ``t`` ``b`` Bound        This RTL     With patch
===== ===== ===== ============ ============ ============
2     4     1     6            6            16
3     5     1     6            6            16
4     6     2     6            6            16
4     4     1     6            6            15
2     5     1     ``t`` + 7    ``t`` + 7    ``t`` + 17
===== ===== ===== ============ ============ ============

With the patch on a copy of commit 8c4cb6c the sign-off bench check
(``signoff run signoff/pcp.toml --only design,bench``) failed ``link`` with
10 errors, one for every timed request with an append, and passed the other
eleven runs, 15 of 16 items. Its first error was::

   ERROR cycle 21022: deq0 request of cycle 21006 for queue 22, whose run
   was written at cycle 21008 after 56 edges offered and appended to at cycle
   21005, answered at cycle 21022; the limit is 6 cycles (21012)

The testbench before the scoreboard timed written runs (commit 34071d3)
passed all twelve runs on the same patched copy, built with Verilator and
run with the plusargs of the sign-off configuration. It timed only the ten
spacings without an append, and in those no append follows the load.
The unpatched RTL passed the bench check, 16 of 16 items.

The following table gives the counts that each run prints for answers from
runs written to the link memory (section 2.1), from the bench check of the
function run of section 6.1 on the unpatched RTL. The columns are the answers from written runs, those whose
request met the port, traffic and snapshot conditions, those that also met
the offer and the answer before the run, and those timed, with the timed
answers that came after the write and those that followed an append.

============================ ======== ======= ======= ===== ===== ========
Run                          Answers  Request Offer   Timed Late  Appended
============================ ======== ======= ======= ===== ===== ========
``+test=queue``                 9,144      14       0     0     0        0
``+test=link``                  3,408      64      31    31     8       11
``+test=slots``                 5,480       0       0     0     0        0
``+test=random +seed=1``        5,122       0       0     0     0        0
``+test=random +seed=2``       10,071       0       0     0     0        0
``+test=random +seed=3``        1,469       0       0     0     0        0
``+test=random +seed=4``        3,071       0       0     0     0        0
``+test=reset_core``              447       0       0     0     0        0
``+test=reset_axi``               387       0       0     0     0        0
``+test=init``                    746       0       0     0     0        0
``+test=regs``                    216       0       0     0     0        0
``+test=workload``              5,403       0       0     0     0        0
============================ ======== ======= ======= ===== ===== ========

The random runs and the workload never meet the conditions, because their
traffic is spread over many queues of each pipe, so no request finds the
rest of its pipe empty. Only the 30 head-run cases of ``link`` and the
request of its first head-run sequence are timed, and that request also
follows an append, the close of the next word behind the waiting run. With
``tb_head_run_not_loaded.patch`` applied, the same check stopped ``link``
after 25 errors, the first of them on that request.

4 Sustained workload
====================

Every queue of both pipes is used. Each pipe offers one allocation and one
request in every cycle. Allocations come in bursts to one queue, half of
them 6 to 12 long from consecutive free pointers, which form runs of eight,
and half 1 to 3 long from the pointers freed longest ago, which form runs of
one. A queue is requested only when its oldest pointer has waited 64 cycles,
and at most twice in 20 cycles. ``lmwP_ready`` stays high. The age lets the
refill engine fill a queue's prefetch queue and slots before its first
request, and the spacing holds a queue's requests to the rate of its chain
of link reads, one far word in about 10 cycles (PCP specification, section
3.11), but only on average. With one request a cycle, a pair of requests to
a queue whose far words hold runs of one can still make one of them wait for
a link read and lower ``deqP_ready``. The figures, and the check that
``deqP_ready`` stays high throughout, therefore rest on this traffic as
measured and not on the spacing. Each pipe starts a burst about every 5.5
cycles on a queue drawn from 128, so a queue receives a burst about once in
700 cycles on average.

After 1,500 cycles of warm-up the run counts allocations taken and requests
answered with a pointer over 6,000 cycles, prints ``FIGURE enq_per_cycle``,
``FIGURE deq_per_cycle`` and ``FIGURE cycles``, and then drains every
queue. The following table gives the figures measured on the RTL of this
checkout.

==================== ======= ======
Figure               Goal    Result
==================== ======= ======
``enq_per_cycle``    2.000   2.000
``deq_per_cycle``    2.000   2.000
==================== ======= ======

After the drain the run makes four draws of spread traffic, each from empty
queues with ``lmwP_ready`` high, and fails if ``enqP_ready`` falls in any of
them. Each pipe offers one allocation a cycle to a random queue, every
pointer 16 to 215 above the last so that each run holds one pointer, and
requests the queue enqueued a fixed number of cycles earlier. The first two
draws take 8,000 cycles over the 128 queues of a pipe, with requests 600
cycles behind. The last two take 20,000 cycles in the 64 queues of
tail-table bank 0 and then bank 1, with requests 210 cycles behind, so that
every close and link return of a pipe goes to the two slot macros of one
bank. Each draw prints its enqueue rate and the cycles for which each
``enqP_ready`` was low. In ``+test=workload`` at seeds 1 to 6 with the
testbench of commit 93dd9ed, on the RTL of commit a1520fc and again on that
of commit ce08836 (built at ``-O0``), every draw took 2.0000 enqueues a cycle
with neither ready low, and every run passed. On the RTL of commit db48dad
the bank draws fail at seeds 1 to 3, with 3 to 10 low cycles per run.

After the spread draws the run measures the dequeue rate under the same kind
of traffic, in two forms of 20,000 cycles from empty queues: each pipe over
its 128 queues with requests 1,200 cycles behind the allocation, and over
the 64 queues of tail-table bank 0 with requests 600 cycles behind. Each
queue has a credit of ``PREFETCH_DEPTH`` requests and regains one every 12
cycles, and a request taken without credit is fast. A cycle in which
``deqP_valid`` is high and ``deqP_ready`` low is justified when, in that
cycle or one of the two before, the oldest unanswered request of the port
was fast. The run fails when a form gives a port more than one other
refused cycle in 1,000 (PCP specification, section 3.11), and
``enqP_ready`` must stay high throughout. The run ``+test=deq_rate`` makes
the two forms alone, and ``make deq-rate`` builds the testbench at ``-O0``
and runs it. On the RTL of commit ce08836 the forms fail at seeds 1 to 3,
with 188 to 242 unjustified refused cycles a port in the first form and 385
to 426 in the second, at 0.9848 to 0.9884 and 0.9677 to 0.9704 requests a
cycle. With the chained link reads the first form takes 1.0000 requests a
cycle with no refused cycle, and the second 0.9982 to 0.9998 with at most 10
unjustified refused cycles a port, in ``+test=deq_rate`` at seeds 1 to 5
and in ``workload`` at seeds 1 and 2 (record "Dequeue rate under spread
traffic").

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
S2     ``link`` (head run held in the write queue, answer timed against
       the bound of the interface, section 4.3)
S3     ``slots`` (returns, closes and ``lmwP_ready`` low in one bank, a
       close held in each buffer entry, the buffer filled with closes of
       one slot macro for each macro)
S4     ``reset_axi`` (AXI reset at several phases around a write)
S5     ``reset_core`` (SLVERR for reads and writes)
====== ===================================================================

6 Coverage and mutants
======================

6.1 Coverage
------------

Line and branch coverage are measured by the sign-off command over the
twelve runs together, with the instances of a module counted as one. The
following table gives the figures of the coverage check in the function run
``signoff run signoff/pcp.toml --only lock,design,bench,coverage,mutants -j 3``
on the RTL and testbench of commit c731f02, in which the bench check passed
16 of 16 items.

========== ============ ========= =====
Measure    Covered      Figure    Bar
========== ============ ========= =====
lines      969 of 969   100 %     90 %
branches   507 of 507   100 %     90 %
========== ============ ========= =====

The frozen RTL (commit 2ba4e44) left one branch and two lines unreached,
the third arm of the update of the answer head's prefetch pointers in
``pcp_dec`` (``else if (p_wsel)``), which the load from the write queue
removed.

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
following table gives the verdicts of the mutant check in the function run
of section 6.1, on commit c731f02. Two more mutants of the draw over all
modules were proved equivalent and replaced. The one survivor is
``snap_req`` stuck at 1 as the condition of the update of
``u_qst.snap_held`` in pipe 1, argued below.

=========== ====== ====== ======== ============
Draw        Caught Hung   Survived Bar (caught)
=========== ====== ====== ======== ============
all         23     7      0        26 of 30
control     12     7      1        14 of 20
=========== ====== ====== ======== ============

On the frozen RTL (commit 2ba4e44) the same draw gave 23 caught and 7 hung
of 30, and 13 caught, 6 hung and the same survivor of 20. Without the
refill timing checks of ``queue`` (section 2) it left four survivors there,
28 of 30 and 18 of 20 caught.

On the RTL of commit ce08836, which adds the return budget, the testbench
of commit 0efbd52 let one more mutant of the draw over all modules survive.
The retired-word case of ``slots`` was added for it in commit c1db98b. The
following table gives the verdicts of the mutant check alone
(``signoff run signoff/pcp.toml --only mutants -j 4``) on that commit. Two
more mutants of the draw over all modules were again proved equivalent and
replaced, and the survivor is the same.

=========== ====== ====== ======== ============
Draw        Caught Hung   Survived Bar (caught)
=========== ====== ====== ======== ============
all         24     6      0        26 of 30
control     12     7      1        14 of 20
=========== ====== ====== ======== ============

Three mutants of this draw survived the bench before the deep queue of
``queue`` and the held slot macro of ``slots`` were added, and a fourth
survived on the RTL of commit ce08836 until the retired-word case of
``slots`` was added. The following table gives them with the first error of
the run that caught each.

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
``u_pft.leave``, queue compare  ``slots``    wrong pointer of queue 0x0F, the
of a retiring slot word stuck                retired word's base ORed into the
at 0, pipe 0                                 newer one (0x5D7B for 0x500B)
=============================== ============ ==================================

With the slot-write buffer drained per slot macro, the same
check left two survivors in ``u_pft``, because spread traffic holds at most
four entries and no run reached entries 5 and 6. The filled buffer of
``slots`` now catches both. The following table gives them with the first
error of ``slots``.

=============================== ==================================
Mutant                          First error in ``slots``
=============================== ==================================
``u_pft.pick`` entry 6 of slot  link read of an address that holds
A bank 0 stuck at 0 in the      no word, then wrong pointers of
write address, pipe 1           queue 0x80
``u_pft.buf_word`` bit 34 of    wrong pointer of queue 0x54, 8
entry 5 stuck at 0 in the data  below the expected one (the sign
of slot B bank 1, pipe 0        bit of offset 3 cleared)
=============================== ==================================

Three more survived until the refill timing checks were added. Each changes
only when answers and link reads come, never their content or order. Each is
kept as a patch in ``tests/cases`` (``tb_refill_pick_skips.patch``,
``tb_refill_pair_full_flag.patch`` and ``tb_refill_waiting_yields.patch``,
in the order of the table below) and was seen to fail ``queue`` on a patched
copy of ``rtl/``, while the unpatched RTL passes. The following table gives
them with what each changes and the first error.

====================== ======================================= ==============================
Mutant                 Effect                                  First error in ``queue``
====================== ======================================= ==============================
``u_dec.busy``, R0     While R0 holds a refill of another      refill rate: the link read of
compare of queue 82    queue, queue 0x52 counts as busy, so    queue 0x52 issues 5 cycles
inverted, pipe 0       the pick passes over it until the       after its answer with 16
                       engine idles                            queues requested upward, where
                                                               the limit is 4
``u_dec.occ_d``, full  A prefetch queue of queue 0xAB holding  request pair to queue 0xAB:
flag of queue 43 stuck one pointer counts as full, so a        the second request answered
at 1, pipe 1           request with one claim ahead does not   after 14 cycles
                       drive its own refill and waits at the
                       FIFO head for the enqueue-state port
``u_dec.r1_reqdrv``,   A refill picked for a waiting answer    burst to queue 0x83: answer 4
``~pk_turn`` inverted, yields the prefetch-queue bus to a      comes 66 cycles after the
pipe 1                 cut-through and is cancelled, and a     first request with appends to
                       background refill keeps it              other queues of the bank, 18
                                                               without
====================== ======================================= ==============================

On the RTL of commit 9e02d8a (chained link reads, record "Dequeue rate
under spread traffic") the mutant check of a function run on the project
machine (``signoff run signoff/pcp.toml --only
lock,design,bench,coverage,mutants -j 10``) drew a partly new set and gave
the following verdicts. One more mutant of the draw over all modules was
proved equivalent and replaced.

=========== ====== ====== ======== ============
Draw        Caught Hung   Survived Bar (caught)
=========== ====== ====== ======== ============
all         21     7      2        26 of 30
control     11     7      2        14 of 20
=========== ====== ====== ======== ============

Bit 0 of the constant in ``open_word_r1[15:4] - 1`` (``u_dec.r2_down_open``,
pipe 0) survived because no run expanded a pointer below its open head
word's base across a multiple of 16 through the refill engine. The open-word
borrow case of ``queue`` (commit 71f44e7) now does, and fails on a copy of
``rtl/`` with the mutant (``tests/cases/tb_open_word_borrow.patch``) with
answers 16 too high, while the unpatched RTL passes. The mutant check of
``make test`` on a clean checkout of commit a0fa93b, with the same draw,
catches it in ``queue``, for 29 of 30 and 18 of 20 control. ``a < b`` stuck at 1 in
``second_take`` of room 0 changes nothing: at room 0 a second word is taken
only after a retirement, which needs all of the head's pointers taken, so
the room left is 0 and the smaller of 0 and the word's count is 0 either
way. The control mutant ``~pk_turn`` inverted in ``r1_reqdrv`` (pipe 1),
which ``queue``'s burst case caught before, survives because a refill of
the answer head's queue now keeps the bus in any case. What it still
changes is that background refills of other queues keep the bus and
cut-throughs stand aside for them, so appended pointers reach the prefetch
queue through the refill engine a few cycles later, and the latency rules
of the interface hold either way. ``tb_refill_waiting_yields.patch`` no
longer fails ``queue``. No run yet measures that arbitration, so it stays a
survivor, listed in the pending file.

One more survivor is left from before. It changes no output value that the
interface specification defines, so no check taken from the specification
can catch it. It is not equivalent in the strict sense, which is why the
proof of the sign-off command does not replace it.

``u_qst.snap_held`` latched every cycle, pipe 1
  The snapshot queue held by pipe 1 follows ``QSEL[6:0]`` one cycle late in
  every cycle, instead of being taken only with the snapshot request. The held
  queue addresses the two queue-state tables in cycles without a request in
  D0, and selects the claims counted as pending. Outside a snapshot's read
  and subtraction cycles nothing uses those results, because a claim, a
  request-driven refill and the open word of a background refill each need
  a request in D0 or a free enqueue-state port. Both designs hold the same
  queue from the snapshot request on until ``QSEL`` is written again with
  byte 0 strobed. The register block marks the snapshot it is waiting for as
  stale at any such write made from the cycle of the request up to the cycle
  of the answer, so VALID stays 0, the newer snapshot is sent at once and its
  request loads the same queue in both designs. A held queue that differs
  therefore reaches only the count bits of ``QENQ`` and ``QDEQ`` of a stale
  answer, which show while VALID is 0. The interface gives no value for them
  then, and a check of that value would test the implementation rather than
  the specification.

7 Limits
========

The testbench does not check the following.

- Which closed words must go to the link memory. Port events fix only the
  words that must not.
- Latency of a request issued while an earlier one is outstanding, beyond
  the hang limit, outside the three refill timing sequences of ``queue``.
- The answer to a run whose word waits in the skid register of the write
  queue, or is offered on ``lmwP_valid`` at fewer than the 4 edges before its
  write. The interface bounds such a run only by the link round trip, which
  has no figure, so the hang limit alone applies.
- Loaded-run latency under random traffic. The random runs and the workload
  spread their traffic over many queues, so none of their requests meets the
  condition that the rest of the pipe holds no pointer from ``T`` - 10 to
  the answer, and only ``link`` times such answers (section 3).
- The end of holding. The interface says when a pointer starts to count as
  held by its queue but not when it stops. The scoreboard counts a pointer of
  another queue as held up to the edge of its answer, so a claimed pointer
  still waiting for its answer keeps the request untimed.
- The refill timing sequences at a prefetch depth other than two. They are
  written for any depth, but the sign-off runs build the RTL at its default.
- The count bits of ``QENQ`` and ``QDEQ`` while VALID is 0, to which the
  interface gives no value.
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
