.. ==========================================================================
.. 2026-12-22-place-first.rst : first placements of the synthesized block
.. ==========================================================================

==========================================
First placements of the synthesized block
==========================================

These runs took the synthesized netlist through floorplan, power grid and
placement (``make place``) while the RTL was still changing, so each row
gives its netlist's flop count. The floorplan held its targets in every run. Timing is far
from the 909 ps period, and the misses lie in the RTL's logic depth, not in
the floorplan.

1 Outline
=========

The outline is derived from the scan netlist at the floorplan. The following
table gives it for the netlist of run 4 (87,790 instances, 22,800 flops).

=========================== ======================
Figure                      Value
=========================== ======================
Scan netlist cell area      13,865.2 um2
Macro area                  4,341.1 um2
Core                        374.760 x 93.690 um (347 rows)
Die                         383.400 x 95.850 um
Utilization at floorplan    51.85 %
Macro row                   72.96 um of macros and six 17.63 um channels in each half
=========================== ======================

::

   scan swap: 22800 flops replaced by their scan twins
   macro row: 72.960 um of macros and 6 channels of 17.630 um in each half
   scan chains: 8 chains of 2850, 2850, 2850, 2850, 2850, 2850, 2850, 2850 flops, axi_clk flops open chain 2

2 Runs
======

The following table gives each run. Slack is at SS with the func SDC, ideal
clocks and placement parasitics, after detailed placement. Time is that of
the placement stage alone.

=== ======= ================================= ========= =========== ========== ============ ======= =======
Run Flops   Change                            WNS ps    TNS ns      E2 loop ps Tail read ps Util    Time
=== ======= ================================= ========= =========== ========== ============ ======= =======
1   21,702  first run, routability passes     -2,969.9  -34,253.3   -227.9     -504.9       56.3 %  8.5 min
2   22,776  HB repeaters barred, setup repair -1,319.6  -4,725.5    -234.1     -456.2       56.3 %  18 min
A   22,776  as 2, without routability passes  -1,715.5  -5,212.7    -232.9     -480.4       56.1 %  8 min
3   22,800  as A, newer RTL                   -777.6    -2,613.0    -374.7     -597.7       55.8 %  20 min
4   22,800  as 3, worst path repaired alone   -1,621.3  -5,081.8    -217.7     -434.5       55.6 %  7.5 min
B   22,800  as 4, enqueue state by tail 0     -1,568.0  -4,846.9    -226.5     -452.9       55.9 %  7 min
T   22,800  as 4, timing-driven placement     -760.8    -2,398.7    -83.2      -287.4       56.0 %  23 min
=== ======= ================================= ========= =========== ========== ============ ======= =======

Run T turned on timing-driven placement on run 4's netlist. Its two
timing-driven passes took global placement from under 2 minutes to about
20, and halved the worst slack, the total slack and the encoder loop's slack.
``PLACE_TIMING_DRIVEN = 1`` gives it. CI keeps it off for now, because it
triples the stage's time.

Run 3 repaired all 6,239 failing endpoints, which took 13 of its 20
minutes and brought the worst slack from -1,425 ps to -771 ps before
legalization. Run 4 repairs only the worst path (``PLACE_REPAIR_TNS = 0``,
at most 50 passes), which takes under a minute. It is the default, which
keeps the stage near 20 minutes even with timing-driven placement, and
``PLACE_REPAIR_TNS = 100`` gives run 3's repair.

In run 3 the E2 result registers (``e2_word``) of pipe 0 spread from 44 to
117 um across the west half, from the encoder channel (103 to 121 um)
towards the enqueue-state table (48 to 56 um), which E3 writes with the same
word. Run B, on run 4's
netlist, moved the enqueue-state table back to back with tail bank 0 (the
slot pair of bank 0 took its place at the west end). The loop and the read
path changed by less than the spread between runs, so the floorplan keeps
its order.

Run 1 showed chains of up to 13 ``HB1xp67`` delay cells as wire repeaters
(``wire4265`` to ``wire4277``, about 30 ps each) on its worst path, and
``buffer_ports`` chose ``HB3xp67`` for the port buffers. The kit's cell list
leaves the HB cells free for hold fixing, so ``flow/place.tcl`` now bars
them for its own repairs only, and gives ``buffer_ports`` a BUFx2.

A trial global route found no overflow, with or without routability
passes. For run 4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1062831        452170           42.54%             0 /  0 /  0
   M3             1501016        632618           42.15%             0 /  0 /  0
   M4             1160436        430707           37.12%             0 /  0 /  0
   M5             1172839        162005           13.81%             0 /  0 /  0
   M6              942326        217038           23.03%             0 /  0 /  0
   M7              895882         20753            2.32%             0 /  0 /  0
   Total          6735330       1915291           28.44%             0 /  0 /  0

Routability-driven placement took about 10 of run 2's 18 minutes, and run A
without it ended within the spread of the setup repair. It is therefore off.

Runs 4 and T were repeated with the denser power grid of the record "Static
drop of the first power grid", and gave the same placement and slack, since
the grid moves no cell. Run 4's repeat took 430 s to its last checkpoint and
its trial route used 29.3% of the tracks. Run T's repeat
(``PLACE_TIMING_DRIVEN=1``) took 1,337 s and its trial route used 26.2%,
neither with overflow, and ``make place check-floorplan
check-floorplan-fails`` took 23 minutes.

3 Worst paths
=============

In runs 1 to A the worst paths ran from the decoder's request registers
(``u_pipe0.u_dec.dq_queue``) to ``u_pipe0.u_dec.u_pick.upper``, and in run 4
from the head of the request FIFO (``u_pipe1.u_dec.fifo_queue[0]``) to the
per-queue selects (``u_pipe1.u_dec.g_queue[N].select``). Run 4's worst path
has 74 cells, 43 of them buffers and repeaters: the request is broadcast to
the selects of all 128 queues of the pipe, which lie across the southern band
of its half, about 180 um wide. Placement cannot repair that, and a register
stage in the broadcast would. In run T the worst path runs from the same
FIFO head to the queue-state words (``u_pipe0.u_qst.g_state[N].word``),
through 41 cells.

The encoder loop (``e2_word`` to ``e2_word``) runs through a 16-bit ripple
borrow chain of MAJIxp5 cells, about 480 ps of the 1,072 ps path, before the
offset insertion. The tail-table read enters the same chain at its first
bit (rdata_out, then AO21, AOI21 and AOI221 into the chain), so the read
path carries the whole chain after the macro's 240 ps. The plan's budget of
590 ps after the tail table needs the read data to enter late, which a
parallel-prefix compare or a precomputed base difference would give.

4 Failures
==========

Runs A and 3 stopped in their encoder reports, after their detailed-placement
checkpoints, with ``Error: place.tcl, 109 STA-0524`` and ``Error: place.tcl,
107 extra characters after close-quote``. ``flow/place.tcl`` had been edited
while they ran, and OpenROAD reads the script as it goes. Their figures above
come from the saved checkpoint, timed in a separate session with the same
commands. Run 4 ran the reports unchanged and passed.

5 Not checked
=============

Clock-tree effects and hold were not looked at, and timing-driven placement
was not combined with the full setup repair of run 3.
Slack rests on the register files' typical-only Liberty and is an estimate.
