.. ==========================================================================
.. 2026-12-23-rc-correlation.rst : RC estimate against extraction, run E1
.. ==========================================================================

======================================
RC estimate against extraction, run E1
======================================

1 Run
=====

E1 is the extraction stage alone on run F2's final database, with a net
table that now also gives the load pins' capacitance and each net's Steiner
length. It ran as ``make -o build/pnr/final.odb rcx THREADS=3`` in about
four minutes. Without ``-o`` make would have redone finish, whose script
has changed since F2 (the output registers are renamed). The estimate,
extraction and timing are F2's own, since the kit values are unchanged::

   [INFO RCX-0045] Extract 118430 nets, 1435279 rsegs, 1435279 caps, 2536763 ccs
   net RC of 118239 routed nets written to build/pnr/rc/final.nets.csv
   figure wns_default          -260.9

``make -o build/pnr/rc/final.nets.csv rc-correlation`` then wrote
``runs/rc_correlation.txt`` from it, and ``make rc-fit`` wrote
``flow/kit/rc_factors.tcl``::

   rc_fit: 17065 nets, load 10.80 % median, 21.76 % 95th percentile (limits 5 and 15): FAIL
   rc_fit: wire alone 15.73 % median, 26.27 % 95th percentile, bias -14.08 %
   rc_fit: after the fit, load 4.98 % and 16.70 %, wire 7.40 % and 21.44 % (predicted)

2 Cause of the tail
===================

The worst nets of F2 are wires with few neighbours. The estimate gives
every um of a layer the same capacitance, while OpenRCX gives a wire with
empty tracks beside it little more than half of what it gives a wire
between two neighbours. For each of the 17,065
nets the routed DEF was read, and the share of its preferred-direction wire
that has another wire on the next track was taken, the mean of both sides.
The following table gives the extracted capacitance per um and the wire
error of the kit values against that share.

=========== ====== =========== =================== ==================
Neighbours  Nets   Extracted   Wire error, kit     Wire error, kit
                   fF/um       median (signed)     95th percentile
=========== ====== =========== =================== ==================
under 20%   390    0.137       +25.3%              65.0%
20 to 40%   1,804  0.169       +1.4%               20.7%
40 to 60%   8,288  0.196       -12.5%              20.1%
60 to 80%   6,286  0.220       -20.4%              26.6%
over 80%    297    0.245       -28.5%              33.9%
=========== ====== =========== =================== ==================

Across all nets the extracted capacitance per um follows the share with a
correlation of 0.90 (0.120 + 0.149 fF/um times the share). With the kit
values the 95th percentile lies among dense wires, estimated 14% low on
the whole, and the top of the tail among isolated ones: 164 of the worst
200 nets are estimated high, with a mean share of 0.26 against 0.55 for
all nets and 0.144 fF/um extracted against 0.202.

The other suspects were measured on the same nets, and none of them
explains the tail:

- Coupling: 61% of the extracted wire capacitance is coupling to other
  nets, 38% on the worst 200. OpenRCX writes couplings of 0.1 fF and over
  and grounds the smaller ones, and the SPEF reader grounds the written
  ones with a factor of 1, so every coupling is counted in full. The net
  total in the table equals the SPEF's ``*D_NET`` total on every net. A
  wire with few couplings is simply an isolated wire.
- Pin shapes and vias: the ground capacitance on the pin nodes is 0.7% of
  the total. The estimate gives vias no capacitance, and the worst 200 have
  fewer vias (0.41 a um) than all nets (1.10), so vias do not make them
  high.
- Global-route detours: global and detailed length agree within 3% on the
  mean and 4% on the worst 200. The scan-enable tree is the exception (1.59
  times), which moves the tool's estimate on global routes (its worst nets
  reach 148%) but not the checked estimate.
- Layers: nets with over half their wire on one layer are estimated low at
  the median by 12.5% (M3) to 19.5% (M7), except on M2 (0.8% high). The
  per-layer fit removes this.
- Macros: 15% of the wire of the 200 worst nets after the fit runs over
  the register files, whose M1 to M4 are obstructions that extraction does
  not see, against 3.7% of all wire. Most isolated wire lies elsewhere.
