// ============================================================================
// pcp_rf2p.v : two-port register file wrapper
// ============================================================================

module pcp_rf2p #(
  parameter DEPTH = 64,
  parameter WIDTH = 64,
  parameter ABITS = 6
) (
  input  wire             clk,

  input  wire             ren,
  input  wire [ABITS-1:0] raddr,
  output wire [WIDTH-1:0] rdata,

  input  wire             wen,
  input  wire [ABITS-1:0] waddr,
  input  wire [WIDTH-1:0] wdata
);

  wire [WIDTH-1:0] mask = {WIDTH{1'b1}};

  generate
    if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (mask)
      );
    end

    if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (mask)
      );
    end

    if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (mask)
      );
    end
  endgenerate

endmodule
