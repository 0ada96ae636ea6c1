.. ==========================================================================
.. spec.rst : PCP specification
.. ==========================================================================

=================
PCP specification
=================

1 Function
==========

1.1 Queues and pipes
--------------------

The cell-pointer compression and prefetch unit (PCP) keeps the 256 output
queues of one packet-buffer slice as linked lists of compressed runs of
16-bit cell pointers. The lists live in the neighbouring link memory. The PCP
holds the tail, the head and a short prefetch of every queue, and it takes two
allocations and answers two dequeue requests per cycle at 1.1 GHz.

A queue number is ``{port[4:0], class[2:0]}``. Pipe ``P`` owns the 128 queues
whose bit 7 equals ``P`` and has its own enqueue input, dequeue port, link
write port and link read port. Inside a pipe a queue is known by its low seven
bits ``q``, and ``q[6]`` selects its memory bank. The two pipes share only the
register block, which lets each run one enqueue and one dequeue per cycle
without arbitration. Ports, handshakes and registers are given in the PCP
interface.

1.2 Runs and link words
-----------------------

A run is a base pointer followed by up to seven pointers, each stored as a
4-bit two's complement offset from the base. Its link word carries the base,
the number of offsets, the offsets, the base of the following run and a
closed bit (PCP interface, section 3).

Every queue has one open word, the run that its newest allocation joined. An
allocation ``ptr`` joins the open word when that word holds fewer than seven
offsets and ``ptr - base`` modulo 2^16 lies in -8 to +7. Otherwise the open
word closes with ``next_base = ptr``, and ``ptr`` opens a new word as its base.
A run therefore holds one to eight pointers, and a run may cross the wrap from
0xFFFF to 0x0000. The first allocation of a queue after reset or
initialization opens its first word.

An open word is stored in the link-word format without its upper 17 bits,
which hold the queue's enqueue count instead. The next base and the closed bit
are filled in when the word closes.

1.3 Where the pointers of a queue are
-------------------------------------

A queue's pointers sit in up to five places. The following table lists them
from the oldest pointer to the newest.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Place
     - Held in
     - Read by
   * - prefetch queue
     - flops, ``PREFETCH_DEPTH`` pointers per queue
     - the dequeue answer
   * - head word (its unexpanded part)
     - a prefetch slot when closed, the tail table and its copy when open
     - the refill engine
   * - next word
     - a prefetch slot when closed, the tail table and its copy when open
     - the refill engine, once it is the head
   * - far words
     - the write queue, then the link memory
     - a link read into a prefetch slot
   * - open word
     - the tail table and the enqueue-state copy
     - the encoder, and the refill engine while it is the head

The head word or the next word can be the open word itself. Each queue has
two prefetch slots, A and B, used as a ring, and a flag says which holds the
head.

The refill engine reads an open head word only from the enqueue-state copy. No
open word is ever copied into a slot, and a word enters a slot only when it
closes as the head or next word or when it returns from the link memory. The
tail table's read port therefore serves the encoder alone, and no refresh of a
slot from the tail table exists (PCP design review, S1).

1.4 Link-memory writes and reads
--------------------------------

A word that closes while it is its queue's head or next word stays in its slot
and is never written to the link memory. Its base can already have been
answered from the open word, freed and reused by another queue, whose own word
may then sit at that link address. Only a word that closes with two closed
words of its queue ahead of it, a far word, is pushed into the write queue and
written to the link memory at address ``base``.

A far word's base is its run's first pointer and is answered only after the
word has been read back. The PCP issues that read only after the link memory
has accepted the write. Between the two the address belongs to that word
alone, because a pointer is not enqueued again until a dequeue answer has
returned it. No live link entry is overwritten, and each written word is read
exactly once.

The link memory is assumed to apply writes in the order in which it accepts
them, over both write ports, and to return a written word to any read issued
at a later edge than the write's acceptance.

2 Units and memories
====================

2.1 Units
---------

