// ============================================================================
// pcp_tb_axi.sv : AXI4-Lite master and protocol checks
// ============================================================================

module pcp_tb_axi
  import pcp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  int          cycle,
  input  int          core_fall,
  input  int          core_rise,
  input  int          axi_fall,
  input  int          axi_rise,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  // ==========================================================================
  // Master settings
  // ==========================================================================

  // W lags AW by w_lag cycles (AW lags W when negative); bready and rready
  // rise resp_delay cycles after the transfer is taken. slverr_zero also
  // requires zero RDATA with the SLVERR of a read that a core reset cut.
  int  w_lag;
  int  resp_delay;
  bit  hold_in_reset;
  int  last_accept;
  bit  slverr_zero;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    w_lag         = 0;
    resp_delay    = 0;
    hold_in_reset = 1'b0;
    last_accept   = 0;
    slverr_zero   = 1'b0;
  end

  // drive half a core cycle after an AXI edge
  task automatic to_drive_point();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  function automatic bit in_axi_reset();
    return !axi_rst_n && !hold_in_reset;
  endfunction

  // ==========================================================================
  // Write and read
  // ==========================================================================

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output int resp);
    int n;
    int lag;
    lag  = w_lag;
    resp = RESP_NONE;
    to_drive_point();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_awvalid = lag >= 0 ? 1'b1 : 1'b0;
    s_axi_wvalid  = lag <= 0 ? 1'b1 : 1'b0;
    n = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) break;
      @(negedge clk);
      n++;
      if (in_axi_reset()) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      if (n >= (lag < 0 ? -lag : lag)) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end
      if (n > 1000) begin
        fail($sformatf("AXI write to %03h not taken in 1000 cycles", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    last_accept = cycle;
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    n = 0;
    forever begin
      if (n >= resp_delay) s_axi_bready = 1'b1;
      @(posedge axi_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        resp = int'(s_axi_bresp);
        break;
      end
      @(negedge clk);
      n++;
      if (in_axi_reset()) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (n > 1000) begin
        fail($sformatf("AXI write to %03h has no response in 1000 cycles", addr));
        s_axi_bready = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int n;
    resp = RESP_NONE;
    data = '0;
    to_drive_point();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    n = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready) break;
      @(negedge clk);
      n++;
      if (in_axi_reset()) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (n > 1000) begin
        fail($sformatf("AXI read of %03h not taken in 1000 cycles", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    last_accept = cycle;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    n = 0;
    forever begin
      if (n >= resp_delay) s_axi_rready = 1'b1;
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        resp = int'(s_axi_rresp);
        data = s_axi_rdata;
        break;
      end
      @(negedge clk);
      n++;
      if (in_axi_reset()) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (n > 1000) begin
        fail($sformatf("AXI read of %03h has no response in 1000 cycles", addr));
        s_axi_rready = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Protocol checks at every AXI edge
  // ==========================================================================

  bit          write_busy;
  bit          read_busy;
  int          write_edge;
  int          read_edge;
  logic [11:0] write_addr;
  logic [11:0] read_addr;
  bit          b_seen;
  bit          r_seen;
  logic [1:0]  b_last;
  logic [1:0]  r_last;
  logic [31:0] rdata_last;
  bit          b_hold;
  bit          r_hold;
  int          responses;

  initial begin
    write_busy = 1'b0;
    read_busy  = 1'b0;
    write_edge = 0;
    read_edge  = 0;
    write_addr = '0;
    read_addr  = '0;
    b_seen     = 1'b0;
    r_seen     = 1'b0;
    b_last     = '0;
    r_last     = '0;
    rdata_last = '0;
    b_hold     = 1'b0;
    r_hold     = 1'b0;
    responses  = 0;
  end

  // first AXI edge (odd cycle number) after a pin change at cycle c
  function automatic int axi_edge_after(input int c);
    return (c % 2 == 0) ? c + 1 : c + 2;
  endfunction

  // A response decided after a core reset acted must be SLVERR; one
  // decided before it follows the address map.
  function automatic void check_response(input string what, input logic [11:0] addr, input int taken,
                                         input logic [1:0] resp, input logic [31:0] data);
    int decided;
    int acted;
    decided = cycle - 2;
    acted   = core_fall + 2;
    responses++;
    if (acted >= taken - 3 && acted < decided) begin
      if (decided >= acted + 2 && resp != RESP_SLVERR) begin
        fail($sformatf("AXI %s of %03h taken at cycle %0d and interrupted by the core reset of cycle %0d: response %0d, expected SLVERR",
                       what, addr, taken, acted, resp));
      end
      if (resp != RESP_SLVERR && resp != RESP_OKAY) begin
        fail($sformatf("AXI %s of %03h: response %0d", what, addr, resp));
      end
      if (slverr_zero && what == "read" && resp == RESP_SLVERR && data != 0) begin
        fail($sformatf("AXI read of %03h taken at cycle %0d and interrupted by the core reset of cycle %0d: SLVERR with RDATA %08h, expected 0",
                       addr, taken, acted, data));
      end
      return;
    end
    if (resp != (mapped(addr) ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("AXI %s of %03h taken at cycle %0d: response %0d, expected %0d",
                     what, addr, taken, resp, mapped(addr) ? RESP_OKAY : RESP_SLVERR));
    end
  endfunction

  bit trace;
  initial begin
    int value;
    trace = $value$plusargs("trace=%d", value);
  end

  always @(posedge axi_clk) begin
    if (trace) begin
      if (s_axi_awvalid && s_axi_awready) $display("TRACE %0d aw %03h %08h strb %h", cycle, s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      if (s_axi_arvalid && s_axi_arready) $display("TRACE %0d ar %03h", cycle, s_axi_araddr);
      if (s_axi_bvalid && s_axi_bready) $display("TRACE %0d b %0d", cycle, s_axi_bresp);
      if (s_axi_rvalid && s_axi_rready) $display("TRACE %0d r %08h %0d", cycle, s_axi_rdata, s_axi_rresp);
    end
  end

  always @(posedge axi_clk) begin
    int  axi_acted;
    int  axi_end;
    int  core_acted;
    int  core_end;
    bit  axi_ready_off;
    bit  axi_blocked;
    bit  core_blocked;
    bit  aw_take;
    bit  ar_take;

    axi_acted    = axi_edge_after(axi_fall) + 2;
    axi_end      = axi_rise > axi_fall ? axi_edge_after(axi_rise) + 2 : 32'h3FFF_FFFF;
    core_acted   = core_fall + 2;
    core_end     = core_rise > core_fall ? core_rise + 2 : 32'h3FFF_FFFF;
    axi_ready_off = cycle >= axi_acted + 2 && cycle <= axi_end + 2;
    axi_blocked  = cycle >= axi_acted + 4 && cycle <= axi_end + 2;
    core_blocked = cycle >= axi_edge_after(core_acted) + 2 && cycle <= core_end;
    aw_take      = s_axi_awvalid && s_axi_awready;
    ar_take      = s_axi_arvalid && s_axi_arready;

    if (cycle % 2 != 1) begin
      fail("bench fault: AXI edge on an even core cycle");
    end

    if (cycle >= 8) begin
      if (cycle == axi_acted + 4) begin
        write_busy = 1'b0;
        read_busy  = 1'b0;
        b_hold     = 1'b0;
        r_hold     = 1'b0;
      end

      if (axi_ready_off && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI readies high during the AXI reset (awready %0d wready %0d arready %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (axi_blocked && (s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("AXI responses during the AXI reset (bvalid %0d rvalid %0d)", s_axi_bvalid, s_axi_rvalid));
      end
      if (core_blocked && (aw_take || ar_take)) begin
        fail("AXI transfer taken while the core is in reset");
      end

      // write address and data together
      if (s_axi_awready != s_axi_wready) begin
        fail($sformatf("AWREADY %0d and WREADY %0d differ", s_axi_awready, s_axi_wready));
      end
      // the master may withdraw its valids once the AXI reset pin is low
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid) && axi_rst_n) begin
        fail("AWREADY high without both AWVALID and WVALID");
      end

      // one transfer at a time
      if (aw_take) begin
        if (write_busy || read_busy) fail("AXI write taken while another transfer is in progress");
        if (ar_take) fail("AXI write and read taken at one edge");
        write_busy = 1'b1;
        write_edge = cycle;
        write_addr = s_axi_awaddr;
        b_seen     = 1'b0;
      end
      if (ar_take && !aw_take) begin
        if (write_busy && !aw_take) fail("AXI read taken while a write is in progress");
        if (read_busy) fail("AXI read taken while another read is in progress");
        read_busy = 1'b1;
        read_edge = cycle;
        read_addr = s_axi_araddr;
        r_seen    = 1'b0;
      end

      // responses hold until taken
      if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_last)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (r_hold && (!s_axi_rvalid || s_axi_rresp != r_last || s_axi_rdata != rdata_last)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end
      if (s_axi_bvalid && !(write_busy && !aw_take) && !axi_blocked && !(cycle > axi_acted && cycle < axi_acted + 4)) begin
        fail("BVALID with no write in progress");
      end
      if (s_axi_rvalid && !(read_busy && !ar_take) && !axi_blocked && !(cycle > axi_acted && cycle < axi_acted + 4)) begin
        fail("RVALID with no read in progress");
      end
      if (s_axi_bvalid && write_busy && !aw_take && !b_seen) begin
        b_seen = 1'b1;
        check_response("write", write_addr, write_edge, s_axi_bresp, 32'h0);
      end
      if (s_axi_rvalid && read_busy && !ar_take && !r_seen) begin
        r_seen = 1'b1;
        check_response("read", read_addr, read_edge, s_axi_rresp, s_axi_rdata);
      end
      b_hold     = s_axi_bvalid && !s_axi_bready;
      r_hold     = s_axi_rvalid && !s_axi_rready;
      b_last     = s_axi_bresp;
      r_last     = s_axi_rresp;
      rdata_last = s_axi_rdata;
      if (s_axi_bvalid && s_axi_bready) write_busy = 1'b0;
      if (s_axi_rvalid && s_axi_rready) read_busy = 1'b0;
    end
  end

endmodule
