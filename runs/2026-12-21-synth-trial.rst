.. ==========================================================================
.. 2026-12-21-synth-trial.rst : first synthesis of the whole block
.. ==========================================================================

=====================================
Trial synthesis of the whole block
=====================================

The first flat synthesis of ``pcp`` ran as soon as Yosys could elaborate the
top with both pipes (``make synth``, default depth 4, ABC target 610 ps). It
counts cells for the size rule and gives a wireless timing floor. Sign-off's
early run on the netlist passed its four checks.

1 Tool lines
============

The following lines come from ``build/synth/synth.log``,
``build/synth/report.log`` and the early run.

::

   synth: 411.79 s, 1054840 kB
   Time spent: 68% 1x abc (295 sec), 8% 38x opt_clean (34 sec), ...
   ABC: ... Gates = 135546 ... Area = 10694.12 ... Delay = 1770.83 ps
   synth: 167091 cells (155030 logic, 30346 flops, 1024 clock gates, 12059 buffers), 20 macros
   synth: worst slack -1326.2 ps, total negative slack -25584972.0 ps
   check_cells: 167091 instances, 0 SLVT (0.0%, cap 25%)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL pcp (not signed off): 4 passed

2 Size
======

The netlist is three times the planned 52,000 cells. A hierarchical run of
the same RTL (``synth -top pcp`` without flattening, generic gates) places
the excess, as the following table shows for one pipe.

=========== ====== ====== ======================================
Module      Flops  Cells  Plan (cells, both pipes, depth 4)
=========== ====== ====== ======================================
pcp_qst     4,741  36,441 8,000 for the per-queue control flops
pcp_dec     9,034  32,170 30,000 prefetch queues, 5,000 decoder
pcp_pft     708    5,337  included in the encoder's 4,500
pcp_enc     253    1,255  4,500 with the write-through buffer
=========== ====== ====== ======================================

``pcp_qst`` has 7.7 cells for each flop, against about 1.2 in the plan.
Each of its 128 queues has adders of its own for the 16-bit ``nlink_q`` and
6-bit ``nwq_q`` counts, which are recomputed in every cycle, although at most
two queues change in one cycle. The prefetch queues of ``pcp_dec`` match the plan's
flops but carry twice the plan's logic. The register block, write queue and
encoders are close to the plan.

3 Timing
========

Wireless timing at the slow corner misses by 1.3 ns on 26,500 endpoints. The
worst paths run from the decoder's request registers (``op_queue``) through
44 levels into the prefetch queue entries, and from ``early_word`` and
``nlink_q`` logic of ``pcp_pft`` and ``pcp_qst``. The three AXI ready outputs
(``s_axi_awready``, ``wready``, ``arready``) are decoded from the clk-domain
flop ``core_rst_n`` with no register before the port, so the 1.0 ns output
budget leaves them 366 ps short whatever layout does. The interface document
has every output driven straight from a register.

4 Figures
=========

The following table gives the figures of this run for the runs table. Area is
the standard-cell area; the macros add 4,182 um2 of Liberty area.

========= ========== =========== ===== ======== ===== =========
Stage     WNS ps     TNS ns      Hold  Overflow DRC   Area um2
========= ========== =========== ===== ======== ===== =========
synthesis -1,326     -25,585     --    --       --    19,824
========= ========== =========== ===== ======== ===== =========

5 Not checked
=============

Hold, placement and anything after synthesis were not run. Synthesis took
nearly seven minutes on a loaded machine, most of it in ABC; at the planned
size it would take about two. A lighter ABC script without ``&fraig``,
``scorr`` and ``dretime`` saved 2%, so the default script was kept.
