.. ==========================================================================
.. 2026-12-25-hold-swaps.rst : clock-gate sizing, late hold pads and the swap stage's hold pass
.. ==========================================================================

=============================================================================
Clock-gate sizing, late hold pads and hold by threshold (H8 to V13)
=============================================================================

Sign-off V12 (record ``2026-12-25-thin-placement``) failed setup by 71.8
ps, hold by 10.5 ps at FF at the two ``ren_in`` pins of pipe 1's
write-queue register files (from ``lmw1_ready``), and the clock slew limit
at two pins behind the clock gate of ``u_pipe1.u_dec.entries_of[77]``.
Since then the ECO gives a clock gate over the clock-path limit twice its
drive and pads the endpoints that its setup swaps leave under the hold
margin in a second incremental global route (both probed on G20 and G21
only). This record gives the whole run from the same global route (G20):
the ECO and its whole route (H8), the swap stage with a new hold pass
(X7), finish (F12), the views (W11) and the sign-off (V13), two probes
for the next run (C19, H9), and the tree and global route of the turned
axi_clk trunk (C20, G22), which overflowed.

1 How the run was made
======================

In the main work tree at commit e33df53, whose build held P23, C17 and G20
(the head's defaults, ``PLACE_DENSITY = 0.62`` and ``ECO_FROM = 5_grt``),
``make THREADS=10 rcx`` ran the ECO (H8) and its whole route and the
ECO's extraction. Its swap stage was stopped as it started, and the swap
stage of commit db27496, with the hold pass of section 3, ran in its place
in ``make -j2 signoff THREADS=10``, which then ran finish (F12), its
extraction, the views (W11), the sign-off command (V13) and the own
checks. The first start of that make ran the hold pass's first form and
was stopped in it (section 3).

2 Run H8: the ECO and its whole route
=====================================

The ECO (545 s on 10 threads) started from G20's figures (-112.9 ps and
-9.25 ns at SS, hold -118.8 ps at FF); repair_design took the pins over
the slew limit from 56 to 2; 21 register clock pins were over 70 ps at SS
on the global route's estimate (83.3 ps worst, behind
``u_pipe1.u_dec.g_queue[77].g_entry[0].u_icg.u_icg``), and the three
clock gates that drive them went from ICGx4 to ICGx8DC; 863 hold pads in
three rounds (38 endpoints without setup room) and 36 delay cells of the
resizer; 920 cells new or resized, 4,007 nets to route again, 285 of them
clock nets; 1,792 threshold swaps to -82.6 ps, hold -4.1 ps; then three
late pads (``ECO_HOLD_LATE_PASSES``) took hold to +5.0 ps in its own
timing, setup unchanged: the figures of probe G21, repeated.

The route's markers after each of its fourteen rounds, against H7's:

====== ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6
====== ======= ======= ======= ======= ======= ======= =======
H8     82,333  26,043  25,972  4,420   2,369   1,571   1,309
H7     82,569  26,223  25,424  4,920   2,885   2,003   1,505
====== ======= ======= ======= ======= ======= ======= =======

====== ======= ======= ======= ======= ======= ======= =======
Round  7       8       9       10      11      12      13
====== ======= ======= ======= ======= ======= ======= =======
H8     1,002   787     669     451     401     303     255
H7     1,276   978     736     378     298     289     277
====== ======= ======= ======= ======= ======= ======= =======

The route took 7,498 s (H7: 2 h 32 min) with a peak of 43.1 GB on 10
threads. Its extraction read -77.4 ps at SS, -1.46 ns in all, hold +14.3
ps at SS and -5.8 ps at FF with ``scan_en`` free, and 409 pins over
their slew limit; no register clock pin was over 75 ps at SS.

3 Swap stage X7: hold by slower thresholds
==========================================

The swap stage (617 s) gained a fourth pass. An endpoint under the hold
margin (``SWAP_HOLD_MARGIN`` 5 ps, ``scan_en`` free) has the cells of its
fastest path slowed by one threshold step, SLVT to LVT or LVT to RVT, from
the endpoint back towards the launch, until it meets the margin; a swap
stands only if every path through the cell's outputs keeps the 5 ps setup
margin. A swap keeps the footprint and the pins, so the wires stand, and
the stage's wire check passed (0 nets without a wire).

