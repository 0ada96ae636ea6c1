// ============================================================================
// assert_buffer_overflow_tb.v : slot-write buffer filled past its 8 entries
// ============================================================================

module assert_buffer_overflow_tb;

  reg         clk      = 1'b0;
  reg         reset    = 1'b1;
  reg         sw_valid = 1'b0;
  reg  [5:0]  queue    = 6'd0;
  integer     count;
  integer     i;

  wire [62:0] word_a;
  wire [62:0] word_b;
  wire [15:0] link;
  wire [3:0]  buffer_used;

  always #1 clk = ~clk;

  // A link return holds slot macro A0 in every cycle, so each close into
  // A0 waits in the buffer.
  pcp_pft #(
    .BUFFER (8)
  ) u_pft (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .ret_valid   (~reset),
    .ret_queue   (7'd63),
    .ret_slot    (1'b0),
    .ret_word    (63'd0),
    .sw_valid    (sw_valid),
    .sw_queue    ({1'b0, queue}),
    .sw_slot     (1'b0),
    .sw_word     ({47'd0, 10'd0, queue}),
    .inv_valid   (1'b0),
    .inv_queue   (7'd0),
    .inv_slot    (1'b0),
    .rd_valid    (1'b0),
    .rd_queue    (7'd0),
    .r1_queue    (7'd0),
    .word_a      (word_a),
    .word_b      (word_b),
    .link_slot_a (1'b1),
    .link        (link),
    .buffer_used (buffer_used)
  );

  initial begin
    if (!$value$plusargs("count=%d", count)) begin
      count = 9;
    end
    repeat (2) @(negedge clk);
    reset = 1'b0;
    for (i = 0; i < count; i = i + 1) begin
      sw_valid = 1'b1;
      queue    = i[5:0];
      @(negedge clk);
    end
    sw_valid = 1'b0;
    @(negedge clk);
    $display("closed %0d words, %0d buffer entries used", count, buffer_used);
    $finish;
  end

endmodule
