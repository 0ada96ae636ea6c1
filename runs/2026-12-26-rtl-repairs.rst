.. ==========================================================================
.. 2026-12-26-rtl-repairs.rst : four RTL repairs, their bench cases and the new layout run
.. ==========================================================================

=============================================================================
RTL repairs, their bench cases and the layout from synthesis (S12 onward)
=============================================================================

Four faults were seen at the ports of the RTL of commit c21f2b7 (the RTL
of c7db221, laid out through run F12). Each was mended in the RTL, each
has a bench case that fails on the old RTL and passes on the new one, and
the repaired RTL (commit 6696bd5) went through the flow from synthesis
with the stage margins derived again from the RC estimates' real tails
(specification, section 8.2).

1 Faults and repairs
====================

The faults and their causes:

1. A read answered SLVERR after a core reset returned the register's data
   (ID read 0x5043_5001). ``pcp_csr`` loaded the response data whenever a
   request was pending, also while ``core_rst`` was high. It now loads
   zero for a refused request.
2. A write or read handshaken in the first ``axi_clk`` cycle of a core
   reset with ``rst_n`` low over only two edges was answered OKAY and took
   effect (QSEL read 0x5A after the initialization). ``pcp_axi`` toggled
   the request without looking at ``core_rst``, and the toggle reached the
   core after its reset had ended. ``pcp_axi`` now marks a request
   handshaken while ``core_rst`` is high as refused, and ``pcp_csr``
   answers it SLVERR with zero data and no effect.
3. A QSEL snapshot that replaced a waiting one was VALID about 40 edges
   after the last write. ``pcp_csr`` sent a newer snapshot only after the
   older one was answered, and ``pcp_qst`` restarted the 16-cycle wait at
   every request. The newer request now goes to the pipe at once, the pipe
   drops the older one and keeps its wait.
4. ``enqP_ready`` fell with ``lmwP_ready`` high under spread traffic
   (specification 9.2 listed it). The slot-write buffer drained only its
   oldest entry, which a link return to its macro blocked. Each slot macro
   now writes its own oldest entry, the buffer holds ten entries and
   ``enqP_ready`` stays high while it holds at most five.

Item 4 went through three forms, each simulated outside the bench on the
spread case (``PREFETCH_DEPTH`` 2, 8,000 cycles, 12 seeds, both pipes) and
in two runs of 400,000 cycles (seeds 31 and 32):

======================================== ============ ============ ==========
Buffer                                   Seeds low    Low cycles   Low cycles
                                         (8,000)      (8,000)      (400,000)
======================================== ============ ============ ==========
ring of 8, oldest only, ready at <= 2    10 of 12     48           --
per macro, 8 entries, ready at <= 3      0 of 12      0            5
per macro, 10 entries, ready at <= 5     0 of 12      0            0
======================================== ============ ============ ==========

With ten entries each pipe's buffer held at most four entries in the long
runs. A fall needs link returns and closes on one slot macro on six or
more edges in a row, so the ten-entry form was taken. Synthesis without
wires (run S12) gives 94,756 cells (90,095 in S11, 92,886 with eight
entries) and a worst slack of +60.0 ps (+67.9 ps in S11), on
``u_pipe1.d1_queue[4]`` to ``u_pipe1.op_open_queue[1]``, outside the
buffer.

2 Bench cases
=============

The bench keeps the sign-off's limit of 12 runs, so the cases join
existing runs: ``reset_core`` (faults 1 and 2), ``regs`` (fault 3) and
``workload`` (fault 4, two draws of 8,000 cycles after the workload's own
figures). On the RTL of c21f2b7 with the new bench (``signoff run
--only bench``)::

   fail run/test=reset_core: BENCH FAIL: 24 errors, after: ERROR cycle 4221: AXI read of 000 taken at cycle 4217 and interrupted by the core reset of cycle 4217: SLVERR with RDATA 50435001, expected 0
   fail run/test=regs: BENCH FAIL: 2 errors, after: ERROR cycle 4167: QENQ of queue 8b read at cycle 4163, 36 cycles after the last QSEL write was answered at cycle 4127: VALID 0
   fail run/test=workload: BENCH FAIL: 6 errors, after: ERROR cycle 11373: enq0_ready falls under spread traffic with lmw0_ready held high

The errors of ``reset_core`` include ``QSEL write taken at cycle 11637,
in the core reset from cycle 11634 to 11635: response 0, expected
SLVERR`` and ``QSEL after a write in a core reset over 2 edges (050)
reads 0000005a``. On the repaired RTL the sign-off function checks
(``make function``) pass: bench 16 of 16 items, coverage 100% of lines
and branches, mutants 28 of 30 caught (2 more proved equivalent) and 19 of 20
control.

3 Layout from synthesis
=======================

