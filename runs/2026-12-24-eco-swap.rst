.. ==========================================================================
.. 2026-12-24-eco-swap.rst : threshold swaps on the ECO's routed database
.. ==========================================================================

=========================================================================
Threshold swaps on the routed ECO database (X1 to X4, F8, F9, V9, V10)
=========================================================================

The ECO stage H4 (record ``2026-12-24-eco-whole-route``) repaired setup by
threshold swaps on the extracted wires of R6 and then routed the whole
block again: its own timing read -75.6 ps after the swaps, and the
sign-off of the routed result, V8, -128.2 ps with 453 failing endpoints
(18.4 ns in all). A threshold swap keeps a cell's footprint and its pin
shapes, so it needs no new route, and on the routed database's own
extraction its effect is what sign-off reads. This record gives the swap
stage that the flow now ends with (``flow/eco_swap.tcl``, ``ROUTED_STAGE
= 7_swap``), its four runs, the failed first sign-off V9 and the
sign-off V10, and two trial global routes on the detours that limit
slew and setup.

1 The stage
===========

``make swap`` extracts H4's routed database again (``7_rcx``, the same
script as the extraction after finish) and runs the swap session on it,
with both corners and the SPEF at SS and FF. With ``scan_en`` free, as the
shift mode frees it, the session makes three passes of swaps from LVT or
RVT to the SLVT twin that the cell list allows (delay cells, flops and
clock gates keep their threshold):

1. the drivers of register clock pins over the func SDC's clock-path limit
   of 75 ps at SS, kept only if hold does not get worse than before or
   below zero;
2. the drivers of data pins over their slew limit;
3. setup: every cell on the worst path of each endpoint under the 5 ps
   margin, the launch clock's tree and dont_touch cells apart, a round at
   a time (``SWAP_PASSES`` rounds).

Then the swapped cells on any failing hold path go back, the SLVT share is
held under its cap, and the session stops if any net that had a wire
before has none after it (``flow/lib/wires.tcl``; ``make swap-gate-fails``
shows the check refusing a net whose wire was destroyed).

2 Runs X1 and X2: repair_timing's swaps
=======================================

The first form of pass 3 was ``repair_timing -setup -sequence vt_swap``
on every failing endpoint (``-repair_tns 100``, 50 passes).

X1 was a trial in a scratch folder on H4's database with F7's SPEF (which
holds the same wires), without pass 1. Its first start stopped OpenROAD
with a segmentation fault in ``GRouteDbCbk::instItermsDirty`` under
``dbInst::swapMaster`` at the first swap of ``repair_timing``, as H4's
second start had; an incremental global route opened and closed before
the repair avoided it. The second start took 635 s: the slew pass swapped
52 drivers (227 to 141 pins over their limit), and the repair found 516
endpoints under the margin and swapped 742 cells, for -128.2 to -116.6 ps
and a total of -18.69 to -2.24 ns at SS in the session's timing, hold +2.0
to +1.4 ps.

X2 was the same in the flow (``make swap``, 603 s), with pass 1, which
found six register clock pins over 75 ps: five behind clock gates (75.5 to
76.9 ps), which keep their threshold, and
``u_pipe0.u_dec.head_hot[109]/CLK`` at 100.7 ps, whose driver
``clk_ungated53268`` went from BUFx4 LVT to SLVT. The slew report of the
session does not list these pins, though the SDC's clock-path limit names
them; pass 1 reads the register clock pins' slew itself. 797 cells were
swapped; the figures equalled X1's.

Finish F8 and its views W7 followed, and the sign-off command V9 was
stopped after 21 of its groups, when ``parasitics`` had failed: 1,920 of
118,041 loaded nets had no or partial parasitics at every corner, and
``slack`` read -68.3 ps for setup and -37.8 ps for hold
(``lmr0_word[27]`` to ``u_pipe0.ret_word[27]``). The 1,920 nets had lost
their wires in the swap session: they had wires in H4's database and none
in the swap stage's, and 751 of the 797 swapped cells have such a net,
while the clock driver, swapped with ``replace_cell`` before the repair,
kept its wires. A diagnostic session on H4's database swapped cells with
``replace_cell`` and with ``dbInst::swapMaster``, before and after an
incremental global route, and no wire was lost. The wires go inside
``repair_timing``: its moves hand the changed nets to the global
router's incremental state, and the nets come out without their detailed
wires. The better figures of X1 and X2 were those of nets that had lost
their extracted wires and were timed on estimates.

