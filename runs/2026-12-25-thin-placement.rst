.. ==========================================================================
.. 2026-12-25-thin-placement.rst : the thinner placement through the ECO from global route
.. ==========================================================================

=============================================================================
The thinner placement through the ECO from global route (H7 to V12)
=============================================================================

Sign-off V11 (record ``2026-12-25-hold-pads``) failed setup by -110.7 ps
on a decoder-to-queue-state path whose nets the global route detours
round pipe 1's hot square, and its route left 1,043 markers in the two hot
squares, with 54 DRC violations and 92 LVS shorts there. Record
``2026-12-25-routability`` had found that a global-placement target
density of 0.62 in place of 0.70 thinned both squares at global route (G20:
101 M3 tiles over capacity against 149) at no setup cost, and trial H6 had
run the ECO from that global route to -82.6 ps in its own timing. This
record gives the whole run on G20: the ECO from global route (H7) with its
whole route, the swap stage (X6), finish (F11), the views (W10) and the
sign-off (V12); and a placement at density 0.56 (P24, C18, G21).

1 How the run was made
======================

In the second work tree, detached at commit e43aa76, whose build held
P23, C17 and G20 (``PLACE_DENSITY = 0.62``), ``make THREADS=10
PLACE_DENSITY=0.62 ECO_FROM=5_grt rcx`` ran the ECO from G20's global
route and its estimate (H7), the ECO's whole route, its extraction, the
swap stage (X6), finish (F11) and its extraction. ``make -j2 signoff
THREADS=10 PLACE_DENSITY=0.62 ECO_FROM=5_grt`` then wrote the views (W10)
and ran the sign-off command (V12, 2,424 s for its longest check) and the
own checks. The only differences from the flow of V11 are the placement
density and the ECO's start; the ECO's clock sizing (then for buffers
only) took part but found no buffer to size.

2 Run H7: the ECO and its whole route
=====================================

The ECO (about 7 minutes on 10 threads) repeated trial H6 figure for
figure: start -112.9 ps and -9.25 ns at SS, hold -118.8 ps at FF;
repair_design took the pins over the slew limit from 56 to 2; two clock
pins were over 75 ps at SS (83.3 and 83.0 ps), both behind the clock gate
of ``u_pipe1.u_dec.entries_of[77]`` (ICGx4), which the sizing then left
as it is; 855 hold pads in three rounds and 36 delay cells of the
resizer; 909 cells new or resized, 278 clock nets among the 3,965 nets
that faced them; 1,792 threshold swaps to -82.6 ps, 205 endpoints and
-1.95 ns, hold -4.1 ps at ``s_axi_rdata_reg[30]/SI``, in its own timing.

The route's markers after each of its fourteen rounds, against H5's:

====== ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6
====== ======= ======= ======= ======= ======= ======= =======
H7     82,569  26,223  25,424  4,920   2,885   2,003   1,505
H5     94,703  34,105  32,837  8,229   5,134   3,668   2,959
====== ======= ======= ======= ======= ======= ======= =======

====== ======= ======= ======= ======= ======= ======= =======
Round  7       8       9       10      11      12      13
====== ======= ======= ======= ======= ======= ======= =======
H7     1,276   978     736     378     298     289     277
H5     2,637   2,286   1,778   1,420   1,220   1,110   1,043
====== ======= ======= ======= ======= ======= ======= =======

The route took 2 h 31 min 43 s (H5: 3 h 14 min), with a peak of 43.9 GB
on 10 threads. Its extraction (``7_rcx``) read -77.2 ps at SS, -1.50 ns
in all, hold +14.3 ps at SS and -10.7 ps at FF (``scan_en`` free), and
419 pins over their slew limit: the ECO's own -82.6 ps held on its routed
wires, where H5's -75.6 ps on R6's extraction had become -125.9 ps.

3 Swap stage X6 and finish F11
==============================

The swap stage (12 minutes) found the two gate-driven clock pins at 86.1
and 85.7 ps at SS and no buffer to swap among their drivers; 78 data
drivers went to SLVT (419 to 62 pins over the slew limit); five setup
rounds swapped 615, 78, 64, 36 and 34 cells: -77.2 to -71.8 ps, total
-1.50 to -0.45 ns at SS; 905 cells kept a new threshold; hold stayed at
-10.7 ps at FF. Finish and its extraction read -71.8 ps and -0.45 ns at
SS (F11).

4 Sign-off V12 and the own checks
=================================

**SIGNOFF FAIL**: 22 checks pass; ``record`` fails because the work tree's
``runs/signoff.csv`` held V11's figures (setup -110.7 ps, wire length
1.253e6 um), which this record replaces with V12's; routing, drc, lvs,
slack, clocks and electrical are open.

