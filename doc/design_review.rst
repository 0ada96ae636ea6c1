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
     - Message model with pointer reuse over both write queues, case
       ``model_head_word_reuse.txt``. Bench run test=queue (reuse from an open
       head word in the same pipe and in the other).
   * - R2
     - A refresh for an open word waits behind appends to its bank. The word
       closes and a new one opens before the refresh is served, which copies
       the wrong word and loses eight pointers.
     - high
     - No refresh exists. An open word is read only from the enqueue-state
       copy, and a slot takes only closed words (S1).
     - Pipeline model. Bench run test=slots (an open next word closed 0 to
       24 cycles after its head retires).
   * - R3
     - A hot queue with runs of eight writes its open head word through to
       its slot on every append, in the cycles in which the refill engine
       reads that entry. The read returns X or waits for the close.
     - high
     - Appends write no slot. The open head is read from the enqueue-state
       copy, taking the E2 word when E2 writes the same entry, and a slot
       read takes a word still in the slot-write buffer, or landing in the
       same cycle, from its source.
     - Bench run test=queue (a hot queue at one enqueue and one request per
       cycle, the latency check applying to its first request). The macro
       models return X on a read and write of one address.
   * - R4
     - Runs of one, each dequeue one cycle after its enqueue. The third word
       closes while the first still holds a slot, goes out through the link
       memory and is answered after 15 cycles.
     - high
     - Cut-through from E2 into the prefetch queue, and a fully expanded head
       that closes hands the head to the new open word. The single-queue
       rates are stated.
     - Bench run test=queue (a request one cycle after its enqueue, runs of
       one and of eight, with the latency check). Bench run test=workload
       (throughput figures).
   * - R5
     - Incast on one queue with runs of one keeps a word of it in the write
       queue at all times. A link read that waits for none to be there never
       issues, and the queue starves.
     - high
     - A per-queue bit says that far words exist. A read issues when its
       address is no longer in the write queue's address copy, that is once
       the link memory has accepted the word.
     - Message model of link-read ordering. Bench run test=link (one queue
       closing a word every cycle while its old words wait for reads, with
       ``lmwP_ready`` toggling).
   * - R6
     - Link returns for two queues and slot writes for two others reach one
       slot macro in two consecutive cycles, with one write port and one
       holding register. A lost return deadlocks a queue, and a lost write
       loses pointers.
     - high
     - Link returns have first claim. Slot writes that collide wait in a
       buffer of eight entries, budgeted in ``enqP_ready`` (S3).
     - Pipeline model. Bench run test=slots (link returns of ten queues
       meeting closes of open head words in one slot bank).
   * - R7
     - 28 of 32 write-queue entries are used and 4 appends are in flight. A
       ready rule that counts only those admits a fifth append, whose close
       finds the queue full.
     - medium
     - Ready needs 6 free write-queue entries, for the appends in E0 to E2
       and the two allocations that can still be accepted before a change
       of ready shows.
     - Bench run test=link (write queue full with ``lmw0_ready`` low for
       hundreds of cycles, runs of one). No assertion inside the design
       checks overflow. A lost word shows as a scoreboard error.
   * - R8
     - With the macro row in the middle of the core the southern band is
       24.7 um tall, and the prefetch queues alone need 86% of it.
     - high
     - The macro row sits under a 14 um north band, which leaves a southern
       band 38.4 um tall at about 60%.
     - Not yet covered by a bench run (a layout case). The trial global
       route of the placed block found no overflow. The density map of the
       southern band has not been made.
   * - R9
     - Cell area from the flop count alone leaves 0.044 um2 per other cell.
       The real figure, about 10,900 um2, gives 55.6% on the planned core.
     - medium
     - Area from the kit's cell sizes, about 11,000 um2, a core near 342 by
       86 um, and the expected final utilization reported beside the 52%.
     - Not yet covered by a bench run (a layout case). The floorplan
       reports 51.92% at its outline. The check at RTL freeze is not yet
       run.
   * - R10
     - With the 5% derate the 770 ps loop misses by 22 ps (LVT) to 57 ps
       (RVT), and the tail-table path keeps 0.5 ps.
     - medium
     - Derated budgets of 749 ps from the E2 register and 590 ps from the
       tail table, with E2 and its forwarding on LVT flops.
     - Not a bench case (a timing case). Timing-driven placement of run P9
       gives +266.9 ps on the loop and +109.6 ps on the tail-table read at
       the slow corner, with placement parasitics and ideal clocks. The
       routed figures are not yet measured.
   * - R11
     - A clock trunk tapped from the west clocks the east half 60 to 73 ps
       after the west, beyond the spread allowed for port registers.
     - medium
     - Untapped trunk to the centre of the strip, split into two equal
       branches.
     - Not yet covered by a bench run (a layout case). The clock-tree run
       and the sign-off clocks check are not yet run.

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
     - Fixed. The enqueue-state macro holds a second copy of every open
       word, written by E2 with the tail table, with the enqueue count in
       its spare 17 bits. The decoder reads open words only from the copy,
       and no refresh exists at all.
     - Bench run test=slots (one tail bank per pipe, seven scattered
       pointers per queue, with ``enqP_ready`` checked high).
   * - S2
     - A one-pointer run waits in the write queue while ``lmw0_ready`` is
       low. When it rises and the pointer is requested, the write, the link
       read, its return and the expansion take about 9 cycles against 6.
     - high
     - Fixed. The address copy's look-up in R1 also gives the word's place
       in the queue, and a word in the head or skid register is loaded into
       its slot over the link-return bus while it waits. It is still written
       and read back, and it is expanded only in the step that issues its
       read, after the write is accepted (specification, sections 3.4, 3.8
       and 3.10). The write-queue macros keep their single reader.
     - Bench run test=link (a head run held in the write queue and
       requested once the link accepts it). Its latency is not yet checked
       against the bound.
   * - S3
     - The slot-write buffer holds five entries. Link returns block one slot
       macro while write-throughs fill it, and a waiting refresh adds a sixth
       entry, which is lost. A close of an open head word also writes two
       slots.
     - high
     - Fixed by the slot-buffer budget in ``enqP_ready``. Appends write no
       slot and no refresh exists, so a close makes at most one slot write.
       ``enqP_ready`` is high only while the buffer of eight holds at most
       two entries, which leaves room for the five appends that can still
       close.
     - Bench run test=slots (link returns and closes in one slot bank with
       ``lmwP_ready`` low for stretches). Assertions in ``pcp_pft`` and
       ``pcp_wq`` stop a simulation on a push into a full buffer or write
       queue, and ``make assert-fails`` shows each fire on a forced
       overflow.
   * - S4
     - ``axi_rst_n`` alone falls just before an ``axi_clk`` edge while a
       register write crosses to the core. Its asynchronous assertion changes
       AXI flops inside their setup window, and the running core captures a
       wrong value.
     - high
     - Fixed. Both edges of each reset are synchronized by two plain flops,
       no flop has an asynchronous clear, and the synchronized reset is used
       synchronously in both domains and timed as a synchronous path.
     - Bench run test=reset_axi (AXI resets around a register write, with
       the register read back). The crossing check and sign-off timing of
       the reset paths are not yet run.
   * - S5
     - A core reset alone clears the core side of an AXI read that the AXI
       side has passed on. The AXI side waits for an answer that never comes
       and the master hangs.
     - high
     - Fixed. Every transfer outstanding at a core reset is answered
       ``SLVERR``, and both sides of the crossing return to idle before the
       next transfer.
     - Bench run test=reset_core (core resets during an AXI read and during
       an AXI write, each followed by a register read).

