.. ==========================================================================
.. 2026-12-22-second-full-pass.rst : full pass on the re-pipelined RTL
.. ==========================================================================

======================================
Full pass on the re-pipelined RTL
======================================

1 Placement, run P10
====================

Synthesis, floorplan, power grid and timing-driven placement were run on a
new machine from an empty build folder with ``make place
PLACE_TIMING_DRIVEN=1 THREADS=8`` on the RTL of run P9. Every figure of P9
was repeated exactly (WNS -44.00 ps, TNS -258.83 ps, 19,857 um2 at 56%). The
chains came out as 8 of 2,909 or 2,910 flops, with the axi_clk flops opening
chain 1. The outline that the floorplan derived is given in the following
table.

=========================== ===============================
Figure                      Value
=========================== ===============================
scan netlist cell area      14,178.4 um2
macro area                  4,341.1 um2
core                        376.920 x 94.230 um (349 rows)
die                         385.560 x 96.390 um
utilization at floorplan    52.14%
=========================== ===============================

2 Clock tree, run C4
====================

The clock-tree stage was split in two, so that repair can be repeated on a
saved tree (``4_cts_tree``, 12.5 minutes with 8 threads). The tree put
clk's mean register arrival at 665 ps at SS, and the axi_clk tree took 22
delay buffers to reach it. Before repair, the failing hold endpoints with
scan_en free were counted by pin::

   hold:    535 failing endpoints on D pins
   hold:    131 failing endpoints on macro pins
   hold:   6778 failing endpoints on SI pins

Hold at FF fails on scan inputs by up to 120 ps, where a chain runs from a
flop behind a clock gate to one on a later branch. Keeping scan_en at 0 in
the repair changed nothing, because the scan flops' SI timing checks do not
depend on SE in the Liberty views, so the func mode times them too. A run
with ``HOLD_SHIFT_PATHS=0`` found the same 14,244 failing endpoints and was
stopped.

Repair, still with ``-allow_setup_violations``, took 17 minutes (against
about 170 in run C3 on the older netlist) and gave these figures::

   figure stage                4_cts_tree      4_cts
   figure wns_ss               -213.1          -335.3
   figure tns_ss               -5912.4         -78528.9
   figure worst_hold_ss        -138.7          -0.7
   figure worst_hold_ff        -106.4          -44.1
   figure cell_area_um2        17190.5         18661.1
   figure instances            110101          124516
   [INFO RSZ-0046] Found 14244 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14405 hold buffers.

The worst setup paths after repair carry hold buffers of 100 to 140 ps at SS
(HB4xp67) on their shared ends, next to the endpoint or on the port input::

   1048.1 v lmw0_ready (in)
   1153.6 v hold41009/Y (HB4xp67_ASAP7_75t_R)
   1264.0 v hold40909/Y (HB4xp67_ASAP7_75t_R)
   ...
   1788.9 v u_pipe0.u_wq.read_index[4]/D (SDFHx1_ASAP7_75t_L)
   -331.1   slack (VIOLATED)

Without those cells this path has about 29 ps to spare. The remaining FF
hold miss is the scan input of ``u_csr.count_bus[279]`` behind the lock-up
latch ``scan_lockup_1``, which opens on the falling edge of axi_clk and so
is timed against the clk edge that falls with it.

3 Clock tree, run C5
====================

Hold repair was then denied ``-allow_setup_violations`` and rerun on the
same tree (the tree stage was repeated, with the same figures, because the
shared script changed). Setup repair of 50 passes on the worst path comes
first::

   figure stage                4_cts_tree      4_cts
   figure wns_ss               -213.1          -220.3
   figure tns_ss               -5912.4         -45146.5
   figure worst_hold_ss        -138.7          -26.4
   figure worst_hold_ff        -106.4          -44.1
   figure cell_area_um2        17190.5         18645.1
   figure instances            110101          124362

