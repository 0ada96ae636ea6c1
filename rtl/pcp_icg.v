// ============================================================================
// pcp_icg.v : clock gate with scan test enable
// ============================================================================

// Synthesis maps this module onto the kit's ICG cell, so its body is only
// the behaviour of that cell: a latch open while the clock is low.
module pcp_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  reg en_latched;

  /* verilator lint_off LATCH */
  always @(clk or en or test_en) begin
    if (!clk) begin
      en_latched = en | test_en;
    end
  end
  /* verilator lint_on LATCH */

  assign gclk = clk & en_latched;

endmodule
