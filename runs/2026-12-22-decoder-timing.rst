.. ==========================================================================
.. 2026-12-22-decoder-timing.rst : decoder re-pipelining, placed setup
.. ==========================================================================

==============================================
Decoder re-pipelining and placed setup at SS
==============================================

After timing-driven placement of the older RTL (run P5) the block missed
setup at SS by 761 ps on about 4,760 endpoints. Nearly every failing path
started at the answer FIFO head (``u_dec.fifo_queue[0]``) or at the refill's
R2 register (``op_queue``) and ended in the 128 queue-state words, the
fetch flags, the write stage or the prefetch-queue pointers, through about
45 logic levels. The encoder's loop and tail read missed as well.

1 Cause and change
==================

The refill engine decided its queue, read the state of that queue through
a 128-way tree and formed the new state word, the write mask and the link
read in one cycle, and the answer decision popped through the 128 pop bits
of the prefetch queues. The decoder and queue-state changes now on the
branch split this work. Every state write passes a commit stage C, so the
128 words load from flops decoded in two groups. The refill reads one
cycle after its request (D1), its R2 outcome is formed for every room
value and only selected by the pop, the FIFO head is a registered one-hot
flag per queue, and the write stage keeps refill and cut-through apart up
to its register. The on-block dequeue latency becomes 6 cycles in every
case, which is the specification's bound (PCP specification, section
3.10). The encoder's range check without the 16-bit borrow (record
"Encoder loop without the borrow chain") is merged with it.

2 Results
=========

Run S8 is ``make synth`` and run P9 is ``make place PLACE_TIMING_DRIVEN=1``
with 3 threads, both on commit 885f4b0. P9 took 1,845 s to its last
checkpoint. The tool lines::

   synth: 88360 cells (81378 logic, 23274 flops, 1616 clock gates, 6980 buffers), 20 macros
   synth: worst slack 46.5 ps, total negative slack 0.0 ps
   [INFO RSZ-0094] Found 1251 endpoints with setup violations.
          0* | ... | -131.473 | ... | u_pipe1.u_qst.r1_state\[0\]/D
       final | ... |  -46.759 | ... | u_pipe0.u_dec.r2_hit/D
   [INFO RSZ-0051] Resized 2529 instances: 10 up, 0 up match, 0 down, 2519 VT
   wns max -44.00
   tns max -258.83
   u_pipe0.e2_word[19]/D (SDFHx1_ASAP7_75t_L)  844.68  577.79  266.89 (MET)
   u_pipe0.e2_word[63]/D (SDFHx1_ASAP7_75t_L)  849.67  740.12  109.56 (MET)

The repair of the worst path swapped 2,519 cells to SLVT (2.6% of
instances, under the cap of 25%). The trial global route had no overflow.
The following table gives the figures before and after.

=============================== =========== ===========
Figure                          P5 (before) P9 (after)
=============================== =========== ===========
Cells after synthesis           87,770      88,360
Synthesis WNS (ps)              -694.0      +46.5
Placed WNS (ps)                 -760.8      -44.0
Placed TNS (ns)                 -2,398.7    -0.259
Failing endpoints, placed       about 4,760 23
Encoder loop, placed (ps)       -83.2       +266.9
Tail-table read, placed (ps)    -287.4      +109.6
=============================== =========== ===========

The five worst placed paths are given in the following table. They all lie
in the refill's read stage, from the queue that R0 reads into R1.

=========================== =============================== =========
Start                       End                             Slack ps
=========================== =============================== =========
``u_pipe0.r1_queue[0]``     ``u_pipe0.u_dec.r2_hit``        -44.0
``u_pipe1.u_dec.driven_r``  ``u_pipe1.u_dec.r1_read[1]``    -39.3
``u_pipe1.u_dec.driven_r``  ``u_pipe1.op_open_queue[0]``    -25.1
``u_pipe1.u_dec.driven_r``  ``u_pipe1.u_dec.r1_read[0]``    -24.3
``u_pipe1.u_dec.driven_r``  ``u_pipe1.op_open_queue[1]``    -23.6
=========================== =============================== =========

The rest of the 23 failing endpoints are ``r1_state``, ``r1_newest``,
``op_open_queue``, one slot-buffer word and one answer pointer, all above
-17 ps. The paths from ``driven_r`` choose R0's queue between the request
and the pick, and that choice then addresses the 128-way reads. It can be
registered one cycle earlier from the same inputs.

3 Not checked
=============

The mutant run was not made on this commit. Clock tree, routing and hold
were not run. The placed stage repaired only the worst path, as CI does.
Slack rests on the register files' typical-only Liberty and is an estimate.
