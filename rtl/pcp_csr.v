// ============================================================================
// pcp_csr.v : register block, counters and table initialization
// ============================================================================

module pcp_csr #(
  parameter PREFETCH_DEPTH = 2
) (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        core_rst,
  input  wire        axi_rst,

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
  output wire [1:0]  s_axi_rresp,

  output wire        clear,
  input  wire [1:0]  init_busy,

  input  wire [1:0]  ev_enq,
  input  wire [1:0]  ev_enq_drop,
  input  wire [1:0]  ev_deq,
  input  wire [1:0]  ev_deq_error,
  input  wire [1:0]  ev_deq_empty,
  input  wire [1:0]  ev_lmw,
  input  wire [1:0]  ev_lmr,

  output wire [1:0]  snap_req,
  output wire [6:0]  snap_queue,
  input  wire [1:0]  snap_done,
  input  wire [16:0] snap0_enq,
  input  wire [16:0] snap0_deq,
  input  wire [16:0] snap1_enq,
  input  wire [16:0] snap1_deq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [9:0]  ADDR_ID     = 10'h000;
  localparam [9:0]  ADDR_CTRL   = 10'h001;
  localparam [9:0]  ADDR_STATUS = 10'h002;
  localparam [9:0]  ADDR_ERROR  = 10'h003;
  localparam [9:0]  ADDR_COUNT  = 10'h004;
  localparam [9:0]  ADDR_LAST   = 10'h011;
  localparam [9:0]  ADDR_QSEL   = 10'h014;
  localparam [9:0]  ADDR_QENQ   = 10'h015;
  localparam [9:0]  ADDR_QDEQ   = 10'h016;

  localparam [31:0] ID_VALUE    = 32'h5043_5001;
  localparam [3:0]  DEPTH_FIELD = PREFETCH_DEPTH;
  localparam        COUNTERS    = 14;

  // ==========================================================================
  // AXI protocol and crossing
  // ==========================================================================

  wire        request;
  wire        request_write;
  wire [9:0]  request_addr;
  wire [7:0]  request_data;
  wire        request_strb;
  wire        request_refused;
  reg         acknowledge;
  reg         response_error;
  reg  [31:0] response_data;

  pcp_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .core_rst        (core_rst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_strb    (request_strb),
    .request_refused (request_refused),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // The request fields come from axi_clk flops and are timed as one clk
  // cycle. A request seen during a core reset, or taken by the AXI side
  // while the core reset was high, is acknowledged with an error and zero
  // data and has no effect.
  wire pending = request ^ acknowledge;
  wire refuse  = core_rst | request_refused;
  wire access  = pending & ~refuse;
  wire writing = access & request_write;

  wire mapped = (request_addr <= ADDR_LAST)
              | (request_addr == ADDR_QSEL)
              | (request_addr == ADDR_QENQ)
              | (request_addr == ADDR_QDEQ);

  wire write_ctrl  = writing & (request_addr == ADDR_CTRL) & request_strb;
  wire write_error = writing & (request_addr == ADDR_ERROR) & request_strb;
  wire write_qsel  = writing & (request_addr == ADDR_QSEL);

  // ==========================================================================
  // Pipe events
  // ==========================================================================

  // Events and busy flags are registered here once more, because they come
  // from both ends of the block.
  reg  [COUNTERS-1:0] event_pulse;
  reg  [1:0]          busy;

  always @(posedge clk) begin
    if (core_rst) begin
      event_pulse <= {COUNTERS{1'b0}};
      busy        <= 2'b00;
    end else begin
      event_pulse <= {ev_deq_empty, ev_deq_error, ev_enq_drop, ev_lmr, ev_lmw, ev_deq, ev_enq};
      busy        <= init_busy;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  wire [32*COUNTERS-1:0] count_bus;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_count
      reg [31:0] value;

      always @(posedge clk) begin
        if (core_rst) begin
          value <= 32'd0;
        end else if (event_pulse[index]) begin
          value <= value + 32'd1;
        end
      end

      assign count_bus[32*index +: 32] = value;
    end
  endgenerate

  // ==========================================================================
  // Error status
  // ==========================================================================

  // A new event wins over a clear in the same cycle.
  reg [5:0] error_flags;

  always @(posedge clk) begin
    if (core_rst) begin
      error_flags <= 6'd0;
    end else if (write_error) begin
      error_flags <= (error_flags & ~request_data[5:0]) | event_pulse[13:8];
    end else begin
      error_flags <= error_flags | event_pulse[13:8];
    end
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================

  reg init_pulse;

  always @(posedge clk) begin
    if (core_rst) begin
      init_pulse <= 1'b0;
    end else begin
      init_pulse <= write_ctrl & request_data[0];
    end
  end

  // ==========================================================================
  // Queue snapshot
  // ==========================================================================

  // A snapshot is sent to the owning pipe as soon as that pipe is not
  // initializing, also while an older one is outstanding, so that waits do
  // not add up. The pipe then drops the older one, and the done it may still
  // show in the cycle of the new request is ignored. An initialization drops
  // the outstanding request, which is sent again after it.
  reg  [7:0]  queue_select;
  reg         snap_wanted;
  reg         snap_busy;
  reg         snap_pipe;
  reg  [1:0]  snap_pulse;
  reg         snap_valid;
  reg  [16:0] snap_enq;
  reg  [16:0] snap_deq;

  wire snap_target_idle = ~init_busy[queue_select[7]] & ~busy[queue_select[7]] & ~init_pulse;
  wire snap_send        = snap_wanted & snap_target_idle;
  wire snap_answer      = snap_busy & ~|snap_pulse & snap_done[snap_pipe];

  always @(posedge clk) begin
    if (core_rst) begin
      queue_select <= 8'd0;
    end else if (write_qsel & request_strb) begin
      queue_select <= request_data[7:0];
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      snap_wanted <= 1'b0;
      snap_busy   <= 1'b0;
      snap_pulse  <= 2'b00;
      snap_valid  <= 1'b0;
    end else begin
      snap_pulse <= 2'b00;
      if (write_qsel) begin
        snap_wanted <= 1'b1;
        snap_valid  <= 1'b0;
      end else if (init_pulse & snap_busy) begin
        snap_wanted <= 1'b1;
      end else if (snap_send) begin
        snap_wanted <= 1'b0;
      end

      if (init_pulse) begin
        snap_busy <= 1'b0;
      end else if (snap_send) begin
        snap_busy                   <= 1'b1;
        snap_pipe                   <= queue_select[7];
        snap_pulse[queue_select[7]] <= 1'b1;
      end else if (snap_answer) begin
        snap_busy  <= 1'b0;
        snap_valid <= ~snap_wanted & ~write_qsel;
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      snap_enq <= 17'd0;
      snap_deq <= 17'd0;
    end else if (snap_answer) begin
      snap_enq <= snap_pipe ? snap1_enq : snap0_enq;
      snap_deq <= snap_pipe ? snap1_deq : snap0_deq;
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  reg  [31:0] read_value;
  wire [4:0]  count_index = request_addr[4:0] - ADDR_COUNT[4:0];

  always @(*) begin
    case (request_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_STATUS: read_value = {20'd0, DEPTH_FIELD, 7'd0, |busy};
      ADDR_ERROR:  read_value = {26'd0, error_flags};
      ADDR_QSEL:   read_value = {24'd0, queue_select};
      ADDR_QENQ:   read_value = {snap_valid, 14'd0, snap_enq};
      ADDR_QDEQ:   read_value = {snap_valid, 14'd0, snap_deq};
      default:     read_value = 32'd0;
    endcase
    if (request_addr >= ADDR_COUNT && request_addr <= ADDR_LAST) begin
      read_value = count_bus[32*count_index +: 32];
    end
  end

  // Every request is served in the cycle after its toggle, in reset or not,
  // so the acknowledge simply follows the request.
  always @(posedge clk) begin
    acknowledge <= request;
  end

  always @(posedge clk) begin
    if (pending) begin
      response_error <= refuse | ~mapped;
      response_data  <= refuse ? 32'd0 : read_value;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign clear      = init_pulse;
  assign snap_req   = snap_pulse;
  assign snap_queue = queue_select[6:0];

endmodule