- Clock and signal nets err alike (15.6% and 15.8% median).

3 Compared quantity
===================

The estimate is used for timing, so the check now compares the load seen
by the driver, wire and load pins, and gives the wire alone beside it. The
pins are 32% of the load on these nets, so the load error is the wire
error diluted by them, and the ranking of nets changes little.

4 Fit
=====

The per-layer capacitance factors minimize the squared load error relative
to the extracted load. The Steiner values of placement are fitted in the
same way on each net's Steiner length, one for signal and one for clock
nets, and so take in that the Steiner trees of signal nets are 6% shorter
than their routes at the median. Resistance factors stay at 1, since only
capacitance is checked. The following table gives the fitted values in
fF/um.

======== ======== ======= ========
Wires    Kit      Factor  Fitted
======== ======== ======= ========
M2       0.18454  0.924   0.17052
M3       0.15396  1.145   0.17628
M4       0.18943  1.158   0.21936
M5       0.17159  1.126   0.19321
M6       0.17615  1.164   0.20503
M7       0.14703  1.315   0.19334
signal   0.17332  1.230   0.21319
clock    0.17159  1.206   0.20694
======== ======== ======= ========

The following table gives the errors on F2 before the fit and as predicted
after it, in percent of extraction.

================================= =========== =========== =========== ===========
Estimate                          Load med.   Load 95th   Wire med.   Wire 95th
================================= =========== =========== =========== ===========
kit values, routed lengths        10.80       21.76       15.73       26.27
kit values, global routes         10.19       22.26       14.77       29.45
kit values, Steiner trees         14.39       37.78       21.11       42.92
fitted, routed lengths (checked)  4.98        16.70       7.40        21.44
fitted, global routes             5.69        18.10       8.29        30.78
fitted, Steiner trees             6.15        31.13       9.50        38.20
================================= =========== =========== =========== ===========

The median of the load would meet its limit of 5%, by 0.02 points, and the
95th percentile would miss its 15%. A fit on one half of the nets gives
about the same figures on the other half (4.98% and 16.59%), so the
factors are not tuned to single nets. After the fit every one of the 200 worst nets is
estimated high, at a mean neighbour share of 0.12 and 0.127 fF/um
extracted. Per-layer values cannot remove this. A direct search of the
six factors for the lowest 95th percentile found 15.8%, at a median of
6.5%. A capacitance per um that grows with the neighbour share as above
would give 2.0% and 8.0%, but neither ``set_layer_rc`` nor ``set_wire_rc``
can express it.

5 Fitted kit on F2, run E2
==========================

E2 is the extraction stage again on F2's final database, with the kit
rebuilt from ``flow/kit/rc_factors.tcl`` and a build folder of its own
(``make -o .../final.odb .../final.spef PNR_DIR=...``), so that the table
of E1 stays. The tool's own estimates with the fitted values gave exactly
the predicted figures, and a refit on its table gives the same factors::

   rc_fit: 17065 nets, load 4.98 % median, 16.70 % 95th percentile (limits 5 and 15): FAIL
   rc_fit: wire alone 7.40 % median, 21.44 % 95th percentile, bias -2.48 %

On the global routes the load error was 5.69% and 18.10%, and on the
Steiner trees 6.15% and 31.13%. Timing at SS is unchanged (-260.9 ps),
since it uses the extraction. With the fitted kit, rc_fit refuses E1's
table (``the kit's values reproduce the tool's estimate only within 12.3 %
at the median``), as it must.

6 Not done
==========

- The factors have not been measured on a database placed and routed with
  them. They count once the flow has run again from placement; until then
  ``make rc-correlation`` on F2's table stops, because the kit's values no
  longer reproduce the tool's estimate.
- The clock-tree stage and the tree's endpoint table set the clock wires to
  M5's values (``set_wire_rc -clock -layer M5``), 0.193 fF/um after the fit,
  so the fitted clock value (0.207 fF/um) is used at placement only.
  Dropping those two lines would let the tree use it.
- The neighbour shares come from a reading of F2's DEF made for this
  record; the project keeps no script for it.
- Resistance was not compared with extraction.