In the main work tree at commit 6696bd5 (the repaired RTL, with the stage
margins of 131, 96 and 56 ps), ``make THREADS=10 rcx`` ran synthesis
(S12), floorplan, power grid, placement (P25), the tree (C21), global
route (G23) and the ECO's edit (H10). It was stopped as the ECO's whole
route started, and ``make THREADS=12 rcx`` then ran that route on 12
threads in place of 10, since the thread count is no setting of a stage's
result. The stages' checkpoints and figures:

======= ========== ========== ========== ========== ==========================
Run     Time s     WNS ps     TNS ns     Hold ps    Against the last run
======= ========== ========== ========== ========== ==========================
P25     1,879      -116.5     -7.51      --         P23 -109.4 / -17.0
C21     507 + 570  -80.6      -2.09      +13.4 SS,  C17 -101.4 / -11.5,
                                         +4.2 FF    +4.6 FF
G23     637        -70.7      -0.40      +9.6 SS,   G20 -112.9 / -8.67,
                                         -6.2 FF    -133 FF
H10     513        -28.7      --         +5.0       H8 -82.6, +5.0
======= ========== ========== ========== ========== ==========================

The placement's repair kept the larger margin: at 131 ps it found 2,032
endpoints under the margin and ended at -107.0 ps in its own timing,
2,704 cells swapped to a faster threshold (2.5% SLVT). Placement took 31
minutes against 17 for P21, most of it in the timing-driven global
placement's two repair rounds. The tree and its repair gained most:
-80.6 ps after the repair against -101.4 for C17. Global route ran
without overflow (42.2% of the resources used, M2 59.6% at most) and
its repair ended at -70.7 ps (-117.5 ps before it); its worst endpoints:

::

   -70.7 u_pipe1.ret_queue[0] -> u_pipe1.u_dec.r2_hit
   -57.4 u_pipe0.u_dec.fifo_queue[0][0] -> deq0_rsp_ptr[1]
   -46.4 u_pipe0.ret_queue[1] -> u_pipe0.u_dec.r2_hit
   -42.8 u_pipe1.u_dec.fifo_queue[0][6] -> deq1_rsp_ptr[0]
   -15.5 u_pipe0.u_dec.driven_r -> u_pipe0.u_qst.r1_newest[11]

The ECO repaired no slew pin (none over its limit after the 15% margin),
took 14 clock gates from ICGx4 to ICGx8DC, 11 of them on entries of the
slot-write buffers (10 in pipe 0), where each entry's 71 flops hang on one
gate and its copies,
put 512 delay cells at hold endpoints and swapped 866 cells to a faster
threshold, ending at -28.7 ps and +5.0 ps hold in its own timing. 5,546
nets are routed again, 366 of them clock nets.

4 Eight entries again
=====================

CI's floorplan check on a fresh clone of commit 1cf4116 (``.ci/run`` with
an empty HOME) failed on the ten-entry buffer::

   utilization      54.38 % at the floorplan (target 52 %),  61.13 % now
   miss: floorplan utilization 54.38 % is outside 52 to 54 % in the frozen outline of 349 rows

The specification (section 7.1) lets a later netlist fill the frozen
outline up to two points over the 52% target, and the die area is a
locked goal, so the outline cannot grow. The buffer of eight entries with
the ready at three gives 53.63% (``make floorplan`` on a scratch tree), so
the RTL went back to it (commit c731f02). The rare fall of ``enqP_ready``
that ten entries removed is listed (specification, section 9.2, and
``signoff/pending``). The layout run of sections 3 and 5 had by then
reached the ECO's route with ten entries, and was carried to sign-off as a
measure of the repaired RTL at the new margins. A second run of the
eight-entry RTL started from synthesis in a scratch tree.

5 The ten-entry run through its route and swaps (H10, X8)
=========================================================

The ECO's whole route took 6,917 s on 12 threads (H8: 7,498 s on 10), with
a peak of 44.1 GB, beside CI's and the function checks' runs. Its markers
after each of its fourteen rounds, against H8's:

====== ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6
====== ======= ======= ======= ======= ======= ======= =======
H10    84,812  25,971  23,432  3,139   1,398   1,111   730
H8     82,333  26,043  25,972  4,420   2,369   1,571   1,309
====== ======= ======= ======= ======= ======= ======= =======

====== ======= ======= ======= ======= ======= ======= =======
Round  7       8       9       10      11      12      13
====== ======= ======= ======= ======= ======= ======= =======
H10    586     469     359     132     87      72      62
====== ======= ======= ======= ======= ======= ======= =======

On its own extraction the routed ECO gave -35.6 ps and -0.078 ns at SS,
with hold +10.1 ps at SS (H8: -77.4 ps and -1.46 ns). The swap stage (X8)
found 9 pins over their slew limit and one data driver to swap, then
swapped 154 cells in five setup rounds to -20.4 ps and -0.032 ns; its
hold pass found 247 endpoints under the 5 ps margin at a worst of
-3.9 ps and slowed 9 cells, which did not move the worst one::

   swap: before                 worst setup   -35.6 ps, TNS     -78.0 ps, worst hold   -3.9 ps, 9 pins over their slew limit
   swap: after                  worst setup   -20.4 ps, TNS     -31.9 ps, worst hold   -3.9 ps, 0 pins over their slew limit

