.. ==========================================================================
.. integration.rst : notes for integrating the PCP into the chip
.. ==========================================================================

===============
PCP integration
===============

The PCP is one flat block on ASAP7, a 385.560 x 96.390 um strip between the
buffer slice and the scheduler, with 20 register files inside. It takes the
core clock ``clk`` and the AXI4-Lite clock ``axi_clk``, two active-low
resets, and 8 scan chains. Its supply pins are on M9 and its signals use M1
to M7.

Figures name the run that made them (PCP runs, section 1). Layout figures
come from the release database, run F4 of commit 3feb6f5, its sign-off run
V5 and its views, run W3, unless a figure names an older run. The block is
not signed off: F4 misses setup by 124.8 ps and hold by 101.7 ps, and its
open items stand in the release record (PCP runs, "Clean-checkout build
and sign-off for release 1.0").

1 Clocks
========

1.1 Clocks and modes
--------------------

The following table gives the clocks in each mode. Uncertainty is given for
setup and then hold, and it is the chip's whole allowance for jitter and for
skew between the two clock pins.

========= ======== =========== ================ ================
Clock     Mode     Period      Uncertainty      Source
========= ======== =========== ================ ================
clk       func     0.909 ns    27 ps / 8 ps     chip core clock
axi_clk   func     1.818 ns    27 ps / 8 ps     ``clk`` / 2
clk       shift    10 ns       27 ps / 8 ps     tester
axi_clk   shift    10 ns       27 ps / 8 ps     tester
========= ======== =========== ================ ================

1.2 Insertion delay
-------------------

Both clocks are distributed inside the block from its pins. Port budgets
count from the mean clock arrival at the port registers of each clock
(section 3), so the chip's tree must clock its own registers at the block's
insertion delay, not at the block's pins. The following table gives the
mean arrival at the port registers after the pin, as the sign-off command
measured it on the extracted database (run V5). The port registers of
``clk`` lie within 91.9 ps of their mean at SS, against a limit of 45.5 ps
that V5 fails (nine registers of pipe 1, worst ``u_pipe1.ret_word[7]``),
and those of ``axi_clk`` within 8.2 ps (run F4).

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
clk         450.3 ps   347.1 ps   289.4 ps
axi_clk     508.6 ps   397.7 ps   333.6 ps
=========== ========== ========== ==========

The Liberty views carry the shortest and longest insertion delay of each
clock as clock-tree-path arcs (at SS, rising, 381.7 and 553.4 ps for
``clk``, 483.5 and 517.5 ps for ``axi_clk``, run W3). Earlier views (run
W1, on an older tree) gave about 250 ps more for ``clk``.

1.3 axi_clk at the boundary
---------------------------

The block times every path between ``clk`` and ``axi_clk`` as synchronous,
with no synchronizer, taking the rising edges of both clocks to coincide at
its pins. The chip's divide-by-two must therefore guarantee the following:

- ``axi_clk`` is ``clk`` divided by two by a register clocked by ``clk``,
  so that every rising edge of ``axi_clk`` belongs to a rising edge of
  ``clk``;
- at the block's pins each rising edge of ``axi_clk`` arrives with the
  rising edge of ``clk`` that made it, and the offset between the two pins
  fits, with the chip's jitter, inside the 27 ps setup and 8 ps hold
  uncertainty;
- both clocks run while either reset is low, since the resets act through
  synchronizers and the flops have no asynchronous clear.

Which of the two ``clk`` edges ``axi_clk`` rises on is free, because
transfers cross the domains by toggles (PCP specification, section 6). The
block uses only rising edges of ``axi_clk`` in func, so its duty cycle is
not timed. In shift both pins carry the same 100 MHz tester clock with
rising edges aligned, so the divider must be bypassed in test mode.

2 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and may be asserted and released at any time, together or alone,
in any order. Each passes a two-flop synchronizer of its own domain, on both
edges. A reset pin must stay low over at least two rising edges of its own
clock (four ``clk`` cycles for ``axi_rst_n``), with both clocks running. The
edge at which each step takes effect is given in the PCP interface,
section 6.

At start-up both resets are asserted together and released in either
order. When the core reset ends, table initialization runs for 128 ``clk``
cycles with ``STATUS.INIT_BUSY`` at 1, and ``enqP_ready`` and ``deqP_ready``
rise in the first cycle after it. The AXI port takes transfers once both
domains are out of reset. The following table gives what each reset does
alone, and what a write of ``CTRL.INIT`` does.

========================= ======================= ======================= =======================
Item                      Core reset              AXI reset               ``CTRL.INIT``
========================= ======================= ======================= =======================
queues and pipe state     cleared                 untouched               cleared
counters and registers    cleared                 untouched               kept
unanswered requests       not answered            untouched               not answered
word offered on ``lmwP``  withdrawn               untouched               withdrawn
link reads in flight      returns ignored         untouched               returns ignored
enqueue, dequeue ports    not ready until         untouched               not ready until
                          initialization ends                             initialization ends
AXI transfer in progress  answered ``SLVERR``     ended, no response      answered ``OKAY``
new AXI transfers         refused until the       refused until the       taken
                          core reset ends         AXI reset ends
========================= ======================= ======================= =======================

3 Port timing
=============

Every output comes from a register, the readies through one gate with their
domain's synchronized reset. Every functional input is registered behind at
most the gating of its handshake, except two, whose paths continue through
logic inside the block. ``lmwP_ready`` selects, in its own cycle, the write
queue's register-file read enables, its count of stored words and the load
of the register that drives ``lmwP_word``. ``lmrP_word`` passes the
multiplexer that can replace it with a word loaded from the write queue
before it reaches its register.

Port delays count from the mean clock arrival at the block's port registers
of the port's clock (section 1.2), and the SDC views name the register
nearest that mean as the reference pin of each delay. The following table
gives the delay allowed outside the block in func, and what is left inside
after the setup uncertainty. Minimum delays are 0.

============= ============================================= ======== ======= ======= ===========
Group         Ports                                         Clock    Input   Output  Left inside
============= ============================================= ======== ======= ======= ===========
link memory   in ``lmwP_ready``, ``lmrP_word``;             clk      410 ps  410 ps  472 ps
              out ``lmwP_valid``, ``lmwP_addr``,
              ``lmwP_word``, ``lmrP_valid``, ``lmrP_addr``
queues        in ``enqP_valid``, ``enqP_queue``,            clk      365 ps  365 ps  517 ps
              ``enqP_ptr``, ``deqP_valid``, ``deqP_queue``;
              out ``enqP_ready``, ``deqP_ready``,
              ``deqP_rsp_*``
AXI4-Lite     every ``s_axi_*`` port                        axi_clk  1.0 ns  1.0 ns  791 ps
scan          in ``scan_en``, ``scan_in``; out ``scan_out`` clk      410 ps  410 ps  472 ps
============= ============================================= ======== ======= ======= ===========

The reset pins have bounds of their own. A change of ``rst_n`` must reach
its synchronizer within 909 ps, and one of ``axi_rst_n`` within 1,818 ps,
so that it is caught at the next edge of its clock or the one after.
Neither has a hold requirement. In shift every data port has
5.0 ns outside and 4.97 ns inside, on ``clk`` or, for ``s_axi_*`` and
``axi_rst_n``, on ``axi_clk``, with both resets held high.

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a
5 fF load. The SDC views give every time in ps and every capacitance in fF,
the units of the kit's Liberty files.

4 Timing model
==============

The Liberty views model the block as one cell, ``pcp``, at SS, TT and FF.
Clock pins carry the clock-tree-path arcs of section 1.2, inputs carry
setup and hold checks against their clock pin, and outputs carry a
clock-to-output table over load. ``VDD`` and ``VSS`` appear as plain input
pins without arcs. The ``scan_en`` pin presents 4.7 fF at SS (run W3),
since the scan-enable tree is now buffered from the pin (79.8 fF in W1).

The model must be timed with propagated clocks. With an ideal clock,
OpenSTA takes the clock tree delay off every arc. The models were written
from the func constraints without their ``set_driving_cell`` lines, because
the driver on a clock pin is otherwise counted into every arc (17.1 ps on
``clk`` at SS, run W1).

Against the flat block's own timing at SS (netlist and SPEF, clocks
propagated from their pins, 5% derate on both), the model differs as given
in the following table (run W3, 558 data ports, slack of the model less
slack of the flat block).

