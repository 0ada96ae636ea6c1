.. ==========================================================================
.. interface.rst : PCP ports, handshakes and registers
.. ==========================================================================

=============================
PCP interface
=============================

1 Overview
==========

The PCP is clocked by ``clk`` (core, 1.1 GHz) and ``axi_clk`` (AXI4-Lite,
550 MHz). ``axi_clk`` is the chip's divide-by-two of ``clk``, with rising
edges aligned at the ports. Every port is sampled and driven on the rising
edge of its clock. Every output is driven straight from a register, except
that the ready outputs are also forced low by their own domain's reset
(section 6). Every functional input is registered behind at most the gating
of its handshake, except two. ``lmwP_ready`` selects, in its own cycle, the
write queue's register-file read enables, its count of stored words and the
load of the register that drives ``lmwP_word``. ``lmrP_word`` passes the
multiplexer that can replace it with a word loaded from the write queue
before it reaches its register.

A queue number is ``{port[4:0], class[2:0]}``. Pipe ``P`` owns the 128 queues
whose bit 7 equals ``P``. Enqueue input ``P``, dequeue port ``P``, link write
port ``P`` and link read port ``P`` serve pipe ``P`` alone.

In the tables below ``P`` stands for 0 and 1, so ``enqP_valid`` means
``enq0_valid`` and ``enq1_valid``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and scan ports.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
clk            in    1      core clock
axi_clk        in    1      AXI4-Lite clock, ``clk`` divided by two
rst_n          in    1      core reset, active low
axi_rst_n      in    1      AXI reset, active low
scan_en        in    1      scan shift enable, 0 in functional mode
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs
============== ===== ====== ==================================================

2.2 Enqueue input
-----------------

The following table lists the enqueue input of pipe ``P`` (``clk`` domain).

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
enqP_valid     in    1      an allocation is offered
enqP_ready     out   1      the allocation is accepted at this edge
enqP_queue     in    8      queue number ``{port, class}``
enqP_ptr       in    16     allocated cell pointer
============== ===== ====== ==================================================

2.3 Dequeue port
----------------

The following table lists the dequeue port of pipe ``P`` (``clk`` domain).

================ ===== ====== ================================================
Port             Dir   Width  Description
================ ===== ====== ================================================
deqP_valid       in    1      a dequeue request is offered
deqP_ready       out   1      the request is accepted at this edge
deqP_queue       in    8      queue chosen by the scheduler ``{port, class}``
deqP_rsp_valid   out   1      an answer is given in this cycle
deqP_rsp_ptr     out   16     answered pointer, 0 with ``empty`` or ``error``
deqP_rsp_empty   out   1      the queue held no pointer for this request
deqP_rsp_error   out   1      the request named the other pipe's queue
================ ===== ====== ================================================

2.4 Link memory ports
---------------------

The following table lists the link write port and the link read port of pipe
``P`` (``clk`` domain).

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
lmwP_valid     out   1      a closed link word is offered
lmwP_ready     in    1      the link memory accepts it at this edge
lmwP_addr      out   16     link address, equal to the word's base pointer
lmwP_word      out   64     link word
lmrP_valid     out   1      a link read is issued
lmrP_addr      out   16     link address to read
lmrP_word      in    64     read data, four cycles after the request
============== ===== ====== ==================================================

2.5 AXI4-Lite
-------------

The following table lists the AXI4-Lite slave port (``axi_clk`` domain). There
are no protection or cache signals.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
s_axi_awvalid  in    1      write address valid
s_axi_awready  out   1      write address ready
s_axi_awaddr   in    12     write byte address
s_axi_wvalid   in    1      write data valid
s_axi_wready   out   1      write data ready
s_axi_wdata    in    32     write data
s_axi_wstrb    in    4      write byte strobes
s_axi_bvalid   out   1      write response valid
s_axi_bready   in    1      write response ready
s_axi_bresp    out   2      write response
s_axi_arvalid  in    1      read address valid
s_axi_arready  out   1      read address ready
s_axi_araddr   in    12     read byte address
s_axi_rvalid   out   1      read data valid
s_axi_rready   in    1      read data ready
s_axi_rdata    out   32     read data
s_axi_rresp    out   2      read response
============== ===== ====== ==================================================

3 Link word
===========

A link word describes one run of a queue's pointers: a base pointer followed
by up to seven pointers given as offsets from the base. The following table
gives its fields.

