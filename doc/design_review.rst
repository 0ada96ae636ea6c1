.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

=================
PCP design review
=================

1 Plan review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The following table gives each fault with
its failing case, its severity, the fix now in the specification and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 5's open head word has base 0x1000. 0x1000 is answered, reused
       by queue 9 and written as queue 9's word to link[0x1000]. Queue 5 then
       closes its word to the same address, and queue 9 follows queue 5's
       list.
     - high
     - Words that close as head or next word stay in their slots. Only far
       words are written to the link memory.
     - Message model with pointer reuse over both write queues. Directed
       bench test of pointer reuse from an open head word, in the same pipe
       and in the other.
   * - R2
     - A refresh for an open word waits behind appends to its bank. The word
       closes and a new one opens before the refresh is served, which copies
       the wrong word and loses eight pointers.
     - high
     - No refresh exists. An open word is read only from the enqueue-state
       copy, and a slot takes only closed words (S1).
     - Pipeline model. Directed bench test of an open next word that closes
       while its head retires.
   * - R3
     - A hot queue with runs of eight writes its open head word through to
       its slot on every append, in the cycles in which the refill engine
       reads that entry. The read returns X or waits for the close.
     - high
     - Appends no longer write the slots. The open head is read from the
       enqueue-state copy, taking E3's word when E3 writes the same entry,
       and a slot is read only while its present bit is set.
     - Bench test of a hot queue at one enqueue and one request per cycle
       with the 6-cycle latency assertion. The macro models return X on a
       read and write of one address.
   * - R4
     - Runs of one, each dequeue one cycle after its enqueue. The third word
       closes while the first still holds a slot, goes out through the link
       memory and is answered after 15 cycles.
     - high
     - Cut-through from E3 into the prefetch queue, and a fully expanded head
       that closes hands the head to the new open word. The single-queue
       rates are stated.
     - Bench test of a dequeue one cycle after its enqueue with runs of one
       and of eight, with the latency assertion. Throughput figures of the
       workload run.
   * - R5
     - Incast on one queue with runs of one keeps a word of it in the write
       queue at all times. A link read that waits for none to be there never
       issues, and the queue starves.
     - high
     - A 16-bit count of far words accepted by the link memory and not yet
       fetched. A read issues when it is above zero.
     - Message model of link-read ordering. Directed bench test of link reads
       while the same queue keeps closing words, with ``lmwP_ready`` low and
       high.
   * - R6
     - Link returns for two queues and slot writes for two others reach one
       slot macro in two consecutive cycles, with one write port and one
       holding register. A lost return deadlocks a queue, and a lost write
       loses pointers.
     - high
     - Link returns have first claim. Slot writes wait in a buffer whose
       entries are held for every append in flight (S3).
     - Pipeline model. Directed bench test of link returns meeting closes on
       one slot macro.
   * - R7
     - 28 of 32 write-queue entries are used and 4 appends are in flight. A
       ready rule that counts only those admits a fifth append, whose close
       finds the queue full.
     - medium
     - Ready counts the appends in E0 to E3 and the two allocations that can
       still be accepted before a change of ready shows.
     - Bench test with ``lmwP_ready`` low for long stretches and runs of
       one. Assertions that the write queue and the slot-write buffer never
       overflow.
   * - R8
     - With the macro row in the middle of the core the southern band is
       24.7 um tall, and the prefetch queues alone need 86% of it.
     - high
     - The macro row sits under a 14 um north band, which leaves a southern
       band 38.4 um tall at about 60%.
     - Trial placement with the density map of the southern band, and
       global-route overflow.
   * - R9
     - Cell area from the flop count alone leaves 0.044 um2 per other cell.
       The real figure, about 10,900 um2, gives 55.6% on the planned core.
     - medium
     - Area from the kit's cell sizes, about 11,000 um2, a core near 342 by
       86 um, and the expected final utilization reported beside the 52%.
     - Trial synthesis area report. Floorplan check of utilization at RTL
       freeze.
   * - R10
     - With the 5% derate the 770 ps loop misses by 22 ps (LVT) to 57 ps
       (RVT), and the tail-table path keeps 0.5 ps.
     - medium
     - Derated budgets of 749 ps from the E2 register and 590 ps from the
       tail table, with E2 and its forwarding on LVT flops.
     - Placed timing at the slow corner of the append loop and the
       tail-table read path.
   * - R11
     - A clock trunk tapped from the west clocks the east half 60 to 73 ps
       after the west, beyond the spread allowed for port registers.
     - medium
     - Untapped trunk to the centre of the strip, split into two equal
       branches.
     - Clock-tree run with the latency of the port registers in both halves.
       Sign-off clocks check.

2 Second review
===============

A second review of the revised plan worked five more cases. The following
table gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pipe's traffic stays in tail bank 0. Every dequeue makes the open
       word the next word, and its refresh finds bank 0 busy with appends,
       times out and takes an enqueue cycle. The pipe enqueues about 0.5
       allocations per cycle against 1.
     - high
     - The enqueue-state macro holds a second copy of every open word,
       written by E3 with the tail table, and the enqueue count moves into
       the tail word's spare 17 bits. The decoder reads open words only from
       the copy, and the tail table's read port serves the encoder alone.
     - Directed bench throughput test with one pipe's traffic confined to
       one tail bank, measuring one enqueue per cycle.
   * - S2
     - A one-pointer run waits in the write queue while ``lmw0_ready`` is
       low. When it rises and the pointer is requested, the write, the link
       read, its return and the expansion take about 9 cycles against 6.
     - high
     - None. The 6-cycle bound covers runs in the prefetch queue, the slots
       and the open word. A run in the write queue waits for the link round
       trip, because serving it from the write queue would need a search of
       32 bases and a second read of its macros. Listed as open in the
       specification.
     - Directed bench test that measures and reports the latency of this
       case.
   * - S3
     - The slot-write buffer holds five entries. Link returns block one slot
       macro while write-throughs fill it, and a waiting refresh adds a sixth
       entry, which is lost. A close of an open head word also writes two
       slots.
     - high
     - Appends write no slot and no refresh exists, so a close makes at most
       one slot write. Every append holds a buffer entry from its acceptance
       to E3, and ``enqP_ready`` counts these holds. The buffer has eight
       entries, two of them for collisions.
     - Directed bench test of link returns meeting closes on one slot macro
       with ``lmwP_ready`` low. Assertion that the buffer never overflows.
   * - S4
     - ``axi_rst_n`` alone falls just before an ``axi_clk`` edge while a
       register write crosses to the core. Its asynchronous assertion changes
       AXI flops inside their setup window, and the running core captures a
       wrong value.
     - high
     - Both edges of each reset are synchronized by two plain flops, no flop
       has an asynchronous clear, and the synchronized reset is used
       synchronously in both domains and timed as a synchronous path.
     - Crossing check that each reset pin reaches only its synchronizer,
       and sign-off timing of the synchronized reset paths. Directed bench
       test of an AXI reset during a register write, with the register read
       back.
   * - S5
     - A core reset alone clears the core side of an AXI read that the AXI
       side has passed on. The AXI side waits for an answer that never comes
       and the master hangs.
     - high
     - Every transfer outstanding at a core reset is answered ``SLVERR``, and
       both sides of the crossing return to idle before the next transfer.
     - Directed bench tests of a core reset during an AXI read and during an
       AXI write, each followed by a transfer.

3 Model checking
================

The findings of the Murphi models of the queue protocol and of the pipe's
pipelines are listed in this section.
