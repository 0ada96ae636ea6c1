.. ==========================================================================
.. 2026-12-27-size-stage.rst : size stage on the swapped database
.. ==========================================================================

=============================================================================
Size stage on the swapped database (Z1)
=============================================================================

Sign-off V16 found signal slew over the 160 ps limit on 20 pins at SS, all
loads of net39167, which place39167, a BUFx8 SLVT, drives to 22 loads. The
swap stage has no faster threshold for an SLVT driver, so the size stage
(flow/eco_size.tcl) was run for the first time on a full database:
``make size THREADS=12`` on X11's swapped database, with the flow of commit
98cc701.

The stage found the one driver and took the largest buffer of its kind and
threshold, because no size left the net's pins under the limit on the old
wires::

   size: before           worst setup    -5.7 ps, worst hold    3.3 ps, 20 pins over their slew limit (ss 20, ff 19)
   size: 20 pins over their slew limit, 1 drivers to upsize, 0 pins on clock nets, ports or macros
   size: place39167 BUFx8_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, worst slew on its nets 174.9 to 167.7 ps (limit 160.00)
   size: place39167 placed 0.594 um from its old origin
   size: 1 cells resized, 2 nets on them to route again

A BUFx24 lowers the worst pin by 7 ps only, so the slew of this net comes
from its wires and not from its driver, and the stage would have failed
after its route on the miss that stays. It was stopped in its detailed
route, and nothing was written. The net must be split, with a second buffer
that drives the far loads, and no stage of the flow does that on a routed
database yet. The flow still finishes from the swap stage, and the pending
row of ``electrical`` holds the 20 pins.
