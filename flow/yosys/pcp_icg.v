// ============================================================================
// pcp_icg.v : clock gate mapped onto the kit's ICG cell
// ============================================================================

// Synthesis reads this file in place of rtl/pcp_icg.v, whose latch model
// would otherwise be mapped to loose gates. Simulation keeps the RTL model.
module pcp_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
