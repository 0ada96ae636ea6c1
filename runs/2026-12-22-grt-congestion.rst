.. ==========================================================================
.. 2026-12-22-grt-congestion.rst : first global route of the placed block
.. ==========================================================================

======================================
First global route of the placed block
======================================

The first clock tree of the placed block (98,102 instances before the tree,
104,620 after it) went into ``flow/grt.tcl`` without timing repair, because
the placed timing was far off and the route was wanted for the congestion
picture and for the wire RC fit. The global router did not remove its
overflow, and both runs were stopped by hand. Detailed routing did not run,
so no wire RC fit and neither measured result exists yet.

1 Tool lines
============

The following lines come from the first run (``-congestion_iterations`` at
its default of 50).

::

   [INFO DRT-0267] cpu time = 00:39:30, elapsed time = 00:09:53, memory = 2621.99 (MB)
   [INFO GRT-0003] Macros: 20
   [WARNING GRT-0281] Net _074690_ has a large fanout of 1219 terminals.
   M2         Horizontal     998794        716508          28.26%
   M6         Horizontal     893832        605405          32.27%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_pipe0.u_dec.g_queue\[97\].g_entry\[0\].gclk
   [INFO GRT-0102] Start extra iteration 1/50

2 Runs
======

The following table gives both runs.

============================= ================ ================ =============
Run                           Extra passes     NDR dropped      Stopped after
============================= ================ ================ =============
default, 50 iterations a pass 3 and part of 4  685 clock nets   2 h
``-allow_congestion``, 5      9                not counted      30 min
============================= ================ ================ =============

Neither run finished, so neither wrote its congestion report. With
``-allow_congestion`` the router still started pass after pass.

3 Cause
=======

The nets whose non-default rule the router dropped first are the gated
clocks of the decoder's prefetch entries in pipe 0
(``u_pipe0.u_dec.g_queue[*].g_entry[*].gclk``), which points at the southern
band of the west half, where the per-queue flops sit at the planned 60%.
The netlist is about twice the planned 48,000 cells, so that band now holds
twice the flops and clock gates that the floorplan was sized for. The
placed design is at 57% utilization against the 52% of the outline.

4 Not checked
=============

No congestion map was written, so the places and the size of the overflow
are inferred from the router's own choice of nets, not measured. A smaller
global-route layer adjustment than 0.25 was not tried: it would only move
the overflow into detailed routing. Runs on the next placement, once the
netlist is near its planned size, are needed before the route can be judged.
