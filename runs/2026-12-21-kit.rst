.. ==========================================================================
.. 2026-12-21-kit.rst : first build of the kit pieces and their checks
.. ==========================================================================

=====================================
Kit pieces and the cell-list check
=====================================

``make kit`` builds the three kit pieces from the installed ASAP7 platform
into ``build/kit``: the routing-layer set-up, the cell list and the wire RC.
The cell-list check was run once on a bad input, which it refused.

1 Tool lines
============

The following lines come from the kit build, and from ``check_cells.tcl`` on
the trial netlist and on a copy of it with every logic cell made SLVT and one
inverter made INVxp33.

::

   kit: 10 routing layers, signals M2 to M7
   kit: 125 cells dropped (90 xp33, 33 SLVT sequential, 2 DFFHQx4)
   check_cells: 167091 instances, 0 SLVT (0.0%, cap 25%)
   check_cells: PASS
   check_cells: 167091 instances, 135720 SLVT (81.2%, cap 25%)
   check_cells: FAIL SLVT share over the cap
   check_cells: FAIL 1 instances of cells off the cell list, first {_162632_ (INVxp33_ASAP7_75t_L)}

The bad run exited with status 1.

2 Results
=========

The following table gives what each piece holds.

============= ==================================================================
Piece         Content
============= ==================================================================
layers.tcl    signals M2 to M7 and clocks M4 to M7; M8, M9 and Pad unrouted
cells.tcl     125 cells barred, SLVT cap of 25% of instances
rc.tcl        M1 to M7 and V1 to V6 from the platform's setRC.tcl, fit factors 1.00
============= ==================================================================

The wire RC is a first estimate until the routed database exists. The kit
then takes its layer factors from ``flow/kit/rc_factors.tcl``, which
``scripts/rc_fit.py`` writes; a trial factors file moved the M2 and M5
capacitance by its factors and the clock wire with M5, as intended.

3 Not checked
=============

``kit_hold_slvt_cap`` ran on a small netlist with half its cells made SLVT
and brought them down to the cap, but has not yet run inside a repair of
this block. No layout stage has yet read ``layers.tcl``.
