// ============================================================================
// pcp_first.v : lowest set bit of 128, as a tree
// ============================================================================

module pcp_first (
  input  wire [127:0] request,
  output wire         found,
  output wire [6:0]   index
);

  // Level k has 128 >> k nodes starting at node 256 - (256 >> k); each node
  // holds a found bit and an index within its own span of 2^k requests
  wire [254:0]  found_tree;
  wire [1784:0] index_tree;

  assign found_tree[127:0] = request;
  assign index_tree[895:0] = 896'd0;

  genvar k;
  genvar n;
  generate
    for (k = 1; k <= 7; k = k + 1) begin : g_level
      localparam BELOW = 256 - (256 >> (k - 1));
      localparam HERE  = 256 - (256 >> k);

      for (n = 0; n < (128 >> k); n = n + 1) begin : g_node
        wire       low_found  = found_tree[BELOW + 2*n];
        wire       high_found = found_tree[BELOW + 2*n + 1];
        wire [6:0] low_index  = index_tree[7*(BELOW + 2*n) +: 7];
        wire [6:0] high_index = index_tree[7*(BELOW + 2*n + 1) +: 7];

        assign found_tree[HERE + n]         = low_found | high_found;
        assign index_tree[7*(HERE + n) +: 7] = low_found ? low_index : (high_index | (7'd1 << (k - 1)));
      end
    end
  endgenerate

  assign found = found_tree[254];
  assign index = index_tree[1778 +: 7];

endmodule
