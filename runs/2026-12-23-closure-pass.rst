.. ==========================================================================
.. 2026-12-23-closure-pass.rst : padded placement of the current RTL, routed
.. ==========================================================================

=========================================================
Padded placement of the current RTL, from tree to routing
=========================================================

Every stage of this record was rebuilt from the committed files on a new
machine (15 cores, 47 GB, 16 GB of swap added by hand), from synthesis of
the RTL frozen at c7db221 (90,095 cells) in the frozen outline (349 rows,
52.82%).

1 Causes carried in
===================

- Routing: the 6,662 markers of R2 lay where the decoder and queue-state
  cells covered 80% of the area. The repairs after global placement grow
  the cell area by 25 to 40% in the critical logic (14,419.7 um2 of scan
  netlist against 20,485 um2 placed in P17), and the placer had spread the
  cells to 62% before that growth.
- Power grid: pdngen left six M4-M5 vias out (PDN-0110) on a 12 nm sliver
  where the upper write-queue macro's strap grid reached the lower macro's
  top M4 supply bar (y 63.888 to 63.900 um).
- Overflow: G9, the global route of the current RTL, left 24 overflowed
  edges.

2 Changes, commits 7c3945a to 9b3d8df
=====================================

- Global placement pads each cell by one site on both sides
  (``PLACE_PAD_SITES`` 1) and spreads to a density of 0.70 of the padded
  area: the placer reported 62.44% padded utilization, so the cells cover
  about 59% of each bin before repair. The padding weighs most on the
  small cells of the decoder and queue-state logic.
- Stacked macros stand one 0.27 um row apart (``MACRO_STACK_GAP``): the
  power grid stage then printed no warning at all (PDN-0110 gone).
- The repair after the tree puts the macro input pins of every net with
  other loads behind a buffer of their own (278 nets), so that hold repair,
  which pads from the endpoint backwards, can pad the macro branch alone.
- The scan reorder takes a lock-up latch of the lock-up cell's family at
  any drive: placement's repair had resized ``scan_lockup_1`` to DLLx2,
  which stopped the first tree stage (``scan path through
  DLLx2_ASAP7_75t_R``).
- Two placements side by side, 7 threads each: A without and B with one
  free site on the right of each cell at every legalization
  (``DETAIL_PAD_SITES``). B was chosen and is now the default.

3 Figures
=========

Slack at SS in the func mode, hold also at FF; placement with ideal clocks,
the tree after its repair unless said otherwise.

===== ============================== ========== ========== ============ ==========
Run   Stage                          WNS ps     TNS ns     Hold SS/FF   Overflow
===== ============================== ========== ========== ============ ==========
P18   placement A                    -105.9     -21.8      --           0 (trial)
P19   placement B                    -109.2     -22.9      --           0 (trial)
C13   tree of P18, before repair     -397.3     -74.7      -78.4/-50.0  --
C13   tree of P18, after repair      -146.0     -18.0      +11.9/-10.3  --
C14   tree of P19, before repair     -398.2     -76.0      -78.4/-49.8  --
C14   tree of P19, after repair      -78.5      -12.6      +13.5/-5.8   --
G10   global route of C13, before    -424.0     -49.5      -48.6/--     0
G11   global route of C14, before    -166.6     -54.8      -33.9/-44.2  0
G11   global route of C14, after     -145.6     -26.4      -33.9/-44.2  0
===== ============================== ========== ========== ============ ==========

Both trees clocked the 23,501 core registers at a mean of 508 ps, 5th to
95th percentile 492.5 to 526.1 ps, with 1,616 clock gates and about 2,500
copies driving their registers directly, and about 2,630 hold buffers
(C12 on the unpadded placement: 506 ps, 2,626 hold buffers). Placement's
trial route used 26% of the tracks with no overflow. Both global routes
ended without overflow after 30 extra rounds, where G9 had left 24 edges.
G10 was stopped in its repair once G11 was chosen.

