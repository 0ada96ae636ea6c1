.. ==========================================================================
.. 2026-12-23-release-1.0.rst : clean-checkout build and sign-off, release 1.0
.. ==========================================================================

=================================================
Clean-checkout build and sign-off for release 1.0
=================================================

Every stage of the release run was built by one ``make -j2 signoff
THREADS=10`` in a fresh clone of commit 3feb6f5, with an empty build
folder, on a machine of 15 cores and 47 GB with 16 GB of swap. The RTL is
the one frozen at c7db221. The flow carries every fix found by the
closure pass's sign-off V3 (scan reorder, macro branches, delay cells) and
one new setting, the pin padding of section 1.

1 Pin padding
=============

Run R4 left 70% of its 1,834 markers in one square of pipe 0 (x 80 to
100 um, y 20 to 40 um) at 51% cell cover but 19 signal pins per um2,
among side-by-side ``OAI22xp5`` and ``NOR4xp25`` gates of the decoder's
queue selection. ``scripts/pin_density.tcl`` counts the signal pins and
cell cover of each 10 um tile of a placed database. On P19's placement
the densest tile holds 21.9 pins per um2 at 41% cover (x 90, y 20 um),
and 67 tiles exceed 16.

Run P20 placed the same netlist twice, global placement alone without the
timing-driven passes, 4 threads each, to judge the placer's routability
mode on that measure:

============================== ============ ============ ============
Global placement               Densest tile 99th pct     Tiles > 16
============================== ============ ============ ============
plain (66 s)                   21.1         18.8         46
routability-driven (113 s)     19.9         18.3         38
============================== ============ ============ ============

The routability mode inflated the cells by 0.79% and reverted after three
rounds without gain, so it does not thin the square. The square is dense
in pins, not in cells, and its cells were placed against each other. The
flow therefore keeps one more free site on the left of every master with
over 56 signal pins per um2 of its own area at every legalization
(``PIN_PAD_DENSITY``, ``PIN_PAD_LEFT``, commit 6240dca): 108 masters, the
four- to six-pin gates of the smallest widths, about 18,000 instances.
On P19's placement the legalization with it moved cells by 997 um in all,
1.2 um at most. The per-tile density cannot show it, since the cells stay
in their tiles; the detailed route is its measure.

2 RTL comparison, run V4
========================

V3's ``rtl`` check had listed 9,367 registers and 562 macro inputs that
differ from the RTL, beside the three AXI readies of the reorder fault.
Run V4 is ``signoff run --only rtl -j 4`` with a copy of the configuration
whose database is P19's placement, which the reorder had not touched. The
check's netlist reader stops on that database as it stands (a cell and a
net both named ``scan_en_tree_0_0``), so its 1,095 clashing nets were
renamed as the tree stage does before the run. Its items::

   pass outputs    279 of 279 outputs proved equal to the RTL
   pass registers  23585 of 23585 registers' next states proved equal to the RTL
   pass macros     2736 of 2736 proved

The 172 RTL registers without a partner are duplicates that synthesis
merged with equal ones (``u_qst.c_op_low`` with ``u_dec.w_ref_low``,
``u_qst.es_fwd_word`` with ``u_enc.written_word``), and every difference of
V3 beside the AXI readies lies on registers that the check could not pair
while the AXI fault stood. No change to the RTL or to synthesis follows.
Keeping the duplicates (``opt -keepdc`` in synthesis) gave 192 more flops
and 0.5% more area in a trial synthesis, which was not placed, and was not
taken.

3 ECO trial on F3, run H1
=========================

The ECO stage (``flow/eco.tcl``) was started on R4's routed database with
its own extraction, 4 threads, to learn its cost before the release run
needed the memory. Its hold repair at a 5 ps margin with ``scan_en`` free
found 937 endpoints, inserted 335 hold buffers (945 cells new or resized,
1,888 nets to route again) and stopped at -10.3 ps on
``u_pipe1.u_wq.u_high.g_32x46.u_macro/ren_in`` (RSZ-0064). The detailed
route then held 39 GB at 4 threads before its first round, and was stopped
so that the release run's route would have the memory. The ECO's route
reruns the router over the whole block, so it costs about as much as the
detailed route itself.

4 Release run
=============

The same command had been started once before on commit 6240dca, whose
flow and RTL are those of 3feb6f5, on the machine of the closure pass. That
machine was shut down during its detailed route. Its placement, tree and
global route gave every figure below to the last digit, so the flow
repeats at a pinned thread count.

