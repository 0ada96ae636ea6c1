// ============================================================================
// pcp_axi.v : AXI4-Lite slave protocol in the AXI clock domain
// ============================================================================

module pcp_axi (
  input  wire        axi_clk,
  input  wire        axi_rst,
  input  wire        core_rst,

  // Only the bits that the register map uses are taken.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire        request,
  output wire        request_write,
  output wire [9:0]  request_addr,
  output wire [7:0]  request_data,
  output wire        request_strb,
  output wire        request_refused,
  input  wire        acknowledge,
  input  wire        response_error,
  input  wire [31:0] response_data
);

  localparam [2:0] IDLE       = 3'd0;
  localparam [2:0] WRITE_TAKE = 3'd1;
  localparam [2:0] READ_TAKE  = 3'd2;
  localparam [2:0] WAIT       = 3'd3;
  localparam [2:0] RESPOND    = 3'd4;

  reg  [2:0]  state;
  reg         write_ready;
  reg         read_ready;
  reg         write_response;
  reg         read_response;
  reg         slave_error;
  reg  [31:0] read_data;

  reg         toggle;
  reg         kind_write;
  reg  [9:0]  address;
  reg  [7:0]  write_data;
  reg         write_strobe;
  reg         refused;

  // ==========================================================================
  // Transfer acceptance
  // ==========================================================================

  // A transfer is offered a ready only while neither domain is in reset and
  // the core has answered the previous request. A pending write address
  // keeps reads waiting, so a write and a read offered together go write
  // first.
  wire crossing_idle = (toggle == acknowledge);
  wire may_take      = ~core_rst & crossing_idle;
  wire take_write    = may_take & s_axi_awvalid & s_axi_wvalid;
  wire take_read     = may_take & s_axi_arvalid & ~s_axi_awvalid;

  // The readies are also forced low by the AXI reset, so that no handshake
  // completes at an edge at which this logic is cleared. The core reset is
  // too late in the axi_clk cycle to gate a port, so a handshake in the first
  // axi_clk cycle of a core reset is still taken, but marked refused. The
  // core answers a refused request SLVERR without effect, because after a
  // reset pin low over only two clk edges the core reset has already fallen
  // when the request arrives.
  wire port_open   = ~axi_rst;
  wire write_taken = s_axi_awvalid & s_axi_wvalid & port_open;
  wire read_taken  = s_axi_arvalid & port_open;
  wire answered    = (write_response & s_axi_bready) | (read_response & s_axi_rready);

  // ==========================================================================
  // Protocol state
  // ==========================================================================

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      state          <= IDLE;
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
      slave_error    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            write_ready <= 1'b1;
            state       <= WRITE_TAKE;
          end else if (take_read) begin
            read_ready <= 1'b1;
            state      <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          write_ready <= 1'b0;
          state       <= write_taken ? WAIT : IDLE;
        end

        READ_TAKE: begin
          read_ready <= 1'b0;
          state      <= read_taken ? WAIT : IDLE;
        end

        WAIT: begin
          if (crossing_idle) begin
            write_response <= kind_write;
            read_response  <= ~kind_write;
            slave_error    <= response_error;
            state          <= RESPOND;
          end
        end

        RESPOND: begin
          if (answered) begin
            write_response <= 1'b0;
            read_response  <= 1'b0;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge axi_clk) begin
    if (state == WAIT && crossing_idle) begin
      read_data <= response_data;
    end
  end

  // ==========================================================================
  // Request to the core domain
  // ==========================================================================

  // The core serves a request one clk cycle after the toggle, before any
  // later axi_clk edge, so an AXI reset never finds a request unserved.
  // Clearing the toggle can itself look like a request to the core, so the
  // reset also turns the request into a read, which changes nothing.
  always @(posedge axi_clk) begin
    if (axi_rst) begin
      toggle <= 1'b0;
    end else if ((state == WRITE_TAKE && write_taken) || (state == READ_TAKE && read_taken)) begin
      toggle <= ~toggle;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      kind_write <= 1'b0;
      refused    <= 1'b0;
    end else if (state == WRITE_TAKE && write_taken) begin
      kind_write <= 1'b1;
      refused    <= core_rst;
    end else if (state == READ_TAKE && read_taken) begin
      kind_write <= 1'b0;
      refused    <= core_rst;
    end
  end

  always @(posedge axi_clk) begin
    if (state == WRITE_TAKE && write_taken) begin
      address      <= s_axi_awaddr[11:2];
      write_data   <= s_axi_wdata[7:0];
      write_strobe <= s_axi_wstrb[0];
    end else if (state == READ_TAKE && read_taken) begin
      address <= s_axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = write_ready & port_open;
  assign s_axi_wready  = write_ready & port_open;
  assign s_axi_bvalid  = write_response;
  assign s_axi_bresp   = {slave_error, 1'b0};
  assign s_axi_arready = read_ready & port_open;
  assign s_axi_rvalid  = read_response;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = {slave_error, 1'b0};

  assign request       = toggle;
  assign request_write = kind_write;
  assign request_addr  = address;
  assign request_data  = write_data;
  assign request_strb  = write_strobe;

  assign request_refused = refused;

endmodule