============== ========================== ==========================
Ports          Setup                      Hold
============== ========================== ==========================
238 inputs     +24.1 to +46.3 ps          +25.2 to +40.1 ps
285 outputs    -15.6 to -12.5 ps          +31.1 to +294.0 ps
============== ========================== ==========================

The input checks are written without the derate, which the parent's derate
does not add to a check, so they are optimistic by about 5% of the clock
insertion delay and the port path. Each output carries one clock-to-output
table, from its slowest path, which the parent's hold check also uses. The
ready outputs, whose fastest paths are far shorter than their slowest,
are the most optimistic (``enq0_ready`` 294.0 ps in W3). Setup at the
boundary can be closed on the model with 46.3 ps more margin on inputs. Hold at the boundary must be timed flat, with the
netlist and the SPEF views.

5 Link memory
=============

The link memory must apply writes in the order in which it accepts them, over
both write ports, and must return a written word to any read issued at a
later edge than the write's acceptance. A read issued at edge ``n`` is
sampled at edge ``n + 4``, with no valid and no ready on the return. The PCP
reads an address only after the link memory has accepted its write, reads
each written word once, and never writes an address whose word it has not
yet read back. A word offered on ``lmwP`` stays offered until it is
accepted, except across a core reset or an initialization, which withdraw
it.

