.. ==========================================================================
.. 2026-12-23-clock-tree.rst : clock tree rebuilt around the clock gates
.. ==========================================================================

=========================================
Clock tree rebuilt around the clock gates
=========================================

1 Cause
=======

Run C6 clocked the registers at a mean of 650 ps at SS, with 6,680 tree
buffers. A diagnostic session on C6's tree database (commit 0413c42) counted
the cells between the clock pin and each register::

   clockcell BUFx12f_ASAP7_75t_L 5687
   clockcell BUFx8_ASAP7_75t_L    993
   clockcell ICGx1_ASAP7_75t_R   1616
   gated   18,288 registers, mean 637.3 ps, 31 to 38 cells deep
   ungated  4,943 registers, mean 668.5 ps, 21 to 27 cells deep

The builder treats the clock gates as sinks with an insertion delay of
their own. It put a tree of two levels (three buffers) below each gate,
although most gates clock 2 to 16 registers lying a few microns apart, and
then balanced the ungated registers against those subtrees with chains of
delay buffers, ten of them on each half's register tree. The chains set the
insertion delay, and the three buffers below each of 1,616 gates crowded the
dense bands of the decoders and queue state.

2 Trials on P12's placement
===========================

Each trial ran the tree stage alone, with the fitted RC values of the kit,
on P12's placement (the same placement as P11: WNS -30.43 ps, TNS -0.384
ns). Figures are at SS before any repair, hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 10 10 12

   * - Trial
     - Tree
     - Mean, 5th to 95th percentile (ps)
     - Tree buffers
     - WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
   * - T1
     - C6's method (commit 2176daa)
     - 684, 659 to 712
     - 6,849
     - -161.0
     - -32.3
     - -129 / -101
   * - T2
     - ``-delay_buffer_derate 0``, ``-balance_levels``: no change
       (633 delay buffers in both)
     - 685 (axi_clk target)
     - --
     - --
     - --
     - stopped
   * - T3
     - gates of up to 24 registers drive them directly, no builder
       balancing (``-no_insertion_delay``)
     - 517, 456 to 565
     - 1,525
     - -127.1
     - -26.5
     - -116 / -82
   * - T4
     - as T3 up to 80 registers, ungated registers one buffer below the
       leaf, ``axi_clk`` on a copy of the west branch, trunk step 90 um
     - 515, 474 to 564
     - 2,157
     - -110.1
     - -24.3
     - -168 / -146

``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing. Without
the builder's balancing the insertion delay fell by 170 ps and the tree
buffers by three quarters, but the spread of arrivals doubled.

3 Trials on P15's placement
===========================

