.. ==========================================================================
.. model.rst : protocol models, their results and decisions
.. ==========================================================================

=============================
PCP protocol models
=============================

1 Models
========

The order and ownership of every queue's pointers across the encoder,
prefetch slots, write queue, link memory and decoder are checked with two
Murphi models, run with rumur. Both carry a reference of every pointer's
owner and of each queue's order. An answer must be the oldest pointer of
its queue, and an empty answer is allowed only while the queue holds no
pointer that the request could claim.

The message model (``model/pcp_msg.m``) makes every unit step one atomic
rule. Slot writes, write-queue entries, link-write completions and link-read
data are messages, each in its own channel, delivered in any order the
channels allow. A message that its receiver does not expect is an error: a
slot write to a present slot or to a slot that holds no word of the queue,
link data for such a slot, a completion for a queue with no word in the
write queue, a link write to a live entry and a link read of an entry not
written. The join-or-close choice of each append is free up to two offsets,
so every pointer difference is covered. Freed pointers may go to either
queue. The model is run twice, with the queues in different pipes (two write
queues in front of one link memory) and with both in pipe 0.

The pipeline model (``model/pcp_pipe.m``) makes one rule one clock edge of
one pipe. It holds the encoder stages E0 to E3 with forwarding from the last
two E2 results, the tail table and the enqueue-state copy, the per-queue
state of the micro-architecture (``open``, ``otot``, ``hk``, ``nk``, ``hs``,
present bits, ``exp``, ``nwq``, ``nlink``, ``fetch``), the refill engine
(select, read, expand, fetch and retire), the slot macros with link returns
taking the write port first, the merging slot-write buffer, the write queue
with its done pulse, the link read pipeline of four cycles, cut-through, and
the request path (port register, request queue, answer). A macro read of an
entry that is written at the same edge returns an undefined word, so any use
of it is an error. The registered ready of each port follows the stated
rules.

2 Sizes and results
===================

Both models use the smallest sizes at which requests collide. The
following table gives the sizes.

=================== ================== ===================
Item                Message model      Pipeline model
=================== ================== ===================
queues              2                  2, one pipe, bank 0
pointers            5                  3
offsets per run     0 to 2             0 to 1
prefetch depth      1                  2
write queue         2 entries per pipe 32 entries, 3 held
slot-write buffer   one per slot       8 entries
requests in flight  1 per queue        1 on the port
link read latency   unordered          3 cycles
=================== ================== ===================

The following table gives the runs on the build machine (C compiled with
``-O2 -mcx16``, run of 22 December 2026).

==================== ======== ========== ============= ====== ========
Run                  Commit   States     Rules fired   Time   Result
==================== ======== ========== ============= ====== ========
pcp_msg (two pipes)  e16f503  1,163,892  6,315,496     179 s  no error
pcp_msg (one pipe)   e16f503  not run
pcp_pipe             b1fdafd  196,771    1,363,995     182 s  no error
==================== ======== ========== ============= ====== ========

The message model ran with one verifier thread and the pipeline model with
two. The one-pipe run of the message model and the mutants of
``make -C model mutants`` have not been run on these models, so neither
model has yet been seen to fail on a planted fault in its present form.

3 Properties
============

Both models check the properties of the following table.

=============== ==========================================================
Property        Check
=============== ==========================================================
ownership       an answered pointer is held by the answering queue, and
                each pointer is answered once
data            the answered pointer is the one enqueued, never an
                undefined or stale copy
order           answers of one queue follow its enqueue order
link entries    no link write meets a live entry, every read meets a
                written one, and each written word is read once
expectation     every message and macro write meets a receiver in a state
                that expects it
deadlock        message model: from every state, a state with no request
                waiting and one in which every pointer is free and no link
                entry live can be reached; pipeline model: no request
                waits more than 24 cycles in which the link write port is
                not stalled
=============== ==========================================================

Answered pointers are undefined in every word that still holds them,
because the decoder never reads them again. A fault that reads one again
still shows as a read of an undefined value, and the state count stays
small.

4 What the models leave out
===========================

The message model leaves out cycle timing, the encoder and refill
pipelines, the enqueue-state copy (the decoder reads the open word
directly), cut-through, the error path for the other pipe's queues, reset
and table initialization.

