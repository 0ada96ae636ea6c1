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
two prefetch slots, A and B, used as a ring, and a state bit says which holds
the head.

The refill engine reads an open head word only from the enqueue-state copy.
No open word is ever copied into a slot, and a word enters a slot only when
it closes as the head or next word or when it returns from the link memory.
The tail table's read port therefore serves the encoder alone.

1.4 Link-memory writes and reads
--------------------------------

A word that closes while it is its queue's head or next word stays in its slot
and is never written to the link memory. Its base can already have been
answered from the open word, freed and reused by another queue, whose own word
may then sit at that link address. Only a word that closes behind two closed
words of its queue, or while older words of the queue are still on their way
through the link memory, is a far word. It is pushed into the write queue and
written to the link memory at address ``base``.

A far word's base is its run's first pointer and is answered only after the
word has been read back. The write queue keeps a copy of the address of every
word between its push and its link transfer, and a link read is issued only
when its address is not in that copy. A word is therefore read only after the
link memory has accepted its write, and between the two the address belongs
to that word alone, because a pointer is not enqueued again until a dequeue
answer has returned it. No live link entry is overwritten, and each written
word is read exactly once.

A far word that still waits in the write queue when its queue reaches it is
also loaded into its slot from the write queue (section 3.4). It is written
and read back all the same, and no pointer of it is expanded before that
read has been issued, so the rules above hold for it too. Only the read's
data is not waited for.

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
     - port register, tail table, one append per cycle
   * - queue state
     - ``pcp_qst``
     - per-queue state words, close destination, cut-through decision,
       enqueue-state copy, dequeue-state table, claim check, snapshot
   * - prefetch tables
     - ``pcp_pft``
     - slots A and B of every queue, slot-write buffer, slot read forwarding
   * - decoder
     - ``pcp_dec``
     - request path, answer FIFO, refill engine, prefetch queues and their
       write stage, link reads
   * - write queue
     - ``pcp_wq``
     - in-order queue of far words to the link write port, address copy,
       loads of waiting words into slots
   * - refill pick
     - ``pcp_pick``, ``pcp_first``
     - round-robin choice of one queue in 128
   * - register block
     - ``pcp_csr``, ``pcp_axi``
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
     - 17-bit claim count of each queue in bits 16:0
   * - write queue
     - fakeregfile_32x46
     - 2
     - 32 entries of 92 bits side by side (word 64, spare 28)

E2 writes the tail table and the enqueue-state copy together on every append.
The enqueue-state copy is read by the request path for the enqueue count, by
the refill engine for an open head word and by the snapshot. The
dequeue-state table is read by every request and the snapshot, and written
for every claimed pointer.

2.3 Per-queue state
-------------------

State that the encoder and the refill engine both use is held in flops for
each queue. The following table lists it.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - State
     - Bits
     - Meaning
   * - state word
     - 12
     - head closed, next closed, head slot, head fully expanded, pointers of
       the head already expanded (4 bits), open word exists, open head has
       pointers left, far words exist, next word loaded
   * - fetch in flight, fetch slot
     - 1 + 1
     - a link read of the queue is in flight, and the slot it will fill
   * - newest base
     - 16
     - base of the newest far word that the queue pushed into the write queue
   * - prefetch-queue pointers
     - 2 x (ceil(log2 depth) + 1)
     - read and write pointer of the ring, each with a wrap bit
   * - prefetch-queue entries
     - 16 x depth
     - decoded pointers

The state word of a queue has no reset. It is written centrally by two
buses, one from the encoder in E2 and one from the refill engine in R2, so
the new field values are formed once per pipe and not once per queue. An
append and a refill of one queue in the same cycle are merged onto the
encoder's bus. During table initialization the encoder's bus writes zero
into every word. The next-closed and far-words bits have a clock gate of
their own, because a chained link read (section 3.8) also writes them, at
the edge at which its word lands. A chained read is claimed only while no
stage of the encoder or of the refill engine and no commit holds its queue,
so that write never meets another write or a read in progress of the same
word. Its decision reaches those 128 clock gates directly rather than
through the commit stage (PCP design review, C1).

Every write of the per-queue state (state word, newest base, fetch in flight)
passes a commit stage C, one cycle after E2 or R2. C registers the word and
the queue decoded into two groups, queue bits 6:3 with the write folded in
and bits 2:0, so each queue's clock-gate enable is one gate from flops and no
decision logic drives the 128 queues. A reader takes a write still held in C.
The encoder reads its state in E1, the refill engine in R0, and each read is
kept current through the following edges. A write decided in the cycle before
E2 or R2 is taken from C in that stage, chosen by a compare of queue numbers
registered one cycle ahead. The open bit that the encoder reads in E0 also
covers an append held in C.

The far-words bit replaces a count of far words. At a push the queue's newest
base takes the pushed word's base. After a fetch more far words exist exactly
when the fetched word's base, the address of the read, differs from the
newest base. This is exact because a pointer is unique while it is queued. The newest base is read only
while the far-words bit is set, so it needs no initialization.

The next-loaded bit is set when the far word after a closed head has been
loaded into the other slot from the write queue, and it is cleared by the
link read of that word (section 3.8). It is set only while the next word is
not closed and far words exist, so it implies both, and no close goes into
the slot that it holds.

The write queue holds the only other per-word record, an address copy of 32
entries with a valid bit each, written at a push and cleared at the link
transfer. No per-queue count of words in the write queue or in the link
memory exists.

2.4 Prefetch depth
------------------

``PREFETCH_DEPTH`` is a parameter of ``pcp``, passed to both pipes, in the
range 2 to 6. It is set to the value whose synthesized cell count comes
nearest 48,000, and that rule gives 2, the default of the RTL. The depth
sets how many requests in quick succession a queue can take before one of
them waits for the queue's chain of link reads (section 3.11), and at one
request a cycle such a wait lowers ``deqP_ready`` (section 4.2).
``STATUS`` reports the value. The block is still far above the planned size
at depth 2 (section 9.2).

3 Pipelines
===========

