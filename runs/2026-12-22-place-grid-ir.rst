.. ==========================================================================
.. 2026-12-22-place-grid-ir.rst : static drop of the first power grid
.. ==========================================================================

======================================
Static drop of the first power grid
======================================

The first grid (M5 every 5.4 um, M6 and M7 every 10.8 um, M8 and M9 every
21.6 um) passed ``check_power_grid`` on both nets, but a static analysis of
the placed block dropped 9.2% on VDD, against the specification's 2.5% a
rail. M6 to M9 now run at half those pitches, and the same analysis drops
2.4%.

1 Method
========

The analysis ran OpenROAD's ``analyze_power_grid`` on the placed database of
run 4 in the record "First placements of the synthesized block", with the
grid ripped up and rebuilt in each variant. Cell power came from the SS
Liberty at 10% activity on every net. Each register file drew the
specification's figure (2.0 mW a 64x64, 2.5 mW a 128x64, 1.2 mW a 32x46)
through ``set_pdnsim_inst_power``, 38.8 mW in all, beside 43.9 mW of cells.
M8 and M9 have no resistance in the platform, so they took 8.4e-3 and 8.9e-3
ohm a square, and V7 and V8 the platform's 8.2e-3 and 6.3e-3 ohm. The M9 pins
fed the grid over their whole length.

2 Results
=========

The following table gives the worst VDD drop of each grid.

======= ====================================== =========== ============= ===================
Variant Pitches (M5, M6 and M7, M8 and M9) um  Worst drop  Worst cell    Worst place
======= ====================================== =========== ============= ===================
0       5.4, 10.8, 21.6                        57.9 mV     20.6 mV       lower write-queue macro
1       2.7, 10.8, 21.6                        55.5 mV     not read      lower write-queue macro
2       5.4, 5.4, 10.8                         15.1 mV     11.4 mV       lower write-queue macro
======= ====================================== =========== ============= ===================

The drop lay in the upper layers, which carry each macro's current from its
few M6 crossings, so denser M5 straps (variant 1) did not help. Variant 2 is
now in ``flow/pdn.tcl``. Its M6 and M7 straps take 12% and 22% of those
layers' tracks, where the trial global route had used 23% and 2%. On it the
placed block dropped 15.1 mV (2.40%) on VDD and 15.4 mV (2.45%) on VSS,
which leaves little margin under 2.5%. Variant 0 on VSS had dropped 8.24% at
the Liberty's own macro power.

3 Not checked
=============

Activity came from no workload, and VSS was analysed only on variants 0 and
2. The figures are OpenROAD's, not sign-off's, whose ``ir`` check feeds the
grid at the block pins with the kit's resistances and the workload's power.