The pipeline model leaves out the other pipe, the error path, counters and
snapshot, reset and table initialization, tail-table bank 1 and the
latency limit of the interface (section 4.3). Its link read takes 3 cycles
in place of the four-edge return and six-deep tag line. A run with two
requests in flight did not end within five minutes, and neither did a run
with four pointers and one request in flight. The model is therefore cut
to three pointers and one request in flight. With three pointers no queue
ever holds a far word, so the write queue, the address copy, link reads of
the queue's own words, the far-words bit and the newest base are not
exercised, and ``enqP_ready`` never falls. The coverage points for a fetch
held by the write queue, a fetch and retire in one step, a fetch of the
word after the next, a fetch that leaves far words, a slot read forwarded
from a link return, a waiting answer's queue picked first and a low
``enqP_ready`` were removed, because they cannot be reached at this size.
These paths are checked only by the message model and the testbench.

5 Findings
==========

The message model found no fault in the close destinations, the link read
rule (``nlink`` > 0) or the in-order write queues, with pointers reused in
the same pipe and in the other. The pipeline model found the two faults
below in the micro-architecture as first stated. Both are fixed in the
model as the decisions of section 6, and each counterexample is a directed
test.

The empty check missed an append in E3. Per-queue state takes an append
only at the end of E3, so a request that reaches the head of the request
queue while its pointer's append is in E3 sees no pointer. With the
enqueue at cycle 0 and the request at cycle 2, the answer was empty
(``tests/cases/model_empty_e3.txt``).

The refill read could use the wrong word when the open head closes. The
refill engine selects a queue from registered state and reads it in the
next cycle. Two sequences fail:

- The open head closes into the head slot between the select and the
  read. The slot write still waits in the slot-write buffer, so the read
  meets an absent entry or one written in the same cycle
  (``tests/cases/model_refill_slot_pending.txt``).
- The open head closes in the cycle of the read. The enqueue-state read is
  forwarded from E3, whose word is the new open word, so its base is put
  into the prefetch queue ahead of the closed word's pointers
  (``tests/cases/model_refill_close_race.txt``).

The message model also showed that the count of a queue's words in the
write queue counts a word until its done pulse, one cycle after the link
memory accepts it. The count can therefore exceed the write queue's entry
count by one, and needs 6 bits for 32 entries.

6 Decisions
===========

The models fix the following rules. They belong in the specification.

#. A closing word goes, by the per-queue state after the decoder's update
   of the same cycle, to: nowhere when it is the open head and fully
   expanded (the new open word becomes the head with ``exp`` 0); the head
   slot when it is the open head otherwise; the next slot when the head is
   closed and the next word is the open word; the write queue in every
   other case.
#. A link read issues only while ``nlink`` > 0. Its address is the head
   word's next base and its data goes to the other slot. The read may issue
   while the head is fully expanded.
#. A fully expanded closed head retires only when its successor is known:
   the next word is closed and owned by a slot (present, in the slot-write
   buffer or being fetched), or no far word exists. A fetch and a retire may
   happen in one refill step. The head may then be a slot whose link data
   has not returned, and the refill waits for its present bit.
#. E2 forwards from its last two results, newest first. An E1 read of an
   entry written by E3 at the same edge is never used.
#. A request is answered empty only when its queue's prefetch queue is
   empty, the head is not a closed word, the open word is absent or fully
   expanded, and no append of that queue is in E0 to E3.
#. A refill read of a closed head whose present bit is clear is cancelled,
   and the queue is selected again later. A refill whose head changed from
   open to closed at or after its read writes nothing. A refill read of an
   enqueue-state entry that E3 writes at the same edge takes E3's new open
   word, which is right only when that append does not close the head.
#. Cut-through applies only when the head is the open word and was fully
   expanded before the append, the prefetch queue has room, and the refill
   engine does not write the prefetch queue in that cycle.
#. A request and an enqueue for one queue at the same edge are taken
   request first.
#. Which closed words reach the link memory depends on refill timing. The
   reference model gives the words under immediate refill. Every word that
   the PCP writes to the link memory must equal one of the closed words of
   the reference, and no link address is written twice without a read of
   it in between.

7 Running
=========

``make -C model`` generates the C of each model into ``build/model/``,
compiles it, runs it with a limit of five minutes and fails unless the
verifier reports no error. It then runs the reference model's self-test.
``make -C model mutants`` runs the mutants of section 2. The models take
about four minutes together and the mutants about one, both outside CI.

8 Reference model
=================

``model/pcp_ref.py`` follows the interface: per-queue run compression with
the link-word rule, the closed words and where each one goes, queue order,
empty and error answers and dropped transfers. It reads a case file of
port events (cycle, port, queue, pointer, with ``-`` for a request) and
prints the closed words and the expected answers. ``--self-test`` checks
fixed vectors (a run of eight, a difference across the wrap of 2^16, runs
of one, a dropped open head, the other pipe and same-edge order) and fails
when ``--expect-word`` gives a wrong word for the first vector.