C13's worst paths ran from ``lmw0_ready`` into ``u_pipe0.u_wq.free`` and
the skid register (-146.0 ps), through a 130 ps delay cell
(``HB4xp67``) that hold repair had put on the shared net ahead of a NAND
gate, still there after the macro branches had their own buffers. C14 had
no such cell on its worst paths, whose ends were the decoder's
``op_open_queue`` and ``r1_read``, ``ret_word`` (the write-queue load),
``u_dec.r2_hit`` and ``deq1_rsp_ptr``. The two placements differ in more
than the padding (the hold cells fell differently), so the gain of B is not
shown to come from the padding alone.

4 Global route G11: paths and congestion
========================================

The worst paths after G11's repair (``5_grt.rpt``)::

   -145.6 u_pipe1.u_dec.fifo_queue[0][5]  deq1_rsp_ptr[7]
   -126.5 u_pipe1.u_dec.driven_r          u_pipe1.u_qst.r1_newest[14]
   -126.1 u_pipe0.u_qst.op_from_ref       u_pipe0.u_dec.w_ref_data[12]
   -125.5 u_pipe0.u_qst.op_from_enc       u_pipe0.u_dec.w_ref_data[4]
   -116.2 u_pipe0.u_dec.driven_r          u_pipe0.u_qst.r1_newest[1]

On the first, ``wire53749`` (``HB2xp67``, 44.2 ps) and ``wire53748``
(``HB1xp67``, 29.6 ps) are repeaters that slew repair put on the path, and
a 71.8 ps wire with 217 ps of slew feeds ``_125722_``; on the third,
``wire59004`` (``HB1xp67``, 35.8 ps). The kit's delay cells were barred
from repair at placement only, so every slew and setup repair after the
tree could use them as buffers. They now serve hold repair alone (commit
0ac42d1, after G11 was made).

The router's own heat map is drawn only in the GUI, and its image export
failed here under Xvfb and offscreen (GUI-0078). ``make congestion-map``
counts the route guides of the database per 4.56 um tile and layer
against the derated tracks, without the one-cell pin and via patches
(``scripts/congestion_map.tcl``, drawn by ``scripts/congestion_png.py``).
Its means per layer (M2 0.43, M3 0.55, M4 0.47, M5 0.28, M6 0.33, M7 0.06)
lie near the router's usage (55.6%, 53.8%, 53.0%, 31.1%, 40.2%, 8.5% of the
derated tracks), but it is not the router's own measure. On G11::

   M2        tiles over 1.0: 0 of 1870 (0.0%)
   M3        tiles over 1.0: 139 of 1870 (7.4%)
   M4        tiles over 1.0: 53 of 1870 (2.8%)
   M5/M6/M7  tiles over 1.0: 1 of 1870 (0.1%)

.. image:: ../doc/img/pcp_grt_congestion_g11.png
   :width: 600

Panels from the top: M2, M3, M4, and the worst of M5 to M7; north up;
blue at 0, green 0.5, yellow 0.85, red from 1.0 of the derated tracks. One
hot area is left, on M3 and M4 in pipe 1 between x 250 and 320 um and y 5
and 45 um, where R2's markers lay too; pipe 0 has a smaller one near x 85
to 100 um.

5 Detailed route R4
===================

