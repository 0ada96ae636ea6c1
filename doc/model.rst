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
rule. Slot writes, write-queue entries and link-read data are messages,
each in its own channel, delivered in any order the channels allow. A
message that its receiver does not expect is an error: a slot write to an
occupied slot or to a slot that holds no word of the queue, link data for a
readable slot or for a slot that holds no word of the queue, a link write to
a live entry, a link read of an entry not written and a push into a full
write queue. The join-or-close choice of each append is free up to two
offsets, so every pointer difference is covered. Freed pointers may go to
either queue. The model is run twice, with the queues in different pipes
(two write queues in front of one link memory) and with both in pipe 0.

The pipeline model (``model/pcp_pipe.m``) makes one rule one clock edge of
one pipe. It holds the encoder stages E0 to E2 with the forwarding of the
tail-table read, the tail table and the enqueue-state copy with their
enqueue counts, the claim counts, each queue's state word (``hk``, ``nk``,
``hs``, ``hx``, ``exp``, ``open``, ``hl``, ``far``, ``ld``) with its fetch
bit, fetch slot and newest base, the refill engine (pick, R0, R1, and R2
with expand, retire, link read and the load of a far word from the write
queue), the slot macros with link returns and loads taking the write port
first, the slot-write buffer, the write queue with its address copy, the
link reads in flight, the prefetch queues with their write stage,
cut-through, and the request path (D0, D1, D2 and the answer FIFO). A macro
read of an entry that is written at the same edge returns an undefined
word, so any use of it is an error. The registered ready of each port
follows the stated rules. The model runs at two sizes, the second
(``pcp_pipe_far``) with one queue and four pointers so that far words
exist.

2 Sizes and results
===================

Both models use the smallest sizes at which requests collide. The
following table gives the sizes. The far-word run is the pipeline model
with the sizes that ``model/Makefile`` edits in.

=================== ================== =================== ==================
Item                Message model      Pipeline model      Far-word run
=================== ================== =================== ==================
queues              2                  2, one pipe, bank 0 1, bank 0
pointers            5                  3                   4
offsets per run     0 to 2             0 to 1              0 to 1
prefetch depth      1                  2                   2
write queue         2 entries per pipe 32 entries, 3 held  32 entries, 4 held
slot-write buffer   one per slot       8 entries           8 entries
requests in flight  1 per queue        1 on the port       1 on the port
link read latency   unordered          3 cycles            3 cycles
=================== ================== =================== ==================

The following table gives the runs of ``make model`` on the build machine
with the pipeline model that loads far words from the write queue (PCP
specification, section 3.8), with the C compiled with ``-O2 -mcx16``, two
verifier threads per run and one run at a time. The message model is
unchanged by the load. The runs took 6 min 8 s together.

======================= ========== ============= ====== ========
Run                     States     Rules fired   Time   Result
======================= ========== ============= ====== ========
pcp_msg (two pipes)     1,163,892  6,315,496     106 s  no error
pcp_msg_same (one pipe) 1,151,028  6,233,560     100 s  no error
pcp_pipe                201,995    1,392,291     125 s  no error
pcp_pipe_far            150,059    1,059,821     37 s   no error
======================= ========== ============= ====== ========

Before the load, at commit 8c4607f, the two pipeline runs reached 196,771
and 101,327 states in 126 s and 29 s. Most of each run is the liveness
proof, which uses one thread. In the runs at commit 8c4607f the state search
took about 32 s of the 107 s of ``pcp_msg`` and 30 s of the 126 s of
``pcp_pipe``.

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
empty answer    a request is answered empty only while its queue holds no
                pointer that the request could claim
link entries    no link write meets a live entry, every read meets a
                written one, and each written word is read once
expectation     every message and macro write meets a receiver in a state
                that expects it
