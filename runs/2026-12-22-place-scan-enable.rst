.. ==========================================================================
.. 2026-12-22-place-scan-enable.rst : placement stalled on the scan enable
.. ==========================================================================

======================================
Placement stalled on the scan enable
======================================

The first placements of the synthesized block never left their first
resizer pass. The floorplan swaps every flop for its scan twin and ties SE to
``scan_en``, so that one net reaches every flop and clock gate. The resizer
re-estimated that net's Steiner tree again and again, and the stage was
stopped each time.

1 What was seen
===============

Timing-driven global placement on the netlist of 99,945 instances (30,406
flops) printed its first resizer table and stayed on it for over 15 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 298, overflow: 0.633, keep resizer changes at: 1, HPWL: 864174031
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    101409

A stack trace of the process showed it inside ``repair_design``, in
``EstimateParasitics::updateParasitics`` and ``pdr::primDijkstra``, the
quadratic Steiner builder. The nets with most loads were:

========== ======= ==========================================
Net        Loads   Note
========== ======= ==========================================
scan_en    32,534  SE of every flop and clock gate
clk         5,517  the rest sit behind the 1,024 clock gates
(constant)  1,219  write masks of the register files
========== ======= ==========================================

Timed on a quickly placed copy, ``estimate_parasitics -placement`` took
19.7 s with ``scan_en`` connected and 10.4 s with its loads taken off. With
the loads off, non-timing-driven global placement took 43 s and
``repair_design`` 118 s.

2 Fix
=====

``flow/place.tcl`` moves the SE pins onto a net of their own,
``scan_en_waiting``, before global placement. After placement,
``flow/scan_stitch.tcl`` stitches the chains and builds the enable as a tree
of BUFx4f buffers by location (at most 24 loads a buffer, 1,062 buffers in
three levels on the newer netlist), which replaces ``scan_en_waiting``.
Functional timing does not change, because the func SDC holds ``scan_en`` at
0 by case analysis and the tree passes the constant on.

With the enable out of the way, the first timing-driven pass on that
netlist still spent over 10 minutes in ``Rebuffer::fullyRebuffer``,
rebuffering critical nets whose paths were about 4 ns long, and was stopped.
On a later netlist, timing-driven global placement took about 20 minutes and
halved the worst slack (record "First placements of the synthesized block",
run T). ``PLACE_TIMING_DRIVEN=1`` turns it on, and CI leaves it off for the
time it takes.

3 Before and after
==================

The following table compares the placement stage before and after the fix.

======================== ====================== ==============================
Figure                   Before                 After
======================== ====================== ==============================
Netlist                  99,945 instances       88,235 instances (newer RTL)
Global placement         stopped after 15 min   10 min with routability passes
Whole placement stage    not finished           18 min with setup repair
Scan chains              not reached            8 chains of 2,847 flops
======================== ====================== ==============================

Without routability passes, global placement of the same netlist took about
1.5 minutes (record "First placements of the synthesized block").

4 Not checked
=============

The enable tree's slew at the shift clock and hold on the shift paths are
left to the clock-tree stage.
