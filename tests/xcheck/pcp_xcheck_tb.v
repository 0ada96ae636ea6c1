// ============================================================================
// pcp_xcheck_tb.v : four-state check of control outputs after reset
// ============================================================================

module pcp_xcheck_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk has a 455/454 ps split of its 909 ps period. axi_clk toggles in the
  // same step as every rising clk edge, so the two rise together.
  reg     clk     = 1'b0;
  reg     axi_clk = 1'b0;
  integer edge_count = 0;
  integer axi_edge_count = 0;

  initial begin
    forever begin
      #0.454;
      edge_count = edge_count + 1;
      clk        = 1'b1;
      axi_clk    = ~axi_clk;
      if (axi_clk) begin
        axi_edge_count = axi_edge_count + 1;
      end
      #0.455;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg         rst_n     = 1'b0;
  reg         axi_rst_n = 1'b0;
  reg         scan_en   = 1'b0;
  reg  [7:0]  scan_in   = 8'd0;
  wire [7:0]  scan_out;

  reg         enq0_valid = 1'b0;
  wire        enq0_ready;
  reg  [7:0]  enq0_queue = 8'd0;
  reg  [15:0] enq0_ptr   = 16'd0;
  reg         enq1_valid = 1'b0;
  wire        enq1_ready;
  reg  [7:0]  enq1_queue = 8'd0;
  reg  [15:0] enq1_ptr   = 16'd0;

  reg         deq0_valid = 1'b0;
  wire        deq0_ready;
  reg  [7:0]  deq0_queue = 8'd0;
  wire        deq0_rsp_valid;
  wire [15:0] deq0_rsp_ptr;
  wire        deq0_rsp_empty;
  wire        deq0_rsp_error;
  reg         deq1_valid = 1'b0;
  wire        deq1_ready;
  reg  [7:0]  deq1_queue = 8'd0;
  wire        deq1_rsp_valid;
  wire [15:0] deq1_rsp_ptr;
  wire        deq1_rsp_empty;
  wire        deq1_rsp_error;

  wire        lmw0_valid;
  reg         lmw0_ready = 1'b1;
  wire [15:0] lmw0_addr;
  wire [63:0] lmw0_word;
  wire        lmr0_valid;
  wire [15:0] lmr0_addr;
  reg  [63:0] lmr0_word = 64'd0;
  wire        lmw1_valid;
  reg         lmw1_ready = 1'b1;
  wire [15:0] lmw1_addr;
  wire [63:0] lmw1_word;
  wire        lmr1_valid;
  wire [15:0] lmr1_addr;
  reg  [63:0] lmr1_word = 64'd0;

  reg         s_axi_awvalid = 1'b0;
  wire        s_axi_awready;
  reg  [11:0] s_axi_awaddr  = 12'd0;
  reg         s_axi_wvalid  = 1'b0;
  wire        s_axi_wready;
  reg  [31:0] s_axi_wdata   = 32'd0;
  reg  [3:0]  s_axi_wstrb   = 4'd0;
  wire        s_axi_bvalid;
  reg         s_axi_bready  = 1'b1;
  wire [1:0]  s_axi_bresp;
  reg         s_axi_arvalid = 1'b0;
  wire        s_axi_arready;
  reg  [11:0] s_axi_araddr  = 12'd0;
  wire        s_axi_rvalid;
  reg         s_axi_rready  = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  pcp dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .enq0_valid     (enq0_valid),
    .enq0_ready     (enq0_ready),
    .enq0_queue     (enq0_queue),
    .enq0_ptr       (enq0_ptr),
    .enq1_valid     (enq1_valid),
    .enq1_ready     (enq1_ready),
    .enq1_queue     (enq1_queue),
    .enq1_ptr       (enq1_ptr),
    .deq0_valid     (deq0_valid),
    .deq0_ready     (deq0_ready),
    .deq0_queue     (deq0_queue),
    .deq0_rsp_valid (deq0_rsp_valid),
    .deq0_rsp_ptr   (deq0_rsp_ptr),
    .deq0_rsp_empty (deq0_rsp_empty),
    .deq0_rsp_error (deq0_rsp_error),
    .deq1_valid     (deq1_valid),
    .deq1_ready     (deq1_ready),
    .deq1_queue     (deq1_queue),
    .deq1_rsp_valid (deq1_rsp_valid),
    .deq1_rsp_ptr   (deq1_rsp_ptr),
    .deq1_rsp_empty (deq1_rsp_empty),
    .deq1_rsp_error (deq1_rsp_error),
    .lmw0_valid     (lmw0_valid),
    .lmw0_ready     (lmw0_ready),
    .lmw0_addr      (lmw0_addr),
    .lmw0_word      (lmw0_word),
    .lmr0_valid     (lmr0_valid),
    .lmr0_addr      (lmr0_addr),
    .lmr0_word      (lmr0_word),
    .lmw1_valid     (lmw1_valid),
    .lmw1_ready     (lmw1_ready),
    .lmw1_addr      (lmw1_addr),
    .lmw1_word      (lmw1_word),
    .lmr1_valid     (lmr1_valid),
    .lmr1_addr      (lmr1_addr),
    .lmr1_word      (lmr1_word),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Edge 1 is the first rising edge of a domain's clock with its reset pin
  // low. The synchronized reset is high from edge 2 and clears the logic at
  // edge 3, so every control output must be known from edge 3 on. Outputs
  // are sampled a quarter period after each clk edge, once they have
  // settled. scan_out is undefined in functional mode and is not judged.
  localparam CORE_ACTS = 3;
  localparam AXI_ACTS  = 3;

  wire [13:0] core_controls = {
    enq0_ready,     enq1_ready,
    deq0_ready,     deq1_ready,
    deq0_rsp_valid, deq1_rsp_valid,
    deq0_rsp_empty, deq1_rsp_empty,
    deq0_rsp_error, deq1_rsp_error,
    lmw0_valid,     lmw1_valid,
    lmr0_valid,     lmr1_valid
  };

  wire [8:0]  axi_controls = {
    s_axi_awready, s_axi_wready, s_axi_arready,
    s_axi_bvalid,  s_axi_rvalid,
    s_axi_bresp,   s_axi_rresp
  };

  reg  [8*16-1:0] core_names [0:13];
  reg  [8*16-1:0] axi_names  [0:8];

  initial begin
    core_names[13] = "enq0_ready";
    core_names[12] = "enq1_ready";
    core_names[11] = "deq0_ready";
    core_names[10] = "deq1_ready";
    core_names[9]  = "deq0_rsp_valid";
    core_names[8]  = "deq1_rsp_valid";
    core_names[7]  = "deq0_rsp_empty";
    core_names[6]  = "deq1_rsp_empty";
    core_names[5]  = "deq0_rsp_error";
    core_names[4]  = "deq1_rsp_error";
    core_names[3]  = "lmw0_valid";
    core_names[2]  = "lmw1_valid";
    core_names[1]  = "lmr0_valid";
    core_names[0]  = "lmr1_valid";
    axi_names[8]   = "s_axi_awready";
    axi_names[7]   = "s_axi_wready";
    axi_names[6]   = "s_axi_arready";
    axi_names[5]   = "s_axi_bvalid";
    axi_names[4]   = "s_axi_rvalid";
    axi_names[3]   = "s_axi_bresp[1]";
    axi_names[2]   = "s_axi_bresp[0]";
    axi_names[1]   = "s_axi_rresp[1]";
    axi_names[0]   = "s_axi_rresp[0]";
  end

  integer unknowns = 0;
  integer samples  = 0;
  integer reported [0:22];
  integer i;

  initial begin
    for (i = 0; i <= 22; i = i + 1) begin
      reported[i] = 0;
    end
  end

  // Unknowns before the reset acts show that the run starts from unknown
  // state, as a four-state run must.
  integer early_unknowns = 0;

  task judge;
    begin
      if (edge_count < CORE_ACTS && ^core_controls === 1'bx) begin
        early_unknowns = early_unknowns + 1;
      end
      if (edge_count >= CORE_ACTS) begin
        samples = samples + 1;
        for (i = 0; i <= 13; i = i + 1) begin
          if (core_controls[i] !== 1'b0 && core_controls[i] !== 1'b1) begin
            unknowns = unknowns + 1;
            if (reported[i] < 3) begin
              $display("XCHECK MISS %0s is %b at %.3f ns, clk edge %0d",
                       core_names[i], core_controls[i], $realtime, edge_count);
            end
            reported[i] = reported[i] + 1;
          end
        end
      end
      if (axi_edge_count >= AXI_ACTS) begin
        for (i = 0; i <= 8; i = i + 1) begin
          if (axi_controls[i] !== 1'b0 && axi_controls[i] !== 1'b1) begin
            unknowns = unknowns + 1;
            if (reported[14 + i] < 3) begin
              $display("XCHECK MISS %0s is %b at %.3f ns, axi_clk edge %0d",
                       axi_names[i], axi_controls[i], $realtime, axi_edge_count);
            end
            reported[14 + i] = reported[14 + i] + 1;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    #0.227;
    judge;
  end

  always @(negedge clk) begin
    #0.227;
    judge;
  end

  // ==========================================================================
  // Link memory
  // ==========================================================================

  // A read sampled at edge n is answered with the word sampled at edge
  // n + 4. Unwritten addresses read as unknown.
  reg [63:0] link_memory [0:65535];
  reg [15:0] read0_addr [0:3];
  reg [15:0] read1_addr [0:3];
  reg [3:0]  read0_live = 4'd0;
  reg [3:0]  read1_live = 4'd0;
  integer    link_writes = 0;
  integer    link_reads  = 0;

  always @(posedge clk) begin
    if (lmw0_valid === 1'b1 && lmw0_ready) begin
      link_memory[lmw0_addr] <= lmw0_word;
      link_writes = link_writes + 1;
    end
    if (lmw1_valid === 1'b1 && lmw1_ready) begin
      link_memory[lmw1_addr] <= lmw1_word;
      link_writes = link_writes + 1;
    end
    if (lmr0_valid === 1'b1 || lmr1_valid === 1'b1) begin
      link_reads = link_reads + (lmr0_valid === 1'b1) + (lmr1_valid === 1'b1);
    end
    read0_addr[0] <= lmr0_addr;
    read0_addr[1] <= read0_addr[0];
    read0_addr[2] <= read0_addr[1];
    read0_addr[3] <= read0_addr[2];
    read0_live    <= {read0_live[2:0], lmr0_valid === 1'b1};
    read1_addr[0] <= lmr1_addr;
    read1_addr[1] <= read1_addr[0];
    read1_addr[2] <= read1_addr[1];
    read1_addr[3] <= read1_addr[2];
    read1_live    <= {read1_live[2:0], lmr1_valid === 1'b1};
    #0.1;
    lmr0_word = read0_live[3] ? link_memory[read0_addr[3]] : 64'd0;
    lmr1_word = read1_live[3] ? link_memory[read1_addr[3]] : 64'd0;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // A transfer completes at the rising edge after a falling edge at which
  // valid and ready are both high, since ready changes only at rising edges.
  integer enq_done      = 0;
  integer deq_requests  = 0;
  integer deq_answers   = 0;
  integer axi_responses = 0;

  always @(posedge clk) begin
    #0.227;
    deq_answers = deq_answers + (deq0_rsp_valid === 1'b1) + (deq1_rsp_valid === 1'b1);
  end

  task enqueue0(input [7:0] queue, input [15:0] ptr);
    begin
      enq0_valid = 1'b1;
      enq0_queue = queue;
      enq0_ptr   = ptr;
      @(negedge clk);
      while (enq0_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
      #0.1;
      enq0_valid = 1'b0;
      enq_done   = enq_done + 1;
    end
  endtask

  task enqueue1(input [7:0] queue, input [15:0] ptr);
    begin
      enq1_valid = 1'b1;
      enq1_queue = queue;
      enq1_ptr   = ptr;
      @(negedge clk);
      while (enq1_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
      #0.1;
      enq1_valid = 1'b0;
      enq_done   = enq_done + 1;
    end
  endtask

  task dequeue0(input [7:0] queue);
    begin
      deq0_valid = 1'b1;
      deq0_queue = queue;
      @(negedge clk);
      while (deq0_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
      #0.1;
      deq0_valid   = 1'b0;
      deq_requests = deq_requests + 1;
    end
  endtask

  task dequeue1(input [7:0] queue);
    begin
      deq1_valid = 1'b1;
      deq1_queue = queue;
      @(negedge clk);
      while (deq1_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
      #0.1;
      deq1_valid   = 1'b0;
      deq_requests = deq_requests + 1;
    end
  endtask

  task axi_write(input [11:0] addr, input [31:0] data);
    begin
      @(posedge axi_clk);
      #0.1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hf;
      @(negedge axi_clk);
      while (s_axi_awready !== 1'b1) begin
        @(negedge axi_clk);
      end
      @(posedge axi_clk);
      #0.1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      @(negedge axi_clk);
      while (s_axi_bvalid !== 1'b1) begin
        @(negedge axi_clk);
      end
      @(posedge axi_clk);
      axi_responses = axi_responses + 1;
    end
  endtask

  task axi_read(input [11:0] addr);
    begin
      @(posedge axi_clk);
      #0.1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = addr;
      @(negedge axi_clk);
      while (s_axi_arready !== 1'b1) begin
        @(negedge axi_clk);
      end
      @(posedge axi_clk);
      #0.1;
      s_axi_arvalid = 1'b0;
      @(negedge axi_clk);
      while (s_axi_rvalid !== 1'b1) begin
        @(negedge axi_clk);
      end
      @(posedge axi_clk);
      axi_responses = axi_responses + 1;
    end
  endtask

  // Queues 0x05 and 0x83 get runs of several pointers, 0x11 and 0x92 get
  // pointers far apart so that words close behind their next word and pass
  // through the link memory.
  integer k;

  task pipe0_traffic;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        enqueue0(8'h05, 16'h1000 + k);
      end
      for (k = 0; k < 8; k = k + 1) begin
        enqueue0(8'h11, 16'h2000 + 16'h0100 * k);
      end
      for (k = 0; k < 9; k = k + 1) begin
        dequeue0(8'h05);
      end
      for (k = 0; k < 9; k = k + 1) begin
        dequeue0(8'h11);
      end
      dequeue0(8'h83);
    end
  endtask

  integer m;

  task pipe1_traffic;
    begin
      for (m = 0; m < 8; m = m + 1) begin
        enqueue1(8'h83, 16'h5000 - m);
      end
      for (m = 0; m < 8; m = m + 1) begin
        enqueue1(8'h92, 16'h6000 + 16'h0200 * m);
      end
      for (m = 0; m < 9; m = m + 1) begin
        dequeue1(8'h92);
      end
      for (m = 0; m < 9; m = m + 1) begin
        dequeue1(8'h83);
      end
      dequeue1(8'h05);
    end
  endtask

  task register_traffic;
    begin
      axi_read(12'h000);
      axi_write(12'h050, 32'h0000_0005);
      axi_read(12'h054);
      axi_read(12'h400);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam RESET_EDGES = 8;
  localparam READY_WAIT  = 600;
  localparam DRAIN_WAIT  = 2000;

  integer wait_edges;

  initial begin
    wait (edge_count == RESET_EDGES);
    #0.1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    wait_edges = 0;
    while (!(enq0_ready === 1'b1 && enq1_ready === 1'b1 &&
             deq0_ready === 1'b1 && deq1_ready === 1'b1) && wait_edges < READY_WAIT) begin
      @(posedge clk);
      wait_edges = wait_edges + 1;
    end
    if (wait_edges >= READY_WAIT) begin
      $display("XCHECK FAIL readies did not rise within %0d edges after reset", READY_WAIT);
      finish_run;
    end
    $display("XCHECK note readies high at clk edge %0d", edge_count);

    fork
      pipe0_traffic;
      pipe1_traffic;
      register_traffic;
    join

    wait_edges = 0;
    while (deq_answers < deq_requests && wait_edges < DRAIN_WAIT) begin
      @(posedge clk);
      wait_edges = wait_edges + 1;
    end
    if (deq_answers != deq_requests) begin
      $display("XCHECK FAIL %0d of %0d dequeue requests answered", deq_answers, deq_requests);
    end

    repeat (50) @(posedge clk);
    finish_run;
  end

  // Watchdog on simulated time, about 5,000 clk cycles.
  initial begin
    #4545;
    $display("XCHECK FAIL watchdog at clk edge %0d: %0d enqueues, %0d of %0d answers, %0d AXI responses",
             edge_count, enq_done, deq_answers, deq_requests, axi_responses);
    finish_run;
  end

  task finish_run;
    begin
      $display("XCHECK note %0d samples, %0d enqueues, %0d requests, %0d answers, %0d link writes, %0d link reads, %0d AXI responses",
               samples, enq_done, deq_requests, deq_answers, link_writes, link_reads, axi_responses);
      $display("XCHECK note %0d samples with unknown outputs before the reset acted", early_unknowns);
      if (early_unknowns == 0) begin
        $display("XCHECK FAIL no unknown output before the reset acted, so the run did not start from unknown state");
      end else if (unknowns != 0) begin
        $display("XCHECK FAIL %0d unknown control samples", unknowns);
      end else if (enq_done != 32 || deq_requests != 38 || deq_answers != 38 || axi_responses != 4) begin
        $display("XCHECK FAIL traffic incomplete");
      end else begin
        $display("XCHECK PASS");
      end
      $finish;
    end
  endtask

endmodule