3.1 Encoder
-----------

The encoder takes one allocation per cycle through three stages, given in the
following table.

====== ======================================================================
Stage  Work
====== ======================================================================
E0     port register, other-pipe check, tail-table read in bank ``q[6]``,
       forwarding selects from the queue numbers in E1 and E2
E1     append or close, the one-cycle loop, with forwarding from the E2
       register and from the word written one cycle earlier
E2     result register, tail-table and enqueue-state writes, state word
       write, close destination, cut-through
====== ======================================================================

An allocation for the other pipe's queue is accepted, counted and dropped in
E0. The E2 register feeds E1 again in the next cycle, which makes the append
a one-cycle loop and the block's critical path. The tail table misses two
appends of the queue: the one in E2, and the one written at the edge of the
read, whose read returns X. E1 therefore takes the E2 register when the
previous append was to the same queue, and otherwise the word written one
cycle earlier when the append before that was. E0 forms the choice as four
one-hot selects (E2 register, earlier word, bank 0, bank 1), so the macro
data enters last through one AND-OR level. The range check holds no 16-bit
subtract. E0 also forms the upper twelve bits of ``ptr + 8`` and
``ptr - 8``, and E1 compares the base's upper twelve bits with the one that
the borrow of the low four bits names, ahead of the offset insertion.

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
LVT flops.

3.2 Close destination
---------------------

E2 sends a closing word to one of four places, chosen from the queue's state
word read in E1 and merged with a refill of the same queue in R2. The
following table gives the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Queue state at the close
     - Destination of the closed word
   * - head is the open word, fully expanded
     - dropped, and the new open word becomes the head with nothing expanded
   * - head is the open word, not fully expanded
     - head slot
   * - head closed, next is the open word and no far word exists
     - next slot
   * - head closed, and the next word closed or far words existing
     - write queue (a far word)

A close therefore makes at most one slot write.

3.3 Slot-write buffer
---------------------

Each of the four slot macros of a pipe (slot A and slot B in each bank) has
its own write port. In every cycle the port writes, in this order of
priority, a link return to that macro, the oldest entry of the slot-write
buffer that waits for that macro, or the close of that cycle into that
macro. Link returns cannot wait. A close that meets a link return or a
waiting entry of its macro goes into the buffer. Writes to different macros
proceed in the same cycle, so a macro held by link returns delays only its
own entries.

The buffer holds ten entries, each with its macro, queue and word. A close
takes the lowest free entry. Entries never move, and their order is kept as
one bit for each pair of entries, so the oldest entry of each macro is
chosen from flops. An entry is cleared when its macro writes it, or when
the word of its slot retires, in which case it leaves without a write. A
refill read of a slot takes the word from a same-cycle link return, from the
close of that cycle or from a waiting entry before the macro's data, so no
read depends on a write that has not landed.

