.. ==========================================================================
.. 2026-12-24-eco-route.rst : the ECO stage routed and signed off (H3, V7)
.. ==========================================================================

==============================================
ECO stage on R6: route, finish and sign-off
==============================================

Run H2 (record ``2026-12-24-clock-layers``, section 7) repaired slew and
hold on the routed database R6 but gave no routed database: its route
stopped twice with DRT-1231 on scan-enable pins. This record gives the
ECO stage run H3, which routed to the end, and the finish F6, sign-off V7
and views W5 that followed it. None of them is the flow's result: the
flow still finishes from the detailed route (``ROUTED_STAGE =
6_route``), and ``runs/signoff.csv``, the pending rows' figures and the
README's table stay those of V6.

1 How the runs were made
========================

In the second work tree, whose build folder holds R6 and its extraction,
``make -j2 signoff THREADS=10 ROUTED_STAGE=7_eco`` at commit 8c55e9c ran
the ECO repair, the ECO route, finish, extraction, views, the sign-off
command and the own checks. Two earlier starts of H3 are part of the
record:

- Commit 6112491 split the stage into two sessions, the repair
  (``flow/eco.tcl``, writing ``7_eco_edit.odb``) and the route
  (``flow/eco_route.tcl``), and set the flow's global padding before the
  ECO's legalization. ``check_placement`` then failed on 20,193 cells:
  the routed placement does not keep the global padding, since global
  route and its repairs legalize without it.
- Commit dd25841 padded only the new and resized cells. The route's own
  pin access then found no standard-cell pin without a preferred access
  point, yet the route stopped at H2's first pin,
  ``u_pipe0.u_dec.entries_of[75][11]/SE``, in its first round. That start
  was ended there, before its retry.

2 Repair, run H3
================

The repair session took 361 s and repeated H2's figures exactly: setup
-124.7 ps and hold -56.0 ps with ``scan_en`` free before it, 514 pins
over their slew limit; ``repair_design`` on the extracted wires inserted
126 buffers in 118 nets and resized 21 cells (42 pins over after it); hold
repair at a 5 ps margin inserted 868 buffers for 848 endpoints. 1,015
cells were new or resized. Besides the 2,022 nets on them, the stage
destroyed the wires of 3,000 nets on pins of 1,325 unchanged cells that
face a changed cell in their row (``ECO_EDGE_GAP`` 0.216 um,
``ECO_EDGE_REACH`` 0.27 um), 297 of the 5,022 being clock nets.

A diagnostic session on the changed database (not a flow stage) found
that the guard does not explain the stops: ``entries_of[75][11]`` has no
new, resized or moved cell within 3 um, the M1 and M2 wires of its
scan-enable net come within 0.108 um of no changed cell, and pin access
on the changed database gives every pin the same preferred access point
as on R6. The cell beside ``g_newest[82].base[11]``, ``hold56274``, is an
older hold buffer, not one of the ECO's. The cause of DRT-1231 was not
found.

3 Route, run H3
===============

The route session ran pin access (no standard-cell pin without a
preferred access point), found 5,219 nets without wires, and stopped
once with DRT-1231 at ``entries_of[75][11]/SE`` in the first round (7
minutes); the retry destroyed ``scan_en_tree_0_418_net``'s wire and the
second start ran all eleven rounds without a stop. The session took
5,738 s with a peak of 44.2 GB on 10 threads. Violations after each
round::

  51759 20689 19003 16698 15968 15485 15195 14998 14591 14355 14027

R6, a whole route from the global route's guides, fell from 93,004 to
2,012 in the same eleven rounds; H2, which rerouted only the 2,022 nets,
had 22,533 and 11,212 after its first two rounds. The 14,027 markers of
H3 are 5,729 end-of-line keep-out, 5,681 shorts, 962 metal spacing, 878
end-of-line spacing, 639 cut spacing and 136 cut shorts, on M2 (3,814),
M3 (3,739), M4 (3,737), M5 (1,265) and M6 (616). They lie across the
whole strip, at x 80 to 100 um (1,858), 140 to 180 um (2,051), 260 to
300 um (4,727) and 340 to 380 um (2,545), and most on lines 4.0 um apart
in x (259.3, 263.3, ..., 295.3 um) and in y (8.0, 11.9, 16.0, ...,
47.9 um), the router's work tiles: the incremental route did not clear
the seams between its tiles. The extra 3,000 nets of the guard doubled
the first round's violations against H2 and did not prevent the stop.

