.. ==========================================================================
.. 2026-12-22-first-full-pass.rst : first pass past the clock tree
.. ==========================================================================

=====================================
First full pass on the placed block
=====================================

1 Runs
======

The flow was started from a clean build folder on commit ea30aca (RTL of
run S6) with ``make finish THREADS=8``. Synthesis, floorplan, power grid and
timing-driven placement repeated run P5 exactly (WNS -760.82 ps, TNS
-2,398.7 ns, 8 chains of 2,850 flops). The clock tree (run C3) and global
route (run G2) followed, and G2 was stopped.

2 Clock tree, run C3
====================

The tree was built as in C1 and C2, with the builder's own non-default rules
off and the double-spacing rule on the trunk and branches only. The stage's
own lines, before and after repair::

   figure stage                4_cts_tree      4_cts
   figure wns_ss               -948.8          -901.5
   figure tns_ss               -2803630.2      -2765497.1
   figure worst_hold_ss        -123.9          -44.3
   figure worst_hold_ff        -101.7          -55.5
   figure cell_area_um2        17128.1         18657.4
   figure instances            112226          127204
   [INFO RSZ-0046] Found 14477 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14966 hold buffers.

Hold repair ran from 10:30 to 13:20, about 170 minutes, although it was
given ``-max_iterations 4000``: the bound is not honoured for hold, and the
repair went through all 14,477 failing endpoints. From about iteration
9,600 the total stayed at -3.78 ns, with the worst endpoint a scan input
(``snap1_enq[0]/SI``) at -55.5 ps. Setup repair was limited to 50 passes on
the worst path and moved little, as intended for a netlist 900 ps short.

3 Global route, run G2
======================

Global route on C3's database found congestion and entered its extra
iterations to remove overflow. After 47 minutes it was at extra iteration 9
of 50 and was stopped, because it was not converging and the RTL of run P9
(placed WNS -44 ps) replaced this netlist. The router also reported one
net of 1,219 terminals (``_082023_``), which the placement repair left
unbuffered.

4 Decisions
===========

The following table gives the changes that followed.

================================ ===============================================
Finding                          Change
================================ ===============================================
Hold bound not honoured          global route repairs setup only by default
                                 (``GRT_HOLD_REPAIR`` 0)
ECO hold repair is unbounded     first pass finishes from the detailed route
                                 (``ROUTED_STAGE`` 6_route)
Setup 900 ps short after tree    RTL of run P9 taken into the flow
================================ ===============================================

The cause of G2's overflow was not read: no congestion map was written before
the stop, and the net of 1,219 terminals was not traced to its source. Both
are open for the pass on the RTL of run P9.
