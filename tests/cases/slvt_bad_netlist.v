// ============================================================================
// slvt_bad_netlist.v : netlist with half its instances SLVT
// ============================================================================

module pcp (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  wire stage1;
  wire stage2;
  wire stage3;

  DFFHQNx1_ASAP7_75t_R  u_flop  (.CLK(clk), .D(data_in), .QN(stage1));
  INVx1_ASAP7_75t_SL    u_inv0  (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_SL    u_inv1  (.A(stage2), .Y(stage3));
  BUFx2_ASAP7_75t_L     u_out   (.A(stage3), .Y(data_out));

endmodule
