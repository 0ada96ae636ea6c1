// ============================================================================
// fakeregfile_32x46.v : simulation model of the kit's 32 x 46 register file
// ============================================================================

// A read of the address written at the same edge returns X, and so does a
// cycle without a read, so that any design path that relies on either shows
// up in four-state simulation. An unknown write enable, or an unknown address
// with the write enabled, corrupts the whole array.
module fakeregfile_32x46 (
  input  wire           rclk,
  input  wire           ren_in,
  input  wire [4:0]     raddr_in,
  output reg  [45:0]    rdata_out,

  input  wire           wclk,
  input  wire           wen_in,
  input  wire [4:0]     waddr_in,
  input  wire [45:0]    wdata_in,
  input  wire [45:0]    wmask_in
);

  reg [45:0] mem [0:31];

  integer i;

  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (i = 0; i <= 31; i = i + 1) begin
        mem[i] <= {46{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= {46{1'bx}};
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= {46{1'bx}};
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
