// ============================================================================
// pcp_tb_link.sv : link memory model with two write and two read ports
// ============================================================================

module pcp_tb_link
  import pcp_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        run,

  input  logic        lmw0_valid,
  input  logic        lmw0_ready,
  input  logic [15:0] lmw0_addr,
  input  logic [63:0] lmw0_word,
  input  logic        lmw1_valid,
  input  logic        lmw1_ready,
  input  logic [15:0] lmw1_addr,
  input  logic [63:0] lmw1_word,

  input  logic        lmr0_valid,
  input  logic [15:0] lmr0_addr,
  output logic [63:0] lmr0_word,
  input  logic        lmr1_valid,
  input  logic [15:0] lmr1_addr,
  output logic [63:0] lmr1_word
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  // A word is held while its generation equals the current one, so a flush
  // is a single increment instead of a sweep over 65,536 entries.
  logic [63:0] word_data [65536];
  int          word_gen  [65536];
  int          gen;
  int          held;

  logic [63:0] return_data [2][8];
  bit          return_live [2][8];

  logic        run_last;
  logic [1:0]  hold_valid;
  logic [15:0] hold_addr [2];
  logic [63:0] hold_word [2];

  int          writes_total;
  int          reads_total;

  initial begin
    for (int a = 0; a < 65536; a++) begin
      word_gen[a]  = 0;
      word_data[a] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 8; s++) begin
        return_live[p][s] = 1'b0;
        return_data[p][s] = '0;
      end
    end
    gen          = 1;
    held         = 0;
    run_last     = 1'b0;
    hold_valid   = 2'b00;
    writes_total = 0;
    reads_total  = 0;
    lmr0_word    = '0;
    lmr1_word    = '0;
  end

  function automatic int words_held();
    return held;
  endfunction

  // ==========================================================================
  // Read, then write, at each edge
  // ==========================================================================

  function automatic void read_port(input int port, input logic [15:0] addr);
    int slot;
    slot = (cycle + 4) % 8;
    reads_total++;
    return_live[port][slot] = 1'b1;
    return_data[port][slot] = word_data[addr];
    if (word_gen[addr] != gen) begin
      return_data[port][slot] = {rnd(), rnd()};
      if (run) begin
        fail($sformatf("lmr%0d reads link address %04h, which holds no word", port, addr));
      end
      return;
    end
    word_gen[addr] = 0;
    held--;
  endfunction

  function automatic void write_port(input int port, input logic [15:0] addr, input logic [63:0] word);
    writes_total++;
    if (run) begin
      if (addr != word[15:0]) begin
        fail($sformatf("lmw%0d address %04h differs from the word's base %04h", port, addr, word[15:0]));
      end
      if (!word[63]) begin
        fail($sformatf("lmw%0d word %016h to %04h is not marked closed", port, word, addr));
      end
      if (word_gen[addr] == gen) begin
        fail($sformatf("lmw%0d overwrites link address %04h, whose word %016h was never read back",
                       port, addr, word_data[addr]));
      end
    end
    if (word_gen[addr] != gen) begin
      held++;
    end
    word_gen[addr]  = gen;
    word_data[addr] = word;
  endfunction

  always @(posedge clk) begin
    if (run && !run_last) begin
      gen++;
      held = 0;
    end

    if (lmr0_valid) read_port(0, lmr0_addr);
    if (lmr1_valid) read_port(1, lmr1_addr);

    // valid held, with address and word, until the transfer
    if (run && run_last) begin
      if (hold_valid[0] && (!lmw0_valid || lmw0_addr != hold_addr[0] || lmw0_word != hold_word[0])) begin
        fail($sformatf("lmw0 dropped or changed an offered word (%04h %016h) before it was taken",
                       hold_addr[0], hold_word[0]));
      end
      if (hold_valid[1] && (!lmw1_valid || lmw1_addr != hold_addr[1] || lmw1_word != hold_word[1])) begin
        fail($sformatf("lmw1 dropped or changed an offered word (%04h %016h) before it was taken",
                       hold_addr[1], hold_word[1]));
      end
    end
    hold_valid[0] = lmw0_valid && !lmw0_ready;
    hold_valid[1] = lmw1_valid && !lmw1_ready;
    hold_addr[0]  = lmw0_addr;
    hold_addr[1]  = lmw1_addr;
    hold_word[0]  = lmw0_word;
    hold_word[1]  = lmw1_word;

    if (lmw0_valid && lmw0_ready) write_port(0, lmw0_addr, lmw0_word);
    if (lmw1_valid && lmw1_ready) write_port(1, lmw1_addr, lmw1_word);

    run_last = run;
  end

  // ==========================================================================
  // Read data, sampled four edges after the request
  // ==========================================================================

  // Cycles without a return carry random data, so that a word sampled at
  // the wrong edge is seen as a fault.
  always @(negedge clk) begin
    int slot;
    slot = (cycle + 1) % 8;
    lmr0_word <= return_live[0][slot] ? return_data[0][slot] : {rnd(), rnd()};
    lmr1_word <= return_live[1][slot] ? return_data[1][slot] : {rnd(), rnd()};
    return_live[0][slot] = 1'b0;
    return_live[1][slot] = 1'b0;
  end

endmodule
