.. ==========================================================================
.. 2026-12-25-hold-pads.rst : hold pads at the endpoints, SPEF before SDC
.. ==========================================================================

=========================================================================
Hold pads at the failing endpoints and the reference register (H5)
=========================================================================

Sign-off V10 (record ``2026-12-24-eco-swap``) failed setup by -123.0 ps
on 258 endpoints. Its worst path runs from the port ``lmw1_ready``
through ``hold60851``, a delay cell (HB4xp67, RVT) that the ECO's hold
repair had put between the port's input buffer and a NAND2 whose output
feeds both a short path to ``lmw1_valid`` and the long paths to
``u_pipe1.u_wq.free``. A query session on F9's database and SPEF (SS,
worst path of each failing endpoint) found 128 of the 258 failing
endpoints behind ``hold60851`` and 9 more behind ``hold60073``. At FF the
worst hold path through ``hold60851`` (to ``lmw1_valid``) met by
+68.1 ps with the cell's 70.2 ps in it. The same query found the flow's
timing sessions reading the SDC before the SPEF, which times the port
paths about 17 ps better than sign-off (record ``2026-12-24-eco-swap``,
section 5). This record gives the three changes that followed and the ECO
run H5 with its swap stage, finish, views and sign-off.

1 The changes
=============

Hold pads (``flow/lib/holdpad.tcl``, ``ECO_HOLD_PAD_PASSES = 3``). Before
the resizer's hold repair, the ECO pads every endpoint that fails hold
with ``scan_en`` free (both modes) by less than the 5 ps margin, at the
endpoint's own pin: ``insert_buffer`` of one delay cell on that pin alone,
at the pin's place, legalized with the ECO's other cells. The cell is the
least of HB1xp67 RVT, HB2xp67, HB3xp67, HB4xp67 LVT and HB4xp67 RVT whose
fast delay covers the deficit and whose slow delay fits the endpoint's
setup slack less the 5 ps setup margin, or else the largest that fits.
The delays of the table are the mean arc delays of each master put in
place of 300 delay cells of F9's database, with its extraction, at SS and
FF (16.3 / 35.4 ps to 47.2 / 104.9 ps); the pass counts the slow delay
25% high and the fast delay 15% low. A pad delays only its own endpoint,
so its setup cost is bounded by that endpoint's slack. Up to three rounds
run; the resizer's ``repair_timing -hold`` then repairs what is left, and
the ECO lists every delay cell of the resizer with under 15 ps of setup
slack through it.

Extraction before constraints (``flow/lib/routed.tcl``). Every session
that times a routed stage (extraction, ECO, swap stage, the views' SDC and
timing models) reads the parasitics first and the constraints after
them, as sign-off does, so that ``at_mean_arrival`` picks its reference
register on the extracted clock wires. The views' SDC was written without
any parasitics before; it now reads the final SPEF.

ECO route bound (``ECO_DRT_ITERATIONS = 13``). The ECO's whole route has
its own bound, fourteen rounds (0 to 13), apart from ``DRT_ITERATIONS``,
which stamps ``6_route``: H4 stopped at eleven rounds with 1,251 markers,
falling by a quarter a round (2,142, 1,711, 1,251).

2 Probe on R6's extraction
==========================

A session on R6's database and SPEF (both corners, SPEF before SDC, no
global route and no save) ran the pad pass alone: 846 endpoints under the
margin; pass 1 padded 839 (750 with HB1xp67 RVT), pass 2 padded 32 of 39,
pass 3 2 of 9, 873 cells in 195 s; seven endpoints had no setup room for
the least cell (worst ``u_pipe1.u_qst.u_deq_state.g_128x64.u_macro/
wdata_in[15]``, -1.7 ps after the pads, and ``u_pipe1.ret_word[44]`` and
``[40]``, -0.6 and -0.4 ps). Setup at SS stayed -119.5 ps (worst
``u_pipe1.u_dec.r2_hit``), and the worst path from ``lmw1_ready`` met by
+54.7 ps (``u_pipe1.u_wq.skid_entry[59]``).

3 Run H5: the ECO with pads
===========================

