.. ==========================================================================
.. 2026-12-22-third-full-pass.rst : frozen RTL through routing and sign-off
.. ==========================================================================

=========================================
Frozen RTL through routing and sign-off
=========================================

1 Placement, run P12
====================

The machine was replaced, so the build folder started empty. ``make
cts-tree THREADS=8`` rebuilt synthesis, floorplan, power grid and
timing-driven placement of commit 44df789 (the frozen RTL of 2ba4e44 with
later documents only) and repeated P11 exactly: WNS -30.43 ps and TNS
-383.51 ps at SS, 8 chains of 2,909 or 2,910 flops with the axi_clk flops
opening chain 1.

2 Clock tree, run C6
====================

The tree stage (12 minutes with 8 threads) put the mean register arrival of
clk at 651.5 ps at SS. Timed with propagated clocks and before any repair,
the tree costs 173 ps of setup against placement::

   figure stage                4_cts_tree
   figure wns_ss               -203.0
   figure tns_ss               -9019.5
   figure worst_hold_ss        -132.0
   figure worst_hold_ff        -93.1

Register arrivals at SS span 600 to 700 ps. The path to a typical gated
register runs through the untapped trunk (286 ps to the root of the west
tree), four levels of the local tree, five delay buffers that the builder
adds to balance the clock gates' deeper branches, the gate itself and two
levels below it. The register tree of each half (``*_regs``) carries a chain
of ten delay buffers for the same reason.

Hold at FF on the scan inputs
-----------------------------

On this tree, 7,141 scan inputs fail hold at FF with scan_en free, most of
them by less than 10 ps. The slack histogram in 10 ps bins::

   0 to -10 ps     4,347        -30 to -40 ps    110
   -10 to -20 ps   1,820        -40 to -50 ps     70
   -20 to -30 ps     541        below -50 ps      41

The neighbours in a chain lie close together but hang on different leaf
nets, whose clock paths part high in the tree. The early and late derates
then open a window of about 60 ps on a 600 ps latency, against a
clock-to-QN of 40 ps. A typical path launches at 354.7 ps (early) and
captures at 428.2 ps (late), with 26.1 ps of common-path credit.

The repair after the tree now first regroups each chain
(``flow/scan_reorder.tcl``). A first version sorted whole chains by leaf net
and made the scan wiring 13 times longer (462 mm against 35.6 mm, with 1,439
hops over 120 um); repair_design then found 1,999 slew violations on the
scan nets. That run was stopped. The version that ran regroups windows of
96 consecutive flops, which changed the leaf net between neighbours 12,726
times instead of 19,180 and doubled the scan wiring (73 mm). The chains of
the reordered database trace and shift in ``scripts/scan_shift.sh``
(Verilator, 84 s). The hold endpoints before repair, by pin::

   Pin        C4 (198d2fb)     C6
   D                   535    523
   macro               131    100
   SI                6,778  4,829

Sorting each window by clock arrival instead was tried and dropped: the
early arrivals of neighbours differ by more than 5 ps at only 122 hops, so
the order by arrival hardly changes the hold checks, which turn on the
unshared path rather than on the arrival.

Repair
------

Repair took 10 minutes::

   figure stage                4_cts
   figure wns_ss               -297.6
   figure tns_ss               -39979.0
   figure worst_hold_ss        -21.1
   figure worst_hold_ff        -42.7
   figure cell_area_um2        18210.1
   figure instances            120342
   [INFO RSZ-0046] Found 9790 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9899 hold buffers.

Against C5 (on the RTL one change earlier) the hold buffers fell from
14,405 to 9,899 and the cell area from 18,645 to 18,210 um2, but setup is
worse (-297.6 ps against -220.3 ps). The worst endpoints are again the
write queues' read index behind lmw1_ready
(``u_pipe1.u_wq.read_index[3]/D`` at -309 ps). An input port's hold check
compares its reference register's early arrival with the port register's
late one. In the worst case, the reference
(``u_pipe0.u_dec.entries_of[80][19]/CLK``) arrives at 539.7 ps early and the
capture register ``u_pipe0.u_enc.e0_ptr[5]`` at 691.6 ps late, behind a
port-window delay buffer, so the input needs 145 ps of hold delay at SS.
Where the same port drives both the short and the long path into one
register, that delay adds to the setup path. The causes are the 650 ps
insertion delay and the delay buffers that balance the gated branches, which
the next tree must shorten.