============ ======================================================= ==========================
Check        V12 (H7, X6 and F11)                                    V11 (H5, X5 and F10)
============ ======================================================= ==========================
setup, SS    -71.8 ps, 17 endpoints, 0.455 ns in all; worst          -110.7 ps, 125 endpoints,
             u_pipe1.u_qst.u_enq_state.g_128x64.u_macro/rdata_out    2.26 ns
             to u_pipe1.u_qst.u_deq_state.g_128x64.u_macro/wen_in
hold         -10.5 ps at FF in both modes, 2 endpoints: lmw1_ready   +1.3 ps, met
             to the ren_in pins of u_pipe1.u_wq's two register
             files
slew         62 / 18 / 16 pins at SS / TT / FF, worst                152 / 76 / 60 pins
             clkbuf_0_clk_axi_trunk_056418/A 219 ps at SS
clock slew   68.2 ps at TT at u_pipe1.u_dec.entries_of[77][15]/CLK   81.1 ps at
             (2 pins), behind the clock gate that the ECO left         head_hot[109]/CLK
port skew    passes (32.3 ps at SS against 45.5)                     26.5 ps, passes
routing      3 of 22 items pass, 58 shorts; 278 router markers       3 of 28, 192 shorts; 1,028
drc          3 rules, 10 violations: M4.S.2 4, M5.S.2 4,             4 rules, 54
             M4.AUX.3 2
lvs          37 shorts, no opens                                     92 shorts
power, IR    210.49 mW at TT; 1.80% VDD, 1.98% VSS                    209.56 mW; 1.80%, 1.98%
============ ======================================================= ==========================

The own checks on F11: xcheck, scan shift (8 chains, 3,072 shift cycles),
SLVT share (15,339 of 117,921 instances, 13.0%, cap 25%), utilization
(52.82% at the floorplan, 63.97% in the final database) and views-check
(W10) pass. RC correlation fails on its 95th percentile alone: 4.82% at
the median and 16.30% at the 95th percentile against 5 and 15, on 20,451
nets (F10: 5.13% and 16.22%). Stage slack fails: largest losses 1,605.7,
338.5 and 456.8 ps from placement, tree and global route, 15, 13 and 21
endpoints over the margins. With 17 failing endpoints, the 2,000 worst
now reach endpoints with 30 to 105 ps of slack in the axi_clk domain
(``s_axi_rdata_reg[30]/SI``, ``s_axi_rdata_reg[1]/D``,
``u_csr.u_axi.read_ready/D``), which held 300 to 1,600 ps after
placement and lost it to hold pads and shift-path delay; each of the 17
failing endpoints is 13 to 102 ps better than after placement.

5 What the figures show
=======================

The thinner placement cut the router's markers by three quarters (1,028 to
278 in sign-off), the DRC violations from 54 to 10, the LVS shorts from 92
to 37, and the route's time by a fifth; most of what remains lies in the
same two squares (x 284 to 289 um, y 20 to 33 um in pipe 1; x 86 to 92
um, y 12 to 17 um in pipe 0), with single faults near x 32, 297 and 324
um. The ECO from global route kept its own figure through
its route (-82.6 ps, then -77.2 ps extracted), and setup fell from
-110.7 to -71.8 ps and from 125 to 17 failing endpoints. The decoder paths
of pipe 1 that V11 failed on (``r1_newest``, ``r2_hit``) no longer lead:
the worst path is now between the two queue-state register files of pipe
1 (read data of the enqueue-state file to the dequeue-state file's write
enable), 37.6 ps better than after placement (-109.4 ps).

Three misses are new or moved:

- Hold at FF fails by 10.5 ps at the two ``ren_in`` pins of pipe 1's
  write-queue register files, from the port ``lmw1_ready``. A query of
  the ECO's database on its global-route estimate and of F11 on its
  extraction (FF, ``scan_en`` free, 2,900 endpoints with hold slack under
  about 100 ps in both) found the median endpoint moved by -0.1 ps from
  the ECO to the route, the 1st percentile by -3.7 ps, and these two pins
  by -11.9 and -12.2 ps. The ECO's timing after its threshold swaps,
  which run after the pads, had left them at +1.2 and +5.9 ps, one under
  its 5 ps margin; whether the swaps sped up that short path was not
  traced. Their setup slack is 140.0 and 137.3 ps at SS, room for a pad.
- The clock pins ``u_pipe1.u_dec.entries_of[77][15]`` and ``[9]`` read
  68.2 ps at TT against 60, behind an ICGx4 that the ECO's sizing, then
  for buffers only, did not resize. A probe on G20's global route with the
  sizing that now also takes clock gates took that gate to ICGx8DC at a
  limit of 75 ps, and two more gates at 70 ps; the worst register clock
  pin then read 69.4 ps at SS on the estimate.
