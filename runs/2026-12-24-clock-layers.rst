.. ==========================================================================
.. 2026-12-24-clock-layers.rst : clock nets on M5-M7, routed and signed off
.. ==========================================================================

==============================================
Clock nets on M5-M7: route, sign-off and ECO
==============================================

The release run (record ``2026-12-23-release-1.0``) lost hold and
port-register skew at global route, where 170 clock nets detoured round
the M3 and M4 congestion of pipe 1. Its trial G13 held the clock nets to
M5-M7 and halved the hold miss at global route; the flow took that
setting at commit ef05af2. This record carries G13 through detailed
route, finish, extraction, the whole sign-off and the views (runs R6, F5,
V6, W4), and the first ECO stage on a routed database of this flow (run
H2).

1 How the runs were made
========================

Placement P21 and tree C15 are those of the release run: the flow's files
up to the tree are unchanged since commit 3feb6f5, so their databases and
content stamps were taken over from the release run's build folder. The
global route is G13 itself: ``flow/grt.tcl`` with ``CLOCK_TREE_LAYERS =
M5-M7``, the setting now in ``flow/backend.mk``, run on 2 threads. Its
database was placed in the build folder, its stamp recomputed by make,
and ``make -j2 signoff THREADS=10`` at commit e5f57d1 then built every
later stage: detailed route, finish, extraction, endpoint tables, views,
the sign-off command and the own checks. A clean build redoes G13 on 10
threads; the global router and the repair do not depend on the thread
count in the runs so far (G12 repeated the earlier start digit for digit),
but that was not checked for G13.

2 Global route, run G13
=======================

Figures as recorded on 2026-12-23 (release record, section 5): setup at
SS -234.5 ps before repair and -113.8 ps (-26.69 ns in all) after it,
hold -55.2 ps at SS and -62.1 ps at FF, no overflow, 159 clock nets over
1.5 times their half-perimeter (against 170 in G12), the worst of them
now the axi_clk trunk.

.. image:: ../doc/img/pcp_grt_congestion.png
   :width: 640
   :alt: route-guide usage of G13 on M2, M3, M4 and M5 to M7

``make congestion-map`` on G13 (panels M2, M3, M4 and M5 to M7 from the
top, red at or over capacity): 149 of 1,870 tiles of 4.56 um are over
capacity on M3 (8.0%), 42 on M4 (2.2%), none on M2 or on M5 to M7. The
hot areas are those of G12: pipe 1's square at x 250 to 300 um on M3 and
M4, and pipe 0's at x 80 to 100 um. Moving the clock nets up did not thin
them, since they hold the signal nets of those squares; M5 to M7 carry
little there.

3 Detailed route, run R6
========================

Eleven rounds on 10 threads took 8,860 s with a peak of 43.2 GB, against
7,319 s and 43.4 GB for R5. The markers after each round::

   R6  93004 34690 32780 8893 6019 4598 3763 3364 3123 2808 2012
   R5  91499 32665 32217 8441 4903 3605 3003 2564 2146 1996 1481

R6 ends with 2,012 markers, 36% more than R5. The clock nets that R5
routed on M4 now take M5 to M7 tracks, and in the two hot squares the
signal nets go round them. The markers lie where R5's did: of the 2,014
entries of the sign-off routing check's list (V6), 1,517 (75%) lie at x 80
to 100 um in pipe 0's square and 446 (22%) at x 260 to 320 um in pipe 1.

4 Finish and extraction, run F5
===============================

With the extracted wires (OpenRCX, one set of rules for every corner)
the flow's own timing at SS read setup -119.5 ps (-23.07 ns in all) and
hold -47.2 ps. The 670 port registers of ``clk`` arrive at 425.8 to
467.6 ps at SS, 21.7 ps at most from their mean (R5's F4: 443.4 to
581.4 ps, 102.3 ps), and the 65 of ``axi_clk`` at 526.5 to 544.0 ps.

5 Whole sign-off, run V6
========================

``signoff run signoff/pcp.toml -j 10`` on F5: **SIGNOFF FAIL**, 22 checks
pass, record fails (the committed figure file held V5's hold; now
rewritten in ``runs/signoff.csv``), and six are open:

============ ===================================================== ==========================
Check        V6 (F5)                                               V5 (F4)
============ ===================================================== ==========================
slack        setup -119.5 ps at SS, 590 endpoints, 23.07 ns;       -124.8 ps, 713 ep.;
             hold -47.2 / -53.8 / -53.9 ps at SS / TT / FF,        -95.7 / -100.8 / -101.7,
             39 / 99 / 230 endpoints                               555 ep. at FF
clocks       port-register skew passes: 25.7 ps at SS (45.5);      91.9 ps (fail);
             clock slew 85.2 ps at TT at one pin (60)              61.0 ps at one pin
electrical   slew over 160 ps at 514 / 63 / 54 pins at             568 / 108 / 96
             SS / TT / FF in both modes
routing      2,437 faults in 29 of 32 items                        1,805 in 31 of 34
drc          7 rules, 142 violations in the 78 windows run         8 rules, 81
lvs          143 shorts, no opens                                  145 shorts
============ ===================================================== ==========================

- Setup: the worst path runs from the read data of pipe 1's first slot
  buffer (``u_pipe1.u_pft.g_slot[0].u_slot.g_64x64.u_macro/rdata_out[51]``)
  into ``u_pipe1.u_dec.r2_hit``.
