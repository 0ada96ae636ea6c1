.. ==========================================================================
.. 2026-12-25-routability.rst : two placements for the hot squares, to global route
.. ==========================================================================

=============================================================================
Routability mode and a lower placement density, judged at global route
=============================================================================

The router's markers, the DRC and LVS faults, the slew misses and part of
the setup loss lie in two hot squares, pipe 0's at x 80 to 100 um and pipe
1's at x 250 to 300 um, where the global route's M3 and M4 are over
capacity and nets detour (record ``2026-12-24-eco-swap``, section 4). The
placement has run without the global placer's routability mode since the
first placements, when it took about 10 of the stage's 18 minutes and
bought nothing on that netlist (record ``2026-12-22-place-first``). This
record gives two trials, each judged at global route before any detailed
route: that mode on today's netlist (P22, C16, G19), and a lower target
density of global placement (P23, C17, G20).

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

3 What the first trial shows
============================

The routability mode moves the congestion little (M3 tiles over capacity
149 to 133, M4 unchanged) and costs setup at every stage (-113.8 to
-169.8 ps at global route) and hold at global route (-62.1 to -133.5 ps at
FF). The flow keeps ``PLACE_ROUTABILITY_DRIVEN = 0``.

4 A lower placement density (P23, C17, G20)
===========================================

The hot squares reach about 80% cell cover after the repairs, against a
global-placement target of 70% (``PLACE_DENSITY = 0.70``): the repairs
grow the cell area by a quarter or more where the logic is critical, and
the placer leaves no room for that growth. In the same work tree, ``make
grt PLACE_DENSITY=0.62 THREADS=8`` ran placement (P23), the tree (C17) and
global route (G20), without the routability mode, every other setting as
in the flow.

======================= ================= ================= ================
Figure                  Flow P21, C15,    Trial P23, C17,   Change
                        G13               G20
======================= ================= ================= ================
placement, setup at SS  -109.2 ps,        -109.4 ps,        equal, total
                        -22.9 ns          -17.0 ns          better
tree, before repair     -398.2 ps,        -324.1 ps,        better
                        -76.2 ns          -66.1 ns
tree, setup at SS       -74.2 ps,         -101.4 ps,        worse
                        -6.54 ns          -11.5 ns
global route, setup     -113.8 ps,        -112.9 ps,        equal, total
                        -26.7 ns          -8.67 ns          a third
global route, hold      -55.2 / -62.1 ps  -117.9 / -133.3   worse
SS / FF                                   ps
overflow                0                 0                 --
M3 tiles over capacity  149 of 1,870      101 of 1,870      32% fewer
M4 tiles over capacity  42                34                19% fewer
nets over 2x / 3x       769 / 66          627 / 36          fewer detours
their Steiner length
======================= ================= ================= ================

The design area after global route is 22,801 um2 (64%), against 22,580
um2 in G13.

.. image:: ../doc/img/pcp_grt_congestion_g20.png
   :width: 640
   :alt: route-guide usage of G20 on M2, M3, M4 and M5 to M7

G20's map still shows both squares over capacity on M3, pipe 1's at x
250 to 300 um the larger, with fewer tiles over in all (101 against 149).

5 What the trials decide
========================

- The routability mode is not adopted.
- A target density of 0.62 thins both squares at no cost in setup at
  global route (-112.9 against -113.8 ps) and with a third of the total
  negative slack, but hold at global route is 70 ps worse, which the ECO's
  hold repair would have to pad. It is the candidate for the next full
  pass; whether it lowers the router's markers can only be judged by a
  detailed route (about 2.3 hours), which this trial did not run. The
  flow keeps ``PLACE_DENSITY = 0.70`` until a whole run shows it.