======== ============ =======================================================
Bits     Field        Description
======== ============ =======================================================
15:0     base         first pointer of the run
18:16    count        number of offsets used, 0 to 7
46:19    offsets      offset ``i`` at ``[22+4i:19+4i]``, 4-bit two's complement
62:47    next_base    first pointer of the following run
63       closed       1 in every word written to the link memory
======== ============ =======================================================

The run holds ``count + 1`` pointers, in order: ``base``, then
``base + offset[i]`` modulo 2^16 for ``i`` from 0 to ``count - 1``. Offsets
beyond ``count`` are 0.

An allocation ``ptr`` to queue ``q`` joins the open word of ``q`` when that
word holds fewer than seven offsets and ``ptr - base`` modulo 2^16 lies in -8
to +7. Otherwise the open word closes with ``next_base = ptr`` and ``ptr``
opens a new word as its base. A queue's first allocation after reset or
initialization opens its first word.

A closed word is written to the link memory, at address ``base``, only when
two or more closed words of its queue stand ahead of it, that is, when it is
neither the queue's head word nor its next word at the moment it closes.
Words that close as the head or next word stay inside the PCP. A head word
leaves the queue after its last pointer has moved into the prefetch queue and
once the word after it is known on the block, which depends on refill timing
and, for a word of the link memory, on ``lmwP_ready`` and the read. A fully
answered word can therefore still stand ahead until a pointer of the word
after it has been answered. The port events alone do not
fix which runs are written. They do fix that every written word is a closed run of one queue,
exactly as the rule above forms it, and that a run holding a pointer already
answered, or the run that was open when the queue was last empty, is never
written.

4 Handshakes
============

4.1 Enqueue
-----------

An allocation is transferred at a rising edge of ``clk`` at which
``enqP_valid`` and ``enqP_ready`` are both high. ``enqP_queue`` and
``enqP_ptr`` are sampled at that edge. ``enqP_ready`` is driven from a
register and never depends on ``enqP_valid`` in the same cycle.

An allocation whose ``enqP_queue[7]`` differs from ``P`` is accepted,
discarded and counted (``ENQ_DROP``), and sets the error bit of its pipe.

A pointer must not be enqueued again until a dequeue answer has returned it.
The PCP does not check this.

``enqP_ready`` is low during a core reset and during table initialization. It
is otherwise low only while the pipe's write queue is too full to take the
closes of every allocation that could still be accepted. With ``lmwP_ready``
held high it stays high.

4.2 Dequeue
-----------

A request is transferred at a rising edge of ``clk`` at which ``deqP_valid``
and ``deqP_ready`` are both high, and ``deqP_queue`` is sampled there.
``deqP_ready`` is driven from a register. It falls while the port's request
queue is full of requests that wait for their pointers, for up to 3 cycles
after a write of QSEL while the snapshot reads the pipe's tables, and during a
core reset and table initialization. Outside a snapshot, a reset and an
initialization, it stays high while no request waits for the link read of its
pointer's run, and under spread traffic whose runs hold one pointer it falls
in at most one cycle in 1,000 beyond that (PCP specification, section 3.11).
A queue that is asked for faster than its prefetch queue and its chain of
link reads can refill it (PCP specification, section 3.11) makes a request
wait, and at one request a cycle that wait lowers ``deqP_ready``, however
widely the rest of the traffic is spread.

Every accepted request is answered exactly once, by one cycle with
``deqP_rsp_valid`` high. Answers leave each port in the order of its requests.
There is no backpressure on answers.

- A request whose ``deqP_queue[7]`` differs from ``P`` is answered with
  ``error`` 1, ``empty`` 0 and pointer 0, and is counted (``DEQ_ERROR``).
- A pointer counts as held by queue ``q`` from the edge after the one at
  which it was enqueued. If, at the edge at which a request is accepted,
  ``q`` holds a pointer that no earlier request of the port has claimed, the
  answer carries the oldest such pointer of ``q``.
- Otherwise the answer carries ``empty`` 1 and pointer 0 and is counted
  (``DEQ_EMPTY``), except that a pointer enqueued to ``q`` after the request
  was accepted and before it is answered may be given to it instead. Which of
  the two happens is left free. The answer of an empty request never waits for
  a later enqueue.

In particular, an enqueue and a request for one queue at the same edge are
taken enqueue second: the request does not see that pointer. A request one
cycle after the enqueue sees it.

4.3 Dequeue latency
-------------------

The latency of a request is the number of ``clk`` cycles from its acceptance
edge to the edge at which its answer is sampled (``deqP_rsp_valid`` high). A
request is answered within 6 cycles when all of the following hold:

