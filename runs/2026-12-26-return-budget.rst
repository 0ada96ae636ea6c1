.. ==========================================================================
.. 2026-12-26-return-budget.rst : return budget for the slot-write buffer
.. ==========================================================================

=============================================================================
Return budget for the slot-write buffer (S14 onward)
=============================================================================

``enqP_ready`` fell with ``lmwP_ready`` high when a pipe's traffic stayed in
one tail-table bank, so that its closes and link returns shared the bank's
two slot macros. The RTL of commit c731f02 kept ``enqP_ready`` high only
while the slot-write buffer held at most three of its eight entries, a
margin for the five appends that can still close after the decision. Link
returns that took one macro on most edges kept its entries from draining
while closes to the same macro added more, and the buffer passed three
entries.

1 Bench case
============

The ``workload`` run's spread test gained two draws of 20,000 cycles, one
confined to each bank (64 queues per pipe, requests 210 cycles after the
enqueue, runs of one pointer, ``PREFETCH_DEPTH`` 2). On the RTL of c731f02
they fail at every seed tried:

===== ============== ============== ======================
Seed  Bank 0 draw    Bank 1 draw    Verdict
      low (enq0/1)   low (enq0/1)
===== ============== ============== ======================
1     4 / 1          0 / 0          FAIL, 5 ready errors
2     4 / 2          1 / 3          FAIL, 10 ready errors
3     0 / 3          0 / 0          FAIL, 3 ready errors
===== ============== ============== ======================

The same draws also showed a testbench error, a written run that "closed as
its head or next word". The scoreboard dropped a fully answered word from
the words ahead 4 cycles after its last answer, while the interface
(section 3) lets a head stay until the word after it is known on the
block. The scoreboard now counts such a word as ahead until a pointer of
the word after it is answered (PCP verification).

2 Forms tried
=============

Each form was simulated with the bench's ``workload`` run at seeds 1 to 6
or 1 to 12, built without optimization, and with a copy whose spread draws
were lengthened to 100,000 cycles (all queues) and 200,000 cycles (bank 0),
at seeds 21 to 24. A probe bound into each pipe counted transfers, link
reads and the buffer's entries per 2,000 cycles.

============================================ ========== ========== ===================
Form                                         Low        Low        Dequeue port,
                                             (workload) (long)     bank draw
============================================ ========== ========== ===================
ready at <= 3 entries (c731f02)              18 (3)     --         about 0.99
ready from entries plus returns due          0 (12)     1          about 0.99
(a1520fc)
returns due over six cycles, reads held      0 (6)      --         about 0.95, drain
while their macro has waiting entries                              7 times longer
ready at <= 3, reads held while their macro  0 (3)      --         drain 4 times
waits or has three returns on the tag line                         longer, watchdog
returns due, return budget of seven, no      0 (6)      --         0.81 in one 2,000-
entry reuse                                                        cycle window
return budget of eight with entry reuse      0 (6)      0          about 0.99
(ce08836)
============================================ ========== ========== ===================

Low counts the cycles in which ``enqP_ready`` fell, summed over the seeds
(their number in parentheses); a drain is the time to empty the queues after
a spread draw, against the older RTL.

The returns-due rule (a1520fc) rests on the fact that a close adds an entry
only in a cycle in which a link return lands, so it counted the returns due
over the cycles of the closes that a high ready still admits. It left one
low cycle in 1.6 million pipe-cycles of bank traffic. The forms that held
link reads back whenever a macro was busy cut the refill engine's reads,
and under bank traffic the queues then grew faster than they drained.

The form taken (commit ce08836) moves the bound into the refill engine. A
waiting close may take the entry that its macro drains at the same edge, so
the entries grow only when a return lands. R1 holds a link read or a load
back while the entries, the returns on the tag line and one that R2 may
issue reach eight, so their sum never passes eight and the buffer never
fills. ``enqP_ready`` keeps no margin for the buffer and depends on the
write queue alone (specification, sections 3.3 and 4.1). The budget holds
reads back only while the buffer holds entries and the tag line is nearly
full, which spread traffic meets rarely. The other eleven bench runs pass on
it, and both overflow assertions still fire on their forced overflow
(``make assert-fails``).

3 Dequeue rate under bank traffic
=================================

The long bank draws show a limit that the change leaves as it was. Once a
pipe's queues of one bank lengthen, every word is a far word, link reads
climb to about 0.97 a cycle and the dequeue port takes about 0.96 requests
a cycle, so the queues keep growing until the traffic stops. The RTL of
c731f02 and a1520fc give the same figures (0.99 over 20,000 cycles). It is
listed in ``signoff/pending`` (``deq_rate_bank``).

4 Layout
========

The RTL of ce08836 went through the flow from synthesis with the flow and
margins of run S13 onward (commit 98cc701):

===== ============================================= =================
Run   Result                                        Against S13 to G24
===== ============================================= =================
S14   92,888 cells, worst slack +13.2 ps without    92,777, -3.4 ps,
      wires, floorplan utilization 53.72%           53.63%
P27   -83.1 ps, TNS -10.49 ns at SS                 P26 -95.2, -15.14
C23   -69.8 ps, TNS -5.42 ns; hold +0.6 ps SS,      C22 -88.8, -10.19;
      -30.2 ps FF                                   +13.0, +3.8
G25   -54.1 ps, TNS -1.53 ns; hold -5.4 ps SS,      G24 -49.0, -1.96;
      -29.3 ps FF; no overflow                      -0.7, -17.1
===== ============================================= =================

The hold at FF after the tree is 34 ps worse than C22's. The ECO's edit
(H13) repaired it on the global route's estimate with 593 delay cells at
endpoints (H11: 647) and 1,290 threshold swaps, to -14.9 ps of setup and
+5.0 ps of hold with ``scan_en`` free, and wrote its database in 605 s.
Its whole route of 19 rounds on 12 threads started at once (round 0: 82,385
violations, round 1: 25,588, each about 20 minutes) and was stopped
unfinished, so the swap stage, finish and sign-off of this RTL have not
run. The run resumes from the edit's database.

5 Not run
=========

The ECO's whole route of H13 and everything after it (swap stage, finish,
sign-off, views) have not run on the RTL of ce08836. The Murphi pipeline model still has the older buffer and ready rule
(``model_slot_buffer`` in ``signoff/pending``). The longer draws ran only
outside the bench, on copies built without optimization.
