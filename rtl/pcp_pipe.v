// ============================================================================
// pcp_pipe.v : one pipe, encoder to decoder for 128 queues
// ============================================================================

module pcp_pipe #(
  parameter PIPE           = 0,
  parameter PREFETCH_DEPTH = 2
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        scan_en,
  output wire        init_busy,

  input  wire        enq_valid,
  output reg         enq_ready,
  input  wire [7:0]  enq_queue,
  input  wire [15:0] enq_ptr,

  input  wire        deq_valid,
  output wire        deq_ready,
  input  wire [7:0]  deq_queue,
  output wire        deq_rsp_valid,
  output wire [15:0] deq_rsp_ptr,
  output wire        deq_rsp_empty,
  output wire        deq_rsp_error,

  output wire        lmw_valid,
  input  wire        lmw_ready,
  output wire [15:0] lmw_addr,
  output wire [63:0] lmw_word,

  output wire        lmr_valid,
  output wire [15:0] lmr_addr,
  input  wire [63:0] lmr_word,

  output wire        ev_enq,
  output wire        ev_enq_drop,
  output wire        ev_deq,
  output wire        ev_deq_error,
  output wire        ev_deq_empty,
  output reg         ev_lmw,
  output wire        ev_lmr,

  input  wire        snap_req,
  input  wire [6:0]  snap_queue,
  output wire        snap_done,
  output wire [16:0] snap_enq,
  output wire [16:0] snap_deq
);

  localparam BUFFER = 10;

  wire reset = rst | clear;

  // ==========================================================================
  // Table initialization
  // ==========================================================================

  reg       init_active;
  reg [6:0] init_addr;

  always @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_addr   <= 7'd0;
    end else if (init_active) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // Ports open at the edge that ends initialization
  wire hold = reset | (init_active & (init_addr != 7'd127));

  // ==========================================================================
  // Units
  // ==========================================================================

  wire         e1_valid;
  wire [6:0]   e1_queue;
  wire         e2_valid;
  wire [6:0]   e2_queue;
  wire [15:0]  e2_ptr;
  wire         e2_close;
  wire         e2_open;
  wire [63:0]  e2_word;
  wire [46:0]  e2_old;
  wire [127:0] open_queues;

  wire         d0_valid;
  wire [6:0]   d0_queue;
  wire         d1_valid;
  wire [6:0]   d1_queue;
  wire         d1_claim;

  wire         op_open_read;
  wire [6:0]   op_open_queue;
  wire         open_free;
  wire [6:0]   r1_queue;
  wire         r1_driven;
  wire [46:0]  open_word_r1;

  wire [127:0] pq_full;
  wire [127:0] elig_slot;
  wire [127:0] elig_open;
  wire [127:0] rd_useful;
  wire         enc_pend_valid;
  wire [6:0]   enc_pend_queue;

  wire         op_valid;
  wire [6:0]   op_queue;
  wire         op_reqdrv;
  wire         op_same;
  wire         op_uses_bus;
  wire         st_hk;
  wire         st_nk;
  wire         st_hs;
  wire [3:0]   st_exp;
  wire         st_flight;
  wire         st_flight_slot;
  wire         st_far;
  wire [15:0]  st_newest;
  wire         st_hl;
  wire         st_ld;
  wire         st_next_in;
  wire         op_new_hk;
  wire         op_new_nk;
  wire         op_new_hs;
  wire         op_new_hx;
  wire [3:0]   op_new_exp;
  wire         op_new_far;
  wire         op_new_hl;
  wire         op_new_ld;
  wire         op_retire;
  wire         op_retire_two;
  wire [15:0]  chain_addr;
  wire         chain_hit;
  wire         chain_block;
  wire         chain_go;
  wire         chain_far;
  wire         op_fetch;
  wire         op_fetch_slot;
  wire         op_cancel;
  wire         r1_link_a;
  wire [15:0]  look_addr;
  wire         look_hit;
  wire [15:0]  near_a;
  wire [15:0]  near_b;
  wire         near_pick_a;
  wire         take_ready;
  wire [62:0]  take_word;

  wire         e2_room;
  wire         ct_go;
  wire         sw_valid;
  wire         sw_slot;
  wire         wq_push;
  wire [63:0]  closed_word;

  wire         rd_valid;
  wire [6:0]   rd_queue;
  wire [62:0]  word_a;
  wire [62:0]  word_b;

  wire         ret_valid;
  wire [6:0]   ret_queue;
  wire         ret_slot;
  wire [62:0]  ret_word;

  wire [5:0]   wq_free;
  wire [3:0]   buffer_used;

  wire [6:0]   snap_held;
  wire [3:0]   snap_pending;
  wire         snap_force;

  pcp_enc #(
    .PIPE (PIPE)
  ) u_enc (
    .clk         (clk),
    .rst         (rst),
    .reset       (reset),
    .init_active (init_active),
    .init_addr   (init_addr[5:0]),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_queue   (enq_queue),
    .enq_ptr     (enq_ptr),
    .open_queues (open_queues),
    .ev_enq      (ev_enq),
    .ev_enq_drop (ev_enq_drop),
    .e1_valid    (e1_valid),
    .e1_queue    (e1_queue),
    .e2_valid    (e2_valid),
    .e2_queue    (e2_queue),
    .e2_ptr      (e2_ptr),
    .e2_close    (e2_close),
    .e2_open     (e2_open),
    .e2_word     (e2_word),
    .e2_old      (e2_old)
  );

  pcp_qst u_qst (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .e1_valid      (e1_valid),
    .e1_queue      (e1_queue),
    .e2_valid      (e2_valid),
    .e2_queue      (e2_queue),
    .e2_ptr        (e2_ptr),
    .e2_close      (e2_close),
    .e2_open       (e2_open),
    .e2_word       (e2_word),
    .e2_old        (e2_old),
    .open_queues   (open_queues),
    .d0_valid      (d0_valid),
    .d0_queue      (d0_queue),
    .d1_valid      (d1_valid),
    .d1_queue      (d1_queue),
    .d1_claim      (d1_claim),
    .op_open_read  (op_open_read),
    .op_open_queue (op_open_queue),
    .open_free     (open_free),
    .r0_queue      (rd_queue),
    .r1_queue      (r1_queue),
    .r1_driven     (r1_driven),
    .open_word_r1  (open_word_r1),
    .r1_link_a     (r1_link_a),
    .pq_full       (pq_full),
    .elig_slot     (elig_slot),
    .elig_open     (elig_open),
    .rd_useful     (rd_useful),
    .enc_pend_valid (enc_pend_valid),
    .enc_pend_queue (enc_pend_queue),
    .op_valid      (op_valid),
    .op_queue      (op_queue),
    .op_reqdrv     (op_reqdrv),
    .op_same       (op_same),
    .op_uses_bus   (op_uses_bus),
    .st_hk         (st_hk),
    .st_nk         (st_nk),
    .st_hs         (st_hs),
    .st_exp        (st_exp),
    .st_flight         (st_flight),
    .st_flight_slot         (st_flight_slot),
    .st_far        (st_far),
    .st_newest     (st_newest),
    .st_hl         (st_hl),
    .st_ld         (st_ld),
    .st_next_in    (st_next_in),
    .op_new_hk     (op_new_hk),
    .op_new_nk     (op_new_nk),
    .op_new_hs     (op_new_hs),
    .op_new_hx     (op_new_hx),
    .op_new_exp    (op_new_exp),
    .op_new_far    (op_new_far),
    .op_new_hl     (op_new_hl),
    .op_new_ld     (op_new_ld),
    .op_fetch      (op_fetch),
    .op_fetch_slot (op_fetch_slot),
    .op_cancel     (op_cancel),
    .e2_room       (e2_room),
    .ct_go         (ct_go),
    .sw_valid      (sw_valid),
    .sw_slot       (sw_slot),
    .wq_push       (wq_push),
    .closed_word   (closed_word),
    .ret_valid     (ret_valid),
    .ret_queue     (ret_queue),
    .ret_slot      (ret_slot),
    .chain_go      (chain_go),
    .chain_far     (chain_far),
    .chain_block   (chain_block),
    .snap_req      (snap_req),
    .snap_queue    (snap_queue),
    .snap_held     (snap_held),
    .snap_pending  (snap_pending),
    .snap_done     (snap_done),
    .snap_enq      (snap_enq),
    .snap_deq      (snap_deq),
    .snap_force    (snap_force)
  );

  pcp_pft #(
    .BUFFER (BUFFER)
  ) u_pft (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_queue   (ret_queue),
    .ret_slot    (ret_slot),
    .ret_word    (ret_word),
    .sw_valid    (sw_valid),
    .sw_queue    (e2_queue),
    .sw_slot     (sw_slot),
    .sw_word     (closed_word[62:0]),
    .inv_valid   (op_valid & ~op_cancel & op_retire),
    .inv_queue   (op_queue),
    .inv_slot    (st_hs),
    .inv_both    (op_retire_two),
    .rd_valid    (rd_valid),
    .rd_queue    (rd_queue),
    .r1_queue    (r1_queue),
    .word_a      (word_a),
    .word_b      (word_b),
    .link_slot_a (r1_link_a),
    .link        (look_addr),
    .buffer_used (buffer_used)
  );

  pcp_dec #(
    .PIPE           (PIPE),
    .PREFETCH_DEPTH (PREFETCH_DEPTH),
    .BUFFER         (BUFFER)
  ) u_dec (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold          (hold),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_queue     (deq_queue),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_ptr   (deq_rsp_ptr),
    .deq_rsp_empty (deq_rsp_empty),
    .deq_rsp_error (deq_rsp_error),
    .ev_deq        (ev_deq),
    .ev_deq_error  (ev_deq_error),
    .ev_deq_empty  (ev_deq_empty),
    .ev_lmr        (ev_lmr),
    .d0_valid      (d0_valid),
    .d0_queue      (d0_queue),
    .d1_valid      (d1_valid),
    .d1_queue      (d1_queue),
    .d1_claim      (d1_claim),
    .snap_held     (snap_held),
    .snap_pending  (snap_pending),
    .snap_force    (snap_force),
    .op_open_read  (op_open_read),
    .op_open_queue (op_open_queue),
    .open_free     (open_free),
    .r1_queue      (r1_queue),
    .r1_driven     (r1_driven),
    .open_word_r1  (open_word_r1),
    .elig_slot     (elig_slot),
    .elig_open     (elig_open),
    .rd_useful     (rd_useful),
    .pq_full       (pq_full),
    .enc_pend_valid (enc_pend_valid),
    .enc_pend_queue (enc_pend_queue),
    .op_valid      (op_valid),
    .op_queue      (op_queue),
    .op_reqdrv     (op_reqdrv),
    .op_same       (op_same),
    .op_uses_bus   (op_uses_bus),
    .st_hk         (st_hk),
    .st_nk         (st_nk),
    .st_hs         (st_hs),
    .st_exp        (st_exp),
    .st_flight         (st_flight),
    .st_flight_slot         (st_flight_slot),
    .st_far        (st_far),
    .st_newest     (st_newest),
    .st_hl         (st_hl),
    .st_ld         (st_ld),
    .st_next_in    (st_next_in),
    .op_new_hk     (op_new_hk),
    .op_new_nk     (op_new_nk),
    .op_new_hs     (op_new_hs),
    .op_new_hx     (op_new_hx),
    .op_new_exp    (op_new_exp),
    .op_new_far    (op_new_far),
    .op_new_hl     (op_new_hl),
    .op_new_ld     (op_new_ld),
    .op_retire     (op_retire),
    .op_retire_two (op_retire_two),
    .op_fetch      (op_fetch),
    .op_fetch_slot (op_fetch_slot),
    .op_cancel     (op_cancel),
    .r1_link_a     (r1_link_a),
    .r1_look_hit   (look_hit),
    .buffer_used   (buffer_used),
    .near_a        (near_a),
    .near_b        (near_b),
    .near_pick_a   (near_pick_a),
    .take_ready    (take_ready),
    .take_word     (take_word),
    .e1_valid      (e1_valid),
    .e1_queue      (e1_queue),
    .e2_valid      (e2_valid),
    .e2_queue      (e2_queue),
    .e2_ptr        (e2_ptr),
    .e2_close      (e2_close),
    .e2_push       (wq_push),
    .e2_push_base  (e2_old[15:0]),
    .e2_word       (e2_word[46:0]),
    .e2_room       (e2_room),
    .ct_go         (ct_go),
    .rd_valid      (rd_valid),
    .rd_queue      (rd_queue),
    .word_a        (word_a),
    .word_b        (word_b),
    .lmr_valid     (lmr_valid),
    .lmr_addr      (lmr_addr),
    .lmr_word      (lmr_word),
    .ret_valid     (ret_valid),
    .ret_queue     (ret_queue),
    .ret_slot      (ret_slot),
    .ret_word      (ret_word),
    .chain_addr    (chain_addr),
    .chain_hit     (chain_hit),
    .chain_block   (chain_block),
    .chain_go      (chain_go),
    .chain_far     (chain_far)
  );

  pcp_wq u_wq (
    .clk        (clk),
    .rst        (reset),
    .scan_en    (scan_en),
    .push       (wq_push),
    .push_word  (closed_word),
    .free       (wq_free),
    .lmw_valid  (lmw_valid),
    .lmw_ready  (lmw_ready),
    .lmw_addr   (lmw_addr),
    .lmw_word   (lmw_word),
    .look_addr  (look_addr),
    .look_hit   (look_hit),
    .chain_addr (chain_addr),
    .chain_hit  (chain_hit),
    .near_a     (near_a),
    .near_b     (near_b),
    .near_pick_a (near_pick_a),
    .take_ready (take_ready),
    .take_word  (take_word)
  );

  // ==========================================================================
  // Enqueue ready
  // ==========================================================================

  // Five appends can still close after this decision: E0 to E2 and the two
  // transfers taken before a falling ready reaches the port. Each pushes at
  // most one word, so a queue with six free entries takes them all. The
  // slot-write buffer needs no margin here, because the refill engine's
  // return budget keeps it from filling.
  always @(posedge clk) begin
    if (hold) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= (wq_free >= 6'd6);
    end
  end

  // A link transfer at the edge of a CTRL.INIT still counts
  always @(posedge clk) begin
    if (rst) begin
      ev_lmw <= 1'b0;
    end else begin
      ev_lmw <= lmw_valid & lmw_ready;
    end
  end

endmodule
