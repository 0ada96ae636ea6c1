.. ==========================================================================
.. 2026-12-22-encoder-loop.rst : encoder loop without the borrow chain
.. ==========================================================================

======================================
Encoder loop without the borrow chain
======================================

The encoder appends a pointer to its queue's open word in the one-cycle E1
loop (PCP specification, section 3.1). The tail word comes from the E2
register, from the word written one cycle earlier or from a tail-table bank,
and the loop checks that the pointer lies within -8 to +7 of the word's
base, inserts its offset and loads the E2 register. The plan's budgets for
this logic at SS are 749 ps from the E2 register and 590 ps from the tail
table. After timing-driven placement (run P5) the tail-table read missed by
287 ps and the loop by 83 ps.

1 Cause
=======

The range check formed ``diff = e1_ptr - base`` over 16 bits and tested its
upper 13 bits. ABC mapped the subtract as a ripple borrow chain of MAJIxp5
cells, and the tail-table data entered it at its first bit, so the read path
carried the whole chain after the macro's 240 ps. The synthesized netlist of
run S6 shows it without wires (pipe 0, with 11 MAJ cells from the first to
the second line shown)::

     1    0.5    7.0  239.8  239.8 ^ u_pipe0.u_enc.u_tail0.g_64x64.u_macro/rdata_out[0] (fakeregfile_64x64)
     2    1.4   53.8   21.5  384.3 v _093036_/Y (MAJIxp5_ASAP7_75t_L)
     1    0.9   46.2   18.3  877.8 v _093061_/Y (MAJIxp5_ASAP7_75t_L)
     8    3.9   25.6   30.1  998.7 v _093100_/Y (OA21x2_ASAP7_75t_L)
    10    4.3   23.6   35.5 1034.2 v _093130_/Y (BUFx2_ASAP7_75t_L)
                            -231.1   slack (VIOLATED)

2 Change
========

The pointer lies within -8 to +7 of the base exactly when ``(ptr + 8) -
base`` lies within 0 to 15. That holds when ``base[15:4]`` equals
``(ptr + 8)[15:4]`` and the low four bits do not borrow, or equals
``(ptr - 8)[15:4]`` and they do. Both upper halves are now formed in E0 from
the registered pointer, so the loop holds two 12-bit equality compares, a
4-bit compare and a 4-bit subtract for the offset. The tail word is
selected by one AND-OR level whose four one-hot selects are formed in E0
and registered, so the macro data passes one gate before the compares. The new E1
registers of each pipe are given in the following table.

================= ===== ==============================================
Register          Bits  Content
================= ===== ==============================================
``e1_plus_high``  12    ``(ptr + 8)[15:4]``
``e1_minus_high`` 12    ``(ptr - 8)[15:4]``
``e1_from_last``  1     tail word from the E2 register
``e1_from_older`` 1     tail word from the word written a cycle earlier
``e1_from_bank0`` 1     tail word from tail bank 0
``e1_from_bank1`` 1     tail word from tail bank 1
================= ===== ==============================================

The one-hot selects replace ``e1_last`` and ``e1_older``, so each pipe gains
26 flops. The ports of ``pcp_enc`` and the contents of the tail table are
unchanged.

A first version wrote the range check as one equality compare whose operand
was chosen by the borrow. Yosys merged the two compares into one with a
multiplexed operand, which put the borrow in series with the compare. The
two compares are therefore combined by AND-OR.

3 Equivalence
=============

The new encoder was proven equal to the previous one with Yosys. Both were
cut into one clock step (``expose -evert-dff``), with the two tail-table
macros cut out as well (``expose -evert``), so that their read data is a
free input shared by both sides. The old state is free. The new state takes
the registers that both share from it, and its six new registers are set
from the old ``e1_last``, ``e1_older``, ``e1_queue[6]`` and ``e1_ptr`` as in
the table above. ``sat -prove`` then showed, for every input and every old
state, that every output of the module and every macro pin is equal, that
every shared register gets the same next value, and that the new registers'
next values match the old ones' through the same mapping (18,897 variables,
no model found). By induction the two encoders have equal outputs in every
cycle once the mapping holds, which is from the first clock edge on, since
the new registers are loaded from E0 in every cycle. The proof is two-valued,
so X is not modelled. Four altered versions of the new file (a wrong bound,
a wrong borrow compare, a select that is not one-hot, and a wrong count
limit) each gave a model, and one with the older word removed was refused
because its state no longer matched.

4 Timing before and after
=========================

The following table gives the worst slack at SS, before for both pipes
together and after for each pipe. Without wires is the synthesized netlist
with ideal clocks (before: run S6, whose netlist a new synthesis of the
previous RTL reproduced exactly). Placed is timing-driven placement with
placement parasitics and ideal clocks (before: run P5).

===================================== ========== ========== ==========
Path, slack in ps                     Before     After,     After,
                                                 pipe 0     pipe 1
===================================== ========== ========== ==========
Tail read, without wires              -265.9     +246.4     +188.6
Loop from ``e2_word``, without wires  -48.1      +435.4     +383.6
Tail read, placed                     -287.4     +120.1     +113.2
Loop from ``e2_word``, placed         -83.2      +299.6     +228.8
===================================== ========== ========== ==========

The placement stage printed::

   u_pipe1.e2_word[11]/D (SDFHx1_ASAP7_75t_L)  859.54  630.74  228.79 (MET)
   u_pipe1.e2_word[63]/D (SDFHx1_ASAP7_75t_L)  854.07  740.91  113.16 (MET)

The placed tail read now takes 501 ps of logic and wire after the macro,
against its budget of 590 ps. Its worst endpoint is the top bit of the
17-bit enqueue count, which ABC maps as a ripple of AND gates (467 ps from
the selected tail word), and the range check follows within 2 ps (+114.4 ps
at ``u_pipe1.e2_word[11]``). The range check ends in ``fits``, which
selects 47 bits of the next word and sets ``e2_close``. Its buffer tree
takes 92 ps of the placed path in pipe 0 (a BUFx5 with 30 loads, then a
BUFx2). A copy of ``fits`` in the RTL would not survive ABC, which merges
equal logic, so the tree is left to placement.

5 Rest of the block
===================

Synthesis gave 88,272 cells (22,852 flops) against 87,770 (22,800), and a
worst slack of -713.5 ps against -694.0 ps. Placement gave -816.8 ps
against -760.8 ps and a total of -2,647.9 ns against -2,398.7 ns. The worst
paths are those of run P5, from the request FIFO
(``u_pipe0.u_dec.fifo_queue``, -816.8 ps) and from ``e2_queue`` (-779.3 ps)
into the queue-state words. Paths that start in the E1 registers, the tail
tables or ``e2_word`` reach -612.1 ps at worst, also in the queue-state
words. ABC maps the flat block as one network, so a change in the encoder
moves the mapping elsewhere. The previous encoder with only its range check
rewritten in an equal form (``~(|diff[15:3]) | (&diff[15:3])``) gave
-775.3 ps in synthesis, and one with two assignments swapped gave the
unchanged -694.0 ps.

ABC also shares logic across modules. In the placed netlist a path from
``u_pipe1.u_enc.written_word[47]`` runs through an increment chain into
``u_pipe1.u_qst.ds_fwd`` at -9.6 ps. That endpoint misses by 235.6 ps from
the enqueue-state table (169.1 ps in run P5).

6 Not checked
=============

Clock tree, routing and hold were not run on this netlist. The placed stage
repaired only the worst path, as CI does. Slack rests on the register files'
typical-only Liberty and is an estimate. The gate-level netlist was not
proven against the RTL here.
