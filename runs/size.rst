.. ==========================================================================
.. size.rst : cell counts of the trial synthesis at each prefetch depth
.. ==========================================================================

================================
Trial synthesis at each depth
================================

The size rule sets ``PREFETCH_DEPTH`` within 2 to 6 to the value whose
synthesized netlist comes nearest 48,000 cells. Cells are counted by
``flow/synth_report.tcl`` in ``build/synth/cells.rpt``: every standard cell of
``build/synth/pcp.v``, with the 20 register files left out. The logic count
also leaves out buffers and ties, as sign-off counts its ``logic_cells``.
Area is the standard-cell area of Yosys's report, macros aside.

1 Runs
======

The following table gives each depth tried. All three runs read the same
RTL (``pcp_dec.v`` 8407338f, ``pcp_qst.v`` 17053b88, ``pcp_pipe.v``
752d6469 in ``synth.sha``) and ran on a shared machine at a load of about 13.

===== ======= ======= ====== ========= ======= ========== ===========================================================
Depth Cells   Logic   Flops  Area um2  Time    Date       Command
===== ======= ======= ====== ========= ======= ========== ===========================================================
2     136,211 127,028 22,154 15,758    338 s   2026-12-21 ``make synth PREFETCH_DEPTH=2 SYNTH_DIR=build/synth-depth2``
3     151,605 141,115 26,250 17,759    340 s   2026-12-21 ``make synth PREFETCH_DEPTH=3 SYNTH_DIR=build/synth-depth3``
4     167,091 155,030 30,346 19,824    412 s   2026-12-21 ``make synth``
===== ======= ======= ====== ========= ======= ========== ===========================================================

2 Result
========

Each step of depth adds 4,096 flops, 256 clock gates and about 15,000 cells
in all. Depths 5 and 6 were not run, because the count only grows with depth.

Every depth is far above 48,000, and depth 2 comes nearest, at 2.8 times
the target, so the rule sets depth 2. The planned depth 4 is three times the
52,000 cells estimated for it. The excess lies in the pipes' per-queue state
and its access logic, not in the prefetch queues, as the record "Trial
synthesis of the whole block" of the same date shows. Because that logic
sets most of the size, the sweep is repeated on the RTL at its freeze, and
the depth it then gives becomes the RTL's default, which is still 4.

3 Later runs at depth 2
=======================

The pipe was then reworked twice, for area and for timing, and the default
depth set to 2. The following table gives the synthesis of each, by
``make synth`` with its own ``SYNTH_DIR`` on 2026-12-22. Area is the
standard-cell area, with the register files' 4,182 um2 taken off Yosys's
chip area.

=============== ====== ====== ====== ======== ========= ==========
RTL             Cells  Logic  Flops  Area um2 WNS ps    TNS ns
=============== ====== ====== ====== ======== ========= ==========
area rework     80,291 74,144 21,702 11,418   -1,412    -14,120
timing rework   88,019 81,099 22,800 12,207   -834      -2,380
=============== ====== ====== ====== ======== ========= ==========

The slack is that of ``flow/synth_report.tcl`` at SS without wires. The
block is still 1.8 times the planned 48,000 cells.

4 Re-pipelined RTL
==================

The size rule was applied again to the RTL with the re-pipelined refill
engine and encoder loop (commit 198d2fb), by ``make synth`` with
``PREFETCH_DEPTH`` and its own ``SYNTH_DIR`` on 2026-12-22. Cell counts are
Yosys's, so they include the 20 register files and differ by 20 from the
counts of the timing report. Area is the standard-cell area, with the
register files' 4,182 um2 taken off Yosys's chip area.

===== ======= ====== ===== ======== =========
Depth Cells   Flops  Gates Area um2 Synthesis
===== ======= ====== ===== ======== =========
2     88,380  23,274 1,616 12,482   S8
3     101,218 27,938 1,872 14,556   this run
===== ======= ====== ===== ======== =========

Depth 2 stays nearest 48,000, and depths 4 to 6 were not run because the
count only grows with depth. Depth 2 is the RTL's default.