3 Model checking
================

The pipeline model of the micro-architecture found two faults. The following
table gives each with its fix in the design and the model run and case that
cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The empty check looked only at appends in E0 to E2 of the encoder
       as then planned. A request two cycles after its pointer's enqueue
       reached the check while the append was in E3 and was answered
       ``empty``.
     - high
     - Exact counts. The enqueue count in the enqueue-state copy is compared
       with the claim count in the dequeue-state table, and the count seen
       includes every append still in flight, with the E2 write forwarded
       and the E1 append added.
     - Model run ``pcp_pipe`` and planted fault ``pipe_fault_claim_e1``,
       case ``model_empty_e3.txt``. Bench run test=queue (request 1 to 5 cycles after
       its enqueue, both pipes).
   * - M2
     - The refill engine selected a queue whose open head then closed
       before or during the read. The read met a slot write still in the
       slot-write buffer, or took the forwarded new open word and answered
       its base ahead of the closed word's pointers.
     - high
     - The refill reads its state word in R1 with any same-edge write
       taken. A slot read takes a word from the buffer, the close or a link
       return of the same cycle. R2 takes the open word from E2 only for an
       append that does not close, and the close is merged with the refill
       onto one state write.
     - Model run ``pcp_pipe`` and planted faults ``pipe_fault_late_close``
       and ``pipe_fault_no_merge``, cases ``model_refill_slot_pending.txt``
       and ``model_refill_close_race.txt``. Bench
       run test=queue (the close swept over cycles 6 to 14).

4 Four-state simulation
=======================

The four-state reset check on the synthesized netlist found one fault, given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - After a reset or ``CTRL.INIT``, the refill pick was free in the cycle
       in which the last state word (queue 127) was still in the commit
       stage, and read it unwritten. The netlist decoded the unknown queue
       number into the clock-gate enables of many prefetch queues, and the
       link-read valid outputs stayed unknown.
     - high
     - The pick starts one cycle after initialization ends.
     - ``make xcheck-netlist`` on the synthesized netlist (96,422 unknown
       control samples before the fix, none after).
