.. ==========================================================================
.. 2026-12-23-views.rst : hand-off views of F2 and their read-back
.. ==========================================================================

==========================================
Hand-off views of F2 and their read-back
==========================================

1 Views, run W1
===============

The views were written from F2's database (``build/pnr/final.odb``, with
``final.gds`` and ``final.v`` of the same finish) by make, target by
target with at most three threads, one OpenROAD session a view. Each
session's time and peak memory are given in the following table.

=================== ======================================= =========== =======
View                Session                                 Time        Memory
=================== ======================================= =========== =======
``pcp.lef``         abstract, M8 and M9 obstructions redone 20 s        1.1 GB
``pcp_func.sdc``    func constraints, written back          25 s        1.7 GB
``pcp_shift.sdc``   shift constraints, written back         40 s        1.7 GB
``pcp_ss.spef``     OpenRCX with model 0 of the kit's rules 87 s        1.2 GB
``pcp_tt.spef``     as SS                                   74 s        1.2 GB
``pcp_ff.spef``     as SS                                   80 s        1.2 GB
``pcp_ss.lib``      write_timing_model at SS                106 s       2.6 GB
``pcp_tt.lib``      write_timing_model at TT                111 s       2.6 GB
``pcp_ff.lib``      write_timing_model at FF                125 s       2.7 GB
=================== ======================================= =========== =======

A second ``make views THREADS=3``, after a change of a comment in
``flow/views.tcl``, ran all nine sessions again in 10.5 minutes at 2.65 GB
peak, with the same figures. The kit's rules hold a single model, so the
three SPEF files differ only in their date line, and the SS file equals the
flow's own ``final.spef`` apart from that line.

Finish was not run again. Its stamp records the ``flow/finish.tcl`` of
commit b68f27b, and commit 16bffeb added the renaming of the 224 output
registers that bear their port's name, so make would have redone finish.
The four outputs of finish were held as they are, and the views are those
of F2 before the renaming, as sign-off run V1 saw it::

   make -o build/pnr/final.odb -o build/pnr/final.def -o build/pnr/final.v \
        -o build/pnr/final.gds THREADS=3 views

The clock arrival at the port registers, without a driving cell on the clock
pins, as each Liberty session printed it::

   figure port_registers_clk   669 registers, 651.1 to 736.7 ps, mean 700.4, farthest 49.4 ps from it
   figure port_registers_axi_clk 65 registers, 653.2 to 664.5 ps, mean 659.0, farthest 5.8 ps from it

The following table gives the means at each corner. The extraction stage of
F2, which keeps the BUFx2 driver on the clock pins, put the mean of ``clk``
at 717.5 ps at SS, so the driver adds 17.1 ps to every clock arc.

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
clk         700.4 ps   544.2 ps   455.7 ps
axi_clk     659.0 ps   456.9 ps   340.9 ps
=========== ========== ========== ==========

The SDC views name the register nearest the mean arrival of each clock,
which the port delays refer to: ``u_pipe1.u_qst.g_newest[42].base[0]/CLK``
for ``clk`` in func, ``u_pipe0.closed_word[14]/CLK`` for ``clk`` in shift,
and ``s_axi_rdata[14]/CLK`` for ``axi_clk`` in both.

The scan check of F2's final netlist (``make scan-shift``), whose chains the
views carry, traced them as follows::

   chain   flops  lockups  buffers  inverters  inverting  first flop / last flop
   0        2910        0     1113          0         no  u_pipe0.deq_ready / u_csr.count_bus[278]
   1        2910        1     1257          0         no  u_axi_reset.stage1 / u_csr.response_error
   2        2910        0     1378          0         no  u_csr.response_data[17] / u_csr.response_data[21]
   3        2910        0     1308          0         no  u_csr.response_data[30] / u_csr.count_bus[118]
   4        2909        0     1172          0        yes  u_pipe0.u_qst.g_newest[2].base[10] / u_pipe0.u_qst.g_newest[0].base[15]
   5        2909        0     1073          0        yes  u_pipe0.u_qst.g_newest[47].base[0] / core_rst_n
   6        2909        0      833          0        yes  u_core_reset.stage1 / u_pipe0.u_qst.g_newest[93].base[2]
   7        2909        0      771          0        yes  u_pipe0.u_qst.g_newest[102].base[6] / u_pipe0.u_qst.g_newest[102].base[5]
   total   23276 flops in 8 chains
   SCAN PASS 8 chains, 3038 shift cycles

2 Read-back
===========

``make views-check`` read each view once, in 6.5 minutes, and wrote
``build/views/check.txt``. It failed on 6 of 51 items, all of them the
parasitics of the three corners::

   fail spef_ss_read           5830 messages reading pcp_ss.spef, first: Warning 1652: build/views/pcp_ss.spef line 652588, pin deq0_rsp_ptr[5]:14 not found.
   fail spef_ss_annotation     118430 nets, 0 loaded drivers unannotated, 224 partially, 191 drivers without load, first: output39549/Y

This is the fault that stopped V1's power analysis. A SPEF node of a port's
net (``deq0_rsp_ptr[5]:14``) reads as a pin of the register of the same
name, so the 224 nets from the output registers to their ports are only
partly annotated. Finish renames those registers since commit 16bffeb, and
V2's parasitics check passed on the renamed database. The 191 drivers
without a load are the 33 unread inputs listed in the sign-off
configuration and unused read outputs of the register files, which have no
wire. The following table gives every other item.

