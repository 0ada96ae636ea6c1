.. ==========================================================================
.. 2026-12-22-cts-first-tree.rst : first clock tree on the placed block
.. ==========================================================================

=====================================
First clock tree on the placed block
=====================================

``flow/cts.tcl`` ran on the first placed checkpoint of the full block
(98,102 instances, 30,406 scan flops, 2,128 clock gates, 20 register files,
core 407.16 by 101.79 um). The placed timing was far off (worst setup slack
-2,970 ps, 13,685 of 46,812 endpoints below -500 ps), so timing repair after
the tree was left out: the runs used a copy of the script without
``repair_design`` and ``repair_timing``, and wrote their database outside
``build/pnr``. ``build/pnr/4_cts.odb`` does not exist yet. The runs settled
how the register files and the port registers are clocked.

1 Tool lines
============

The following lines come from the last run, timed at the slow corner on
placement wires with propagated clocks.

::

   cts: 40 macro clock pins taken off clk
   cts: trunk to clk_trunk_011925, roots clk_west_111930 with 2762 sinks and clk_east_111932 with 2203
   [INFO CTS-0036]  inserted 593 delay buffers
   cts: 20 register files clocked beside 1141 free leaf buffers
   cts: 11 macro buffers moved up, 30 delay buffers added
   cts: 20 delay buffers ahead of the axi_clk tree
   cts: port registers round 0, mean 622.1 ps, 12 early on 10 leaf nets
   cts: port registers round 2, mean 622.9 ps, 0 early on 0 leaf nets
   figure wns_ss               -3067.4
   figure worst_hold_ss        -84.4
   figure port_registers_clk   671 registers, 603.0 to 637.7 ps, mean 622.9, farthest 19.9 ps from it

2 Register files
================

The first tree hung each register file's own clock buffer two levels above
the nearest free leaf buffer. With 2,128 clock gates the tree builder puts
its balancing delay buffers below those levels, so the register files were
clocked at 407 to 519 ps while the registers were clocked at 541 to 637 ps.
That costs the write paths into the macros up to 150 ps. The write-queue
macros are also port registers, because ``lmw0_ready`` and ``lmw1_ready``
reach their ``wen_in`` and ``ren_in`` pins without a register, and they sat
211 ps from the port registers' mean.

Each macro buffer now starts on the net that feeds the nearest free leaf
buffer, moves to the level of the tree that brings it nearest its target,
and gets delay buffers in front of it while it is early. The target is 20 ps
ahead of the mean register arrival, or the port registers' mean for a macro
that a port reaches.

3 Port registers
================

The local trees spread the 671 port registers of the core clock from 577.5
to 637.0 ps, 44.6 ps from their mean at the slow corner and 42.6 ps at the
fast one, against the 30 ps that sign-off allows. After the tree the early
ones on each leaf net get a delay buffer in front of their clock pins; three
rounds and 12 buffers brought every port register within 20 ps of the mean.

The following table gives the clock figures before and after the two
changes, in ps, on placement wires.

================================= ============== ============== ==============
Figure                            First tree     Macros placed  Port window
================================= ============== ============== ==============
register files, slow              407 to 519     580 to 635     580 to 635
port registers, slow              407 to 630     578 to 637     603 to 638
port registers from mean, slow    211            44.6           19.9
port registers from mean, typical                               23.4
port registers from mean, fast                   42.6           27.2
flops, slow                       550 to 631     541 to 637     541 to 638
clock pin slew, typical, max                                    50.6
clock cells                       6,543          6,548          6,560
================================= ============== ============== ==============

4 Other settings
================

The tree builder chooses its own sink clusters. Fixed clusters of 20 sinks
within 30 um spread the sinks over 66 ps on the full-size trial netlist of
the floorplan, against 45 ps with the builder's own. Dummy loads are off,
because with both corners loaded the builder stops on them with CTS-0118.

The ``axi_clk`` tree gets 20 buffers between its pin and its root, which
bring its mean arrival to the core clock's at the slow corner (620 against
623 ps at the port registers). At the fast corner the chain scales less than
the wire-heavy core tree: 313 against 388 ps, which the crossings' hold
repair must cover.

5 Second placement, with repair
===============================

The whole script, repair included, then ran on the next placement of the
block (placed worst slack -1,621 ps, 3,866 endpoints below -500 ps). The
tree, the register files and the port registers came out as above:

::

   cts: 20 register files clocked beside 1253 free leaf buffers
   cts: 13 macro buffers moved up, 10 delay buffers added
   cts: 21 delay buffers ahead of the axi_clk tree
   cts: port registers round 3, mean 645.1 ps, 0 early on 0 leaf nets
   figure wns_ss               -1737.9
   figure tns_ss               -5409272.9
   figure worst_hold_ss        -118.3
   figure worst_hold_ff        -101.9
   [INFO RSZ-0099] Repairing 6267 out of 6267 (100.00%) violating endpoints...

``repair_timing`` reported no step past its first line in 47 minutes and was
stopped by hand, so this run left no checkpoint either. A placed checkpoint
within a few hundred ps of the period is needed before the stage's repair
can be judged.

6 Not checked
=============

Timing repair after the tree has not finished on the block, so hold
buffers, the effect of repair on the port registers and the stage's timing
figures are still to come. The latencies are placement estimates; routed and extracted figures
will differ. The clock latency of the core clock is long (599 ps median at
the slow corner), of which about 160 ps is the trunk to the middle of the
strip.