The ``rst_n`` bound (max_delay 909 ps with ``-ignore_clock_latency``) fails
by 173 ps, because the input delay counts from the reference register's
arrival, which the option does not remove. The path itself is 22 ps.

3 Global route, run G5
======================

With more capacity held back on the lower layers (M2 0.30, M3 and M4 0.20,
M5 to M7 0.15), the route needed six extra rounds and ended without
overflow, in 13 minutes for the whole stage::

   M2              708975        366604           51.71%             0 /  0 /  0
   M3             1155985        572130           49.49%             0 /  0 /  0
   M4              882214        423028           47.95%             0 /  0 /  0
   M5              982377        261468           26.62%             0 /  0 /  0
   M6              688967        273804           39.74%             0 /  0 /  0
   M7              618360         42731            6.91%             0 /  0 /  0
   Total          5036878       1939765           38.51%             0 /  0 /  0

The router still fills the lower layers first and leaves M7 nearly empty,
so the shares alone do not move much wire upwards. The stage's figures, on
global-route parasitics, before and after its repair::

   figure stage                5_grt_route     5_grt
   figure wns_ss               -289.4          -229.9
   figure tns_ss               -51619.3        -14919.7
   figure worst_hold_ss        -51.8           -51.8
   figure worst_hold_ff        -65.4           -81.5
   figure cell_area_um2        18269.9         18290.9
   figure instances            121710          121921

Detailed routing was started from this database with the setup miss, to
take the block through GDS and the whole sign-off, and bounded to six
rounds (``make route THREADS=10 DRT_ITERATIONS=6``), since R1 took 8 to 15
minutes a round.

4 Detailed route, run R2
========================

The router ran seven rounds (0 to 6) with 10 threads in 105 minutes and
held up to 42.2 GB; a 16 GB swap file was added on the machine beforehand
and was not used. Markers per round, against R1 on the older database:

===== =========== ===========
Round R2          R1
===== =========== ===========
0     89,564      100,301
1     35,241      41,171
2     34,508      41,977
3     12,866      18,241
4     9,632       14,141
5     7,523       12,069
6     6,662       10,822
===== =========== ===========

The 6,662 markers left, by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    244      0    174      0     18      0      8      0
   EOL                  0    294      0    216      0    155      0     60      0      8      0      4
   Metal Spacing        3    166      0    273      0     61      0     42      0      8      0      4
   Short                0    731     54    505     11    317     12     83      5     27      0      0
   eolKeepOut           0   1140      0    716      0    925      0    317      0     63      0     12

   Total wire length = 1146177 um.
   Total number of vias = 1633256.

The database was saved with them (``DRT_ALLOW_MARKERS``), for sign-off's
drc and lvs to list. A later ``make finish`` without the bound on the
command line took the route's stamp as changed and started the route again
with 64 rounds, which was stopped after 30 minutes. Its log replaced R2's
``6_route.log``, so the lines above come from make's own output of R2. The
bound is now the flow's default.

5 Finish and extraction, run F2
===============================

Finish stopped at the first attempt with ``DPL-0050 No fillers found for
LVTN``, because the filler list held the R fillers only. With the fillers
of all three threshold voltages it placed the fill, wrote the DEF, the
netlist and the GDS (227 cells; the register files stay empty cells) in
under a minute.

The extraction stage first timed the outputs without marking the tree
built, so the output delays referred to the ideal clock and every output
lost the whole insertion delay (``deq1_ready`` at -623.9 ps). It now reads
the constraints as the other stages after the tree do.

6 Whole sign-off, runs V1 and V2
================================