4 Finish, sign-off and views, runs F6, V7 and W5
================================================

Finish took 10 s; extraction of F6 at SS gave setup -213.8 ps (-29.39 ns
in all) and hold +4.7 ps in the flow's own report, with 191 drivers
left unannotated (EST-0026, pins without a route). The sign-off command
gave SIGNOFF FAIL, 22 checks passed; open: routing, drc, lvs, slack,
clocks, electrical; the record check failed on setup and hold, which
differ from V6's recorded figures (the figure file was not rewritten,
since V7 is not the flow's result).

============ ======================================================= ==========================
Check        V7 (H3 and F6)                                          V6 (R6 and F5)
============ ======================================================= ==========================
setup, SS    -213.8 ps, 673 endpoints, 30.84 ns in all; worst        -119.5 ps, 590 endpoints
             u_pipe1.u_dec.driven_r to u_pipe1.u_qst.r1_newest[2]
hold         +11.7 ps SS, +2.5 ps TT, -4.5 ps FF (1 endpoint,        -47.2 / -53.8 / -53.9 ps
             head_hot[100] to head_hot[109]/SI)
slew         175 / 71 / 64 pins at SS / TT / FF, worst                514 / 63 / 54 pins
             scan_en_tree_1_1079/A 408 ps at SS
clock slew   85.3 ps at TT at u_pipe0.u_dec.head_hot[109]/CLK         85.2 ps, same pin
port skew    25.7 ps at SS against 45.5, passes                       25.7 ps
routing      3 of 36 items pass; 1,437 violations listed              2,437 faults, 29 of 32
drc          8 rules, 51 violations in the 78 windows run             7 rules, 142
lvs          148 shorts, no opens                                    143 shorts
power, IR    209.44 mW at TT; 1.98% drop                             209.41 mW; 1.98%
============ ======================================================= ==========================

The DRC deck runs on 78 of the die's 390 windows, so its count follows
where the windows fell, not the 14,027 markers. The own checks: xcheck,
scan shift (8 chains, 3,072 cycles), SLVT 9.6%, utilization 52.82% at the
floorplan and 63.45% in the final database, and views-check (51 items,
W5) pass; RC correlation (5.19% and 16.39% against 5 and 15) and stage
slack (largest loss from placement 1,617.5 ps, 176 misses, against 90)
fail. The stage-slack figure compares F6's endpoints, after an ECO that
added 994 cells, with placement's; it was not examined further.

5 What H3 decides
=================

- The ECO repair closes hold in its own timing and in sign-off's within
  4.5 ps at FF (from -53.9 ps), and cuts the signal slew misses at SS
  from 514 to 175 pins; the worst slew is now the scan-enable tree, which
  the repair at a constant ``scan_en`` leaves alone in sign-off's modes.
- The incremental route of the ECO does not converge on this block:
  14,027 markers on the router's tile seams, against 2,012 for a whole
  route, and setup falls from -119.5 to -213.8 ps behind the unrouted
  and detoured nets. The stage's database is therefore not adopted.
- Next attempt, in the flow since commit fb660e1 (``ECO_ROUTE_ALL = 1``)
  and not yet run: destroy every signal wire after the ECO's edits
  and route the whole block again from its guides (the sign-off command's
  notes on closing report a clean result so on a smaller block), at
  the cost of a whole detailed route (R6: 8,860 s on 10 threads, 43 GB).
  Hold repair before the route, at global route, is the other way, and
  was left off because of the buffers it puts into the congested squares
  (``GRT_HOLD_REPAIR``).