6 Scan
======

6.1 Chains
----------

Every flop of the block is in one of 8 chains from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have only an inverted output, so a chain of
an odd number of flops inverts. Chain 1 opens with the ``axi_clk`` flops and
passes to the ``clk`` flops through the lock-up latch ``scan_lockup_1``
(``DLLx1_ASAP7_75t_R``, clocked by ``axi_clk``), which holds the last
``axi_clk`` flop's bit while ``axi_clk`` is high. The following table gives
the chains of F4's final netlist, as the project's scan check traced them
(run F4).

===== ======= ======== ========= ==========================================
Chain Flops   Lock-up  Inverting First flop
===== ======= ======== ========= ==========================================
0     2,944   --       no        ``u_csr.count_bus[378]``
1     2,944   1        no        ``s_axi_rdata_reg[5]``
2     2,943   --       yes       ``u_pipe0.u_qst.c_enc_high[4]``
3     2,943   --       yes       ``u_pipe0.u_qst.c_ref_high[7]``
4     2,943   --       yes       ``u_pipe0.u_dec.w_ct_low[3]``
5     2,943   --       yes       ``u_pipe0.u_qst.g_state[85].word[8]``
6     2,943   --       yes       ``u_pipe0.u_qst.g_newest[25].base[1]``
7     2,943   --       yes       ``u_pipe0.u_qst.g_newest[30].base[0]``
===== ======= ======== ========= ==========================================

6.2 Shift procedure
-------------------

In mode ``shift``, ``scan_en`` is held at 1, ``rst_n`` and ``axi_rst_n`` at
1, and both clock pins carry the same 100 MHz clock with aligned rising
edges. ``scan_in[i]`` is sampled and ``scan_out[i]`` changes at rising
edges, with the delays of section 3. A chain is loaded or unloaded in as
many cycles as it has flops, 2,944 for the longest. The project's scan
check shifted 3,072 cycles through all 8 chains of F4's netlist and
compared every bit (run F4). In func ``scan_en`` must be 0, and
``scan_out`` is then undefined.

7 Physical view
===============

The die is 385.560 x 96.390 um, and the core inside it is 376.920 x
94.230 um, inset 4.320 um at the sides and 1.080 um at the top and bottom
(PCP specification, section 7.1). Signals use M1 to M7. Every signal pin is
a 0.024 x 0.240 um shape on the die edge. The following table gives the pin
sides.

====== ================================================================= ===== =====
Edge   Pins                                                              Layer Count
====== ================================================================= ===== =====
north  ``lmw0_``, ``lmr0_`` over the west half, ``lmw1_``, ``lmr1_``     M5    326
       over the east half
south  ``enq0_``, ``deq0_`` under the west half, ``enq1_``, ``deq1_``    M5    110
       under the east half
west   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``,       M4    127
       ``s_axi_*``
====== ================================================================= ===== =====

The LEF abstract blocks M1 to M7 over the whole block up to x = 381.299 um.
On M8 it blocks only the grid's 18 straps, and M9 holds nothing but the
supply pins (run W3). The GDS holds the register files as empty cells named after
their masters (12 ``fakeregfile_64x64``, 4 ``fakeregfile_128x64`` and 4
``fakeregfile_32x46``), which the chip's stream-out must fill with the
register files' own layout.

8 Power and IR drop
===================

8.1 Supply pins
---------------

The chip's grid connects to the block's supply pins on M9, given in the
following table (runs W1 and W3). Each pin shape runs across the block from
y = 1.071 to 95.319 um.

====== ======== ======= ======== ============ ===============================
Pin    Use      Shapes  Width    Pitch        First shape, west edge
====== ======== ======= ======== ============ ===============================
VDD    power    35      1.6 um   10.8 um      x = 11.120 um
VSS    ground   35      1.6 um   10.8 um      x = 8.520 um
====== ======== ======= ======== ============ ===============================

M9 is the kit's top metal, so the chip's straps meet the pins on M9 itself,
lying on them at the same x and width. The block's IR analyses took the
pin shapes themselves as ideal supplies (runs V2 and V5), over their whole length
(record "Static drop of the first power grid"), so a parent that joins
them at fewer points adds a drop along the pins, which it must budget.

8.2 IR-drop share
-----------------

