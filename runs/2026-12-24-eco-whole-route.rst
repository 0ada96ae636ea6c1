.. ==========================================================================
.. 2026-12-24-eco-whole-route.rst : the ECO stage with a whole route (H4)
.. ==========================================================================

===========================================================
ECO stage on R6: setup swaps, hold repair, whole route (H4)
===========================================================

Run H3 (record ``2026-12-24-eco-route``) repaired hold and slew on the
routed database R6, but its incremental route left 14,027 markers on the
router's tile seams and setup fell to -213.8 ps. This record gives run H4,
the same stage with three changes: every net is routed again from its
guides after the edits (``ECO_ROUTE_ALL = 1``), setup is repaired by
threshold swaps on the extracted wires (``ECO_SETUP_PASSES = 50``), and
the SPEF of the routed database is written and read with names that tell
nets, instances and registers apart. It also gives the finish F7 that
followed it, its sign-off V8 and views W6, and the adoption of the
stage as the flow's last.

1 How the run was made
======================

In the second work tree, whose build folder holds R6, ``make -j2 signoff
THREADS=10 ROUTED_STAGE=7_eco`` at commit 98e5453 ran the extraction of
R6 again (the names changed), the ECO repair, the ECO route, finish,
extraction, views and the sign-off command. Three earlier starts of H4
were stopped, and are part of the record:

- Commit 246c018 (setup repair of 50 passes with the whole move list,
  inside the incremental global route): the repair resized 1,752 cells
  (15 up, 1,737 threshold swaps) and took setup from -129.0 to -68.7 ps
  in its own timing; the incremental global route at the end of the
  session then ran for over 45 minutes in the maze router and was
  stopped.
- Commit 2257e06 (threshold swaps alone, before the incremental global
  route started): OpenROAD stopped with a segmentation fault in the
  global router's database callback (``GRouteDbCbk::instItermsDirty``
  under ``dbInst::swapMaster``) at the first swap.
- Commit f7ec974 (swaps after the incremental global route): the
  incremental global route again ran for 25 minutes without an end. Both
  long global routes had the wires of every net destroyed before it
  ended, which sends every net to the global router again; H3, which
  destroyed 5,022, had no such wait. Commit 98e5453 destroys the other
  nets' wires after the incremental global route has ended, so that they
  keep the guides of the global route.

A diagnostic session on R6 (not a flow stage) renamed 1,163 nets that
share their name with an instance and 224 registers that share a port's
name, as finish does: the SPEF of the routed database had been written
with the old names, and reading it in the ECO gave over 1,000 warnings
STA-1652 (``pin clk_ungated53315:30 not found``) whose coupling
capacitance was lost. With the names given before extraction (commit
cd2b665), the ECO's timing on R6 equals sign-off V6's: setup -119.5 ps
and hold -53.9 ps at FF (H3's ECO read -124.7 and -56.0 ps).

2 Repair, run H4
================

The repair session took 484 s. Before it, with ``scan_en`` free, setup
was -119.5 ps and hold -47.2 ps at SS and -53.9 ps at FF, with 514 pins
over their slew limit. ``repair_design`` on the extracted wires inserted
126 buffers in 118 nets and resized 21 cells (42 pins over after it), and
hold repair at a 5 ps margin inserted 872 buffers for 851 endpoints, as in
H3. 1,019 cells were new or resized; the 2,028 nets on them and 3,006 nets
on pins that face them (1,323 neighbouring cells, 295 clock nets among
the 5,034) went to the incremental global route.

Setup repair then ran on the extracted wires, with the delay cells barred
and threshold swaps alone (``repair_timing -setup -sequence vt_swap``, the
worst path, 50 passes, 5 ps margin): from -129.0 ps (763 endpoints, 25.3
ns in all, after the hold buffers) to -75.6 ps (490 endpoints, 8.6 ns),
with 1,669 cells swapped to a faster threshold and hold still +5.0 ps
with ``scan_en`` free. The SLVT share rose from 9.6% to 11.0% of
instances, under the 25% cap. The wires of the other 112,811 nets were
then destroyed, so that the route runs from the guides of the whole
block.

3 Route, run H4
===============

The route session ran pin access (no standard-cell pin without a
preferred access point), found 118,041 nets without wires and routed them
in one start, without a DRT-1231 stop, in 8,326 s with a peak of 43.6 GB
on 10 threads. Violations after each round::

  94887 34202 32862 8153 4855 3758 2907 2401 2142 1711 1251

R6, from the same guides before the ECO, ran 93,004 34,690 32,780 8,893
6,019 4,598 3,763 3,364 3,123 2,808 2,012 in 8,860 s. The 1,251 markers
of H4 are 596 end-of-line keep-out, 264 shorts, 154 end-of-line spacing,
136 metal spacing, 81 cut spacing, 11 recheck and 9 cut shorts, on M2
(462), M3 (351), M4 (257), M5 (76), M6 (15) and the vias V2 to V5 (90).
899 of them (72%) lie at x 80 to 100 um, in pipe 0's pin-dense square of
the decoder's queue selection, 323 at x 270 to 330 um in pipe 1, and 27
at x 10 to 30 um: the same two areas as R6's, and no tile seams.

4 Finish, run F7
================

Finish took a few seconds, and extraction of F7 at SS gave setup
-128.2 ps (442 endpoints, 15.63 ns in all) and hold +2.5 ps in the flow's
own report, against F5's -119.5 ps (590 endpoints, 23.07 ns) and -47.2
ps. The port registers of ``clk`` lie within 22.2 ps of their mean of
446.5 ps, those of ``axi_clk`` within 8.5 ps. Cell area is 18,339.5 um2.

The threshold swaps left the ECO's own timing at -75.6 ps; the route and
extraction took 52.6 ps of it back. Of the 749 endpoints that fail in R6
or F7, 193 lost slack, and the largest losses are not on the swapped
paths: ``u_pipe1.u_wq.free[5]`` fell from +78.6 to -104.4 ps and the
write queue's ``skid_entry`` registers by about 160 ps. Their path
starts at the port ``lmw1_ready``, whose net the hold repair padded with
a delay cell on its trunk (``hold60851``, HB4xp67, 180 ps at SS with a
127 ps output slew) ahead of both its short branch (the write-queue
macro's read enable, the hold endpoint) and its long one (``u_wq.free``,
the skid registers). The repair judged the new net's delay on estimated
wires (EST-0027) and left it 5 ps of setup margin; on the routed wire
the cell costs the long branch its whole margin. The worst endpoint,
``u_pipe1.u_qst.r1_newest[2]``, lost 10.5 ps against R6.

While the sign-off command ran, a ``make picture`` without
``ROUTED_STAGE=7_eco`` started finish again from R6 and was stopped within
seconds; it had deleted ``final.odb``, ``final.def`` and ``final.v``. The
finish session was run again by hand from ``7_eco.odb`` into a scratch
folder, and its database, DEF and netlist equal byte for byte the copies
that the sign-off command had taken at its start; they were put back, and
the sign-off run, which reads its own copies, went on.

5 What H4 decides
=================

- A whole route after the ECO's edits converges as R6's did, and better:
  1,251 markers after eleven rounds against R6's 2,012 and H3's 14,027,
  in one start, without DRT-1231. It costs a whole detailed route
  (8,326 s, 43.6 GB on 10 threads).
- Hold closes in the flow's timing (+2.5 ps at SS), and setup repair by
  threshold swaps takes the failing endpoints from 590 to 442 and the
  total from 23.07 to 15.63 ns, but the worst slack moves from -119.5 to
  -128.2 ps, behind the hold delay cell that the repair put on the trunk
  of ``lmw1_ready``.
- Next: pad only the short branch of a port that drives both the
  write-queue macro's enables and a long path (the closure's item on hold),
  by inserting the delay cell at the hold endpoints' pins rather than on
  the trunk, and judge the repair's new nets on estimated wires of their
  placement rather than the wire-load model that EST-0027 names.