``make route`` on G11's database (commit 9b3d8df), eleven rounds on 10
threads, took 113 minutes, with a peak of 43.0 GB. Markers after each
round, against R2 (seven rounds on the frozen netlist's old tree)::

   round    0       1       2       3      4      5      6      7      8      9     10
   R4   90,826  33,760  32,040   8,719  4,709  3,769  3,201  2,830  2,575  2,307  1,834
   R2   89,564  35,241  34,508  12,866  9,632  7,523  6,662

The 1,834 markers left, by kind and layer::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     67      0     37      0      4      0      4
   EOL                 88      0     63      0     47      0     13      0      3      0
   Metal Spacing       48      0    107      0     22      0      8      0      3      0
   Short              229     16    115      3     76      2     14      0      7      0
   eolKeepOut         357      0    195      0    228      0     57      0     21      0

No antenna net. 1,289 of the markers (70%) lie in x 80 to 100 um, y 0 to
40 um of pipe 0, 977 of them in the 20 um square at y 20 to 40 um, and 504
in x 260 to 320 um of pipe 1. The square at x 80 to 100, y 20 to 40 um
holds 1,936 cells at only 51% cover but 19.0 signal pins per um2, twice a
clean area's (9.0 at x 200 to 240 um): 511 ``OAI22xp5`` and 124
``NOR4xp25`` of the decoder's queue selection, 420 placement repair
buffers (``place*``, mostly ``BUFx2``) and 78 flops of
``u_pipe0.u_dec.g_queue``. The cell cover, which the padding lowered, is
no longer what crowds the router there; the pin density is. Pipe 1's area
(x 280 to 300, y 40 to 60 um, 135 markers) holds queue-state cells
(``u_pipe1.u_qst.g_state``) at 36% cover and 10 pins per um2.

6 Finish and extraction, run F3
===============================

Finish and extraction on R4's database, from a worktree at R4's commit
with the ECO-marker and floorplan-check commits picked onto it (branch
r4-route, 8959b33), since the flow on main had changed after R4 started.
The flow's extracted timing at SS::

   figure wns_default          -128.1
   figure tns_default          -22071.7
   figure worst_hold_default   -45.5
   figure port_registers_clk   670 registers, 429.1 to 497.8 ps, mean 455.1, farthest 42.7 ps from it
   figure port_registers_axi_clk 64 registers, 534.9 to 552.8 ps, mean 542.7, farthest 10.1 ps from it

The ECO stage was not run: its detailed route reruns the router's rounds on
the whole block, which did not fit beside the whole sign-off in this
session.

7 Whole sign-off V3 and views W2
================================

``signoff run signoff/pcp.toml -j 14 --record`` on F3's database, from the
worktree of section 6. Its checks of the layout, against V1 and V2 on the
frozen netlist's old tree:

- slack: setup at SS -128.1 ps (u_pipe1.u_dec.driven_r to
  u_pipe1.u_qst.r1_newest[14]), 556 of 52,534 endpoints, 22.08 ns in all
  (V1: -215.6 ps, 596 endpoints, 20.6 ns); hold -45.5 ps at SS, -51.7 at
  TT, -51.8 at FF, 285 endpoints at FF (V1: -61.9 ps, 602).
- clocks: port-register skew and insertion pass; one register's clock
  slew at TT is 83.5 ps against 60 (u_pipe0.u_dec.head_hot[109]).
- electrical: 740 pins over the 160 ps slew limit at SS (V1: 2,159), worst
  6.99 ns at u_pipe1.u_qst.u_deq_state's wdata_in[63]. The tree stage's
  macro-branch split had put one buffer in the middle of the block on a
  tie net's 151 macro pins; OpenSTA propagates the constant, so
  repair_design never saw the slew. Fixed in commit 70cb301 (one buffer per
  net and macro, none on constant nets), not yet rebuilt.
- drc: 8 rules that stock blocks do not break, all at the router's markers
  in pipe 0's pin-dense square (M4.S.2 60, M5.S.2 20, V4 17, M4.S.1 8,
  M4.AUX.3 4, M6.S.2 4, V5 3, V6 3); V1 had 9 rules with M4.S.2 at 172.
- lvs: 164 shorts (V1: 263), all from the router's markers.
- equiv and gatesim fail: 31 registers and 3 outputs of the AXI port differ
  from synthesis, and every final-netlist bench run stops at cycle 9 with
  the AXI readies high during the AXI reset. In the final netlist
  ``s_axi_arready`` is the NOR of ``u_csr.u_axi.read_ready`` and the output
  of ``s_axi_rdata_reg[27]``; in the synthesized netlist its second input
  is ``axi_rst_sync_n``. The scan reorder after the tree walks back from
  each scan input to the element that drives it and moves the pin where
  the path leaves a shared net; it kept walking past a net with functional
  loads whenever a buffer further back had a single load, so that the
  restitch moved the buffer that carries ``axi_rst_sync_n`` to the AXI
  readies. The reorder was added after V2, so no whole sign-off had seen
  it. Fixed in commit b4492d4, not yet rebuilt. Power and IR drop did not
  run, since their workload fails on the final netlist for the same
  reason.
