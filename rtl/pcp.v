// ============================================================================
// pcp.v : cell-pointer compression and prefetch unit, top level
// ============================================================================

module pcp #(
  parameter PREFETCH_DEPTH = 2
) (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        rst_n,
  input  wire        axi_rst_n,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out,

  input  wire        enq0_valid,
  output wire        enq0_ready,
  input  wire [7:0]  enq0_queue,
  input  wire [15:0] enq0_ptr,

  input  wire        enq1_valid,
  output wire        enq1_ready,
  input  wire [7:0]  enq1_queue,
  input  wire [15:0] enq1_ptr,

  input  wire        deq0_valid,
  output wire        deq0_ready,
  input  wire [7:0]  deq0_queue,
  output wire        deq0_rsp_valid,
  output wire [15:0] deq0_rsp_ptr,
  output wire        deq0_rsp_empty,
  output wire        deq0_rsp_error,

  input  wire        deq1_valid,
  output wire        deq1_ready,
  input  wire [7:0]  deq1_queue,
  output wire        deq1_rsp_valid,
  output wire [15:0] deq1_rsp_ptr,
  output wire        deq1_rsp_empty,
  output wire        deq1_rsp_error,

  output wire        lmw0_valid,
  input  wire        lmw0_ready,
  output wire [15:0] lmw0_addr,
  output wire [63:0] lmw0_word,
  output wire        lmr0_valid,
  output wire [15:0] lmr0_addr,
  input  wire [63:0] lmr0_word,

  output wire        lmw1_valid,
  input  wire        lmw1_ready,
  output wire [15:0] lmw1_addr,
  output wire [63:0] lmw1_word,
  output wire        lmr1_valid,
  output wire [15:0] lmr1_addr,
  input  wire [63:0] lmr1_word,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both edges of each reset pass two plain flops of its own domain, and all
  // logic uses the result synchronously. An asynchronous clear would reach
  // flops that the other, running domain samples without synchronizers.
  wire core_rst_n;
  wire axi_rst_sync_n;

  pcp_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  pcp_sync u_axi_reset (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_sync_n)
  );

  wire core_rst = ~core_rst_n;
  wire axi_rst  = ~axi_rst_sync_n;

  // ==========================================================================
  // Register block
  // ==========================================================================

  wire        clear;
  wire [1:0]  init_busy;
  wire [1:0]  ev_enq;
  wire [1:0]  ev_enq_drop;
  wire [1:0]  ev_deq;
  wire [1:0]  ev_deq_error;
  wire [1:0]  ev_deq_empty;
  wire [1:0]  ev_lmw;
  wire [1:0]  ev_lmr;
  wire [1:0]  snap_req;
  wire [6:0]  snap_queue;
  wire [1:0]  snap_done;
  wire [16:0] snap0_enq;
  wire [16:0] snap0_deq;
  wire [16:0] snap1_enq;
  wire [16:0] snap1_deq;
  wire [1:0]  pipe_enq_ready;
  wire [1:0]  pipe_deq_ready;

  pcp_csr #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_csr (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .core_rst       (core_rst),
    .axi_rst        (axi_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .clear          (clear),
    .init_busy      (init_busy),
    .ev_enq         (ev_enq),
    .ev_enq_drop    (ev_enq_drop),
    .ev_deq         (ev_deq),
    .ev_deq_error   (ev_deq_error),
    .ev_deq_empty   (ev_deq_empty),
    .ev_lmw         (ev_lmw),
    .ev_lmr         (ev_lmr),
    .snap_req       (snap_req),
    .snap_queue     (snap_queue),
    .snap_done      (snap_done),
    .snap0_enq      (snap0_enq),
    .snap0_deq      (snap0_deq),
    .snap1_enq      (snap1_enq),
    .snap1_deq      (snap1_deq)
  );

  // ==========================================================================
  // Pipe 0
  // ==========================================================================

  pcp_pipe #(
    .PIPE           (0),
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_pipe0 (
    .clk            (clk),
    .rst            (core_rst),
    .clear          (clear),
    .scan_en        (scan_en),
    .init_busy      (init_busy[0]),
    .enq_valid      (enq0_valid),
    .enq_ready      (pipe_enq_ready[0]),
    .enq_queue      (enq0_queue),
    .enq_ptr        (enq0_ptr),
    .deq_valid      (deq0_valid),
    .deq_ready      (pipe_deq_ready[0]),
    .deq_queue      (deq0_queue),
    .deq_rsp_valid  (deq0_rsp_valid),
    .deq_rsp_ptr    (deq0_rsp_ptr),
    .deq_rsp_empty  (deq0_rsp_empty),
    .deq_rsp_error  (deq0_rsp_error),
    .lmw_valid      (lmw0_valid),
    .lmw_ready      (lmw0_ready),
    .lmw_addr       (lmw0_addr),
    .lmw_word       (lmw0_word),
    .lmr_valid      (lmr0_valid),
    .lmr_addr       (lmr0_addr),
    .lmr_word       (lmr0_word),
    .ev_enq         (ev_enq[0]),
    .ev_enq_drop    (ev_enq_drop[0]),
    .ev_deq         (ev_deq[0]),
    .ev_deq_error   (ev_deq_error[0]),
    .ev_deq_empty   (ev_deq_empty[0]),
    .ev_lmw         (ev_lmw[0]),
    .ev_lmr         (ev_lmr[0]),
    .snap_req       (snap_req[0]),
    .snap_queue     (snap_queue),
    .snap_done      (snap_done[0]),
    .snap_enq       (snap0_enq),
    .snap_deq       (snap0_deq)
  );

  // ==========================================================================
  // Pipe 1
  // ==========================================================================

  pcp_pipe #(
    .PIPE           (1),
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_pipe1 (
    .clk            (clk),
    .rst            (core_rst),
    .clear          (clear),
    .scan_en        (scan_en),
    .init_busy      (init_busy[1]),
    .enq_valid      (enq1_valid),
    .enq_ready      (pipe_enq_ready[1]),
    .enq_queue      (enq1_queue),
    .enq_ptr        (enq1_ptr),
    .deq_valid      (deq1_valid),
    .deq_ready      (pipe_deq_ready[1]),
    .deq_queue      (deq1_queue),
    .deq_rsp_valid  (deq1_rsp_valid),
    .deq_rsp_ptr    (deq1_rsp_ptr),
    .deq_rsp_empty  (deq1_rsp_empty),
    .deq_rsp_error  (deq1_rsp_error),
    .lmw_valid      (lmw1_valid),
    .lmw_ready      (lmw1_ready),
    .lmw_addr       (lmw1_addr),
    .lmw_word       (lmw1_word),
    .lmr_valid      (lmr1_valid),
    .lmr_addr       (lmr1_addr),
    .lmr_word       (lmr1_word),
    .ev_enq         (ev_enq[1]),
    .ev_enq_drop    (ev_enq_drop[1]),
    .ev_deq         (ev_deq[1]),
    .ev_deq_error   (ev_deq_error[1]),
    .ev_deq_empty   (ev_deq_empty[1]),
    .ev_lmw         (ev_lmw[1]),
    .ev_lmr         (ev_lmr[1]),
    .snap_req       (snap_req[1]),
    .snap_queue     (snap_queue),
    .snap_done      (snap_done[1]),
    .snap_enq       (snap1_enq),
    .snap_deq       (snap1_deq)
  );

  // ==========================================================================
  // Port readies
  // ==========================================================================

  // The synchronized reset also forces the readies low, one edge before the
  // pipes are cleared, so that no transfer is accepted at a clearing edge.
  assign enq0_ready = pipe_enq_ready[0] & ~core_rst;
  assign enq1_ready = pipe_enq_ready[1] & ~core_rst;
  assign deq0_ready = pipe_deq_ready[0] & ~core_rst;
  assign deq1_ready = pipe_deq_ready[1] & ~core_rst;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, which replaces this tie.
  assign scan_out = 8'd0;

endmodule