Each pipe (``pcp_pipe``) contains the units of the following table. The top
level ``pcp`` adds the register block and one reset synchronizer per domain.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - encoder
     - ``pcp_enc``
     - tail-word read-modify-write, one append per cycle, close and its
       destination, cut-through
   * - prefetch tables
     - ``pcp_pft``
     - slots A and B of every queue, slot-write buffer, present bits
   * - decoder
     - ``pcp_dec``
     - request path, refill engine, link reads, dequeue answers
   * - queue-state tables
     - ``pcp_qst``
     - enqueue-state copy of the open words, dequeue-state table, snapshot
   * - write queue
     - ``pcp_wq``
     - in-order queue of far words to the link write port
   * - register block
     - ``pcp_csr``
     - AXI4-Lite slave, control, table initialization, counters, errors

Register files, clock gates and synchronizers are instantiated only inside the
wrappers ``pcp_rf2p``, ``pcp_icg`` and ``pcp_sync``.

2.2 Memories
------------

Every memory is one of the kit's two-port register files, with one read and
one write port and a typical clock-to-data time of 218 ps. Only a typical view
exists, so a 10% derate applies to them and every figure that rests on it is
an estimate. No path relies on a read and a write of one address in the same
cycle, and the simulation models return X in that case. The following table
gives one pipe's ten macros. The block holds twenty.

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 48

   * - Table
     - Macro
     - Count
     - Contents
   * - tail table
     - fakeregfile_64x64
     - 2
     - open word of queues 0 to 63 (bank 0) and 64 to 127 (bank 1), with the
       17-bit enqueue count in bits 63:47
   * - prefetch slots
     - fakeregfile_64x64
     - 4
     - slot A and slot B, each in the same two banks, closed words only
   * - enqueue state
     - fakeregfile_128x64
     - 1
     - a second copy of every open word, in the tail-table format
   * - dequeue state
     - fakeregfile_128x64
     - 1
     - 17-bit dequeue count and last answered pointer of each queue
   * - write queue
     - fakeregfile_32x46
     - 2
     - 32 entries of 92 bits side by side (word 64, queue 7, spare 21)

E3 writes the tail table and the enqueue-state copy together on every append.
The enqueue-state copy is read by the refill engine for an open head word and
by the snapshot. The dequeue-state table is read and written for every
answered pointer, and read by the snapshot.

2.3 Per-queue flops
-------------------

State that the encoder and the decoder both need in one cycle is held in flops
for each queue. The following table lists it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - State
     - Bits
     - Meaning
   * - prefetch queue
     - 16 x depth
     - decoded pointers, oldest in entry 0, behind a clock gate enabled by a
       push or pop
   * - occupancy
     - 3
     - pointers in the prefetch queue
   * - open, open count
     - 1 + 4
     - the queue has an open word, and the pointers it holds (1 to 8)
   * - head closed, next closed
     - 1 + 1
     - the head word, and the next word, is a closed word in a slot
   * - head slot, present A, present B
     - 1 + 2
     - which slot holds the head, and which slots hold their word
   * - expanded
     - 4
     - pointers of the head word already moved into the prefetch queue
   * - far in write queue
     - 6
     - far words still in the write queue (0 to 32)
   * - far in link memory
     - 16
     - far words accepted by the link memory and not yet fetched
   * - fetch
     - 1
     - a link read for the queue is in flight

The link-memory count needs 16 bits because all 65,536 pointers can sit in one
queue as runs of one. At depth 4 the control state comes to about 37 bits per
queue, 9,500 flops for the block.

2.4 Prefetch depth
------------------

``PREFETCH_DEPTH`` is a parameter of ``pcp``, passed to both pipes, in the
range 2 to 6 and planned at 4. It moves the size most, because the prefetch
queues are flops, and it is set by the trial synthesis to the value whose cell
count comes nearest 48,000. Throughput does not depend on it. Only the link
latency that the prefetch hides changes. ``STATUS`` reports the value.

3 Pipelines
===========

3.1 Encoder
-----------

The encoder takes one allocation per cycle through four stages, given in the
following table.

====== ======================================================================
Stage  Work
====== ======================================================================
E0     port register, other-pipe check
E1     tail-table read in bank ``q[6]``, forwarding selects from the
       registered queue numbers
E2     append or close, with forwarding from the last two results
E3     tail-table and enqueue-state writes, per-queue state update, close to
       its destination, cut-through
====== ======================================================================