- passed: lock, design, size, placement, structure, grid, bench, crossings,
  coverage, mutants, parasitics, corners, macros, exceptions, constrained,
  sdc.

``make views`` and ``make views-check`` on F3 (run W2) wrote every view
and read each back: 51 of 51 items pass, where W1 failed on F2's
parasitics. Each corner's timing model was written in a session of its
own, from constraints without ``set_driving_cell``. The read-back timed the
netlist with each mode's constraints for information: func at TT, worst
setup +70.9 ps and hold -51.7 ps; shift at FF, hold -60.8 ps.

The verdict of V3 was ``SIGNOFF FAIL pcp (not signed off): 17 passed;
failed: gatesim, equiv, rtl, power, ir; open: routing, drc, lvs, slack,
clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, in 40 minutes. The routing check listed about 1,840
faults, the router's markers. The ``rtl`` check, which compares the final
netlist with the RTL, found beside the AXI readies 9,367 of 23,540
registers' next states and 562 of 2,736 macro inputs different and 172 RTL
registers without a partner, among them ``u_pipe1.u_qst.c_op_low``, which
synthesis of the current RTL merged with equal registers; V2 had passed it
on the frozen RTL, and no whole sign-off had compared the current RTL. It
is not yet told apart whether the rest follows from the unmatched
registers. ``runs/signoff.csv`` holds V3's figures.

The project's own checks on F3 (``make own-checks``, from the same
worktree)::

   xcheck          FAIL    104 s  XCHECK MISS s_axi_rresp[1] is x at 4.317 ns, axi_clk edge 3
   scan_shift      PASS    213 s  SCAN PASS 8 chains, 3072 shift cycles
   slvt_share      PASS      5 s  check_cells: 115276 instances, 10289 SLVT (8.9%, cap 25%)
   utilization     PASS     64 s  utilization      52.82 % at the floorplan (target 52 %),  62.83 % in the final database
   rc_correlation  FAIL      2 s  rc_fit: 19358 nets, load 5.24 % median, 16.28 % 95th percentile (limits 5 and 15): FAIL
   slack_by_stage  FAIL      1 s  slack_by_stage: place: largest loss 272.9 ps against 90, 97 misses

The four-state check passes on the RTL and the synthesized netlist and
fails on the final one, where the AXI read response is unknown after the
reset: the same reorder fault.

8 Next work
===========

- Rebuild from placement with the fixes made after R4 (reorder, macro
  branches, delay cells barred) and check equiv, gatesim and xcheck first.
- The ``rtl`` comparison: tell the merged registers from a real
  difference.
- Pin density: the router's markers follow signal pins per um2, not cell
  cover. Candidates are padding by pin count in the decoder's selection
  logic, fewer placement repair buffers there, or a density screen over
  that square.
- Setup: the decoder's ``driven_r`` to ``r1_newest`` and ``w_ref_data``
  paths and the ``deqP_rsp_ptr`` registers lose 40 to 80 ps from placement
  to the tree; hold is to be closed by the ECO stage.

9 Scan-reorder guard
====================

The reorder now checks, before it restitches, that every pin it is about
to move reaches only scan inputs (an element's scan input or a
``scan_out`` port) through buffers, and stops the tree stage otherwise.
Both walks were run on C14's tree database (``make --eval`` sessions that
load ``4_cts_tree`` and source the reorder, nothing saved): with the fixed
walk (commit b4492d4) the guard passed and the reorder moved 19,761
elements (leaf changes 19,150 before, 12,838 after); with the old walk the
guard stopped it with ``scan reorder would move _148831_/B, a functional
load``.

The macro-branch split of commit 70cb301 was run alone on C14's tree
database in the same way: it put 491 buffers, one for each shared net and
macro (278 before, one for each net), and none on a constant net.
