.. ==========================================================================
.. 2026-12-26-eight-entry-route.rst : the eight-entry RTL routed, swapped and signed off
.. ==========================================================================

=============================================================================
The eight-entry RTL routed and signed off (H11 to V15)
=============================================================================

The RTL of commit c731f02 (eight-entry slot-write buffer) had run from
synthesis through the ECO's edit (S13 to H11, record "RTL repairs, their
bench cases and the layout from synthesis"). This record routes it,
changes the swap stage's hold pass, and signs the result off.

1 A hold margin of its own for scan inputs (H12, stopped)
=========================================================

Sign-off V14 missed hold by 3.9 ps at FF on 5 shift endpoints
(``u_pipe0.u_dec.entries_of[67][10]/QN`` to ``entries_of[119][5]/SI``):
the ECO's pads had left that path at +5.0 ps on the global route's
estimate, and it lost 8.9 ps to its routed wires. A shift path from one
flop's QN to the next flop's SI has no cell for the swap stage to slow.

H12 gave scan inputs a hold margin of 15 ps in the ECO's pad pass (other
endpoints kept 5 ps) on G24's database. The pass found 6,743 endpoints
under their margins and padded 6,731, against 647 delay cells in H11::

   hold pads: pass 1, 6743 endpoints under the 5 ps hold margin (scan inputs 15 ps); 6731 padded, 12 without setup room for the least delay cell, 0 ports left to the resizer

Ten times the delay cells would crowd the route that already ends with
markers, for a loss that only a few paths take. H12 was stopped before its
route, the change was taken back, and H11's edited database, whose stamp
is that of the reverted inputs, went on to its route.

2 The swap stage's hold pass slows scan flops (X9, trial)
=========================================================

