// ============================================================================
// pcp_dec.v : decoder, refill, prefetch queues and answers
// ============================================================================

module pcp_dec #(
  parameter PIPE           = 0,
  parameter PREFETCH_DEPTH = 2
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
  input  wire [46:0]  open_word_r1,

  input  wire [127:0] elig_slot,
  input  wire [127:0] elig_open,
  input  wire [127:0] rd_useful,
  output wire [127:0] pq_full,

  output reg          op_valid,
  output reg  [6:0]   op_queue,
  output reg          op_reqdrv,
  output wire         op_uses_bus,
  input  wire         st_hk,
  input  wire         st_nk,
  input  wire         st_hs,
  input  wire [3:0]   st_exp,
  input  wire         st_flight,
  input  wire         st_flight_slot,
  input  wire         st_far,
  input  wire         st_hl,
  input  wire [15:0]  st_newest,
  output reg          op_new_hk,
  output reg          op_new_nk,
  output reg          op_new_hs,
  output reg          op_new_hx,
  output reg  [3:0]   op_new_exp,
  output reg          op_new_far,
  output reg          op_new_hl,
  output wire         op_retire,
  output wire         op_fetch,
  output wire         op_fetch_slot,
  output wire [15:0]  look_addr,
  input  wire         look_hit,
  input  wire         op_cancel,

  input  wire         e1_valid,
  input  wire [6:0]   e1_queue,
  input  wire         e2_valid,
  input  wire [6:0]   e2_queue,
  input  wire [15:0]  e2_ptr,
  input  wire         e2_close,
  input  wire [46:0]  e2_word,
  output wire         e2_room,
  input  wire         ct_go,

  output wire         rd_valid,
  output wire [6:0]   rd_queue,
  output wire         rd_driven,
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
  output reg  [62:0]  ret_word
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

  // D2
  reg       d2_valid;
  reg [6:0] d2_queue;
  reg [1:0] d2_kind;

  always @(posedge clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_any;
    end
    d2_queue <= d1_q;
    d2_kind  <= d1_kind;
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
  wire [127:0]  pops;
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

  // Prefetch-queue write stage, one per bank
  reg [1:0]          w_live;
  reg [1:0]          w_init;
  reg [5:0]          w_queue  [0:1];
  reg [63:0]         w_select [0:1];
  reg [DEPTH-1:0]    w_write  [0:1];
  reg [16*DEPTH-1:0] w_data   [0:1];
  reg [PW:0]         w_load   [0:1];

  wire [127:0] candidates;

  // A prefetch-queue write still in the write stage counts as held, and its
  // pointer is answered straight from that stage.
  wire        p_wlive = w_live[p_queue[6]] & (w_queue[p_queue[6]] == p_queue[5:0]);
  wire        p_empty = pq_empty[p_queue];

  wire p_has    = ~p_empty | p_wlive;
  wire p_ptr    = p_valid & (p_kind == KIND_PTR);
  wire p_pop    = p_ptr & p_has;
  wire p_wait   = p_ptr & ~p_has;
  wire p_answer = p_valid & ~p_wait;

  wire [3:0] fifo_push_index = fifo_count - {3'd0, p_answer};

  // Answer read: the queue's entries first, then the oldest of them
  wire [16*DEPTH-1:0] p_entries = entries_of[p_queue];
  wire [16*DEPTH-1:0] p_written = w_data[p_queue[6]];
  wire [PW-1:0]       p_read    = read_ptr[p_queue][PW-1:0];
  wire [15:0]         p_stored  = p_entries[16*p_read +: 16];
  wire [15:0]         p_passed  = p_written[16*p_read +: 16];
  wire [15:0]         p_head    = p_empty ? p_passed : p_stored;

  always @(posedge clk) begin : fifo_update
    integer i;
    if (reset) begin
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= fifo_count + {3'd0, d2_valid} - {3'd0, p_answer};
    end
    for (i = 0; i < FIFO; i = i + 1) begin
      if (d2_valid & (fifo_push_index == i[3:0])) begin
        fifo_queue[i] <= d2_queue;
        fifo_kind[i]  <= d2_kind;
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
  wire         fifo_drains = (fifo_count == {3'd0, p_answer});

  genvar gh;
  generate
    for (gh = 0; gh < 128; gh = gh + 1) begin : g_hot
      assign hot_second[gh] = (fifo_queue[1] == gh) & (fifo_kind[1] == KIND_PTR);
      assign hot_pushed[gh] = d2_valid & (d2_queue == gh) & (d2_kind == KIND_PTR);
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
  wire [3:0] in_flight = fifo_count + {3'd0, dq_valid} + {3'd0, d1_any} + {3'd0, d2_valid};

  always @(posedge clk) begin
    if (hold) begin
      deq_ready <= 1'b0;
    end else begin
      deq_ready <= ~snap_force & (in_flight <= FIFO - 2);
    end
  end

  // Claims not yet answered, for the count snapshot
  always @(*) begin : pending_count
    integer i;
    snap_pending = {3'd0, d2_valid & (d2_kind == KIND_PTR) & (d2_queue == snap_held)};
    for (i = 0; i < FIFO; i = i + 1) begin
      if ((i < fifo_count) & (fifo_kind[i] == KIND_PTR) & (fifo_queue[i] == snap_held)) begin
        snap_pending = snap_pending + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Refill select (R0)
  // ==========================================================================

  reg        r1_valid;
  reg        r1_reqdrv;
  reg        r1_open;

  // A request drives the refill only when the prefetch queue cannot cover it
  // after the claims ahead of it
  reg [3:0] ahead;

  always @(*) begin : ahead_count
    integer i;
    ahead = {3'd0, d1_valid & (d1_q == d0_queue)};
    ahead = ahead + {3'd0, d2_valid & (d2_kind == KIND_PTR) & (d2_queue == d0_queue)};
    for (i = 0; i < FIFO; i = i + 1) begin
      if ((i < fifo_count) & (fifo_kind[i] == KIND_PTR) & (fifo_queue[i] == d0_queue)) begin
        ahead = ahead + 4'd1;
      end
    end
  end

  // An append still in E1 or E2 counts as refill work: its cut-through can
  // lose the write bus, and then only a refill that reads the enqueue-state
  // table reaches it, which background refills cannot do under full traffic.
  wire in_encoder = (e1_valid & (e1_queue == d0_queue)) | (e2_valid & (e2_queue == d0_queue));
  // Occupancy from the empty and full flags, exact up to a depth of two and
  // rounded down above, which only lets a request drive its refill sooner
  wire [3:0] occ_d = pq_empty[d0_queue] ? 4'd0 : (pq_full[d0_queue] ? DEPTH[3:0] : 4'd1);

  wire driven     = d0_valid & (rd_useful[d0_queue] | in_encoder) & (occ_d <= ahead);

  // Refill pick
  // The round robin picks one cycle ahead of the read. A queue that a
  // request, the pick or a read may be refilling is left out, so that the
  // picked queue is never refilled twice at once, and so is the queue in
  // R2, whose state is not yet written.
  reg         pk_valid;
  reg         pk_turn;
  reg  [6:0]  pk_queue;
  reg [127:0] busy;

  always @(*) begin : busy_queues
    integer q;
    for (q = 0; q < 128; q = q + 1) begin
      busy[q] = (d0_valid & (d0_queue == q[6:0])) |
                (pk_valid & (pk_queue == q[6:0])) |
                (r1_valid & (r1_queue == q[6:0])) |
                (op_valid & (op_queue == q[6:0]));
    end
  end

  assign candidates = (elig_slot | (open_free ? elig_open : 128'd0)) & ~busy & {128{~init_active}};

  // The queue of a waiting answer goes ahead of the round robin
  wire urgent = p_wait & candidates[p_queue];
  wire         bg_found;
  wire [6:0]   bg_queue;

  pcp_pick u_pick (
    .clk      (clk),
    .reset    (reset),
    .request  (candidates),
    .grant    (~driven & pk_valid & pk_turn),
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
  wire       r0_valid = ~init_active & (driven | pk_valid);
  wire [6:0] r0_queue = driven ? d0_queue : pk_queue;
  wire       r0_open  = driven | open_free;

  assign op_open_read  = pk_valid;
  assign op_open_queue = pk_queue;
  assign rd_valid      = r0_valid;
  assign rd_queue      = r0_queue;
  assign rd_driven     = driven;

  // ==========================================================================
  // Refill read (R1)
  // ==========================================================================

  // Prefetch-queue pointers of the R1 queue as they stand after this edge
  reg  [PW:0] op_read;
  reg  [PW:0] op_write;
  wire [PW:0] r1_read  = read_ptr[r1_queue];
  wire        r1_pop   = pops[r1_queue];
  wire        r1_wsel  = w_select[r1_queue[6]][r1_queue[5:0]];

  always @(posedge clk) begin
    op_read  <= r1_pop ? advance(r1_read, 4'd1) : r1_read;
    op_write <= r1_wsel ? w_load[r1_queue[6]] : write_ptr[r1_queue];
  end

  reg [62:0] r2_word_a;
  reg [62:0] r2_word_b;
  reg [46:0] r2_open;
  reg        r2_open_ok;

  // A refill for a waiting answer keeps the prefetch-queue bus against a
  // cut-through, as a request's own refill does, so that appends to other
  // queues of its bank cannot cancel it again and again.
  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      op_valid <= r1_valid;
    end
    r1_queue   <= r0_queue;
    r1_reqdrv  <= driven | ~pk_turn;
    r1_open    <= r0_open;
    op_queue   <= r1_queue;
    op_reqdrv  <= r1_reqdrv;
    r2_open_ok <= r1_open;
    r2_word_a  <= word_a;
    r2_word_b  <= word_b;
    r2_open    <= open_word_r1;
  end

  // ==========================================================================
  // Expansion (R2)
  // ==========================================================================

  function [15:0] run_pointer;
    input [15:0] base;
    input [27:0] offsets;
    input [3:0]  index;
    reg   [3:0]  offset;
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
      run_pointer = base + {{12{offset[3]}}, offset};
    end
  endfunction

  function [3:0] smaller;
    input [3:0] a;
    input [3:0] b;
    begin
      smaller = (a < b) ? a : b;
    end
  endfunction

  wire [62:0] head_word = st_hs ? r2_word_b : r2_word_a;
  wire [62:0] next_word = st_hs ? r2_word_a : r2_word_b;
  // A slot word is present unless it is the one still on its way from the
  // link memory
  wire        head_av   = ~(st_flight & (st_flight_slot == st_hs));
  wire        next_av   = ~(st_flight & (st_flight_slot != st_hs));

  // Open word, newest copy first
  wire        e2_same   = e2_valid & (e2_queue == op_queue);
  wire        e2_append = e2_same & ~e2_close;
  wire [46:0] open_word = e2_append ? e2_word : r2_open;
  wire        open_ok   = r2_open_ok | e2_append;

  // Room after this cycle's answer
  // A write still in the write stage is counted by taking its new pointer.
  wire        wlive_r = w_live[op_queue[6]] & (w_queue[op_queue[6]] == op_queue[5:0]);
  wire [PW:0] read_r  = op_read;
  wire [PW:0] write_r = wlive_r ? w_load[op_queue[6]] : op_write;
  wire [3:0]  occ_r   = occupancy(read_r, write_r);
  wire        pop_r   = p_pop & (p_queue == op_queue);
  wire [3:0]  room    = DEPTH[3:0] - (occ_r - {3'd0, pop_r});

  // First word: the head
  wire [46:0] first_word  = st_hk ? head_word[46:0] : open_word;
  wire        first_ok    = st_hk ? head_av : open_ok;
  wire [3:0]  first_count = {1'b0, first_word[18:16]} + 4'd1;
  wire [3:0]  first_left  = (first_ok & (first_count > st_exp)) ? (first_count - st_exp) : 4'd0;
  wire [3:0]  first_take  = smaller(room, first_left);
  wire [3:0]  first_done  = st_exp + first_take;
  wire        first_full  = st_hk & first_ok & (first_done == first_count);

  // Far words
  // The word after a fetched one is the open word exactly when the fetched
  // word is the newest closed word sent to the link memory.
  wire [15:0] look        = st_nk ? next_word[62:47] : head_word[62:47];
  wire        more_far    = (look != st_newest);

  wire        want_first  = st_hk & head_av & ~st_nk & st_far;
  wire        fetch_first = want_first & ~look_hit;
  wire        retire      = first_full & (st_nk | ~st_far | fetch_first);

  // Second word: the next word, or the open word when nothing lies between
  wire        second_next  = retire & st_nk;
  wire        second_open  = retire & ~st_nk & ~fetch_first;
  wire [46:0] second_word  = second_next ? next_word[46:0] : open_word;
  wire        second_ok    = (second_next & next_av) | (second_open & open_ok);
  wire [3:0]  second_count = {1'b0, second_word[18:16]} + 4'd1;
  wire [3:0]  second_take  = second_ok ? smaller(room - first_take, second_count) : 4'd0;

  wire        want_second  = second_next & next_av & st_far;
  wire        fetch_second = want_second & ~look_hit;
  wire        fetch        = fetch_first | fetch_second;
  wire [15:0] fetch_addr   = look;
  wire        fetch_slot   = fetch_first ? ~st_hs : st_hs;

  wire [3:0]  take = first_take + second_take;

  assign look_addr     = look;
  assign op_uses_bus   = (take != 4'd0);
  assign op_retire     = retire;
  assign op_fetch      = fetch;
  assign op_fetch_slot = fetch_slot;

  always @(*) begin
    if (~retire) begin
      op_new_hk  = st_hk;
      op_new_hs  = st_hs;
      op_new_nk  = st_nk | fetch_first;
      op_new_exp = first_done;
      op_new_hx  = first_full;
      op_new_far = fetch_first ? more_far : st_far;
      op_new_hl  = (~st_hk & open_ok) ? (first_done < first_count) : st_hl;
    end else if (second_next) begin
      op_new_hk  = 1'b1;
      op_new_hs  = ~st_hs;
      op_new_nk  = fetch_second;
      op_new_exp = second_take;
      op_new_hx  = next_av & (second_take == second_count);
      op_new_far = fetch_second ? more_far : st_far;
      op_new_hl  = st_hl;
    end else if (fetch_first) begin
      op_new_hk  = 1'b1;
      op_new_hs  = ~st_hs;
      op_new_nk  = 1'b0;
      op_new_exp = 4'd0;
      op_new_hx  = 1'b0;
      op_new_far = more_far;
      op_new_hl  = st_hl;
    end else begin
      op_new_hk  = 1'b0;
      op_new_hs  = st_hs;
      op_new_nk  = 1'b0;
      op_new_exp = second_take;
      op_new_hx  = 1'b0;
      op_new_far = 1'b0;
      op_new_hl  = open_ok ? (second_take < second_count) : 1'b1;
    end
  end

  // Expanded pointers, oldest first
  reg [16*DEPTH-1:0] expanded;
  reg [3:0]          slot_index;

  always @(*) begin : expansion
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i < first_take) begin
        slot_index = st_exp + i[3:0];
        expanded[16*i +: 16] = run_pointer(first_word[15:0], first_word[46:19], slot_index);
      end else begin
        slot_index = i[3:0] - first_take;
        expanded[16*i +: 16] = run_pointer(second_word[15:0], second_word[46:19], slot_index);
      end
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
  wire [PW:0] e1_read = read_ptr[e1_queue];
  wire        e1_pop  = pops[e1_queue];
  wire        e1_wsel = w_select[e1_queue[6]][e1_queue[5:0]];

  always @(posedge clk) begin
    e_read  <= e1_pop ? advance(e1_read, 4'd1) : e1_read;
    e_write <= e1_wsel ? w_load[e1_queue[6]] : write_ptr[e1_queue];
  end

  wire [PW:0] read_e  = e_read;
  wire [PW:0] write_e = wlive_e ? w_load[e2_queue[6]] : e_write;
  wire        pop_e   = p_pop & (p_queue == e2_queue);
  wire        full_e  = (read_e[PW] != write_e[PW]) & (read_e[PW-1:0] == write_e[PW-1:0]);

  assign e2_room = ~full_e | pop_e;

  wire bus_refill = op_eff & op_uses_bus;

  wire [16*DEPTH-1:0] ct_list = {{(16*DEPTH-16){1'b0}}, e2_ptr};

  // Each bus word is already rotated to the entry it lands in, so that an
  // entry loads straight from the bus.
  reg  [1:0]          bus_valid;
  reg  [6:0]          bus_queue [0:1];
  reg  [3:0]          bus_count [0:1];
  reg  [PW:0]         bus_start [0:1];
  reg  [16*DEPTH-1:0] bus_list  [0:1];
  reg  [16*DEPTH-1:0] bus_data  [0:1];
  reg  [DEPTH-1:0]    bus_write [0:1];
  reg  [3:0]          bus_index;
  reg  [3:0]          bus_offset;

  always @(*) begin : bus_select
    integer b;
    integer i;
    for (b = 0; b < 2; b = b + 1) begin
      if (bus_refill & (op_queue[6] == b[0])) begin
        bus_valid[b] = 1'b1;
        bus_queue[b] = op_queue;
        bus_count[b] = take;
        bus_start[b] = write_r;
        bus_list[b]  = expanded;
      end else begin
        bus_valid[b] = ct_go & (e2_queue[6] == b[0]);
        bus_queue[b] = e2_queue;
        bus_count[b] = 4'd1;
        bus_start[b] = write_e;
        bus_list[b]  = ct_list;
      end
      for (i = 0; i < DEPTH; i = i + 1) begin
        bus_offset = {{(4-PW){1'b0}}, bus_start[b][PW-1:0]};
        if (i[3:0] >= bus_offset) begin
          bus_index = i[3:0] - bus_offset;
        end else begin
          bus_index = i[3:0] + DEPTH[3:0] - bus_offset;
        end
        bus_write[b][i] = bus_valid[b] & (bus_index < bus_count[b]);
        bus_data[b][16*i +: 16] = bus_list[b][16*bus_index[2:0] +: 16];
      end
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
    integer q;
    for (b = 0; b < 2; b = b + 1) begin
      if (reset) begin
        w_live[b]   <= 1'b0;
        w_init[b]   <= 1'b0;
        w_select[b] <= 64'd0;
      end else begin
        w_live[b] <= bus_valid[b];
        w_init[b] <= init_active & (init_addr[6] == b[0]);
        for (q = 0; q < 64; q = q + 1) begin
          if (init_active) begin
            w_select[b][q] <= (init_addr == {b[0], q[5:0]});
          end else begin
            w_select[b][q] <= bus_valid[b] & (bus_queue[b][5:0] == q[5:0]);
          end
        end
      end
      w_queue[b] <= bus_queue[b][5:0];
      w_write[b] <= init_active ? {DEPTH{1'b0}} : bus_write[b];
      w_data[b]  <= bus_data[b];
      w_load[b]  <= init_active ? {(PW+1){1'b0}} : advance(bus_start[b], bus_count[b]);
    end
  end

  // ==========================================================================
  // Prefetch queues
  // ==========================================================================

  // Pointers and entries carry no reset. Initialization writes both pointers
  // of every queue with zero, and an entry is read only after it is written.
  genvar gq;
  genvar gi;
  generate
    for (gq = 0; gq < 128; gq = gq + 1) begin : g_queue
      wire                select = w_select[gq/64][gq%64];
      wire                pop    = head_hot[gq] & (~pq_empty[gq] | select);

      assign pops[gq] = pop;
      reg  [PW:0]         read_index;
      reg  [PW:0]         write_index;
      wire [16*DEPTH-1:0] entries;

      wire        read_clk;
      wire        write_clk;

      pcp_icg u_read_icg (
        .clk     (clk),
        .en      (pop | (w_init[gq/64] & select)),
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
        read_index <= w_init[gq/64] ? {(PW+1){1'b0}} : advance(read_index, 4'd1);
      end

      always @(posedge write_clk) begin
        write_index <= w_load[gq/64];
      end

      assign pq_empty[gq] = (read_index == write_index);
      assign pq_full[gq]  = (read_index[PW] != write_index[PW]) &
                            (read_index[PW-1:0] == write_index[PW-1:0]);

      for (gi = 0; gi < DEPTH; gi = gi + 1) begin : g_entry
        wire        gclk;
        reg  [15:0] value;

        pcp_icg u_icg (
          .clk     (clk),
          .en      (select & w_write[gq/64][gi]),
          .test_en (scan_en),
          .gclk    (gclk)
        );

        always @(posedge gclk) begin
          value <= w_data[gq/64][16*gi +: 16];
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
  // edge after the request register loads, so the tag line is six deep.
  reg [5:0] tag_valid;
  reg [6:0] tag_queue [0:5];
  reg [5:0] tag_slot;

  always @(posedge clk) begin : link_tags
    integer i;
    if (reset) begin
      lmr_valid <= 1'b0;
      ev_lmr    <= 1'b0;
      tag_valid <= 6'd0;
    end else begin
      lmr_valid <= op_eff & fetch;
      ev_lmr    <= op_eff & fetch;
      tag_valid <= {tag_valid[4:0], op_eff & fetch};
    end
    lmr_addr     <= fetch_addr;
    tag_slot     <= {tag_slot[4:0], fetch_slot};
    tag_queue[0] <= op_queue;
    for (i = 1; i < 6; i = i + 1) begin
      tag_queue[i] <= tag_queue[i-1];
    end
    ret_word <= lmr_word[62:0];
  end

  assign ret_valid = tag_valid[5];
  assign ret_queue = tag_queue[5];
  assign ret_slot  = tag_slot[5];

endmodule
