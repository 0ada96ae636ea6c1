// ============================================================================
// assert_wq_overflow_tb.v : write queue pushed past its 32 entries
// ============================================================================

module assert_wq_overflow_tb;

  reg         clk   = 1'b0;
  reg         rst   = 1'b1;
  reg         push  = 1'b0;
  reg  [63:0] word  = 64'd0;
  integer     count;
  integer     i;

  wire [5:0]  free;
  wire        lmw_valid;
  wire [15:0] lmw_addr;
  wire [63:0] lmw_word;
  wire        look_hit;
  wire        take_ready;
  wire [62:0] take_word;

  always #1 clk = ~clk;

  // lmw_ready stays low, so every push keeps its entry
  pcp_wq u_wq (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_word  (word),
    .free       (free),
    .lmw_valid  (lmw_valid),
    .lmw_ready  (1'b0),
    .lmw_addr   (lmw_addr),
    .lmw_word   (lmw_word),
    .look_addr  (16'd0),
    .look_hit   (look_hit),
    .take_ready (take_ready),
    .take_word  (take_word)
  );

  initial begin
    if (!$value$plusargs("count=%d", count)) begin
      count = 33;
    end
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (i = 0; i < count; i = i + 1) begin
      push = 1'b1;
      word = {1'b1, 47'd0, 16'h0100 + i[15:0]};
      @(negedge clk);
    end
    push = 1'b0;
    repeat (4) @(negedge clk);
    $display("pushed %0d words, %0d entries free", count, free);
    $finish;
  end

endmodule