``signoff run signoff/pcp.toml -j 8`` on F2's database and GDS (V1) ran
every check in both modes at SS, TT and FF, in 42 minutes. Its verdict was
FAIL, on pending rows whose checks now pass (gatesim, equiv, rtl, placement,
macros, grid, antenna, corners), which were removed. The structure check
then listed the lock-up latch, two constant outputs and 33 unread inputs,
which now stand under ``[[allow]]`` with the interface's reasons, and the
shift-mode reset crossing matched nothing, since the shift mode is not
searched; both checks pass since (``--only structure`` and ``--only
crossings`` runs). The misses of V1::

   fail setup/func/SS: -0.22928 ns, rst_n to u_core_reset.stage1/D; 596 of 49497 endpoints miss, by 20.63 ns in all
   fail hold/func/SS: -0.046409 ns, u_pipe1.u_qst.g_state[70].word[8]/QN to u_pipe1.u_enc.e1_ptr[2]/SI; 178 of 49495 endpoints miss
   fail hold/func/FF: -0.061943 ns, lmw1_ready to u_pipe1.u_wq.u_high.g_32x46.u_macro/ren_in; 602 of 49495 endpoints miss
   fail port_skew/func/SS/clk: 0.059263 ns (at most 0.04545), u_pipe1.ret_word[45]/CLK at 0.6987, mean 0.6394; 108 of 668 port registers over
   fail slew/func/SS: 2159 pins over; worst scan_en_tree_2_1083/A 0.9725 ns (at most 0.16)
   fail SS: 224 of 118239 loaded nets have no or partial parasitics (unrouted or open?): deq0_rsp_ptr[0], ...
   fail shorts: 263 shorts: VDD to _037765_ to _052247_ to net32204, ...
   error run: the parasitics do not fit the layout (pin deq0_rsp_ptr[5]:14 not found)

The worst register-to-register setup path at SS is -215.6 ps
(``u_pipe0.u_dec.fifo_queue[0][0]`` to ``deq0_rsp_ptr[3]``). The worst setup
item is the rst_n bound, whose 22 ps wire is timed from the reference
register's arrival (section 2). The slew misses lie on the scan-enable tree,
which the flow's repairs never see because scan_en is held at 0 by case
analysis in the func mode. The parasitic and power errors came from the
output registers that bear their port's name (``deq0_rsp_ptr[5]``): the
SPEF node ``deq0_rsp_ptr[5]:14`` of the port's net was read as a pin of the
register. Finish now renames those 224 registers, and V2 ran on the
database that it wrote.

The router's markers lie in two places, which hold 97% of the 6,673 that
sign-off's routing check lists: x = 100 to 120 um and y = 0 to 40 um in
pipe 0, and x = 260 to 320 um and y = 0 to 60 um in pipe 1. In pipe 1's
area the standard cells cover 2,888 of 3,600 um2 (80%), mostly
``u_pipe1.u_qst`` and ``u_pipe1.u_dec`` cells, 330 hold buffers and the
tree's buffers below the decoder's clock gates: the builder puts three
buffers (two levels) below each gate. Both areas must be thinned before the
next route, by a density screen there and by fewer buffers below small
gated groups.

V2 is ``signoff run signoff/pcp.toml -j 12 --record`` on commit 16bffeb,
whose finish renamed the output registers, in 37 minutes. Parasitics,
power (199.95 mW at TT) and IR drop (1.89% on VDD and 1.94% on VSS, static,
with ideal supplies on the rails' 35 pin shapes on M9) now pass, and every
other figure equals V1's. Its verdict was FAIL only on the pending rows of
those checks and of the record, which were removed; it wrote
``runs/signoff.csv``. What stays open is routing, drc, lvs, slack, clocks and
electrical, each in ``signoff/pending``. The renamed netlist also passed the
scan shift (8 chains, 3,038 cycles) and the four-state check.

7 Next work
===========

- Clock tree: the 650 ps insertion delay and its delay-buffer chains set
  the setup loss after the tree (173 ps), the port-register skew and the
  hold padding of the port inputs. The builder's balancing of the gated
  branches (``-no_insertion_delay``, ``-delay_buffer_derate``) and shallower
  trees below the clock gates are the first things to try, at the tree
  stage.
- Placement density in the two marker areas, and the scan-enable tree
  repaired with scan_en free.
- The rst_n and axi_rst_n bounds: their input delays count from the
  reference register, which ``-ignore_clock_latency`` does not remove.
- The RC factors: ``make rc-fit`` on F2 predicts 7.4% median and 21.6% at
  the 95th percentile, against 15.7% and 26.3% now; the flow must then run
  again from placement.
- Detailed routing to zero markers, once the above are in.
