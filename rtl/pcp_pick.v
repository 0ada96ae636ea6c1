// ============================================================================
// pcp_pick.v : round-robin pick of one queue in 128
// ============================================================================

module pcp_pick (
  input  wire [127:0] request,
  input  wire [6:0]   last,
  output wire         found,
  output wire [6:0]   index
);

  // Requests above the last grant come first
  wire [127:0] above = request & ~((128'd2 << last) - 128'd1);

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
