// ============================================================================
// pcp_tb_score.sv : queue scoreboard, link-word rule and port timing checks
// ============================================================================

module pcp_tb_score
  import pcp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  int          cycle,
  input  int          core_fall,
  input  int          core_rise,

  input  logic        enq0_valid,
  input  logic        enq0_ready,
  input  logic [7:0]  enq0_queue,
  input  logic [15:0] enq0_ptr,
  input  logic        enq1_valid,
  input  logic        enq1_ready,
  input  logic [7:0]  enq1_queue,
  input  logic [15:0] enq1_ptr,

  input  logic        deq0_valid,
  input  logic        deq0_ready,
  input  logic [7:0]  deq0_queue,
  input  logic        deq0_rsp_valid,
  input  logic [15:0] deq0_rsp_ptr,
  input  logic        deq0_rsp_empty,
  input  logic        deq0_rsp_error,
  input  logic        deq1_valid,
  input  logic        deq1_ready,
  input  logic [7:0]  deq1_queue,
  input  logic        deq1_rsp_valid,
  input  logic [15:0] deq1_rsp_ptr,
  input  logic        deq1_rsp_empty,
  input  logic        deq1_rsp_error,

  input  logic        lmw0_valid,
  input  logic        lmw0_ready,
  input  logic [63:0] lmw0_word,
  input  logic        lmw1_valid,
  input  logic        lmw1_ready,
  input  logic [63:0] lmw1_word,
  input  logic        lmr0_valid,
  input  logic        lmr1_valid,

  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  output logic        run
);

  // ==========================================================================
  // Model state
  // ==========================================================================

  typedef enum int {KIND_PTR, KIND_EMPTY, KIND_ERROR} kind_t;
  typedef enum int {WORD_OPEN, WORD_PENDING, WORD_WRITTEN, WORD_KEPT} status_t;

  typedef struct {
    kind_t       kind;
    int          queue;
    logic [15:0] ptr;
    int          accept;
    bit          isolated;
    bit          in_window;
    bit          hang_seen;
    int          append_edge;
  } request_t;

  typedef struct {
    int          queue;
    logic [15:0] base;
    int          count;
    logic [27:0] offsets;
    logic [63:0] value;
    status_t     status;
    int          close_edge;
    int          ahead;
    int          unanswered;
    int          last_answer;
    int          previous;
    int          write_edge;
    int          offered;
  } word_t;

  // pointers held and not yet claimed by a request, oldest first
  logic [15:0] unclaimed [256][$];
  int          open_word [256];
  int          closed_words [256][$];
  int          q_enq [256];
  int          q_deq [256];

  request_t    waiting [2][$];
  word_t       words [$];
  int          awaiting_link [2][$];

  bit          live      [65536];
  int          ptr_edge  [65536];
  int          ptr_word  [65536];

  // pointers enqueued and not yet answered, per queue
  int          live_count [256];
  int          held_until [256];
  int          last_enq   [256];

  // answered or discarded pointers, for the stimulus to reuse
  logic [15:0] returned [$];

  // ==========================================================================
  // Totals for the register block
  // ==========================================================================

  int          enq_count  [2];
  int          enq_drop   [2];
  int          deq_count  [2];
  int          deq_error  [2];
  int          deq_empty  [2];
  int          lmw_count  [2];
  int          lmr_count  [2];
  int          requests   [2];
  bit [5:0]    error_bits;

  // ==========================================================================
  // Run control and statistics
  // ==========================================================================

  bit          pending;
  bit          pending_core;
  int          init_edge;
  int          low_edge;
  bit          late_reported;
  int          run_since;
  int          resets_seen;
  int          fall_seen;

  bit          lmw_low_seen [2];
  int          last_wait [2];
  int          run_queue [2];
  int          run_start [2];

  bit          hold_enq_ready;
  bit          hold_deq_ready;
  int          snapshot_edge;
  int          hang_limit;
  int          window_start;
  int          window_end;
  int          window_answers;
  int          latency_checked;
  int          latency_max;
  int          latency_max_any;
  int          empty_late;

  // link word offered on each write port, in edges up to this one
  logic [63:0] offer_word   [2];
  int          offer_streak [2];
  bit          offer_open   [2];

  // answers from runs that were written to the link memory
  int          written_answers;
  int          written_quiet;
  int          written_offered;
  int          written_timed;
  int          written_late;
  int          written_appended;
  int          written_max;

  initial begin
    for (int q = 0; q < 256; q++) begin
      open_word[q]  = -1;
      q_enq[q]      = 0;
      q_deq[q]      = 0;
      live_count[q] = 0;
      held_until[q] = -1000;
      last_enq[q]   = -1000;
    end
    for (int p = 0; p < 65536; p++) begin
      live[p]     = 1'b0;
      ptr_edge[p] = 0;
      ptr_word[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      enq_count[p]    = 0;
      enq_drop[p]     = 0;
      deq_count[p]    = 0;
      deq_error[p]    = 0;
      deq_empty[p]    = 0;
      lmw_count[p]    = 0;
      lmr_count[p]    = 0;
      requests[p]     = 0;
      lmw_low_seen[p] = 1'b0;
      last_wait[p]    = 0;
      run_queue[p]    = -1;
      run_start[p]    = 0;
      offer_word[p]   = '0;
      offer_streak[p] = 0;
      offer_open[p]   = 1'b0;
    end
    error_bits      = '0;
    pending         = 1'b1;
    pending_core    = 1'b1;
    init_edge       = 0;
    low_edge        = -1;
    late_reported   = 1'b0;
    run_since       = 0;
    resets_seen     = 0;
    fall_seen       = -1;
    hold_enq_ready  = 1'b0;
    hold_deq_ready  = 1'b0;
    snapshot_edge   = -1000;
    hang_limit      = 3000;
    window_start    = -1;
    window_end      = -1;
    window_answers  = 0;
    latency_checked = 0;
    latency_max     = 0;
    latency_max_any = 0;
    empty_late      = 0;
    written_answers  = 0;
    written_quiet    = 0;
    written_offered  = 0;
    written_timed    = 0;
    written_late     = 0;
    written_appended = 0;
    written_max      = 0;
    run             = 1'b0;
  end

  // ==========================================================================
  // Queries for the stimulus
  // ==========================================================================

  function automatic int held(input int q);
    return unclaimed[q].size();
  endfunction

  function automatic int oldest_edge(input int q);
    if (unclaimed[q].size() == 0) return cycle;
    return ptr_edge[unclaimed[q][0]];
  endfunction

  function automatic int outstanding(input int port);
    return waiting[port].size();
  endfunction

  function automatic int total_held();
    int n;
    n = 0;
    for (int q = 0; q < 256; q++) n += unclaimed[q].size();
    return n;
  endfunction

  function automatic int queue_enq_count(input int q);
    return q_enq[q];
  endfunction

  function automatic int queue_deq_count(input int q);
    return q_deq[q];
  endfunction

  // The top reads the word state through this summary. Without a reader
  // outside the edge monitor, Verilator 5 turns these module variables into
  // locals of that process and loses them between cycles.
  function automatic string state_summary();
    int open;
    int closed;
    open   = 0;
    closed = 0;
    for (int q = 0; q < 256; q++) begin
      if (open_word[q] >= 0) open++;
      closed += closed_words[q].size();
    end
    return $sformatf("open words %0d, closed words tracked %0d, due to the link %0d/%0d, traffic runs from %0d/%0d",
                     open, closed, awaiting_link[0].size(), awaiting_link[1].size(), run_start[0], run_start[1]);
  endfunction

  function automatic string written_summary();
    return $sformatf("answers from written runs %0d, quiet %0d, offered and after the run before %0d, timed %0d (%0d after the write, %0d appended to after the close, longest %0d cycles), offered now %0d/%0d",
                     written_answers, written_quiet, written_offered, written_timed, written_late,
                     written_appended, written_max, offer_streak[0], offer_streak[1]);
  endfunction

  function automatic int linked_words(input int q);
    int n;
    n = 0;
    foreach (words[i]) begin
      if (words[i].queue == q && words[i].status == WORD_WRITTEN) n++;
    end
    return n;
  endfunction

  // ==========================================================================
  // Link word of a queue, by the compression rule
  // ==========================================================================

  // A fully answered word can still stand ahead until a pointer of the word
  // after it, closed or open, has been answered. The head leaves only once
  // its successor is known on the block, which refill timing decides, but it
  // must have left before any pointer of the successor is expanded
  // (interface, link word section).
  function automatic bit successor_answered(input int q, input int index);
    int next;
    next = index + 1 < closed_words[q].size() ? closed_words[q][index + 1] : open_word[q];
    if (next < 0) return 1'b0;
    return words[next].unanswered <= words[next].count;
  endfunction

  function automatic int words_ahead(input int q);
    int n;
    n = 0;
    foreach (closed_words[q][i]) begin
      if (words[closed_words[q][i]].unanswered > 0 || !successor_answered(q, i)) n++;
    end
    return n;
  endfunction

  function automatic int open_new(input int q, input logic [15:0] ptr);
    word_t w;
    w.queue       = q;
    w.base        = ptr;
    w.count       = 0;
    w.offsets     = '0;
    w.value       = '0;
    w.status      = WORD_OPEN;
    w.close_edge  = 0;
    w.ahead       = 0;
    w.unanswered  = 1;
    w.last_answer = -1000;
    w.previous    = open_word[q];
    w.write_edge  = -1;
    w.offered     = 0;
    words.push_back(w);
    open_word[q] = words.size() - 1;
    return words.size() - 1;
  endfunction

  function automatic void close_word(input int q, input logic [15:0] next_base, input int at_cycle);
    int id;
    id = open_word[q];
    words[id].ahead      = words_ahead(q);
    words[id].value      = {1'b1, next_base, words[id].offsets, 3'(words[id].count), words[id].base};
    words[id].status     = WORD_PENDING;
    words[id].close_edge = at_cycle;
    while (closed_words[q].size() > 0 && successor_answered(q, 0)) void'(closed_words[q].pop_front());
    closed_words[q].push_back(id);
    awaiting_link[q[7]].push_back(id);
  endfunction

  function automatic int append(input int q, input logic [15:0] ptr, input int at_cycle);
    int          id;
    logic [15:0] diff;
    id = open_word[q];
    if (id < 0) return open_new(q, ptr);
    diff = ptr - words[id].base;
    if (words[id].count < 7 && (diff <= 16'd7 || diff >= 16'hFFF8)) begin
      logic [27:0] offsets;
      offsets = words[id].offsets;
      offsets[4*words[id].count +: 4] = diff[3:0];
      words[id].offsets = offsets;
      words[id].count++;
      words[id].unanswered++;
      return id;
    end
    close_word(q, ptr, at_cycle);
    return open_new(q, ptr);
  endfunction

  function automatic bit may_leave(input int id);
    return words[id].ahead >= 2 && words[id].unanswered > words[id].count;
  endfunction

  // A link write must be the next closed word of its pipe, skipping only
  // words that stayed inside. Reused pointers can rebuild the value of a
  // word kept inside earlier, so the first match that may leave is taken
  // ahead of an older one that may not.
  function automatic void link_write(input int port, input logic [63:0] word);
    int found;
    found = -1;
    foreach (awaiting_link[port][i]) begin
      if (words[awaiting_link[port][i]].value == word) begin
        if (found < 0) found = i;
        if (may_leave(awaiting_link[port][i])) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("lmw%0d word %016h is not a closed word of pipe %0d still due, in close order",
                     port, word, port));
      return;
    end
    for (int i = 0; i < found; i++) begin
      words[awaiting_link[port][0]].status = WORD_KEPT;
      void'(awaiting_link[port].pop_front());
    end
    begin
      int id;
      id = awaiting_link[port].pop_front();
      words[id].status     = WORD_WRITTEN;
      words[id].write_edge = cycle;
      words[id].offered    = offer_streak[port];
      if (words[id].ahead < 2) begin
        fail($sformatf("lmw%0d writes word %016h of queue %02h, which closed at cycle %0d as its head or next word",
                       port, word, words[id].queue, words[id].close_edge));
      end else if (words[id].unanswered <= words[id].count) begin
        // this also covers the run that was open when the queue last emptied
        fail($sformatf("lmw%0d writes word %016h of queue %02h, which holds a pointer already answered",
                       port, word, words[id].queue));
      end
    end
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic void pointer_answered(input logic [15:0] ptr, input int at_cycle);
    int id;
    id = ptr_word[ptr];
    live[ptr] = 1'b0;
    words[id].unanswered--;
    words[id].last_answer = at_cycle;
    live_count[words[id].queue]--;
    held_until[words[id].queue] = at_cycle;
    returned.push_back(ptr);
  endfunction

  function automatic bit others_empty(input int q, input int from_edge);
    for (int i = 0; i < 128; i++) begin
      int other;
      other = int'({q[7], 7'(i)});
      if (other == q) continue;
      if (live_count[other] > 0 || held_until[other] >= from_edge) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A run whose word was written at edge T is answered within 6 cycles
  // when T is at most 2 edges after the request, and otherwise at most 7
  // edges after T, provided that the word was offered at the 4 edges before
  // T, the pointer before the run was answered by T - 2 and no other queue
  // of the pipe held a pointer from T - 10 on.
  function automatic void time_written_run(input int port, input request_t r, input bit quiet);
    int id;
    int previous;
    int written;
    int limit;
    bit appended;
    id       = ptr_word[r.ptr];
    previous = words[id].previous;
    written  = words[id].write_edge;
    written_answers++;
    if (!quiet) return;
    written_quiet++;
    if (words[id].offered < 5 || previous < 0) return;
    if (words[previous].unanswered > 0 || words[previous].last_answer > written - 2) return;
    written_offered++;
    if (!others_empty(r.queue, written - 10)) return;

    appended = r.append_edge > words[id].close_edge;
    limit    = written <= r.accept + 2 ? r.accept + 6 : written + 7;
    written_timed++;
    if (written > r.accept + 2) written_late++;
    if (appended) written_appended++;
    if (cycle - r.accept > written_max) written_max = cycle - r.accept;
    if (cycle > limit) begin
      fail($sformatf("deq%0d request of cycle %0d for queue %02h, whose run was written at cycle %0d after %0d edges offered%s, answered at cycle %0d; the limit is %s",
                     port, r.accept, r.queue, written, words[id].offered,
                     appended ? $sformatf(" and appended to at cycle %0d", r.append_edge) : "", cycle,
                     written <= r.accept + 2 ? $sformatf("6 cycles (%0d)", limit) : $sformatf("7 edges after the write (%0d)", limit)));
    end
  endfunction

  function automatic void answer(input int port, input logic [15:0] ptr, input bit empty, input bit error);
    request_t r;
    int       latency;
    bit       bounded;
    bit       alone;
    bit       quiet;
    if (waiting[port].size() == 0) begin
      fail($sformatf("deq%0d answers (ptr %04h empty %0d error %0d) with no request outstanding",
                     port, ptr, empty, error));
      return;
    end
    r       = waiting[port].pop_front();
    latency = cycle - r.accept;
    bounded = 1'b0;
    alone   = run_queue[port] == r.queue && run_start[port] <= ptr_edge[r.ptr];
    quiet   = r.isolated && !(snapshot_edge >= r.accept - 40 && snapshot_edge <= cycle);
    if (latency > latency_max_any) latency_max_any = latency;

    case (r.kind)
      KIND_ERROR: begin
        if (!error || empty || ptr != 0) begin
          fail($sformatf("deq%0d request of cycle %0d for queue %02h of the other pipe: expected error, got ptr %04h empty %0d error %0d",
                         port, r.accept, r.queue, ptr, empty, error));
        end
        bounded = 1'b1;
      end
      KIND_PTR: begin
        if (error || empty || ptr != r.ptr) begin
          fail($sformatf("deq%0d request of cycle %0d for queue %02h: expected ptr %04h, got ptr %04h empty %0d error %0d",
                         port, r.accept, r.queue, r.ptr, ptr, empty, error));
        end
        // A run not yet written when its pointer is answered was never
        // queued for the link memory, since a queued run is answered only
        // after its write.
        bounded = words[ptr_word[r.ptr]].status != WORD_WRITTEN && alone;
        if (words[ptr_word[r.ptr]].status == WORD_WRITTEN) time_written_run(port, r, quiet && alone);
        pointer_answered(r.ptr, cycle);
        q_deq[r.queue]++;
        if (r.in_window) window_answers++;
      end
      KIND_EMPTY: begin
        if (error) begin
          fail($sformatf("deq%0d request of cycle %0d for queue %02h: unexpected error flag", port, r.accept, r.queue));
        end else if (empty) begin
          if (ptr != 0) begin
            fail($sformatf("deq%0d empty answer for queue %02h carries ptr %04h", port, r.queue, ptr));
          end
        end else if (unclaimed[r.queue].size() > 0 && unclaimed[r.queue][0] == ptr) begin
          // a pointer enqueued after the request, which the rule allows
          void'(unclaimed[r.queue].pop_front());
          pointer_answered(ptr, cycle);
          q_deq[r.queue]++;
          empty_late++;
          if (r.in_window) window_answers++;
        end else begin
          fail($sformatf("deq%0d request of cycle %0d for queue %02h found it empty: expected empty or its oldest newer pointer %s, got ptr %04h",
                         port, r.accept, r.queue,
                         unclaimed[r.queue].size() > 0 ? $sformatf("%04h", unclaimed[r.queue][0]) : "(none)", ptr));
        end
        bounded = 1'b1;
      end
    endcase

    // a QSEL snapshot may hold the pipe's tables for up to 32 cycles
    if (snapshot_edge >= r.accept - 40 && snapshot_edge <= cycle) bounded = 1'b0;

    if (r.isolated && bounded) begin
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 6) begin
        fail($sformatf("deq%0d request of cycle %0d for queue %02h answered after %0d cycles; the limit is 6",
                       port, r.accept, r.queue, latency));
      end
    end
  endfunction

  function automatic void request(input int port, input logic [7:0] queue);
    request_t r;
    r.queue     = queue;
    r.ptr       = '0;
    r.accept    = cycle;
    r.isolated  = waiting[port].size() == 0;
    r.in_window = cycle >= window_start && cycle < window_end;
    r.hang_seen = 1'b0;
    r.append_edge = last_enq[queue];
    requests[port]++;
    if (queue[7] != port[0]) begin
      r.kind = KIND_ERROR;
    end else if (unclaimed[queue].size() > 0) begin
      r.kind = KIND_PTR;
      r.ptr  = unclaimed[queue].pop_front();
    end else begin
      r.kind = KIND_EMPTY;
    end
    waiting[port].push_back(r);
  endfunction

  function automatic void enqueue(input int port, input logic [7:0] queue, input logic [15:0] ptr);
    if (queue[7] != port[0]) begin
      returned.push_back(ptr);
      return;
    end
    if (live[ptr]) begin
      fail($sformatf("bench fault: pointer %04h enqueued to queue %02h while still held", ptr, queue));
    end
    live[ptr]     = 1'b1;
    ptr_edge[ptr] = cycle;
    live_count[queue]++;
    last_enq[queue] = cycle;
    ptr_word[ptr] = append(queue, ptr, cycle);
    unclaimed[queue].push_back(ptr);
    q_enq[queue]++;
  endfunction

  function automatic void note_traffic(input int port, input bit enq_go, input logic [7:0] enq_q,
                                       input bit deq_go, input logic [7:0] deq_q);
    if (enq_go && deq_go && enq_q != deq_q) begin
      run_queue[port] = -1;
      run_start[port] = cycle + 1;
    end else if (enq_go || deq_go) begin
      int q;
      q = enq_go ? int'(enq_q) : int'(deq_q);
      if (q != run_queue[port]) begin
        run_queue[port] = q;
        run_start[port] = cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Reset and initialization
  // ==========================================================================

  function automatic void flush();
    for (int q = 0; q < 256; q++) begin
      foreach (unclaimed[q][i]) begin
        live[unclaimed[q][i]] = 1'b0;
        returned.push_back(unclaimed[q][i]);
      end
      unclaimed[q].delete();
      closed_words[q].delete();
      if (live_count[q] > 0) held_until[q] = cycle;
      live_count[q] = 0;
      open_word[q] = -1;
      q_enq[q]     = 0;
      q_deq[q]     = 0;
    end
    for (int p = 0; p < 2; p++) begin
      foreach (waiting[p][i]) begin
        if (waiting[p][i].kind == KIND_PTR) begin
          live[waiting[p][i].ptr] = 1'b0;
          returned.push_back(waiting[p][i].ptr);
        end
      end
      waiting[p].delete();
      awaiting_link[p].delete();
      lmw_low_seen[p] = 1'b0;
      last_wait[p]    = cycle;
      run_queue[p]    = -1;
      run_start[p]    = cycle;
      if (pending_core) begin
        enq_count[p] = 0;
        enq_drop[p]  = 0;
        deq_count[p] = 0;
        deq_error[p] = 0;
        deq_empty[p] = 0;
        lmw_count[p] = 0;
        lmr_count[p] = 0;
      end
    end
    if (pending_core) error_bits = '0;
    words.delete();
  endfunction

  // Readies stay low from shortly after the reset acts until initialization
  // ends, and all four rise together.
  function automatic void pending_edge(input bit any_ready, input bit all_ready, input bit any_out);
    int start;
    int reset_end;
    reset_end = core_rise > core_fall ? core_rise + 2 : 32'h3FFF_FFFF;
    if (pending_core) begin
      start = core_fall + 3;
      if (cycle < start) return;
      if (!any_ready) begin
        if (any_out && cycle > start) begin
          fail("an answer or link transfer appears while the core is in reset or initialization");
        end
        if (cycle > reset_end + 136 && !late_reported) begin
          fail($sformatf("readies still low %0d cycles after the core reset ended", cycle - reset_end));
          late_reported = 1'b1;
        end
        return;
      end
      if (cycle < reset_end + 128) begin
        if (!late_reported) begin
          fail($sformatf("enq0/enq1/deq0/deq1 ready = %0d%0d%0d%0d at cycle %0d of a core reset that acted at cycle %0d and ended at %s",
                         enq0_ready, enq1_ready, deq0_ready, deq1_ready, cycle, core_fall + 2,
                         reset_end < 32'h3FFF_FFFF ? $sformatf("%0d", reset_end) : "(not yet)"));
          late_reported = 1'b1;
        end
        return;
      end
    end else begin
      if (low_edge < 0) begin
        if (!any_ready) begin
          low_edge = cycle;
        end else if (cycle - init_edge > 16) begin
          fail("the readies did not fall within 16 cycles of a CTRL.INIT write");
          low_edge = cycle;
        end
        return;
      end
      if (!any_ready) begin
        if (any_out) begin
          fail("an answer or link transfer appears during initialization after CTRL.INIT");
        end
        if (cycle - low_edge > 136 && !late_reported) begin
          fail("readies still low 136 cycles after CTRL.INIT took effect");
          late_reported = 1'b1;
        end
        return;
      end
      if (cycle - low_edge < 126) begin
        if (!late_reported) begin
          fail($sformatf("readies rose %0d cycles after CTRL.INIT took effect; initialization takes 128",
                         cycle - low_edge));
          late_reported = 1'b1;
        end
        return;
      end
    end
    if (!all_ready) begin
      fail($sformatf("enq0/enq1/deq0/deq1 ready = %0d%0d%0d%0d: they must rise together after initialization",
                     enq0_ready, enq1_ready, deq0_ready, deq1_ready));
    end
    flush();
    pending   = 1'b0;
    run_since = cycle;
    note($sformatf("readies rose at cycle %0d; transfers offered in that cycle: enq %0d%0d deq %0d%0d",
                   cycle, enq0_valid, enq1_valid, deq0_valid, deq1_valid));
  endfunction

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  // port trace for diagnosis: +trace=N prints queue N's traffic (-1 for all)
  int trace_queue;
  initial begin
    if (!$value$plusargs("trace=%d", trace_queue)) trace_queue = -2;
  end

  function automatic bit traced(input logic [7:0] q);
    return trace_queue == -1 || trace_queue == int'(q);
  endfunction

  always @(posedge clk) begin
    if (trace_queue > -2) begin
      if (enq0_valid && enq0_ready && traced(enq0_queue)) $display("TRACE %0d enq0 q%02h %04h", cycle, enq0_queue, enq0_ptr);
      if (enq1_valid && enq1_ready && traced(enq1_queue)) $display("TRACE %0d enq1 q%02h %04h", cycle, enq1_queue, enq1_ptr);
      if (deq0_valid && deq0_ready && traced(deq0_queue)) $display("TRACE %0d deq0 q%02h", cycle, deq0_queue);
      if (deq1_valid && deq1_ready && traced(deq1_queue)) $display("TRACE %0d deq1 q%02h", cycle, deq1_queue);
      if (deq0_rsp_valid) $display("TRACE %0d rsp0 %04h e%0d x%0d", cycle, deq0_rsp_ptr, deq0_rsp_empty, deq0_rsp_error);
      if (deq1_rsp_valid) $display("TRACE %0d rsp1 %04h e%0d x%0d", cycle, deq1_rsp_ptr, deq1_rsp_empty, deq1_rsp_error);
      if (lmw0_valid && lmw0_ready) $display("TRACE %0d lmw0 %016h", cycle, lmw0_word);
      if (lmw1_valid && lmw1_ready) $display("TRACE %0d lmw1 %016h", cycle, lmw1_word);
      if (lmr0_valid) $display("TRACE %0d lmr0", cycle);
      if (lmr1_valid) $display("TRACE %0d lmr1", cycle);
      if (!deq0_ready || !deq1_ready || !enq0_ready || !enq1_ready) $display("TRACE %0d ready enq %0d%0d deq %0d%0d lmw %0d%0d",
                                                                            cycle, enq0_ready, enq1_ready, deq0_ready, deq1_ready, lmw0_ready, lmw1_ready);
    end
  end

  always @(posedge clk) begin
    bit any_ready;
    bit all_ready;
    bit any_out;
    bit init_write;

    any_ready  = enq0_ready | enq1_ready | deq0_ready | deq1_ready;
    all_ready  = enq0_ready & enq1_ready & deq0_ready & deq1_ready;
    any_out    = deq0_rsp_valid | deq1_rsp_valid | lmw0_valid | lmw1_valid | lmr0_valid | lmr1_valid;
    init_write = axi_clk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
                 s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && s_axi_wdata[0];
    if (axi_clk && s_axi_awvalid && s_axi_awready && s_axi_awaddr == REG_QSEL) snapshot_edge = cycle;

    // entering reset or initialization
    if (core_fall != fall_seen) begin
      fall_seen     = core_fall;
      resets_seen++;
      pending       = 1'b1;
      pending_core  = 1'b1;
      late_reported = 1'b0;
    end
    if (init_write && !(pending && pending_core && !(core_rise > core_fall && cycle > core_rise + 2))) begin
      pending       = 1'b1;
      pending_core  = 1'b0;
      init_edge     = cycle;
      low_edge      = any_ready ? -1 : cycle;
      late_reported = 1'b0;
    end

    if (pending) begin
      pending_edge(any_ready, all_ready, any_out);
    end

    // totals count every port event, in and out of reset, after a
    // flush so that the transfers of the first cycle count
    if (enq0_valid && enq0_ready) begin
      if (enq0_queue[7] == 1'b0) enq_count[0]++;
      else begin enq_drop[0]++; error_bits[0] = 1'b1; end
    end
    if (enq1_valid && enq1_ready) begin
      if (enq1_queue[7] == 1'b1) enq_count[1]++;
      else begin enq_drop[1]++; error_bits[1] = 1'b1; end
    end
    if (deq0_rsp_valid) begin
      if (deq0_rsp_error) begin deq_error[0]++; error_bits[2] = 1'b1; end
      else if (deq0_rsp_empty) begin deq_empty[0]++; error_bits[4] = 1'b1; end
      else deq_count[0]++;
    end
    if (deq1_rsp_valid) begin
      if (deq1_rsp_error) begin deq_error[1]++; error_bits[3] = 1'b1; end
      else if (deq1_rsp_empty) begin deq_empty[1]++; error_bits[5] = 1'b1; end
      else deq_count[1]++;
    end
    if (lmw0_valid && lmw0_ready) lmw_count[0]++;
    if (lmw1_valid && lmw1_ready) lmw_count[1]++;
    if (lmr0_valid) lmr_count[0]++;
    if (lmr1_valid) lmr_count[1]++;

    // edges for which the word on each write port has been offered
    for (int p = 0; p < 2; p++) begin
      logic        valid;
      logic [63:0] word;
      valid = p ? lmw1_valid : lmw0_valid;
      word  = p ? lmw1_word  : lmw0_word;
      offer_streak[p] = !valid ? 0 : (offer_open[p] && word == offer_word[p]) ? offer_streak[p] + 1 : 1;
      offer_word[p]   = word;
      offer_open[p]   = valid && !(p ? lmw1_ready : lmw0_ready);
    end

    if (pending) begin
      // pointers taken while the pipes are about to be cleared are lost
      if (enq0_valid && enq0_ready) returned.push_back(enq0_ptr);
      if (enq1_valid && enq1_ready) returned.push_back(enq1_ptr);
    end else begin
      // deqP_ready may be low only while requests wait for pointers
      for (int p = 0; p < 2; p++) begin
        if (waiting[p].size() > 0) last_wait[p] = cycle;
      end

      if (deq0_rsp_valid) answer(0, deq0_rsp_ptr, deq0_rsp_empty, deq0_rsp_error);
      if (deq1_rsp_valid) answer(1, deq1_rsp_ptr, deq1_rsp_empty, deq1_rsp_error);

      if (!deq0_ready && cycle - last_wait[0] > 2) fail("deq0_ready is low while no request waits for a pointer");
      if (!deq1_ready && cycle - last_wait[1] > 2) fail("deq1_ready is low while no request waits for a pointer");
      if (!deq0_ready && hold_deq_ready) fail("deq0_ready falls under the sustained workload");
      if (!deq1_ready && hold_deq_ready) fail("deq1_ready falls under the sustained workload");
      if (!enq0_ready && hold_enq_ready && !lmw_low_seen[0]) fail("enq0_ready falls under spread traffic with lmw0_ready held high");
      if (!enq1_ready && hold_enq_ready && !lmw_low_seen[1]) fail("enq1_ready falls under spread traffic with lmw1_ready held high");
      if (!lmw0_ready) lmw_low_seen[0] = 1'b1;
      if (!lmw1_ready) lmw_low_seen[1] = 1'b1;

      note_traffic(0, enq0_valid && enq0_ready, enq0_queue, deq0_valid && deq0_ready, deq0_queue);
      note_traffic(1, enq1_valid && enq1_ready, enq1_queue, deq1_valid && deq1_ready, deq1_queue);

      if (deq0_valid && deq0_ready) request(0, deq0_queue);
      if (deq1_valid && deq1_ready) request(1, deq1_queue);
      if (enq0_valid && enq0_ready) enqueue(0, enq0_queue, enq0_ptr);
      if (enq1_valid && enq1_ready) enqueue(1, enq1_queue, enq1_ptr);

      if (lmw0_valid && lmw0_ready) link_write(0, lmw0_word);
      if (lmw1_valid && lmw1_ready) link_write(1, lmw1_word);

      for (int p = 0; p < 2; p++) begin
        if (waiting[p].size() > 0 && !waiting[p][0].hang_seen && cycle - waiting[p][0].accept > hang_limit) begin
          fail($sformatf("deq%0d request of cycle %0d for queue %02h has had no answer for %0d cycles",
                         p, waiting[p][0].accept, waiting[p][0].queue, hang_limit));
          waiting[p][0].hang_seen = 1'b1;
        end
      end
    end

    run <= !pending;
  end

endmodule