deadlock        no reachable state in which every enabled rule leaves the
                state unchanged (rumur's default check), and from every
                state a state with no request waiting and one in which
                every pointer is free and no link entry live can be
                reached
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
in place of the four-edge return and six-deep tag line. It has no D3 stage
and no commit stage C (PCP specification, sections 2.3 and 3.5). Every
stage reads a state word as it stands in the cycle of use, which is what the
commit stage's forwarding gives. The request-driven refill reads in the
cycle of D0, one cycle earlier than in the RTL, so that its distance to the
answer is the same as in the RTL.

A run with two requests in flight did not end within five minutes, and
neither did a run with four pointers and one request in flight. The
pipeline model is therefore cut to three pointers and one request in
flight, and at that size no queue ever holds a far word. The far-word run
covers the write queue, the address copy, link reads of the queue's own
words, the far-words bit and the newest base with one queue, and other
queues appear in it only as link returns that take a slot macro's write
port. Far words beside the traffic of a second queue on the prefetch-queue
bus are not checked cycle by cycle (section 5.3). A cover of a low
``enqP_ready``, added for a trial, was not hit in the full state search of
either run, so the models do not check the ready rule. The write queue
alone would need 27 queued words to lower it.

The model finds a word to load in the first two entries of its write queue
in R2, and does not model the move of words from the macros into the head
and skid registers, so it also loads in cycles in which the RTL still waits
for the word to arrive there. The read of a loaded word waits for a look-up
flag taken in R1 (``held``), as the RTL's read waits for its R1 look-up,
because a look-up in R2 alone would let the read and the expansion happen in
a step whose slot read is older than the load. Only the far-word run holds
far words, so only it loads.

5 Findings
==========

5.1 Present design
------------------

No run of section 2 reports an error, and every cover of each run is hit.
At these sizes the reworked design keeps each queue's order and ownership,
never overwrites a live link entry or reads an unwritten one, answers empty
only when it must, and cannot deadlock.

5.2 Planted faults
------------------

Each check was seen to fail on a planted fault. ``make -C model faults``
applies each patch below (``tests/cases/model_NAME.patch``) to a copy of
the models, builds the run named for it and passes only when rumur reports
the error given. Fault runs use one verifier thread, so the first error and
its state count are the same on every run. The following table gives the
faults and the run of ``make -j4 -C model faults`` with the pipeline model
that loads far words from the write queue. At commit 76eb1d2, before the
load, the target took 1 min 29 s with compilation, and two runs gave
identical reports and state counts. The message faults gave the same counts
again, and the pipeline faults up to a few percent more states.

.. list-table::
   :header-rows: 1
   :widths: 22 34 11 21 12

   * - Fault
     - Planted change
     - Run
     - Reported error (property)
     - States, time
   * - msg_fault_head_to_link
     - an open head word that is not fully expanded closes into the write
       queue instead of its slot
     - pcp_msg
     - read of undefined value, the closed word's base already expanded
       (data)
     - 89, 0 s
   * - msg_fault_read_in_wq
     - a link read ignores the write queue's address copy
     - pcp_msg
     - link read of an entry not written (link entries)
     - 1,380, 0 s
   * - msg_fault_next_over_far
     - a close goes into the next slot while far words exist
     - pcp_msg
     - link read of an entry not written (link entries)
     - 17,064, 1 s
   * - msg_fault_retire_stall
     - a fully expanded closed head retires only behind a closed next word
     - pcp_msg
     - deadlock
     - 91,562, 5 s
   * - msg_fault_pop_keeps
     - an answer leaves its prefetch entry in place
     - pcp_msg
     - pointer answered that the queue does not hold (ownership)
     - 1,150, 0 s
   * - msg_fault_join_index
     - a joining pointer is written over the newest offset
     - pcp_msg
     - pointer answered out of order (order)
     - 348, 0 s
   * - pipe_fault_claim_e1
     - the claim check leaves out an append in E1
     - pcp_pipe
     - empty answer while the queue holds a pointer (empty answer)
     - 3,685, 1 s
   * - pipe_fault_forward_one
     - a tail read that meets its write takes the macro's data
     - pcp_pipe
     - read of undefined value (data)
     - 1,818, 0 s
   * - pipe_fault_late_close
     - R1 misses a close that lands in the slot it has read
     - pcp_pipe
     - read of undefined value (data)
     - 13,411, 3 s
   * - pipe_fault_keep_entry
     - a retiring head leaves its slot-write buffer entry live
     - pcp_pipe
     - slot write to a slot that holds no word of the queue
       (expectation)
     - 16,680, 5 s
   * - pipe_fault_no_merge
     - an append and a refill of one queue in one cycle are not merged
     - pcp_pipe
     - read of undefined value in the word being expanded (data)
     - 43,530, 9 s
   * - pipe_fault_open_left
     - an append marks the open head as used up while it still holds one
       pointer
     - pcp_pipe
     - deadlock
     - 22,361, 6 s
   * - pipe_fault_read_in_wq
     - a link read ignores the write queue's address copy
     - pcp_pipe_far
     - link read of an entry not written (link entries)
     - 10,236, 2 s
   * - pipe_fault_far_cleared
     - every link read clears the far-words bit
     - pcp_pipe_far
     - pointer answered out of order (order)
     - 39,782, 4 s
   * - pipe_fault_next_over_far
     - a close goes into the next slot while far words exist
     - pcp_pipe_far
     - invariant "a loaded next word only before far words and behind a
       closed head" (expectation), reached before the link read of an
       entry not written that it gave at 14,514 states without the load
     - 11,355, 2 s
   * - pipe_fault_load_early
     - the read and expansion of a loaded word ignore the R1 look-up and
       the address copy
     - pcp_pipe_far
     - link read of an entry not written (link entries)
     - 15,452, 2 s

Two changes were not caught, and neither is in the target. Both were run
on the pipeline model of commit 8d806a0 with two threads.

- ``pipe_fault_read_in_wq`` on ``pcp_pipe`` gave no error (196,771 states,
  123 s), because no far word exists at three pointers. It is caught only
  in the far-word run.
- ``tests/cases/model_pipe_fault_cut_same.patch`` lets the cut-through go
  beside a refill of its own queue in R2 (PCP specification, section 3.9).
  It gave no error (196,483 states, 123 s). Such a refill either drives the
  bus for a request, and the cut-through still waits, or writes nothing to
  the prefetch queue, or is cancelled in the cut-through's favour. A refill
  of a caught-up open head could only have carried the appended pointer,
  and the merged state word then equals the cut-through's, so the models do
  not distinguish the two. The rule of the specification is kept, and this
  change stays listed as a miss of the models.

5.3 Far words
-------------

The far-word run was chosen from the trials of the following table. Each
is the pipeline model of this branch with its sizes edited, prefetch depth
2, one request in flight, two threads and a limit of 300 s. In each run
without error, covers of a pushed far word, a link read, a link read held
by the address copy, a link read that leaves far words and a link read in
the step that retires the head were hit.

====== ======== ======= ============== ================ ===================
Queues Pointers Offsets States         Time             Result
====== ======== ======= ============== ================ ===================
1      4        0       45,885         14 s             no error, far words
1      4        0 to 1  101,327        29 s             no error, far words
1      5        0       132,485        75 s             no error, far words
1      5        0 to 1  457,039        248 s            no error, far words
2      4        0       over 1,220,000 stopped at 300 s search not finished
2      5        0       over 1,220,000 stopped at 300 s search not finished
====== ======== ======= ============== ================ ===================

One queue with four pointers and runs of up to two pointers, the second
row, is ``pcp_pipe_far``. Two queues with far words did not finish the
state search within five minutes even with runs of one, so far words beside
a second queue's traffic are left to the message model and the testbench.

5.4 Earlier findings
--------------------

The first models, of commit 89a3d44, checked the micro-architecture as it
was then planned, and the pipeline model found two faults in it. A request
that reached the empty check while its pointer's append was in E3 was
answered empty (``tests/cases/model_empty_e3.txt``). A refill selected just
before its open head closed read a slot write still waiting in the
slot-write buffer (``tests/cases/model_refill_slot_pending.txt``), or took
the new open word from E3 and answered its base ahead of the closed word's
pointers (``tests/cases/model_refill_close_race.txt``). The claim check by
enqueue and claim counts, the slot-read forwarding and the merged state
write of section 6 replace the structures that failed. The present models
were not run on that design, and the faults ``pipe_fault_claim_e1``,
``pipe_fault_late_close`` and ``pipe_fault_no_merge`` are the nearest
checks of the present one. The case
``tests/cases/model_head_word_reuse.txt`` was found by the message model on
a plan that wrote every closed word to the link memory (PCP design review,
R1), and ``msg_fault_head_to_link`` plants that plan again.

6 Decisions
===========

The models fix the following rules, each of which the specification now
states in the section named.

#. A closing word goes to one of four places, by the queue's state word
   merged with a refill of the same queue in R2: nowhere when it is the
   open head and fully expanded, the head slot when it is the open head
   otherwise, the next slot when the head is closed, the next word is the
   open word and no far word exists, and the write queue in every other
   case (section 3.2). The new open
   word of a dropped head becomes the head with nothing expanded, and its
   base is cut through when the prefetch queue has room (section 3.9).
#. A far-words bit and a newest base replace any count of far words. After
   a link read more far words exist exactly when the fetched word's next
   base differs from the newest base, which holds because a pointer is
   unique while it is queued (section 2.3).
#. A link read is due when the head is closed and not awaiting its own
   read, the next word is not in a slot and far words exist. Its address is
   the head's next base, or the next word's when a retiring head's next
   word is closed, and it is held while that address is in the write
   queue's address copy. Each queue has one read in flight (sections 3.4
   and 3.8).