``make THREADS=10 rcx``, on the build that held R6 and H4, started at
commit 07a5b40 and was started again at af5278a, which adds only the
route's bound, as the route began; it extracted R6 again (``6_rcx``; its figures equal the earlier
extraction's: -119.5 ps, -23.07 ns, hold -47.2 ps at SS) and ran the ECO
(598 s) and its route. The ECO's figures, against H4's:

======================================== ================ ================
Step                                     H5               H4
======================================== ================ ================
repair_design (pins over the slew limit) 514 to 42        514 to 42
hold                                     873 pads, 7 from 872 from the
                                         the resizer      resizer
cells new, resized or moved              1,027            1,019
threshold swaps for setup                1,669, -75.6 ps  1,669, -75.6 ps
route rounds, markers                    14, 1,043        11, 1,251
route time on 10 threads                 11,671 s         7,916 s
======================================== ================ ================

None of the resizer's seven delay cells has under 15 ps of setup slack
through it. The ECO's own setup figures equal H4's: in its timing, on R6's
wires, the paths of ``lmw1_ready`` were not critical either way; the
trunk cell cost them only on the new wires. The route's markers after
each round were 94,703, 34,105, 32,837, 8,229, 5,134, 3,668, 2,959,
2,637, 2,286, 1,778, 1,420, 1,220, 1,110 and 1,043: at round 10 H5 had
1,420 where H4 had 1,251. Rounds 0 to 10 took 135 minutes, as H4's did;
the three more rounds took 52 minutes (15, 16 and 21, the last beside a
continuous-integration run) for 1,420 to 1,043 markers, and rounds that
slow and that small in gain do not reach zero in any bound the session
allows.

The extraction of H5's database (``7_rcx``) read -125.9 ps at SS, -6.96 ns
in all, hold +16.9 ps at SS, against -128.2 ps and -15.6 ns for H4's (F7).
The worst path is now ``u_pipe1.u_dec.driven_r`` to
``u_pipe1.u_qst.r1_newest[2]``: ``wire59871`` (BUFx3) drives 31.4 fF and
its load ``place37310`` (BUFx12f) 44.6 fF, with 207.8 ps of slew at the
far pin ``_104277_/A1``; this is the net that the global route takes
round pipe 1's hot square (record ``2026-12-24-eco-swap``, section 4).

The swap stage X5 (662 s): 4 clock drivers over the clock-path limit (one
swapped, ``clk_ungated53268``; three are clock gates) and 60 data drivers
went to SLVT (254 to 152 pins over the slew limit), then five setup
rounds swapped 1,309 cells: -125.9 to -110.7 ps, total -6.97 to -2.26 ns
at SS, 163 paths still under the 5 ps margin, hold +1.3 ps with
``scan_en`` free. X4 on H4 had ended at -124.7 ps and -8.85 ns.

4 Finish, sign-off and views, runs F10, V11 and W9
==================================================

The same ``make`` went on to finish (F10) and its extraction, which read
-110.7 ps and -2.26 ns at SS in the flow's own report, now equal to
sign-off's figure. ``make -j2 signoff THREADS=10`` at commit af5278a then
wrote the views (W9) and ran the sign-off command (V11, 2,362 s) and the
own checks. **SIGNOFF OPEN**: 23 checks pass, and the six that fail are
those of V10, each in ``signoff/pending``.

============ ======================================================= ==========================
Check        V11 (H5, X5 and F10)                                    V10 (H4, X4 and F9)
============ ======================================================= ==========================
setup, SS    -110.7 ps, 125 endpoints, 2.26 ns in all; worst         -123.0 ps, 258 endpoints,
             u_pipe1.u_dec.driven_r to u_pipe1.u_qst.r1_newest[2]    8.61 ns; lmw1_ready first
hold         passes at every corner, worst +1.3 ps at FF              +2.0 ps
slew         152 / 76 / 60 pins at SS / TT / FF, worst _132557_/B2   142 / 56 / 50 pins
             397 ps at SS, scan_en_tree_1_1080/A 281 ps at TT
