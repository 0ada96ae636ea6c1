// ============================================================================
// pcp_tb.sv : self-checking top-level testbench of the PCP
// ============================================================================

module pcp_tb;
  import pcp_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          period_ps;
  int          depth;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  int          cycle;

  // cycle count at the last change of each reset pin
  int          core_fall;
  int          core_rise;
  int          axi_fall;
  int          axi_rise;

  // axi_clk toggles in the same step as every rising clk edge, so both
  // domains sample at one instant and their edges stay aligned.
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    clk       = 1'b0;
    axi_clk   = 1'b0;
    cycle     = 0;
    forever begin
      #(low_ps * 1.0ps);
      cycle     = cycle + 1;
      cycle_now = cycle;
      clk       = 1'b1;
      axi_clk   = ~axi_clk;
      #(high_ps * 1.0ps);
      clk       = 1'b0;
    end
  end

  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    core_fall = 0;
    core_rise = -1;
    axi_fall  = 0;
    axi_rise  = -1;
  end

  // Pin changes land a given fraction of a period after a rising clk edge.
  // A change in the same time step as the falling edge is moved 1 ps later,
  // because Verilator can then miss the clock-gate latches' update at that
  // edge, which no netlist or silicon would do.
  function automatic int pin_delay_ps(input int tenths);
    int delay;
    delay = period_ps * (tenths < 1 ? 1 : tenths > 9 ? 9 : tenths) / 10;
    if (delay == period_ps / 2) delay++;
    return delay;
  endfunction

  task automatic core_reset_pin(input logic level, input int tenths);
    @(posedge clk);
    #(pin_delay_ps(tenths) * 1.0ps);
    rst_n = level;
    if (level) core_rise = cycle;
    else       core_fall = cycle;
  endtask

  task automatic axi_reset_pin(input logic level, input int tenths);
    @(posedge clk);
    #(pin_delay_ps(tenths) * 1.0ps);
    axi_rst_n = level;
    if (level) axi_rise = cycle;
    else       axi_fall = cycle;
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        enq0_valid, enq0_ready;
  logic [7:0]  enq0_queue;
  logic [15:0] enq0_ptr;
  logic        enq1_valid, enq1_ready;
  logic [7:0]  enq1_queue;
  logic [15:0] enq1_ptr;

  logic        deq0_valid, deq0_ready;
  logic [7:0]  deq0_queue;
  logic        deq0_rsp_valid, deq0_rsp_empty, deq0_rsp_error;
  logic [15:0] deq0_rsp_ptr;
  logic        deq1_valid, deq1_ready;
  logic [7:0]  deq1_queue;
  logic        deq1_rsp_valid, deq1_rsp_empty, deq1_rsp_error;
  logic [15:0] deq1_rsp_ptr;

  logic        lmw0_valid, lmw0_ready;
  logic [15:0] lmw0_addr;
  logic [63:0] lmw0_word;
  logic        lmw1_valid, lmw1_ready;
  logic [15:0] lmw1_addr;
  logic [63:0] lmw1_word;
  logic        lmr0_valid;
  logic [15:0] lmr0_addr;
  logic [63:0] lmr0_word;
  logic        lmr1_valid;
  logic [15:0] lmr1_addr;
  logic [63:0] lmr1_word;

  logic        s_axi_awvalid, s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid, s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid, s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid, s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid, s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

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
    .lmw1_valid     (lmw1_valid),
    .lmw1_ready     (lmw1_ready),
    .lmw1_addr      (lmw1_addr),
    .lmw1_word      (lmw1_word),
    .lmr0_valid     (lmr0_valid),
    .lmr0_addr      (lmr0_addr),
    .lmr0_word      (lmr0_word),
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
  // Link memory, scoreboard and AXI master
  // ==========================================================================

  logic run;

  pcp_tb_link link (
    .clk        (clk),
    .cycle      (cycle),
    .run        (run),
    .lmw0_valid (lmw0_valid),
    .lmw0_ready (lmw0_ready),
    .lmw0_addr  (lmw0_addr),
    .lmw0_word  (lmw0_word),
    .lmw1_valid (lmw1_valid),
    .lmw1_ready (lmw1_ready),
    .lmw1_addr  (lmw1_addr),
    .lmw1_word  (lmw1_word),
    .lmr0_valid (lmr0_valid),
    .lmr0_addr  (lmr0_addr),
    .lmr0_word  (lmr0_word),
    .lmr1_valid (lmr1_valid),
    .lmr1_addr  (lmr1_addr),
    .lmr1_word  (lmr1_word)
  );

  pcp_tb_score score (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .cycle          (cycle),
    .core_fall      (core_fall),
    .core_rise      (core_rise),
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
    .lmw0_word      (lmw0_word),
    .lmw1_valid     (lmw1_valid),
    .lmw1_ready     (lmw1_ready),
    .lmw1_word      (lmw1_word),
    .lmr0_valid     (lmr0_valid),
    .lmr1_valid     (lmr1_valid),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .run            (run)
  );

  pcp_tb_axi axi (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cycle         (cycle),
    .core_fall     (core_fall),
    .core_rise     (core_rise),
    .axi_fall      (axi_fall),
    .axi_rise      (axi_rise),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Pointer pool
  // ==========================================================================

  bit          pool_free [65536];
  logic [15:0] pool_fifo [$];
  int          sweep [2];
  int          stride [2];

  initial begin
    for (int p = 0; p < 65536; p++) pool_free[p] = 1'b1;
    sweep[0]  = 0;
    sweep[1]  = 32768;
    stride[0] = 16384;
    stride[1] = 49152;
  end

  function automatic void release_ptr(input logic [15:0] ptr);
    if (pool_free[ptr]) begin
      fail($sformatf("bench fault: pointer %04h returned twice", ptr));
      return;
    end
    pool_free[ptr] = 1'b1;
    pool_fifo.push_back(ptr);
  endfunction

  function automatic logic [15:0] take(input logic [15:0] ptr);
    if (!pool_free[ptr]) begin
      fail($sformatf("bench fault: pointer %04h is not free", ptr));
    end
    pool_free[ptr] = 1'b0;
    return ptr;
  endfunction

  // next free pointer upward from a cursor: consecutive values form long runs
  function automatic logic [15:0] alloc_seq(input int pipe);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] p;
      p = 16'(sweep[pipe] + i);
      if (pool_free[p]) begin
        sweep[pipe] = int'(p) + 1;
        return take(p);
      end
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // n consecutive free pointers, for a run of known offsets
  function automatic logic [15:0] alloc_span(input int pipe, input int n);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] p;
      bit          ok;
      p  = 16'(sweep[pipe] + i);
      ok = 1'b1;
      for (int k = 0; k < n; k++) ok &= pool_free[16'(p + k)];
      if (ok) begin
        for (int k = 0; k < n; k++) void'(take(16'(p + k)));
        sweep[pipe] = int'(p) + n;
        return p;
      end
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // pointers 37 apart never share a run
  function automatic logic [15:0] alloc_far(input int pipe);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] p;
      stride[pipe] = (stride[pipe] + 37) % 65536;
      p = 16'(stride[pipe]);
      if (pool_free[p]) return take(p);
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // pointers 37 apart with one address bit forced high
  function automatic logic [15:0] alloc_far_bit(input int pipe, input int bit_index);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] p;
      stride[pipe] = (stride[pipe] + 37) % 65536;
      p = 16'(stride[pipe]);
      if (p[bit_index] && pool_free[p]) return take(p);
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // pointers 37 apart with one address bit forced low
  function automatic logic [15:0] alloc_far_clear(input int pipe, input int bit_index);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] p;
      stride[pipe] = (stride[pipe] + 37) % 65536;
      p = 16'(stride[pipe]);
      if (!p[bit_index] && pool_free[p]) return take(p);
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // the pointer freed longest ago, which scatters runs
  function automatic logic [15:0] alloc_reuse(input int pipe);
    while (pool_fifo.size() > 0) begin
      logic [15:0] p;
      p = pool_fifo.pop_front();
      if (pool_free[p]) return take(p);
    end
    return alloc_seq(pipe);
  endfunction

  // the pointer freed most recently, reused at once
  function automatic logic [15:0] alloc_newest(input int pipe);
    while (pool_fifo.size() > 0) begin
      logic [15:0] p;
      p = pool_fifo.pop_back();
      if (pool_free[p]) return take(p);
    end
    return alloc_seq(pipe);
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  typedef struct {
    bit          go;
    logic [7:0]  queue;
    logic [15:0] ptr;
    bit          hold;
  } op_t;

  op_t         enq_script [2][$];
  op_t         deq_script [2][$];
  logic        lmw_script [2][$];
  op_t         enq_now [2];
  op_t         deq_now [2];
  bit          enq_taken [2];
  bit          deq_taken [2];

  typedef enum int {GEN_NONE, GEN_RANDOM, GEN_WORKLOAD, GEN_SPREAD} gen_t;
  gen_t        gen_mode;
  bit          force_offer;

  int          lmw_mode [2];
  int          lmw_low_max [2];
  int          lmw_high_max [2];
  int          lmw_left [2];
  int          enq_ready_low [2];

  localparam int LMW_HIGH   = 0;
  localparam int LMW_LOW    = 1;
  localparam int LMW_TOGGLE = 2;

  function automatic logic [7:0] qn(input int pipe, input int local_queue);
    return {pipe[0], 7'(local_queue)};
  endfunction

  function automatic op_t idle_op();
    op_t o;
    o.go    = 1'b0;
    o.queue = 8'(rnd());
    o.ptr   = 16'(rnd());
    o.hold  = 1'b0;
    return o;
  endfunction

  function automatic op_t enq_op(input logic [7:0] queue, input logic [15:0] ptr);
    op_t o;
    o.go    = 1'b1;
    o.queue = queue;
    o.ptr   = ptr;
    o.hold  = 1'b1;
    return o;
  endfunction

  function automatic op_t deq_op(input logic [7:0] queue);
    op_t o;
    o.go    = 1'b1;
    o.queue = queue;
    o.ptr   = '0;
    o.hold  = 1'b1;
    return o;
  endfunction

  // one cycle of pipe P: an enqueue (queue < 0 for none) and a request
  task automatic step(input int pipe, input int enq_queue, input logic [15:0] ptr, input int deq_queue);
    enq_script[pipe].push_back(enq_queue >= 0 ? enq_op(8'(enq_queue), ptr) : idle_op());
    deq_script[pipe].push_back(deq_queue >= 0 ? deq_op(8'(deq_queue)) : idle_op());
  endtask

  task automatic idle(input int pipe, input int n);
    repeat (n) step(pipe, -1, '0, -1);
  endtask

  // a transfer at cycle c of a timed sequence; every port's script starts
  // together, so sequences are queued only while all scripts are empty
  task automatic at(input int c, input bit is_request, input int pipe, input int queue, input logic [15:0] ptr);
    if (is_request) begin
      while (deq_script[pipe].size() < c) deq_script[pipe].push_back(idle_op());
      deq_script[pipe].push_back(deq_op(8'(queue)));
    end else begin
      while (enq_script[pipe].size() < c) enq_script[pipe].push_back(idle_op());
      enq_script[pipe].push_back(enq_op(8'(queue), ptr));
    end
  endtask

  // Port log of timed sequences: acceptance and answer cycles of each
  // port's requests, and the cycles of its link reads
  bit          logging;
  int          log_accept  [2][$];
  int          log_queue   [2][$];
  int          log_answer  [2][$];
  int          log_read    [2][$];
  int          log_address [2][$];

  initial logging = 1'b0;

  always @(posedge clk) begin
    if (logging) begin
      if (deq0_valid && deq0_ready) begin
        log_accept[0].push_back(cycle);
        log_queue[0].push_back(int'(deq0_queue));
      end
      if (deq1_valid && deq1_ready) begin
        log_accept[1].push_back(cycle);
        log_queue[1].push_back(int'(deq1_queue));
      end
      if (deq0_rsp_valid) log_answer[0].push_back(cycle);
      if (deq1_rsp_valid) log_answer[1].push_back(cycle);
      if (lmr0_valid) begin
        log_read[0].push_back(cycle);
        log_address[0].push_back(int'(lmr0_addr));
      end
      if (lmr1_valid) begin
        log_read[1].push_back(cycle);
        log_address[1].push_back(int'(lmr1_addr));
      end
    end
  end

  task automatic log_start();
    for (int p = 0; p < 2; p++) begin
      log_accept[p].delete();
      log_queue[p].delete();
      log_answer[p].delete();
      log_read[p].delete();
      log_address[p].delete();
    end
    logging = 1'b1;
  endtask

  // latency of the port's request number n since log_start
  function automatic int logged_latency(input int port, input int n);
    if (n >= log_accept[port].size() || n >= log_answer[port].size()) return 1000000;
    return log_answer[port][n] - log_accept[port][n];
  endfunction

  always @(posedge clk) begin
    enq_taken[0] = enq0_valid && enq0_ready;
    enq_taken[1] = enq1_valid && enq1_ready;
    deq_taken[0] = deq0_valid && deq0_ready;
    deq_taken[1] = deq1_valid && deq1_ready;
    if (!enq0_ready) enq_ready_low[0]++;
    if (!enq1_ready) enq_ready_low[1]++;
  end

  initial begin
    for (int p = 0; p < 2; p++) begin
      enq_now[p]      = idle_op();
      deq_now[p]      = idle_op();
      enq_taken[p]    = 1'b0;
      deq_taken[p]    = 1'b0;
      lmw_mode[p]     = LMW_HIGH;
      lmw_low_max[p]  = 20;
      lmw_high_max[p] = 20;
      lmw_left[p]     = 0;
      enq_ready_low[p] = 0;
    end
    gen_mode    = GEN_NONE;
    force_offer = 1'b0;
    enq0_valid  = 1'b0;
    enq1_valid  = 1'b0;
    deq0_valid  = 1'b0;
    deq1_valid  = 1'b0;
    enq0_queue  = '0;
    enq1_queue  = '0;
    enq0_ptr    = '0;
    enq1_ptr    = '0;
    deq0_queue  = '0;
    deq1_queue  = '0;
    lmw0_ready  = 1'b1;
    lmw1_ready  = 1'b1;
  end

  function automatic logic next_lmw_ready(input int pipe, input logic now);
    case (lmw_mode[pipe])
      LMW_HIGH: return 1'b1;
      LMW_LOW:  return 1'b0;
      default: begin
        if (lmw_left[pipe] > 0) begin
          lmw_left[pipe]--;
          return now;
        end
        lmw_left[pipe] = now ? range(1, lmw_low_max[pipe]) : range(1, lmw_high_max[pipe]);
        return !now;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    while (score.returned.size() > 0) release_ptr(score.returned.pop_front());

    for (int p = 0; p < 2; p++) begin
      // an offer not taken is held, or withdrawn and its pointer freed
      if (enq_now[p].go && !enq_taken[p] && !enq_now[p].hold) begin
        release_ptr(enq_now[p].ptr);
        enq_now[p].go = 1'b0;
      end
      if (!(enq_now[p].go && !enq_taken[p])) begin
        if (enq_script[p].size() > 0) enq_now[p] = enq_script[p].pop_front();
        else                          enq_now[p] = generate_enq(p);
      end
      if (deq_now[p].go && !deq_taken[p] && !deq_now[p].hold) begin
        deq_now[p].go = 1'b0;
      end
      if (!(deq_now[p].go && !deq_taken[p])) begin
        if (deq_script[p].size() > 0) deq_now[p] = deq_script[p].pop_front();
        else                          deq_now[p] = generate_deq(p);
      end
      enq_taken[p] = 1'b0;
      deq_taken[p] = 1'b0;
    end

    enq0_valid <= enq_now[0].go;
    enq0_queue <= enq_now[0].queue;
    enq0_ptr   <= enq_now[0].ptr;
    enq1_valid <= enq_now[1].go;
    enq1_queue <= enq_now[1].queue;
    enq1_ptr   <= enq_now[1].ptr;
    deq0_valid <= deq_now[0].go;
    deq0_queue <= deq_now[0].queue;
    deq1_valid <= deq_now[1].go;
    deq1_queue <= deq_now[1].queue;
    if (lmw_script[0].size() > 0) lmw0_ready <= lmw_script[0].pop_front();
    else                          lmw0_ready <= next_lmw_ready(0, lmw0_ready);
    if (lmw_script[1].size() > 0) lmw1_ready <= lmw_script[1].pop_front();
    else                          lmw1_ready <= next_lmw_ready(1, lmw1_ready);
  end

  function automatic bit scripts_empty();
    for (int p = 0; p < 2; p++) begin
      if (enq_script[p].size() > 0 || deq_script[p].size() > 0 || lmw_script[p].size() > 0) return 1'b0;
      if (enq_now[p].go || deq_now[p].go) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Random and workload traffic
  // ==========================================================================

  // random traffic settings, per mille unless noted
  int          rate_enq;
  int          rate_deq;
  int          hot_size;
  int          hot_share;
  int          share_reuse;
  int          share_newest;
  int          share_seq;
  int          burst_max;
  int          rate_other_pipe;
  int          rate_any_queue;
  int          hold_share;
  int          hot [2][8];
  int          burst_queue [2];
  int          burst_left [2];
  int          burst_source [2];

  // workload state
  int          work_phase;
  int          age_min;
  int          spacing;
  int          last_request [256][2];
  int          no_candidate [2];

  initial begin
    rate_enq        = 600;
    rate_deq        = 600;
    hot_size        = 4;
    hot_share       = 500;
    share_reuse     = 500;
    share_newest    = 100;
    share_seq       = 250;
    burst_max       = 8;
    rate_other_pipe = 10;
    rate_any_queue  = 30;
    hold_share      = 750;
    work_phase      = 0;
    age_min         = 64;
    spacing         = 20;
    for (int p = 0; p < 2; p++) begin
      burst_queue[p]  = 0;
      burst_left[p]   = 0;
      burst_source[p] = 0;
      no_candidate[p] = 0;
      for (int i = 0; i < 8; i++) hot[p][i] = i * 16 + 3;
    end
    for (int q = 0; q < 256; q++) begin
      last_request[q][0] = -1000;
      last_request[q][1] = -1000;
    end
  end

  function automatic logic [15:0] alloc_by(input int pipe, input int source);
    case (source)
      0:       return alloc_reuse(pipe);
      1:       return alloc_newest(pipe);
      2:       return alloc_seq(pipe);
      default: return alloc_far(pipe);
    endcase
  endfunction

  function automatic int pick_source();
    int r;
    r = range(0, 999);
    if (r < share_reuse) return 0;
    r -= share_reuse;
    if (r < share_newest) return 1;
    r -= share_newest;
    if (r < share_seq) return 2;
    return 3;
  endfunction

  function automatic int pick_queue(input int pipe);
    if (range(0, 999) < hot_share) return int'(qn(pipe, hot[pipe][range(0, hot_size - 1)]));
    return int'(qn(pipe, range(0, 127)));
  endfunction

  function automatic op_t random_enq(input int pipe);
    op_t o;
    o = idle_op();
    if (!(force_offer && score.pending) && range(0, 999) >= rate_enq) return o;
    if (burst_left[pipe] == 0) begin
      burst_queue[pipe]  = pick_queue(pipe);
      burst_left[pipe]   = range(1, burst_max);
      burst_source[pipe] = pick_source();
    end
    burst_left[pipe]--;
    o.go    = 1'b1;
    o.queue = 8'(burst_queue[pipe]);
    if (range(0, 999) < rate_other_pipe) o.queue[7] = ~o.queue[7];
    o.ptr   = alloc_by(pipe, burst_source[pipe]);
    o.hold  = range(0, 999) < hold_share;
    return o;
  endfunction

  function automatic op_t random_deq(input int pipe);
    op_t o;
    int  q;
    o = idle_op();
    if (!(force_offer && score.pending) && range(0, 999) >= rate_deq) return o;
    q = pick_queue(pipe);
    if (score.held(q) == 0 && range(0, 999) >= rate_any_queue) begin
      for (int i = 0; i < 128; i++) begin
        int c;
        c = int'(qn(pipe, (q + i) % 128));
        if (score.held(c) > 0) begin
          q = c;
          break;
        end
      end
    end
    if (range(0, 999) < rate_other_pipe) q = q ^ 128;
    o.go    = 1'b1;
    o.queue = 8'(q);
    o.hold  = range(0, 999) < hold_share;
    return o;
  endfunction

  // Workload: every cycle one allocation per pipe in bursts to one queue,
  // long bursts from consecutive pointers and short ones from reused
  // pointers, and one request per pipe for a queue whose oldest pointer has
  // aged past the link round trip and that had at most one other request in
  // the last spacing cycles.
  function automatic op_t workload_enq(input int pipe);
    op_t o;
    o = idle_op();
    if (work_phase == 0 || work_phase == 3) return o;
    if (burst_left[pipe] == 0) begin
      burst_queue[pipe] = int'(qn(pipe, range(0, 127)));
      if (range(0, 1) == 0) begin
        burst_left[pipe]   = range(6, 12);
        burst_source[pipe] = 2;
      end else begin
        burst_left[pipe]   = range(1, 3);
        burst_source[pipe] = 0;
      end
    end
    burst_left[pipe]--;
    o.go    = 1'b1;
    o.queue = 8'(burst_queue[pipe]);
    o.ptr   = alloc_by(pipe, burst_source[pipe]);
    o.hold  = 1'b1;
    return o;
  endfunction

  function automatic op_t workload_deq(input int pipe);
    op_t o;
    int  start;
    o = idle_op();
    if (work_phase < 2) return o;
    start = range(0, 127);
    for (int i = 0; i < 128; i++) begin
      int q;
      q = int'(qn(pipe, (start + i) % 128));
      if (score.held(q) == 0) continue;
      if (work_phase == 2) begin
        if (cycle - score.oldest_edge(q) < age_min) continue;
        if (cycle - last_request[q][1] < spacing) continue;
      end
      last_request[q][1] = last_request[q][0];
      last_request[q][0] = cycle;
      o.go    = 1'b1;
      o.queue = 8'(q);
      o.hold  = 1'b1;
      return o;
    end
    if (work_phase == 2) no_candidate[pipe]++;
    return o;
  endfunction

  // Spread traffic: every cycle one allocation per pipe to a random one of
  // spread_queues queues, or of the 64 queues of tail-table bank
  // spread_bank when it is not negative, each pointer 16 to 215 above the
  // last so that every run holds one pointer, and one request for the queue
  // enqueued spread_lag cycles earlier, which therefore always holds a
  // pointer.
  int          spread_queues;
  int          spread_bank;
  int          spread_lag;
  int          spread_last [2];
  int          spread_queue [2][$];
  int          spread_edge [2][$];

  initial begin
    spread_queues  = 128;
    spread_bank    = -1;
    spread_lag     = 600;
    spread_last[0] = 0;
    spread_last[1] = 32768;
  end

  always @(posedge clk) begin
    if (gen_mode == GEN_SPREAD) begin
      if (enq0_valid && enq0_ready) begin
        spread_queue[0].push_back(int'(enq0_queue));
        spread_edge[0].push_back(cycle);
      end
      if (enq1_valid && enq1_ready) begin
        spread_queue[1].push_back(int'(enq1_queue));
        spread_edge[1].push_back(cycle);
      end
    end
  end

  function automatic logic [15:0] alloc_gap(input int pipe);
    for (int i = 0; i < 400; i++) begin
      logic [15:0] p;
      p = 16'(spread_last[pipe] + (i < 200 ? range(16, 215) : 16 + i - 200));
      if (pool_free[p]) begin
        spread_last[pipe] = int'(p);
        return take(p);
      end
    end
    fail("bench fault: no free pointer 16 to 215 above the last");
    return alloc_far(pipe);
  endfunction

  function automatic op_t spread_enq(input int pipe);
    op_t o;
    o       = idle_op();
    o.go    = 1'b1;
    if (spread_bank < 0) o.queue = qn(pipe, range(0, spread_queues - 1));
    else                 o.queue = qn(pipe, 64 * spread_bank + range(0, 63));
    o.ptr   = alloc_gap(pipe);
    o.hold  = 1'b1;
    return o;
  endfunction

  function automatic op_t spread_deq(input int pipe);
    op_t o;
    o = idle_op();
    if (spread_edge[pipe].size() == 0 || spread_edge[pipe][0] > cycle - spread_lag) return o;
    void'(spread_edge[pipe].pop_front());
    o.go    = 1'b1;
    o.queue = 8'(spread_queue[pipe].pop_front());
    o.hold  = 1'b1;
    return o;
  endfunction

  function automatic op_t generate_enq(input int pipe);
    case (gen_mode)
      GEN_RANDOM:   return random_enq(pipe);
      GEN_WORKLOAD: return workload_enq(pipe);
      GEN_SPREAD:   return spread_enq(pipe);
      default:      return idle_op();
    endcase
  endfunction

  function automatic op_t generate_deq(input int pipe);
    case (gen_mode)
      GEN_RANDOM:   return random_deq(pipe);
      GEN_WORKLOAD: return workload_deq(pipe);
      GEN_SPREAD:   return spread_deq(pipe);
      default:      return idle_op();
    endcase
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_scripts();
    while (!scripts_empty()) @(negedge clk);
  endtask

  task automatic wait_answers(input int limit);
    int n;
    n = 0;
    while ((score.outstanding(0) > 0 || score.outstanding(1) > 0) && n < limit) begin
      @(negedge clk);
      n++;
    end
  endtask

  task automatic wait_run(input int limit);
    int n;
    n = 0;
    while (score.pending && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (score.pending) fail("the block did not leave reset and initialization");
    @(negedge clk);
  endtask

  task automatic quiet();
    wait_scripts();
    wait_answers(20000);
    cycles(12);
  endtask

  // request every held pointer of both pipes, then check that nothing is left
  task automatic drain();
    gen_mode    = GEN_NONE;
    lmw_mode[0] = LMW_HIGH;
    lmw_mode[1] = LMW_HIGH;
    wait_scripts();
    for (int round = 0; round < 50 && score.total_held() > 0; round++) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 128; i++) begin
          int q;
          q = int'(qn(p, i));
          repeat (score.held(q)) deq_script[p].push_back(deq_op(8'(q)));
        end
      end
      quiet();
    end
    quiet();
    if (score.total_held() != 0) fail($sformatf("%0d pointers still held after draining", score.total_held()));
    if (link.words_held() != 0) fail($sformatf("%0d link words written and never read back", link.words_held()));
    if (lmw0_valid || lmw1_valid) fail("a link write is still offered after every queue drained");
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    int          resp;
    axi.read(addr, data, resp);
    if (resp != RESP_OKAY || data != value) begin
      fail($sformatf("%s (%03h) reads %08h resp %0d, expected %08h", what, addr, data, resp, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input int expected);
    int resp;
    axi.write(addr, value, strb, resp);
    if (resp != expected) begin
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", value, addr, resp, expected));
    end
  endtask

  task automatic check_counters();
    expect_read(REG_ENQ0_COUNT, score.enq_count[0], "ENQ0_COUNT");
    expect_read(REG_ENQ1_COUNT, score.enq_count[1], "ENQ1_COUNT");
    expect_read(REG_DEQ0_COUNT, score.deq_count[0], "DEQ0_COUNT");
    expect_read(REG_DEQ1_COUNT, score.deq_count[1], "DEQ1_COUNT");
    expect_read(REG_LMW0_COUNT, score.lmw_count[0], "LMW0_COUNT");
    expect_read(REG_LMW1_COUNT, score.lmw_count[1], "LMW1_COUNT");
    expect_read(REG_LMR0_COUNT, score.lmr_count[0], "LMR0_COUNT");
    expect_read(REG_LMR1_COUNT, score.lmr_count[1], "LMR1_COUNT");
    expect_read(REG_ENQ0_DROP,  score.enq_drop[0],  "ENQ0_DROP");
    expect_read(REG_ENQ1_DROP,  score.enq_drop[1],  "ENQ1_DROP");
    expect_read(REG_DEQ0_ERROR, score.deq_error[0], "DEQ0_ERROR");
    expect_read(REG_DEQ1_ERROR, score.deq_error[1], "DEQ1_ERROR");
    expect_read(REG_DEQ0_EMPTY, score.deq_empty[0], "DEQ0_EMPTY");
    expect_read(REG_DEQ1_EMPTY, score.deq_empty[1], "DEQ1_EMPTY");
    expect_read(REG_ERROR,      32'(score.error_bits), "ERROR");
  endtask

  task automatic check_status(input bit busy);
    logic [31:0] data;
    int          resp;
    axi.read(REG_STATUS, data, resp);
    if (resp != RESP_OKAY || data[0] != busy || data[11:8] != 4'(depth) || data[31:12] != 0 || data[7:1] != 0) begin
      fail($sformatf("STATUS reads %08h resp %0d, expected INIT_BUSY %0d and depth %0d", data, resp, busy, depth));
    end
  endtask

  // snapshot of one queue's counts, polled until VALID; under traffic the
  // counts may move between the QSEL write and the read, and may trail the
  // ports by a few cycles
  task automatic check_snapshot(input int q, input int limit, input int slack);
    logic [31:0] data;
    int          resp;
    int          start;
    int          tries;
    int          enq_low;
    int          deq_low;
    enq_low = score.queue_enq_count(q) - slack;
    deq_low = score.queue_deq_count(q) - slack;
    expect_write(REG_QSEL, 32'(q), 4'hF, RESP_OKAY);
    start = cycle;
    tries = 0;
    forever begin
      axi.read(REG_QENQ, data, resp);
      if (data[31] || tries > 40) break;
      if (axi.last_accept - start > limit) begin
        fail($sformatf("QENQ of queue %02h not VALID %0d cycles after the QSEL write", q, axi.last_accept - start));
        break;
      end
      tries++;
    end
    if (data[30:17] != 0 || int'(data[16:0]) < enq_low || int'(data[16:0]) > score.queue_enq_count(q)) begin
      fail($sformatf("QENQ of queue %02h reads %08h, expected VALID and a count of %0d to %0d",
                     q, data, enq_low, score.queue_enq_count(q)));
    end
    axi.read(REG_QDEQ, data, resp);
    if (!data[31] || data[30:17] != 0 || int'(data[16:0]) < deq_low || int'(data[16:0]) > score.queue_deq_count(q)) begin
      fail($sformatf("QDEQ of queue %02h reads %08h, expected VALID and a count of %0d to %0d",
                     q, data, deq_low, score.queue_deq_count(q)));
    end
  endtask

  // QENQ and QDEQ polled until VALID, for a snapshot whose counts the
  // interface leaves open
  task automatic wait_snapshot_valid(input int q, input int limit);
    logic [31:0] enq_data;
    logic [31:0] deq_data;
    int          resp;
    int          start;
    start = cycle;
    forever begin
      axi.read(REG_QENQ, enq_data, resp);
      if (enq_data[31] || cycle - start > limit + 40) break;
    end
    axi.read(REG_QDEQ, deq_data, resp);
    if (!enq_data[31] || !deq_data[31] || axi.last_accept - start > limit) begin
      fail($sformatf("snapshot of queue %02h: QENQ %08h, QDEQ %08h %0d cycles after initialization, expected VALID within %0d",
                     q, enq_data, deq_data, axi.last_accept - start, limit));
    end
  endtask

  task automatic startup();
    cycles(6);
    core_reset_pin(1'b1, 5);
    axi_reset_pin(1'b1, 3);
    wait_run(400);
    begin
      logic [31:0] data;
      int          resp;
      axi.read(REG_STATUS, data, resp);
      depth = int'(data[11:8]);
      if (resp != RESP_OKAY || depth < 2 || depth > 6) begin
        fail($sformatf("STATUS reads %08h: PREFETCH_DEPTH must be 2 to 6", data));
        depth = 4;
      end
    end
    note($sformatf("reset done at cycle %0d, PREFETCH_DEPTH %0d", cycle, depth));
  endtask

  task automatic finish_checks();
    drain();
    check_counters();
    note($sformatf("requests %0d/%0d, isolated answers timed %0d (max %0d cycles), longest answer %0d cycles, late pointers %0d",
                   score.requests[0], score.requests[1], score.latency_checked, score.latency_max,
                   score.latency_max_any, score.empty_late));
    note(score.state_summary());
    note(score.written_summary());
  endtask

  // ==========================================================================
  // Test: queues, runs and latency
  // ==========================================================================

  // Enqueue one pointer and request it the next cycle, with runs of one and
  // of eight, in both banks of both pipes.
  task automatic queue_latency();
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 16; i++) begin
        for (int p = 0; p < 2; p++) begin
          int q;
          q = int'(qn(p, bank * 64 + 5));
          step(p, q, i < 8 ? alloc_seq(p) : alloc_far(p), -1);
          step(p, -1, '0, q);
          idle(p, 8);
        end
      end
    end
    quiet();

    // small backlogs, one request at a time, one new pointer per request
    for (int backlog = 1; backlog <= 6; backlog++) begin
      for (int p = 0; p < 2; p++) begin
        int q;
        q = int'(qn(p, 40 + backlog));
        for (int i = 0; i < backlog; i++) step(p, q, backlog % 2 ? alloc_seq(p) : alloc_far(p), -1);
        idle(p, 8);
        for (int i = 0; i < 10; i++) begin
          step(p, q, (i % 3 == 0) ? alloc_far(p) : alloc_seq(p), q);
          idle(p, 8);
        end
      end
    end
    quiet();
  endtask

  // one queue at one enqueue and one request a cycle, and a queue that
  // empties while it is appended to
  task automatic queue_hot();
    for (int kind = 0; kind < 2; kind++) begin
      for (int p = 0; p < 2; p++) begin
        int q;
        q = int'(qn(p, kind ? 70 : 6));
        for (int i = 0; i < 48; i++) step(p, q, kind ? alloc_far(p) : alloc_seq(p), i > 0 ? q : -1);
        for (int i = 0; i < 8; i++) step(p, -1, '0, q);
        idle(p, 12);
      end
      quiet();
    end

    for (int p = 0; p < 2; p++) begin
      int q;
      q = int'(qn(p, 12));
      for (int i = 0; i < 90; i++) step(p, (i % 3 == 0) ? q : -1, (i % 6 == 0) ? alloc_seq(p) : alloc_far(p), q);
      idle(p, 12);
    end
    quiet();
  endtask

  // back-to-back appends in each bank, and two queues of one bank alternating
  task automatic queue_appends();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 40; i++) step(p, qn(p, 10), (i / 5) % 2 ? alloc_far(p) : alloc_seq(p), -1);
      for (int i = 0; i < 40; i++) step(p, qn(p, 74), (i / 3) % 2 ? alloc_far(p) : alloc_seq(p), -1);
      for (int i = 0; i < 40; i++) step(p, qn(p, 20 + i % 2), (i / 4) % 2 ? alloc_far(p) : alloc_seq(p), -1);
      for (int i = 0; i < 40; i++) step(p, qn(p, 84 + i % 2), (i / 6) % 2 ? alloc_seq(p) : alloc_far(p), -1);
      for (int i = 0; i < 30; i++) step(p, qn(p, 20 + i % 2), alloc_seq(p), qn(p, 20 + (i + 1) % 2));
    end
    quiet();
    drain();
  endtask

  // A pointer answered from an open head word and reused at once by another
  // queue, which writes it to the link memory as a base, while the first
  // queue's word with that base closes as its head word.
  task automatic queue_reuse(input int other_pipe, input int delay, input logic [15:0] base);
    int          q;
    int          q2;
    logic [15:0] b;
    q  = int'(qn(0, 3));
    q2 = int'(qn(other_pipe, 9));
    b  = take(base);
    if (other_pipe == 1) lmw_mode[0] = LMW_LOW;
    for (int i = 0; i < 3; i++) step(other_pipe, q2, alloc_far(other_pipe), -1);
    step(0, q, b, -1);
    idle(0, 3);
    step(0, -1, '0, q);
    wait_scripts();
    while (!pool_free[b]) @(negedge clk);
    cycles(delay);
    void'(take(b));
    step(other_pipe, q2, b, -1);
    step(other_pipe, q2, alloc_far(other_pipe), -1);
    step(0, q, take(b + 3), -1);
    step(0, q, alloc_far(0), -1);
    quiet();
    cycles(20);
    lmw_mode[0] = LMW_HIGH;
    cycles(20);
    drain();
  endtask

  // runs around the wrap of 2^16, of exactly one and of exactly eight,
  // behind two full words so that each goes to the link memory
  task automatic queue_wrap(input int p);
    logic [15:0] pattern [$];
    int          q;
    q = int'(qn(p, 100));
    pattern = '{16'hFFFC, 16'hFFFD, 16'h0000, 16'h0003, 16'h0004, 16'h000B, 16'hFFFE, 16'h000C,
                16'h0005, 16'h0006, 16'h0007, 16'h0008, 16'h0009, 16'h000A, 16'h000D, 16'h000E,
                16'h0016, 16'h0015, 16'hFFF0, 16'hFFF7, 16'hFFE8, 16'hFFF8, 16'h0001, 16'h0002,
                16'hFFF9, 16'hFFFA, 16'h8002, 16'h9000};
    for (int i = 0; i < 16; i++) step(p, q, take(16'h2000 + 16'(i)), -1);
    foreach (pattern[i]) step(p, q, take(pattern[i]), -1);
    quiet();
    cycles(30);
    if (score.linked_words(q) < 9) begin
      fail($sformatf("queue %02h: %0d of its 9 words behind two full words reached the link memory",
                     q, score.linked_words(q)));
    end
    drain();
  endtask

  // An open head word whose later pointers lie below its base across a
  // multiple of 16. Cut-through fills the prefetch queue with the first two,
  // so the refill engine expands the others from the enqueue-state copy.
  task automatic queue_open_borrow();
    for (int bank = 0; bank < 2; bank++) begin
      for (int p = 0; p < 2; p++) begin
        logic [15:0] span;
        logic [15:0] base;
        int          q;
        q    = int'(qn(p, bank * 64 + 21));
        span = alloc_span(p, 48);
        base = {span[15:4] + 12'd2, 4'h2};
        for (int k = 0; k < 48; k++) begin
          logic [15:0] ptr;
          ptr = span + 16'(k);
          if (ptr != base && ptr != base - 16'd7 && ptr != base - 16'd4 && ptr != base - 16'd8) release_ptr(ptr);
        end
        step(p, q, base, -1);
        step(p, q, base - 16'd7, -1);
        step(p, q, base - 16'd4, -1);
        step(p, q, base - 16'd8, -1);
        idle(p, 8);
        repeat (4) step(p, -1, '0, q);
        idle(p, 12);
      end
      quiet();
      drain();
    end
  endtask

  task automatic queue_errors();
    for (int p = 0; p < 2; p++) begin
      step(p, qn(1 - p, 5), alloc_far(p), qn(1 - p, 5));
      step(p, qn(p, 5), alloc_far(p), qn(p, 33));
      step(p, qn(1 - p, 77), alloc_far(p), qn(p, 5));
      step(p, -1, '0, qn(1 - p, 100));
      idle(p, 8);
      step(p, -1, '0, qn(p, 60));
      idle(p, 8);
      step(p, -1, '0, qn(p, 5));
      idle(p, 8);
      for (int i = 0; i < 6; i++) step(p, -1, '0, qn(p, 61 + i));
      idle(p, 8);
    end
    quiet();
  endtask

  // Counterexamples of the ordering models, with their sweeps
  task automatic queue_model_cases();
    // request one to five cycles after the enqueue of its pointer
    for (int d = 1; d <= 5; d++) begin
      wait_scripts();
      at(0, 0, 0, 8'h05, take(16'h0100));
      at(d, 1, 0, 8'h05, '0);
      at(0, 0, 1, 8'h85, take(16'h0101));
      at(d, 1, 1, 8'h85, '0);
      quiet();
    end
    drain();

    // answered base of an open head word reused by a queue of either pipe
    for (int variant = 0; variant < 4; variant++) begin
      int          pipe2;
      int          q2;
      logic [15:0] far [9];
      pipe2 = variant % 2 ? 0 : 1;
      q2    = variant % 2 ? 8'h06 : 8'h89;
      far   = '{16'h2000, 16'h3000, 16'h4000, 16'h5000, 16'h6000, 16'h7000, 16'h1000, 16'h8000, 16'h9000};
      wait_scripts();
      at(0, 0, 0, 8'h05, take(16'h1000));
      at(1, 1, 0, 8'h05, '0);
      for (int i = 1; i <= 7; i++) at(1 + i, 0, 0, 8'h05, take(16'h1000 + 16'(i)));
      fork
        begin
          if (variant >= 2) begin
            cycles(12);
            lmw_mode[0] = LMW_LOW;
            lmw_mode[1] = LMW_LOW;
            cycles(28);
            lmw_mode[0] = LMW_HIGH;
            lmw_mode[1] = LMW_HIGH;
          end
        end
        begin
          // 0x1000 returns to the pool when its answer arrives
          while (!pool_free[16'h1000]) @(negedge clk);
        end
      join
      for (int i = 0; i < 9; i++) step(pipe2, q2, take(far[i]), -1);
      if (pipe2 == 1) idle(0, 10);
      step(0, 8'h05, take(16'hA000), -1);
      quiet();
      cycles(30);
      for (int i = 0; i < 9; i++) begin
        step(0, -1, '0, 8'h05);
        idle(0, 1);
      end
      for (int i = 0; i < 10; i++) begin
        step(pipe2, -1, '0, q2);
        idle(pipe2, 1);
      end
      quiet();
      drain();
    end

    // open head word closed under a refill read, and a refill selected
    // before its head word closes
    for (int variant = 0; variant < 2; variant++) begin
      for (int close = 6; close <= 14; close++) begin
        wait_scripts();
        for (int p = 0; p < 2; p++) begin
          logic [15:0] offset;
          offset = p ? 16'h4000 : 16'h0000;
          for (int i = 0; i < 4; i++) at(i, 0, p, p ? 8'h85 : 8'h05, take(offset + 16'h0010 + 16'(i)));
          at(4, 0, p, p ? 8'h85 : 8'h05, take(offset + 16'h0200));
          if (variant == 0) at(5, 0, p, p ? 8'h85 : 8'h05, take(offset + 16'h0201));
          at(8, 1, p, p ? 8'h85 : 8'h05, '0);
          at(close, 0, p, p ? 8'h85 : 8'h05, take(offset + 16'h0300));
          for (int i = 0; i < 6; i++) at(20 + 2 * i, 1, p, p ? 8'h85 : 8'h05, '0);
        end
        quiet();
        drain();
      end
    end
  endtask

  // A queue that holds 4,096 pointers while every request follows an
  // append by one cycle. Each request sees an enqueue count 4,096 above its
  // claim count, with bit 12 set, so only a full compare of the counts
  // answers it with a pointer.
  task automatic queue_deep();
    for (int p = 0; p < 2; p++) begin
      int q;
      q = int'(qn(p, 50));
      step(p, q, alloc_seq(p), -1);
      step(p, -1, '0, q);
      for (int i = 0; i < 4096; i++) step(p, q, alloc_seq(p), -1);
      for (int i = 0; i < 16; i++) step(p, q, alloc_seq(p), q);
    end
    quiet();
    drain();
  endtask

  task automatic test_queue();
    queue_deep();
    queue_latency();
    queue_hot();
    queue_appends();
    for (int i = 0; i < 3; i++) begin
      queue_reuse(0, i, 16'h1000 + 16'(i * 256));
      queue_reuse(1, i, 16'h1800 + 16'(i * 256));
    end
    queue_wrap(0);
    queue_wrap(1);
    queue_open_borrow();
    queue_errors();
    queue_model_cases();
    refill_pairs();
    refill_waiting();
    read_worst = '{0, 0};
    for (int group = 0; group < 8; group++) begin
      refill_rate(16 * group, 1'b0);
      refill_rate(16 * group, 1'b1);
    end
    note($sformatf("refill rate: link reads at most %0d cycles after their answers upward, %0d downward",
                   read_worst[0], read_worst[1]));
    finish_checks();
  endtask

  // ==========================================================================
  // Refill timing
  // ==========================================================================

  task automatic check_logged(input string what, input int limit);
    for (int p = 0; p < 2; p++) begin
      foreach (log_accept[p][n]) begin
        int latency;
        latency = logged_latency(p, n);
        if (latency > limit) begin
          fail($sformatf("%s: deq%0d request of cycle %0d for queue %02h answered after %0d cycles; expected %0d",
                         what, p, log_accept[p][n], log_queue[p][n], latency, limit));
        end
      end
    end
  endtask

  // A request one cycle behind another of its queue, which finds one pointer
  // in the prefetch queue and the next in the open head word, drives its own
  // refill and is answered in 6 cycles like the one ahead of it. Requests to
  // an empty queue fill every other cycle, so the enqueue-state port is never
  // free for a background refill of the open word. Every queue of both pipes.
  task automatic refill_pairs();
    for (int i = 0; i < 128; i++) begin
      quiet();
      for (int p = 0; p < 2; p++) begin
        int          x;
        logic [15:0] base;
        x    = int'(qn(p, i));
        base = alloc_span(p, depth + 1);
        for (int k = 0; k <= depth; k++) step(p, x, base + 16'(k), -1);
        idle(p, 12);
      end
      wait_scripts();
      cycles(2);
      log_start();
      for (int p = 0; p < 2; p++) begin
        int x;
        int y;
        x = int'(qn(p, i));
        y = int'(qn(p, (i + 64) % 128));
        repeat (2) step(p, -1, '0, y);
        for (int k = 0; k < depth - 1; k++) begin
          step(p, -1, '0, x);
          repeat (6) step(p, -1, '0, y);
        end
        step(p, -1, '0, x);
        step(p, -1, '0, x);
        repeat (8) step(p, -1, '0, y);
      end
      quiet();
      logging = 1'b0;
      check_logged($sformatf("request pairs to queues %02h and %02h", qn(0, i), qn(1, i)), 6);
    end
  endtask

  // Back-to-back requests to a queue of runs of one, whose later pointers
  // come from far words, so that answers wait at the FIFO head for link
  // returns. With `appends` set, every cycle of the burst also appends to a
  // new queue of the same bank, whose pointer goes into its prefetch queue by
  // cut-through. The refill of a waiting answer keeps the bus against those,
  // so the answers come in the same cycles either way.
  int          burst_answers [2][2][$];

  task automatic refill_burst(input int local_queue, input bit appends);
    int count;
    count = depth + 6;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < count; k++) begin
        step(p, qn(p, local_queue), alloc_far(p), -1);
        idle(p, 7);
      end
    end
    quiet();
    cycles(30);
    log_start();
    for (int p = 0; p < 2; p++) begin
      int bank;
      bank = local_queue / 64;
      for (int k = 0; k < 64; k++) begin
        int other;
        other = bank * 64 + (local_queue % 64 + 1 + k) % 64;
        step(p, (appends && k < 60) ? qn(p, other) : -1, (appends && k < 60) ? alloc_far(p) : '0,
             k < count ? qn(p, local_queue) : -1);
      end
    end
    quiet();
    logging = 1'b0;
    for (int p = 0; p < 2; p++) begin
      burst_answers[appends][p].delete();
      foreach (log_answer[p][n]) burst_answers[appends][p].push_back(log_answer[p][n] - log_accept[p][0]);
    end
    drain();
  endtask

  task automatic refill_waiting();
    int queues [4];
    queues = '{3, 40, 64 + 9, 64 + 50};
    foreach (queues[i]) begin
      refill_burst(queues[i], 1'b0);
      refill_burst(queues[i], 1'b1);
      for (int p = 0; p < 2; p++) begin
        int    plain [$];
        int    loaded [$];
        string text;
        plain  = burst_answers[0][p];
        loaded = burst_answers[1][p];
        text   = "";
        foreach (loaded[n]) text = {text, $sformatf(" %0d/%0d", n < plain.size() ? plain[n] : -1, loaded[n])};
        note($sformatf("burst to queue %02h: answer cycles without/with appends%s", qn(p, queues[i]), text));
        if (loaded.size() != plain.size()) begin
          fail($sformatf("burst to queue %02h: %0d answers with appends, %0d without",
                         qn(p, queues[i]), loaded.size(), plain.size()));
          continue;
        end
        foreach (loaded[n]) begin
          if (loaded[n] != plain[n]) begin
            fail($sformatf("burst to queue %02h: answer %0d comes %0d cycles after the first request with appends to other queues of its bank, %0d without",
                           qn(p, queues[i]), n, loaded[n], plain[n]));
            break;
          end
        end
      end
    end
  endtask

  // Sixteen queues of runs of one, each holding a full prefetch queue, a head
  // and a next word in their slots and far words in the link memory. One
  // request to each in sixteen cycles leaves every queue with room, so each
  // refill retires a head and starts a link read. The refill engine picks one
  // queue a cycle, so when the queues are requested upward each read follows
  // the answer of its own queue by exactly the pick and R0 to R2 (4 cycles).
  // Requested downward, the round robin reaches a queue below its last grant
  // later, and a looser limit of 12 cycles holds. Each group is requested in
  // both orders, so that every queue is once among the first while the
  // engine is busy with the others.
  int          read_owner [int];
  int          read_worst [2];

  task automatic refill_rate(input int first, input bit reverse);
    int count;
    count = 16;
    read_owner.delete();
    for (int k = 0; k < depth + 4; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < count; j++) begin
          logic [15:0] ptr;
          ptr = alloc_far(p);
          read_owner[int'(ptr)] = j;
          step(p, qn(p, first + j), ptr, -1);
        end
      end
    end
    quiet();
    cycles(30);
    log_start();
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < count; j++) step(p, -1, '0, qn(p, first + (reverse ? count - 1 - j : j)));
    end
    quiet();
    logging = 1'b0;
    for (int p = 0; p < 2; p++) begin
      int answered [16];
      int read_at [16];
      foreach (read_at[j]) begin
        answered[j] = 0;
        read_at[j]  = -1;
      end
      foreach (log_answer[p][n]) begin
        if (n < count) answered[reverse ? count - 1 - n : n] = log_answer[p][n];
      end
      foreach (log_address[p][n]) begin
        if (read_owner.exists(log_address[p][n]) && read_at[read_owner[log_address[p][n]]] < 0) begin
          read_at[read_owner[log_address[p][n]]] = log_read[p][n];
        end
      end
      for (int j = 0; j < count; j++) begin
        if (read_at[j] >= 0 && read_at[j] - answered[j] > read_worst[reverse]) read_worst[reverse] = read_at[j] - answered[j];
        if (read_at[j] < 0) begin
          fail($sformatf("refill rate: no link read for queue %02h after its request", qn(p, first + j)));
        end else if (read_at[j] - answered[j] > (reverse ? 12 : 4)) begin
          fail($sformatf("refill rate: the link read of queue %02h issues %0d cycles after its answer, with %0d queues requested %s; the limit is %0d",
                         qn(p, first + j), read_at[j] - answered[j], count, reverse ? "downward" : "upward", reverse ? 12 : 4));
        end
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: link memory stalls
  // ==========================================================================

  task automatic test_link();
    // write queue full: long stretches of lmw0_ready low, runs of one
    enq_ready_low[0] = 0;
    lmw_mode[0]     = LMW_LOW;
    lmw_mode[1]     = LMW_TOGGLE;
    lmw_low_max[1]  = 12;
    lmw_high_max[1] = 6;
    for (int i = 0; i < 500; i++) begin
      for (int p = 0; p < 2; p++) begin
        step(p, qn(p, 16 + i % 4), (i % 7 == 0) ? alloc_seq(p) : alloc_far(p), (i % 9 == 0) ? qn(p, 16 + i % 4) : -1);
      end
    end
    fork
      begin
        cycles(350);
        for (int k = 0; k < 4; k++) begin
          lmw_mode[0] = LMW_HIGH;
          cycles(10 + 10 * k);
          lmw_mode[0] = LMW_LOW;
          cycles(150);
        end
        lmw_mode[0] = LMW_HIGH;
      end
      wait_scripts();
    join
    note($sformatf("enq0_ready low for %0d cycles while lmw0_ready was held low", enq_ready_low[0]));
    if (enq_ready_low[0] == 0) fail("enq0_ready never fell while the write queue could not drain");
    drain();

    // one queue closing a word every cycle while its old words wait for
    // reads, with lmw0_ready mostly low
    score.hang_limit = 1500;
    lmw_mode[0]      = LMW_TOGGLE;
    lmw_low_max[0]   = 6;
    lmw_high_max[0]  = 2;
    for (int i = 0; i < 1200; i++) begin
      for (int p = 0; p < 2; p++) step(p, qn(p, 5), alloc_far(p), (i % 2) ? qn(p, 5) : -1);
    end
    quiet();
    lmw_mode[0] = LMW_HIGH;
    drain();
    score.hang_limit = 3000;

    // A head run that waits in the write queue: runs of one with
    // lmw0_ready low, the runs that fit in the prefetch queue and the head
    // and next words answered, then the next one requested alone once
    // lmw0_ready rises. Before that the open word closes behind the waiting
    // head run, as its next word, which must stay inside.
    lmw_mode[0] = LMW_LOW;
    for (int i = 0; i < depth + 4; i++) begin
      step(0, qn(0, 22), alloc_far(0), -1);
      idle(0, 7);
    end
    for (int i = 0; i < depth + 2; i++) begin
      step(0, -1, '0, qn(0, 22));
      idle(0, 7);
    end
    for (int i = 0; i < 400 && !scripts_empty(); i++) @(negedge clk);
    cycles(20);
    step(0, qn(0, 22), alloc_far(0), -1);
    cycles(20);
    lmw_mode[0] = LMW_HIGH;
    wait_scripts();
    wait_answers(400);
    cycles(3);
    step(0, -1, '0, qn(0, 22));
    quiet();
    drain();

    // head run in the write queue, answered from the block
    foreach (head_run_cases[i]) begin
      for (int p = 0; p < 2; p++) begin
        head_run_case(p, (i % 2) * 64 + 24 + i, head_run_cases[i][0], head_run_cases[i][1], head_run_cases[i][2]);
      end
    end
    note($sformatf("head run in the write queue: %0d requests timed, longest %0d cycles against the 6-cycle bound, longest %0d edges after the write against 7",
                   head_run_timed, head_run_worst[0], head_run_worst[1]));
    finish_checks();
  endtask

  // ==========================================================================
  // Head run in the write queue
  // ==========================================================================

  // The link word of one pointer is watched on lmwP: the edges at which it
  // is offered in a row, the edge of its transfer, and the acceptance and
  // answer edges of the request armed after it
  int          watch_addr    [2];
  int          watch_offered [2];
  int          watch_streak  [2];
  int          watch_taken   [2];
  bit          watch_armed   [2];
  int          watch_accept  [2];
  int          watch_answer  [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      watch_addr[p]   = -1;
      watch_armed[p]  = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic        valid;
      logic        ready;
      logic [15:0] addr;
      valid = p ? lmw1_valid : lmw0_valid;
      ready = p ? lmw1_ready : lmw0_ready;
      addr  = p ? lmw1_addr  : lmw0_addr;
      if (watch_addr[p] >= 0 && watch_taken[p] < 0) begin
        if (valid && addr == 16'(watch_addr[p])) begin
          watch_offered[p]++;
          if (ready) begin
            watch_taken[p]  = cycle;
            watch_streak[p] = watch_offered[p];
          end
        end else begin
          watch_offered[p] = 0;
        end
      end
      if (watch_armed[p]) begin
        if (watch_accept[p] >= 0 && watch_answer[p] < 0 && (p ? deq1_rsp_valid : deq0_rsp_valid)) watch_answer[p] = cycle;
        if (watch_accept[p] < 0 && (p ? deq1_valid && deq1_ready : deq0_valid && deq0_ready)) watch_accept[p] = cycle;
      end
    end
  end

  // edge of the port's next answer
  task automatic await_answer(input int pipe, output int at_edge);
    at_edge = -1;
    for (int n = 0; n < 400 && at_edge < 0; n++) begin
      @(posedge clk);
      if (pipe ? deq1_rsp_valid : deq0_rsp_valid) at_edge = cycle;
    end
    if (at_edge < 0) fail($sformatf("deq%0d gave no answer within 400 cycles", pipe));
  endtask

  // Request and write acceptance in edges after the answer to p5, and the
  // append to the queue in edges before the request (0 for none)
  int          head_run_cases [15][3] = '{'{1, 2, 0}, '{1, 3, 0}, '{2, 2, 0}, '{3, 2, 0}, '{4, 2, 0},
                                          '{6, 2, 0}, '{4, 3, 0}, '{1, 4, 0}, '{1, 5, 0}, '{1, 7, 0},
                                          '{2, 4, 1}, '{3, 5, 1}, '{4, 6, 2}, '{4, 4, 1}, '{2, 5, 1}};
  int          head_run_timed = 0;
  int          head_run_worst [2] = '{0, 0};

  // A queue of runs of one, p1 to p7. The words of p3 to p5 reach the link
  // memory. lmwP_ready is low when p7 closes the word of p6, which then
  // waits in the write queue, offered on lmwP_valid. p1 to p5 are requested
  // one at a time, each in the first idle cycle after the answer before it.
  // The request for p6 follows the answer to p5 by request_gap edges, and
  // lmwP_ready rises for the edge accept_gap after that answer. A pointer
  // p8 that joins the open word of p7 can be appended append_gap edges
  // before the request. The scoreboard times the answer to p6, and the case
  // checks that it did.
  task automatic head_run_case(input int pipe, input int local_queue, input int request_gap, input int accept_gap,
                               input int append_gap);
    int          q;
    logic [15:0] ptr [9];
    int          previous;
    int          other;
    int          written;
    int          accepted;
    int          answered;
    int          timed;
    bit          within_two;

    q = int'(qn(pipe, local_queue));
    for (int i = 1; i <= 7; i++) ptr[i] = alloc_far(pipe);
    wait_scripts();
    for (int i = 1; i <= 6; i++) begin
      step(pipe, q, ptr[i], -1);
      idle(pipe, 7);
    end
    wait_scripts();
    cycles(20);

    lmw_mode[pipe]      = LMW_LOW;
    watch_addr[pipe]    = int'(ptr[6]);
    watch_offered[pipe] = 0;
    watch_streak[pipe]  = 0;
    watch_taken[pipe]   = -1;
    cycles(2);
    step(pipe, q, ptr[7], -1);
    idle(pipe, 20);
    wait_scripts();

    step(pipe, -1, '0, q);
    for (int i = 2; i <= 5; i++) begin
      await_answer(pipe, previous);
      step(pipe, -1, '0, q);
    end
    await_answer(pipe, previous);

    watch_accept[pipe] = -1;
    watch_answer[pipe] = -1;
    watch_armed[pipe]  = 1'b1;
    timed = score.written_timed;
    if (append_gap > 0) begin
      ptr[8] = pool_free[16'(ptr[7] + 1)] ? take(16'(ptr[7] + 1)) : take(16'(ptr[7] - 1));
      idle(pipe, request_gap - append_gap - 1);
      step(pipe, q, ptr[8], -1);
      idle(pipe, append_gap - 1);
    end else begin
      idle(pipe, request_gap - 1);
    end
    step(pipe, -1, '0, q);
    repeat (accept_gap - 1) lmw_script[pipe].push_back(1'b0);
    lmw_mode[pipe] = LMW_HIGH;
    wait_scripts();
    wait_answers(400);
    cycles(2);
    watch_armed[pipe] = 1'b0;
    watch_addr[pipe]  = -1;

    other = 0;
    for (int i = 0; i < 128; i++) if (int'(qn(pipe, i)) != q) other += score.held(int'(qn(pipe, i)));
    written  = watch_taken[pipe];
    accepted = watch_accept[pipe];
    answered = watch_answer[pipe];
    if (written < 0 || accepted < 0 || answered < 0) begin
      fail($sformatf("head run in the write queue, queue %02h: write of %04h at %0d, request at %0d, answer at %0d",
                     q, ptr[6], written, accepted, answered));
    end else if (watch_streak[pipe] < 5 || previous > written - 2 || other > 0 ||
                 accepted != previous + request_gap || written != previous + accept_gap) begin
      fail($sformatf("bench fault: head run in the write queue, queue %02h: answer to p5 at %0d, request at %0d, write at %0d offered %0d edges, other queues hold %0d",
                     q, previous, accepted, written, watch_streak[pipe], other));
    end else begin
      within_two = written <= accepted + 2;
      head_run_timed++;
      note($sformatf("head run of queue %02h: request %0d and write %0d edges after the answer before it, answered %0d cycles after the request, %0d after the write",
                     q, request_gap, accept_gap, answered - accepted, answered - written));
      if (within_two && answered - accepted > head_run_worst[0]) head_run_worst[0] = answered - accepted;
      if (!within_two && answered - written > head_run_worst[1]) head_run_worst[1] = answered - written;
      if (score.written_timed != timed + 1) begin
        fail($sformatf("bench fault: the scoreboard timed %0d answers for the head run of queue %02h, expected 1",
                       score.written_timed - timed, q));
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: prefetch slots and tail banks
  // ==========================================================================

  // Traffic of a pipe kept in one tail bank: each queue holds seven
  // scattered pointers, and every cycle one queue is requested and the one
  // requested 32 cycles earlier is appended to.
  task automatic slots_one_bank();
    int start;
    int accepted;
    for (int round = 0; round < 7; round++) begin
      for (int i = 0; i < 64; i++) begin
        step(0, qn(0, i), alloc_far(0), -1);
        step(1, qn(1, 64 + i), alloc_far(1), -1);
      end
    end
    quiet();
    score.hold_enq_ready = 1'b1;
    start    = cycle;
    accepted = score.enq_count[0] + score.enq_count[1];
    for (int i = 0; i < 1000; i++) begin
      step(0, i >= 32 ? qn(0, (i - 32) % 64) : -1, i >= 32 ? alloc_far(0) : '0, qn(0, i % 64));
      step(1, i >= 32 ? qn(1, 64 + (i - 32) % 64) : -1, i >= 32 ? alloc_far(1) : '0, qn(1, 64 + i % 64));
    end
    wait_scripts();
    score.hold_enq_ready = 1'b0;
    note($sformatf("one-bank traffic: %0d enqueues in %0d cycles over both pipes",
                   score.enq_count[0] + score.enq_count[1] - accepted, cycle - start));
    quiet();
    drain();
  endtask

  // An open word promoted to the next word is appended until it closes,
  // `gap` cycles after the promotion, while its bank stays busy.
  task automatic slots_promoted(input int gap);
    for (int p = 0; p < 2; p++) begin
      int          a;
      logic [15:0] base;
      a = int'(qn(p, 7 + 64 * p));
      for (int i = 0; i < depth + 2; i++) begin
        step(p, a, alloc_far(p), -1);
        idle(p, 6);
      end
      base = alloc_span(p, 8);
      step(p, a, base, -1);
      idle(p, 20);
      step(p, qn(p, 8 + 64 * p), alloc_far(p), a);
      for (int i = 0; i < gap; i++) step(p, qn(p, 8 + 64 * p + i % 4), alloc_seq(p), -1);
      for (int i = 1; i <= 7; i++) step(p, a, base + 16'(i), -1);
      step(p, a, alloc_far(p), -1);
      for (int i = 0; i < 20; i++) step(p, qn(p, 8 + 64 * p + i % 4), alloc_seq(p), (i % 5 == 0) ? a : -1);
    end
    quiet();
    drain();
  endtask

  // Link returns for ten long queues meet appends and closes of open head
  // words in the same slot bank, with lmwP_ready toggling.
  task automatic slots_returns();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 400; i++) step(p, qn(p, 64 * p + 30 + i % 10), alloc_far(p), -1);
      for (int i = 0; i < 16; i++) step(p, qn(p, 64 * p + 40 + i), alloc_seq(p), -1);
    end
    quiet();
    lmw_mode[0]     = LMW_TOGGLE;
    lmw_mode[1]     = LMW_TOGGLE;
    lmw_low_max[0]  = 60;
    lmw_high_max[0] = 15;
    lmw_low_max[1]  = 30;
    lmw_high_max[1] = 30;
    for (int i = 0; i < 1200; i++) begin
      for (int p = 0; p < 2; p++) begin
        int s;
        s = 64 * p + 40 + i % 16;
        step(p, qn(p, s), (i % 2) ? alloc_far(p) : alloc_seq(p),
             (i % 7 == 3) ? qn(p, s) : qn(p, 64 * p + 30 + i % 10));
      end
    end
    quiet();
    lmw_mode[0] = LMW_HIGH;
    lmw_mode[1] = LMW_HIGH;
    drain();
  endtask

  // Link returns hold one slot macro's write port for about sixteen cycles
  // while a victim queue closes its open head word into that macro, expands
  // it from the slot-write buffer, retires it and reads its next far word
  // back into the same slot. Every queue holds runs of one: two pointers in
  // the prefetch queue, a head and a next word in their slots and a far
  // word in the link memory, so that each request to a burst queue retires
  // its head word and reads the far word into the freed slot.
  task automatic slots_held(input int first, input int count, input int close_at);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 6; i++) begin
        for (int k = 0; k < count; k++) step(p, qn(p, first + k), alloc_far(p), -1);
      end
      for (int i = 0; i < 3; i++) step(p, qn(p, first + count), alloc_far_bit(p, 10), -1);
    end
    quiet();
    cycles(20);

    for (int p = 0; p < 2; p++) begin
      int k;
      k = 0;
      for (int c = 0; c <= count; c++) begin
        if (c == close_at) begin
          at(c, 1, p, qn(p, first + count), '0);
        end else begin
          at(c, 1, p, qn(p, first + k), '0);
          k++;
        end
      end
      for (int i = 0; i < 4; i++) at(close_at + i, 0, p, qn(p, first + count), alloc_far_bit(p, 10));
    end
    quiet();
    drain();
  endtask

  // The victim's open head word closes into slot A while link returns hold
  // that macro, and the request made with its first append retires the word
  // at once, so the buffered close must leave without a write. The next two
  // appends close a word into slot B and then one into slot A behind the
  // returns, and the refill that reads it must not also find the retired
  // word. The retired base has bit 10 set and the newer one has it clear, so
  // a mix of the two is never the expected pointer.
  task automatic slots_retired(input int first, input int close_at);
    int victim;
    victim = first + 15;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < depth + 4; i++) begin
        for (int k = 0; k < 15; k++) step(p, qn(p, first + k), alloc_far(p), -1);
      end
      for (int i = 0; i < depth; i++) step(p, qn(p, victim), alloc_far(p), -1);
      step(p, qn(p, victim), alloc_far_bit(p, 10), -1);
    end
    quiet();
    cycles(20);

    // victim requested in the depth + 1 cycles up to its first append
    for (int p = 0; p < 2; p++) begin
      int k;
      k = 0;
      for (int c = 0; c < 16 + depth; c++) begin
        if (c >= close_at - depth && c <= close_at) begin
          at(c, 1, p, qn(p, victim), '0);
        end else begin
          at(c, 1, p, qn(p, first + k), '0);
          k++;
        end
      end
      at(close_at, 0, p, qn(p, victim), alloc_far(p));
      at(close_at + 1, 0, p, qn(p, victim), alloc_far_clear(p, 10));
      at(close_at + 2, 0, p, qn(p, victim), alloc_far(p));
    end
    quiet();
    drain();
  endtask

  // Eight free pointers that form one full run: a base found upward from
  // target, then seven distinct offsets taken from pattern, one nibble
  // each. Offsets 0 and -1 never occur, so the complement of a pattern is
  // a legal pattern too.
  function automatic void alloc_run(input int target, input logic [27:0] pattern, output logic [15:0] ptr [8]);
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] base;
      bit          ok;
      base = 16'(target + i);
      ok   = pool_free[base];
      for (int k = 0; k < 7; k++) ok &= pool_free[16'(base + {{12{pattern[4*k+3]}}, pattern[4*k +: 4]})];
      if (ok) begin
        ptr[0] = take(base);
        for (int k = 0; k < 7; k++) ptr[k + 1] = take(16'(base + {{12{pattern[4*k+3]}}, pattern[4*k +: 4]}));
        return;
      end
    end
    fail("bench fault: pointer pool exhausted");
  endfunction

  // seven distinct offsets out of 1 to 7 and -8 to -2
  function automatic logic [27:0] offset_pattern();
    logic [3:0] pick [14];
    for (int v = 0; v < 14; v++) pick[v] = 4'(v + 1);
    for (int v = 13; v > 0; v--) begin
      int         j;
      logic [3:0] t;
      j       = range(0, v);
      t       = pick[v];
      pick[v] = pick[j];
      pick[j] = t;
    end
    return {pick[6], pick[5], pick[4], pick[3], pick[2], pick[1], pick[0]};
  endfunction

  function automatic logic [15:0] alloc_from(input int target);
    for (int i = 0; i < 65536; i++) begin
      if (pool_free[16'(target + i)]) return take(16'(target + i));
    end
    fail("bench fault: pointer pool exhausted");
    return '0;
  endfunction

  // Fill the slot-write buffer of every pipe with closes into one slot
  // macro of the bank. Fifteen queues of runs of one are requested upward,
  // one a cycle, so their link reads return into one slot on fifteen edges
  // in a row, while sixteen queues close full words into the same slot. The
  // first burst closes open head words into slot A, the second closes the
  // next words behind them into slot B, as the same fifteen queues read
  // into slot B. The second round repeats both with every word bit of the
  // first inverted as far as the free pointers allow.
  int          deep_close_at = 12;
  int          deep_target [2][16][3];
  logic [27:0] deep_pattern [2][16][2];

  task automatic slots_deep(input int bank, input int round);
    logic [15:0] head_run [2][16][8];
    logic [15:0] next_run [2][16][8];
    int          first;
    first = 64 * bank;

    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 16; c++) begin
        if (round == 0) begin
          for (int w = 0; w < 3; w++) deep_target[p][c][w] = range(0, 65535);
          for (int w = 0; w < 2; w++) deep_pattern[p][c][w] = offset_pattern();
        end
        alloc_run(round ? ~deep_target[p][c][0] & 16'hFFFF : deep_target[p][c][0],
                  round ? ~deep_pattern[p][c][0] : deep_pattern[p][c][0], head_run[p][c]);
        alloc_run(round ? ~deep_target[p][c][1] & 16'hFFFF : deep_target[p][c][1],
                  round ? ~deep_pattern[p][c][1] : deep_pattern[p][c][1], next_run[p][c]);
      end
    end

    // queues of runs of one, and open head words
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 7; i++) begin
        for (int k = 0; k < 15; k++) step(p, qn(p, first + k), alloc_far(p), -1);
      end
      for (int c = 0; c < 16; c++) begin
        for (int i = 0; i < 8; i++) step(p, qn(p, first + 16 + c), head_run[p][c][i], -1);
      end
    end
    quiet();
    cycles(20);

    // burst into slot A
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 15; k++) at(k, 1, p, qn(p, first + k), '0);
      for (int c = 0; c < 16; c++) at(deep_close_at + c, 0, p, qn(p, first + 16 + c), next_run[p][c][0]);
    end
    quiet();

    // next words
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 16; c++) begin
        for (int i = 1; i < 8; i++) step(p, qn(p, first + 16 + c), next_run[p][c][i], -1);
      end
    end
    quiet();
    cycles(20);

    // burst into slot B
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 15; k++) at(k, 1, p, qn(p, first + k), '0);
      for (int c = 0; c < 16; c++) begin
        at(deep_close_at + c, 0, p, qn(p, first + 16 + c),
           alloc_from(round ? ~deep_target[p][c][2] & 16'hFFFF : deep_target[p][c][2]));
      end
    end
    quiet();
    drain();
  endtask

  task automatic test_slots();
    int gaps [9];
    // first, while every queue still has its head in slot A from reset
    for (int bank = 0; bank < 2; bank++) slots_retired(64 * bank, 14);
    // one buffered close per set, so the eight sets meet every buffer entry
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 4; set++) slots_held(64 * bank + 16 * set, 15, 14);
    end
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 2; bank++) slots_deep(bank, round);
    end
    slots_one_bank();
    gaps = '{0, 1, 2, 3, 5, 8, 12, 17, 24};
    foreach (gaps[i]) slots_promoted(gaps[i]);
    slots_returns();
    finish_checks();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic random_settings(input int unsigned s);
    case (s)
      1: begin
        rate_enq = 700; rate_deq = 650; hot_size = 8; hot_share = 500;
        share_reuse = 600; share_newest = 100; share_seq = 200; burst_max = 10;
        lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_TOGGLE;
        lmw_low_max[0] = 60; lmw_high_max[0] = 100; lmw_low_max[1] = 20; lmw_high_max[1] = 40;
      end
      2: begin
        rate_enq = 800; rate_deq = 900; hot_size = 3; hot_share = 900;
        share_reuse = 100; share_newest = 700; share_seq = 100; burst_max = 4;
        lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_HIGH;
        lmw_low_max[0] = 5; lmw_high_max[0] = 60;
      end
      3: begin
        rate_enq = 500; rate_deq = 400; hot_size = 8; hot_share = 200;
        share_reuse = 300; share_newest = 200; share_seq = 300; burst_max = 12;
        lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_TOGGLE;
        lmw_low_max[0] = 400; lmw_high_max[0] = 40; lmw_low_max[1] = 200; lmw_high_max[1] = 20;
      end
      default: begin
        rate_enq = range(300, 950); rate_deq = range(300, 950); hot_size = range(1, 8);
        hot_share = range(0, 1000); share_reuse = range(0, 500); share_newest = range(0, 300);
        share_seq = range(0, 200); burst_max = range(1, 12);
        lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_TOGGLE;
        lmw_low_max[0] = range(1, 200); lmw_high_max[0] = range(1, 200);
        lmw_low_max[1] = range(1, 200); lmw_high_max[1] = range(1, 200);
      end
    endcase
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 8; i++) hot[p][i] = range(0, 127);
    end
  endtask

  task automatic test_random();
    random_settings(seed);
    gen_mode = GEN_RANDOM;
    cycles(7000);
    finish_checks();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Core reset pulses in mid-traffic, with an AXI read held across each;
  // every port offers a transfer in the first cycle after initialization.
  task automatic reset_core_traffic(input int width, input int tenths);
    logic [31:0] data;
    int          resp;
    int          fall;
    force_offer = 1'b1;
    core_reset_pin(1'b0, tenths);
    fall = cycle;
    fork
      begin
        cycles(width);
        core_reset_pin(1'b1, 10 - tenths);
      end
      begin
        cycles(1);
        axi.read(REG_STATUS, data, resp);
        if (resp != RESP_OKAY || !data[0]) begin
          fail($sformatf("STATUS read across the core reset: %08h resp %0d, expected INIT_BUSY", data, resp));
        end
        axi.read(REG_ENQ0_COUNT, data, resp);
        if (resp != RESP_OKAY || data != 0) begin
          fail($sformatf("ENQ0_COUNT reads %08h resp %0d during initialization, expected 0", data, resp));
        end
      end
    join
    wait_run(400);
    force_offer = 1'b0;
    cycles(300);
  endtask

  // An AXI access taken at the edge at which a core reset acts, or a few
  // cycles before it, must still be answered.
  task automatic reset_core_axi(input bit is_write, input int after);
    logic [31:0] data;
    int          resp;
    fork
      begin
        if (is_write) axi.write(REG_QSEL, 32'h5A, 4'hF, resp);
        else          axi.read(REG_ENQ0_COUNT, data, resp);
        if (resp == RESP_NONE) fail("AXI access interrupted by a core reset got no response");
      end
      begin
        if (after < 0) begin
          forever begin
            @(negedge clk);
            if (axi_clk && (is_write ? (s_axi_awready && s_axi_awvalid) : (s_axi_arready && s_axi_arvalid))) break;
          end
          #1ps;
          rst_n     = 1'b0;
          core_fall = cycle;
        end else begin
          int mark;
          mark = axi.last_accept;
          while (axi.last_accept == mark) @(negedge clk);
          cycles(after);
          core_reset_pin(1'b0, 3);
        end
      end
    join
    cycles(3);
    core_reset_pin(1'b1, 5);
    wait_run(400);
    expect_read(REG_QSEL, 0, "QSEL after a core reset");
  endtask

  task automatic test_reset_core();
    rate_enq = 800; rate_deq = 700; hot_size = 6; hot_share = 400;
    lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_TOGGLE;
    gen_mode = GEN_RANDOM;
    cycles(600);
    reset_core_traffic(1, 5);
    reset_core_traffic(3, 2);
    reset_core_traffic(17, 7);
    reset_core_axi(1'b0, -1);
    reset_core_axi(1'b1, -1);
    for (int after = 0; after < 6; after++) begin
      reset_core_axi(after % 2, after);
    end
    cycles(400);
    finish_checks();
  endtask

  // AXI reset pulses with a response held back, between the handshake and
  // the response, and across a held request, while traffic runs.
  task automatic test_reset_axi();
    logic [31:0] data;
    int          resp;
    rate_enq = 700; rate_deq = 650; hot_size = 6; hot_share = 400;
    lmw_mode[0] = LMW_TOGGLE; lmw_mode[1] = LMW_HIGH;
    gen_mode = GEN_RANDOM;
    cycles(300);

    // response held by BREADY, then RREADY, low
    axi.resp_delay = 100000;
    fork
      axi.write(REG_QSEL, 32'h33, 4'hF, resp);
      begin
        while (!s_axi_bvalid) @(negedge clk);
        cycles(5);
        axi_reset_pin(1'b0, 4);
        cycles(6);
        axi_reset_pin(1'b1, 6);
      end
    join
    if (resp != RESP_NONE) fail("a write response survived an AXI reset");
    fork
      axi.read(REG_ID, data, resp);
      begin
        while (!s_axi_rvalid) @(negedge clk);
        cycles(3);
        axi_reset_pin(1'b0, 8);
        cycles(4);
        axi_reset_pin(1'b1, 1);
      end
    join
    if (resp != RESP_NONE) fail("a read response survived an AXI reset");
    axi.resp_delay = 0;
    cycles(10);
    expect_read(REG_QSEL, 32'h33, "QSEL written before an AXI reset");
    expect_read(REG_ID, ID_VALUE, "ID after an AXI reset");

    // reset between the handshake and the response: the write still lands
    for (int after = 0; after < 8; after++) begin
      fork
        axi.write(REG_QSEL, 32'h40 + 32'(after), 4'hF, resp);
        begin
          int mark;
          mark = axi.last_accept;
          while (axi.last_accept == mark) @(negedge clk);
          cycles(after / 2);
          axi_reset_pin(1'b0, 1 + (after * 3) % 9);
          cycles(2 + after % 3);
          axi_reset_pin(1'b1, 5);
        end
      join
      cycles(8);
      expect_read(REG_QSEL, 32'h40 + 32'(after), "QSEL written just before an AXI reset");
    end

    // a request held through the reset is taken only after it ends
    axi_reset_pin(1'b0, 5);
    cycles(8);
    axi.hold_in_reset = 1'b1;
    fork
      axi.read(REG_ID, data, resp);
      begin
        cycles(12);
        axi_reset_pin(1'b1, 5);
      end
    join
    if (resp != RESP_OKAY || data != ID_VALUE) fail($sformatf("ID read held across an AXI reset: %08h resp %0d", data, resp));
    axi_reset_pin(1'b0, 2);
    cycles(8);
    fork
      axi.write(REG_QSEL, 32'h77, 4'hF, resp);
      begin
        cycles(9);
        axi_reset_pin(1'b1, 7);
      end
    join
    if (resp != RESP_OKAY) fail($sformatf("QSEL write held across an AXI reset answered %0d", resp));
    axi.hold_in_reset = 1'b0;
    expect_read(REG_QSEL, 32'h77, "QSEL written in the first cycle after an AXI reset");

    // reset pin falling after the ready rose and before the handshake: the
    // master withdraws, so the transfer is not taken and has no effect
    for (int kind = 0; kind < 2; kind++) begin
      bit seen;
      seen = 1'b0;
      fork
        begin
          if (kind == 0) axi.write(REG_QSEL, 32'h3C, 4'hF, resp);
          else           axi.read(REG_ID, data, resp);
        end
        begin
          for (int i = 0; i < 20 && !seen; i++) begin
            @(posedge axi_clk);
            #(pin_delay_ps(2) * 1.0ps);
            if (kind == 0 ? s_axi_awready : s_axi_arready) begin
              axi_rst_n = 1'b0;
              axi_fall  = cycle;
              seen      = 1'b1;
            end
          end
        end
      join
      if (!seen) fail($sformatf("AXI %s ready never rose for the reset case", kind == 0 ? "write" : "read"));
      if (resp != RESP_NONE) fail($sformatf("AXI %s withdrawn at an AXI reset got response %0d", kind == 0 ? "write" : "read", resp));
      cycles(6);
      axi_reset_pin(1'b1, 3);
      cycles(8);
      expect_read(REG_QSEL, 32'h77, "QSEL after a write withdrawn at an AXI reset");
    end
    cycles(300);
    finish_checks();
  endtask

  // CTRL.INIT in mid-traffic, then once at rest to compare the counters and
  // registers kept across it
  task automatic test_init();
    int resp;
    rate_enq = 800; rate_deq = 700; hot_size = 6; hot_share = 400;
    gen_mode = GEN_RANDOM;
    cycles(500);
    for (int k = 0; k < 3; k++) begin
      force_offer = 1'b1;
      expect_write(REG_CTRL, 32'h1, 4'h1, RESP_OKAY);
      check_status(1'b1);
      wait_run(400);
      force_offer = 1'b0;
      cycles(400 + 100 * k);
    end
    drain();
    check_counters();

    gen_mode = GEN_NONE;
    expect_write(REG_QSEL, 32'h2A, 4'hF, RESP_OKAY);
    expect_write(REG_CTRL, 32'h1, 4'hF, RESP_OKAY);
    check_status(1'b1);
    expect_read(REG_CTRL, 0, "CTRL during initialization");
    wait_run(400);
    check_status(1'b0);
    check_counters();
    expect_read(REG_QSEL, 32'h2A, "QSEL across CTRL.INIT");

    // no strobe on byte 0: no initialization
    expect_write(REG_CTRL, 32'h1, 4'hE, RESP_OKAY);
    cycles(20);
    check_status(1'b0);

    // CTRL.INIT while a snapshot still waits behind a request every cycle:
    // the snapshot completes after initialization. Its counts are not
    // judged, since the interface leaves open whether they survive it.
    for (int i = 0; i < 60; i++) step(1, -1, '0, qn(1, 40 + i % 4));
    cycles(4);
    expect_write(REG_QSEL, 32'(qn(1, 3)), 4'hF, RESP_OKAY);
    expect_write(REG_CTRL, 32'h1, 4'h1, RESP_OKAY);
    wait_run(400);
    wait_snapshot_valid(int'(qn(1, 3)), 60);
    quiet();
    check_counters();

    gen_mode = GEN_RANDOM;
    cycles(600);
    finish_checks();
  endtask

  // ==========================================================================
  // Test: registers and counters
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] data;
    int          resp;
    logic [11:0] unmapped [$];

    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 0, "CTRL");
    check_status(1'b0);
    expect_read(REG_ERROR, 0, "ERROR after reset");
    check_counters();

    unmapped = '{12'h048, 12'h04C, 12'h05C, 12'h060, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi.read(unmapped[i], data, resp);
      if (resp != RESP_SLVERR) fail($sformatf("read of unmapped %03h answered %0d", unmapped[i], resp));
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end

    // read-only registers ignore writes
    expect_write(REG_ID, 32'h0, 4'hF, RESP_OKAY);
    expect_write(REG_ENQ0_COUNT, 32'h1234, 4'hF, RESP_OKAY);
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    check_status(1'b0);
    check_counters();

    // QSEL width and byte strobes
    expect_write(REG_QSEL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    expect_read(REG_QSEL, 32'h0000_00FF, "QSEL after writing all ones");
    expect_write(REG_QSEL, 32'h0000_0012, 4'h0, RESP_OKAY);
    expect_read(REG_QSEL, 32'h0000_00FF, "QSEL after a write with no strobes");
    expect_write(REG_QSEL, 32'h0000_0034, 4'hE, RESP_OKAY);
    expect_read(REG_QSEL, 32'h0000_00FF, "QSEL after a write without byte 0");
    expect_write(REG_QSEL, 32'hAAAA_AA56, 4'h1, RESP_OKAY);
    expect_read(REG_QSEL, 32'h0000_0056, "QSEL after a byte-0 write");

    // AW ahead of W and W ahead of AW
    axi.w_lag = 3;
    expect_write(REG_QSEL, 32'h21, 4'hF, RESP_OKAY);
    axi.w_lag = -4;
    expect_write(REG_QSEL, 32'h22, 4'hF, RESP_OKAY);
    axi.w_lag = 0;
    expect_read(REG_QSEL, 32'h22, "QSEL after W ahead of AW");

    // write and read at one edge: the read sees the new value
    fork
      expect_write(REG_QSEL, 32'h9C, 4'hF, RESP_OKAY);
      axi.read(REG_QSEL, data, resp);
    join
    if (resp != RESP_OKAY || data != 32'h9C) fail($sformatf("QSEL read with its write at one edge: %08h", data));

    // counted events of every kind, then ERROR as write-one-to-clear
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 20; i++) step(p, qn(p, i % 5), alloc_seq(p), -1);
      for (int i = 0; i < 9; i++) step(p, -1, '0, qn(p, i % 3));
      step(p, qn(1 - p, 3), alloc_far(p), qn(1 - p, 3));
      step(p, -1, '0, qn(p, 90));
    end
    quiet();
    check_counters();
    for (int q = 0; q < 256; q += 51) check_snapshot(q, 60, 0);
    check_snapshot(int'(qn(0, 1)), 60, 0);
    check_snapshot(int'(qn(1, 4)), 60, 0);

    // a second QSEL write while the first snapshot waits behind requests to
    // an empty queue: the counts read are those of the second queue
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 40; i++) step(k, -1, '0, qn(k, 90));
      cycles(3);
      expect_write(REG_QSEL, 32'(qn(k, 90)), 4'hF, RESP_OKAY);
      check_snapshot(int'(qn(1 - k, k ? 1 : 4)), 60, 0);
      quiet();
    end
    expect_write(REG_ERROR, 32'h15, 4'hF, RESP_OKAY);
    score.error_bits &= ~6'h15;
    expect_read(REG_ERROR, 32'(score.error_bits), "ERROR after clearing bits 0, 2 and 4");
    expect_write(REG_ERROR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    score.error_bits = '0;
    expect_read(REG_ERROR, 0, "ERROR after clearing all bits");

    // snapshot and counters under full dequeue traffic
    work_phase = 1;
    gen_mode   = GEN_WORKLOAD;
    cycles(600);
    work_phase = 2;
    cycles(200);
    check_snapshot(int'(qn(0, 1)), 60, 6);
    check_snapshot(int'(qn(1, 4)), 60, 6);
    begin
      int count_before;
      count_before = score.enq_count[0];
      axi.read(REG_ENQ0_COUNT, data, resp);
      if (resp != RESP_OKAY || int'(data) < count_before - 8 || int'(data) > score.enq_count[0]) begin
        fail($sformatf("ENQ0_COUNT under traffic reads %0d, outside %0d to %0d", data, count_before - 8, score.enq_count[0]));
      end
    end
    work_phase = 3;
    finish_checks();
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int enq_start;
    int req_start;
    int span;
    int window;
    real enq_rate;
    real deq_rate;

    lmw_mode[0] = LMW_HIGH;
    lmw_mode[1] = LMW_HIGH;
    score.hold_enq_ready = 1'b1;
    score.hold_deq_ready = 1'b1;
    work_phase  = 1;
    gen_mode    = GEN_WORKLOAD;
    cycles(1100);
    work_phase  = 2;
    cycles(400);

    window = 6000;
    score.window_start = cycle + 1;
    score.window_end   = cycle + 1 + window;
    enq_start = score.enq_count[0] + score.enq_count[1];
    cycles(window);
    span = score.enq_count[0] + score.enq_count[1] - enq_start;
    work_phase = 3;
    score.hold_enq_ready = 1'b0;
    score.hold_deq_ready = 1'b0;
    wait_answers(2000);

    enq_rate = real'(span) / real'(window);
    deq_rate = real'(score.window_answers) / real'(window);
    $display("FIGURE enq_per_cycle %0.3f", enq_rate);
    $display("FIGURE deq_per_cycle %0.3f", deq_rate);
    $display("FIGURE cycles %0d", window);
    note($sformatf("cycles without a request candidate: pipe 0 %0d, pipe 1 %0d", no_candidate[0], no_candidate[1]));
    finish_checks();
  endtask

  // ==========================================================================
  // Test: AXI transfers cut by a core reset
  // ==========================================================================

  // A read handshaken at the second edge of a core reset (after < 0), or
  // taken "after" cycles before the pin falls, with the pin low over width
  // edges. An OKAY read returns the value before the reset.
  task automatic reset_read(input logic [11:0] addr, input logic [31:0] value, input int after, input int width);
    logic [31:0] data;
    int          resp;
    fork
      axi.read(addr, data, resp);
      begin
        if (after < 0) begin
          forever begin
            @(negedge clk);
            if (axi_clk && s_axi_arready && s_axi_arvalid) break;
          end
          #1ps;
          rst_n     = 1'b0;
          core_fall = cycle;
        end else begin
          int mark;
          mark = axi.last_accept;
          while (axi.last_accept == mark) @(negedge clk);
          cycles(after);
          core_reset_pin(1'b0, 3);
          @(negedge clk);
        end
        cycles(width - 1);
        core_reset_pin(1'b1, 5);
      end
    join
    if (resp == RESP_NONE) fail($sformatf("read of %03h cut by a core reset got no response", addr));
    if (resp == RESP_SLVERR && data != 0) begin
      fail($sformatf("read of %03h taken at cycle %0d, core reset pin low from cycle %0d: SLVERR with RDATA %08h, expected 0",
                     addr, axi.last_accept, core_fall + 1, data));
    end
    if (resp == RESP_OKAY && data != value) begin
      fail($sformatf("read of %03h taken at cycle %0d, core reset pin low from cycle %0d: OKAY with RDATA %08h, expected %08h",
                     addr, axi.last_accept, core_fall + 1, data, value));
    end
    if (after < 0 && resp != RESP_SLVERR) begin
      fail($sformatf("read of %03h taken at cycle %0d, the second edge of the core reset: response %0d, expected SLVERR",
                     addr, axi.last_accept, resp));
    end
    wait_run(400);
  endtask

  // registers with a known nonzero value at the next read
  task automatic load_registers();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 5; i++) step(p, qn(p, i), alloc_seq(p), -1);
      for (int i = 0; i < 3; i++) step(p, -1, '0, qn(p, i));
    end
    quiet();
    expect_write(REG_QSEL, 32'h5A, 4'hF, RESP_OKAY);
  endtask

  task automatic test_reset_data();
    logic [11:0] addr  [4];
    logic [31:0] value [4];
    axi.slverr_zero = 1'b1;
    for (int width = 3; width <= 6; width += 3) begin
      for (int after = -1; after < 4; after++) begin
        for (int r = 0; r < 4; r++) begin
          load_registers();
          addr  = '{REG_ID, REG_QSEL, REG_ENQ0_COUNT, REG_DEQ1_COUNT};
          value = '{ID_VALUE, 32'h5A, 32'(score.enq_count[0]), 32'(score.deq_count[1])};
          reset_read(addr[r], value[r], after, width);
        end
      end
    end
    cycles(100);
    finish_checks();
  endtask

  // A write of QSEL or a read of ID offered from the edge before a core
  // reset that holds the pin low over "width" edges. With two edges the
  // handshake comes two AXI edges after the fall, which must be answered
  // SLVERR without effect while the core reset lasts; a handshake after
  // the release is an ordinary transfer.
  task automatic reset_short_case(input bit is_write, input int width);
    logic [31:0] data;
    int          resp;
    int          release_edge;
    expect_write(REG_QSEL, 32'h0, 4'hF, RESP_OKAY);
    fork
      begin
        if (is_write) axi.write(REG_QSEL, 32'h5A, 4'hF, resp);
        else          axi.read(REG_ID, data, resp);
      end
      begin
        @(posedge axi_clk);
        #(pin_delay_ps(3) * 1.0ps);
        rst_n     = 1'b0;
        core_fall = cycle;
        @(negedge clk);
        cycles(width - 1);
        core_reset_pin(1'b1, 5);
      end
    join
    release_edge = core_rise + 2;
    note($sformatf("%s with the core reset pin low over %0d edges from cycle %0d: taken at cycle %0d, response %0d",
                   is_write ? "QSEL write" : "ID read", width, core_fall + 1, axi.last_accept, resp));
    if (axi.last_accept <= release_edge) begin
      if (resp != RESP_SLVERR) begin
        fail($sformatf("%s taken at cycle %0d, in the core reset from cycle %0d to %0d: response %0d, expected SLVERR",
                       is_write ? "QSEL write" : "ID read", axi.last_accept, core_fall + 1, core_rise, resp));
      end
      if (!is_write && data != 0) begin
        fail($sformatf("ID read taken at cycle %0d, in the core reset from cycle %0d to %0d: RDATA %08h, expected 0",
                       axi.last_accept, core_fall + 1, core_rise, data));
      end
    end else begin
      if (resp != RESP_OKAY || (!is_write && data != ID_VALUE)) begin
        fail($sformatf("%s taken at cycle %0d, after the core reset: response %0d, data %08h",
                       is_write ? "QSEL write" : "ID read", axi.last_accept, resp, data));
      end
    end
    wait_run(400);
    expect_read(REG_QSEL, (is_write && axi.last_accept > release_edge) ? 32'h5A : 32'h0,
                $sformatf("QSEL after a write in a core reset over %0d edges", width));
  endtask

  task automatic test_reset_short();
    axi.slverr_zero = 1'b1;
    for (int width = 2; width <= 3; width++) begin
      reset_short_case(1'b1, width);
      reset_short_case(1'b0, width);
    end
    load_registers();
    cycles(100);
    finish_checks();
  endtask

  // ==========================================================================
  // Test: QSEL snapshots under full dequeue traffic
  // ==========================================================================

  // QENQ read back to back after the QSEL write answered at cycle "answered";
  // a read taken 32 cycles or more after it must show VALID.
  task automatic snapshot_after(input int q, input int answered, input int enq_low, input int deq_low);
    logic [31:0] data;
    int          resp;
    bit          late;
    late = 1'b0;
    forever begin
      axi.read(REG_QENQ, data, resp);
      if (data[31]) break;
      if (axi.last_accept - answered >= 32 && !late) begin
        fail($sformatf("QENQ of queue %02h read at cycle %0d, %0d cycles after the last QSEL write was answered at cycle %0d: VALID 0",
                       q, axi.last_accept, axi.last_accept - answered, answered));
        late = 1'b1;
      end
      if (axi.last_accept - answered > 200) break;
    end
    note($sformatf("QENQ of queue %02h VALID at the read taken at cycle %0d, %0d cycles after the QSEL write was answered",
                   q, axi.last_accept, axi.last_accept - answered));
    if (!data[31] || data[30:17] != 0 || int'(data[16:0]) < enq_low || int'(data[16:0]) > score.queue_enq_count(q)) begin
      fail($sformatf("QENQ of queue %02h reads %08h, expected VALID and a count of %0d to %0d",
                     q, data, enq_low, score.queue_enq_count(q)));
    end
    axi.read(REG_QDEQ, data, resp);
    if (!data[31] || data[30:17] != 0 || int'(data[16:0]) < deq_low || int'(data[16:0]) > score.queue_deq_count(q)) begin
      fail($sformatf("QDEQ of queue %02h reads %08h, expected VALID and a count of %0d to %0d",
                     q, data, deq_low, score.queue_deq_count(q)));
    end
  endtask

  // QSEL written "count" times with queues of pipe 1, the answers 14 and 16
  // cycles apart
  task automatic snapshot_series(input int count, input int first);
    int gaps [3];
    int answered;
    int started;
    int took;
    int q;
    int enq_low;
    int deq_low;
    gaps = '{0, 14, 16};
    answered = cycle;
    took     = 0;
    for (int k = 0; k < count; k++) begin
      q = int'(qn(1, first + 5 * k));
      if (k > 0) while (cycle < answered + gaps[k] - took) @(negedge clk);
      enq_low = score.queue_enq_count(q) - 6;
      deq_low = score.queue_deq_count(q) - 6;
      started = cycle;
      expect_write(REG_QSEL, 32'(q), 4'hF, RESP_OKAY);
      took = cycle - started;
      note($sformatf("QSEL write %0d of %0d, queue %02h, answered at cycle %0d", k + 1, count, q, cycle));
      answered = cycle;
    end
    snapshot_after(q, answered, enq_low, deq_low);
  endtask

  task automatic test_snapshot_series();
    lmw_mode[0]   = LMW_HIGH;
    lmw_mode[1]   = LMW_HIGH;
    spread_queues = 24;
    spread_lag    = 100;
    gen_mode      = GEN_SPREAD;
    cycles(300);
    snapshot_series(1, 2);
    cycles(60);
    snapshot_series(3, 1);
    cycles(60);
    snapshot_series(3, 3);
    cycles(60);
    gen_mode = GEN_NONE;
    finish_checks();
  endtask

  // ==========================================================================
  // Test: enqueue rate under spread traffic
  // ==========================================================================

  // Two draws of 8,000 cycles over all queues, then one of 20,000 cycles in
  // each tail-table bank, each from empty queues, with lmwP_ready high. A
  // bank draw sends every close and link return of a pipe to the two slot
  // macros of that bank.
  task automatic test_spread();
    lmw_mode[0] = LMW_HIGH;
    lmw_mode[1] = LMW_HIGH;
    if (depth != 2) note($sformatf("PREFETCH_DEPTH is %0d; the case is set for depth 2", depth));
    for (int draw = 0; draw < 4; draw++) begin
      int    enq_start;
      int    low_start [2];
      int    start;
      string bank;
      seed_random(seed + 1000 * draw);
      for (int p = 0; p < 2; p++) begin
        spread_queue[p].delete();
        spread_edge[p].delete();
        low_start[p] = enq_ready_low[p];
      end
      spread_queues        = 128;
      spread_bank          = draw < 2 ? -1 : draw - 2;
      spread_lag           = draw < 2 ? 600 : 210;
      enq_start            = score.enq_count[0] + score.enq_count[1];
      start                = cycle;
      score.hold_enq_ready = 1'b1;
      gen_mode             = GEN_SPREAD;
      cycles(draw < 2 ? 8000 : 20000);
      gen_mode             = GEN_NONE;
      score.hold_enq_ready = 1'b0;
      bank = spread_bank < 0 ? "" : $sformatf(" in bank %0d", spread_bank);
      note($sformatf("spread draw %0d%s: %0.4f enqueues a cycle over %0d cycles, enq0_ready low %0d cycles, enq1_ready low %0d",
                     draw + 1, bank, real'(score.enq_count[0] + score.enq_count[1] - enq_start) / real'(cycle - start),
                     cycle - start, enq_ready_low[0] - low_start[0], enq_ready_low[1] - low_start[1]));
      drain();
    end
    finish_checks();
  endtask

  // ==========================================================================
  // Test: dequeue rate under spread traffic
  // ==========================================================================

  // Refused cycles of a form and port that no fast request explains, one in
  // this many cycles at most
  localparam int UNJUSTIFIED_SHARE = 1000;

  // A queue regains one request of credit every CREDIT_CYCLES cycles, up to
  // the prefetch depth. Credit is kept in cycles so that the regain needs no
  // timer per queue.
  localparam int CREDIT_CYCLES = 12;

  bit          rate_on;
  bit          rate_offered [2];
  int          rate_cycles [2];
  int          rate_accepted [2];
  int          rate_refused [2];
  int          rate_justified [2];
  int          rate_fast [2];
  logic [2:0]  head_fast [2];
  bit          unanswered_fast [2][$];
  int          credit [256];
  int          credit_edge [256];

  initial rate_on = 1'b0;

  always @(posedge clk) begin
    if (rate_on) begin
      for (int p = 0; p < 2; p++) begin
        logic       valid;
        logic       ready;
        logic [7:0] queue;
        valid = p ? deq1_valid : deq0_valid;
        ready = p ? deq1_ready : deq0_ready;
        queue = p ? deq1_queue : deq0_queue;

        // oldest unanswered request in this cycle and the two before
        head_fast[p] = {head_fast[p][1:0], unanswered_fast[p].size() > 0 && unanswered_fast[p][0]};
        if ((p ? deq1_rsp_valid : deq0_rsp_valid) && unanswered_fast[p].size() > 0) begin
          void'(unanswered_fast[p].pop_front());
        end

        // port counts
        if (valid) rate_offered[p] = 1'b1;
        if (rate_offered[p]) begin
          rate_cycles[p]++;
          if (valid && ready) rate_accepted[p]++;
          if (valid && !ready) begin
            rate_refused[p]++;
            if (head_fast[p] != 0) rate_justified[p]++;
          end
        end

        // queue credit
        if (valid && ready) begin
          int q;
          bit is_fast;
          q              = int'(queue);
          credit[q]      = credit[q] + cycle - credit_edge[q];
          credit_edge[q] = cycle;
          if (credit[q] > depth * CREDIT_CYCLES) credit[q] = depth * CREDIT_CYCLES;
          is_fast = credit[q] < CREDIT_CYCLES;
          if (!is_fast) credit[q] -= CREDIT_CYCLES;
          if (is_fast) rate_fast[p]++;
          unanswered_fast[p].push_back(is_fast);
        end
      end
    end
  end

  // Two forms of 20,000 cycles from drained queues with lmwP_ready high:
  // each pipe over its 128 queues with requests 1,200 cycles behind the
  // enqueue, then over the 64 queues of tail-table bank 0 at 600 cycles.
  // A refused cycle is justified when, in that cycle or one of the two
  // before it, the oldest unanswered request of its port had been taken
  // without credit. The two extra cycles allow for the registered deqP_ready.
  task automatic test_deq_rate();
    lmw_mode[0] = LMW_HIGH;
    lmw_mode[1] = LMW_HIGH;
    for (int form = 0; form < 2; form++) begin
      string traffic;
      seed_random(seed + 1000 * (form + 4));
      for (int p = 0; p < 2; p++) begin
        spread_queue[p].delete();
        spread_edge[p].delete();
        unanswered_fast[p].delete();
        head_fast[p]      = '0;
        rate_offered[p]   = 1'b0;
        rate_cycles[p]    = 0;
        rate_accepted[p]  = 0;
        rate_refused[p]   = 0;
        rate_justified[p] = 0;
        rate_fast[p]      = 0;
      end
      for (int q = 0; q < 256; q++) begin
        credit[q]      = depth * CREDIT_CYCLES;
        credit_edge[q] = cycle;
      end
      spread_queues        = 128;
      spread_bank          = form == 0 ? -1 : 0;
      spread_lag           = form == 0 ? 1200 : 600;
      score.hold_enq_ready = 1'b1;
      rate_on              = 1'b1;
      gen_mode             = GEN_SPREAD;
      cycles(20000);
      gen_mode             = GEN_NONE;
      rate_on              = 1'b0;
      score.hold_enq_ready = 1'b0;

      // verdict per port
      traffic = form == 0 ? "128 queues, lag 1200" : "bank 0, lag 600";
      for (int p = 0; p < 2; p++) begin
        int unjustified;
        unjustified = rate_refused[p] - rate_justified[p];
        note($sformatf("dequeue rate, %s: deq%0d %0.4f requests a cycle over %0d cycles, refused %0d cycles, justified %0d, unjustified %0d, fast requests %0d",
                       traffic, p, real'(rate_accepted[p]) / real'(rate_cycles[p]), rate_cycles[p],
                       rate_refused[p], rate_justified[p], unjustified, rate_fast[p]));
        if (unjustified * UNJUSTIFIED_SHARE > rate_cycles[p]) begin
          fail($sformatf("deq%0d_ready refused %0d cycles under spread traffic (%s) while no fast request waited, limit %0d",
                         p, unjustified, traffic, rate_cycles[p] / UNJUSTIFIED_SHARE));
        end
      end
      drain();
    end
    finish_checks();
  endtask

  // ==========================================================================
  // Sequencing and verdict
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "queue";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    depth = 4;
    note($sformatf("test %s, seed %0d", test_name, seed));

    startup();
    case (test_name)
      "queue":      test_queue();
      "link":       test_link();
      "slots":      test_slots();
      "random":     test_random();
      "reset_core": begin
        test_reset_core();
        test_reset_data();
        test_reset_short();
      end
      "reset_axi":  test_reset_axi();
      "init":       test_init();
      "regs": begin
        test_regs();
        test_snapshot_series();
      end
      "workload": begin
        test_workload();
        test_spread();
        test_deq_rate();
      end
      "deq_rate":   test_deq_rate();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 150000;
    forever begin
      @(negedge clk);
      if (stop_now) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
      if (cycle > limit) begin
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