- Passes 1 to 3 as before: 2 clock drivers and 74 data drivers to SLVT
  (409 to 61 pins over the slew limit), five setup rounds of 628, 99, 32,
  34 and 30 cells: -77.4 to -69.8 ps, -1.46 to -0.46 ns at SS.
- Pass 4, round 1: 212 endpoints under 5 ps; 11 cells slowed, the six on
  the path from ``lmw1_ready`` to ``u_pipe1.u_wq.u_high``'s ``ren_in``
  (``place43119``, ``_084540_``, ``place45406``, ``_084539_``,
  ``place55517``, ``wire12430``) and five buffers ahead of register-file
  data and address pins; worst hold -5.8 to +0.3 ps, setup unchanged.
  Round 2 found no cell left that the setup margin allowed.

The pass's first form freed ``scan_en`` for each query. Every change of
the case analysis times the whole block again, and it took about a minute
a swap; it was stopped after its sixth swap, and the pass now runs with
``scan_en`` free throughout (617 s for the whole stage). A probe of the
same pass on F11's database stopped in the timer (signal 6): the stage's
older hold-back loop, which had never run, read path objects after the case
analysis was set again. Both loops now name their cells while ``scan_en``
is free.

Finish and its extraction (F12) read -69.8 ps and -0.463 ns at SS.

4 Sign-off V13 and the own checks
=================================

**SIGNOFF FAIL**: 23 checks pass; ``clocks`` fails only on its pending
row, since every clock item now passes (the row is removed); routing,
drc, lvs, slack and electrical are open; ``record`` passes on the
figures that this record writes to ``runs/signoff.csv``.

============ ======================================================= ==========================
Check        V13 (H8, X7 and F12)                                    V12 (H7, X6 and F11)
============ ======================================================= ==========================
setup, SS    -69.8 ps, 22 endpoints, 0.463 ns in all; worst          -71.8 ps, 17 endpoints,
             u_pipe1.u_qst.u_enq_state.g_128x64.u_macro/rdata_out    0.455 ns, same path
             [49] to u_pipe1.u_qst.u_deq_state.g_128x64.u_macro/
             wen_in
hold         met: +14.3 / +5.6 / +0.3 ps at SS / TT / FF, both modes -10.5 ps at FF, 2 endpoints
slew         56 / 17 / 20 pins at SS / TT / FF, worst                62 / 18 / 16 pins
             clkbuf_0_clk_axi_trunk_056418/A 211 ps at SS
clock slew   passes: 52.0 ps at TT against 60                         68.2 ps at TT, 2 pins
port skew    passes (31.9 ps at SS against 45.5)                     32.3 ps, passes
routing      3 of 21 items pass, 49 shorts; 255 router markers       3 of 22, 58 shorts; 278
drc          2 rules, 8 violations: M4.S.2 6, M4.AUX.3 2             3 rules, 10
lvs          34 shorts, no opens                                     37 shorts
power, IR    210.50 mW at TT; 1.98% at most                          210.49 mW; 1.80%, 1.98%
============ ======================================================= ==========================

The own checks on F12: xcheck, scan shift (8 chains, 3,072 shift cycles),
SLVT share (15,326 of 117,932 instances, 13.0%, cap 25%), utilization
(52.82% at the floorplan, 63.97% in the final database) and views-check
(W11) pass. RC correlation fails on its 95th percentile: 4.81% at the
median and 16.42% at the 95th percentile against 5 and 15, on 20,450 nets.
Stage slack fails: largest losses 1,638.5, 339.2 and 457.5 ps from
placement, tree and global route (14, 16 and 47 endpoints over the
margins), all at axi_clk endpoints; ``s_axi_rdata_reg[30]/SI`` is 2.1 ps
short in the flow's timing, behind four hold pads on the path from
``scan_in[1]`` (about 460 ps at SS).

5 What the figures show
=======================

- Hold is closed. The two port paths that the route had moved by -12 ps
  were mended on the routed database without a new wire; the slowed cells
  cost no setup, since each kept 5 ps through all its paths.
