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

  // Tail word source, one-hot
  wire from_older = ~sel_last & sel_older;
  wire from_bank0 = ~sel_last & ~sel_older & ~e0_queue[6];
  wire from_bank1 = ~sel_last & ~sel_older & e0_queue[6];

  // Range bounds
  // ptr - base lies in -8 to +7 exactly when (ptr + 8) - base lies in 0 to
  // 15, that is when base[15:4] equals (ptr + 8)[15:4], or (ptr - 8)[15:4]
  // if the low four bits borrow. Both are formed here, so that the loop holds
  // equality compares and no 16-bit carry chain.
  wire [11:0] plus_high  = e0_ptr[15:4] + {11'd0, e0_ptr[3]};
  wire [11:0] minus_high = e0_ptr[15:4] - {11'd0, ~e0_ptr[3]};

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

  reg        e1_from_last;
  reg        e1_from_older;
  reg        e1_from_bank0;
  reg        e1_from_bank1;
  reg        e1_open;
  reg [15:0] e1_ptr;
  reg [11:0] e1_plus_high;
  reg [11:0] e1_minus_high;
  reg [63:0] written_word;

  always @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
    e1_queue      <= e0_queue;
    e1_ptr        <= e0_ptr;
    e1_from_last  <= sel_last;
    e1_from_older <= from_older;
    e1_from_bank0 <= from_bank0;
    e1_from_bank1 <= from_bank1;
    e1_open       <= open_now;
    e1_plus_high  <= plus_high;
    e1_minus_high <= minus_high;
  end

  // Tail word
  // The macro data enters last, through one AND-OR level with registered
  // selects, because it arrives late.
  wire [63:0] tail_word = ({64{e1_from_bank0}} & tail_data0)
                        | ({64{e1_from_bank1}} & tail_data1)
                        | ({64{e1_from_last}}  & e2_word)
                        | ({64{e1_from_older}} & written_word);

  wire [15:0] base      = tail_word[15:0];
  wire [2:0]  count     = tail_word[18:16];
  wire [27:0] offsets   = tail_word[46:19];
  wire [16:0] enq_count = tail_word[63:47];

  // Range check
  wire [3:0] plus_low    = {~e1_ptr[3], e1_ptr[2:0]};
  wire       borrow      = plus_low < base[3:0];
  wire       equal_plus  = base[15:4] == e1_plus_high;
  wire       equal_minus = base[15:4] == e1_minus_high;
  wire       near        = (equal_plus & ~borrow) | (equal_minus & borrow);
  wire [3:0] diff        = e1_ptr[3:0] - base[3:0];
  wire       fits        = e1_open & near & (count != 3'd7);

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