The worst path is no longer pushed down, but the total is, from -5.9 to
-45.1 ns, because the repair still spends the positive setup slack of many
paths. Of the 170 ps lost from placement to the tree, about 70 ps is skew
between a late launch and an early capture (``u_pipe1.u_dec.driven_r`` at
674 ps, ``u_pipe1.u_qst.r1_newest[0]`` at 604 ps, at SS) and the rest the
5% derate on a mean insertion delay of 665 ps. The tree balances the
ungated branches against the clock gates' deeper ones with chains of up to
eleven delay buffers.

4 Global route, run G3 and its trials
=====================================

Global route on run C4's database entered the router's extra rounds again,
as in G2, and was stopped at round 8. A trial route with five congestion
rounds and ``-allow_congestion`` showed where the overflow lay::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              876647        281790           32.14%             1 /  9 / 2998
   M6              604132        259231           42.91%            10 /  1 / 4618
   Total          4794077       1915373           39.95%            15 / 10 / 7709

The router counts every net below a clock buffer or a clock gate as a clock
net (8,350 of them), and ``-clock M5-M6`` held the leaf nets to those two
layers, where each congested cell of the report lists several ``clknet``
leaves. Two more trials on the same database gave the following totals.

================= =============== ==========================
Clock layers      Overflow        Worst layers
================= =============== ==========================
M5-M6             7,709           M6 4,618, M5 2,998
M4-M7             619             M4 244, M6 175, M5 123
M2-M7             148             M6 57, M2 46, M4 45
================= =============== ==========================

Clock nets now take the signal layers. The same route also reported the
net of a single tie-high cell with 1,219 terminals (``_082297_``), because
synthesis maps constants to one tie cell of each kind. Global route now
first gives each tie load a cell of its own (1,218 high and 152 low).

Run G3, on run C5's database with both changes and the flow's 50 rounds,
ended after 35 minutes of extra rounds with four edges over::

   M2              768937        383605           49.89%             1 /  0 /  1
   M4              873807        426104           48.76%             1 /  0 /  2
   M6              604132        226983           37.57%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 21%
   [ERROR GRT-0116] Global routing finished with congestion.

The four edges lie at x = 291.3 um, y = 46.7 to 50.7 um, at the lower edge
of pipe 1's macro row (which starts at y = 47.7 um). The layer adjustment
was lowered to 0.20.

5 Global route, run G4
======================

With 20% held back on each layer, the same database routed without any
overflow and without extra rounds, in 17 minutes including pin access and
repair::

   M2              812367        398825           49.09%             0 /  0 /  0
   M4              882214        397621           45.07%             0 /  0 /  0
   M6              686329        242633           35.35%             0 /  0 /  0
   Total          5036137       1901557           37.76%             0 /  0 /  0

The stage's figures, on global-route parasitics, before and after its
repair (slew repair, then 50 setup passes on the worst path)::

   figure stage                5_grt_route     5_grt
   figure wns_ss               -248.2          -212.4
   figure tns_ss               -63511.1        -12781.0
   figure worst_hold_ss        -36.0           -36.0
   figure worst_hold_ff        -52.5           -52.5
   figure cell_area_um2        18705.0         18726.0
   figure instances            125730          125955

Detailed routing was started from this database although setup is 212 ps
short, to take the design through routing, GDS and the whole sign-off once.

6 Detailed route, run R1
========================

Detailed routing of G4's database (``make route THREADS=12``) started at
19:12. Its first round left 100,301 markers, mostly end-of-line keep-out
and shorts on M2 to M4, and the count then fell slowly, as the following
table gives.

===== =========== ===== =========== ===== ===========
Round Markers     Round Markers     Round Markers
===== =========== ===== =========== ===== ===========
0     100,301     3     18,241      6     10,822
1     41,171      4     14,141      7     10,130
2     41,977      5     12,069      8     9,326
===== =========== ===== =========== ===== ===========

Each round took 8 to 15 minutes, and the router held 34 to 43 GB of the
machine's 47 GB. The markers of round 8 by layer::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short             1090     72    670     16    486     17    149      6     55
   eolKeepOut        1653      0    922      0   1191      0    408      0     90

At the time of this record the route had not finished, so no routed
database, GDS, extraction or whole sign-off run exists yet. The database is
of the RTL one change before the freeze (commit 198d2fb).