========================== ==================================================
Item                       Result
========================== ==================================================
LEF outline                block of 385.560 x 96.390 um
LEF pins                   326 north and 110 south on M5, 127 west on M4,
                           each on its edge and over its own pipe's half
LEF supply pins            VDD and VSS, 35 shapes each, all on M9
LEF obstructions           M1 to M7 over the core, 18 M8 straps, M9 free
GDS                        top cell ``pcp``, boundary 385.560 x 96.390 um,
                           wiring on M1 to M9, 563 pin labels and VDD, VSS
GDS register files         12, 4 and 4 instances of the three
                           ``fakeregfile`` cells, each an empty cell
netlist                    read and linked without a message
Liberty                    SS, TT and FF read without a message, 563 signal
                           pins and VDD and VSS in each, 767 arc sets
SDC                        func and shift read without a message
func at TT                 worst setup -84.1 ps, worst hold -53.9 ps
shift at FF                worst setup 4,663.6 ps, worst hold -45.9 ps
========================== ==================================================

The last two rows are for information. The func hold figure equals V1's
-53.9 ps at TT.

``make views-check-fails`` removes ``lmw0_valid`` from a copy of the
abstract (``tests/cases/views_lef_pin_removed.sed``) and expects the check
to refuse it::

   fail lef_pins_north         325 pins on M5 (expected 326)
   views-check refused the abstract without lmw0_valid, as it must

3 Timing model against flat timing
==================================

Each model carries the insertion delay of its clocks as clock-tree-path
arcs on the clock pins. Their rising values, and the capacitance of the
``scan_en`` pin, are given in the following table.

========================== ========== ========== ==========
Arc                        SS         TT         FF
========================== ========== ========== ==========
clk, shortest              552.4 ps   420.7 ps   346.7 ps
clk, longest               732.3 ps   559.8 ps   470.8 ps
axi_clk, shortest          597.3 ps   414.1 ps   308.8 ps
axi_clk, longest           632.8 ps   439.9 ps   329.3 ps
scan_en pin                79.8 fF    79.9 fF    80.1 fF
========================== ========== ========== ==========

The SS model was timed in a one-instance top and the flat block in its
netlist with the SS parasitics, both with clocks propagated from their pins,
every data port at delay 0 of its clock, no uncertainty, no driving cell, a
5 fF load and the 5% derate. The register files' 10% derate applies in the
flat block only. The comparison holds the partly annotated output nets
above on both sides, since the model was written from the same parasitics.
The following table gives the slack of the model less that of the flat
block over the 558 data ports (the reset pins and ``scan_en`` left out).

============== ========================= ==========================
Ports          Setup, model less flat    Hold, model less flat
============== ========================= ==========================
238 inputs     +35.5 to +53.3 ps,        +35.6 to +50.3 ps,
               median +43.0              median +41.3
285 outputs    -15.4 to +0.1 ps,         +26.1 to +226.1 ps,
               median 0.0                median +31.6
============== ========================= ==========================

A few ports in detail, slack in ps::

   port               setup_flat  setup_lib     diff  hold_flat   hold_lib     diff
   enq0_valid            1059.32    1108.62    49.30    -471.41    -429.93    41.48
   lmw0_ready            1039.08    1091.46    52.38    -581.22    -542.87    38.35
   lmr1_word[40]         1293.41    1337.86    44.45    -567.37    -524.57    42.80
   s_axi_wdata[0]        2159.25    2198.89    39.64    -495.38    -456.47    38.91
   enq0_ready            -148.42    -163.04   -14.62     746.83     963.52   216.69
   lmw0_valid              24.24       9.51   -14.73     763.88     809.06    45.18
   deq1_rsp_ptr[3]         74.10      74.04    -0.06     722.63     751.60    28.97
   s_axi_rdata[5]        1038.93    1038.97     0.04     672.46     702.04    29.58

The input arcs are setup and hold checks, which write_timing_model takes
from the paths without their derate and which the parent's derate does not
scale. They are
optimistic by about 5% of the clock insertion delay and the port path
(deq0_valid at hold: 664.5 ps late clock and 183.8 ps early data in the
flat block, 430.0 ps hold arc in the model). The output arcs are delays,
which the parent's derate scales, so setup agrees to 15 ps. Each output
has a single clock-to-output table, from its slowest path, and the parent's
hold check uses it too. Where an output's fastest path is much shorter, the
model's hold is optimistic by that much more: ``deq0_ready`` is reached
from ``core_rst_n`` at the latest and from ``u_pipe0.deq_ready`` at the
earliest, and its model hold is 141.1 ps optimistic. The ready outputs of
the enqueue ports and of dequeue port 1 are 216 to 226 ps optimistic.

4 Not done
==========

- Finish of commit 16bffeb, and with it views whose parasitics read
  cleanly. The read-back was not run on a renamed database.
- The TT and FF models were read and counted but not compared with flat
  timing.
- No DRC or LVS of the GDS view beyond sign-off's of V1 and V2, and no
  antenna data in the abstract, which write_abstract_lef does not give.
