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
       buffer of eight entries (ten since the chained-read review, section
       6), kept from filling by a return budget (S3).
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
     - Fixed by a return budget in the refill engine. Appends write no
       slot and no refresh exists, so a close makes at most one slot write,
       and it adds an entry only in a cycle in which a link return lands.
       Each slot macro writes its own oldest waiting entry. Link reads and
       loads are held back while the buffer's entries and the returns in
       flight reach eight, so the buffer of eight never fills.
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

5 Write-queue load review
=========================

The change that closes S2 loads a far word into its prefetch slot from the
head or skid register of the write queue while the word waits there, writes
it to the link memory all the same and reads it back without using the data
(specification, sections 3.4, 3.8 and 3.10, and PCP interface, section
4.3). It was reviewed against the specification first and then against the
RTL of commits d9195af and e849be3, by working the cases of the following
table through both. The second commit forms R2's choice of its second word
for each source of the forwarded state, with the same function, and the
twelve bench runs and the review runs of W6, W8 and W12 give the same
results on both. Each row says whether the design handles the case and by
what rule.

The RTL cases were run on the project's testbench with Verilator (two-state,
unknown values randomized) and with directed sequences written for this
review, which are not part of the testbench. The sequences sweep the edge
``T`` at which the link memory accepts a waiting head run against the
request's acceptance edge ``A``, drive far words of eight queues of pipe 0
with ``lmw0_ready`` toggling (three seeds of three 4,000-cycle phases, 89
to 194 loads per seed), and place 320 core resets and initializations in
far-word traffic. A simulation of ``pcp_wq`` alone compared the order of
the address copy with the head and skid registers over 20,000 cycles.
Variants of the RTL with one term removed (written for this review and not
kept) show which bench runs catch each rule, on the RTL of d9195af. The
Murphi models were not rerun. Synthesis and wireless timing of the change
were run with the project's synthesis script in a separate build folder,
and placement was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Runs of one with ``lmw0_ready`` low. The closed head is fully
       answered and its next word waits in the head register.
     - none
     - Handled. R2 matches the head's next base against the head register,
       loads the word into the other slot over the link-return bus in the
       next cycle and sets the next-loaded bit. The head stays. The read
       of the word issues in the first R2 whose R1 look-up misses the
       address copy, without a tag, and the word is expanded in that step.
     - Bench runs test=link, random seeds 1, 3 and 4, reset_core and
       reset_axi, in each of which pipe 0 loads 8 to 34 words. Review
       sweep of ``T`` (W12).
   * - W2
     - The specification matches the bases of "the words in the head and
       skid registers" without their valid bits. A register whose valid
       bit is low still holds its last word. In a write-queue simulation
       the head holds 0x0101 and the skid 0x0202 with ``lmw0_ready`` low
       and 0x0303 in the macros. Ready rises in cycle 10, 0x0101 leaves at
       edge 11 and the macro read of 0x0303 is issued in cycle 10. In
       cycle 11, the R2 of a refill, 0x0303 is on the read port, and the
       skid register's valid bit is low while it holds 0x0505, pushed in
       cycle 10. A match by position in the copy, the rule of the first
       text of section 3.4, names the skid register and loads 0x0505.
       With ``lmw0_ready`` toggling, the second word of the copy was not
       in a valid skid register in 5,054 of 19,992 cycles. A match by
       base alone finds stale copies. With the valid terms removed from
       ``pcp_wq``, test=random seed 3 loads 0x8160 in cycle 8379 from the
       skid register of an empty write queue, after its write, and the
       link model then reports a read of 0x8160, which no longer holds a
       word.
     - medium
     - The RTL is correct (``head_valid`` and ``skid_valid`` qualify each
       match). Section 3.4 must state that a register counts only while
       its valid bit is set. The fix given for S2 at that commit still
       describes the placement by the copy's order and must name the
       match in R2.
     - With the valid terms removed, 8 of the 12 bench runs fail (link,
       random 1 to 4, reset_core, reset_axi, init).
   * - W3
     - The word is still in the macros or on their read port when R2
       looks.
     - none
     - Handled. Only the two registers are matched. The head, skid and
       read-port words never exceed two, so a word is found only after it
       has moved up, and a later pick of the queue loads it.
     - Write-queue simulation (at most two words in the registers and on
       the read port in every cycle).
   * - W4
     - The link memory accepts the word at the edge between R1 and R2, or
       at the edge that ends R2.
     - none
     - Handled. Accepted before R2, the word is in neither register, so
       nothing is loaded, and the next refill's R1 misses the copy and
       issues a tagged read. Accepted at the end of R2, the data was taken
       from the register in R2. A read-back issues at edge ``T`` + 2 or
       later, after the acceptance.
     - Review sweep of ``T`` (thirteen offsets).
   * - W5
     - The word closes while ``lmw0_ready`` is low, then ready rises.
     - none
     - Handled. A push into an empty write queue bypasses into the head
       register at the edge after E2, and an R1 in the push cycle counts
       the push as a hit, so no read issues before the acceptance.
     - Review sweep of ``T``. Bench run test=link.
   * - W6
     - Far words of several queues wait together, and link returns are
       due.
     - none
     - Handled. One R2 per cycle gives at most one load per cycle, and a
       load is skipped when R1 sees tag stage 3 set, so the bus never
       carries a return and a load together.
     - Review run of eight queues (184 loads, 75 from the skid register,
       54 skipped for a return). Without the stage-3 term, 6 of the 12
       bench runs fail.
   * - W7
     - A push of the matching word in the look-up cycle. R0 reads a closed
       head H and a closed next word N, so R1 looks up N's next base F,
       whose word closes in E2 in that cycle. A request-driven refill of
       the same queue retires H in its R2 in the same cycle, so in R2 the
       state, kept current through the commit stage, shows N as the head
       with F's read due, and names the same slot as R0.
     - none
     - Handled. The R1 look-up counts the push as a hit, so no read
       issues. A push that bypasses the macros is in the head or skid
       register in R2, where the match finds it, and one that does not is
       found by a later refill. The load into H's old slot is correct
       because H's buffer entries were cleared at its retirement.
     - Bench run test=reset_core (2 such loads) and the review reset run,
       both passing.
   * - W8
     - A core reset or ``CTRL.INIT`` with a load, a read-back or a
       write-queue macro read outstanding.
     - none
     - Handled. A load decided in a cycle with the pipe's reset high is
       dropped with the tag line. A load already on the bus writes its
       slot and clears a fetch bit that is clear, and initialization then
       zeroes the state word with its next-loaded bit. The write queue
       and its read are cleared at once, and a read-back carries no tag.
     - Review run of 320 resets and initializations, 21 of them 0 to 2
       edges after a load's R2, with the queues drained and checked.
       Four-state ``xcheck.sh rtl`` passes.
   * - W9
     - The read port of the write-queue macros shared between the link
       write and the new read.
     - none
     - Handled. The load reads only the head and skid registers. The
       macros' read enable and the late choice from ``lmwP_ready`` are
       unchanged.
     - Inspection of ``pcp_wq``.
   * - W10
     - A load meets a close into a slot, the slot-write buffer's oldest
       entry for that macro or a live entry for the target slot.
     - none
     - Handled. The load takes the macro's write port as a link return,
       and the close or the buffer entry waits. No close goes to the
       loaded slot, because the next-loaded bit implies far words and a
       closed head. An entry for the target slot is cleared when its word
       retires, before the slot is reused.
     - Review run of eight queues and bench run test=random. The buffer
       overflow assertion did not fire.
   * - W11
     - Order of answers with loaded words.
     - none
     - Handled. Answers still leave from the FIFO in request order. The
       removed branch of the FIFO head's write pointer was unreachable,
       because a write-stage hit on a waiting head pops it.
     - Scoreboard order check in every run.
   * - W12
     - Latency of a request at edge ``A`` for a head run whose word waits
       in the head register and is accepted at edge ``T``.
     - none
     - Handled as the PCP interface (section 4.3) states. For ``T`` from
       ``A`` - 6 to ``A`` + 2 the answer takes 6 cycles. For ``T`` from
       ``A`` + 3 to ``A`` + 6 it takes 10 cycles, 4 to 7 edges after
       ``T``. An append to the queue 0 to 6 cycles before the request
       keeps 6 cycles. Only words held in the head register for 10 or more
       cycles were swept, with the pointer before the run answered long
       before ``T`` and no other queue active, so the interface's limits
       of ``T`` - 4, ``T`` - 2 and ``T`` - 10 were not tried.
     - Review sweep of ``T``.
   * - W13
     - The bench does not time answers from loaded runs. With the
       encoder's merge clearing the next-loaded bit on every append, all
       12 bench runs pass. An append to the queue in the cycle before its
       request at ``A`` = ``T`` - 2 then clears the bit, the word is not
       loaded again before its write is accepted, a tagged read follows,
       and the answer takes 16 cycles instead of 6.
     - medium
     - The scoreboard times every request that meets the conditions of the
       PCP interface (section 4.3) for a run written to the link memory, in
       every bench run, and test=link adds five head-run cases with an
       append to the queue 1 or 2 edges before the request.
     - Review sweep with the variant (16 cycles with the append just
       before the request, 6 with it 1 to 6 cycles earlier). Bench run
       test=link, 31 answers timed. With the same fault kept as
       ``tb_loaded_bit_dropped.patch``, test=link fails 10 requests (15 or
       16 cycles against 6, and 17 edges after the write against 7), and
       the other 11 runs pass. The random runs meet the conditions in no
       request (PCP verification, section 3).
   * - W14
     - The base of a loaded word answered before the link memory accepts
       its write.
     - none
     - Handled. The loaded word is expanded only in the step that issues
       its read-back, which needs an R1 miss of the copy.
     - With retirement allowed while the bit is set, 6 of the 12 bench
       runs fail. Model case ``model_pipe_fault_load_early.patch``.
   * - W15
     - A refill that loads is cancelled by a cut-through, or meets an
       append to its own queue.
     - none
     - Handled. The load's tag, its state write and a read-back all take
       the uncancelled refill. A cancelled load writes the stage-5 data
       but no valid, and stage 4 is empty. With an append the bit travels
       on the encoder's merged word.
     - Review run of eight queues (10 to 13 loads merged with an append
       per run).
   * - W16
     - The load decision of R2, formed through the state forwarding, the
       slot choice and the base match, now selects the 63-bit data, queue
       and valid of the return bus at the input registers of
       ``lmrP_word``, which are placed at the link pins, far from the
       refill channel that forms the decision. Without wires the worst
       such path (``u_qst.c_ref_valid`` to ``ret_word[32]`` of pipe 1)
       keeps 102.4 ps against 454.1 ps before the change, and 140
       return-bus endpoints fall under the 180 ps floorplan margin, against
       none before.
     - medium
     - Keep ``ret_word`` as the plain port register. Capture the load's
       word, queue and slot every cycle in separate registers by the
       refill channel, with a load-valid register, and choose the bus
       after both sets of registers.
     - Synthesis of e849be3 (90,095 cells against 88,395, 16,886 um2
       against 16,658 um2 with the macros), wireless timing at SS. Not yet
       placed.