A close adds an entry only in a cycle in which a link return lands.
Without a return, a close to a macro with waiting entries takes the entry
that the macro drains at the same edge, and a close to an idle macro is
written at once. The refill engine therefore keeps a return budget of ten
for the buffer. R1 holds a link read or a load back (section 3.8) while the
entries held, the returns on the six stages of the tag line and one that R2
or the wait line may issue in the same cycle reach ten. The entries plus the
returns in flight never pass ten, so the buffer never fills, however long
link returns keep a macro busy (PCP design review, S3), and ``enqP_ready``
keeps no margin for it (section 4.1). A budget of eight left the read port
idle whenever two entries waited while reads issued every cycle, since six
returns are then always on the tag line (record "Dequeue rate under spread
traffic").

3.4 Write queue
---------------

E2 pushes each far word into the pipe's write queue, 32 entries in order. The
oldest word sits in a head register, which drives ``lmwP_*``, the second in
a skid register, and the rest in the two macros. The head is held until the
link memory accepts it. A push can happen in the cycle of a transfer. The
macros' single read port moves words into the head and skid registers and
has no other reader.

The address copy of section 2.3 is written at the push and cleared at the
transfer, and the refill engine looks up the address of every link read in
it. A second look-up port serves chained reads (section 3.8) with the next
base of the word that lands. The look-up is made in R1, a cycle before the read is decided, and a push
in that cycle counts as already in the copy. In R2 the next bases of both
slot words, held in flops, are also compared with the bases of the words in
the head and skid registers, and the slot that the refill looks up selects
among the four results. A compare counts only while its register holds a
valid word, because an emptied register keeps its last word and a register
refilled in the same cycle holds a different one (PCP design review, W2). This tells whether the word is in one of the two
registers in that cycle, and it leaves the look-up of R1 as it was.

A word found in either register in R2 can be loaded into a prefetch slot
(section 3.8). Its data is taken from that register in R2, and in the next
cycle it is driven on the link-return bus and written into the slot exactly
as a link return, with first claim on the slot macro's write port and the
same forwarding to refill reads. The load is made only when no link return is
due in that cycle, which R1 sees as tag stage 3 of the link reads (section
3.8), so the bus never carries two words, and only within the return budget
of section 3.3. A word still in the macros is not
loaded. It is found again once it has moved up, which keeps the read port and
its late choice from ``lmwP_ready`` as they are.

A loaded word stays in the write queue and is offered and written like every
other far word, in order and unchanged. A word offered on ``lmwP_valid``
can't be withdrawn (PCP interface, section 4.4), and a word in the skid
register is not withdrawn either, so that the order of the queue and its
register moves do not depend on the refill engine. The base of a loaded word
is never answered before the link memory has accepted its write. Otherwise
the pointer could be enqueued again to a queue of the other pipe, close a far
word there, and have that word written to the same address and read back
before this pipe's older write lands. The word's link read is therefore
still issued after the acceptance (section 3.8).

3.5 Request path
----------------

A request passes the stages of the following table. Answers leave in request
order.

====== ======================================================================
Stage  Work
====== ======================================================================
D0     port register, other-pipe check, reads of the enqueue-state copy and
       the dequeue-state table
D1     claim check, write-back of the claim count, read of a
       request-driven refill (R0)
D2     register
D3     register
FIFO   answer FIFO of 8 entries, whose head is answered 4 cycles after
       acceptance when its pointer is held
answer answer register driving ``deqP_rsp_*``
====== ======================================================================

Each queue has a 17-bit enqueue count, carried in bits 63:47 of its
enqueue-state entry, and a 17-bit claim count in its dequeue-state entry. In
D1 a request claims a pointer exactly when the enqueue count that it sees
differs from the claim count, and the claim count is then written back one
higher. A claim of the same queue in the previous cycle is taken from D1
instead of the macro. The enqueue count seen is the entry read in D0, with
the E2 write of the same edge forwarded, plus one for an append of the queue
in E1. It counts every append accepted at an earlier edge than the request,
and not the one in E0, which was accepted at the same edge and is taken after
the request (PCP interface, section 4.2). A request that does not claim is
answered ``empty``.

At the head of the FIFO a claiming request pops the oldest pointer of its
prefetch queue, or takes it from the write stage when it is still there
(section 3.7). When neither holds a pointer, the request waits, and the
requests behind it wait too. The FIFO head is kept as a registered one-hot
flag per queue, so that each queue advances its own read pointer. The
prefetch-queue pointers of the head's queue are also kept in flops, read
from the queue that becomes the head when it enters, so whether the head
can pop is known without a look at all 128 queues.

3.6 Refill engine
-----------------

The refill engine serves one queue per cycle in three stages:

- R0 selects a queue, addresses both slot macros of its bank and the
  enqueue-state copy, and reads the queue's state word, fetch bit, newest
  base and prefetch-queue pointers;
- R1 takes the read data, with the slot forwarding of section 3.3, keeps the
  R0 reads current, counts the pointers of both slot words and of the open
  word, and looks up the next base of one slot word in the write queue's
  address copy;
- R2 expands up to the free room of the prefetch queue from up to two words,
  writes the prefetch-queue bus of its bank, retires a fully expanded head,
  and the next word with it when that is used up too, and issues at most
  one link read or one load from the write queue. Its state writes land
  through the commit stage of section 2.3.

R0 takes, in this order of priority:

#. a request in D1 that was chosen in D0, because its queue has a readable
   head or an append in E1, E2 or the commit stage, and its prefetch queue
   does not hold more pointers than the claims ahead of it in D1, D2, D3 and
   the FIFO;
#. the queue picked in the previous cycle, which is the queue of the request
   waiting at the FIFO head when that queue is eligible, and otherwise the
   next eligible queue in round-robin order.

The choice of a request-driven refill is registered in D0, so R0 starts
from flops. The pick leaves out every queue that a refill may already be
serving (R0, the pick itself, R1, R2 and the commit stage), so a picked
queue is never refilled twice at once. A request-driven refill is not held
back this way, and it then finds the earlier refill's writes in the commit
stage. A queue is eligible when its head is the open word with pointers
left and the prefetch queue has room, or when its head is a closed word that
is not awaiting its own link read and the head has pointers to expand with
room, the head is fully expanded and can retire, or a link read is due. The
enqueue-state port serves the request path first, then the snapshot, then
the pick. A request-driven refill uses the open word read by its own request
in D0, held for one cycle with any append that lands meanwhile.

R2 forms its outcome (pointers taken, retirement, link read, new state word
and write mask) for every possible room, and the room, which depends on the
answer popping the queue in the same cycle, only selects among them. The
pop is known from the answer head's queue, compared in R1, and the queue's
own pointers. The expanded pointers are formed from both words and the
head's count selects among them, with the upper twelve bits of each base
also taken one higher and one lower in R1, so that a pointer needs only a
four-bit add.

In R2 the head word is expanded first. A closed head that is fully expanded
retires when its next word is closed or no far word exists, or when the link
read of the next word issues in the same step. The next word, or the open
word when no closed word lies between, then becomes the head, and its
pointers fill any room left in the same step. When that next word is closed
and used up in the same step and the link read of the word after it issues,
the next word retires too and the word being read becomes the head, so one
step serves two answers when runs hold one pointer. An open head is taken from the
E2 register when an append to the queue is in E2 and does not close. A
loaded next word is treated as a closed next word in the step that issues
its link read (section 3.8).

3.7 Prefetch queues and write stage
-----------------------------------

Each prefetch queue is a ring of ``PREFETCH_DEPTH`` entries with a read and a
write pointer. Each bank of 64 queues has one write bus, which carries either
a refill or one cut-through pointer. The bus data is rotated to the entries
it lands in, so every entry loads from the bus without a multiplexer of its
own.

The bus is registered in the write stage W. The refill and the cut-through
are registered apart, each with its queue decoded into two groups of eight,
its per-entry write mask and its data, and the choice between the two in a
bank is made after the register. Each queue's select is one gate from these
flops. The entries and the write pointer load from W at the end of its
cycle. A pointer still in W counts as held, and a request at the FIFO
head takes it from W (bypass), so the latency of section 3.10 is not
lengthened. The room check of R2 and of the cut-through counts a write in W.
Table initialization zeroes the pointers of one queue a cycle through W.

3.8 Link reads
--------------

A link read is due when the queue's head is closed and not awaiting its own
read, the next word is not in a slot, and far words exist. A retiring head
whose next word is closed can also start the read of the word after it. R2
issues the read on ``lmrP_valid`` with ``lmrP_addr`` equal to the next base
of the word before it, fixes the other slot as its target and sets the
queue's fetch-in-flight bit. The read is held back while its address is in
the write queue's address copy, as looked up in R1 (section 3.4), and while
the return budget of section 3.3 is spent. The slot
whose next base is looked up is the one that the state read in R0 names. A
write of the queue's state between R0 and R2 that names the other slot
holds the read back too, and the queue is picked again. Each queue has at
most one read in flight.

The word is sampled four edges after the read is issued, and a six-deep tag
line routes it into its slot, with first claim on the macro's write port. The
fetch-in-flight bit clears when it lands, unless a chained read is claimed
then. A read issued before a core reset or an initialization is forgotten,
and its return is ignored.

A read whose word becomes the head, with no next word in a slot and far
words behind it, is tagged as chained. So is the read of a next word still
on its way when its head retires in R2. When a chained word lands, its
next base is the address of the word after it, and that read is claimed at
once, without a refill step. The fetch-in-flight bit stays set and names the
other slot, the next-closed bit is set, and the far-words bit is written
from a compare of the address with the queue's newest base. Each tag and
each waiting read carries the newest base of its queue as it stood at the
read, and a push of the queue in E2 replaces it, so the compare is exact.
The claimed read waits in a wait line of four entries, oldest first, and
issues in the first cycle in which R2 issues neither a read nor a load,
within the return budget of section 3.3. It is tagged like any other read.
A chain is not claimed while the wait line is full, while its address is in
the write queue's address copy (section 3.4), or while E1, E2, R0, R1, R2
or the commit stage holds the queue, and the refill engine then issues the
read as before. Because nearly every answer needs a link read when runs
hold one pointer, this keeps the read port busy while the refill engine's
steps retire words, and a step that retires two words (section 3.6) then
leaves the engine cycles to spare.

While the address is in the copy, R2 loads the word from the write queue
instead, when all of the following hold:

- the read of the head's next word is due (the head is closed and not
  awaiting its own read, the next word is not in a slot, far words exist)
  and the next-loaded bit is clear;
