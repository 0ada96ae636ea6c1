// ============================================================================
// pcp_dec.v : decoder, refill, prefetch queues and answers
// ============================================================================

module pcp_dec #(
  parameter PIPE           = 0,
  parameter PREFETCH_DEPTH = 2,
  parameter BUFFER         = 10
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         hold,
  input  wire         init_active,
  input  wire [6:0]   init_addr,

  input  wire         deq_valid,
  output reg          deq_ready,
  input  wire [7:0]   deq_queue,
  output reg          deq_rsp_valid,
  output reg  [15:0]  deq_rsp_ptr,
  output reg          deq_rsp_empty,
  output reg          deq_rsp_error,

  output reg          ev_deq,
  output reg          ev_deq_error,
  output reg          ev_deq_empty,
  output reg          ev_lmr,

  output wire         d0_valid,
  output wire [6:0]   d0_queue,
  output wire         d1_valid,
  output wire [6:0]   d1_queue,
  input  wire         d1_claim,

  input  wire [6:0]   snap_held,
  output reg  [3:0]   snap_pending,
  input  wire         snap_force,

  output wire         op_open_read,
  output wire [6:0]   op_open_queue,
  input  wire         open_free,
  output reg  [6:0]   r1_queue,
  output reg          r1_driven,
  input  wire [46:0]  open_word_r1,

  input  wire [127:0] elig_slot,
  input  wire [127:0] elig_open,
  input  wire [127:0] rd_useful,
  output wire [127:0] pq_full,
  input  wire         enc_pend_valid,
  input  wire [6:0]   enc_pend_queue,

  output reg          op_valid,
  output reg  [6:0]   op_queue,
  output reg          op_reqdrv,
  output reg          op_same,
  output wire         op_uses_bus,
  input  wire         st_hk,
  input  wire         st_nk,
  input  wire         st_hs,
  input  wire [3:0]   st_exp,
  input  wire         st_flight,
  input  wire         st_flight_slot,
  input  wire         st_far,
  input  wire         st_hl,
  input  wire         st_ld,
  input  wire         st_next_in,
  input  wire [15:0]  st_newest,
  output reg          op_new_hk,
  output reg          op_new_nk,
  output reg          op_new_hs,
  output reg          op_new_hx,
  output reg  [3:0]   op_new_exp,
  output reg          op_new_far,
  output reg          op_new_hl,
  output reg          op_new_ld,
  output reg          op_retire,
  output reg          op_retire_two,
  output reg          op_fetch,
  output wire         op_fetch_slot,
  input  wire         r1_link_a,
  input  wire         r1_look_hit,
  input  wire [3:0]   buffer_used,
  output wire [15:0]  near_a,
  output wire [15:0]  near_b,
  output wire         near_pick_a,
  input  wire         take_ready,
  input  wire [62:0]  take_word,
  input  wire         op_cancel,

  input  wire         e1_valid,
  input  wire [6:0]   e1_queue,
  input  wire         e2_valid,
  input  wire [6:0]   e2_queue,
  input  wire [15:0]  e2_ptr,
  input  wire         e2_close,
  input  wire         e2_push,
  input  wire [15:0]  e2_push_base,
  input  wire [46:0]  e2_word,
  output wire         e2_room,
  input  wire         ct_go,

  output wire         rd_valid,
  output wire [6:0]   rd_queue,
  input  wire [62:0]  word_a,
  input  wire [62:0]  word_b,

  output reg          lmr_valid,
  output reg  [15:0]  lmr_addr,
  // The closed bit of a returned word is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  lmr_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         ret_valid,
  output wire [6:0]   ret_queue,
  output wire         ret_slot,
  output reg  [62:0]  ret_word,

  output wire [15:0]  chain_addr,
  input  wire         chain_hit,
  input  wire         chain_block,
  output wire         chain_go,
  output wire         chain_far
);

  localparam       DEPTH    = PREFETCH_DEPTH;
  localparam [0:0] PIPE_BIT = PIPE;
  localparam       FIFO     = 8;

  localparam [1:0] KIND_PTR   = 2'd0;
  localparam [1:0] KIND_EMPTY = 2'd1;
  localparam [1:0] KIND_ERROR = 2'd2;

  // ==========================================================================
  // Request path
  // ==========================================================================

  // D0 port register
  reg       dq_valid;
  reg [7:0] dq_queue;

  always @(posedge clk) begin
    if (reset) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= deq_valid & deq_ready;
    end
    dq_queue <= deq_queue;
  end

  wire d0_own = (dq_queue[7] == PIPE_BIT);

  assign d0_valid = dq_valid & d0_own;
  assign d0_queue = dq_queue[6:0];

  // D1 claim
  reg       d1_any;
  reg       d1_error;
  reg [6:0] d1_q;

  always @(posedge clk) begin
    if (reset) begin
      d1_any <= 1'b0;
    end else begin
      d1_any <= dq_valid;
    end
    d1_error <= ~d0_own;
    d1_q     <= dq_queue[6:0];
  end

  assign d1_valid = d1_any & ~d1_error;
  assign d1_queue = d1_q;

  wire [1:0] d1_kind = d1_error ? KIND_ERROR : (d1_claim ? KIND_PTR : KIND_EMPTY);

  // D2 and D3
  reg       d2_valid;
  reg [6:0] d2_queue;
  reg [1:0] d2_kind;
  reg       d3_valid;
  reg [6:0] d3_queue;
  reg [1:0] d3_kind;

  always @(posedge clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      d2_valid <= d1_any;
      d3_valid <= d2_valid;
    end
    d2_queue <= d1_q;
    d2_kind  <= d1_kind;
    d3_queue <= d2_queue;
    d3_kind  <= d2_kind;
  end

  // Answer order queue, head at entry 0
  reg [6:0] fifo_queue [0:FIFO-1];
  reg [1:0] fifo_kind  [0:FIFO-1];
  reg [3:0] fifo_count;

  wire       p_valid = (fifo_count != 4'd0);
  wire [6:0] p_queue = fifo_queue[0];
  wire [1:0] p_kind  = fifo_kind[0];

  // Prefetch queue pointers: {wrap, index}
  localparam PW = (DEPTH <= 2) ? 1 : ((DEPTH <= 4) ? 2 : 3);

  wire [PW:0]   read_ptr  [0:127];
  wire [PW:0]   write_ptr [0:127];
  wire [127:0]  pq_empty;
  wire [16*DEPTH-1:0] entries_of [0:127];

  function [3:0] occupancy;
    input [PW:0] rp;
    input [PW:0] wp;
    reg   [3:0]  rp_index;
    reg   [3:0]  wp_index;
    begin
      rp_index = {{(4-PW){1'b0}}, rp[PW-1:0]};
      wp_index = {{(4-PW){1'b0}}, wp[PW-1:0]};
      if (rp[PW] == wp[PW]) begin
        occupancy = wp_index - rp_index;
      end else begin
        occupancy = DEPTH[3:0] + wp_index - rp_index;
      end
    end
  endfunction

  function [PW:0] advance;
    input [PW:0] ptr;
    input [3:0]  step;
    reg   [3:0]  sum;
    begin
      sum = {{(4-PW){1'b0}}, ptr[PW-1:0]} + step;
      if (sum >= DEPTH[3:0]) begin
        advance = {~ptr[PW], sum[PW-1:0] - DEPTH[PW-1:0]};
      end else begin
        advance = {ptr[PW], sum[PW-1:0]};
      end
    end
  endfunction

  // Prefetch-queue write stage
  // The refill and the cut-through are registered apart, each with its
  // target decoded in two groups of eight (queue bits 5:3 with the write
  // folded in, and bits 2:0), so that each queue's select is one gate from
  // flops and the late choice between the two sources is made after the
  // register.
  reg [1:0]          w_live;
  reg [1:0]          w_init;
  reg [5:0]          w_queue     [0:1];
  reg [1:0]          w_from_ref;
  reg [7:0]          w_ref_high  [0:1];
  reg [7:0]          w_ref_low;
  reg [16*DEPTH-1:0] w_ref_data;
  reg [DEPTH-1:0]    w_ref_write;
  reg [7:0]          w_ct_high   [0:1];
  reg [7:0]          w_ct_low;
  reg [15:0]         w_ct_ptr;
  reg [DEPTH-1:0]    w_ct_write;
  reg [PW:0]         w_load      [0:1];

  wire [16*DEPTH-1:0] w_data  [0:1];
  wire [DEPTH-1:0]    w_write [0:1];

  wire [127:0] candidates;

  // The prefetch pointers of the head's queue are kept in p_read_ptr and
  // p_write_ptr as they stand after each edge, so that whether the head can
  // pop is known from flops near the answer logic. A pointer still in the
  // write stage counts as held and is answered from that stage.
  reg  [PW:0] p_read_ptr;
  reg  [PW:0] p_write_ptr;

  wire p_wsel   = w_live[p_queue[6]] & (w_queue[p_queue[6]] == p_queue[5:0]);
  wire p_empty  = (p_read_ptr == p_write_ptr);
  wire p_ptr    = p_valid & (p_kind == KIND_PTR);
  wire p_pop    = p_ptr & (~p_empty | p_wsel);
  wire p_wait   = p_ptr & ~p_pop;
  wire p_answer = p_valid & ~p_wait;

  wire [3:0] fifo_push_index = fifo_count - {3'd0, p_answer};
  wire       fifo_drains     = (fifo_count == {3'd0, p_answer});

  // Head queue after this edge
  wire [6:0] p_queue_next = fifo_drains ? d3_queue : (p_answer ? fifo_queue[1] : fifo_queue[0]);

  // Pointers of the two queues that can become the head, after this edge
  wire [6:0]  second_queue = fifo_queue[1];
  wire        second_pop   = p_pop & (second_queue == p_queue);
  wire        second_wsel  = w_live[second_queue[6]] & (w_queue[second_queue[6]] == second_queue[5:0]);
  wire [PW:0] second_read  = read_ptr[second_queue];
  wire [PW:0] second_write = write_ptr[second_queue];
  wire        pushed_pop   = p_pop & (d3_queue == p_queue);
  wire        pushed_wsel  = w_live[d3_queue[6]] & (w_queue[d3_queue[6]] == d3_queue[5:0]);
  wire [PW:0] pushed_read  = read_ptr[d3_queue];
  wire [PW:0] pushed_write = write_ptr[d3_queue];

  always @(posedge clk) begin
    if (fifo_drains) begin
      p_read_ptr  <= pushed_pop ? advance(pushed_read, 4'd1) : pushed_read;
      p_write_ptr <= pushed_wsel ? w_load[d3_queue[6]] : pushed_write;
    end else if (p_answer) begin
      p_read_ptr  <= second_pop ? advance(second_read, 4'd1) : second_read;
      p_write_ptr <= second_wsel ? w_load[second_queue[6]] : second_write;
    end
  end

  // Answer read: the queue's entries first, then the oldest of them
  wire [16*DEPTH-1:0] p_entries = entries_of[p_queue];
  wire [16*DEPTH-1:0] p_written = w_data[p_queue[6]];
  wire [PW-1:0]       p_read    = p_read_ptr[PW-1:0];
  wire [15:0]         p_stored  = p_entries[16*p_read +: 16];
  wire [15:0]         p_passed  = p_written[16*p_read +: 16];
  wire [15:0]         p_head    = p_empty ? p_passed : p_stored;

  always @(posedge clk) begin : fifo_update
    integer i;
    if (reset) begin
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= fifo_count + {3'd0, d3_valid} - {3'd0, p_answer};
    end
    for (i = 0; i < FIFO; i = i + 1) begin
      if (d3_valid & (fifo_push_index == i[3:0])) begin
        fifo_queue[i] <= d3_queue;
        fifo_kind[i]  <= d3_kind;
      end else if (p_answer & (i < FIFO - 1)) begin
        fifo_queue[i] <= fifo_queue[i+1];
        fifo_kind[i]  <= fifo_kind[i+1];
      end
    end
  end

  // Head queue, decoded
  // Each queue pops on its own bit, so no decode of the head queue lies on
  // the path to the 128 read pointers.
  reg  [127:0] head_hot;
  wire [127:0] hot_second;
  wire [127:0] hot_pushed;

  genvar gh;
  generate
    for (gh = 0; gh < 128; gh = gh + 1) begin : g_hot
      assign hot_second[gh] = (fifo_queue[1] == gh) & (fifo_kind[1] == KIND_PTR);
      assign hot_pushed[gh] = d3_valid & (d3_queue == gh) & (d3_kind == KIND_PTR);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      head_hot <= 128'd0;
    end else if (fifo_drains) begin
      head_hot <= hot_pushed;
    end else if (p_answer) begin
      head_hot <= hot_second;
    end
  end

  // Answer register
  always @(posedge clk) begin
    if (reset) begin
      deq_rsp_valid <= 1'b0;
      deq_rsp_ptr   <= 16'd0;
      deq_rsp_empty <= 1'b0;
      deq_rsp_error <= 1'b0;
      ev_deq        <= 1'b0;
      ev_deq_empty  <= 1'b0;
      ev_deq_error  <= 1'b0;
    end else begin
      deq_rsp_valid <= p_answer;
      deq_rsp_ptr   <= p_pop ? p_head : 16'd0;
      deq_rsp_empty <= p_answer & (p_kind == KIND_EMPTY);
      deq_rsp_error <= p_answer & (p_kind == KIND_ERROR);
      ev_deq        <= p_pop;
      ev_deq_empty  <= p_answer & (p_kind == KIND_EMPTY);
      ev_deq_error  <= p_answer & (p_kind == KIND_ERROR);
    end
  end

  // Ready
  // A waiting head leaves ready high, because its pointer can stay in the
  // write queue for as long as lmw_ready is low. Ready falls only when the
  // two transfers still possible after this edge could overflow the answer
  // queue.
  wire [3:0] in_flight = fifo_count + {3'd0, dq_valid} + {3'd0, d1_any} +
                         {3'd0, d2_valid} + {3'd0, d3_valid};

  always @(posedge clk) begin
    if (hold) begin
      deq_ready <= 1'b0;
    end else begin
      deq_ready <= ~snap_force & (in_flight <= FIFO - 2);
    end
  end

  // Claims not yet answered, for the count snapshot
  // The count is registered, and the snapshot takes it one cycle after its
  // table read, when it subtracts.
  reg [3:0] pending;

  always @(*) begin : pending_count
    integer i;
    pending = {3'd0, d2_valid & (d2_kind == KIND_PTR) & (d2_queue == snap_held)} +
              {3'd0, d3_valid & (d3_kind == KIND_PTR) & (d3_queue == snap_held)};
    for (i = 0; i < FIFO; i = i + 1) begin
      if ((i < fifo_count) & (fifo_kind[i] == KIND_PTR) & (fifo_queue[i] == snap_held)) begin
        pending = pending + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    snap_pending <= pending;
  end

  // ==========================================================================
  // Refill select (R0)
  // ==========================================================================

  reg        r1_valid;
  reg        r1_reqdrv;
  reg        r1_open;

  // A request drives the refill only when the prefetch queue cannot cover it
  // after the claims ahead of it. The choice is made in D0 and registered,
  // and the refill reads in D1.
  reg [3:0] ahead;

  always @(*) begin : ahead_count
    integer i;
    ahead = {3'd0, d1_valid & (d1_q == d0_queue)};
    ahead = ahead + {3'd0, d2_valid & (d2_kind == KIND_PTR) & (d2_queue == d0_queue)};
    ahead = ahead + {3'd0, d3_valid & (d3_kind == KIND_PTR) & (d3_queue == d0_queue)};
    for (i = 0; i < FIFO; i = i + 1) begin
      if ((i < fifo_count) & (fifo_kind[i] == KIND_PTR) & (fifo_queue[i] == d0_queue)) begin
        ahead = ahead + 4'd1;
      end
    end
  end

  // An append still in E1, E2 or the state commit counts as refill work:
  // its cut-through can lose the write bus, and then only a refill that
  // reads the enqueue-state table reaches it, which background refills
  // cannot do under full traffic.
  wire in_encoder = (e1_valid & (e1_queue == d0_queue)) |
                    (e2_valid & (e2_queue == d0_queue)) |
                    (enc_pend_valid & (enc_pend_queue == d0_queue));
  // Occupancy from the empty and full flags, exact up to a depth of two and
  // rounded down above, which only lets a request drive its refill sooner
  wire [3:0] occ_d = pq_empty[d0_queue] ? 4'd0 : (pq_full[d0_queue] ? DEPTH[3:0] : 4'd1);

  wire driven = d0_valid & (rd_useful[d0_queue] | in_encoder) & (occ_d <= ahead);

  reg  driven_r;

  always @(posedge clk) begin
    if (reset) begin
      driven_r <= 1'b0;
    end else begin
      driven_r <= driven & ~init_active;
    end
  end

  // Refill pick
  // The round robin picks one cycle ahead of the read. A queue in R0, R1 or
  // R2 is left out, so that the picked queue is not refilled twice at once.
  // A refill reads its state through the commit stage, so a pick on a state
  // not yet written costs a cycle of the engine and nothing else.
  reg         pk_valid;
  reg         pk_turn;
  reg  [6:0]  pk_queue;
  reg [127:0] busy;

  wire       r0_valid = ~init_active & (driven_r | pk_valid);
  wire [6:0] r0_queue = driven_r ? d1_q : pk_queue;

  always @(*) begin : busy_queues
    integer q;
    for (q = 0; q < 128; q = q + 1) begin
      busy[q] = (r0_valid & (r0_queue == q[6:0])) |
                (r1_valid & (r1_queue == q[6:0])) |
                (op_valid & (op_queue == q[6:0]));
    end
  end

  // The last state word of an initialization lands through the commit stage
  // one cycle after init_active falls, so the pick waits one more cycle to
  // avoid reading that word before it is written.
  reg init_landing;

  always @(posedge clk) begin
    if (reset) begin
      init_landing <= 1'b1;
    end else begin
      init_landing <= init_active;
    end
  end

  assign candidates = (elig_slot | (open_free ? elig_open : 128'd0)) & ~busy &
                      {128{~init_active & ~init_landing}};

  // The queue of a waiting answer goes ahead of the round robin, and is
  // picked a cycle early when its word lands in the next cycle, since R0
  // takes a landing word from the link return.
  wire head_lands;
  wire urgent = p_wait & (candidates[p_queue] | head_lands);
  wire         bg_found;
  wire [6:0]   bg_queue;

  pcp_pick u_pick (
    .clk      (clk),
    .reset    (reset),
    .request  (candidates),
    .grant    (~driven_r & pk_valid & pk_turn),
    .granted  (pk_queue),
    .found    (bg_found),
    .index    (bg_queue)
  );

  always @(posedge clk) begin
    if (reset) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= ~init_active & (urgent | bg_found);
    end
    pk_turn  <= ~urgent;
    pk_queue <= urgent ? p_queue : bg_queue;
  end

  // Read (R0)
  wire       r0_open  = driven_r | open_free;

  assign op_open_read  = pk_valid;
  assign op_open_queue = pk_queue;
  assign rd_valid      = r0_valid;
  assign rd_queue      = r0_queue;

  // ==========================================================================
  // Refill read (R1)
  // ==========================================================================

  // Prefetch-queue pointers of the refill's queue, read in R0 and kept as
  // they stand after each edge up to R2. A pop of the queue is known from
  // the answer head's queue and the queue's own pointers, so neither read
  // passes the 128 pop bits.
  reg  [PW:0] r1_read;
  reg  [PW:0] r1_write;
  reg         r1_head;
  reg  [PW:0] op_read;
  reg  [PW:0] op_write;

  wire [PW:0] r0_read  = read_ptr[r0_queue];
  wire [PW:0] r0_write = write_ptr[r0_queue];
  wire        r0_wsel  = w_live[r0_queue[6]] & (w_queue[r0_queue[6]] == r0_queue[5:0]);
  wire        r0_pop   = p_ptr & (p_queue == r0_queue) & ((r0_read != r0_write) | r0_wsel);
  wire        r1_wsel  = w_live[r1_queue[6]] & (w_queue[r1_queue[6]] == r1_queue[5:0]);
  wire        r1_pop   = p_ptr & r1_head & ((r1_read != r1_write) | r1_wsel);

  always @(posedge clk) begin
    r1_read  <= r0_pop ? advance(r0_read, 4'd1) : r0_read;
    r1_write <= r0_wsel ? w_load[r0_queue[6]] : r0_write;
    r1_head  <= (p_queue_next == r0_queue);
    op_read  <= r1_pop ? advance(r1_read, 4'd1) : r1_read;
    op_write <= r1_wsel ? w_load[r1_queue[6]] : r1_write;
  end

  reg [15:0] r2_base_a;
  reg [27:0] r2_step_a;
  reg [15:0] r2_link_a;
  reg [15:0] r2_base_b;
  reg [27:0] r2_step_b;
  reg [15:0] r2_link_b;
  reg [15:0] r2_open_base;
  reg [27:0] r2_open_step;
  reg [11:0] r2_up_a;
  reg [11:0] r2_down_a;
  reg [11:0] r2_up_b;
  reg [11:0] r2_down_b;
  reg [11:0] r2_up_open;
  reg [11:0] r2_down_open;
  reg        r2_open_ok;
  reg [3:0]  r2_count_a;
  reg [3:0]  r2_count_b;
  reg [3:0]  r2_count_open;
  reg        r2_hit;
  reg        r2_hit_a;
  reg        r2_bus_free;
  reg        op_head_pop;
  reg        e_head_pop;

  // Link-read tag line, of which R1 reads stage 3
  reg [5:0]  tag_valid;
  reg [6:0]  tag_queue [0:5];
  reg [5:0]  tag_slot;
  reg [5:0]  tag_chain;
  reg [15:0] tag_newest [0:5];
  reg        r2_room;

  // Chained reads waiting for the port, a ring of four entries that never
  // move, so that the late issue decision drives only the ring's head
  reg [3:0]  wait_valid;
  reg [6:0]  wait_queue  [0:3];
  reg [3:0]  wait_slot;
  reg [15:0] wait_addr   [0:3];
  reg [15:0] wait_newest [0:3];
  reg [3:0]  wait_chain;
  reg [1:0]  wait_head;
  reg [1:0]  wait_tail;

  wire        due_valid  = wait_valid[wait_head];
  wire [6:0]  due_queue  = wait_queue[wait_head];
  wire        due_slot   = wait_slot[wait_head];
  wire [15:0] due_addr   = wait_addr[wait_head];
  wire [15:0] due_newest = wait_newest[wait_head];
  wire        due_chain  = wait_chain[wait_head];

  wire chain_now = tag_valid[5] & tag_chain[5];

  assign head_lands = tag_valid[4] & (tag_queue[4] == p_queue) & ~busy[p_queue] & ~init_landing;

  // Return budget
  // A link read or load is held back while the slot-write buffer's entries,
  // the returns on the tag line and one that R2 or the wait line may issue
  // now reach the buffer's size. A close adds an entry only as a return
  // lands, so the sum never passes the size and the buffer never fills.
  reg [2:0] line_used;

  always @(*) begin : line_count
    integer i;
    line_used = 3'd0;
    for (i = 0; i < 6; i = i + 1) begin
      line_used = line_used + {2'd0, tag_valid[i]};
    end
  end

  localparam [4:0] BUDGET = BUFFER;

  wire r1_line_full = ({1'b0, buffer_used} + {2'd0, line_used} + {4'd0, op_valid | due_valid}) >= BUDGET;

  // A refill for a waiting answer keeps the prefetch-queue bus against a
  // cut-through, as a request's own refill does, so that appends to other
  // queues of its bank cannot cancel it again and again. A background refill
  // of the answer head's queue counts as one.
  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      op_valid <= r1_valid;
    end
    r1_queue      <= r0_queue;
    r1_driven     <= driven_r;
    r1_reqdrv     <= driven_r | ~pk_turn;
    r1_open       <= r0_open;
    op_queue      <= r1_queue;
    op_reqdrv     <= r1_reqdrv | (p_queue_next == r1_queue);
    op_same       <= e1_valid & (e1_queue == r1_queue);
    r2_open_ok    <= r1_open;
    r2_base_a     <= word_a[15:0];
    r2_step_a     <= word_a[46:19];
    r2_link_a     <= word_a[62:47];
    r2_base_b     <= word_b[15:0];
    r2_step_b     <= word_b[46:19];
    r2_link_b     <= word_b[62:47];
    r2_open_base  <= open_word_r1[15:0];
    r2_open_step  <= open_word_r1[46:19];
    r2_up_a       <= word_a[15:4] + 12'd1;
    r2_down_a     <= word_a[15:4] - 12'd1;
    r2_up_b       <= word_b[15:4] + 12'd1;
    r2_down_b     <= word_b[15:4] - 12'd1;
    r2_up_open    <= open_word_r1[15:4] + 12'd1;
    r2_down_open  <= open_word_r1[15:4] - 12'd1;
    r2_count_a    <= {1'b0, word_a[18:16]} + 4'd1;
    r2_count_b    <= {1'b0, word_b[18:16]} + 4'd1;
    r2_count_open <= {1'b0, open_word_r1[18:16]} + 4'd1;
    r2_hit        <= r1_look_hit | r1_line_full;
    r2_hit_a      <= r1_link_a;
    r2_bus_free   <= ~tag_valid[3] & ~r1_line_full;
    r2_room       <= ~r1_line_full;
    op_head_pop   <= (p_queue_next == r1_queue);
    e_head_pop    <= (p_queue_next == e1_queue);
  end

  // ==========================================================================
  // Expansion (R2)
  // ==========================================================================

  // The same, with the upper twelve bits of the base one higher and one
  // lower given, so that only a four-bit add lies on the path
  function [15:0] run_pointer_fast;
    input [15:0] base;
    input [11:0] base_up;
    input [11:0] base_down;
    input [27:0] offsets;
    input [3:0]  index;
    reg   [3:0]  offset;
    reg   [4:0]  low;
    begin
      case (index)
        4'd1:    offset = offsets[3:0];
        4'd2:    offset = offsets[7:4];
        4'd3:    offset = offsets[11:8];
        4'd4:    offset = offsets[15:12];
        4'd5:    offset = offsets[19:16];
        4'd6:    offset = offsets[23:20];
        4'd7:    offset = offsets[27:24];
        default: offset = 4'd0;
      endcase
      low = {1'b0, base[3:0]} + {1'b0, offset};
      if (low[4] & ~offset[3]) begin
        run_pointer_fast = {base_up, low[3:0]};
      end else if (~low[4] & offset[3]) begin
        run_pointer_fast = {base_down, low[3:0]};
      end else begin
        run_pointer_fast = {base[15:4], low[3:0]};
      end
    end
  endfunction

  function [3:0] smaller;
    input [3:0] a;
    input [3:0] b;
    begin
      smaller = (a < b) ? a : b;
    end
  endfunction

  wire [15:0] head_base  = st_hs ? r2_base_b : r2_base_a;
  wire [11:0] head_up    = st_hs ? r2_up_b : r2_up_a;
  wire [11:0] head_down  = st_hs ? r2_down_b : r2_down_a;
  wire [27:0] head_step  = st_hs ? r2_step_b : r2_step_a;
  wire [15:0] next_base  = st_hs ? r2_base_a : r2_base_b;
  wire [11:0] next_up    = st_hs ? r2_up_a : r2_up_b;
  wire [11:0] next_down  = st_hs ? r2_down_a : r2_down_b;
  wire [27:0] next_step  = st_hs ? r2_step_a : r2_step_b;
  wire [3:0]  head_count = st_hs ? r2_count_b : r2_count_a;
  wire [3:0]  next_count = st_hs ? r2_count_a : r2_count_b;
  // A slot word is present unless it is the one still on its way from the
  // link memory
  wire        head_av    = ~(st_flight & (st_flight_slot == st_hs));
  wire        next_av    = ~(st_flight & (st_flight_slot != st_hs));

  // Open word, newest copy first
  wire        e2_append  = op_same & ~e2_close;
  wire [3:0]  e2_count   = {1'b0, e2_word[18:16]} + 4'd1;
  wire [11:0] e2_up      = e2_word[15:4] + 12'd1;
  wire [11:0] e2_down    = e2_word[15:4] - 12'd1;
  wire [15:0] open_base  = e2_append ? e2_word[15:0] : r2_open_base;
  wire [11:0] open_up    = e2_append ? e2_up : r2_up_open;
  wire [11:0] open_down  = e2_append ? e2_down : r2_down_open;
  wire [27:0] open_step  = e2_append ? e2_word[46:19] : r2_open_step;
  wire [3:0]  open_count = e2_append ? e2_count : r2_count_open;
  wire        open_ok    = r2_open_ok | e2_append;

  // First word: the head
  wire [15:0] first_base  = st_hk ? head_base : open_base;
  wire [11:0] first_up    = st_hk ? head_up : open_up;
  wire [11:0] first_down  = st_hk ? head_down : open_down;
  wire [27:0] first_step  = st_hk ? head_step : open_step;
  wire        first_ok    = st_hk ? head_av : open_ok;
  wire [3:0]  first_count = st_hk ? head_count : open_count;
  wire        first_more  = first_ok & (first_count > st_exp);
  wire [3:0]  first_left  = first_more ? (first_count - st_exp) : 4'd0;
  wire        first_end   = st_hk & first_ok & (first_count == st_exp);

  // Far words
  // The word after a fetched one is the open word exactly when the fetched
  // word is the newest closed word sent to the link memory. The fetch
  // address is the next base of the next word, or of the head while the
  // next word is not in a slot, which is slot A exactly when the two bits
  // agree.
  wire        look_slot_a = (st_nk == st_hs);
  wire [15:0] look        = look_slot_a ? r2_link_a : r2_link_b;
  wire        look_hit    = (look_slot_a != r2_hit_a) | r2_hit;
  wire        more_far    = (look != st_newest);

  wire        want_first  = st_hk & head_av & ~st_nk & st_far;
  wire        fetch_first = want_first & ~look_hit;
  wire        retire_ok   = st_nk | ~st_far | fetch_first;

  // Second word, used only when the head retires: the next word, or the
  // open word when nothing lies between. A next word loaded from the write
  // queue counts as closed in the step that issues its link read.
  wire        next_in      = st_next_in;
  wire [15:0] second_base  = next_in ? next_base : open_base;
  wire [11:0] second_up    = next_in ? next_up : open_up;
  wire [11:0] second_down  = next_in ? next_down : open_down;
  wire [27:0] second_step  = next_in ? next_step : open_step;
  wire [3:0]  second_count = next_in ? next_count : open_count;
  wire        second_ok    = next_in ? next_av : (~fetch_first & open_ok);
  wire        fetch_next   = st_nk & next_av & st_far & ~look_hit;

  // Load from the write queue
  // While its address is still in the copy, the next word is loaded from
  // the head or skid register of the write queue. It lands in the other
  // slot over the link-return bus in the next cycle, which no link return
  // uses then.
  assign near_a      = r2_link_a;
  assign near_b      = r2_link_b;
  assign near_pick_a = look_slot_a;

  wire same_slot = (look_slot_a == r2_hit_a);
  wire load_next = want_first & ~st_ld & take_ready & r2_bus_free & same_slot;
  wire read_back = fetch_first & st_ld;

  // Room after this cycle's answer
  // A write still in the write stage is counted by taking its new pointer.
  // The answer's pop enters last, as the choice between two room values.
  wire        wlive_r  = w_live[op_queue[6]] & (w_queue[op_queue[6]] == op_queue[5:0]);
  wire [PW:0] write_r  = wlive_r ? w_load[op_queue[6]] : op_write;
  wire [3:0]  occ_r    = occupancy(op_read, write_r);
  wire [3:0]  room_low = DEPTH[3:0] - occ_r;
  // The answer head pops this queue exactly when it is the head's queue on
  // a pointer request and the queue holds a pointer, here or in the write
  // stage, so the pop is known from the queue's own pointers.
  wire        held_r   = (op_read != op_write) | wlive_r;
  wire        pop_r    = op_head_pop & p_ptr & held_r;
  wire [3:0]  bus_off  = {{(4-PW){1'b0}}, write_r[PW-1:0]};

  // Outcome for every room value, chosen by the room at the end
  wire [DEPTH-1:0] write_at   [0:DEPTH];
  wire [PW:0]      load_at    [0:DEPTH];
  wire             retire_at  [0:DEPTH];
  wire             two_at     [0:DEPTH];
  wire             chain_at   [0:DEPTH];
  wire             late_at    [0:DEPTH];
  wire             fetch_at   [0:DEPTH];
  wire [10:0]      state_at   [0:DEPTH];
  wire [DEPTH:0]   room_is;

  genvar gr;
  generate
    for (gr = 0; gr <= DEPTH; gr = gr + 1) begin : g_room
      localparam [3:0] ROOM = gr;

      wire [3:0] first_take   = smaller(ROOM, first_left);
      wire [3:0] first_done   = st_exp + first_take;
      wire       first_full   = first_end | (st_hk & first_more & (first_left <= ROOM));
      wire       retire       = first_full & retire_ok;
      wire       second_go    = retire & second_ok;
      wire [3:0] second_take  = second_go ? smaller(ROOM - first_left, second_count) : 4'd0;
      wire       fetch_second = retire & fetch_next;
      wire [3:0] take         = first_take + second_take;
      // The next word retires too when it is used up and the read of the
      // word after it issues, which then becomes the head.
      wire       retire_two   = fetch_second & (second_take == second_count);

      reg        new_hk;
      reg        new_nk;
      reg        new_hs;
      reg        new_hx;
      reg  [3:0] new_exp;
      reg        new_far;
      reg        new_hl;
      reg        new_ld;

      always @(*) begin
        if (~retire) begin
          new_hk  = st_hk;
          new_hs  = st_hs;
          new_nk  = st_nk | fetch_first;
          new_exp = first_done;
          new_hx  = first_full;
          new_far = fetch_first ? more_far : st_far;
          new_hl  = (~st_hk & open_ok) ? (first_done < first_count) : st_hl;
          new_ld  = (st_ld & ~fetch_first) | load_next;
        end else if (retire_two) begin
          new_hk  = 1'b1;
          new_hs  = st_hs;
          new_nk  = 1'b0;
          new_exp = 4'd0;
          new_hx  = 1'b0;
          new_far = more_far;
          new_hl  = st_hl;
          new_ld  = 1'b0;
        end else if (next_in) begin
          new_hk  = 1'b1;
          new_hs  = ~st_hs;
          new_nk  = fetch_second;
          new_exp = second_take;
          new_hx  = next_av & (second_take == second_count);
          new_far = (fetch_second | st_ld) ? more_far : st_far;
          new_hl  = st_hl;
          new_ld  = 1'b0;
        end else if (fetch_first) begin
          new_hk  = 1'b1;
          new_hs  = ~st_hs;
          new_nk  = 1'b0;
          new_exp = 4'd0;
          new_hx  = 1'b0;
          new_far = more_far;
          new_hl  = st_hl;
          new_ld  = 1'b0;
        end else begin
          new_hk  = 1'b0;
          new_hs  = st_hs;
          new_nk  = 1'b0;
          new_exp = second_take;
          new_hx  = 1'b0;
          new_far = 1'b0;
          new_hl  = open_ok ? (second_take < second_count) : 1'b1;
          new_ld  = 1'b0;
        end
      end

      // Entries that the bus writes, counted from the write pointer
      wire [DEPTH-1:0] entry_write;
      genvar gw;
      for (gw = 0; gw < DEPTH; gw = gw + 1) begin : g_write
        localparam [3:0] ENTRY = gw;
        wire [3:0] index = (ENTRY >= bus_off) ? (ENTRY - bus_off) : (ENTRY + DEPTH[3:0] - bus_off);
        assign entry_write[gw] = (index < take);
      end

      assign write_at[gr]  = entry_write;
      assign load_at[gr]   = advance(write_r, take);
      assign retire_at[gr] = retire;
      assign two_at[gr]    = retire_two;
      assign chain_at[gr]  = retire_two | (retire & ~next_in & fetch_first);
      assign late_at[gr]   = retire & st_nk & ~next_av;
      assign fetch_at[gr]  = (fetch_first & ~st_ld) | fetch_second;
      assign state_at[gr]  = {new_ld, new_hl, new_far, new_exp, new_hx, new_hs, new_nk, new_hk};

      if (gr == 0) begin : g_least
        assign room_is[gr] = ~pop_r & (room_low == ROOM);
      end else begin : g_more
        assign room_is[gr] = pop_r ? (room_low == ROOM - 4'd1) : (room_low == ROOM);
      end
    end
  endgenerate

  reg [DEPTH-1:0] take_write;
  reg [PW:0]      take_load;
  reg             op_chain;
  reg             op_late;

  always @(*) begin : room_select
    integer r;
    take_write = {DEPTH{1'b0}};
    take_load  = {(PW+1){1'b0}};
    op_retire  = 1'b0;
    op_retire_two = 1'b0;
    op_chain   = 1'b0;
    op_late    = 1'b0;
    op_fetch   = 1'b0;
    {op_new_ld, op_new_hl, op_new_far, op_new_exp, op_new_hx, op_new_hs, op_new_nk, op_new_hk} = 11'd0;
    for (r = 0; r <= DEPTH; r = r + 1) begin
      take_write = take_write | ({DEPTH{room_is[r]}} & write_at[r]);
      take_load  = take_load  | ({(PW+1){room_is[r]}} & load_at[r]);
      op_retire  = op_retire  | (room_is[r] & retire_at[r]);
      op_retire_two = op_retire_two | (room_is[r] & two_at[r]);
      op_chain   = op_chain   | (room_is[r] & chain_at[r]);
      op_late    = op_late    | (room_is[r] & late_at[r]);
      op_fetch   = op_fetch   | (room_is[r] & fetch_at[r]);
      {op_new_ld, op_new_hl, op_new_far, op_new_exp, op_new_hx, op_new_hs, op_new_nk, op_new_hk} =
        {op_new_ld, op_new_hl, op_new_far, op_new_exp, op_new_hx, op_new_hs, op_new_nk, op_new_hk} |
        ({11{room_is[r]}} & state_at[r]);
    end
  end

  wire        fetch_slot = fetch_first ? ~st_hs : st_hs;
  wire [15:0] fetch_addr = look;

  // The bus is used exactly when there is room and the head has pointers
  // left, or is used up and retires into a second word, which always holds
  // one. This is a take other than zero, formed without the take.
  assign op_uses_bus   = ~room_is[0] & (first_more | (first_end & retire_ok & second_ok));
  assign op_fetch_slot = fetch_slot;

  // Expanded pointers, oldest first
  // Entries past the head's unexpanded pointers come from the second word.
  // Only entries below the take are written, so the head's count, and not
  // the room, splits the list. Both words' pointers are formed first and
  // the count only selects.
  reg [16*DEPTH-1:0] from_first;
  reg [16*DEPTH-1:0] from_second;
  reg [16*DEPTH-1:0] expanded;
  reg [3:0]          slot_index;

  always @(*) begin : expansion
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      slot_index = st_exp + i[3:0];
      from_first[16*i +: 16]  = run_pointer_fast(first_base, first_up, first_down, first_step, slot_index);
      from_second[16*i +: 16] = run_pointer_fast(second_base, second_up, second_down, second_step, i[3:0]);
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i < first_left) begin
        expanded[16*i +: 16] = from_first[16*i +: 16];
      end else begin
        slot_index = i[3:0] - first_left;
        expanded[16*i +: 16] = from_second[16*slot_index +: 16];
      end
    end
  end

  // The list rotated to the entries it lands in
  reg [16*DEPTH-1:0] expanded_at;
  reg [3:0]          rotate_index;

  always @(*) begin : rotation
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i[3:0] >= bus_off) begin
        rotate_index = i[3:0] - bus_off;
      end else begin
        rotate_index = i[3:0] + DEPTH[3:0] - bus_off;
      end
      expanded_at[16*i +: 16] = expanded[16*rotate_index +: 16];
    end
  end

  wire op_eff = op_valid & ~op_cancel;

  // ==========================================================================
  // Prefetch queue write
  // ==========================================================================

  // One write a cycle in each bank: a refill or one cut-through pointer
  wire        wlive_e = w_live[e2_queue[6]] & (w_queue[e2_queue[6]] == e2_queue[5:0]);
  // Pointers of the E1 queue as they stand after this edge
  reg  [PW:0] e_read;
  reg  [PW:0] e_write;
  wire [PW:0] e1_read  = read_ptr[e1_queue];
  wire [PW:0] e1_write = write_ptr[e1_queue];
  wire        e1_wsel  = w_live[e1_queue[6]] & (w_queue[e1_queue[6]] == e1_queue[5:0]);
  wire        e1_pop   = p_ptr & (p_queue == e1_queue) & ((e1_read != e1_write) | e1_wsel);

  always @(posedge clk) begin
    e_read  <= e1_pop ? advance(e1_read, 4'd1) : e1_read;
    e_write <= e1_wsel ? w_load[e1_queue[6]] : e1_write;
  end

  wire [PW:0] read_e  = e_read;
  wire [PW:0] write_e = wlive_e ? w_load[e2_queue[6]] : e_write;
  wire        held_e  = (e_read != e_write) | wlive_e;
  wire        pop_e   = e_head_pop & p_ptr & held_e;
  wire        full_e  = (read_e[PW] != write_e[PW]) & (read_e[PW-1:0] == write_e[PW-1:0]);

  assign e2_room = ~full_e | pop_e;

  // The cut-through pointer, already rotated to its entry
  wire [3:0]       ct_off = {{(4-PW){1'b0}}, write_e[PW-1:0]};
  reg  [DEPTH-1:0] ct_write;

  always @(*) begin : ct_entry
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      ct_write[i] = (i[3:0] == ct_off);
    end
  end

  wire bus_refill = op_eff & op_uses_bus;

  // Bus of each bank
  reg  [1:0]          bus_valid;
  reg  [1:0]          bus_ref;
  reg  [5:0]          bus_queue [0:1];

  always @(*) begin : bus_select
    integer b;
    for (b = 0; b < 2; b = b + 1) begin
      bus_ref[b]   = bus_refill & (op_queue[6] == b[0]);
      bus_valid[b] = bus_ref[b] | (ct_go & (e2_queue[6] == b[0]));
      bus_queue[b] = bus_ref[b] ? op_queue[5:0] : e2_queue[5:0];
    end
  end

  // ==========================================================================
  // Prefetch-queue write stage
  // ==========================================================================

  // Each bank's write is registered with its queue already decoded, so that
  // the 64 queues of a bank load from flops. Initialization zeroes both
  // pointers of one queue a cycle through the same stage.

  always @(posedge clk) begin : write_stage
    integer b;
    integer g;
    for (b = 0; b < 2; b = b + 1) begin
      if (reset) begin
        w_live[b]     <= 1'b0;
        w_init[b]     <= 1'b0;
        w_from_ref[b] <= 1'b0;
        w_ref_high[b] <= 8'd0;
        w_ct_high[b]  <= 8'd0;
      end else begin
        w_live[b]     <= bus_valid[b];
        w_init[b]     <= init_active & (init_addr[6] == b[0]);
        w_from_ref[b] <= bus_ref[b];
        for (g = 0; g < 8; g = g + 1) begin
          w_ref_high[b][g] <= bus_refill & (op_queue[6:3] == {b[0], g[2:0]});
          if (init_active) begin
            w_ct_high[b][g] <= (init_addr[6:3] == {b[0], g[2:0]});
          end else begin
            w_ct_high[b][g] <= ct_go & (e2_queue[6:3] == {b[0], g[2:0]});
          end
        end
      end
      w_queue[b] <= bus_queue[b];
      if (init_active) begin
        w_load[b] <= {(PW+1){1'b0}};
      end else if (bus_ref[b]) begin
        w_load[b] <= take_load;
      end else begin
        w_load[b] <= advance(write_e, 4'd1);
      end
    end
    for (g = 0; g < 8; g = g + 1) begin
      w_ref_low[g] <= (op_queue[2:0] == g[2:0]);
      if (init_active) begin
        w_ct_low[g] <= (init_addr[2:0] == g[2:0]);
      end else begin
        w_ct_low[g] <= (e2_queue[2:0] == g[2:0]);
      end
    end
    w_ref_data  <= expanded_at;
    w_ref_write <= take_write;
    w_ct_ptr    <= e2_ptr;
    w_ct_write  <= init_active ? {DEPTH{1'b0}} : ct_write;
  end

  genvar gb;
  generate
    for (gb = 0; gb < 2; gb = gb + 1) begin : g_bank
      assign w_data[gb]  = w_from_ref[gb] ? w_ref_data : {DEPTH{w_ct_ptr}};
      assign w_write[gb] = w_from_ref[gb] ? w_ref_write : w_ct_write;
    end
  endgenerate

  // ==========================================================================
  // Prefetch queues
  // ==========================================================================

  // Pointers and entries carry no reset. Initialization writes both pointers
  // of every queue with zero, and an entry is read only after it is written.
  genvar gq;
  genvar gi;
  generate
    for (gq = 0; gq < 128; gq = gq + 1) begin : g_queue
      localparam BANK = gq / 64;

      wire                select = (w_ref_high[BANK][(gq % 64) / 8] & w_ref_low[gq % 8]) |
                                   (w_ct_high[BANK][(gq % 64) / 8] & w_ct_low[gq % 8]);
      wire                pop    = head_hot[gq] & (~pq_empty[gq] | select);

      reg  [PW:0]         read_index;
      reg  [PW:0]         write_index;
      wire [16*DEPTH-1:0] entries;

      wire        read_clk;
      wire        write_clk;

      pcp_icg u_read_icg (
        .clk     (clk),
        .en      (pop | (w_init[BANK] & select)),
        .test_en (scan_en),
        .gclk    (read_clk)
      );

      pcp_icg u_write_icg (
        .clk     (clk),
        .en      (select),
        .test_en (scan_en),
        .gclk    (write_clk)
      );

      always @(posedge read_clk) begin
        read_index <= w_init[BANK] ? {(PW+1){1'b0}} : advance(read_index, 4'd1);
      end

      always @(posedge write_clk) begin
        write_index <= w_load[BANK];
      end

      assign pq_empty[gq] = (read_index == write_index);
      assign pq_full[gq]  = (read_index[PW] != write_index[PW]) &
                            (read_index[PW-1:0] == write_index[PW-1:0]);

      for (gi = 0; gi < DEPTH; gi = gi + 1) begin : g_entry
        wire        gclk;
        reg  [15:0] value;

        pcp_icg u_icg (
          .clk     (clk),
          .en      (select & w_write[BANK][gi]),
          .test_en (scan_en),
          .gclk    (gclk)
        );

        always @(posedge gclk) begin
          value <= w_data[BANK][16*gi +: 16];
        end

        assign entries[16*gi +: 16] = value;
      end

      assign read_ptr[gq]   = read_index;
      assign write_ptr[gq]  = write_index;
      assign entries_of[gq] = entries;
    end
  endgenerate

  // ==========================================================================
  // Link reads
  // ==========================================================================

  // The word is sampled four edges after the request edge, which is one
  // edge after the request register loads, so the tag line is six deep. A
  // read of a loaded word carries no tag. A load joins the line at its last
  // stage, which R1 saw empty, and its word replaces the sampled data.
  wire link_read = op_eff & (op_fetch | read_back);
  wire loading   = op_valid & load_next;

  // Chained reads
  // A read whose word becomes the head with far words behind it is tagged.
  // As it lands, the read of the word after it is claimed from the returned
  // next base with no refill step, waits in the ring and issues in the first
  // cycle in which R2 issues neither a read nor a load. The tag line keeps
  // the newest base of each read's queue current, so the far-words bit that
  // the chain writes is exact. The chain stands aside while any stage that
  // reads or writes the queue's state holds the queue, or while the ring is
  // full, and the refill engine then issues the read as before.
  wire chain_own = init_active |
                   (e1_valid & (e1_queue == ret_queue)) |
                   (e2_valid & (e2_queue == ret_queue)) |
                   (r0_valid & (r0_queue == ret_queue)) |
                   (r1_valid & (r1_queue == ret_queue)) |
                   (op_valid & (op_queue == ret_queue));

  assign chain_addr = ret_word[62:47];
  assign chain_far  = (chain_addr != tag_newest[5]);
  assign chain_go   = chain_now & ~wait_valid[wait_tail] & ~chain_hit & ~chain_block & ~chain_own;

  // A waiting read issues in place of a read or a load from R2, in the
  // return budget that R1 kept for R2.
  wire due_issue = due_valid & ~link_read & ~loading & r2_room;

  // A head that retires into a next word still on its way leaves that word
  // as the head, so its read is tagged on the line.
  wire late_tag = op_eff & op_late & st_far;

  // A chained read joins at the tail and leaves from the head. Each entry
  // keeps its queue's newest base and its chain tag current, as the tag
  // line does.
  always @(posedge clk) begin : wait_ring
    integer i;
    if (reset) begin
      wait_valid <= 4'd0;
      wait_head  <= 2'd0;
      wait_tail  <= 2'd0;
    end else begin
      if (due_issue) begin
        wait_head <= wait_head + 2'd1;
      end
      if (chain_go) begin
        wait_tail <= wait_tail + 2'd1;
      end
      for (i = 0; i < 4; i = i + 1) begin
        if (chain_go & (wait_tail == i[1:0])) begin
          wait_valid[i] <= 1'b1;
        end else if (due_issue & (wait_head == i[1:0])) begin
          wait_valid[i] <= 1'b0;
        end
      end
    end
    for (i = 0; i < 4; i = i + 1) begin
      if (chain_go & (wait_tail == i[1:0])) begin
        wait_queue[i]  <= ret_queue;
        wait_slot[i]   <= ~ret_slot;
        wait_addr[i]   <= chain_addr;
        wait_chain[i]  <= 1'b0;
        wait_newest[i] <= tag_newest[5];
      end else begin
        wait_chain[i] <= wait_chain[i] | (late_tag & (wait_queue[i] == op_queue));
        if (e2_push & (e2_queue == wait_queue[i])) begin
          wait_newest[i] <= e2_push_base;
        end
      end
    end
  end

  always @(posedge clk) begin : link_tags
    integer i;
    if (reset) begin
      lmr_valid <= 1'b0;
      ev_lmr    <= 1'b0;
      tag_valid <= 6'd0;
    end else begin
      lmr_valid <= link_read | due_issue;
      ev_lmr    <= link_read | due_issue;
      tag_valid <= {tag_valid[4] | (op_eff & load_next), tag_valid[3:0], (op_eff & op_fetch) | due_issue};
    end
    lmr_addr     <= due_issue ? due_addr : fetch_addr;
    tag_slot     <= {loading ? ~st_hs : tag_slot[4], tag_slot[3:0], due_issue ? due_slot : fetch_slot};
    tag_queue[0] <= due_issue ? due_queue : op_queue;
    for (i = 1; i < 5; i = i + 1) begin
      tag_queue[i] <= tag_queue[i-1];
    end
    tag_queue[5] <= loading ? op_queue : tag_queue[4];
    ret_word     <= loading ? take_word : lmr_word[62:0];

    tag_chain[0] <= due_issue ? (due_chain | (late_tag & (due_queue == op_queue))) :
                                (op_eff & op_fetch & op_chain & more_far);
    for (i = 0; i < 5; i = i + 1) begin
      tag_chain[i+1] <= tag_chain[i] | (late_tag & tag_valid[i] & (tag_queue[i] == op_queue));
    end
    if (loading) begin
      tag_chain[5] <= 1'b0;
    end
    if (due_issue) begin
      tag_newest[0] <= (e2_push & (e2_queue == due_queue)) ? e2_push_base : due_newest;
    end else if (e2_push & (e2_queue == op_queue)) begin
      tag_newest[0] <= e2_push_base;
    end else begin
      tag_newest[0] <= st_newest;
    end
    for (i = 0; i < 5; i = i + 1) begin
      if (e2_push & (e2_queue == tag_queue[i])) begin
        tag_newest[i+1] <= e2_push_base;
      end else begin
        tag_newest[i+1] <= tag_newest[i];
      end
    end
  end

  assign ret_valid = tag_valid[5];
  assign ret_queue = tag_queue[5];
  assign ret_slot  = tag_slot[5];

endmodule