- no earlier request of the port is still unanswered;
- the answered pointer's run was never queued for the link memory (the
  pointer is in the prefetch queue, or in the queue's head, next or open
  word);
- the pipe's enqueue and dequeue traffic in the cycles between the pointer's
  enqueue and the answer goes to this one queue only, at up to one enqueue and
  one request a cycle;
- no QSEL snapshot is waiting for the pipe's tables.

A pointer whose run was queued for the link memory also meets the second
condition when all of the following hold, with ``T`` the edge at which
``lmwP_ready`` accepts the run's word:

- the word is offered on ``lmwP_valid`` at every edge from ``T - 4`` to
  ``T``;
- ``T`` is at most 2 edges after the request's acceptance edge;
- the queue's pointer before the run was answered at an edge no later than
  ``T - 2``;
- the pipe's other queues hold no pointer from ``T - 10`` to the answer.

If only the second of these fails, the answer is sampled at most 7 edges
after ``T``. An ``empty`` or ``error`` answer with no earlier request
outstanding also comes within 6 cycles. Any other run that was queued for the
link memory is answered after the link round trip (section 4.5).

4.4 Link write
--------------

A link word is transferred at a rising edge of ``clk`` at which ``lmwP_valid``
and ``lmwP_ready`` are both high. Once ``lmwP_valid`` is high it stays high,
with ``lmwP_addr`` and ``lmwP_word`` unchanged, until the transfer. A core
reset or CTRL.INIT withdraws the word. Each
pipe's words leave in the order in which they closed. ``lmwP_addr`` equals
``lmwP_word[15:0]`` and ``lmwP_word[63]`` is 1.

The link memory is assumed to apply writes in the order in which it accepts
them, over both write ports, and to return a word to any read issued at a
later edge than the write's acceptance.

The PCP never writes to a link address whose word it has not yet read back,
so no live link entry is overwritten. A word counts as read back from the
edge after its read data is sampled, edge ``n + 5`` for a read issued at
edge ``n``.

4.5 Link read
-------------

A read is issued by ``lmrP_valid`` high at a rising edge ``n``, with
``lmrP_addr``. The link memory drives the word on ``lmrP_word`` so that it is
sampled at edge ``n + 4``. There is no ready and no valid on the return. The
PCP reads a link address only after the write of that word has been
accepted, and reads each written word exactly once. When the PCP already
holds the word, taken from its write queue while the word waited there, the
read is issued all the same and its data is not used.

4.6 AXI4-Lite
-------------

The slave serves one transfer at a time. A write is taken when ``AWVALID`` and
``WVALID`` are both high: ``AWREADY`` and ``WREADY`` are then high together
for one cycle, and ``BVALID`` follows. A read address is taken when no write
is in progress. When a write and a read arrive in the same cycle, the write
goes first, so a read of the written address returns the new value. Address
bits 1:0 are ignored, and an unaligned address reaches the register of its
word. Byte strobes are honoured on every writable register, ERROR included,
and a write changes only the bytes whose strobes are set.

Registers live in the core domain. A read of a counter returns its value at
one edge; counters are 32 bits wide and wrap. A counter or ERROR bit takes in
its event up to three ``clk`` edges after the event at the port. An
allocation is taken in three edges after its acceptance, an answer or a link
read one edge after the edge at which it is sampled, and a link write two
edges after its transfer. When a W1C write clears an ERROR bit at the edge at
which an event of that bit is taken in, the bit stays set.

``BRESP`` and ``RRESP`` are OKAY (0) for a mapped address and SLVERR (2) for
an unmapped one, and SLVERR for a transfer that a core reset interrupts. A
read answered SLVERR returns zero data.

5 Registers
===========

The following table lists the registers. Offsets are byte addresses; every
register is 32 bits wide, and unlisted bits read 0.

====== ============= ==== ===================================================
Offset Name          Type Description
====== ============= ==== ===================================================
0x000  ID            RO   0x5043_5001
0x004  CTRL          RW   bit 0 INIT: writing 1 clears both pipes and starts
                          table initialization; reads 0
0x008  STATUS        RO   bit 0 INIT_BUSY; bits 11:8 PREFETCH_DEPTH
0x00C  ERROR         W1C  bit 0 ENQ0 drop, bit 1 ENQ1 drop, bit 2 DEQ0 error,
                          bit 3 DEQ1 error, bit 4 DEQ0 empty, bit 5 DEQ1 empty