3 Runs X3 and X4: swaps by path
===============================

Pass 3 now swaps with ``replace_cell`` itself. X3 stopped after eight
rounds, since each round after the first few gained little; the figures
after each round (setup and total at SS, hold with ``scan_en`` free):

====== ============ =========== ============ ========= ========
Round  Paths under  Cells       Worst setup  Total     Hold
       5 ps         swapped     ps           ns        ps
====== ============ =========== ============ ========= ========
before 516          --          -128.2       -18.37    +2.0
1      516          1,513       -124.7       -9.43     +2.0
2      332          151         -124.7       -8.99     +2.0
3      306          48          -124.7       -8.90     +2.0
4      301          29          -124.7       -8.86     +2.0
5      300          24          -124.7       -8.85     +2.0
6      300          17          -124.7       -8.85     +2.0
7      300          11          -124.7       -8.84     +2.0
8      300          12          -124.7       -8.84     +2.0
====== ============ =========== ============ ========= ========

The "before" row is after passes 1 and 2; rounds 6 to 8 ran in X3 alone.
The flow keeps five rounds
(``SWAP_PASSES = 5``). X4 is that run (776 s): 1,818 cells keep a new
threshold (52 for slew, one clock driver, the rest for setup), no net lost
its wire, hold stayed at +2.0 ps, so no swap went back, and the SLVT share
is 14,647 of 116,748 instances (12.5%, cap 25%). The worst setup path does
not move below -124.7 ps because nearly every cell on it is SLVT already
(section 5).

4 Detours of the global route
=============================

The 142 pins still over their slew limit after X4 were traced one by one
(a query session on X4's database and H4's SPEF, ``scan_en`` free): 54
drivers, of which 45 are SLVT buffers or gates, five are flops (SLVT
flops are barred) and four are hold delay cells. Three quarters of them
drive 20 to 48 fF of wire on spans of 10 to 27 um. For the 22 whose net
the extraction table of H4's database names, the route is 1.5 to 8 times
the net's Steiner length (2.1 at the median), in the global route and the
detailed route alike: ``place39937``'s net is 22.0
um of Steiner length, 177.6 um in the global route and 174.7 um in the
detailed route, 87 um of it on M5. The worst setup path of V8 holds such
a net too (``place37310``, 56.8 um of Steiner length routed in 210 um).
Over the whole block the detours are few: of 39,394 signal nets over 5 um,
340 are routed over twice their Steiner length and 60 over three times.

Two trial global routes of the tree's database C15 (one session each, the
first global route of ``flow/grt.tcl`` with the flow's layers and
adjustments, four threads) asked whether the router would route critical
nets straighter: G17 as the flow does and G18 with
``-critical_nets_percentage 10``. Both gave the same figures: setup
-234.5 ps and -50.69 ns at SS before repair, 905 of 41,373 signal nets over
5 um routed over twice their Steiner length and 114 over three times,
1,153,802 um of route against 981,922 um of Steiner length. The option
changes nothing in this build of the global router. The detours follow the
congestion of M3 and M4 over the two hot areas (congestion map of G13,
record ``2026-12-24-clock-layers``: 149 tiles over capacity on M3, 42 on
M4), so the fix lies in placement: lower cell cover in the two squares
of the decoder's queue selection and the queue state.

5 Finish, sign-off and views, runs F9, V10 and W8
=================================================

``make -j2 signoff THREADS=10`` at commit e36d328, on the build that holds
H4 and X4, ran finish (F9), extraction, the views (W8), the sign-off
command (V10) and the own checks. Extraction of F9 at SS gave setup
-116.3 ps (-6.50 ns in all, worst ``u_pipe1.u_qst.r1_newest[2]``) and hold
+2.5 ps in the flow's own report. The sign-off command took 45 minutes:
**SIGNOFF OPEN**, 23 checks pass, and every check that fails stands in
``signoff/pending``: routing, drc, lvs, slack, clocks, electrical. The
record check passes its 18 items against V8's figures.