4.1 Placement, run P21
----------------------

Placement took 17 minutes on 10 threads (26 on the earlier machine)::

   pin padding: 108 masters over 56 signal pins per um2, 1 site left
   total displacement      28241.5 u
   max displacement           10.7 u
   Design area 20541 um^2 58% utilization.
   wns max -109.18
   tns max -22883.07

The slack equals P19's (-109.2 ps, -22.9 ns), so the padding costs no
timing at placement.

4.2 Clock tree, run C15
-----------------------

The tree (465 s) and its repair (536 s)::

   tree: clk at 23501 registers, mean 508.0 ps, min 477.8, 5% 492.8, 95% 526.1, max 541.1
   figure worst_setup_ss       -398.2     (before repair)
   [INFO RSZ-0038] Inserted 1311 buffers in 640 nets.
   [INFO RSZ-0032] Inserted 2634 hold buffers.
   figure wns_ss               -74.2
   figure tns_ss               -6535.0
   figure worst_hold_ss        13.5
   figure worst_hold_ff        0.1
   figure instances            118820

Against C14 (-78.5 ps, -12.6 ns, hold -5.8 ps at FF) the tree repair now
ends with hold met at both corners and half the total negative slack.

4.3 Global route, run G12
-------------------------

The global route (2,477 s, of which 27.6 minutes are the router's own)
ends without overflow at 42.14% of the resources::

   figure stage                5_grt_route     (before repair)
   figure wns_ss               -196.2
   figure worst_hold_ss        -100.9
   figure worst_hold_ff        -104.2
   figure stage                5_grt
   figure wns_ss               -140.5
   figure tns_ss               -31756.6
   figure worst_hold_ss        -100.9
   figure worst_hold_ff        -104.2
   figure instances            120746

Hold fell from +0.1 ps at FF after the tree to -104.2 ps with the global
route's wires, before any repair, against -44.2 ps in G11. The worst
path at FF, read with ``report_checks -format full_clock_expanded`` on
C15's and G12's databases, is one register of pipe 1's queue state into
the decoder's ``u_pipe1.u_dec.w_ref_data[1]`` (scan input). Its data path
is the same 32 ps in both; its capture clock arrives at 322.6 ps after the
tree and at 429.4 ps after global route. The difference lies in two nets
of the east clock tree::

   clkbuf_1_0_0_clk_east_152495/Y    20.1 ps after the tree, 60.7 after global route
   clkbuf_4_6_0_clk_east_152495/Y    24.1 ps after the tree, 88.1 after global route

whose input nets the router took the long way. The net from
``clkbuf_0_clk_east`` (x 285.7, y 48.1 um) to ``clkbuf_1_0_0`` (x 250.6,
same row) runs north to the die's edge at y 95.7 um and back, in steps of
M4 and M5, 192.7 um of route for a 70.5 um half-perimeter. Over the whole
tree, 170 of 7,254 clock nets run more than 20 um and 1.5 times over their
half-perimeter, among them the first levels of both halves
(``clknet_0_clk_east`` 2.7 times, ``clknet_0_clk_west`` 2.4 times) and the
axi_clk trunk (1.7 times). The congestion map of G12
(``make congestion-map``) shows why: M3 and M4 are over capacity in pipe
1's square at x 250 to 300 um, from the south edge to the macro row, and
in pipe 0's at x 80 to 120 um, and the clock nets, held to M4 to M7, meet
the router's overflow rounds there (40 extra rounds of 50). The tree is built
for straight wires on M5, so every detour adds its delay to one branch
alone.

.. image:: ../doc/img/pcp_grt_congestion_g12.png
   :width: 640
   :alt: route-guide usage of G12 on M2, M3, M4 and M5 to M7

The picture (``make congestion-map`` on G12, panels M2, M3, M4 and M5 to
M7 from the top, red at or over capacity) shows the two squares on M3 and
M4.

4.4 Detailed route, run R5
--------------------------

Eleven rounds on 10 threads took 7,319 s, with a peak of 43.4 GB. The
markers after each round::

   91499  32665  32217  8441  4903  3605  3003  2564  2146  1996  1481

against R4's 1,834 after as many rounds. The pin padding thinned the
markers by a fifth; they still lie where R4's did, 72% of the sign-off
routing faults at x 80 to 100 um (pipe 0's queue selection) and the rest at
x 260 to 320 um (pipe 1).

4.5 Finish and extraction, run F4
---------------------------------

Fill, GDS and the OpenRCX extraction, with the flow's own timing at SS on
the extracted wires::

   figure wns_default          -124.8
   figure tns_default          -24292.9
   figure worst_hold_default   -95.7
   figure port_registers_clk   670 registers, 443.4 to 581.4 ps, mean 479.1, farthest 102.3 ps from it
   figure port_registers_axi_clk 65 registers, 535.7 to 551.6 ps, mean 543.4, farthest 8.2 ps from it

The port registers of ``clk`` spread over 138 ps, against 42.7 ps about
their mean in F3: the ones behind the detoured clock nets of section 4.3
arrive late. ``doc/img/pcp_routed.png`` is F4, drawn by ``make picture``.

4.6 Whole sign-off, run V5
--------------------------

The sign-off command's verdict on F4::

   SIGNOFF FAIL pcp (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir,
   record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every failed check beside ``record`` failed on one item alone: a pending
row under which nothing fails any more. With the scan-reorder fault gone
the final netlist equals synthesis and the RTL (``rtl`` pairs every
register now), every gate-level bench run passes, and power and IR drop
ran again: 209.42 mW at TT from the workload (160.28 mW of it in the macro group,
against the 38.8 mW stated for the register files; the difference was not
traced), a static drop of 1.80% on VDD and 1.98% (13.8 mV) on VSS. Those five rows
are removed. ``record`` failed because ``runs/signoff.csv`` held V3's
figures; it now holds V5's, copied from its report.

The open checks, with their figures:

========== ==================================================================
Check      V5 on F4 (V3 on F3)
========== ==================================================================
slack      setup -124.8 ps at SS, 713 endpoints, 24.29 ns (-128.1, 556);
           hold -95.7 / -100.8 / -101.7 ps at SS / TT / FF, 555 at FF
           (-45.5 / -51.7 / -51.8, 285)
clocks     port-register skew 91.9 ps at SS against 45.5 (passed at 42.7);
           clock slew 61.0 ps at TT against 60 (83.5)
electrical slew over 160 ps at 568 pins at SS, worst 323.6 ps at a placement
           buffer (740 pins, worst 6.99 ns on a tie net)
routing    1,805 faults in 31 of 34 items (about 1,840 in 28 of 31)
drc        8 rules, 81 violations in 78 of 390 windows (8 rules, 119)
lvs        145 shorts (164)
========== ==================================================================

Hold and port skew are worse than V3's for the one cause of section 4.3:
the global route's detours on clock nets through pipe 1's congestion. The
worst hold paths at every corner end in pipe 1 on registers behind those
branches.

4.7 Own checks and views
------------------------

``make own-checks`` after V5::

   xcheck          PASS     36 s  XCHECK PASS
   scan_shift      PASS    149 s  SCAN PASS 8 chains, 3072 shift cycles
   slvt_share      PASS      5 s  check_cells: 115763 instances, 11015 SLVT (9.5%, cap 25%)
   utilization     PASS     66 s  utilization      52.82 % at the floorplan (target 52 %),  63.18 % in the final database
   rc_correlation  FAIL      2 s  (see below)
   slack_by_stage  FAIL      0 s  (see below)

The summary lines of the two failing checks quote their bad cases, which
each check refuses first, as it must. Their own lines on F4::

   rc_fit: 19487 nets, load 5.27 % median, 16.39 % 95th percentile (limits 5 and 15): FAIL
   rc_fit: wire alone 7.68 % median, 21.36 % 95th percentile, bias -3.07 %
   slack_by_stage: place: largest loss 303.3 ps against 90, 140 misses
   slack_by_stage: cts: largest loss 187.7 ps against 55, 245 misses
   slack_by_stage: grt: largest loss 40.7 ps against 30, 8 misses

The four-state check now passes on the final netlist too (it failed on F3
with the reorder fault).

The views of F4 (run W3, ``make views`` inside the same ``make signoff``)
were read back by ``make views-check``: 51 of 51 items pass, among them
the abstract's 563 signal pins on their edges and layers, the GDS with the
20 register files as empty named cells, SPEF at each corner read with
every loaded driver annotated, and the Liberty model at SS against flat
timing of the netlist on 558 data ports. Its timing lines, for
information::

   pass sdc_func_timing        worst setup 35.3 ps, worst hold -100.8 ps at TT (for information)
   pass sdc_shift_timing       worst setup 4688.2 ps, worst hold -65.5 ps at FF (for information)

The views carry V5's open items: the hold misses, the port-register skew
and the router's faults stand in the GDS and the timing models.

5 Global-route trials on C15's tree
===================================

Each trial ran the global-route stage (``flow/grt.tcl``, or a copy) on
C15's database in a build folder of its own, 2 threads each, beside the
sign-off V5. They judge the clock detours of section 4.3 at the stage where
they arise. Figures are the stage's own lines, at SS unless named.

================ ============================ ========== ========== ========== ==========
Run              Change                       Setup      Hold SS    Hold FF    Setup
                                              at route   at route   at route   repaired
================ ============================ ========== ========== ========== ==========
G12 (release)    none, clock nets on M4-M7    -196.2     -100.9     -104.2     -140.5
G13              clock nets on M5-M7          -234.5     -55.2      -62.1      -113.8
G14              hold repair at global route  -196.2     -100.9     -104.2     -163.9
G15              clock nets routed first      --         --         --         --
G16              clock nets on M6-M7          -207.8     -34.0      -41.1      stopped
================ ============================ ========== ========== ========== ==========

G13 holds the clock nets to M5, M6 and M7 (``CLOCK_TREE_LAYERS``), where
the tree is estimated and where M5 and M7 carry 31% and 9% of their
capacity against M4's 53%. Without overflow (42.17% of the resources
used), it halves the hold miss and ends the stage 26.7 ps better in setup
(-113.8 ps, TNS -26.69 ns against -31.76). Its worst core-clock hold path
at FF is now -27.6 ps (``u_pipe1.u_dec.entries_of[14][12]``, a scan
input); the worst, -62.1 ps, lies in the AXI read-data registers behind the
axi_clk trunk, whose second segment still runs 173 um for a 72 um
half-perimeter. 159 clock nets still run over 1.5 times their
half-perimeter, but ``clknet_0_clk_east`` falls from 192.7 to 135.7 um and
``clknet_2_1_0_clk_east`` no longer detours.

G14 keeps G12's layers and repairs hold at global route
(``GRT_HOLD_REPAIR`` 1, margin 5 ps, ``scan_en`` free). Its repair found
1,391 endpoints and printed one inserted hold buffer and RSZ-0064 (not all
repaired), yet the stage ended with 1,386 more instances than G12 and hold
at -1.9 ps at SS and -47.2 ps at FF. Setup paid for it: -163.9 ps and TNS
-39.17 ns after repair, against G12's -140.5 ps and -31.76 ns, and the
stage took 3,806 s against 2,477. The late branches' registers also end
setup paths that miss, so padding their data side trades setup for hold;
it treats the symptom of the late clock branches, and the flow does not
take it.

G15 routed the 3,124 nets that the database marks as clock nets alone
(``set_nets_to_route``), which took one second without a detour, and was
to route the signal nets around them in the router's incremental mode. The
router crashed (signal 11 in ``GlobalRouter::addDirtyNet``) when the first
signal net was marked for routing, since nets left out of the first route
have no entry in its incremental state. The approach needs another way in.

G16 holds the clock nets to M6 and M7. The router used all 50 of its
extra rounds and ended with 1,546 overflowing edges (42.77% of the
resources used) after 37.9 minutes; hold at route was -34.0 ps at SS and
-41.1 ps at FF and setup -207.8 ps. With overflow left, the stage was
stopped before its repair: every leaf pin then climbs to M6 through the
congested M2 to M5, and the detailed route would meet that overflow.

The flow takes G13's layers (commit following this record). It is judged
at global route only: the detailed route, the sign-off and the hold
misses of the axi_clk trunk remain to be run on it.

6 Not run or not checked
========================

- The ECO stage (``flow/eco.tcl``) was not run on R5: the flow's default
  chain finishes the detailed route's database (``ROUTED_STAGE``
  6_route), and H1 showed that its route costs about a full detailed
  route, which did not fit beside the sign-off in this run.
- ``signoff run --release`` was not run: with six checks open its verdict
  cannot be a pass.
- The DRC deck ran on 78 of the die's 390 windows, as the sign-off command
  draws them; the other windows were not checked.
- The LVS check traces metal and vias to the cells' pins; asap7 has no
  LVS deck, and no device was extracted.
- Power, IR drop and every timing path through the register files rest on
  their typical-only views and stated power figures, and are estimates.