0x010  ENQ0_COUNT    RO   allocations accepted into pipe 0's queues
0x014  ENQ1_COUNT    RO   allocations accepted into pipe 1's queues
0x018  DEQ0_COUNT    RO   pointers answered on dequeue port 0
0x01C  DEQ1_COUNT    RO   pointers answered on dequeue port 1
0x020  LMW0_COUNT    RO   link words written by pipe 0
0x024  LMW1_COUNT    RO   link words written by pipe 1
0x028  LMR0_COUNT    RO   link reads issued by pipe 0
0x02C  LMR1_COUNT    RO   link reads issued by pipe 1
0x030  ENQ0_DROP     RO   allocations on enqueue input 0 for pipe 1's queues
0x034  ENQ1_DROP     RO   allocations on enqueue input 1 for pipe 0's queues
0x038  DEQ0_ERROR    RO   requests on dequeue port 0 for pipe 1's queues
0x03C  DEQ1_ERROR    RO   requests on dequeue port 1 for pipe 0's queues
0x040  DEQ0_EMPTY    RO   empty answers on dequeue port 0
0x044  DEQ1_EMPTY    RO   empty answers on dequeue port 1
0x050  QSEL          RW   bits 7:0 queue number; a write starts a snapshot of
                          that queue's counts
0x054  QENQ          RO   bit 31 VALID, bits 16:0 enqueue count of the
                          queue, modulo 2^17
0x058  QDEQ          RO   bit 31 VALID, bits 16:0 answered pointers of the
                          queue, modulo 2^17
====== ============= ==== ===================================================

Every write to QSEL, whatever its strobes, clears VALID in QENQ and QDEQ and
starts a snapshot of the queue that QSEL holds after the write. The snapshot
is taken when the pipe's queue-state tables have a free read cycle, and VALID
is then set in both. Under full dequeue traffic ``VALID`` is set within 32
cycles of the last write of QSEL, also when that write replaces a snapshot
still outstanding in either pipe.

CTRL.INIT clears the per-queue counts with the pipes. A snapshot asked for
during an initialization, or still waiting when CTRL.INIT is written, is
taken after the initialization ends, and its 32 cycles count from that end.
A snapshot that is already VALID keeps its values.

6 Resets and initialization
===========================

Both edges of each reset are synchronized by two flip-flops in the reset's
own domain. Counting the first rising edge of the clock at which the pin is
seen low as edge 1, the synchronized reset is high from edge 2, the ready
outputs of that domain are forced low from edge 2, and the logic behind them
is cleared at edge 3 and later. A transfer is therefore never accepted at an
edge at which its logic is cleared. Release is counted in the same way from
the first edge at which the pin is seen high.

A core reset (``rst_n``) clears every queue, counter, register and both
pipes' state. Requests still unanswered are not answered. When it ends, table
initialization runs for 128 ``clk`` cycles with ``STATUS.INIT_BUSY`` high. A
write of CTRL.INIT has the same effect on the pipes, but keeps the counters
and registers.

Initialization counts from the last edge at which the core logic is cleared
by the reset. For a write of CTRL.INIT it counts from the edge at which the
write clears the pipes and lowers ``enqP_ready`` and ``deqP_ready``, which is
the second ``clk`` edge after the write's handshake and the edge at which
``BVALID`` is raised. The readies rise at the 128th edge after the edge
counted from, so the first transfer is taken at the 129th. A CTRL.INIT
written during an initialization starts it again.

An allocation or request accepted at the edge at which CTRL.INIT lowers the
readies is cleared with the pipes, as if it had been accepted just before
the write. The allocation is still counted (``ENQ_COUNT`` or ``ENQ_DROP``),
and the request is not answered.

An AXI reset (``axi_rst_n``) alone ends the AXI transfer in progress without
a response, and leaves queues, traffic, counters and registers untouched. A
write whose address and data were taken before the AXI reset is still applied
to its register.

The AXI port accepts nothing while either domain is in reset, except that a
handshake completing in the first ``axi_clk`` cycle of a core reset is taken
and answered SLVERR without effect. This holds for every reset length,
including ``rst_n`` low over only two ``clk`` edges, where the handshake at
the ``axi_clk`` edge after them is such a transfer. A transfer that the AXI port has taken and
that a core reset interrupts is answered SLVERR, and both sides of the
crossing return to idle before the next transfer is taken.

7 Scan
======

In mode ``shift`` (``scan_en`` 1) every flip-flop of the block is in one of 8
scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz on
both clocks. In functional mode ``scan_en`` must be 0; ``scan_out`` is then
undefined.