6 The eight-entry run to the ECO (S13 to H11)
=============================================

In a scratch tree at commit c731f02, ``make THREADS=6 rcx`` ran beside the
ten-entry run's route and sign-off, and was stopped as its whole route
started, since the route could not end inside the session. Synthesis gave
92,777 cells at -3.4 ps without wires (``u_pipe1.u_dec.driven_r`` to
``u_pipe1.op_open_queue[5]``) and 53.63% at the floorplan:

======= ========== ========== ========== ========== ==========================
Run     Time s     WNS ps     TNS ns     Hold ps    Ten entries
======= ========== ========== ========== ========== ==========================
P26     1,775      -95.2      -15.14     --         P25 -116.5 / -7.51
C22     621 + 533  -88.8      -10.19     +13.0 SS,  C21 -80.6 / -2.09
                                         +3.8 FF
G24     773        -49.0      -1.96      -0.7 SS,   G23 -70.7 / -0.40
                                         -17.1 FF
H11     793        -23.5      --         +5.0       H10 -28.7
======= ========== ========== ========== ========== ==========================

Global route ran without overflow (41.7% of the resources used). The ECO
repaired the 5 pins over their slew limit, sized 5 clock gates up, put
647 delay cells at hold endpoints and swapped 1,584 cells, and left 6,311
nets to route again. Its edited database (``7_eco_edit.odb``) is the
point from which the next run of this RTL can route.

7 Sign-off V14 and the own checks on F13
========================================

``make -j2 signoff THREADS=12`` at commit 6696bd5's content ran finish
(F13), its extraction, the views (W12), the sign-off command (V14) and
the own checks. The verdict::

   SIGNOFF FAIL pcp (not signed off): 22 passed; failed: structure, slack, electrical, record; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The failures, and what follows from each:

- ``slack``: setup at SS -20.4 ps on 3 endpoints (answer FIFO to
  ``deq0_rsp_ptr_reg[1]``, ``deq1_rsp_ptr_reg[0]``, ``u_pipe1.u_dec.r2_hit``),
  within the narrowed pending row; hold at FF -3.9 ps on 5 shift endpoints
  (``u_pipe0.u_dec.entries_of[67][10]`` to ``entries_of[119][5]/SI``) in
  both modes, which no pending row covered, so the run failed on it as it
  must. Both are now listed by item.
- ``electrical``: only the pending row ``pcp:electrical:slew/*``, under
  which nothing failed. Slew, capacitance and fanout pass at every corner
  in both modes (worst slew 159.9 ps at SS against 160). The row is removed.
- ``structure``: the lock-up latch is ``scan_lockup_4`` in this netlist
  and the configuration listed ``scan_lockup_1``. The stitching names it
  after its chain; the eight-entry netlist's is ``scan_lockup_3``, which
  the configuration now lists.
- ``record``: cell area, setup slack and cell count moved with the RTL.
  ``runs/signoff.csv`` now holds V14's figures.

Open, against V13: 62 router markers (255), 14 shorts in the routing
check (49), DRC 2 rules and 3 violations (2 and 8), LVS 12 shorts (34).
Clock slew 50.9 ps at TT, port-register skew 21.6 ps at SS, power
212.33 mW at TT, IR drop 1.80% and 1.98%.

The own checks::

   xcheck          PASS     62 s  XCHECK PASS
   scan_shift      PASS    243 s  SCAN PASS 8 chains, 3117 shift cycles
   slvt_share      PASS      7 s  check_cells: 121263 instances, 12760 SLVT (10.5%, cap 25%)
   utilization     FAIL     71 s  miss: floorplan utilization 54.38 % is outside 52 to 54 % in the frozen outline of 349 rows
   rc_correlation  FAIL      2 s  rc_fit: 20196 nets, wire at global route 8.05 % median, 29.87 % 95th percentile (limits 5 and 15): FAIL
   slack_by_stage  FAIL      0 s  slack_by_stage: place: largest loss 683.7 ps against 131, 9 misses

``make views-check`` passed 51 items. The utilization miss is the
ten-entry buffer's (section 4). The RC check's Steiner estimate gave 8.21%
and 34.07% (F12: 9.37% and 38.61%). The tree's margin of 96 ps held on
every endpoint (largest loss 82.9 ps); placement's did not at a scan input
behind hold pads and at seven enables of the slot-write buffers' clock
gates, and global route's at two register-file inputs.

Not run in this record: a sign-off of the eight-entry RTL, which has no
routed database yet; ``make model``; the release bars.
