// ============================================================================
// pcp_pft.v : prefetch slot tables and slot write buffer
// ============================================================================

module pcp_pft #(
  parameter BUFFER = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         ret_valid,
  input  wire [6:0]   ret_queue,
  input  wire         ret_slot,
  input  wire [62:0]  ret_word,

  input  wire         sw_valid,
  input  wire [6:0]   sw_queue,
  input  wire         sw_slot,
  input  wire [62:0]  sw_word,

  input  wire         inv_valid,
  input  wire [6:0]   inv_queue,
  input  wire         inv_slot,

  input  wire         rd_valid,
  input  wire [6:0]   rd_queue,
  input  wire [6:0]   r1_queue,
  output wire [62:0]  word_a,
  output wire [62:0]  word_b,
  input  wire         link_slot_a,
  output wire [15:0]  link,

  output wire [3:0]   buffer_used
);


  // ==========================================================================
  // Slot write buffer
  // ==========================================================================

  // A ring of entries that never move: each is written once from the E2
  // close and read at the head. Macro index is {slot, bank}: 0 A0, 1 A1,
  // 2 B0, 3 B1.
  localparam IW = 3;

  reg  [BUFFER-1:0] buf_live;
  wire [1:0]        buf_macro [0:BUFFER-1];
  wire [5:0]        buf_addr  [0:BUFFER-1];
  wire [62:0]       buf_word  [0:BUFFER-1];
  reg  [IW-1:0]     buf_head;
  reg  [IW-1:0]     buf_tail;
  reg  [3:0]        buf_count;

  wire       head_here  = (buf_count != 4'd0);
  wire       head_alive = head_here & buf_live[buf_head];
  wire [1:0] head_macro = buf_macro[buf_head];
  wire [5:0] head_addr  = buf_addr[buf_head];
  wire [62:0] head_word = buf_word[buf_head];

  wire [1:0] ret_macro = {ret_slot, ret_queue[6]};
  wire [1:0] sw_macro  = {sw_slot, sw_queue[6]};
  wire [1:0] inv_macro = {inv_slot, inv_queue[6]};

  // Write port order: link return, then one of buffer head and E2 close.
  // The close goes to the buffer while the head drains, to keep one data
  // path for both.
  wire head_drain = head_alive & ~(ret_valid & (ret_macro == head_macro));
  wire sw_blocked = (ret_valid & (ret_macro == sw_macro)) | head_drain;
  wire sw_direct  = sw_valid & ~sw_blocked;
  wire buf_push   = sw_valid & sw_blocked;
  wire buf_pop    = head_here & (head_drain | ~head_alive);

  always @(posedge clk) begin : buffer_update
    integer i;
    if (reset) begin
      buf_count <= 4'd0;
      buf_head  <= {IW{1'b0}};
      buf_tail  <= {IW{1'b0}};
      buf_live  <= {BUFFER{1'b0}};
    end else begin
      buf_count <= buf_count + {3'd0, buf_push} - {3'd0, buf_pop};
      if (buf_pop) begin
        buf_head <= buf_head + 1'b1;
      end
      if (buf_push) begin
        buf_tail <= buf_tail + 1'b1;
      end
      for (i = 0; i < BUFFER; i = i + 1) begin
        if (buf_push & (buf_tail == i[IW-1:0])) begin
          buf_live[i] <= 1'b1;
        end else if (buf_pop & (buf_head == i[IW-1:0])) begin
          buf_live[i] <= 1'b0;
        end else if (inv_valid & (buf_macro[i] == inv_macro) & (buf_addr[i] == inv_queue[5:0])) begin
          buf_live[i] <= 1'b0;
        end
      end
    end
  end

  genvar e;
  generate
    for (e = 0; e < BUFFER; e = e + 1) begin : g_entry
      wire       gclk;
      reg [70:0] entry;

      pcp_icg u_icg (
        .clk     (clk),
        .en      (buf_push & (buf_tail == e)),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        entry <= {sw_macro, sw_queue[5:0], sw_word};
      end

      assign buf_macro[e] = entry[70:69];
      assign buf_addr[e]  = entry[68:63];
      assign buf_word[e]  = entry[62:0];
    end
  endgenerate

  assign buffer_used = buf_count;

  // ==========================================================================
  // Slot macros
  // ==========================================================================

  wire [1:0]  other_macro = head_drain ? head_macro : sw_macro;
  wire [5:0]  other_addr  = head_drain ? head_addr : sw_queue[5:0];
  wire [62:0] other_word  = head_drain ? head_word : sw_word;
  wire        other_valid = head_drain | sw_direct;

  reg  [3:0]  wen;
  reg  [5:0]  waddr [0:3];
  reg  [62:0] wdata [0:3];

  // The closed bit is stored with the word but never read back
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] rdata [0:3];
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin : write_ports
    integer m;
    for (m = 0; m < 4; m = m + 1) begin
      if (ret_valid & (ret_macro == m[1:0])) begin
        wen[m]   = 1'b1;
        waddr[m] = ret_queue[5:0];
        wdata[m] = ret_word;
      end else begin
        wen[m]   = other_valid & (other_macro == m[1:0]);
        waddr[m] = other_addr;
        wdata[m] = other_word;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_slot
      localparam BANK = g % 2;

      pcp_rf2p #(
        .DEPTH (64),
        .WIDTH (64),
        .ABITS (6)
      ) u_slot (
        .clk   (clk),
        .ren   (rd_valid & (rd_queue[6] == BANK[0])),
        .raddr (rd_queue[5:0]),
        .rdata (rdata[g]),
        .wen   (wen[g]),
        .waddr (waddr[g]),
        .wdata ({1'b1, wdata[g]})
      );
    end
  endgenerate

  // ==========================================================================
  // Refill read with forwarding
  // ==========================================================================

  // A slot word still in the buffer, or written at the edge of the read,
  // is taken from its source because the macro has not got it yet.
  reg        early_hit_a;
  reg        early_hit_b;
  reg [62:0] early_word_a;
  reg [62:0] early_word_b;

  reg        find_hit  [0:1];
  reg [62:0] find_word [0:1];

  always @(*) begin : buffer_search
    integer c;
    integer i;
    for (c = 0; c < 2; c = c + 1) begin
      find_hit[c]  = ret_valid & (ret_queue == rd_queue) & (ret_slot == c[0]);
      find_word[c] = ret_word;
      if (~find_hit[c] & sw_valid & (sw_queue == rd_queue) & (sw_slot == c[0])) begin
        find_hit[c]  = 1'b1;
        find_word[c] = sw_word;
      end
      if (~find_hit[c]) begin
        find_word[c] = 63'd0;
        for (i = 0; i < BUFFER; i = i + 1) begin
          if (buf_live[i] & (buf_addr[i] == rd_queue[5:0]) & (buf_macro[i] == {c[0], rd_queue[6]})) begin
            find_hit[c]  = 1'b1;
            find_word[c] = find_word[c] | buf_word[i];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    early_hit_a  <= find_hit[0];
    early_hit_b  <= find_hit[1];
    early_word_a <= find_word[0];
    early_word_b <= find_word[1];
  end

  wire [62:0] read_a = r1_queue[6] ? rdata[1][62:0] : rdata[0][62:0];
  wire [62:0] read_b = r1_queue[6] ? rdata[3][62:0] : rdata[2][62:0];

  wire late_ret_a = ret_valid & (ret_queue == r1_queue) & ~ret_slot;
  wire late_ret_b = ret_valid & (ret_queue == r1_queue) & ret_slot;
  wire late_sw_a  = sw_valid & (sw_queue == r1_queue) & ~sw_slot;
  wire late_sw_b  = sw_valid & (sw_queue == r1_queue) & sw_slot;

  assign word_a = late_ret_a ? ret_word :
                  late_sw_a ? sw_word :
                  early_hit_a ? early_word_a : read_a;
  assign word_b = late_ret_b ? ret_word :
                  late_sw_b ? sw_word :
                  early_hit_b ? early_word_b : read_b;

  // Next base for the write queue's address look-up, one stage ahead of
  // the link read. A close into the slot in this cycle is left out: it
  // leaves the queue without far words, so the refill that follows issues
  // no read from it. The macro's data passes one four-way choice and one
  // override formed from flops.
  wire [1:0]  link_macro = {~link_slot_a, r1_queue[6]};
  wire [15:0] link_read  = rdata[link_macro][62:47];
  wire        link_ret   = link_slot_a ? late_ret_a : late_ret_b;
  wire        link_early = link_slot_a ? early_hit_a : early_hit_b;
  wire [15:0] link_kept  = link_ret ? ret_word[62:47] :
                           (link_slot_a ? early_word_a[62:47] : early_word_b[62:47]);

  assign link = (link_ret | link_early) ? link_kept : link_read;

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (~reset) begin
      assert (~(buf_push & (buf_count == BUFFER) & ~buf_pop))
        else $error("pcp_pft: slot write into a full slot-write buffer");
    end
  end
`endif

endmodule
