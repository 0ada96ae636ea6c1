// ============================================================================
// pcp_wq.v : in-order write queue to the link write port
// ============================================================================

module pcp_wq (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        push,
  input  wire [63:0] push_word,
  output wire [5:0]  free,
  output wire        lmw_valid,
  input  wire        lmw_ready,
  output wire [15:0] lmw_addr,
  output wire [63:0] lmw_word,
  input  wire [15:0] look_addr,
  output wire        look_hit,
  input  wire [15:0] chain_addr,
  output wire        chain_hit,
  input  wire [15:0] near_a,
  input  wire [15:0] near_b,
  input  wire        near_pick_a,
  output wire        take_ready,
  output wire [62:0] take_word
);

  // ==========================================================================
  // State
  // ==========================================================================

  // The oldest words sit in the head register (driving the port) and the
  // skid register, the rest in the macros.
  reg  [4:0]  write_index;
  reg  [4:0]  read_index;
  reg  [5:0]  stored;
  reg         fetched;
  reg         head_valid;
  reg  [63:0] head_entry;
  reg         skid_valid;
  reg  [63:0] skid_entry;
  reg  [5:0]  free_count;

  wire [91:0] macro_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [91:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // A read is issued only if its data finds a register free when it lands
  // one cycle later, counting the read still in flight. A push bypasses the
  // macros only while they and the read path are empty, to keep the order.
  // lmw_ready arrives late, so both outcomes are formed first and it only
  // selects between them.
  wire       transfer = head_valid & lmw_ready;
  wire [1:0] held     = {1'b0, head_valid} + {1'b0, skid_valid};
  wire [1:0] kept     = held + {1'b0, fetched};
  wire [1:0] left     = kept - {1'b0, head_valid};
  wire       room_go  = (left != 2'd2);
  wire       room_no  = (kept != 2'd2);
  wire       drained  = (stored == 6'd0);
  wire       issue_go = ~drained & room_go;
  wire       issue_no = ~drained & room_no;
  wire       pass_go  = push & drained & ~fetched & room_go;
  wire       pass_no  = push & drained & ~fetched & room_no;
  wire       issue    = lmw_ready ? issue_go : issue_no;
  wire       bypass   = lmw_ready ? pass_go : pass_no;
  wire       store    = push & ~bypass;

  wire [5:0] stored_go = stored + {5'd0, push & ~pass_go} - {5'd0, issue_go};
  wire [5:0] stored_no = stored + {5'd0, push & ~pass_no} - {5'd0, issue_no};

  wire        arrive       = fetched | bypass;
  wire [63:0] arrive_entry = fetched ? macro_rdata[63:0] : push_word;

  // ==========================================================================
  // Macros
  // ==========================================================================

  assign macro_wdata = {28'd0, push_word};

  pcp_rf2p #(
    .DEPTH (32),
    .WIDTH (46),
    .ABITS (5)
  ) u_low (
    .clk   (clk),
    .ren   (issue),
    .raddr (read_index),
    .rdata (macro_rdata[45:0]),
    .wen   (store),
    .waddr (write_index),
    .wdata (macro_wdata[45:0])
  );

  pcp_rf2p #(
    .DEPTH (32),
    .WIDTH (46),
    .ABITS (5)
  ) u_high (
    .clk   (clk),
    .ren   (issue),
    .raddr (read_index),
    .rdata (macro_rdata[91:46]),
    .wen   (store),
    .waddr (write_index),
    .wdata (macro_wdata[91:46])
  );

  // ==========================================================================
  // Macro pointers and count
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      write_index <= 5'd0;
      read_index  <= 5'd0;
      stored      <= 6'd0;
      fetched     <= 1'b0;
    end else begin
      if (store) begin
        write_index <= write_index + 5'd1;
      end
      if (issue) begin
        read_index <= read_index + 5'd1;
      end
      stored  <= lmw_ready ? stored_go : stored_no;
      fetched <= issue;
    end
  end

  // ==========================================================================
  // Head and skid registers
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (transfer | ~head_valid) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        skid_valid <= arrive;
      end else begin
        head_valid <= arrive;
      end
    end else if (arrive) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (transfer | ~head_valid) begin
      if (skid_valid) begin
        head_entry <= skid_entry;
        skid_entry <= arrive_entry;
      end else begin
        head_entry <= arrive_entry;
      end
    end else if (arrive) begin
      skid_entry <= arrive_entry;
    end
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      free_count <= 6'd32;
    end else begin
      free_count <= free_count - {5'd0, push} + {5'd0, transfer};
    end
  end

  // ==========================================================================
  // Address copy
  // ==========================================================================

  // Every word between push and link transfer keeps its address here, in
  // push order, so that a link read can be held until its word is accepted.
  reg  [4:0]  copy_write;
  reg  [4:0]  copy_read;
  reg  [31:0] copy_valid;
  wire [31:0] copy_hits;
  wire [31:0] chain_hits;

  always @(posedge clk) begin : copy_update
    integer i;
    if (rst) begin
      copy_write <= 5'd0;
      copy_read  <= 5'd0;
      copy_valid <= 32'd0;
    end else begin
      if (push) begin
        copy_write <= copy_write + 5'd1;
      end
      if (transfer) begin
        copy_read <= copy_read + 5'd1;
      end
      for (i = 0; i < 32; i = i + 1) begin
        if (push & (copy_write == i[4:0])) begin
          copy_valid[i] <= 1'b1;
        end else if (transfer & (copy_read == i[4:0])) begin
          copy_valid[i] <= 1'b0;
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_copy
      wire       gclk;
      reg [15:0] address;

      pcp_icg u_icg (
        .clk     (clk),
        .en      (push & (copy_write == g)),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        address <= push_word[15:0];
      end

      assign copy_hits[g]  = copy_valid[g] & (address == look_addr);
      assign chain_hits[g] = copy_valid[g] & (address == chain_addr);
    end
  endgenerate

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign free      = free_count;
  assign lmw_valid = head_valid;
  assign lmw_addr  = head_entry[15:0];
  assign lmw_word  = head_entry;
  // A refill's link address is looked up a cycle before the read is
  // decided, so a push in that cycle counts as already in the copy.
  assign look_hit  = (|copy_hits) | (push & (push_word[15:0] == look_addr));
  assign chain_hit = (|chain_hits) | (push & (push_word[15:0] == chain_addr));

  // ==========================================================================
  // Word for a load into a slot
  // ==========================================================================

  // Both candidate addresses are compared with the head and skid registers
  // from flops, and the refill's choice of slot arrives last.
  wire head_a  = head_valid & (head_entry[15:0] == near_a);
  wire head_b  = head_valid & (head_entry[15:0] == near_b);
  wire skid_a  = skid_valid & (skid_entry[15:0] == near_a);
  wire skid_b  = skid_valid & (skid_entry[15:0] == near_b);
  wire in_head = near_pick_a ? head_a : head_b;
  wire in_skid = near_pick_a ? skid_a : skid_b;

  assign take_ready = in_head | in_skid;
  assign take_word  = in_head ? head_entry[62:0] : skid_entry[62:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (~rst) begin
      assert (~(push & (free_count == 6'd0) & ~transfer))
        else $error("pcp_wq: push into a full write queue");
    end
  end
`endif

endmodule
