.. ==========================================================================
.. 2026-12-25-routability.rst : routability-driven placement, to global route
.. ==========================================================================

===================================================================
Routability-driven placement judged at global route (P22, C16, G19)
===================================================================

The router's markers, the DRC and LVS faults, the slew misses and part of
the setup loss lie in two hot squares, pipe 0's at x 80 to 100 um and pipe
1's at x 250 to 300 um, where the global route's M3 and M4 are over
capacity and nets detour (record ``2026-12-24-eco-swap``, section 4). The
placement has run without the global placer's routability mode since the
first placements, when it took about 10 of the stage's 18 minutes and
bought nothing on that netlist (record ``2026-12-22-place-first``). This
trial asks whether it thins the hot squares of today's netlist, judged at
global route, before any detailed route.

1 How the runs were made
========================

In a second work tree at commit e36d328, with its own build folder that
holds copies of the synthesis, kit, floorplan and power-grid results of
the main build (whose stamps they match), ``make grt
PLACE_ROUTABILITY_DRIVEN=1 THREADS=4`` ran placement (P22), the tree (C16)
and global route with its repairs (G19), with every other setting as in
P21, C15 and G13. The congestion map of G19 was made by the scripts of
``make congestion-map`` (``scripts/congestion_map.tcl`` and
``scripts/congestion_png.py``), and the detours by a query session that
compares each signal net's global route with its Steiner length from
placement estimates.

2 Results
=========

======================= ================= ================= ================
Figure                  Flow P21, C15,    Trial P22, C16,   Change
                        G13               G19
======================= ================= ================= ================
placement, setup at SS  -109.2 ps,        -140.8 ps,        worse
                        -22.9 ns          -20.9 ns
tree, setup at SS       -74.2 ps,         -90.5 ps,         worse
                        -6.54 ns          -8.31 ns
tree, hold SS / FF      +13.5 / +0.1 ps   +7.8 / +4.9 ps    --
global route, setup     -113.8 ps,        -169.8 ps,        worse
                        -26.7 ns          -14.3 ns
global route, hold      -55.2 / -62.1 ps  -133.5 / -127.7   worse
SS / FF                                   ps
overflow                0                 0                 --
M3 tiles over capacity  149 of 1,870      133 of 1,870      11% fewer
M4 tiles over capacity  42                44                equal
nets over 2x / 3x       769 / 66          764 / 43          fewer long
their Steiner length                                        detours
======================= ================= ================= ================

The placer's routability passes ended with 1.7% of its tiles overflowed
(1,930 of about 114,000); the placed design area was 20,521 um2 at 58%
utilization, and 22,593 um2 at 64% after global route, against 22,580
um2 in G13.

.. image:: ../doc/img/pcp_grt_congestion_g19.png
   :width: 640
   :alt: route-guide usage of G19 on M2, M3, M4 and M5 to M7

The map of G19 (panels M2, M3, M4 and M5 to M7 from the top, red at or
over capacity) shows the same two hot squares as G13's
(``doc/img/pcp_grt_congestion.png``): pipe 1's at x 250 to 300 um on M3
and M4, and pipe 0's around x 80 to 100 um.

3 What the trial decides
========================

The routability mode moves the congestion little (M3 tiles over capacity
149 to 133, M4 unchanged) and costs setup at every stage (-113.8 to
-169.8 ps at global route) and hold at global route (-62.1 to -133.5 ps at
FF). It is not adopted; the flow keeps ``PLACE_ROUTABILITY_DRIVEN = 0``.
The hot squares hold the pins of the decoder's queue selection and the
queue state, which the placer packs to keep their wires short; thinning
them needs a limit on the cell cover there (a partial placement blockage
or cell padding of those units), judged the same way.