clock slew   81.1 ps at TT at u_pipe0.u_dec.head_hot[109]/CLK         81.2 ps, same pin
port skew    passes (26.5 ps at SS against 45.5)                     26.8 ps, passes
routing      3 of 28 items pass, 192 shorts; 1,028 router markers    3 of 31, 253 shorts; 1,251
drc          4 rules, 54 violations: M4.S.2 40, V4.S.1-2-3 8,        8 rules, 94
             M5.S.2 4, M4.S.1 2
lvs          92 shorts, no opens                                     124 shorts
power, IR    209.56 mW at TT; 1.80% VDD, 1.98% VSS                    209.57 mW; 1.80%, 1.98%
============ ======================================================= ==========================

The pads took the ports' trunks out of the worst paths:
``u_pipe1.u_wq.free[5]``, V10's worst endpoint at -123.0 ps, meets by
+62.2 ps in F10's endpoint table, and the failing endpoints and their
total fell by half and by three quarters. What
remains is the decoder-to-queue-state path through the detoured nets of
pipe 1's hot square: ``place37310``'s net and its like, whose far pins see
over 200 ps of slew. The markers, DRC and LVS shorts still lie in the two
hot squares (x 90 to 98 um in pipe 0, x 270 to 282 um in pipe 1).

The own checks on F10: xcheck, scan shift (8 chains, 3,072 shift cycles),
SLVT share (14,199 of 116,756 instances, 12.2%, cap 25%), utilization
(52.82% at the floorplan, 63.35% in the final database) and views-check
(W9, 51 items) pass; RC correlation (5.13% and 16.22% against 5 and 15,
on 19,504 nets) and stage slack (largest losses 237.3, 191.2 and 68.1 ps
from placement, tree and global route, 71, 30 and 11 endpoints over the
margins; F9 1,630.8, 202.6 and 247.9) fail. The views' read-back, which
times the views' SDC and models for information, now gives a worst
shift-mode hold of +1.5 ps at FF, where W8 gave -5.2 ps against sign-off's
+2.0: W8's SDC had chosen its reference register without parasitics.

5 ECO from global route on the thinner placement (trial H6)
===========================================================

H4 and H5 show that the ECO's own timing on R6's extraction does not
survive the ECO's whole route (-75.6 ps in the ECO, -128.2 ps and -125.9
ps on the new wires before the swaps), so the detailed route ahead of the
ECO buys the ECO little but costs two and a half hours. The flow can now
start the ECO from global route instead (``ECO_FROM = 5_grt``): the
session estimates the global route's wires, reads the constraints after
them, and the ECO's whole route is then the only detailed route. The ECO
also gives a clock buffer whose register clock pins are over the SS
clock-path limit (75 ps) twice its drive (``flow/lib/clock_sizes.tcl``),
since neither repair_design nor the swap stage can size the tree.

Trial H6 ran that ECO (without the clock sizing, which came after it) on
G20, the global route of the placement at density 0.62 (record
``2026-12-25-routability``), in its own build, 740 s on 4 threads: start
-112.9 ps and -9.25 ns at SS, hold -118.8 ps at FF; repair_design 56 to 2
pins; two clock pins over 75 ps, both behind a clock gate; 855 pads in
three rounds (793, 76 and 65 endpoints under the margin, 24 to 29 without
setup room each round) and 36 delay cells of the resizer, which left
``s_axi_rdata_reg[30]/SI`` at -4.1 ps; 1,792 threshold swaps to -82.6 ps,
205 endpoints and -1.95 ns in its own timing (H5: -75.6 ps, 375 and -6.21
ns on R6's extraction). Its route was not run: the session had no room
for a second whole route. A probe of the clock sizing on G20 with a limit
of 38 ps took five BUFx4 to BUFx8 and left clock gates and the macros'
BUFx16f, which have no larger size.

6 What limits
=============

Setup now fails on logic paths whose nets the global route detours round
the two hot squares, which the thinner placement (G20: 101 M3 tiles over
capacity against 149, 36 nets over three times their Steiner length
against 66) addresses; the next run is G20 through the ECO from global
route, its whole route, the swap stage and sign-off. The router's rounds
past the tenth gain a tenth each at 15 to 20 minutes a round. The clock
pin ``head_hot[109]/CLK`` sits behind a BUFx4 clock buffer that the ECO
from now on gives twice its drive when its slew at SS is over the limit.