An allocation for the other pipe's queue is accepted, counted and dropped in
E0. The E2 result register feeds E2 again in the next cycle, which makes the
append a one-cycle loop and the block's critical path. The tail table returns
a word that can be up to two appends old, so E2 compares the queue number with
its last two results and takes the newer word. The loop covers that compare,
the 16-bit subtract, the range check and the offset insertion. A tail-table
read of the entry that E3 writes in the same cycle returns X, and the
forwarding always replaces it.

The loop's budget at the slow corner is derived in the following table, with
27 ps of uncertainty, about 22 ps of setup and a 5% derate on cells and nets
(10% on the macro).

========================================== ================ ================
Item                                       From E2 register From tail table
========================================== ================ ================
period less uncertainty and setup (ps)     860              860
launch, derated (ps)                       74 (70 x 1.05)   240 (218 x 1.10)
logic left, after the 5% derate (ps)       749              590
========================================== ================ ================

The tail-table path is the tighter one. E2 and its forwarding registers use
LVT flops, and the read data enters the loop as late as possible.

3.2 Close destination
---------------------

E3 sends a closing word to one of four places, chosen from the per-queue state
including the decoder's update in the same cycle. The following table gives
the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Queue state at the close
     - Destination of the closed word
   * - head is the open word, fully expanded
     - dropped, and the new open word becomes the head with nothing expanded
   * - head is the open word, not fully expanded
     - head slot, through the slot-write buffer
   * - head closed, next is the open word
     - next slot, through the slot-write buffer
   * - head and next closed
     - write queue (a far word)

A close therefore makes at most one slot write.

3.3 Slot-write buffer
---------------------

Link returns cannot wait and have first claim on a slot macro's write port.
Closes into a slot go through a buffer of eight entries per pipe, each holding
the queue, the slot and the word. In every cycle the buffer writes its oldest
entry whose macro takes no link return in that cycle. A slot's present bit is
set when its write lands in the macro, and the decoder reads a slot only while
its present bit is set. No slot read meets a write at one address.

A slot is written again only after its word has been read and retired, which
needs its present bit. At most one write per queue and slot can therefore
wait, and entries never merge.

An append can close into a slot until it reaches E3, and the enqueue ready
rule keeps a buffer entry free for every such append (section 4.1). Six
entries cover a full encoder and the two allocations that can still be
accepted, and two absorb collisions with link returns without lowering
``enqP_ready`` (PCP design review, S3).

3.4 Write queue
---------------

E3 pushes each far word into the pipe's write queue, 32 entries in order. The
queue offers its oldest word on ``lmwP_valid`` with ``lmwP_addr`` equal to
the word's base, and holds it until the link memory accepts it. A push can
happen in the cycle of a transfer. In the cycle after each transfer the queue
reports the word's queue number, which moves one far word from the queue's
write-queue count to its link-memory count.

3.5 Decoder request path
------------------------

A request passes the port register D0 and a small request FIFO. At the head
of the FIFO one request per cycle is processed in one of four ways:

- a request for the other pipe's queue is answered with ``error``;
- a request for a queue that holds no pointer is answered with ``empty``;
- a request whose queue has a pointer in its prefetch queue pops it;
- a request whose queue holds pointers but has an empty prefetch queue waits,
  and the requests behind it wait too.

The answer register drives ``deqP_rsp_*``, and answers leave in request
order. For each answered pointer the dequeue-state entry of the queue is read
and written back with the count incremented and the pointer recorded. An
answer for the queue answered in the previous cycle takes the count from that
answer instead of the macro.

3.6 Refill engine
-----------------

The refill engine serves one queue per cycle in three stages:

- R0 selects a queue, round robin, giving priority to the queue that the
  waiting request needs;
- R1 reads the head slot, or the enqueue-state copy for an open head;
- R2 expands up to the free room of the prefetch queue, writes the pointers
  and updates the expanded count.

A queue is eligible when its prefetch queue has room and its head holds
unexpanded pointers in a readable place (a closed head with its present bit
set, or an open head with more pointers than are expanded), or when a link
read is due. A queue is not selected again while its refill is in flight. A
read of the enqueue-state entry that E3 writes in the same cycle takes E3's
word.

A closed head that is fully expanded retires in R2, and the next word becomes
the head. When the next word was closed, the head slot flag flips, and the
freed slot awaits a link read if far words remain. Otherwise the open word
becomes the next word. When the next word was the open word, it becomes the
head.

3.7 Link reads
--------------