- the word is in the head or skid register in R2 (section 3.4);
- the state read in R0 still names the slot whose next base was looked up;
- no link return is due in the next cycle;
- the return budget of section 3.3 is not spent.

The load itself only sets the next-loaded bit, and the step expands the
head as any other. The head stays, no fetch-in-flight bit is set, no link
read is issued, and the word lands in the other slot one cycle after R2. A
read of the word after the next word, which starts only when the head
retires, is never replaced by a load.

A queue whose next word is loaded is still due for its link read. Once the
address has left the copy, R2 issues the read as before, with the same
address and the same effect on the far-words bit, but with no tag, so its
data is not taken, and with no fetch-in-flight bit. In the same step the
next-loaded bit clears and the loaded word counts as a closed next word. A
fully expanded head retires and the loaded word becomes the head and fills
the room left at once. A head with pointers left keeps them, and the loaded
word becomes the next word. A loaded word is therefore expanded only in the
step that issues its read or later. ``LMRP_COUNT`` counts this read like
every other.

3.9 Cut-through
---------------

While a queue's head is the open word and fully expanded, E2 also writes the
appended pointer straight into the prefetch queue and counts it as expanded.
The same holds for the base of a new open word when its close drops a fully
expanded head. The cut-through needs room in the prefetch queue, counting a
write in W and a pop in the same cycle. It stands aside when a refill of the
same queue is in R2, because that refill carries the new pointer. It also
stands aside for a refill that drives the bus of the bank on behalf of a
request or a waiting answer, or of the queue at the head of the answer
queue, and a background refill on that bus is cancelled in its favour and
selected again later. A cut-through that does not
go stays in the open word for the refill engine.

3.10 Dequeue latency
--------------------

A request is answered within 6 cycles when no earlier request of its port is
unanswered, the answered pointer's run is on the block, the pipe's traffic in
between goes to this queue only, at up to one enqueue and one request a
cycle, and no snapshot waits for the pipe's tables (PCP interface, section
4.3). A run is on the block when it was never queued for the link memory, or
when it waits in the write queue, lands in its slot from there at the latest
in the cycle of the request's R1, and has its write accepted at the latest at
the second edge after the request's acceptance edge. An ``empty`` or
``error`` answer with no earlier request outstanding also comes within 6
cycles.

The following table gives the latency of each case, from the acceptance edge
to the edge at which the answer is sampled. Every on-block case takes 6
cycles, because a refill chosen in D0 reads in D1 and writes W in the cycle
in which the request reaches the FIFO head after D3.

.. list-table::
   :header-rows: 1
   :widths: 42 34 12 12

   * - Case
     - Path
     - Cycles
     - Limit
   * - pointer in the prefetch queue
     - D0, D1, D2, D3, FIFO head, answer register
     - 6
     - 6
   * - pointer in a closed head word in its slot
     - R0 in D1, R1, R2, bypass from W at the FIFO head
     - 6
     - 6
   * - pointer in the next word, head fully answered
     - head retires and the next word expands in one R2 step
     - 6
     - 6
   * - pointer in the open head word
     - R0 in D1, R1 from the enqueue-state copy, R2, bypass from W
     - 6
     - 6
   * - request one cycle after its pointer's enqueue
     - cut-through from E2, or a refill with the open word from the E2
       register
     - 6
     - 6
   * - ``empty`` answer
     - D0, D1, D2, D3, FIFO head, answer register
     - 6
     - 6
   * - ``error`` answer
     - D0, D1, D2, D3, FIFO head, answer register
     - 6
     - 6
   * - pointer in a loaded far word, write accepted at the latest 2 cycles
       after the request's acceptance
     - R0 in D1, R1 misses the copy, R2 issues the link read and expands
       the loaded word, bypass from W
     - 6
     - 6
   * - pointer in a loaded far word, write accepted at edge T later than
       that
     - the answer waits at the FIFO head, and the waiting answer's refill,
       picked every 4 cycles, issues the read and expands after T
     - sampled at most 7 edges after T
     - none
   * - pointer in a far word in the write queue that is not loaded before
       its write is accepted
     - link write accepted, then link read, return, refill
     - link round trip after the write
     - none
   * - pointer in a far word in the link memory
     - link read, return, refill, request path
     - about 14 or more
     - none

A far word is loaded by the first refill of its queue whose R1 finds it in
the head or skid register while its read is due. Without other traffic in the
pipe a queue whose read is due is picked every 4 cycles, so the word lands in
its slot at most 5 cycles after the later of two events: its entry into the
head or skid register, and the R2 step that made the read due, which is at
the latest the step that expanded the pointer before it. The loaded word is
used only when its write has been accepted, so while ``lmwP_ready`` is held
low the answer waits, and that wait counts as contention for the link memory.
The PCP interface (section 4.3) gives the same rule from the ports.

