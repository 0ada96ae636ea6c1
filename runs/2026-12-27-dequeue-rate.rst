.. ==========================================================================
.. 2026-12-27-dequeue-rate.rst : dequeue rate under spread traffic
.. ==========================================================================

=============================================================================
Dequeue rate under spread traffic
=============================================================================

Under spread traffic whose runs hold one pointer each, with ``lmwP_ready``
high and each request following its queue's enqueue by a fixed lag, the
dequeue ports take fewer than one request a cycle. This record adds the
testbench run that measures it, finds the limit in the link read port that
the refill engine leaves idle, and gives two changes of the refill engine
that were tried on the RTL of commit ce08836 and not kept. Nothing of the
RTL changed.

1 Test
======

The testbench's run ``deq_rate`` (``make deq-rate``, PCP verification,
section 4) drives two forms of 20,000 cycles at depth 2: each pipe over
its 128 queues with requests 1,200 cycles after the enqueue, and over the
64 queues of tail-table bank 0 with requests 600 cycles after. A queue has
a credit of two requests, and regains one every 12 cycles. A refused cycle
counts as justified when the port's oldest unanswered request, in that
cycle or one of the two before, had been taken without credit. Any other
refused cycle fails the run. The run stays out of the sign-off bench's
twelve runs while it fails, since the mutant and gate-level checks need
every run to pass.

On the RTL of ce08836 the run fails at seeds 1 to 3:

===== ======================== ======================== =========================
Seed  128 queues, lag 1,200    bank 0, lag 600          Unjustified refused
      (deq0 / deq1)            (deq0 / deq1)            cycles, per port
===== ======================== ======================== =========================
1     0.9884 / 0.9865          0.9677 / 0.9704          196, 218; 416, 385
2     0.9859 / 0.9879          0.9685 / 0.9680          213, 188; 426, 420
3     0.9854 / 0.9848          0.9682 / 0.9694          207, 242; 392, 400
===== ======================== ======================== =========================

``enqP_ready`` stays high in both forms, and every answer is checked.

2 Diagnosis
===========

A probe bound into the decoder (outside the testbench) counted, over cycles
15,000 to 20,000 of each form at seed 1 on pipe 0:

================================== ================ ================
Count per 5,000 cycles             128 queues       bank 0
================================== ================ ================
refill steps                       5,000            5,000
steps that retire a word           4,915            4,843
link reads issued                  4,879            4,846
queues eligible, mean              60.0             28.0
================================== ================ ================

With runs of one pointer nearly every word is a far word, so each answer
needs one retirement and one link read: 0.993 reads an answer in the first
form and 1.00 in the second. A step retires at most one word and issues
at most one read, and the engine takes a step in every cycle, so the read
port issues a read only in cycles whose step has one to issue (97.6% and
96.9% here). Each cycle without a read loses an answer for good, because
the offered rate is one request a cycle. The rate of the second form can
pass the read port's share of cycles in no design, since every answer
needs a read.

3 Changes tried
===============

Both changes keep the rest of the refill engine and were run with the same
test at seed 1 and with the probe's copy of the spread traffic at seeds 1
to 3.

Chained reads. A step that uses up the head and the next word retires
both, and issues the read of the word after them, which becomes the head.
A read whose word becomes the head with far words behind it is tagged, and
when it lands, the read of its successor issues at once from the returned
next base, with no step. The state's next-closed and far-words bits are
then written directly, which the chain does only while no stage of the
encoder or the refill engine holds the queue. The line of link tags keeps
each queue's newest base so that the far-words bit stays exact, a second
look-up port of the write queue's address copy checks the chained address,
and R1 of the cycle before keeps the port and the return budget free for
it. The run still failed, at seed 1 with 0.9887 / 0.9904 in the first form
and 0.9727 / 0.9688 in the second, and 137 to 443 unjustified refused
cycles a port. The probe's copy of the traffic gave 0.9872 to 0.9894 and
0.9686 to 0.9724 at seeds 1 to 3. Each chained read took the port from the
step in R2, whose read was then held back, so the port issued no more
reads than before.

Chained reads that wait. The same, with the chained read held in a
register until a cycle in which R2 issues no read, and with no chain while
the register is full. Both forms fell to 0.786 to 0.794 at seed 1 (0.789
to 0.795 with the probe's traffic at seeds 1 to 3): the register waited
behind the steps' reads, and the queues whose reads it held ran dry.

4 What a mend needs
===================

The read port must issue a read in every cycle in which any queue has one
due. That needs a queue of due reads fed by the steps and by chained reads
at link returns, in place of a read decided in R2, beside the step that
retires two words. Even so the second form reaches one request a cycle
only while the port never idles. The open item stands in specification
9.4 and in the pending row ``deq_rate_spread``.
