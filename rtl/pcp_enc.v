// ============================================================================
// pcp_enc.v : encoder, tail-word append and close
// ============================================================================

module pcp_enc #(
  parameter PIPE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         reset,

  input  wire         init_active,
  input  wire [5:0]   init_addr,

  input  wire         enq_valid,
  input  wire         enq_ready,
  input  wire [7:0]   enq_queue,
  input  wire [15:0]  enq_ptr,

  input  wire [127:0] open_queues,

  output reg          ev_enq,
  output reg          ev_enq_drop,

  output reg          e1_valid,
  output reg  [6:0]   e1_queue,

  output reg          e2_valid,
  output reg  [6:0]   e2_queue,
  output reg  [15:0]  e2_ptr,
  output reg          e2_close,
  output reg          e2_open,
  output reg  [63:0]  e2_word,
  output reg  [46:0]  e2_old
);

  localparam [0:0] PIPE_BIT = PIPE;

  // ==========================================================================
  // E0 port register
  // ==========================================================================

  reg        e0_valid;
  reg        e0_taken;
  reg        e0_refused;
  reg [6:0]  e0_queue;
  reg [15:0] e0_ptr;

  always @(posedge clk) begin
    if (reset) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= enq_valid & enq_ready & (enq_queue[7] == PIPE_BIT);
    end
    e0_queue <= enq_queue[6:0];
    e0_ptr   <= enq_ptr;
  end

  // Event counts
  // A transfer is counted even when CTRL.INIT clears the pipe behind it, so
  // only the core reset stops these flops. The port's ready is already forced
  // low in the first cycle of that reset, while this copy of it is not.
  always @(posedge clk) begin
    e0_taken    <= enq_valid & enq_ready & ~rst & (enq_queue[7] == PIPE_BIT);
    e0_refused  <= enq_valid & enq_ready & ~rst & (enq_queue[7] != PIPE_BIT);
    ev_enq      <= e0_taken;
    ev_enq_drop <= e0_refused;
  end

  // Forwarding selects
  // The tail table misses the last append (still in E2) and the one before
  // (written at the edge of this read), so both are matched here, one cycle
  // ahead of the loop.
  wire sel_last  = e1_valid & (e1_queue == e0_queue);
  wire sel_older = e2_valid & (e2_queue == e0_queue);
  wire open_now  = open_queues[e0_queue] | sel_last | sel_older;

  // ==========================================================================
  // Tail table, two banks
  // ==========================================================================

  wire [63:0] tail_data0;
  wire [63:0] tail_data1;

  wire        tail_wen0  = init_active | (e2_valid & ~e2_queue[6]);
  wire        tail_wen1  = init_active | (e2_valid & e2_queue[6]);
  wire [5:0]  tail_waddr = init_active ? init_addr : e2_queue[5:0];
  wire [63:0] tail_wdata = init_active ? 64'd0 : e2_word;

  pcp_rf2p #(
    .DEPTH (64),
    .WIDTH (64),
    .ABITS (6)
  ) u_tail0 (
    .clk   (clk),
    .ren   (e0_valid & ~e0_queue[6]),
    .raddr (e0_queue[5:0]),
    .rdata (tail_data0),
    .wen   (tail_wen0),
    .waddr (tail_waddr),
    .wdata (tail_wdata)
  );

  pcp_rf2p #(
    .DEPTH (64),
    .WIDTH (64),
    .ABITS (6)
  ) u_tail1 (
    .clk   (clk),
    .ren   (e0_valid & e0_queue[6]),
    .raddr (e0_queue[5:0]),
    .rdata (tail_data1),
    .wen   (tail_wen1),
    .waddr (tail_waddr),
    .wdata (tail_wdata)
  );

  // ==========================================================================
  // E1 append or close
  // ==========================================================================

  reg        e1_last;
  reg        e1_older;
  reg        e1_open;
  reg [15:0] e1_ptr;
  reg [63:0] written_word;

  always @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
    e1_queue <= e0_queue;
    e1_ptr   <= e0_ptr;
    e1_last  <= sel_last;
    e1_older <= sel_older;
    e1_open  <= open_now;
  end

  // Tail word
  // The macro data enters last, through one mux, because it arrives late.
  wire [63:0] tail_read = e1_queue[6] ? tail_data1 : tail_data0;
  wire [63:0] forwarded = e1_last ? e2_word : written_word;
  wire        use_fwd   = e1_last | e1_older;
  wire [63:0] tail_word = use_fwd ? forwarded : tail_read;

  wire [15:0] base      = tail_word[15:0];
  wire [2:0]  count     = tail_word[18:16];
  wire [27:0] offsets   = tail_word[46:19];
  wire [16:0] enq_count = tail_word[63:47];

  // Range check
  wire [15:0] diff = e1_ptr - base;
  wire        near = (diff[15:3] == 13'h0000) | (diff[15:3] == 13'h1fff);
  wire        fits = e1_open & near & (count != 3'd7);

  // Offset insertion
  reg [27:0] joined;

  always @(*) begin : offset_insert
    integer i;
    for (i = 0; i < 7; i = i + 1) begin
      if (count == i[2:0]) begin
        joined[4*i +: 4] = diff[3:0];
      end else begin
        joined[4*i +: 4] = offsets[4*i +: 4];
      end
    end
  end

  wire [2:0]  count_next = count + 3'd1;
  wire [46:0] open_next  = fits ? {joined, count_next, base} : {31'd0, e1_ptr};
  wire [16:0] enq_next   = enq_count + 17'd1;

  // ==========================================================================
  // E2 result register
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
    e2_queue     <= e1_queue;
    e2_ptr       <= e1_ptr;
    e2_close     <= e1_open & ~fits;
    e2_open      <= e1_open;
    e2_word      <= {enq_next, open_next};
    e2_old       <= tail_word[46:0];
    written_word <= e2_word;
  end

endmodule