The testbench checks the limit of 6 cycles on every request that meets the
conditions above, for a run never queued for the link memory and for a run
loaded from the write queue, and the limit of 7 edges after the write.

3.11 Single-queue rates
-----------------------

The sustained rate of two enqueues and two dequeues per cycle holds for
traffic spread over many queues, as long as no queue is asked for faster
than its prefetch queue and its link reads refill it. Runs of one pointer
are the hardest such traffic, since nearly every answer then needs a link
read of its own. The testbench's run of it (PCP verification, section 4)
gives each queue a credit of ``PREFETCH_DEPTH`` requests that it regains at
one every 12 cycles, and a request taken without credit may wait. Any other
refused request cycle counts against the design, and at most one in 1,000
cycles may be such a cycle. These are waits of a few cycles for the refill of
a word that has just landed. A single queue is limited by
the chain of link reads, because the address of each far word is found in
the word before it and each queue has one read in flight. The following table
gives the single-queue rates.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Traffic on one queue
     - Rate
   * - backlogged, far words in the link memory
     - about one far word every 10 cycles, so one pointer per 10 cycles with
       runs of one
   * - one enqueue and one request per cycle, caught up
     - one pointer per cycle, through cut-through

4 Ready rules and answers
=========================

4.1 Enqueue ready
-----------------

``enqP_ready`` is a register. It is low during a core reset and table
initialization. Otherwise it is loaded high only when the write queue has at
least 6 free entries. Five appends can still close after the decision, those
in E0 to E2 and the two that the current and the new value can admit, so no
push into the write queue finds it full. The slot-write buffer never fills
(section 3.3), so it never lowers ``enqP_ready``.

With ``lmwP_ready`` held high the write queue never lowers ``enqP_ready``
either, so it stays high at any traffic and any prefetch depth.

4.2 Dequeue ready
-----------------

``deqP_ready`` is a register. It is low during a core reset and table
initialization. Otherwise it falls only at the in-flight limit, when more
than 6 requests are in D0 to D3 and the answer FIFO of 8 entries together,
so the two requests that can still be accepted always find room. A request
waiting for its pointer does not lower it, because that pointer may stay in
the write queue for as long as ``lmwP_ready`` is low. It also falls for up to
three cycles when a snapshot has waited 16 cycles (section 4.4).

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
     - the enqueue count seen in D1 differs from the claim count
     - ``DEQP_COUNT``, queue's claim count
   * - ``empty``
     - the two counts are equal
     - ``DEQP_EMPTY``, ``ERROR`` bit
   * - ``error``
     - ``deqP_queue[7]`` differs from ``P``
     - ``DEQP_ERROR``, ``ERROR`` bit

An allocation on ``enqP`` for the other pipe's queue is counted in
``ENQP_DROP`` and sets its ``ERROR`` bit. Because the enqueue count covers
every append accepted before the request, wherever it is in the encoder, a
request one cycle after its pointer's enqueue is never answered ``empty``.
A request that finds its queue empty is always answered ``empty``, even when
a pointer arrives before the answer.

4.4 Snapshot
------------

A write of ``QSEL`` starts a snapshot in the pipe that owns the queue. It
reads the enqueue-state copy and the dequeue-state table together in the
first cycle without a request in D0. The queue count ``QENQ`` is the
enqueue count, and ``QDEQ`` is the claim count less the claims still in D2,
D3 and the answer FIFO, which is the number of answered pointers. The
subtraction takes its own cycle. A snapshot that has waited 16 cycles lowers
``deqP_ready`` for up to 3 cycles to free a read cycle, so ``VALID`` is set
well within the 32 cycles that the PCP interface allows (section 5).

A newer write of ``QSEL`` is sent to its pipe at once, also while an older
snapshot is outstanding. The pipe drops the older one, even in its read
stages, and the register block ignores an answer to a replaced request. A
request that replaces one still waiting in the same pipe keeps its wait, so
the 16 cycles count from the older request and waits never add up. A
snapshot replaced by a write for the other pipe's queue is still read in its
own pipe, and its answer is ignored. A snapshot asked for during table
initialization is sent when the initialization ends.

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
into one queue a cycle: its tail-bank entry, its enqueue-state and
dequeue-state entries, its state word, its fetch-in-flight bit and, through
the write stage, its prefetch-queue pointers. This takes 128 cycles, the
depth of the larger tables, with ``STATUS.INIT_BUSY`` high and ``enqP_ready``
and ``deqP_ready`` low. The state words are written through the commit
stage, whose last write lands at the first edge at which a transfer can be
accepted. The background refill pick starts one cycle after initialization
ends, so it never reads the last state word before that word has landed.
The write queue, the slot-write buffer, the request stages, the
answer FIFO, the write stage, the commit stage and the link-read tag line are
cleared at once. The prefetch slots, the prefetch-queue entries and the
newest bases need no initialization, because none is read before the state
word says that it holds a word.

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
and the AXI port takes no transfer until both sides are idle. After a core
reset the AXI side answers every transfer outstanding at the core with
``SLVERR`` (zero data for a read) and waits for both sides to be idle before
it takes the next (PCP design review, S5).

The AXI side marks a transfer whose handshake completes while the
synchronized core reset is high as refused, and the core answers a refused
request ``SLVERR`` with zero data and no effect, even when its own reset has
ended by the time it serves the request. With ``rst_n`` low over only two
``clk`` edges, the handshake at the first ``axi_clk`` edge after them is
such a transfer.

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

A 4:1 core of that area is about 86 um tall and 344 um wide. Utilization is
the scan netlist's cell area plus the macro area over the core area. Hold
buffers (about five on each of the macros' 1,488 switching inputs and several
thousand on scan paths), the clock tree and timing repair add 8 to 24%, so
the final figure, reported beside the 52%, is expected near 60%.