A link read is due when the queue's next word is a far word, its link-memory
count is above zero, the head is present and no read of the queue is in
flight. R2 issues it on ``lmrP_valid`` with ``lmrP_addr`` equal to the head
word's next base, fixes the free slot as its target and decrements the
link-memory count. The write queue is in order, so a queue's
far words that are still in it are its newest ones, and a positive
link-memory count means that the oldest far word has been accepted.

The word is sampled four cycles later and written into the target slot, with
first claim on the macro's write port, and the slot's present bit is then
set. A read issued before a core reset or an initialization is forgotten, and
its return is ignored.

3.8 Cut-through
---------------

While a queue's head is the open word, fully expanded, and its prefetch queue
has room, E3 also writes each appended pointer straight into the prefetch
queue and counts it as expanded. Each pipe makes one prefetch-queue write per
cycle, and the refill engine has priority. A cut-through that loses stays in
the open word for the refill engine.

Cut-through is needed for the latency bound. Without it a pointer enqueued one
cycle before its request would reach the prefetch queue only through the
enqueue-state copy and the three refill stages, after E3, and the answer would
come later than six cycles.

3.9 Dequeue latency
-------------------

A request is answered within 6 cycles when no earlier request of its port is
unanswered, the answered pointer's run was never queued for the link memory,
and the pipe's traffic in between goes to this queue only, at up to one
enqueue and one request a cycle (PCP interface, section 4.3). An ``empty`` or
``error`` answer with no earlier request outstanding also comes within 6
cycles.

The following table gives the latency of each case, from the acceptance edge
to the edge at which the answer is sampled. Its measured column is filled from
the testbench's runs on the RTL and reads "not measured" until then.

.. list-table::
   :header-rows: 1
   :widths: 42 30 10 18

   * - Case
     - Path
     - Bound
     - Measured
   * - pointer in the prefetch queue
     - D0, processing, answer register
     - 6
     - not measured
   * - pointer in a closed head word in its slot
     - R0 to R2, then the request path
     - 6
     - not measured
   * - pointer in the open head word
     - R0, R1 from the enqueue-state copy, R2, request path
     - 6
     - not measured
   * - pointer in the next word, head fully answered
     - head retires, then as the head word
     - 6
     - not measured
   * - request one cycle after its pointer's enqueue, queue empty before
     - E0 to E3, cut-through, request path
     - 6
     - not measured
   * - hot queue at one enqueue and one request per cycle, runs of one and
       of eight
     - cut-through and refill
     - 6
     - not measured
   * - ``empty`` answer
     - D0, processing, answer register
     - 6
     - not measured
   * - ``error`` answer
     - D0, processing, answer register
     - 6
     - not measured
   * - pointer in a far word in the link memory
     - link read, slot write, R0 to R2, request path
     - none
     - not measured
   * - pointer in a far word in the write queue
     - link write, then as above
     - none
     - not measured

The last row does not meet the requirement as written (section 9.1).

3.10 Single-queue rates
-----------------------

The sustained rate of two enqueues and two dequeues per cycle holds for
traffic spread over many queues. A single queue is limited by the chain of
link reads, because the address of each far word is found in the word before
it. The following table gives the single-queue rates, with a measured column
filled from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Traffic on one queue
     - Rate
     - Measured
   * - backlogged, runs of one pointer
     - one pointer per link round trip, about 7 cycles
     - not measured
   * - backlogged, runs of eight pointers
     - one pointer per cycle
     - not measured
   * - one enqueue and one request per cycle, caught up
     - one pointer per cycle
     - not measured

The link round trip is the four cycles of link latency plus the slot write and
the refill stages that find the next address.

4 Ready rules and answers
=========================

4.1 Enqueue ready
-----------------

``enqP_ready`` is a register. It is low during a core reset and table
initialization. Otherwise it is loaded high only when the write queue and the
slot-write buffer each have at least as many free entries as there are appends
in E0 to E3, plus two for the allocation that the current value can still
admit and the one that the new value admits. With the encoder full this is
six entries. No push into the write queue or the buffer then finds it full.

With ``lmwP_ready`` held high the write queue never lowers ``enqP_ready``. The
buffer lowers it when link returns hold one slot macro's write port while
three closes wait for that macro (section 9.2).

4.2 Dequeue ready
-----------------

