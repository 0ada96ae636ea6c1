// ============================================================================
// pcp_pick.v : round-robin pick of one queue in 128
// ============================================================================

module pcp_pick (
  input  wire         clk,
  input  wire         reset,
  input  wire [127:0] request,
  input  wire         grant,
  input  wire [6:0]   granted,
  output wire         found,
  output wire [6:0]   index
);

  // Queues above the last grant, held as a mask so that no shift lies
  // between the requests and the pick
  reg  [127:0] upper;
  wire [127:0] beyond;

  assign beyond[0] = 1'b0;

  genvar g;
  generate
    for (g = 1; g < 128; g = g + 1) begin : g_beyond
      assign beyond[g] = (g > granted);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      upper <= {{127{1'b1}}, 1'b0};
    end else if (grant) begin
      upper <= beyond;
    end
  end

  wire [127:0] above = request & upper;

  wire       found_above;
  wire [6:0] index_above;
  wire       found_any;
  wire [6:0] index_any;

  pcp_first u_above (
    .request (above),
    .found   (found_above),
    .index   (index_above)
  );

  pcp_first u_any (
    .request (request),
    .found   (found_any),
    .index   (index_any)
  );

  assign found = found_any;
  assign index = found_above ? index_above : index_any;

endmodule