The RTL is frozen at commit 2ba4e44, whose synthesis at depth 2 gives
88,395 cells (23,276 flops and 1,616 clock gates, with the register files
left out). The outline is derived from its scan netlist, in which every flop
is a scan flop, in the following steps.

1. The scan netlist's standard-cell area is 14,172.7 um2 and the twenty
   register files take 4,341.1 um2, together 18,513.8 um2.
2. At 52% utilization the core needs 18,513.8 / 0.52 = 35,603 um2.
3. A 4:1 core of that area is sqrt(35,603 / 4) = 94.34 um tall. Rounded to
   whole rows of 0.27 um this gives 349 rows, 94.230 um, and the width is
   4 x 94.230 = 376.920 um.
4. The die adds four rows (1.08 um) at the top and at the bottom, and four
   times that (4.32 um) at each side, so it keeps the 4:1 ratio.

The resulting outline is given in the following table. It was built by
the floorplan of the frozen netlist (run F1).

=========================== ===============================
Figure                      Value
=========================== ===============================
scan netlist cell area      14,172.7 um2
macro area                  4,341.1 um2
core                        376.920 x 94.230 um (349 rows)
core area                   35,517.2 um2
die                         385.560 x 96.390 um
die area                    37,164.1 um2
utilization at floorplan    52.13%
=========================== ===============================

The cell area is 14,173 um2 against the planned 11,020 um2, because the
netlist is far above the planned 48,000 cells (section 9.2). Later RTL
changes need a reason from a report, a review or a failing test, and the
outline stays as given here. The flow pins the 349 rows, and a later netlist
may fill the outline up to five points above the 52% target, since the die
area is a locked limit. The allowance was two points until the chained link
reads (section 3.8), which the sustained dequeue rate needs, took the
floorplan to 56.73%.

The freeze was declared again after the load from the write queue (section
3.4, PCP design review S2), at the merge commit c7db221 of RTL commit
e849be3: 90,095 cells after synthesis at depth 2 (run S11), a scan netlist of
14,419.7 um2 of standard cells, and 52.82% utilization at the floorplan of
the frozen outline (run P17).

7.2 Macro row and bands
-----------------------

The macros form one row whose top edge lies 14 um below the north edge. The
north band above it holds the link port registers. Each pipe's ten macros fill
its own half, and the east half mirrors the west about the centre line. The
two write-queue macros of a pipe stack into one column 33.87 um tall, two
16.8 um macros one 0.27 um row apart, so a half's macros take 72.96 um
(eight 8.36 um columns and one 6.08 um column). Where the two macros abutted,
the upper macro's strap grid reached the lower one's top M4 supply bar on a
12 nm sliver, where no via fits (section 7.4); the row between them keeps
each macro's grid off its neighbour. In the latest floorplan each half of 187.4 um
holds them with six logic channels of 17.63 um.

The macro pins all lie on one side edge, on M4, and the macros are placed in
face-to-face pairs around a channel of the logic that uses them. The
tail-table pair faces the encoder channel, and the slot macros face the
refill channel. The southern band, 93.69 - 14 - 33.6 = 46.1 um tall and
about 17,270 um2 in the latest floorplan, holds the prefetch queues, the
dequeue answer logic and the enqueue port registers. The prefetch queues at
depth 2 hold 9,216 flops, about 3,360 um2 as scan flops. The register block
sits at the west end.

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

Each pipe's 163 link pins spread over its half of about 187 um, a little
over one micron apart.

7.4 Power grid
--------------

Signals use M1 to M7. M8 and M9 carry the power mesh, and the block's supply
pins are on M9. M5 straps cross the macros' M4 supply stripes. The static
drop on each rail stays within 2.5% of the supply, computed with 2.0 mW per
64x64, 2.5 mW per 128x64 and 1.2 mW per 32x46 macro (38.8 mW for the twenty).

7.5 Clock distribution
----------------------

The clock enters at the west edge and runs as an untapped trunk on M6 above
the macro row to the centre of the strip, about 187 um in. There it splits
into two equal branches to the roots of the local trees, one in the middle
of each half, so both halves and the port registers of both pipes are
clocked at the same delay. A trunk tapped from the west alone would clock
the east half 60 to 73 ps late.

Each half's local tree is built by the tree builder from its root to the
clock gates and leaf buffers, and nothing is built below them. Every clock
gate drives its own registers, at most 16 of them within 30 um. The
registers of a gate that spread wider are split by 25 um tiles, and each
tile's group gets a copy of the gate beside it, on the same clock, enable
and test enable. An ungated register hangs one buffer (BUFx4) below its leaf
buffer, so every register is one cell below a leaf and no branch needs
delay cells to balance it. ``axi_clk`` runs on a copy of the west branch's
path, with the same buffers at the same spacing, and then on a small tree of
its own, so its registers are clocked with the core clock's at every corner.

The following table gives the clock budget at the slow corner, derived from
the outline and the kit's buffers. A BUFx16f stage every 90 um of M6 takes
about 38 ps and a BUFx12f level of the local tree about 28 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Derivation
     - Budget
   * - trunk and branch to a root
     - 282 um of path in 7 stages
     - 270 ps
   * - local tree to a leaf buffer
     - 5 levels over a 94 um square, leaf BUFx8
     - 170 ps
   * - clock gate or ungated buffer
     - one cell
     - 35 ps
   * - mean insertion delay
     - sum
     - 475 to 515 ps
   * - spread of register arrivals, 5th to 95th percentile
     - leaf loads and tile imbalance of the local tree
     - 30 ps
   * - skew between the halves
     - equal branches
     - 10 ps
   * - unshared latency of a path inside a half, under 5% derate
     - split at the third level or below (at most 200 ps)
     - 20 ps
   * - unshared latency of a path between the halves
     - split at the centre (about 250 ps)
     - 25 ps
   * - ``axi_clk`` mean arrival against ``clk``
     - copied branch, then at most eight delay cells
     - 10 ps

