// ============================================================================
// pcp_qst.v : per-queue state, enqueue and dequeue tables
// ============================================================================

module pcp_qst (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         init_active,
  input  wire [6:0]   init_addr,

  input  wire         e1_valid,
  input  wire [6:0]   e1_queue,
  input  wire         e2_valid,
  input  wire [6:0]   e2_queue,
  input  wire [15:0]  e2_ptr,
  input  wire         e2_close,
  input  wire         e2_open,
  input  wire [63:0]  e2_word,
  input  wire [46:0]  e2_old,
  output wire [127:0] open_queues,

  input  wire         d0_valid,
  input  wire [6:0]   d0_queue,
  input  wire         d1_valid,
  input  wire [6:0]   d1_queue,
  output wire         d1_claim,

  input  wire         op_open_read,
  input  wire [6:0]   op_open_queue,
  output wire         open_free,
  input  wire [6:0]   r0_queue,
  input  wire [6:0]   r1_queue,
  input  wire         r1_driven,
  output wire [46:0]  open_word_r1,
  output wire         r1_link_a,

  input  wire [127:0] pq_full,
  output reg  [127:0] elig_slot,
  output reg  [127:0] elig_open,
  output reg  [127:0] rd_useful,
  output wire         enc_pend_valid,
  output wire [6:0]   enc_pend_queue,

  input  wire         op_valid,
  input  wire [6:0]   op_queue,
  input  wire         op_reqdrv,
  input  wire         op_same,
  input  wire         op_uses_bus,
  output wire         st_hk,
  output wire         st_nk,
  output wire         st_hs,
  output wire [3:0]   st_exp,
  output wire         st_flight,
  output wire         st_flight_slot,
  output wire         st_far,
  output wire         st_hl,
  output wire         st_ld,
  output wire         st_next_in,
  output wire [15:0]  st_newest,
  input  wire         op_new_hk,
  input  wire         op_new_nk,
  input  wire         op_new_hs,
  input  wire         op_new_hx,
  input  wire [3:0]   op_new_exp,
  input  wire         op_new_far,
  input  wire         op_new_hl,
  input  wire         op_new_ld,
  input  wire         op_fetch,
  input  wire         op_fetch_slot,
  output wire         op_cancel,

  input  wire         e2_room,
  output wire         ct_go,

  output wire         sw_valid,
  output wire         sw_slot,
  output wire         wq_push,
  output wire [63:0]  closed_word,

  input  wire         ret_valid,
  input  wire [6:0]   ret_queue,
  input  wire         ret_slot,
  input  wire         chain_go,
  input  wire         chain_far,
  output wire         chain_block,

  input  wire         snap_req,
  input  wire [6:0]   snap_queue,
  output reg  [6:0]   snap_held,
  input  wire [3:0]   snap_pending,
  output reg          snap_done,
  output reg  [16:0]  snap_enq,
  output reg  [16:0]  snap_deq,
  output wire         snap_force
);

  // ==========================================================================
  // Per-queue state
  // ==========================================================================

  // Field positions in each queue's state word
  localparam HK   = 0;
  localparam NK   = 1;
  localparam HS   = 2;
  localparam HX   = 3;
  localparam EXP  = 4;
  localparam OPEN = 8;
  localparam HL   = 9;
  localparam FAR  = 10;
  localparam LD   = 11;
  localparam WIDTH = 12;

  // The words carry no reset. Table initialization writes every one of them
  // with zero before any reader looks at them.
  wire [WIDTH-1:0] state  [0:127];
  wire [15:0]      newest [0:127];
  reg  [127:0]     flight_v;
  reg  [127:0]     flight_slot_v;

  // ==========================================================================
  // State commit
  // ==========================================================================

  // Every write of the per-queue state (state word, newest base, fetch in
  // flight) is formed in E2 or R2 and registered here, and lands one cycle
  // later. Each queue's select is one gate from two decoded groups (queue
  // bits 6:3 with the write folded in, and bits 2:0), so that no decision
  // logic drives the 128 queues. Readers take a write still held here.
  reg              c_enc_valid;
  reg  [6:0]       c_enc_queue;
  reg  [WIDTH-1:0] c_enc_word;
  reg  [15:0]      c_enc_high;
  reg  [15:0]      c_open_high;
  reg  [15:0]      c_push_high;
  reg  [7:0]       c_enc_low;
  reg              c_push;
  reg  [15:0]      c_push_base;

  reg              c_ref_valid;
  reg  [6:0]       c_op_queue;
  reg  [WIDTH-1:0] c_ref_word;
  reg  [15:0]      c_ref_high;
  reg  [15:0]      c_set_high;
  reg  [7:0]       c_op_low;
  reg              c_set;
  reg              c_set_slot;
  reg              c_append;

  assign enc_pend_valid = c_append;
  assign enc_pend_queue = c_enc_queue;

  // ==========================================================================
  // Refill eligibility
  // ==========================================================================

  reg head_avail;
  reg head_left;

  always @(*) begin : eligibility
    integer q;
    for (q = 0; q < 128; q = q + 1) begin
      head_avail   = ~(flight_v[q] & (flight_slot_v[q] == state[q][HS]));
      head_left    = ~state[q][HK] & state[q][HL];
      elig_open[q] = head_left & ~pq_full[q];
      elig_slot[q] = state[q][HK] & head_avail &
                     ((~state[q][HX] & ~pq_full[q]) |
                      (state[q][HX] & (state[q][NK] | ~state[q][FAR])) |
                      (~state[q][NK] & state[q][FAR]));
      rd_useful[q] = head_left | (state[q][HK] & head_avail);
    end
  end

  // ==========================================================================
  // State reads
  // ==========================================================================

  // The append's state is read in E1, taking the commit that lands at the
  // same edge. The refill's is read in R0 and kept current through R1 the
  // same way, because its queue is known a cycle earlier and the read trees
  // span all 128 queues. The commit of the next cycle is matched too and
  // taken in E2 or R2 from the commit registers.
  reg [WIDTH-1:0] e_base;
  reg             e_from_enc;
  reg             e_from_ref;
  reg [WIDTH-1:0] r1_state;
  reg             r1_flight;
  reg             r1_slot;
  reg [15:0]      r1_newest;
  reg [WIDTH-1:0] op_base;
  reg             op_from_enc;
  reg             op_from_ref;
  reg             op_flight_base;
  reg             op_slot_base;
  reg [15:0]      op_newest;

  wire             enc_write = init_active | e2_valid;
  wire [6:0]       enc_queue = init_active ? init_addr : e2_queue;

  wire e1_c_enc = c_enc_valid & (c_enc_queue == e1_queue);
  wire e1_c_ref = c_ref_valid & (c_op_queue == e1_queue);
  wire r1_c_enc = c_enc_valid & (c_enc_queue == r1_queue);
  wire r1_c_ref = c_ref_valid & (c_op_queue == r1_queue);
  wire r1_c_set = c_set & (c_op_queue == r1_queue);
  wire r1_c_far = c_push & (c_enc_queue == r1_queue);
  wire r1_ret   = ret_valid & (ret_queue == r1_queue);
  wire r0_c_enc = c_enc_valid & (c_enc_queue == r0_queue);
  wire r0_c_ref = c_ref_valid & (c_op_queue == r0_queue);
  wire r0_c_set = c_set & (c_op_queue == r0_queue);
  wire r0_c_far = c_push & (c_enc_queue == r0_queue);
  wire r0_ret   = ret_valid & (ret_queue == r0_queue);

  // E2 far-word push, decided with the close below
  wire e_far;

  always @(posedge clk) begin
    if (e1_c_enc) begin
      e_base <= c_enc_word;
    end else if (e1_c_ref) begin
      e_base <= c_ref_word;
    end else begin
      e_base <= state[e1_queue];
    end
    e_from_enc <= enc_write & (enc_queue == e1_queue);
    e_from_ref <= op_valid & (op_queue == e1_queue);

    if (r0_c_enc) begin
      r1_state <= c_enc_word;
    end else if (r0_c_ref) begin
      r1_state <= c_ref_word;
    end else begin
      r1_state <= state[r0_queue];
    end
    if (r0_ret) begin
      r1_flight <= 1'b0;
    end else if (r0_c_set) begin
      r1_flight <= 1'b1;
    end else begin
      r1_flight <= flight_v[r0_queue];
    end
    if (~r0_ret & r0_c_set) begin
      r1_slot <= c_set_slot;
    end else begin
      r1_slot <= flight_slot_v[r0_queue];
    end
    if (r0_c_far) begin
      r1_newest <= c_push_base;
    end else begin
      r1_newest <= newest[r0_queue];
    end

    if (r1_c_enc) begin
      op_base <= c_enc_word;
    end else if (r1_c_ref) begin
      op_base <= c_ref_word;
    end else begin
      op_base <= r1_state;
    end
    op_from_enc <= enc_write & (enc_queue == r1_queue);
    op_from_ref <= op_valid & (op_queue == r1_queue);

    if (r1_ret) begin
      op_flight_base <= 1'b0;
    end else if (r1_c_set) begin
      op_flight_base <= 1'b1;
    end else begin
      op_flight_base <= r1_flight;
    end
    if (~r1_ret & r1_c_set) begin
      op_slot_base <= c_set_slot;
    end else begin
      op_slot_base <= r1_slot;
    end

    if (e_far & (e2_queue == r1_queue)) begin
      op_newest <= e2_old[15:0];
    end else if (r1_c_far) begin
      op_newest <= c_push_base;
    end else begin
      op_newest <= r1_newest;
    end
  end

  // An append and a refill of one queue in one cycle leave only the merged
  // word on the encoder's bus, so the encoder's commit goes first.
  wire [WIDTH-1:0] e_state  = e_from_enc ? c_enc_word :
                              ((e_from_ref & c_ref_valid) ? c_ref_word : e_base);
  wire [WIDTH-1:0] op_state = op_from_enc ? c_enc_word :
                              ((op_from_ref & c_ref_valid) ? c_ref_word : op_base);
  wire             op_fresh = op_from_ref & c_set;

  // Next word closed or loaded, formed for each source of the state, so that
  // R2's choice of its second word waits for no gate after the forwarding
  wire next_in_enc  = c_enc_word[NK] | c_enc_word[LD];
  wire next_in_ref  = c_ref_word[NK] | c_ref_word[LD];
  wire next_in_base = op_base[NK] | op_base[LD];

  // Slot whose next base a link read of the R1 queue would use, from the
  // state read in R0. A later write of the queue's state can change it, and
  // the refill then takes the look-up as a hit.
  assign r1_link_a      = (r1_state[NK] == r1_state[HS]);

  assign st_hk          = op_state[HK];
  assign st_nk          = op_state[NK];
  assign st_hs          = op_state[HS];
  assign st_exp         = op_state[EXP +: 4];
  assign st_far         = op_state[FAR];
  assign st_hl          = op_state[HL];
  assign st_ld          = op_state[LD];
  assign st_next_in     = op_from_enc ? next_in_enc :
                          ((op_from_ref & c_ref_valid) ? next_in_ref : next_in_base);
  assign st_flight      = op_fresh | op_flight_base;
  assign st_flight_slot = op_fresh ? c_set_slot : op_slot_base;
  assign st_newest      = op_newest;

  // ==========================================================================
  // Append and close
  // ==========================================================================

  wire       e_hk   = e_state[HK];
  wire       e_nk   = e_state[NK];
  wire       e_hs   = e_state[HS];
  wire       e_hx   = e_state[HX];
  wire [3:0] e_exp  = e_state[EXP +: 4];
  wire       e_far0 = e_state[FAR];
  wire       e_ld   = e_state[LD];
  wire [3:0] e_otot = e2_open ? ({1'b0, e2_old[18:16]} + 4'd1) : 4'd0;

  // Whether the head has caught up with the open word is compared for each
  // source of the state and chosen with it, to keep the compare off the
  // path from the commit registers.
  wire caught_enc  = (c_enc_word[EXP +: 4] == e_otot);
  wire caught_ref  = (c_ref_word[EXP +: 4] == e_otot);
  wire caught_base = (e_base[EXP +: 4] == e_otot);
  wire e_caught    = e_from_enc ? caught_enc :
                     ((e_from_ref & c_ref_valid) ? caught_ref : caught_base);
  wire e_drop   = e2_valid & e2_close & ~e_hk & e_caught;
  wire e_head   = e2_valid & e2_close & ~e_hk & ~e_caught;
  wire e_next   = e2_valid & e2_close & e_hk & ~e_nk & ~e_far0;
  assign e_far  = e2_valid & e2_close & e_hk & (e_nk | e_far0);

  assign closed_word = {1'b1, e2_ptr, e2_old};
  assign sw_valid    = e_head | e_next;
  assign sw_slot     = e_head ? e_hs : ~e_hs;
  assign wq_push     = e_far;

  // Cut-through
  // A refill of the same queue in this cycle already carries the new pointer
  // (it reads the E2 word), so the cut-through stands aside for it.
  wire same      = op_valid & op_same;
  wire ct_want   = e2_valid & ~same & e2_room & ~e_hk & e_caught;
  wire op_bus    = op_valid & op_uses_bus & (op_queue[6] == e2_queue[6]);

  assign op_cancel = op_bus & ~op_reqdrv & ct_want;
  assign ct_go     = ct_want & ~(op_bus & op_reqdrv);

  wire op_eff = op_valid & ~op_cancel;

  wire [3:0] otot_next = {1'b0, e2_word[18:16]} + 4'd1;

  // Fields after the append alone
  // The cut-through's go arrives last, so both of its outcomes are formed.
  wire       a_hk   = e_head | (e_hk & ~e_drop);
  wire       a_nk   = e_next | e_nk;
  wire       a_hx   = e_hx & ~e_drop & ~e_head;
  wire [3:0] a_stay = e_drop ? 4'd0 : e_exp;
  wire [3:0] a_step = e_drop ? 4'd1 : (e_exp + 4'd1);
  wire       a_left = ct_go ? (a_step < otot_next) : (a_stay < otot_next);
  wire [3:0] a_exp  = ct_go ? a_step : a_stay;

  // Fields after the append merged with a refill of the same queue
  reg       m_hk;
  reg       m_nk;
  reg       m_hs;
  reg       m_hx;
  reg [3:0] m_exp;
  reg       m_far;
  reg       m_hl;
  reg       m_ld;

  // A loaded next word implies far words and a closed head, so the first two
  // merges, which need neither, clear the bit.
  always @(*) begin
    m_hk  = a_hk;
    m_nk  = a_nk;
    m_hs  = e_hs;
    m_hx  = a_hx;
    m_exp = a_exp;
    m_far = e_far0 | e_far;
    m_hl  = a_left;
    m_ld  = e_ld;
    if (same & ~e_drop) begin
      if (e_head) begin
        m_hk  = 1'b1;
        m_nk  = 1'b0;
        m_hs  = e_hs;
        m_exp = op_new_exp;
        m_hx  = (op_new_exp == e_otot);
        m_far = 1'b0;
        m_ld  = 1'b0;
      end else if (e_next & ~op_new_hk) begin
        m_hk  = 1'b1;
        m_nk  = 1'b0;
        m_hs  = ~e_hs;
        m_exp = op_new_exp;
        m_hx  = (op_new_exp == e_otot);
        m_far = 1'b0;
        m_ld  = 1'b0;
      end else begin
        m_hk  = op_new_hk;
        m_nk  = op_new_nk | e_next;
        m_hs  = op_new_hs;
        m_exp = op_new_exp;
        m_hx  = op_new_hx;
        m_far = op_new_far | e_far;
        m_hl  = op_new_hl;
        m_ld  = op_new_ld;
      end
    end
  end

  // ==========================================================================
  // State write buses
  // ==========================================================================

  // One bus carries the encoder's word (merged with a same-queue refill, or
  // zero during initialization), the other the refill engine's word.
  wire [WIDTH-1:0] enc_word  = init_active ? {WIDTH{1'b0}} :
                               {m_ld, m_far, m_hl, 1'b1, m_exp, m_hx, m_hs, m_nk, m_hk};

  wire             ref_write = op_eff & ~same;
  wire [WIDTH-1:0] ref_word  = {op_new_ld, op_new_far, op_new_hl, 1'b1, op_new_exp,
                                op_new_hx, op_new_hs, op_new_nk, op_new_hk};

  wire             fetch_issue = op_eff & op_fetch;

  always @(posedge clk) begin : commit
    integer i;
    if (reset) begin
      c_enc_valid <= 1'b0;
      c_append    <= 1'b0;
      c_push      <= 1'b0;
      c_ref_valid <= 1'b0;
      c_set       <= 1'b0;
      c_enc_high  <= 16'd0;
      c_open_high <= 16'd0;
      c_push_high <= 16'd0;
      c_ref_high  <= 16'd0;
      c_set_high  <= 16'd0;
    end else begin
      c_enc_valid <= enc_write;
      c_append    <= e2_valid & ~init_active;
      c_push      <= e_far;
      c_ref_valid <= ref_write;
      c_set       <= fetch_issue;
      for (i = 0; i < 16; i = i + 1) begin
        c_enc_high[i]  <= enc_write & (enc_queue[6:3] == i[3:0]);
        c_open_high[i] <= e2_valid & ~init_active & (e2_queue[6:3] == i[3:0]);
        c_push_high[i] <= e_far & (e2_queue[6:3] == i[3:0]);
        c_ref_high[i]  <= ref_write & (op_queue[6:3] == i[3:0]);
        c_set_high[i]  <= fetch_issue & (op_queue[6:3] == i[3:0]);
      end
    end
    for (i = 0; i < 8; i = i + 1) begin
      c_enc_low[i] <= (enc_queue[2:0] == i[2:0]);
      c_op_low[i]  <= (op_queue[2:0] == i[2:0]);
    end
    c_enc_queue <= enc_queue;
    c_enc_word  <= enc_word;
    c_push_base <= e2_old[15:0];
    c_op_queue  <= op_queue;
    c_ref_word  <= ref_word;
    c_set_slot  <= op_fetch_slot;
  end

  // A chained link read writes the next-closed and far-words bits of its
  // queue directly as its return lands. It is issued only while no commit
  // of the queue is held here, so the two never meet.
  assign chain_block = (c_enc_valid & (c_enc_queue == ret_queue)) |
                       (c_ref_valid & (c_op_queue == ret_queue)) |
                       (c_set & (c_op_queue == ret_queue));

  genvar g;
  generate
    for (g = 0; g < 128; g = g + 1) begin : g_state
      wire             enc_hit   = c_enc_high[g/8] & c_enc_low[g%8];
      wire             ref_hit   = c_ref_high[g/8] & c_op_low[g%8];
      wire             chain_hit = chain_go & (ret_queue == g);
      wire             gclk;
      wire             link_gclk;
      reg  [WIDTH-3:0] word;
      reg  [1:0]       link;

      pcp_icg u_icg (
        .clk     (clk),
        .en      (enc_hit | ref_hit),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        word <= enc_hit ? {c_enc_word[LD], c_enc_word[HL:HS], c_enc_word[HK]} :
                          {c_ref_word[LD], c_ref_word[HL:HS], c_ref_word[HK]};
      end

      pcp_icg u_link_icg (
        .clk     (clk),
        .en      (enc_hit | ref_hit | chain_hit),
        .test_en (scan_en),
        .gclk    (link_gclk)
      );

      always @(posedge link_gclk) begin
        if (enc_hit) begin
          link <= {c_enc_word[FAR], c_enc_word[NK]};
        end else if (ref_hit) begin
          link <= {c_ref_word[FAR], c_ref_word[NK]};
        end else begin
          link <= {chain_far, 1'b1};
        end
      end

      // The encoder reads the open bit in E0, before the commit lands
      assign state[g]       = {word[9], link[1], word[8:1], link[0], word[0]};
      assign open_queues[g] = state[g][OPEN] | (c_open_high[g/8] & c_enc_low[g%8]);
    end
  endgenerate

  // ==========================================================================
  // Newest word sent to the link memory
  // ==========================================================================

  // Written at every push, and read only while the queue has far words, so
  // it needs no initialization.
  generate
    for (g = 0; g < 128; g = g + 1) begin : g_newest
      wire       gclk;
      reg [15:0] base;

      pcp_icg u_icg (
        .clk     (clk),
        .en      (c_push_high[g/8] & c_enc_low[g%8]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        base <= c_push_base;
      end

      assign newest[g] = base;
    end
  endgenerate

  // ==========================================================================
  // Link fetches in flight
  // ==========================================================================

  always @(posedge clk) begin : flight
    integer q;
    for (q = 0; q < 128; q = q + 1) begin
      if (init_active & (init_addr == q[6:0])) begin
        flight_v[q] <= 1'b0;
      end else begin
        if (ret_valid & (ret_queue == q[6:0])) begin
          flight_v[q] <= chain_go;
          if (chain_go) begin
            flight_slot_v[q] <= ~ret_slot;
          end
        end else if (c_set_high[q/8] & c_op_low[q%8]) begin
          flight_v[q]      <= 1'b1;
          flight_slot_v[q] <= c_set_slot;
        end
      end
    end
  end

  // ==========================================================================
  // Enqueue-state table
  // ==========================================================================

  // Read port order: request claim, snapshot, refill of an open head
  reg        snap_wait;
  wire       snap_go = snap_wait & ~d0_valid;

  assign open_free = ~d0_valid & ~snap_wait;

  wire       es_ren   = d0_valid | snap_go | (op_open_read & open_free);
  wire [6:0] es_raddr = d0_valid ? d0_queue : (snap_go ? snap_held : op_open_queue);
  wire [63:0] es_rdata;

  wire        es_wen   = init_active | e2_valid;
  wire [6:0]  es_waddr = init_active ? init_addr : e2_queue;
  wire [63:0] es_wdata = init_active ? 64'd0 : e2_word;

  pcp_rf2p #(
    .DEPTH (128),
    .WIDTH (64),
    .ABITS (7)
  ) u_enq_state (
    .clk   (clk),
    .ren   (es_ren),
    .raddr (es_raddr),
    .rdata (es_rdata),
    .wen   (es_wen),
    .waddr (es_waddr),
    .wdata (es_wdata)
  );

  // Same-edge write forwarding
  reg        es_fwd;
  reg [63:0] es_fwd_word;
  reg        es_inc;

  always @(posedge clk) begin
    es_fwd      <= e2_valid & (e2_queue == es_raddr);
    es_fwd_word <= e2_word;
    es_inc      <= e1_valid & (e1_queue == d0_queue);
  end

  wire [63:0] es_word = es_fwd ? es_fwd_word : es_rdata;

  // A request-driven refill reads one cycle after its request, so the open
  // word that the request read is held for it, taking an append that lands
  // meanwhile.
  reg [46:0] es_hold;

  always @(posedge clk) begin
    es_hold <= (e2_valid & (e2_queue == d1_queue)) ? e2_word[46:0] : es_word[46:0];
  end

  wire [46:0] es_open = r1_driven ? es_hold : es_word[46:0];

  assign open_word_r1 = (e2_valid & (e2_queue == r1_queue)) ? e2_word[46:0] : es_open;

  // ==========================================================================
  // Dequeue-state table
  // ==========================================================================

  wire        ds_ren   = d0_valid | snap_go;
  wire [6:0]  ds_raddr = d0_valid ? d0_queue : snap_held;

  // Only the 17-bit claim count is kept in each entry
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] ds_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  reg         ds_fwd;
  reg  [16:0] ds_fwd_count;

  // Claim check
  // The enqueue count seen by a request counts every append accepted at an
  // earlier edge; the E1 append is added here, the E0 one is not. Both
  // counts come from the macros late in the cycle, so the count plus one is
  // compared without an adder: E + 1 differs from E exactly in the bits up
  // to and including its lowest zero.
  wire [16:0] enq_count  = es_word[63:47];
  wire [16:0] claimed    = ds_fwd ? ds_fwd_count : ds_rdata[16:0];
  wire [16:0] claim_next = claimed + 17'd1;
  wire [16:0] carry_mask;

  assign carry_mask[0] = 1'b1;

  genvar gm;
  generate
    for (gm = 1; gm < 17; gm = gm + 1) begin : g_mask
      assign carry_mask[gm] = &enq_count[gm-1:0];
    end
  endgenerate

  wire same_count = (enq_count == claimed);
  wire next_count = ((enq_count ^ claimed) == carry_mask);

  assign d1_claim = d1_valid & ~(es_inc ? next_count : same_count);

  wire        ds_wen   = init_active | d1_claim;
  wire [6:0]  ds_waddr = init_active ? init_addr : d1_queue;
  wire [63:0] ds_wdata = init_active ? 64'd0 : {47'd0, claim_next};

  pcp_rf2p #(
    .DEPTH (128),
    .WIDTH (64),
    .ABITS (7)
  ) u_deq_state (
    .clk   (clk),
    .ren   (ds_ren),
    .raddr (ds_raddr),
    .rdata (ds_rdata),
    .wen   (ds_wen),
    .waddr (ds_waddr),
    .wdata (ds_wdata)
  );

  always @(posedge clk) begin
    ds_fwd       <= d1_claim & (d1_queue == ds_raddr);
    ds_fwd_count <= claim_next;
  end

  // ==========================================================================
  // Count snapshot
  // ==========================================================================

  reg        snap_read;
  reg        snap_sum;
  reg [4:0]  snap_age;
  reg [16:0] snap_claimed;
  reg [16:0] snap_enqueued;

  // A request that replaces a waiting one keeps its age, so that the wait
  // is counted from the older request and never restarts. A replaced
  // snapshot already being read is dropped, and only the newest one is
  // answered.
  wire snap_fresh = ~snap_wait | snap_go;

  always @(posedge clk) begin
    if (reset) begin
      snap_wait <= 1'b0;
      snap_read <= 1'b0;
      snap_sum  <= 1'b0;
      snap_done <= 1'b0;
      snap_age  <= 5'd0;
      snap_enq  <= 17'd0;
      snap_deq  <= 17'd0;
      snap_held <= 7'd0;
    end else begin
      snap_read <= snap_go & ~snap_req;
      snap_sum  <= snap_read & ~snap_req;
      snap_done <= snap_sum & ~snap_req;
      if (snap_req) begin
        snap_wait <= 1'b1;
        snap_held <= snap_queue;
      end else if (snap_go) begin
        snap_wait <= 1'b0;
      end
      if (snap_req & snap_fresh) begin
        snap_age <= 5'd0;
      end else if (snap_wait & ~snap_age[4]) begin
        snap_age <= snap_age + 5'd1;
      end
      if (snap_sum) begin
        snap_enq <= snap_enqueued;
        snap_deq <= snap_claimed - {13'd0, snap_pending};
      end
    end
  end

  // The counts are taken in one cycle and subtracted in the next, with the
  // decoder's count of pending claims, registered for the cycle of the read
  always @(posedge clk) begin
    if (snap_read) begin
      snap_enqueued <= es_word[63:47];
      snap_claimed  <= claimed;
    end
  end

  // Under back-to-back requests the read ports never idle, so after 16
  // cycles the dequeue port is held off for one request to free a cycle.
  assign snap_force = snap_wait & snap_age[4];

endmodule