The block's limit of 2.5% of the supply per rail is its own share, from its
M9 pins to its cells. The drop of the chip's grid up to those pins adds to
it, so the parent must keep its own drop within the chip's limit less 2.5%.
The static drop measured on the block is 1.80% on VDD and 1.98% on VSS (run
V5, with ideal supplies on the 35 pin shapes of each rail and activity from
the testbench's workload). These figures are estimates (section 8.3), and
the parent must leave the full 2.5% to the block.

8.3 Register-file power
-----------------------

The register files have only a typical timing view, and the analyses take
their power from the figures of the following table rather than from that
view.

==================== ===== ============= ========
Macro                Count Power each    Total
==================== ===== ============= ========
fakeregfile_64x64    12    2.0 mW        24.0 mW
fakeregfile_128x64   4     2.5 mW        10.0 mW
fakeregfile_32x46    4     1.2 mW        4.8 mW
all macros           20                  38.8 mW
==================== ===== ============= ========

The figures enter three analyses. The grid's pitches were chosen by
OpenROAD's static analysis of the placed block, with each register file
drawing its figure (2.40% on VDD and 2.45% on VSS, record "Static drop of
the first power grid"). The sign-off configuration gives them to the
sign-off command's power analysis, which found 209.42 mW at TT in all, of
which it puts 160.28 mW in the macro group, four times the 38.8 mW of the
table; the difference was not traced (it may be the register files'
Liberty power beside the stated figures), so the total may be high. The
figures also go to its static IR analysis (both run V5). Every figure that rests on them is
an estimate: the register files' power, the block's total power and the IR
drops. Timing through the register files also rests on their typical-only
view, read at every corner with a 10% derate, so the slack of paths through
them and the Liberty arcs of ports that reach them (``lmwP_ready`` into the
write queue's register file) are estimates too.

9 Hand-off views
================

9.1 Building the views
----------------------

``make views`` builds the views from the final database
(``build/pnr/final.odb``) into ``build/views``, each in an OpenROAD session
of its own. The following table gives them.

========= ========================================= ==============================================
View      Files                                     Made by
========= ========================================= ==============================================
GDS       ``pcp.gds``                               finish, with the register files as empty cells
LEF       ``pcp.lef``                               ``write_abstract_lef -bloat_occupied_layers``,
                                                    its M8 and M9 obstructions replaced by the
                                                    grid's M8 straps
netlist   ``pcp.v``                                 finish, with scan, without fill and tap cells
SDC       ``pcp_func.sdc``, ``pcp_shift.sdc``       each mode's constraints, read on the final
                                                    database and written back with their
                                                    reference pins
SPEF      ``pcp_ss.spef``, ``pcp_tt.spef``,         OpenRCX, one session a corner
          ``pcp_ff.spef``
Liberty   ``pcp_ss.lib``, ``pcp_tt.lib``,           ``write_timing_model`` with the parasitics and
          ``pcp_ff.lib``                            cell libraries of one corner, one session a
                                                    corner
========= ========================================= ==============================================

The kit's extraction rules hold a single model, so the three SPEF files hold
the same values and the corners differ only in their cell libraries. The
reference pins in the SDC views are register clock pins of the final
netlist. The two correlation tables (``runs/rc_correlation.txt`` and
``runs/slack_by_stage.txt``) and the register-file power figures of section
8.3 are handed over with the views.

9.2 Read-back
-------------

``make views-check`` reads every view once, in the tool that will use it,
and writes ``build/views/check.txt``. The LEF is read in OpenROAD, the GDS
in KLayout, and the netlist, the SPEF files, the SDC files and the Liberty
models in OpenSTA, where the SS model is also compared with the flat block
(section 4). The check fails on a missing view, a file that is not read, and
any message while reading. ``make views-check-fails`` shows it refusing an
abstract with one pin removed.

On run W3, the views of the release database F4, the read-back passed 51 of
51 items, with every loaded driver annotated in each corner's SPEF. On run
W1 it had failed on the parasitics of every corner, since those views were
made before finish renamed the 224 output registers that bear their port's
name. The read-back's timing lines are for information and show F4's open
hold misses (worst -100.8 ps at TT in func, -65.5 ps at FF in shift).

10 Not checked
==============

The following were not checked:

- the TT and FF models against flat timing, which was compared at SS only;
- hold at the boundary with the chip's own tree, and the block's hold
  inside the chip;
- a capture mode, since the block has only func and shift;
- antenna data in the abstract, which ``write_abstract_lef`` does not give;
- DRC and LVS of the GDS view beyond the sign-off run V5, which lists 8
  DRC rules (81 violations in the 78 windows that its deck ran) and 145
  LVS shorts from the route, and 1,805 faults in its routing check;
- dynamic IR drop, and the IR drop with the chip's own supply points.
