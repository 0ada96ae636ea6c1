.. ==========================================================================
.. 2026-12-27-return-budget-route.rst : the return-budget RTL routed and signed off
.. ==========================================================================

=============================================================================
The return-budget RTL routed and signed off (H13 to V16)
=============================================================================

The RTL of commit ce08836 (return budget for the slot-write buffer) had run
from synthesis through the ECO's edit (S14 to H13, record "Return budget
for the slot-write buffer"), and H13's whole route had been stopped in its
third round. This record routes H13's edited database again from its
guides, runs the swap stage and finish, and signs the result off. The flow
is that of commit 98cc701, unchanged.

1 The ECO's whole route (H13)
=============================

``make THREADS=12 rcx`` started the route from the edit's database, whose
stamp was unchanged. It took 10,198 s on 12 threads with a peak of
44.1 GB, in the same 19 rounds as H11. The markers after each round:

====== ======= ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6       7
====== ======= ======= ======= ======= ======= ======= ======= =======
H13    82,385  25,588  23,270  3,757   1,632   1,047   849     684
H11    81,220  23,895  22,323  3,270   1,724   1,299   1,089   993
====== ======= ======= ======= ======= ======= ======= ======= =======

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Round  8       9       10      11      12      13      14      15      16      17      18
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
H13    610     442     341     253     194     177     140     76      44      74      23
H11    655     408     272     205     197     192     179     168     120     120     44
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The route left 23 markers::

   eco_route: 23 routing markers left for sign-off's DRC to list

2 Swaps and finish (X11, F15)
=============================

On its own extraction the routed ECO gave -7.9 ps and TNS -25.3 ps at SS,
with hold +11.1 ps at SS and -0.1 ps at FF (H11's route: -16.4 ps and
-127.7 ps). The swap stage (X11) found 28 pins over their slew limit with
``scan_en`` free and swapped 2 data drivers, then 86 cells in five setup
rounds to -5.7 ps, after which no cell on the worst paths had a faster
threshold left. Its hold pass slowed 233 cells, nearly all of them scan
flops, to +3.3 ps::

   swap: before                 worst setup    -7.9 ps, TNS     -25.3 ps, worst hold   -0.1 ps, 28 pins over their slew limit
   swap: setup round 5: 2 paths under 5 ps, 0 cells swapped worst setup    -5.7 ps, TNS      -7.2 ps, worst hold   -0.1 ps, 20 pins over their slew limit
   swap: hold round 1: 213 endpoints under 5 ps, 233 cells slowed, worst hold 3.3 ps
   swap: after                  worst setup    -5.7 ps, TNS      -7.2 ps, worst hold    3.3 ps, 20 pins over their slew limit

Finish (F15) and its extraction gave -5.7 ps and TNS -7.2 ps at SS, hold
+13.6 ps at SS, 18,711.8 um2 of cells, and port registers within 21.9 ps
of their mean arrival on ``clk`` and 5.1 ps on ``axi_clk``::

   figure port_registers_clk   670 registers, 430.1 to 468.4 ps, mean 446.5, farthest 21.9 ps from it
   figure port_registers_axi_clk 66 registers, 467.0 to 475.0 ps, mean 472.1, farthest 5.1 ps from it

3 Sign-off V16 and the own checks on F15
========================================

``make -j2 signoff THREADS=12`` at commit 007c50d's content (RTL of
ce08836, flow of 98cc701) ran the views (W14), the sign-off command (V16)
and the own checks, after F15. The verdict::

   SIGNOFF OPEN pcp (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item stands under a pending row, so the verdict is OPEN
rather than FAIL. The open items:

- ``slack``: setup at SS -5.69 ps on 2 of 52,778 endpoints, 7.17 ps in
  all, from the refill's state commit to a clock-gate enable of pipe 0's
  slot-write buffer entry 7
  (``u_pipe0.u_qst.c_ref_valid`` to
  ``u_pipe0.u_pft.g_entry[7].u_icg.u_icg_copy1/ENA``). V15's path, the
  answer FIFO's head to the port register, now has slack. Hold is met at
  every corner: +13.6 ps at SS, +7.8 ps at TT, +3.27 ps at FF.
- ``electrical``: slew over the 160 ps limit on 20 pins at SS (worst
  ``_151383_/B1`` 174.9 ps), 18 at TT and 19 at FF, in both modes. Every
  one is a load of ``net39167``, which ``place39167``, a BUFx8 SLVT,
  drives to 22 loads (OAI22 B1 inputs and two buffers), so one larger
  driver or a split of the net mends them all. The size stage does that
  on a routed database but has not run through its route; V15's 12 pins
  lay on two other nets.
- ``routing``: the 23 markers fail 8 rule items (end-of-line keep-out on
  M2 6 and M4 3, end-of-line spacing on M2 2 and M4 1, metal spacing on M3
  6 and M4 2, cut spacing on V4 1) and 2 shorts on M2
  (``_043790_`` to ``net46761`` at x 97.1 um, ``_071741_`` to
  ``net41662`` at x 318.5 um), at the same two spots as V15's (x 317 to
  319 um in pipe 1, x 97 um in pipe 0).
- ``drc``: 3 rules with 5 violations in the 78 windows that the deck ran
  (M4.S.1 2 at x 97.3 um, M4.S.2 2 and V4.S.1-2-3 1 at x 317.6 um;
  V15 3 rules and 12).
- ``lvs``: the same 2 shorts (V15 4); no opens.

Clock slew is 54.7 ps at TT (limit 60), port-register skew 19.6 ps at SS
(limit 45.5), power 213.1 mW at TT, and IR drop 1.80% on VDD and 1.98% on
VSS, the last two estimates on the register files' typical-only views.
The ``record`` check passes against ``runs/signoff.csv``, which holds
V15's figures, and was not written again.

The pending rows of slack, electrical, routing, DRC and LVS now carry
V16's figures.

4 Own checks and views
======================

The own checks ran after the sign-off command on F15 and its views (W14)::

   xcheck          PASS     61 s  XCHECK PASS
   scan_shift      PASS    263 s  SCAN PASS 8 chains, 3076 shift cycles
   slvt_share      PASS      8 s  check_cells: 119792 instances, 12264 SLVT (10.2%, cap 25%)
   utilization     PASS     74 s  utilization      53.72 % at the floorplan (target 52 %),  64.50 % in the final database
   rc_correlation  FAIL      4 s  rc_fit: 20224 nets, wire at global route 7.97 % median, 30.75 % 95th percentile (limits 5 and 15): FAIL
   slack_by_stage  FAIL      0 s  slack_by_stage: place: largest loss 681.8 ps against 131, 20 misses
   views_check     PASS    480 s  views-check: PASS, 51 items

The two misses stand under their pending rows. The global route's margin
of 56 ps is passed by the read and write enables of the write queue's
macros (58.6 to 81.3 ps lost, 38.4 to 69.7 ps left), which F14 held to
54.7 ps; the placement losses are again a scan input behind hold pads and
clock-gate enables that their clock trees moved.

5 Not run
=========

The size stage, which would give ``place39167`` a larger cell for the 20
slew misses, did not run: its incremental route, a new finish and a new
sign-off did not fit after V16. ``runs/signoff.csv`` was not rewritten
with V16's figures; the ``record`` check passed against V15's.
