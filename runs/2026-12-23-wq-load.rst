.. ==========================================================================
.. 2026-12-23-wq-load.rst : write-queue load, synthesis and placement
.. ==========================================================================

==============================================
Load from the write queue: size and timing
==============================================

A far word that waited in the write queue was answered only after its write,
a link read and the return (PCP design review, S2). The RTL of commit
d9195af loads such a word into its slot from the head or skid register of
the write queue over the link-return bus, still writes it and reads it
back, and expands it in the step that issues that read (PCP specification,
sections 3.4 and 3.8). These runs check that the change costs little area
and does not lengthen the worst paths of the refill engine.

1 Runs
======

Run S9 is ``make synth`` on commit 23df142, whose RTL is the frozen RTL of
2ba4e44. Runs S10 and S11 are ``make synth`` on d9195af and on e849be3, all
three with one thread. Runs P13 and P14 are ``make place
PLACE_TIMING_DRIVEN=1 CORE_ROWS=349 THREADS=4`` on d9195af and on e849be3.
They keep the frozen outline of 349 rows, because the row count that the
floorplan derives from the larger netlist would be 351. Each placement took
about 26 minutes and at most 2.7 GB. The tool lines::

   S9   synth: 88395 cells (81389 logic, 23276 flops, 1616 clock gates, 7004 buffers), 20 macros
   S9   synth: worst slack 6.9 ps, total negative slack 0.0 ps
   S10  synth: 89819 cells (82688 logic, 23546 flops, 1616 clock gates, 7129 buffers), 20 macros
   S10  synth: worst slack 63.7 ps, total negative slack 0.0 ps
   S11  synth: 90095 cells (82889 logic, 23546 flops, 1616 clock gates, 7204 buffers), 20 macros
   S11  synth: worst slack 67.9 ps, total negative slack 0.0 ps
   P13    utilization                  52.73 %
   P13  wns max -40.34
   P13  tns max -341.06
   P14    utilization                  52.82 %
   P14  wns max -83.19
   P14  tns max -8102.63

2 Cause of the second change
============================

In S10 the worst paths without wires ran from the commit register
``c_ref_valid`` through R2's state into the state commit and the write
stage, and in P13 ``w_ref_data`` failed at -16.7 ps on such a path. The
load had put an OR of the loaded bit and the next-closed bit after the state
forwarding, in the choice of R2's second word. Commit e849be3 forms that OR
in each source of the forwarded state instead, so the choice waits for no
gate that the frozen RTL did not have.

3 Results
=========

The load adds 1,424 to 1,700 cells, 270 of them flops, most of which are
the next-loaded bit of each queue's state word. The following table gives
the figures before and after. The placed figures before the change are
those of run P11 on the frozen RTL.

=================================== ========== ========== ==========
Figure                              S9, P11    S10, P13   S11, P14
=================================== ========== ========== ==========
Cells after synthesis               88,395     89,819     90,095
Flops                               23,276     23,546     23,546
Synthesis WNS (ps)                  +6.9       +63.7      +67.9
Synthesis slack at ``r2_hit`` (ps)  +165.7     +94.3      +102.5
Utilization at floorplan            52.13%     52.73%     52.82%   
Placed WNS (ps)                     -30.4      -40.3      -83.2    
Placed TNS (ns)                     -0.384     -0.341     -8.103   
Placed area (um2)                   19,860     20,049     20,106   
SLVT share                          3.0%       1.5%       1.8%     
Trial global route overflow         0          0          0        
=================================== ========== ========== ==========

The look-up of R1 into ``r2_hit`` has the same logic in all three
netlists, and ABC maps it 63 to 71 ps slower than in S9 without wires.
After placement it is -26.0 ps in P13 and -47.0 ps in P14, in pipe 0
both times (P9 gave -44.0 ps on the older RTL).

The two placements of the change differ far more from each other than
their netlists do. The worst endpoints are given in the following table.

======================================= ================================ ===== =====
Start                                   End                              P13   P14
======================================= ================================ ===== =====
``u_pipe1.u_dec.driven_r``              ``u_pipe1.u_qst.r1_newest[7]``   -40.3 --
``u_pipe0.ret_queue[0]``                ``u_pipe0.u_dec.r2_hit``         -26.0 -47.0
``u_pipe1.u_qst.c_ref_valid``           ``u_pipe1.u_dec.w_ref_data[31]`` -16.7 --
``u_pipe1.u_dec.driven_r``              ``u_pipe1.op_open_queue[0]``     --    -83.2
``u_pipe1.u_dec.driven_r``              ``u_pipe1.u_dec.r1_read[1]``     --    -79.3
``u_pipe*.u_qst.c_ref_valid``           ``u_pipe*.u_qst.c_set*``         +28.5 -23.8
``u_pipe*.u_qst.c_ref_valid``           ``u_pipe*.u_qst.c_enc_word``     +15.6 -20.5
======================================= ================================ ===== =====

A dash means that the endpoint is not among that run's worst, and the
commit registers are given by their worst bit in either pipe. In both runs
the worst paths start at the refill drive decision (``driven_r``) and
choose R0's queue for the pick and the 128-way reads, logic that the load
does not touch and that the frozen RTL's P11 also had worst (-30.4 ps into
``op_open_queue[4]``). P14 repaired from -219.5 ps after global placement
against -150.1 ps in P13, and it ended with 1,495 failing endpoints. The
paths from ``c_ref_valid`` run through R2's forwarded state, the room
choice and the state commit. The load adds one term to their fetch and state
outcomes, and these endpoints moved by 40 to 50 ps between the two runs
while their logic changed by one gate at most. The new endpoints of the load
itself meet the period in both runs (the tag line at +142.4 ps or more,
``lmrP_valid`` at +0.4 ps or more).

4 Not checked
=============

Clock tree, routing, hold and the sign-off command were not run on either
commit. The placed figures differ by what a changed netlist moves in
placement, and one placement per netlist does not separate that from the
change itself. Slack rests on the register files' typical-only Liberty and
is an estimate.