- Hold: the worst endpoint at every corner is the AXI read data,
  ``u_csr.response_data[6]`` to ``s_axi_rdata_reg[6]`` (-53.9 ps at FF).
  It is the axi_clk trunk's detour that G13 showed; at FF 230 endpoints
  miss, by 2.51 ns in all. No stage after the tree repairs hold in this
  flow (``GRT_HOLD_REPAIR = 0``): the ECO stage is meant for it
  (section 7).
- Clock slew: ``u_pipe0.u_dec.head_hot[109]/CLK``, one of 8 sinks of
  ``clk_ungated53268`` (BUFx4) at x 82.7 um, the sink at x 101.0 um, in
  pipe 0's hot square.
- Power 209.41 mW at TT (the macro group's 160.29 mW still untraced, as
  in V5), IR drop 1.80% on VDD and 1.98% on VSS. equiv, rtl, gatesim,
  bench, coverage, mutants, crossings, structure, macros, grid,
  parasitics, corners, constrained, exceptions and sdc pass.

6 Own checks and views, runs W4
===============================

From the same ``make signoff``: xcheck passes (RTL, synthesis and final
netlist), scan shift through all 8 chains (3,072 cycles), SLVT 9.6% of
115,750 instances, utilization 52.82% at the floorplan and 63.17% in the
final database, views-check 51 of 51 (W4). Two fail:

- RC correlation on 19,489 routed nets over 20 um: the load estimated from
  the fitted per-layer values is 5.18% off extraction at the median and
  16.38% at the 95th percentile, against 5 and 15; wire alone 7.58% and
  21.30% (``runs/rc_correlation.txt``). F4 gave 5.27% and 16.39%.
- Stage slack, 2,000 worst endpoints: largest setup loss from placement
  235.3 ps against 90 (79 over), from the tree 202.7 ps against 55 (192
  over), from global route 59.8 ps against 30 (10 over)
  (``runs/slack_by_stage.txt``). F4 gave 303.3, 187.7 and 40.7 ps.

The own-checks summary printed, for a failing key, the first failing line
of its log, which is the bad-input case's (for the RC table "5 nets");
it now prints the first failing line after the bad case (commit 696c0da).

.. image:: ../doc/img/pcp_routed.png
   :width: 640
   :alt: routed PCP block, run F5

7 ECO stage, run H2
===================

The ECO stage (``make eco``, ``flow/eco.tcl``) was started on R6's
routed database in a second work tree with its own build folder, with
``ROUTED_STAGE = 7_eco`` so that finish, extraction, views and sign-off
follow it. Before the stage the extraction of R6 (``6_route.spef``, read
at SS and FF) gave setup -124.7 ps, hold -56.0 ps with ``scan_en`` free
and 514 pins over their slew limit. The stage now runs ``repair_design``
on the extracted wires first (commit 688fa68): it repaired 118 nets with
126 buffers and 21 resized cells, leaving 42 pins over. Hold repair at a
5 ps margin then found 848 endpoints and inserted 868 hold buffers, and
ended at +5.0 ps. 1,015 cells were new or resized and 2,022 nets lost
their wires.

The first ECO route stopped 15 minutes into its first round with
DRT-1231 on ``u_pipe0.u_dec.entries_of[75][11]/SE``, a scan-enable pin
that the stage had not touched, and the stage failed, since the error
returns only its code and the script found no pin in it. The stage now
reads the stopped pins from its log, destroys their nets' wires and
routes again, three times at most (commit e83a3c5); the lookup was
tried on the stopped database and found ``scan_en_tree_0_418_net``. The
second start of the stage repeated the repair figures above exactly, but
stopped at the same pin with no pin found: the log file is not yet
written when the error returns. The third start (commit 004095f) copies
the router's messages into a string around each route and reads the pins
from there. It repeated the repair figures once more, stopped at the same
pin in the first round, cleared ``scan_en_tree_0_418_net`` and routed
again: 22,533 violations after the first round and 11,212 after the
second, then a stop with DRT-1231 at
``u_pipe1.u_qst.g_newest[82].base[11]/SE`` (``scan_en_tree_0_730_net``),
and a third route from the start, which was still in its first round
when this record was written and ends with the session.

What this shows and leaves open:

- Each stop costs a whole route: the router writes nothing back before it
  ends, so a new route starts from the same database. Three starts of
  the stage and two stops inside it took about two hours without a routed
  result, so H2 gives no routed database, no extraction and no sign-off.
- Both stopped pins are scan-enable pins of scan flops, on nets of the
  scan-enable tree (25 loads each). A diagnostic session that repeated the
  stage's repair on R6 and stopped before the route found both nets
  untouched: each kept its wire, had no new or resized cell on it and was
  not among the 2,022 nets to route again (3 scan-enable nets were). So
  the router stops on nets that the ECO did not change, as the closing
  guide says, and clearing them is the right step; but the stops come at
  different pins from start to start, each after up to two rounds.
  The next start should find such pins before the route rather than one
  per stop.
- The ECO route reroutes far more than the 2,022 nets it was given (22,533
  violations after its first round, against 2,012 markers left by R6),
  as H1 suggested: the router works over the whole block again.