- The worst slew pins are now the inputs of the axi_clk trunk's buffers
  (``clkbuf_0_clk_axi_trunk_056418/A`` 219 ps, ``clk_axi_trunk_156480/A``
  191 ps, nearly the same at every corner, so set by the wire). A query of
  F11's database found the trunk's last buffer ``clk_axi_trunk_456483``
  (BUFx16f at x 98.6, y 84.0 um) driving the axi_clk tree's root
  ``clkbuf_0_clk_axi_trunk_056418`` at x 23.1, y 37.0 um, about 122 um of
  wire without a repeater, and the trunk's first stage spanning 64 um (x
  4.4 to 68.5 um). The trunk's shape comes from the tree stage
  (``flow/cts.tcl``), so its cure reruns from the tree.

6 A placement at density 0.56 (P24, C18, G21)
==============================================

In a third work tree, detached at commit d60e5f8, with copies of the
synthesis, kit, floorplan and power-grid results, ``make THREADS=4
PLACE_DENSITY=0.56 grt`` ran placement, the tree and global route. The
placer reported ``Target density 0.5600 is too low for the available free
area. Automatically adjusting to uniform density 0.6300`` (GPL-0302), as
its log of P23 shows it did for 0.62, and P24, C18 and G21 repeat P23,
C17 and G20 figure for figure (-109.4, -101.4 and -112.9 ps; the same
cell area and instance count). With each cell padded by one site on each
side, 0.63 is the thinnest spread that the placer gives on this outline;
a thinner one needs less padding, a larger outline or local screens.

7 Changes that follow
=====================

- ``PLACE_DENSITY = 0.62`` and ``ECO_FROM = 5_grt`` become the flow's
  defaults.
- The ECO's clock sizing also takes clock gates (ICGx4 to ICGx8DC), and its
  limit becomes 70 ps at SS: sign-off's 60 ps at TT was 68.2 ps where the
  same pin read 86.1 ps at SS on its routed wires and 83.3 ps on the
  global route's estimate.
- A last round of hold pads after the ECO's setup swaps
  (``ECO_HOLD_LATE_PASSES = 2``), for the endpoints left under the margin
  after them, in an incremental global route of its own (section 8).

8 Hold pads after the swaps (probe on G21)
==========================================

The ECO's setup swaps run after the incremental global route of its
edits has ended, since swaps inside it had stopped OpenROAD (record
``2026-12-24-eco-whole-route``); the pads run before them. The ECO now
opens a second incremental global route after the swaps, pads the
endpoints under the hold margin there, legalizes the new cells with every
other cell locked, and ends it, so that the new nets have guides for the
whole route. In the third work tree (G21, equal to G20), ``make
THREADS=10 PLACE_DENSITY=0.56 build/pnr/7_eco_edit.odb`` with the flow of
this record ran the ECO alone (525 s): the clock sizing took three
ICGx4 gates to ICGx8DC at the 70 ps limit (``u_pipe1.u_dec.g_queue[77]``,
``g_queue[24]`` and ``u_pipe1.u_qst.g_newest[9]``); the first pads, 863
cells in three rounds; 1,792 swaps to -82.6 ps and -4.1 ps of hold, as in
H7; then three endpoints under the 5 ps margin, each padded with an
HB1xp67 (``s_axi_rdata_reg[30]/SI``, ``u_pipe1.u_wq.u_low...ren_in`` and
``u_pipe0.u_pft.g_slot[0]...raddr_in[3]``), which left hold at +5.0 ps
and setup at -82.6 ps in the ECO's timing, without a fault in the second
incremental global route. Its route was not run.

This does not by itself close V12's hold misses. The hold path to
``u_pipe1.u_wq.u_high...ren_in`` that the ECO saw at +5.9 ps starts at the
register ``u_pipe1.u_wq.stored[5]``; the one that fails in V12 starts at
the port ``lmw1_ready``, whose input delay counts from the clock arrival of
the port registers' reference register, so the port path fell from at
least +5.9 ps (the endpoint's worst in the ECO's timing) to -6.3 ps. The
register file's clock pin arrives 27 ps later on the global route's
estimate than on the routed wires (321.6 against 294.5 ps at FF), and the
reference register's arrival moves by a different amount; the median
endpoint moved by -0.1 ps and the 1st percentile by -3.7 ps. Raising the margin for every endpoint would pad about 1,450
more endpoints between 5 and 8 ps; a pad on the routed database, with
the few touched nets routed again, is the cure that follows the cause.
