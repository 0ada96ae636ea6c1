// ============================================================================
// pcp_scan_tb.v : scan shift through every chain of a netlist
// ============================================================================

module pcp_scan_tb;

  localparam CHAINS     = 8;
  localparam MAX_LENGTH = 32768;
  localparam EXTRA      = 128;
  localparam PERIOD     = 10.0;

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Length and inversion of each chain come from the netlist trace.
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer longest;
  integer given_length;
  integer given_invert;
  integer c;

  initial begin
    longest = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), given_length) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", c), given_invert)) begin
        $display("SCAN FAIL no length or inversion given for chain %0d", c);
        $finish;
      end
      length[c] = given_length;
      invert[c] = given_invert;
      if (length[c] < 1 || length[c] > MAX_LENGTH - EXTRA) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", c, length[c], MAX_LENGTH - EXTRA);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Shift mode: both clocks at 10 ns with rising edges together, scan_en
  // high, resets held inactive and every other input at 0.
  reg         clk       = 1'b0;
  reg         axi_clk   = 1'b0;
  reg         rst_n     = 1'b1;
  reg         axi_rst_n = 1'b1;
  reg         scan_en   = 1'b1;
  reg  [7:0]  scan_in   = 8'd0;
  wire [7:0]  scan_out;

  pcp dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .enq0_valid     (1'b0),
    .enq0_ready     (),
    .enq0_queue     (8'd0),
    .enq0_ptr       (16'd0),
    .enq1_valid     (1'b0),
    .enq1_ready     (),
    .enq1_queue     (8'd0),
    .enq1_ptr       (16'd0),
    .deq0_valid     (1'b0),
    .deq0_ready     (),
    .deq0_queue     (8'd0),
    .deq0_rsp_valid (),
    .deq0_rsp_ptr   (),
    .deq0_rsp_empty (),
    .deq0_rsp_error (),
    .deq1_valid     (1'b0),
    .deq1_ready     (),
    .deq1_queue     (8'd0),
    .deq1_rsp_valid (),
    .deq1_rsp_ptr   (),
    .deq1_rsp_empty (),
    .deq1_rsp_error (),
    .lmw0_valid     (),
    .lmw0_ready     (1'b0),
    .lmw0_addr      (),
    .lmw0_word      (),
    .lmr0_valid     (),
    .lmr0_addr      (),
    .lmr0_word      (64'd0),
    .lmw1_valid     (),
    .lmw1_ready     (1'b0),
    .lmw1_addr      (),
    .lmw1_word      (),
    .lmr1_valid     (),
    .lmr1_addr      (),
    .lmr1_word      (64'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    ()
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, so that a chain which
  // reaches the wrong scan_out or has the wrong length cannot match. Bit k
  // is driven in cycle k and enters the first flop at edge k + 1, so after
  // edge k + length it is at scan_out, inverted when the chain inverts.
  reg [31:0] lfsr [0:CHAINS-1];
  reg        sent     [0:CHAINS*MAX_LENGTH-1];
  reg        received [0:CHAINS*MAX_LENGTH-1];
  integer    cycles;
  integer    cycle;

  task advance;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c * MAX_LENGTH + cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
  endtask

  initial begin
    #0.1;
    cycles = longest + EXTRA;
    for (c = 0; c < CHAINS; c = c + 1) begin
      lfsr[c] = 32'h9e37_79b9 ^ (32'h0101_0101 * (c + 1));
    end
    cycle = 0;
    advance;
    while (cycle < cycles) begin
      #(PERIOD / 2 - 0.1);
      clk     = 1'b1;
      axi_clk = 1'b1;
      cycle   = cycle + 1;
      #(PERIOD / 4);
      for (c = 0; c < CHAINS; c = c + 1) begin
        received[c * MAX_LENGTH + cycle] = scan_out[c];
      end
      advance;
      #(PERIOD / 4);
      clk     = 1'b0;
      axi_clk = 1'b0;
      #0.1;
    end
    judge;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  integer misses;
  integer failed;
  integer at;
  integer first;
  integer offset;
  integer found;
  integer flip;
  integer bad;

  // Counts the cycles from delay to the end in which chain's output differs
  // from the bit sent delay cycles earlier, inverted when asked. The count
  // stops at stop misses.
  task compare(input integer chain, input integer delay, input integer inverted,
               input integer stop, output integer count);
    begin
      count = 0;
      at    = delay;
      while (at <= cycles && count < stop) begin
        if (received[chain * MAX_LENGTH + at] !== (sent[chain * MAX_LENGTH + at - delay] ^ inverted[0])) begin
          count = count + 1;
        end
        at = at + 1;
      end
    end
  endtask

  task judge;
    begin
      failed = 0;
      for (c = 0; c < CHAINS; c = c + 1) begin
        compare(c, length[c], invert[c], MAX_LENGTH, misses);
        if (misses == 0) begin
          $display("SCAN chain %0d: %0d bits out after %0d cycles%0s", c,
                   cycles - length[c] + 1, length[c], invert[c] ? ", inverted" : "");
        end else begin
          failed = failed + 1;
          first = -1;
          for (at = cycles; at >= length[c]; at = at - 1) begin
            if (received[c * MAX_LENGTH + at] !== (sent[c * MAX_LENGTH + at - length[c]] ^ invert[c][0])) begin
              first = at;
            end
          end
          $display("SCAN MISS chain %0d: %0d of %0d bits wrong, first after edge %0d (scan_out %b)", c,
                   misses, cycles - length[c] + 1, first, received[c * MAX_LENGTH + first]);

          // Look for the stream at another delay, to tell a wrong length
          // from a broken chain.
          found = -1;
          for (offset = 1; offset <= cycles - EXTRA / 2 && found < 0; offset = offset + 1) begin
            for (flip = 0; flip < 2 && found < 0; flip = flip + 1) begin
              compare(c, offset, flip, 1, bad);
              if (bad == 0) begin
                found = offset;
                $display("SCAN MISS chain %0d: the stream leaves after %0d cycles%0s, the trace gives %0d",
                         c, offset, flip ? ", inverted" : "", length[c]);
              end
            end
          end
          if (found < 0) begin
            $display("SCAN MISS chain %0d: the stream never leaves scan_out[%0d] intact", c, c);
          end
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
      end else begin
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      end
      $finish;
    end
  endtask

endmodule
