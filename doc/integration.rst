.. ==========================================================================
.. integration.rst : notes for integrating the PCP into the chip
.. ==========================================================================

===============
PCP integration
===============

1 Clocks
========

The PCP takes the core clock ``clk`` and the AXI4-Lite clock ``axi_clk``,
which is the chip's divide-by-two of ``clk``. The chip must deliver the two
with their rising edges aligned at the block's pins. Paths between them are
timed as synchronous, so any offset between the two pins counts against the
8 ps hold and 27 ps setup uncertainty of those paths. The AXI4-Lite port is
timed on ``axi_clk`` at its own pin. The following table gives the clocks in
each mode.

========= ======== =========== ================ ================
Clock     Mode     Period      Uncertainty      Source
========= ======== =========== ================ ================
clk       func     0.909 ns    27 ps / 8 ps     chip core clock
axi_clk   func     1.818 ns    27 ps / 8 ps     ``clk`` / 2
clk       shift    10 ns       27 ps / 8 ps     tester
axi_clk   shift    10 ns       27 ps / 8 ps     tester
========= ======== =========== ================ ================

Uncertainty is given for setup and then hold.

2 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and may be asserted and released at any time, together or alone.
Each passes two flops of its own domain on both edges and acts at the second
rising edge of its clock after the pin changes. The pin must stay low over at
least two rising edges of its clock, and both clocks must run while either
reset is low, because the block has no asynchronous clear.

A core reset clears every queue, counter and register. Requests not yet
answered are dropped, a word offered on ``lmwP`` is withdrawn and returns of
link reads in flight are ignored. When the reset ends, table initialization
runs for 128 ``clk`` cycles, ``STATUS.INIT_BUSY`` reads 1 and the enqueue and
dequeue ports are not ready. Traffic may start once ``enqP_ready`` and
``deqP_ready`` rise. An AXI transfer that a core reset interrupts is answered
``SLVERR``.

An AXI reset alone ends the AXI transfer in progress without a response and
leaves traffic, counters and registers untouched. The AXI port takes no
transfer while either domain is in reset. Writing ``CTRL.INIT`` has the
effect of a core reset on the queues but keeps counters and registers.

3 Port timing
=============

Port budgets count from the mean clock arrival at the port registers, which
are held within 30 ps of that mean. Every input is registered before any
logic, and every output comes from a register. The following table gives the
delay allowed outside the block and what is left inside, after the setup
uncertainty.

==================== ========= ============ ============ =====================
Ports                Clock     Input delay  Output delay Left inside the block
==================== ========= ============ ============ =====================
``lmwP_``, ``lmrP_`` clk       410 ps       410 ps       472 ps
``enqP_``, ``deqP_`` clk       365 ps       365 ps       517 ps
``s_axi_``           axi_clk   1.0 ns       1.0 ns       791 ps
other ports          own       410 ps       410 ps       472 ps
all ports (shift)    both      5.0 ns       5.0 ns       4.97 ns
==================== ========= ============ ============ =====================

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. The chip times these paths with the Liberty view, whose arcs start at
the block's clock pins and include its clock insertion delay.

4 Link memory
=============

The link memory must apply writes in the order in which it accepts them, over
both write ports, and must return a written word to any read issued at a
later edge than the write's acceptance. A read issued at edge ``n`` is
sampled at edge ``n + 4``, with no valid and no ready on the return. The PCP
reads an address only after the link memory has accepted its write, reads each
written word once, and never writes an address whose word it has not yet read
back. A word offered on ``lmwP`` stays offered until it is accepted, except
across a core reset or an initialization, which withdraw it.

5 Physical view
===============

The block is a 4:1 strip with a core planned near 342 by 86 um. The outline
is fixed at RTL freeze from the trial synthesis. Signals use M1 to M7. M8 and
M9 carry the block's power mesh, and its supply pins are on M9. The following
table gives the pin sides.

====== ================================================================= =====
Edge   Pins                                                              Count
====== ================================================================= =====
north  ``lmw0_``, ``lmr0_`` over the west half, ``lmw1_``, ``lmr1_``     326
       over the east half
south  ``enq0_``, ``deq0_`` under the west half, ``enq1_``, ``deq1_``    110
       under the east half
west   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``,       127
       ``s_axi_*``
====== ================================================================= =====

6 Power and IR drop
===================

The chip's grid connects to the block's M9 supply pins. The block's IR-drop
limit of 2.5% of the supply per rail is its own share, from those pins to its
cells. The chip's own drop up to the pins adds to it, and the chip's budget
must cover the sum. The drop is computed with the register-file power figures
of the following table.

==================== ===== ============= ========
Macro                Count Power each    Total
==================== ===== ============= ========
fakeregfile_64x64    12    2.0 mW        24.0 mW
fakeregfile_128x64   4     2.5 mW        10.0 mW
fakeregfile_32x46    4     1.2 mW        4.8 mW
all macros           20                  38.8 mW
==================== ===== ============= ========

The power of the standard cells comes from the workload run on the final
netlist and is to be measured at sign-off. The register files have only a
typical timing view, so the timing views carry a 10% derate on them and their
figures are estimates.

7 Scan
======

In mode ``shift`` (``scan_en`` 1) every flop is in one of 8 chains from
``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz on both clocks. At the
planned size each chain holds about 3,100 flops. In mode ``func``
``scan_en`` must be 0, and ``scan_out`` is then undefined.

8 Hand-off views
================

The Makefile builds the following views from a clean checkout.

========= ======================================================================
View      Contents
========= ======================================================================
GDS       final layout
LEF       abstract with pins, obstructions and supply pins
Liberty   timing model at the slow, typical and fast corners, one corner each
netlist   final Verilog netlist with scan
SPEF      extracted parasitics at each corner
SDC       constraints for the modes ``func`` and ``shift``
========= ======================================================================

The two correlation tables of the flow and the register-file power figures
above are handed over with them.