``deqP_ready`` is a register. It is low during a core reset and table
initialization, and otherwise only when the request FIFO has fewer free
entries than the requests that can arrive before a change of ready shows. A
request waits at the head of the FIFO during a refill, which takes a few
cycles, or during a link read. The FIFO is deep enough that a refill does not
fill it at one request per cycle.

4.3 Answers
-----------

The following table gives the three kinds of answer and what they count.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Answer
     - Condition
     - Counted in
   * - pointer
     - the queue holds a pointer not claimed by an earlier request
     - ``DEQP_COUNT``, queue's dequeue count
   * - ``empty``
     - prefetch queue empty, head not closed, open word absent or fully
       expanded, and no append to the queue still in E0 to E3
     - ``DEQP_EMPTY``, ``ERROR`` bit
   * - ``error``
     - ``deqP_queue[7]`` differs from ``P``
     - ``DEQP_ERROR``, ``ERROR`` bit

An allocation on ``enqP`` for the other pipe's queue is counted in
``ENQP_DROP`` and sets its ``ERROR`` bit. The empty test looks at appends
still in the encoder, so a request one cycle after its pointer's enqueue is
not answered ``empty``.

4.4 Snapshot
------------

A write of ``QSEL`` starts a snapshot in the pipe that owns the queue. It
reads the enqueue count from the enqueue-state copy and the dequeue count from
the dequeue-state table, each in the first cycle in which that table's read
port is free. A read that has waited 31 cycles takes the next cycle, and the
refill or the answer of that cycle waits one cycle. ``VALID`` is set when both
counts are in, within the 32 cycles that the PCP interface allows (section 5).

5 Initialization and resets
===========================

5.1 Reset synchronization
-------------------------

Each reset pin passes a ``pcp_sync`` of two plain flops in its own domain.
Both edges are synchronized, and no flop of the block has an asynchronous
clear. The synchronized core reset clears the core logic synchronously and is
also read by the AXI logic as an ordinary synchronous path between related
clocks. The synchronized AXI reset is used the same way in its own domain.

An asynchronous assertion would change the inputs of running flops at an
arbitrary time, which the synchronous timing checks do not cover and which can
corrupt a transfer that the other domain is still capturing. The synchronized
reset rises at the second rising edge of its clock after the pin falls and
falls at the second rising edge after the pin rises (PCP interface, section
6). The logic is cleared at every edge at which it is high, and the ready
registers with it. A transfer taken at the first such edge is cleared with
the rest, as if it had been taken just before the reset (PCP design review,
S4).

5.2 Table initialization
------------------------

After a core reset, and after a write of ``CTRL.INIT``, each pipe writes zero
into every entry of its tail banks, its enqueue-state copy and its
dequeue-state table. This takes 128 cycles, the depth of the larger tables,
with ``STATUS.INIT_BUSY`` high and ``enqP_ready`` and ``deqP_ready`` low. The
per-queue flops, the write queue, the slot-write buffer, the request FIFO and
the link-read tracking are cleared at once. The prefetch slots need no
initialization, because their present bits are cleared.

5.3 What each reset does
------------------------

The following table gives the effect of each reset alone and of an
initialization.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Core reset
     - AXI reset
     - ``CTRL.INIT``
   * - queues and pipe state
     - cleared
     - untouched
     - cleared
   * - counters and registers
     - cleared
     - untouched
     - kept
   * - unanswered requests
     - not answered
     - untouched
     - not answered
   * - word offered on ``lmwP``
     - withdrawn
     - untouched
     - withdrawn
   * - link reads in flight
     - returns ignored
     - untouched
     - returns ignored
   * - enqueue and dequeue ports
     - not ready until initialization ends
     - untouched
     - not ready until initialization ends
   * - AXI transfer in progress
     - answered ``SLVERR``
     - ended without a response
     - answered ``OKAY``
   * - new AXI transfers
     - refused until the core reset ends
     - refused until the AXI reset ends
     - taken

A write whose address and data the AXI port took before an AXI reset is still
applied, and a read that the core side took completes with its data
discarded. The AXI reset itself changes no register. If clearing the AXI
side shows the core a request, that request is a read, which has no effect,
and the AXI port takes no transfer until both sides are idle. After a core reset the AXI side answers every transfer
outstanding at the core with ``SLVERR`` (zero data for a read) and waits for
both sides to be idle before it takes the next (PCP design review, S5).