6 Sign-off, run V8
==================

``signoff run signoff/pcp.toml -j 10`` on F7 took 45 minutes (19:13 to
19:58): **SIGNOFF FAIL**, 22 checks pass; open: routing, drc, lvs, slack,
clocks, electrical; the record check failed on hold alone, which differs
from V6's figure (the figure file is now rewritten from V8).

============ ======================================================= ==========================
Check        V8 (H4 and F7)                                          V6 (R6 and F5)
============ ======================================================= ==========================
setup, SS    -128.2 ps, 453 endpoints, 18.4 ns in all; worst         -119.5 ps, 590 endpoints,
             u_pipe1.u_dec.driven_r to u_pipe1.u_qst.r1_newest[2]    23.07 ns
hold         passes at every corner, worst +2.0 ps                    -47.2 / -53.8 / -53.9 ps
slew         227 / 65 / 52 pins at SS / TT / FF, worst               514 / 63 / 54 pins
             place36956/A 340 ps at SS
clock slew   84.5 ps at TT at u_pipe0.u_dec.head_hot[109]/CLK         85.2 ps, same pin
port skew    passes                                                  25.7 ps, passes
routing      3 of 31 items pass; 253 shorts                          2,437 faults, 29 of 32
drc          8 rules, 94 violations in the windows run               7 rules, 142
lvs          124 shorts, no opens                                    143 shorts
power, IR    209.50 mW at TT; 1.80% VDD, 1.98% VSS                   209.41 mW; 1.80%, 1.98%
============ ======================================================= ==========================

The DRC rules are M4.S.2 (46), M5.S.2 (22), V4.S.1-2-3 (11), M4.S.1 (6),
V5.S.1-2-3 (4), M4.AUX.3 (2), V3.S.2 (2) and V3.S.1 (1), all at x 89 to
98 um in pipe 0's square. Equivalence, the comparison with the RTL, every
gate-level bench run, crossings, parasitics, power and IR drop pass.

The own checks on F7: xcheck, scan shift (8 chains, 3,072 shift cycles),
SLVT share (12,829 of 116,748 instances, 11.0%), utilization (52.82% at
the floorplan, 63.45% in the final database) and views-check (51 items,
W6) pass; RC correlation (5.22% and 16.24% against 5 and 15, on 19,517
nets) and stage slack fail. The stage-slack table's largest losses
(1,630.8 ps from placement, 214.0 from the tree, 247.9 from global
route) lie on endpoints that the hold repair padded and that still meet
setup, ``s_axi_rdata_reg[5]/SI`` at +69.3 ps and the enables of pipe 0's
clock gates at about +70 ps, and on the write queue's registers behind
``lmw1_ready``'s delay cell.

7 Adoption
==========

V8 is better than V6 on every open class but the worst setup slack, which
is 8.7 ps worse while 137 fewer endpoints fail: the flow now finishes from
the ECO stage (``ROUTED_STAGE = 7_eco`` in ``flow/backend.mk``), and
``runs/signoff.csv``, the pending rows, the README and the routed picture
(``make picture`` on F7) come from F7 and V8.
