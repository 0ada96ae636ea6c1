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
  input  wire         inv_both,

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

  // Macro index is {slot, bank}: 0 A0, 1 A1, 2 B0, 3 B1. Each macro drains
  // its own oldest entry, so a macro held by link returns delays only its
  // own entries.
  reg  [BUFFER-1:0] live;
  wire [1:0]        buf_macro [0:BUFFER-1];
  wire [5:0]        buf_addr  [0:BUFFER-1];
  wire [62:0]       buf_word  [0:BUFFER-1];

  wire [1:0] ret_macro = {ret_slot, ret_queue[6]};
  wire [1:0] sw_macro  = {sw_slot, sw_queue[6]};
  wire [1:0] inv_macro = {inv_slot, inv_queue[6]};

  // Live entries of each macro
  reg [4*BUFFER-1:0] held;

  always @(*) begin : held_masks
    integer m;
    integer n;
    for (m = 0; m < 4; m = m + 1) begin
      for (n = 0; n < BUFFER; n = n + 1) begin
        held[m*BUFFER+n] = live[n] & (buf_macro[n] == m[1:0]);
      end
    end
  end

  reg [BUFFER-1:0] free_first;
  reg [BUFFER-1:0] drained;

  // Entry age
  // Bit i*BUFFER+j is set when entry i is older than entry j. The first
  // free entry is made the youngest in every cycle, whether or not a close
  // takes it, which keeps the late push off these flops and never reorders
  // two live entries.
  wire [BUFFER*BUFFER-1:0] older;

  genvar row;
  genvar col;
  generate
    for (row = 0; row < BUFFER; row = row + 1) begin : g_age_row
      assign older[row*BUFFER+row] = 1'b0;
      for (col = row + 1; col < BUFFER; col = col + 1) begin : g_age
        reg first;

        always @(posedge clk) begin
          if (free_first[col]) begin
            first <= 1'b1;
          end else if (free_first[row]) begin
            first <= 1'b0;
          end
        end

        assign older[row*BUFFER+col] = first;
        assign older[col*BUFFER+row] = ~first;
      end
    end
  endgenerate

  // Oldest live entry of each macro
  reg  [4*BUFFER-1:0] pick;
  wire [3:0]          waiting;

  always @(*) begin : oldest
    integer m;
    integer n;
    integer k;
    for (m = 0; m < 4; m = m + 1) begin
      for (n = 0; n < BUFFER; n = n + 1) begin
        pick[m*BUFFER+n] = held[m*BUFFER+n];
        for (k = 0; k < BUFFER; k = k + 1) begin
          if (held[m*BUFFER+k] & older[k*BUFFER+n]) begin
            pick[m*BUFFER+n] = 1'b0;
          end
        end
      end
    end
  end

  assign waiting = {|held[3*BUFFER +: BUFFER], |held[2*BUFFER +: BUFFER],
                    |held[BUFFER +: BUFFER], |held[0 +: BUFFER]};

  // Write port order for each macro: link return, its oldest entry, then
  // the E2 close. A close meeting either of the others waits in the buffer.
  wire [3:0] ret_hit = {4{ret_valid}} & (4'd1 << ret_macro);
  wire [3:0] drain   = waiting & ~ret_hit;
  wire [3:0] busy    = ret_hit | waiting;

  // Entries that their macro writes at this edge
  always @(*) begin : entry_drain
    integer m;
    integer n;
    for (n = 0; n < BUFFER; n = n + 1) begin
      drained[n] = 1'b0;
      for (m = 0; m < 4; m = m + 1) begin
        drained[n] = drained[n] | (drain[m] & pick[m*BUFFER+n]);
      end
    end
  end

  // First free entry
  // An entry that drains at this edge can take the close at once, so a
  // close that waits behind a drain never needs a ninth entry. Both terms
  // come from flops.
  always @(*) begin : first_free
    integer n;
    free_first = {BUFFER{1'b0}};
    for (n = BUFFER - 1; n >= 0; n = n - 1) begin
      if (~live[n] | drained[n]) begin
        free_first = {BUFFER{1'b0}};
        free_first[n] = 1'b1;
      end
    end
  end

  // The close's slot is decided late in E2 and its bank comes from a
  // register, so the slot selects last.
  wire [1:0] busy_bank = sw_queue[6] ? {busy[3], busy[1]} : {busy[2], busy[0]};
  wire       buf_push  = sw_valid & busy_bank[sw_slot];

  wire [BUFFER-1:0] push_at = {BUFFER{buf_push}} & free_first;

  // An entry leaves when its macro writes it, or without a write when the
  // word of its slot retires.
  reg [BUFFER-1:0] leave;

  always @(*) begin : entry_leave
    integer n;
    for (n = 0; n < BUFFER; n = n + 1) begin
      leave[n] = drained[n] | (inv_valid & (buf_macro[n][0] == inv_macro[0]) &
                               ((buf_macro[n][1] == inv_macro[1]) | inv_both) &
                               (buf_addr[n] == inv_queue[5:0]));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      live <= {BUFFER{1'b0}};
    end else begin
      live <= push_at | (live & ~leave);
    end
  end

  genvar e;
  generate
    for (e = 0; e < BUFFER; e = e + 1) begin : g_entry
      wire       gclk;
      reg [70:0] entry;

      pcp_icg u_icg (
        .clk     (clk),
        .en      (push_at[e]),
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

  // Entries in use
  reg [3:0] used;

  always @(*) begin : count_used
    integer n;
    used = 4'd0;
    for (n = 0; n < BUFFER; n = n + 1) begin
      used = used + {3'd0, live[n]};
    end
  end

  assign buffer_used = used;

  // ==========================================================================
  // Slot macros
  // ==========================================================================

  reg  [3:0]  wen;
  reg  [5:0]  waddr [0:3];
  reg  [62:0] wdata [0:3];

  // The closed bit is stored with the word but never read back
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] rdata [0:3];
  /* verilator lint_on UNUSEDSIGNAL */

  // The entry choice is one-hot from flops, so the late close only enters
  // the enable and the last data select.
  always @(*) begin : write_ports
    integer m;
    integer n;
    for (m = 0; m < 4; m = m + 1) begin
      waddr[m] = 6'd0;
      wdata[m] = 63'd0;
      for (n = 0; n < BUFFER; n = n + 1) begin
        if (pick[m*BUFFER+n]) begin
          waddr[m] = waddr[m] | buf_addr[n];
          wdata[m] = wdata[m] | buf_word[n];
        end
      end
      if (ret_hit[m]) begin
        waddr[m] = ret_queue[5:0];
        wdata[m] = ret_word;
      end else if (~waiting[m]) begin
        waddr[m] = sw_queue[5:0];
        wdata[m] = sw_word;
      end
      wen[m] = busy[m] | (sw_valid & (sw_macro == m[1:0]));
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
          if (held[{c[0], rd_queue[6]}*BUFFER+i] & (buf_addr[i] == rd_queue[5:0])) begin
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
      assert (~(buf_push & (&(live & ~drained))))
        else $error("pcp_pft: slot write into a full slot-write buffer");
    end
  end
`endif

endmodule