6 Clocks, modes and scan
========================

``clk`` runs at 0.909 ns. ``axi_clk`` is the chip's divide-by-two of ``clk``,
at 1.818 ns with rising edges aligned at the ports. The two are related clocks
and the paths between them are timed as synchronous, with no synchronizers.
Configuration and counters live in the core domain, and the AXI domain holds
only the AXI4-Lite protocol logic. Transfers cross by a request toggle on the
AXI side and an acknowledge toggle on the core side, so that neither side
needs to know the phase of ``axi_clk``.

The block has two modes, given in the following table.

====== ========== ============== ========== ==================================
Mode   ``clk``    ``axi_clk``    scan_en    Use
====== ========== ============== ========== ==================================
func   0.909 ns   1.818 ns       0          operation
shift  10 ns      10 ns          1          scan shift at 100 MHz
====== ========== ============== ========== ==================================

Every flop is in one of 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``,
stitched in layout. Every clock gate is a ``pcp_icg`` whose test enable is
``scan_en``. A chain passes from one clock domain to the other only through a
lock-up latch. The resets act through the flops' data inputs and do not
disturb a shift.

7 Floorplan
===========

7.1 Size and outline
--------------------

The outline is a 4:1 strip between the buffer slice and the scheduler. Its
size is derived in the following table from the planned 48,000 cells, of which
52% are scan flops as in the size estimate, and from the kit's cell and macro
sizes.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Basis
     - Area (um2)
   * - scan flops, about 24,800
     - 0.3645 um2 each
     - 9,050
   * - other cells, about 23,200
     - 0.085 um2 each
     - 1,970
   * - twelve 64x64 macros
     - 8.36 x 28.0 um
     - 2,809
   * - four 128x64 macros
     - 8.36 x 33.6 um
     - 1,124
   * - four 32x46 macros
     - 6.08 x 16.8 um
     - 409
   * - total
     -
     - 15,360
   * - core at 52% utilization
     -
     - 29,540