6 Chained-read review
=====================

The change that keeps the link read port busy under spread traffic
(specification, sections 2.3, 3.3, 3.6, 3.8 and 3.11) adds a refill step
that retires two words, chained link reads claimed as a word lands and
issued from a wait line, a slot-write buffer and return budget of ten, and
a refill of the answer head's queue that keeps the prefetch-queue bus. It
was reviewed against the specification and the RTL by working cases
through both, and by runs of the testbench with a probe bound into the
pipe (outside the testbench) that checked, in every cycle, the queue's state
word at each chained claim, the slot of each tagged return, the reads that
each queue has on the tag line and in the wait line, and how long the wait
line's oldest entry waits. The following table gives the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A chain-tagged word lands. Its claim is decided in that cycle from a
       look-up of 32 entries of the write queue's address copy and compares
       of queue numbers, and it drives the clock-gate enables of the
       next-closed and far-words bits of all 128 queues and the D inputs of
       the 128 fetch-in-flight bits, where before only flops and one
       decode did.
     - medium
     - None yet. The enables keep 150.7 ps at SS without wires, but CI's
       placement of commit a0fa93b puts them at -1,016.1 ps before repair,
       so the severity is high. The claim must move into the commit stage
       with its own forwarding to E1, R0 and R1.
     - Synthesis S15; CI placement of a0fa93b (record "Dequeue rate under
       spread traffic", section 6).
   * - C2
     - ``+test=deq_rate`` at seeds 2 and 3 refused 11 and 3 cycles that no
       fast request explained. The wait line issues only in a cycle in
       which R2 issues no read or load, and its oldest entry waited up to
       64 to 83 cycles while steps read in every cycle. In 389 to 404
       cycles of a run the answer queue waited on a queue whose read was
       still in the wait line.
     - medium
     - The queue of a waiting answer is picked a cycle before its word
       lands, since R0 takes the landing word from the link return. Giving
       the wait line priority over R2's read was tried and lowered the
       second form to 0.982 to 0.988 requests a cycle, because every
       priority took a read from a step, so it was not kept. The dequeue
       forms allow one unexplained refused cycle in 1,000 (specification,
       3.11).
     - ``workload`` (both forms) and ``+test=deq_rate`` at seeds 1 to 5:
       at most 10 unexplained refused cycles a port.
   * - C3
     - ``lmrP_addr``'s port register now chooses between the wait line's
       address and R2's on R2's late read decision, the pattern that W16
       removed from ``lmrP_word``'s registers.
     - low
     - None yet. The same late choice now ends the worst paths of the
       synthesized netlist, at the first stage of the tag line (-8.7 ps
       at SS without wires on ``tag_newest``, -5.3 ps on ``tag_queue``).
       The fix is to register both candidates there and choose one stage
       later, and to register the address choice beside the refill logic.
     - Synthesis S15; the layout of this RTL, which has not run.
   * - C4
     - Specification 2.3 said that more far words exist after a fetch when
       the fetched word's next base differs from the newest base. With
       far words F1 and F2 and F2 fetched, F2's next base is the open
       word's base and differs from the newest base, so by the text a read
       of an address never written would follow. The RTL compares the
       fetched address itself.
     - low
     - Text corrected: the fetched word's base is compared.
     - Text only.

The review found sound: the refusal of a chain while E1, E2, R0, R1, R2 or
the commit stage holds the queue (every one of about 10,000 claims saw a
closed head in the landing slot, no next word and far words, and the
landings whose state did not match were refused); one read at most for each
queue; every tagged return landing in the slot that its fetch bit names;
the newest base kept on the tag and wait lines; the link rules (the chained
address is a far word already pushed, and the address copy covers the head
and skid registers and a push in the same cycle); one issue a cycle for R2,
the wait line and a load, counted once in the return budget, with the
buffer's overflow assertion silent; the two-word retirement against buffer
entries of both slots, a same-queue close in E2, a loaded next word and a
cut-through cancel; reset and initialization. It did not check depths other
than two, the Murphi models, or the four-state, scan and netlist checks.