#. A fully expanded closed head retires when its next word is closed, when
   no far word exists, or when the read of the next word issues in the same
   step. A refill does not expand a head whose link data has not yet
   returned (section 3.6).
#. E1 takes the E2 register when the previous append was to the same
   queue. Otherwise, when the append before that was to the same queue, it
   takes the word that E2 wrote at the edge of the tail-table read, because
   that read returns an undefined word (section 3.1).
#. A request claims a pointer exactly when the enqueue count that it sees
   differs from the queue's claim count. The count seen includes every
   append accepted at an earlier edge, with the E2 write forwarded and an
   append in E1 added. An append accepted at the same edge as the request
   is taken after it (section 3.5).
#. A refill's slot read takes a link return of the same cycle first, then
   the close of that cycle, then a live slot-write buffer entry, and the
   macro only when none of them holds the word. In R1 the read also takes
   a link return or a close that lands at that edge. A retiring head clears
   its buffer entry (section 3.3).
#. An append and a refill of one queue in one cycle are merged into one
   state write, and R2 takes the open word from E2 only for an append that
   does not close (sections 2.3 and 3.6).
#. Cut-through applies only while the head is the open word and fully
   expanded and the prefetch queue has room, counting the write stage and
   a pop of the same cycle. It gives way to a refill that drives the bus
   for a request, and a background refill on the bus is cancelled in its
   favour (section 3.9).
#. Which closed words reach the link memory depends on refill timing, so
   the port events do not fix them. The reference model gives the words
   under immediate refill, and the interface states what every written
   word must satisfy (PCP interface, section 3).
#. A far word that is still in the head or skid register of the write
   queue when its read is due is loaded into the other slot over the
   link-return bus, in a cycle without a link return. It is still written
   and read back, and the read, issued once the write is accepted, is the
   first step that may expand the loaded word (sections 3.4 and 3.8).

7 Running
=========

``make model`` (``make -C model``) writes each run's model into
``build/model/``, generates and compiles its C, runs it with two verifier
threads and a limit of five minutes, and fails unless rumur reports no
error. It then runs the reference model's self-test. ``make -C model
faults`` copies both models into ``build/model/fault_NAME.d/``, applies the
patch, builds the run named for the fault with one thread, and fails unless
rumur reports an error that contains the expected text. The models take
about four and a half minutes with ``-j2`` and the faults about one and a
half with ``-j4``, four threads in each case. Both run outside CI.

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

The load of far words from the write queue (PCP specification, section 3.8)
changes neither the written words nor the answers, only when they come, so
the reference model has no part for it and is unchanged.