- The clock-gate sizing closed the clock slew check (68.2 to 52.0 ps at
  TT).
- Setup moved from -71.8 to -69.8 ps, with 22 failing endpoints in place
  of 17: the worst is still the macro-to-macro path of pipe 1's queue
  state (the register file's read, a 17-bit compare of the enqueue count
  with the claimed count, the write enable), and the rest are the same
  RTL-depth paths as in V12. The swap stage finds no LVT or RVT cell left
  on them; they need an RTL change or sizing with a new route.
- The router's markers fell from 277 to 255, and DRC and LVS followed
  (10 to 8, 37 to 34 shorts), in the same two hot squares.
- The two worst slew pins are the axi_clk trunk's (sections 6 and 7).

6 Probes for the next run
=========================

**C19, the axi_clk trunk at the tree stage.** A query of F11 found why
the trunk's pins lead the slew table: its first net has 203 um of wire
(M5 76, M6 50, M7 63 um) for 73 um between its buffers, and its last net,
to the axi_clk tree's root, 191 um for 122 um; the core clock's trunk
nets, which ``flow/cts_repair.tcl`` puts on a double-spacing rule, have 63
and 70 um for 61 and 64 um. The trunk now turns back one track band up
and ends above the mean of its 66 sinks (x 9.4 um), with the same length
and buffers, and its nets join the rule. The tree stage alone, run on
P23 into a scratch folder (519 s, 4 threads), built the trunk out to x
147.1 um and back; its last buffer lies 64 um from the tree's root in
place of 122; the arrival needed six delay buffers at the pin in place of
five (365.7 ps before them against 508.9 for clk). Its figures at the
end of the tree stage equal C17's tree (-324.1 ps at SS) but for hold
before repair, -83.6 ps at SS and -49.9 ps at FF against -73.4 and -53.3;
the repair stage after it was not run. The rule's effect is not yet
measured: it acts at route.

**H9, the ECO's repair with a slew margin.** H8's repair left 2 pins over
the limit on the global route's estimate and its routed wires had 409, 56
after the swap stage, most on SLVT drivers just over the limit. With
``repair_design -slew_margin 15`` on G20 (a scratch folder, 4 threads) the
repair found 469 pins under the margin, resized 153 cells and inserted 625
buffers in 345 nets (H8: 17 buffers); the ECO then changed 1,682 cells and
7,536 nets against 920 and 4,007, and its swaps reached the same -82.6 ps
in its own timing. The extra cells may cost routing in the hot squares;
it has not been routed.

7 Runs C20 and G22: the turned trunk to global route
====================================================

The turned trunk, its nets on the trunk rule and the ECO's slew margin
were committed (c3bd432), and ``make THREADS=10 grt`` ran the tree (C20,
444 s, the figures of C19), its repair (432 s: -101.4 ps and -11.59 ns at
SS, hold +14.6 ps at SS and +4.6 ps at FF, equal to C17; 13 trunk and
branch nets on the rule) and the global route (G22). The global route
ran all 50 of its extra iterations (G20 and G21 needed 22) and ended with
overflow: 294 in all, 257 of them on M6, the trunk's layer, against none
on G20, after 34 min 55 s. The trunk's two runs along the band above the
macro row now overlap from x 9 to 147 um, where the old path's overlapped
from x 98 to 193 um, and five more nets there take double spacing; which
of the two overfills M6 was not separated. The tree-stage changes were
therefore taken out of the flow again (the ECO's slew margin stays, not
yet routed), and the axi_clk trunk's slew stays open in
``signoff/pending``. A shorter trunk to the registers, with the arrival
made up by delay cells at the pin, would leave the band, but the delay
cells track the core clock at the slow corner only (run V2); a trunk on
its own band, or the rule without the turn, are the next attempts.

8 Changes that follow
=====================

- Commit db27496 (before V13): the swap stage's hold pass, in the flow.
- ``ECO_SLEW_MARGIN = 15`` in the ECO's repair (probe H9), in the flow and
  not yet routed.
- The axi_clk trunk's turn and its nets on the trunk rule (C19, C20, G22)
  were taken out again after G22's overflow.