The swap stage's hold pass slows cells on the fastest path of each
endpoint under its 5 ps margin, one threshold step a cell. On F13's input
(H10's routed database and its extraction, the ten-entry RTL) it slowed 9
cells and left the worst hold at -3.9 ps (X8). Two causes kept it off the
shift paths:

- ``drives_clock`` looked each cell up with ``findInst``, which misses
  every name with a bus index, since the database keeps the escapes of
  the brackets. Every such cell, all flops among them, counted as a clock
  driver and was skipped. It now finds the cell through the timer.
- The pass skipped every sequential cell. A scan flop (SDFH) may now take
  the slower threshold (LVT to RVT; the SLVT flops are barred by the cell
  list), where the setup slack through its outputs and at its D and SI
  inputs keeps the setup margin, the endpoint's hold improves, and the
  hold slack at its own inputs stays at least the lower of its old value
  and the margin. The scan enable SE is left out of the input slack: each
  sign-off mode holds it constant, and with scan_en free it reads about
  -130 ps of setup there.

X9 ran the changed stage on the same inputs as X8 (a scratch folder,
2 threads, beside H11's route). The setup rounds were X8's; the hold pass
slowed 265 cells, nearly all of them scan flops::

   swap: hold round 1: 247 endpoints under 5 ps, 265 cells slowed, worst hold -0.1 ps
   swap: hold round 2: 6 endpoints under 5 ps, 0 cells slowed, worst hold -0.1 ps
   swap: after                  worst setup   -20.4 ps, TNS     -31.9 ps, worst hold   -0.1 ps, 0 pins over their slew limit

X9's database was not finished or signed off; it shows the pass on a
known case. The 6 endpoints left under the margin had no cell that the
pass could slow within the setup margin.

3 The ECO's whole route of H11, nineteen rounds
===============================================

``make THREADS=12 rcx`` at commit 98cc701's flow routed H11's edited
database from its guides in 10,715 s on 12 threads, with a peak of
44.0 GB (part of it beside X9). The route's rounds go from 14 to 19
(``ECO_DRT_ITERATIONS`` 13 to 18), since H10's markers still fell by a
sixth a round at its end. The markers after each round:

====== ======= ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6       7
====== ======= ======= ======= ======= ======= ======= ======= =======
H11    81,220  23,895  22,323  3,270   1,724   1,299   1,089   993
H10    84,812  25,971  23,432  3,139   1,398   1,111   730     586
====== ======= ======= ======= ======= ======= ======= ======= =======

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Round  8       9       10      11      12      13      14      15      16      17      18
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
H11    655     408     272     205     197     192     179     168     120     120     44
H10    469     359     132     87      72      62      --      --      --      --      --
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Rounds 11 to 17 took 5 to 10 minutes each, mostly on one thread; round
18 took the markers from 120 to 44. At round 13, where H10 stopped,
H11 had 192.

4 Swaps and finish (X10, F14)
=============================

On its own extraction the routed ECO gave -16.4 ps and -0.128 ns at SS,
with hold +8.7 ps at SS (H10's route: -35.6 ps and -0.078 ns). The swap
stage (X10) found 17 pins over their slew limit and swapped 2 data
drivers, then 204 cells in five setup rounds to -0.3 ps on one endpoint;
its hold pass, with the change of section 2, found 225 endpoints under
the 5 ps margin at a worst of +0.2 ps and slowed 229 cells, to +4.0 ps::

   swap: before                 worst setup   -16.4 ps, TNS    -127.7 ps, worst hold    0.2 ps, 17 pins over their slew limit
   swap: setup round 5: 3 paths under 5 ps, 10 cells swapped worst setup    -0.3 ps, TNS      -0.3 ps, worst hold    0.2 ps, 12 pins over their slew limit
   swap: hold round 1: 225 endpoints under 5 ps, 229 cells slowed, worst hold 4.0 ps
   swap: after                  worst setup    -0.3 ps, TNS      -0.3 ps, worst hold    4.0 ps, 12 pins over their slew limit

The stage's hold and slew are judged with scan_en free, and 12 pins stay
over their slew limit there. Finish (F14) and its extraction gave
-0.3 ps at SS and +8.7 ps of hold at SS, 18,593.1 um2 of cells, and
port registers within 22.1 ps of their mean arrival on ``clk`` and
5.2 ps on ``axi_clk``.

5 Sign-off V15 and the own checks on F14
========================================

``make -j2 signoff THREADS=12`` at commit 98cc701's content (RTL of
c731f02) ran the views (W13), the sign-off command (V15) and the own
checks, after F14. The verdict::

   SIGNOFF FAIL pcp (not signed off): 23 passed; failed: slack, electrical, record; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The failures, and what follows from each:

- ``slack``: setup at SS -0.255 ps on 1 of 52,613 endpoints
  (``u_pipe0.u_dec.fifo_queue[0][4]`` to ``deq0_rsp_ptr_reg[5]``), under
  its pending row; every cell between the two LVT flops of that path is
  SLVT. Hold is met at every corner (+3.95 ps at FF, +8.7 ps at SS), so
  the two hold rows were pending with nothing under them, which fails the
  check as it must. They are removed.
- ``electrical``: slew over the 160 ps limit on 5 pins at SS (worst
  ``_130255_/A2`` 173.6 ps, on the net of ``_130253_``, a NAND2xp5 already
  SLVT that drives four inputs) and on 7 pins at FF (worst
  ``_120115_/A2`` 164.4 ps), the same in both modes. The swap stage saw
  17 pins with scan_en free and mended 5 by threshold swaps; the rest need
  a larger driver on the routed database. V14 met slew everywhere.
- ``record``: setup slack and cell count moved with the RTL and the flow;
  ``runs/signoff.csv`` now holds V15's figures.

``structure`` passes with the lock-up latch ``scan_lockup_3``. Open: 44
router markers, of which the routing check fails 8 rule items (mostly at
x 316 to 324 um, y 20 to 28 um in pipe 1 and at x 97 um in pipe 0) and 4
shorts (V14: 14); DRC 3 rules with 12 violations (M4.AUX.3 4, M4.S.1 6,
M4.S.2 2; V14 2 and 3); LVS 4 shorts (V14: 12), among them VDD to
net46324 and VSS to net46355. The pending rows of routing, DRC and LVS
now name these items (``rules/*`` and ``shorts``, ``rule/*``,
``shorts``) in place of the whole checks. Clock slew 51.1 ps at TT,
port-register skew 18.3 ps at SS, power 211.52 mW at TT, IR drop 1.80%
and 1.98%. The function checks in the same run: bench 16 of 16,
coverage 100% of lines and branches, mutants 100% and 95% of control
(the ``snap_held`` survivor).

The own checks::

   xcheck          PASS     52 s  XCHECK PASS
   scan_shift      PASS    237 s  SCAN PASS 8 chains, 3076 shift cycles
   slvt_share      PASS      7 s  check_cells: 119338 instances, 10900 SLVT (9.1%, cap 25%)
   utilization     PASS     70 s  utilization      53.63 % at the floorplan (target 52 %),  64.16 % in the final database
   rc_correlation  FAIL      3 s  rc_fit: 20108 nets, wire at global route 7.82 % median, 30.68 % 95th percentile (limits 5 and 15): FAIL
   slack_by_stage  FAIL      0 s  slack_by_stage: place: largest loss 687.9 ps against 131, 7 misses
   views_check     FAIL    437 s  fail finish                 the part stopped early, see build/views/check/flat.log

The views read-back failed because a second ``make views-check``, run
in the same tree at the same time, wrote the same logs in
``build/views/check``. Run alone on the same views afterwards, ``make
views-check`` passed 51 of 51 items (W13). The RC check's Steiner
estimate gave 8.21% and 34.15% (F13: 8.21% and 34.07%). The margins of
the tree (largest loss 56.9 ps against 96) and of global route (54.7 ps
against 56) held on every endpoint; placement's did not at two scan
inputs behind hold pads, four enables of pipe 1's slot-write buffer
clock gates and ``u_pipe0.u_enc.e0_valid``.

Not run in this record: ``make model``; the release bars.

6 CI on a clean checkout
========================

``.ci/run`` on a fresh clone of commit 4ff0cb5 with an empty HOME, beside
the views read-back, ended with exit code 0 in about 27 minutes: the
function checks (design 14 of 14, bench 16 of 16 in 507 s, coverage 5 of 5,
mutants 2 of 2), synthesis, floorplan and the floorplan check, power grid,
placement, the bad cases of the floorplan check, of the gates before
placement and of the swap stage's wire check, and the early run on the
placed database (placement, exceptions, constrained, sdc pass).