The port registers are held within 20 ps of their mean arrival, inside the
5% of the period that the sign-off allows.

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
- per-layer resistance and capacitance values for global route, and one
  value per um of Steiner tree for signal and for clock nets for placement
  and the tree, fitted to OpenRCX extraction of this block's routed
  database (section 8.4).

8.2 Setup margins
-----------------

Each stage's settings carry a fixed setup margin, which its timing repair
keeps as slack for what the later stages and extraction still take away. The
following table derives the margins at the slow corner for a critical path of
about 850 ps crossing the strip, of which about a fifth (170 ps) is wire
delay. The RC terms are the 95th percentile of the wire-capacitance error of
the estimate that the checkpoint times with (section 8.4), applied to those
170 ps: 38.6% for the Steiner estimate and 29.9% for the global-route
estimate, measured on run F12.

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
     - Steiner wires with the fitted signal value, ideal clocks
     - clock tree (35 ps: 20 ps of local skew and 5% of 150 ps of unshared
       latency), detours (20 ps), the Steiner estimate's tail (66 ps),
       legalization and hold buffers (10 ps)
     - 131 ps
   * - clock tree
     - propagated clocks on Steiner wires
     - detours (20 ps), the Steiner estimate's tail (66 ps), legalization
       (10 ps)
     - 96 ps
   * - global route
     - global-route wires with the fitted layer values
     - the global-route estimate's tail (51 ps), the detailed router's jogs
       and vias (5 ps)
     - 56 ps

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
     - not met: wire capacitance of the global-route estimate 7.97% and
       30.75%, of the Steiner estimate 8.29% and 34.91% (run F15)
   * - For the 2,000 worst setup endpoints, the slack lost from each
       checkpoint to extracted sign-off stays inside that stage's margin.
     - met after the tree (68.1 ps against 96); not met after global route
       (81.3 ps against 56, 5 endpoints, the write queue's macro enables)
       and placement (681.8 ps against 131, 20 endpoints) (run F15)

8.4 RC estimate and correlation
-------------------------------

Global route estimates a net's wire capacitance from per-layer values and
its routes. Placement estimates it from one value per um of Steiner tree
for signal nets and one for clock nets, and the tree stage takes M5's value
for its clock wires. Each value is the platform's value times a factor.
The factors are held in ``flow/kit/rc_factors.tcl``, which ``make rc-fit``
writes from the net table of the last extracted database, and the kit
reads them when it is built. A change of the factors therefore rebuilds
every stage from placement.

The compared quantity is a net's wire capacitance, as each stage's timing
estimates it, against extraction. The extracted wire capacitance is the
SPEF total of the net, in which every coupling capacitance counts in full.
OpenRCX grounds couplings under 0.1 fF, and the SPEF reader grounds the
rest with a factor of 1.

The check takes every routed signal and clock net over 20 um of routed
wire and holds two estimates to the limits: the kit's per-layer values on
the net's global routes, which global route and the stages after it time
with, and the Steiner value on its tree, which placement and the tree stage
time with. The following table gives the limits and what is reported beside
them.

===================================== ========== ================
Quantity                              Median     95th percentile
===================================== ========== ================
wire, global-route estimate (checked) 5%         15%
wire, Steiner estimate (checked)      5%         15%
wire, layer values, routed lengths    reported   reported
load, wire and load pins              reported   reported
===================================== ========== ================

OpenRCX's capacitance per um depends far more on a wire's neighbours than
on its layer, and per-layer values cannot follow that. On run F2's
database, wires with a neighbour on the next track along less than a fifth
of their length extract at 0.137 fF/um and those with one along more than
four fifths at 0.245 fF/um. After the per-layer fit the isolated wires
make up the tail, the worst at about twice their extracted load, and the
predicted 95th percentile of the load error is 16.7%, over its limit
(run record "RC estimate against extraction, run E1"). Neither
``set_layer_rc`` nor ``set_wire_rc`` can express a density term.

8.5 Stage settings
------------------

The flow's settings are make variables in ``flow/settings.mk`` (margins),
``flow/pnr.mk`` (kit, floorplan, placement) and ``flow/backend.mk`` (tree
to finish). Each stage records the settings it read, with a hash of its
inputs, so a changed setting reruns that stage and the ones after it. The
following table gives the settings another team would revisit for a changed
netlist, with their derivation.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Stage
     - Setting
     - Derivation
   * - floorplan
     - ``CORE_UTILIZATION`` 0.52, ``CORE_ASPECT`` 4, ``CORE_ROWS`` 349
     - the outline of section 7.1; empty rows derive a new outline from the
       netlist's area
   * - placement
     - ``PLACE_DENSITY`` 0.62 of the padded area, which the placer raises
       to its uniform density of 0.63, each cell padded by one site on
       both sides (``PLACE_PAD_SITES``), timing-driven, margin 131 ps
     - the repairs after global placement grew the cell area by 25 to 40%
       in the critical logic, and the decoder and queue-state areas reached
       80% cover, where the router's markers lay (run R2); one site on each
       side adds about 18% to the average cell and more to the small cells
       of that logic, so the cells cover about 59% of each area before
       repair; spreading to the uniform density thinned the global route's
       overflow in the two hot areas by a third and the router's markers
       from 1,028 to 278 (runs G20, H7, V12); the margin of section 8.2
   * - every legalization
     - one free site on the right of each cell (``DETAIL_PAD_SITES``)
     - both placements of the current netlist, with and without it,
       routed globally without overflow after 30 extra rounds (runs G11
       and G10), with and without it the tree read -78.5 and -146.0 ps and
       the global route -166.6 and -424.0 ps before repair; the worst paths
       without it ran through a hold cell on a port's shared net, so the
       gain is not shown to come from the padding alone
   * - every legalization
     - one more free site on the left of each master with over 56 signal
       pins per um2 of its own area (``PIN_PAD_DENSITY``,
       ``PIN_PAD_LEFT``), the four- to six-pin gates of the smallest
       widths, about 18,000 instances
     - run R4 left 70% of its markers in one square of pipe 0 at 51% cover
       and 19 signal pins per um2, among side-by-side ``OAI22xp5`` and
       ``NOR4xp25`` gates; routability-driven global placement lowered
       the densest 10 um tile only from 21.1 to 19.9 pins per um2 (run
       P20), so the spacing is given at legalization
   * - clock tree
     - trunk of ``BUFx16f`` every 90 um; gates ``ICGx4`` driving at most
       16 registers within 30 um, wider ones copied per 25 um tile;
       ungated registers behind ``BUFx4``; ``axi_clk`` on a copy of the
       west branch; builder without balancing (``-no_insertion_delay``)
     - the budget of section 7.5; 26 to 34 ps of arrival spread (runs C9
       to C12)
   * - repair after the tree
     - the macro input pins of every net with other loads behind a buffer
       of their own; hold margin 5 ps at both corners with ``scan_en``
       free; slew and setup repaired again after legalization; margin
       96 ps; the kit's delay cells (HB*) serve hold repair alone, here
       and at every later stage
     - a 10 ps hold margin padded 5,175 endpoints and lost 250 ps of setup
       to legalization (run C9); delay cells that the slew and setup
       repairs had used as repeaters lay on the worst paths of run G11
   * - global route
     - adjustment M2 0.30, M3 to M4 0.20, M5 to M7 0.15; clock nets on M4
       to M7; setup repair only; margin 56 ps
     - markers of runs R1 and R2 on M2 to M4; clock arrival spread of run
       G6 on M2 to M7
   * - detailed route
     - eleven rounds (0 to 10), markers handed to sign-off
     - run R2 (seven rounds in 105 min on 10 threads, 42 GB, markers
       still falling by a tenth a round); run R4 took 113 min for the
       eleven rounds at a 43 GB peak and left 1,834 markers
   * - all stages
     - per-layer and Steiner RC factors of ``flow/kit/rc_factors.tcl``
     - fitted by ``scripts/rc_fit.py`` to OpenRCX extraction (section 8.4)

8.6 Hierarchy
-------------

``pcp`` is one flat level. The pipes are modules inside it, not hardened
blocks, so timing across a hierarchy and a split of the IR-drop limit between
levels do not apply inside the block.

9 Open items
============

9.1 Head run in the write queue
-------------------------------

Closed. A run that waited in the write queue was answered only after its
write, a link read and the return, about 14 cycles or more (PCP design
review, S2). It is now loaded into its slot from the head or skid register
of the write queue while it waits (sections 3.4 and 3.8), and it is answered
within 6 cycles under the conditions of section 3.10. The load uses the
address copy's existing look-up and the link-return bus, and the write-queue
macros keep their single reader. The bound can't hold while ``lmwP_ready``
holds the word back, because its base must not be answered before the link
memory has accepted its write.

9.2 Size
--------

The block is far above the planned 48,000 cells. The following table gives
the trial synthesis at each depth, recorded in "Trial synthesis at each
depth", on the RTL before the per-queue state was written centrally.

===== ======= ======= ====== =========
Depth Cells   Logic   Flops  Area um2
===== ======= ======= ====== =========
2     136,211 127,028 22,154 15,758
3     151,605 141,115 26,250 17,759
4     167,091 155,030 30,346 19,824
===== ======= ======= ====== =========

Depth 2 came nearest 48,000 and became the default. With the per-queue state
written centrally and the prefetch queues as rings the block fell to 80,291
cells at depth 2, and the registered write stage, the early pick and the
registered state reads raised it to 88,019 cells in the latest synthesis at
depth 2. The re-pipelined refill engine and encoder loop of the frozen RTL
give 88,360 cells at depth 2 and 101,218 at depth 3, recorded in "Trial
synthesis at each depth", so depth 2 stays the default. That is 1.8 times the
plan. The load from the write queue (section 3.8) adds 1,700 cells, 270 of
them flops, most of which are the next-loaded bits, for 90,095 cells at depth
2 (runs S9 and S11, recorded in "Load from the write queue: size and
timing"). The chained link reads, the two-word step and the ten-entry
slot-write buffer (sections 3.3 and 3.8) add 9,633 cells and 1,004 um2 of
synthesized area, for 102,521 cells at depth 2 (run S15, record "Dequeue
rate under spread traffic").

9.3 Timing
----------

The frozen RTL meets the 909 ps period without wires with 46.5 ps to spare
(run S8) and misses it by 44.0 ps after timing-driven placement (run P10,
23 endpoints, TNS -0.259 ns). The clock tree then costs about 170 ps (run
C5). The worst paths at each checkpoint are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Checkpoint
     - Slack
   * - request queue number in R1 into the on-block hit of R2
       (``u_pipe0.r1_queue`` to ``u_dec.r2_hit``)
     - placement
     - -44.0 ps
   * - refill drive decision into the R1 read and the open-queue number
       (``u_pipe1.u_dec.driven_r``)
     - placement
     - -39 to -24 ps
   * - refill drive decision into the newest-word register
       (``driven_r`` to ``u_qst.r1_newest``), 70 ps of it clock skew
     - clock tree
     - -220 ps

The tree's loss comes from skew between gated and ungated branches and the
5% derate on a mean insertion delay of 665 ps, not from the RTL's logic
depth, so it is to be closed in the clock tree and by useful skew first.

The load from the write queue adds no gate to the look-up of R1 and finds
its word in R2 by compares between flops. The loaded bit joins the
next-closed bit in each source of the forwarded state, so R2's choice of its
second word is no deeper than before, and the fetch and state outcomes of
R2 gain one term each. Without wires the worst slack is +67.9 ps (run S11)
against +6.9 ps for the frozen RTL (run S9). Timing-driven placement in the
frozen outline gives -40.3 ps and -83.2 ps for the two commits of the change
(runs P13 and P14) against -30.4 ps (run P11). The worst placed paths of all
three runs start at the refill drive decision (``driven_r``), whose logic
the load leaves unchanged, and the spread between P13 and P14, whose
netlists differ by one gate on a few paths, shows how much of the change is
placement alone.