P15 is a timing-driven placement of the frozen netlist with the fitted RC
values (WNS -107.7 ps, TNS -3.14 ns at SS; the fitted capacitance is 12 to
31% higher than the kit's). Each trial ran the tree and then the repair
after the tree.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 11 11 11 11

   * - Run
     - Tree
     - Mean, 5th to 95th percentile (ps)
     - Tree, WNS / TNS
     - Repaired, WNS / TNS
     - Repaired hold SS / FF
     - Hold buffers, area
   * - C7
     - as T4
     - 515, 474 to 567
     - -151.0 / -19.3
     - stopped
     - --
     - --
   * - C8
     - gates over 24 registers keep a tree and move up the tree
     - 513, 475 to 551
     - -192.4 / -20.9
     - -114.4 / -5.0
     - -79.9 / -60.9
     - 6,405, 16,952
   * - C9
     - every gate copied beside each group of at most 16 registers in
       15 um tiles (5,037 copies)
     - 506, 494 to 520
     - -777.6 / -102.8
     - -436.9 / -29.9
     - +1.9 / -11.8
     - 5,328, 18,925
   * - C10
     - as C9, slew and setup repaired again after legalization
     - as C9
     - as C9
     - -390.7 / -19.3
     - +22.6 / -6.8
     - 5,339, 19,016
   * - C11
     - gates keep registers within 30 um, wider ones split by 25 um
       tiles (2,345 copies), hold margin 5 ps
     - 508, 492 to 526
     - -594.2 / -52.5
     - -92.0 / -2.21
     - +14.2 / -4.9
     - 3,007, 17,588

C7 and C8 left 660 gates driving registers spread over up to 100 um (the 16
flops of one queue entry of the decoder), with clock slews up to 258 ps at
SS. The gate of 71 registers in the prefetch queues clocked them 130 ps late
when it drove them itself, and 60 ps late with a tree below it, until it
moved up the tree. Copying the gates beside their registers brought the
spread of arrivals from 77 ps to 26 ps and the failing hold endpoints before
repair from 2,916 to 915, but 5,037 copies and a 10 ps hold margin put 5,328
hold buffers into the dense bands. Legalization then moved cells by up to 25
um, and setup fell from -136 ps before legalization to -437 ps after it
(C9). C11 copies only the gates whose registers spread beyond 30 um and pads
hold by 5 ps: legalization then cost 4.5 ps, and the repaired tree is better
than its placement.

The tree figures of C11::

   cts: 1616 clock gates and 2345 copies drive their registers directly
   cts: axi_clk mean arrival 502.1 ps against 507.7 for clk
   cts: 5 delay buffers ahead of the axi_clk tree
   cts: port registers round 0, mean 507.7 ps, 0 early on 0 leaf nets
   tree: clk at 23231 registers, mean 507.7 ps, min 478.0, 5% 492.4, 95% 526.4, max 541.8

Against C6, the mean insertion delay is 142 ps shorter, the repaired setup
205 ps better (-92.0 against -297.6 ps) and its total 38 ns smaller, hold at
FF is -4.9 ps against -42.7, and the hold buffers are 3,007 against 9,899.
The lock-up latch of chain 1 now meets hold at FF (the axi_clk group's worst
hold is +7.6 ps on C8), since ``axi_clk`` follows a copy of the core clock's
branch instead of a chain of delay cells that tracked it only at SS.

4 Global route, runs G6 and G7
==============================

G6 routed C11's database globally with the clock nets on M2 to M7, as
before. Overflow was gone after 18 extra rounds, but the register arrivals
spread from 34 ps at the tree to 89 ps (5th to 95th percentile at SS, with
global-route parasitics)::

   tree: clk sinks 23231 mean 542.2 min 492.8 p5 512.5 p95 601.4 max 648.9

The worst hold at FF ran from a gate of the west tree to its neighbour in
the east tree, whose upper levels took 40 to 54 ps each at FF against 17 to
26 ps in the west: the router had put them on the thin lower layers. G7 held
the clock nets to M4 to M7. The following table compares the two before and
after the repair at global route, at SS (hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Run
     - Clock layers
     - Routed, WNS / TNS
     - Routed, hold SS / FF
     - Repaired, WNS / TNS
     - Repaired, hold SS / FF
   * - G6
     - M2 to M7
     - -185.4 / -20.7
     - -54.3 / -67.8
     - -92.6 / -4.95
     - -38.4 / -67.6
   * - G7
     - M4 to M7
     - -163.6 / -13.0
     - -15.3 / -25.1
     - -81.5 / -2.99
     - -23.8 / -37.0

Both routes ended without overflow. M4 to M7 is now the flow's setting. The
repair at global route mends setup only, so the hold left after it (-37.0 ps
at FF) falls to the repair of the routed database.

5 The current RTL, runs P17 and C12
===================================

P17 placed the RTL of the write-queue load (commit c7db221, 90,095 cells)
in the frozen outline, with the core rows now pinned at 349: -99.6 ps and
-11.8 ns at SS. A first placement, P16, of the RTL of d9195af, had derived 351 rows from the larger
netlist and a 387.720 x 96.930 um die, and was dropped. C12 built the tree
of C11 on P17 and repaired it: -60.8 ps and -4.45 ns at SS, hold +14.2 ps at
SS and +0.6 ps at FF, with 2,585 copied gates and 2,626 hold buffers::

   tree: clk at 23501 registers, mean 506.2 ps, min 466.8, 5% 491.5, 95% 521.4, max 533.0

6 Not yet done
==============

- The trials before C11 ran on two placements, so the tables compare trees
  on one placement each, not across them.
- The scan inputs' hold into the first flop of chains 6 and 7 was the last
  hold miss of C8 (-60.9 ps at FF), which repair did not mend (RSZ-0064).
- The clock-gating checks of gates moved up the tree were the worst setup
  paths of C8 (-191 ps into ``u_pft.g_entry[4]``).
- No congestion picture of the global route was made. The heat map is not
  drawn without the GUI (``set_display_controls is not usable in non-GUI
  mode``), and under a virtual display ``save_image`` failed to write it
  (GUI-0078) in two attempts on G7's database. Both routes above ended
  without overflow.
- The global route of C12 (run G9, clock nets on M4 to M7) left 24
  overflowed edges after all 50 extra rounds (M6 10, M4 7, M2 5, M5 2), with
  7% more demand than G7 (2,129,965 against 1,994,122 track units), and
  read -293.4 ps, -40.9 ns and hold -123.7 ps at FF before repair. Its
  repair was stopped to give the detailed route of G7 the machine. The
  load from the write queue carries whole 64-bit words from the head and
  skid registers of each pipe's write queue to its link-return bus (PCP
  design review, W16), which the placement of the current RTL has to make
  room for before it is routed.
- No database of the rebuilt tree has been routed in detail, extracted or
  signed off yet. Run R3 started a detailed route of G7's database, bounded
  to four rounds on 7 threads, to measure its markers and the RC values on
  routed wires. Its first two rounds took 26.7 and about 25 minutes at 38
  GB and left 93,201 and 37,883 markers, against 89,564 and 35,241 in R2.
  It could not finish inside the session and was stopped.