A 4:1 core of that area is about 86 um tall and 344 um wide, and the plan
takes a core near 342 by 86 um. Utilization is the scan netlist's cell area plus the
macro area over the core area. Hold buffers (about five on each of the
macros' 1,488 switching inputs and several thousand on scan paths), the clock
tree and timing repair add 8 to 24%, so the final figure, reported beside the
52%, is expected near 60%. The outline is set from the trial synthesis and
fixed at RTL freeze.

7.2 Macro row and bands
-----------------------

The macros form one row whose top edge lies 14 um below the north edge. The
north band above it holds the link port registers. Each pipe's ten macros fill
its own half, and the east half mirrors the west about the centre line. The
two write-queue macros of a pipe stack into one column 33.6 um tall, the
height of the 128x64 macros, so a half's macros take 72.96 um of its 171 um
(eight 8.36 um columns and one 6.08 um column).

The macro pins all lie on one side edge, on M4, and the macros are placed in
face-to-face pairs around a channel of the logic that uses them. The
tail-table pair faces the encoder channel, and the slot macros face the
refill channel. The southern band, 86 - 14 - 33.6 = 38.4 um tall and
13,130 um2, holds the prefetch queues, the dequeue answer logic and the
enqueue port registers. The prefetch queues at depth 4 take about 7,030 um2
of it (54%), and the band is planned at about 60%. The register block sits at
the west end.

7.3 Pins
--------

The following table gives the pin sides.

====== ================================================================= =====
Edge   Pins                                                              Count
====== ================================================================= =====
north  ``lmw0_``, ``lmr0_`` over the west half, ``lmw1_``, ``lmr1_``     326
       over the east half
south  ``enq0_``, ``deq0_`` under the west half, ``enq1_``, ``deq1_``    110
       under the east half
west   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``,       127
       ``s_axi_*``
====== ================================================================= =====

Each pipe's 163 link pins spread over its 171 um half, about one micron
apart.

7.4 Power grid
--------------

Signals use M1 to M7. M8 and M9 carry the power mesh, and the block's supply
pins are on M9. M5 straps cross the macros' M4 supply stripes. The static
drop on each rail stays within 2.5% of the supply, computed with 2.0 mW per
64x64, 2.5 mW per 128x64 and 1.2 mW per 32x46 macro (38.8 mW for the twenty).

7.5 Clock distribution
----------------------

The clock enters at the west edge and runs as an untapped trunk on M6 above
the macro row to the centre of the strip, 171 um. There it splits into two
equal branches to the roots of the local trees, one in the middle of each
half, so both halves and the port registers of both pipes are clocked at the
same delay. A trunk tapped from the west alone would clock the east half 60
to 73 ps late. The port registers are held within 30 ps of their mean
arrival.

8 Flow
======

8.1 Kit pieces
--------------

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
saving a database, driven by make. It builds three pieces from the installed
kit into the build folder:

- a technology set-up that only removes, confining signals to M1 to M7 and
  leaving M8 and M9 to the grid;
- a cell list that drops the xp33 drive strengths and every SLVT sequential
  cell, with SLVT logic capped at 25% of instances;
- per-layer resistance and capacitance values, used from placement through
  global route and fitted to OpenRCX extraction of this block's routed
  database.

8.2 Setup margins
-----------------

Each stage's settings carry a fixed setup margin, which its timing repair
keeps as slack for what the later stages and extraction still take away. The
following table derives the margins at the slow corner for a critical path of
about 850 ps crossing the strip, of which about a fifth (170 ps) is wire
delay.

.. list-table::
   :header-rows: 1
   :widths: 16 32 38 14

   * - Checkpoint
     - Timed with
     - Not yet seen
     - Margin
   * - floorplan
     - synthesized scan netlist, no wires, ideal clocks
     - wire delay (170 ps) and skew beyond the uncertainty (10 ps)
     - 180 ps
   * - placement
     - Steiner wires with the fitted layer values, ideal clocks
     - clock tree (35 ps: 20 ps of local skew and 5% of 150 ps of unshared
       latency), detours (20 ps), the 15% tail of the RC estimate on 170 ps
       (25 ps), legalization and hold buffers (10 ps)
     - 90 ps
   * - clock tree
     - propagated clocks on Steiner wires
     - detours (20 ps), RC estimate (25 ps), legalization (10 ps)
     - 55 ps
   * - global route
     - global-route wires with the fitted layer values
     - the RC fit's 15% tail on 170 ps of wire (25 ps), the detailed
       router's jogs and vias (5 ps)
     - 30 ps

A checkpoint's endpoint slack minus its margin then bounds the signed-off
slack. The margins are checked by the table of the 2,000 worst setup
endpoints (section 8.3).

8.3 Measured results
--------------------

Two results are measured on the final database. The following table gives
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Measured
   * - On routed nets over 20 um, estimated capacitance is within 5% of
       extraction at the median and 15% at the 95th percentile.
     - not yet measured
   * - For the 2,000 worst setup endpoints, the slack lost from each
       checkpoint to extracted sign-off stays inside that stage's margin.
     - not yet measured

8.4 Hierarchy
-------------

``pcp`` is one flat level. The pipes are modules inside it, not hardened
blocks, so timing across a hierarchy and a split of the IR-drop limit between
levels do not apply inside the block.

9 Open items
============

9.1 Head run in the write queue
-------------------------------

A dequeue whose head run is on-block should be answered within 6 cycles. A
run that waits in the write queue is on-block but is not met. Take a queue of
one-pointer runs whose word holding ``p7`` waits in the write queue while
``lmw0_ready`` is low, after ``p1`` to ``p6`` have been answered. When
``lmw0_ready`` rises and ``p7`` is requested, the write is accepted, the read
follows, the word returns four cycles later and is expanded and answered,
about 9 cycles after the request. The bound of 6 cycles applies to runs in
the prefetch queue, the slots and the open word, and a run in the write queue
waits for the link round trip after ``lmwP_ready``. Loading the slot from the
write queue would need a search of its 32 queued bases and a second read of
its macros, whose one read port feeds the link write port (PCP design
review, S2).

9.2 Enqueue ready with the link write port free
-----------------------------------------------

The PCP interface (section 4.1) states that ``enqP_ready`` stays high while
``lmwP_ready`` is held high. Link returns that hold one slot macro's write
port for several cycles in a row while closes wait for it fill the buffer's
two spare entries and lower ``enqP_ready`` for those cycles. No slot write is
lost, but the statement does not hold in that case.