============ ======================================================= ==========================
Check        V10 (H4, X4 and F9)                                     V8 (H4 and F7)
============ ======================================================= ==========================
setup, SS    -123.0 ps, 258 endpoints, 8.61 ns in all; worst         -128.2 ps, 453 endpoints,
             lmw1_ready to u_pipe1.u_wq.free[5]                      18.4 ns
hold         passes at every corner, worst +2.0 ps at FF              +2.0 ps
slew         142 / 56 / 50 pins at SS / TT / FF, worst               227 / 65 / 52 pins
             place36956/A 316 ps at SS
clock slew   81.2 ps at TT at u_pipe0.u_dec.head_hot[109]/CLK         84.5 ps, same pin
port skew    passes (26.8 ps at SS against 45.5)                     26.8 ps, passes
routing      3 of 31 items pass                                      3 of 31
drc          8 rules, 94 violations in the windows run               8 rules, 94
lvs          124 shorts, no opens                                    124 shorts
power, IR    209.57 mW at TT (leakage 2.92 mW); 1.80% VDD, 1.98% VSS  209.50 mW; 1.80%, 1.98%
============ ======================================================= ==========================

The wires are H4's, so routing, DRC and LVS are V8's. The worst path now
starts at the port ``lmw1_ready`` and runs through the hold delay cell on
its trunk (``hold60851``, 180 ps at SS) to ``u_pipe1.u_wq.free[5]``: with
its cells already SLVT, nothing but that cell is left to take out of it.
The flow's own timing reads that path at -105.9 ps against sign-off's
-123.0 (in F7 and V8, -104.4 against -121.4). The port delays refer to
the register whose clock arrival lies nearest the mean arrival
(``at_mean_arrival`` of the sign-off command's SDC helpers), and that
register is chosen when the SDC is read. The flow's timing sessions read
the SDC before the SPEF, so their register is chosen on arrivals without
wires; sign-off reads the parasitics first. A query session on F9 that
read the SPEF before the SDC chose sign-off's register,
``u_pipe1.u_qst.g_state[17].word[8]`` (454.6 ps at SS), and timed the path
at -122.97 ps, as V10 does. The extraction's own report, the ECO and the
swap stage therefore judged the port paths with the wrong reference; the
fix, reading the SDC after the parasitics in every session that reads a
SPEF, changes the extraction of the routed database and so redoes the ECO
and its route, and is left to the next ECO run.

The own checks on F9: xcheck, scan shift (8 chains, 3,072 shift cycles),
SLVT share (14,647 of 116,748 instances, 12.5%), utilization (52.82% at
the floorplan, 63.45% in the final database) and views-check (W8) pass;
RC correlation (5.21% and 16.24% against 5 and 15, on 19,517 nets) and
stage slack (largest losses 1,630.8, 202.6 and 247.9 ps from placement,
tree and global route, 235, 189 and 179 endpoints over the margins) fail.

6 Adoption
==========

V10 is better than V8 on setup (-123.0 against -128.2 ps, 258 failing
endpoints against 453, 8.6 against 18.4 ns), signal slew (142 pins at SS
against 227) and clock slew (81.2 against 84.5 ps), equal on hold,
routing, DRC and LVS, and power rises by 0.07 mW: the flow now finishes
from the swap stage (``ROUTED_STAGE = 7_swap``), and
``runs/signoff.csv``, the pending rows, the README and the tables come
from F9 and V10. The layout picture is F7's, whose wires and placement
F9 keeps.

7 What the runs decide
======================

- Threshold swaps on the routed wires are cheap (13 minutes) and exact,
  provided they are made with ``replace_cell``; ``repair_timing`` on this
  database loses the wires of the nets it touches.
- The worst path is now the port ``lmw1_ready``'s, through the hold delay
  cell on its trunk: the ECO's hold repair must pad only the short branch
  (the write-queue macro's read enable), and the flow's sessions must read
  the SDC after the SPEF, so that port paths are timed as sign-off times
  them.
- The slew misses and part of the setup loss come from global-route
  detours in the two hot squares; lower cell cover there, judged at
  global route, comes next.
