// ============================================================================
// pcp_tb_pkg.sv : testbench constants, random numbers and error reporting
// ============================================================================

package pcp_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERROR      = 12'h00C;
  localparam logic [11:0] REG_ENQ0_COUNT = 12'h010;
  localparam logic [11:0] REG_ENQ1_COUNT = 12'h014;
  localparam logic [11:0] REG_DEQ0_COUNT = 12'h018;
  localparam logic [11:0] REG_DEQ1_COUNT = 12'h01C;
  localparam logic [11:0] REG_LMW0_COUNT = 12'h020;
  localparam logic [11:0] REG_LMW1_COUNT = 12'h024;
  localparam logic [11:0] REG_LMR0_COUNT = 12'h028;
  localparam logic [11:0] REG_LMR1_COUNT = 12'h02C;
  localparam logic [11:0] REG_ENQ0_DROP  = 12'h030;
  localparam logic [11:0] REG_ENQ1_DROP  = 12'h034;
  localparam logic [11:0] REG_DEQ0_ERROR = 12'h038;
  localparam logic [11:0] REG_DEQ1_ERROR = 12'h03C;
  localparam logic [11:0] REG_DEQ0_EMPTY = 12'h040;
  localparam logic [11:0] REG_DEQ1_EMPTY = 12'h044;
  localparam logic [11:0] REG_QSEL       = 12'h050;
  localparam logic [11:0] REG_QENQ       = 12'h054;
  localparam logic [11:0] REG_QDEQ       = 12'h058;

  localparam logic [31:0] ID_VALUE       = 32'h5043_5001;

  localparam logic [1:0]  RESP_OKAY      = 2'd0;
  localparam logic [1:0]  RESP_SLVERR    = 2'd2;

  // resp value of a transfer that ended without a response
  localparam int          RESP_NONE      = 4;

  // Every listed offset answers OKAY, every other one SLVERR
  function automatic bit mapped(input logic [11:0] addr);
    if (addr[1:0] != 2'd0) return 1'b0;
    if (addr <= 12'h044) return 1'b1;
    if (addr >= 12'h050 && addr <= 12'h058) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors      = 0;
  int cycle_now   = 0;
  int error_limit = 25;
  bit stop_now    = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_now, text);
    if (errors >= error_limit) begin
      stop_now = 1'b1;
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE  cycle %0d: %s", cycle_now, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats exactly on RTL and on netlists
  int unsigned rng_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // uniform in [low, high]
  function automatic int range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // true with probability num / 1000
  function automatic bit chance(input int num);
    return int'(rnd() % 1000) < num;
  endfunction

endpackage
