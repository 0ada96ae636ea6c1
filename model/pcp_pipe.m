-- ============================================================================
-- pcp_pipe.m : cycle model of one pipe
-- ============================================================================
--
-- One rule is one clock edge of one pipe. Every register, table entry and
-- in-flight transfer of the encoder, refill engine, slot-write buffer, write
-- queue, link ports and request path is part of the state, and each macro
-- read that meets a write to the same entry returns an undefined word, so
-- any use of it is an error.
--
-- Left out: the other pipe, the error path for the other pipe's queues, the
-- dequeue-state table, counters and snapshot, reset and table
-- initialization, tail-table banking (both queues share one bank) and the
-- 6-cycle latency. To finish within five minutes, runs hold at most one
-- offset, one request is in flight on the dequeue port, and deadlock
-- freedom is checked as a bounded wait instead of a liveness property. The
-- refill arbiter picks freely among eligible queues when the waiting
-- request's queue is not eligible, which covers round robin. The slot-write
-- buffer has an entry for every queue and slot, so its overflow and the
-- ready budget for it are not reached at this size.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUES     : 2;
  POINTERS   : 4;
  RUN        : 2;      -- base and one offset
  WQ_DEPTH   : 5;
  BUF_DEPTH  : 4;
  FIFO_DEPTH : 2;
  REQUESTS   : 1;      -- requests in flight on the dequeue port
  LINK_DELAY : 4;
  WAIT_LIMIT : 24;     -- cycles a request may wait, link stalls not counted

type
  queue_t  : 0..QUEUES-1;
  ptr_t    : scalarset(POINTERS);
  owner_t  : 0..QUEUES;              -- QUEUES means free
  slot_t   : 0..1;
  index_t  : 0..RUN-1;
  length_t : 0..POINTERS;

  word_t : record
    valid : boolean;                 -- the queue has an open word
    count : index_t;
    ptr   : array [index_t] of ptr_t;
    next  : ptr_t;
  end;

  -- encoder stages
  enc_t : record
    valid  : boolean;
    queue  : queue_t;
    ptr    : ptr_t;
    fits   : boolean;
    data   : word_t;                 -- E2: tail-table read data
  end;

  result_t : record
    valid  : boolean;
    queue  : queue_t;
    ptr    : ptr_t;
    word   : word_t;                 -- new open word
    close  : boolean;
    closed : word_t;
  end;

  -- refill stages
  refill_t : record
    valid : boolean;
    queue : queue_t;
    slot  : boolean;                 -- R2: data came from the head slot
    data  : word_t;
  end;

  slot_write_t : record
    valid : boolean;
    queue : queue_t;
    slot  : slot_t;
    word  : word_t;
  end;

  wq_entry_t : record
    queue : queue_t;
    word  : word_t;
  end;

  request_t : record
    valid : boolean;
    queue : queue_t;
    must  : boolean;                 -- a pointer was held for it at acceptance
  end;

  queue_state_t : record
    open    : boolean;
    otot    : 0..RUN;
    hk      : boolean;
    nk      : boolean;
    hs      : slot_t;
    present : array [slot_t] of boolean;
    exp     : 0..RUN;
    nwq     : 0..WQ_DEPTH;
    nlink   : length_t;
    fetch   : boolean;
    fill    : boolean;               -- prefetch queue, depth one
    entry   : ptr_t;
  end;

var
  -- tables
  tail   : array [queue_t] of word_t;
  estate : array [queue_t] of word_t;
  slot   : array [slot_t] of array [queue_t] of word_t;
  state  : array [queue_t] of queue_state_t;

  -- encoder
  e0 : enc_t;
  e1 : enc_t;
  e2 : enc_t;
  e3 : result_t;
  e4 : result_t;
  enq_ready : boolean;

  -- refill
  r1 : refill_t;
  r2 : refill_t;

  -- slot writes, write queue, link ports
  buffer     : array [0..BUF_DEPTH-1] of slot_write_t;
  wq         : array [0..WQ_DEPTH-1] of wq_entry_t;
  wq_count   : 0..WQ_DEPTH;
  done       : request_t;            -- valid and queue only
  link_read  : array [0..LINK_DELAY-1] of slot_write_t;

  -- request path
  d0         : request_t;
  fifo       : array [0..FIFO_DEPTH-1] of request_t;
  fifo_count : 0..FIFO_DEPTH;
  deq_ready  : boolean;
  wait       : 0..WAIT_LIMIT;

  -- link memory
  link : array [ptr_t] of word_t;
  live : array [ptr_t] of boolean;

  -- reference: owner and order of every pointer
  owner     : array [ptr_t] of owner_t;
  order     : array [queue_t] of array [0..POINTERS-1] of ptr_t;
  order_len : array [queue_t] of length_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function far(q : queue_t) : 0..WQ_DEPTH+POINTERS;
begin
  return state[q].nwq + state[q].nlink;
end;

function refill_busy(q : queue_t) : boolean;
begin
  return (r1.valid & r1.queue = q) | (r2.valid & r2.queue = q);
end;

function eligible(q : queue_t) : boolean;
var s : queue_state_t;
begin
  s := state[q];
  if refill_busy(q) then return false; endif;
  if !s.fill & s.hk & s.present[s.hs] then return true; endif;
  if !s.fill & !s.hk & s.open & s.otot > s.exp then return true; endif;
  return s.hk & !s.nk & s.nlink > 0 & s.present[s.hs] & !s.fetch;
end;

-- E3 counts too, because the per-queue state takes an append only at the
-- end of E3.
function append_pending(q : queue_t) : boolean;
begin
  return (e0.valid & e0.queue = q) | (e1.valid & e1.queue = q) |
         (e2.valid & e2.queue = q) | (e3.valid & e3.queue = q);
end;

function holds_nothing(q : queue_t) : boolean;
begin
  return !state[q].fill & !state[q].hk &
         (!state[q].open | state[q].otot = state[q].exp) &
         !append_pending(q);
end;

function buffer_used() : 0..BUF_DEPTH;
var n : 0..BUF_DEPTH;
begin
  n := 0;
  for i : 0..BUF_DEPTH-1 do
    if buffer[i].valid then n := n + 1; endif;
  end;
  return n;
end;

-- An answered pointer is never read again from any word, so every copy of
-- it is undefined. A protocol fault that reads it again still shows as a
-- read of an undefined value, and stale copies no longer multiply states.
procedure forget_in(var w : word_t; a : ptr_t);
begin
  for i : index_t do
    if !isundefined(w.ptr[i]) then
      if w.ptr[i] = a then undefine w.ptr[i]; endif;
    endif;
  end;
  if !isundefined(w.next) then
    if w.next = a then undefine w.next; endif;
  endif;
end;

procedure forget(a : ptr_t);
begin
  for q : queue_t do
    forget_in(tail[q], a);
    forget_in(estate[q], a);
    for s : slot_t do
      if state[q].present[s] then forget_in(slot[s][q], a); endif;
    end;
  end;
  if e2.valid then forget_in(e2.data, a); endif;
  if e3.valid then
    forget_in(e3.word, a);
    if e3.close then forget_in(e3.closed, a); endif;
  endif;
  if e4.valid then forget_in(e4.word, a); endif;
  if r2.valid then forget_in(r2.data, a); endif;
  for i : 0..BUF_DEPTH-1 do
    if buffer[i].valid then forget_in(buffer[i].word, a); endif;
  end;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure remove_buffer(i : 0..BUF_DEPTH-1);
begin
  undefine buffer[i];
  buffer[i].valid := false;
end;

-- Merge by queue and slot: the newer whole word replaces the older one.
procedure put_buffer(q : queue_t; s : slot_t; w : word_t);
var placed : boolean;
begin
  assert !state[q].present[s] "close into a present slot";
  placed := false;
  for i : 0..BUF_DEPTH-1 do
    if !placed & buffer[i].valid & buffer[i].queue = q & buffer[i].slot = s then
      buffer[i].word := w;
      placed := true;
    endif;
  end;
  for i : 0..BUF_DEPTH-1 do
    if !placed & !buffer[i].valid then
      buffer[i].valid := true;
      buffer[i].queue := q;
      buffer[i].slot  := s;
      buffer[i].word  := w;
      placed := true;
    endif;
  end;
  assert placed "slot-write buffer overflow";
end;

procedure land_slot(s : slot_t; q : queue_t; w : word_t);
begin
  assert !state[q].present[s] "slot write to a present slot";
  assert state[q].hk & (s = state[q].hs | state[q].nk)
    "slot write to a slot that holds no word of the queue";
  slot[s][q] := w;
  state[q].present[s] := true;
end;

-- ============================================================================
-- Start state (after table initialization)
-- ============================================================================

startstate
  undefine tail;
  undefine estate;
  undefine slot;
  undefine state;
  undefine e0; undefine e1; undefine e2; undefine e3; undefine e4;
  undefine r1; undefine r2;
  undefine buffer;
  undefine wq;
  undefine done;
  undefine link_read;
  undefine d0;
  undefine fifo;
  undefine link;
  undefine order;

  for q : queue_t do
    clear_word(tail[q]);
    clear_word(estate[q]);
    state[q].open    := false;
    state[q].otot    := 0;
    state[q].hk      := false;
    state[q].nk      := false;
    state[q].hs      := 0;
    state[q].exp     := 0;
    state[q].nwq     := 0;
    state[q].nlink   := 0;
    state[q].fetch   := false;
    state[q].fill    := false;
    state[q].present[0] := false;
    state[q].present[1] := false;
    order_len[q] := 0;
  end;
  e0.valid := false; e1.valid := false; e2.valid := false;
  e3.valid := false; e4.valid := false;
  r1.valid := false; r2.valid := false;
  for i : 0..BUF_DEPTH-1 do buffer[i].valid := false; end;
  for i : 0..LINK_DELAY-1 do link_read[i].valid := false; end;
  for i : 0..FIFO_DEPTH-1 do fifo[i].valid := false; end;
  wq_count   := 0;
  fifo_count := 0;
  done.valid := false;
  d0.valid   := false;
  enq_ready  := true;
  deq_ready  := true;
  wait       := 0;
  for p : ptr_t do
    live[p]  := false;
    owner[p] := QUEUES;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

ruleset enq_valid : boolean; enq_queue : queue_t; enq_ptr : ptr_t; fits : boolean;
        deq_valid : boolean; deq_queue : queue_t; lmw_ready : boolean;
        pick : queue_t do
  rule "clock"
    (enq_valid -> (enq_ready & owner[enq_ptr] = QUEUES)) &
    (!enq_valid -> (enq_queue = 0 & !fits)) &
    (deq_valid -> deq_ready) &
    (!deq_valid -> deq_queue = 0) &
    (lmw_ready -> wq_count > 0)
  ==>
  var
    taken      : array [slot_t] of boolean;   -- slot macro write port used
    r1_next    : refill_t;
    r2_next    : refill_t;
    e2_next    : enc_t;
    e3_next    : result_t;
    base       : word_t;
    q          : queue_t;
    s          : slot_t;
    w          : word_t;
    a          : ptr_t;
    ready_pq   : boolean;                     -- prefetch queue written by R2
    select     : boolean;
    chosen     : queue_t;
    in_flight  : 0..8;
    head_q     : queue_t;
    head_valid : boolean;
    earlier    : 0..FIFO_DEPTH+1;
    stalled    : boolean;
  begin
    stalled := wq_count > 0 & !lmw_ready;

    -- refill select (R0), from the registered state
    head_valid := fifo_count > 0;
    if head_valid then head_q := fifo[0].queue; else head_q := 0; endif;
    select := false;
    chosen := 0;
    if head_valid & eligible(head_q) then
      select := true;
      chosen := head_q;
    elsif eligible(pick) then
      select := true;
      chosen := pick;
    endif;

    -- slot macro writes at this edge: link return first, then the buffer
    taken[0] := false;
    taken[1] := false;
    if link_read[LINK_DELAY-1].valid then
      taken[link_read[LINK_DELAY-1].slot] := true;
    endif;

    -- refill read (R1) sees the tables before this edge's writes. A head
    -- that closed after the select has its word still in the slot-write
    -- buffer, so the read is dropped and the queue is selected again later.
    undefine r2_next;
    r2_next.valid := false;
    if r1.valid then
      q := r1.queue;
      r2_next.valid := !state[q].hk | state[q].present[state[q].hs];
      r2_next.queue := q;
      r2_next.slot  := state[q].hk;
      if !r2_next.valid then
        undefine r2_next;
        r2_next.valid := false;
      elsif state[q].hk then
        r2_next.data := slot[state[q].hs][q];
      elsif e3.valid & e3.queue = q then
        r2_next.data := e3.word;
      else
        r2_next.data := estate[q];
      endif;
    endif;

    -- answer at the head of the request queue
    if head_valid then
      q := fifo[0].queue;
      if state[q].fill then
        a := state[q].entry;
        assert owner[a] = q "pointer answered that the queue does not hold";
        assert order[q][0] = a "pointer answered out of order";
        for i : 0..POINTERS-2 do
          if i + 1 < order_len[q] then
            order[q][i] := order[q][i+1];
          else
            undefine order[q][i];
          endif;
        end;
        undefine order[q][POINTERS-1];
        order_len[q] := order_len[q] - 1;
        owner[a] := QUEUES;
        forget(a);
        if r2_next.valid then forget_in(r2_next.data, a); endif;
        state[q].fill := false;
        undefine state[q].entry;
        head_valid := false;
      elsif holds_nothing(q) then
        assert !fifo[0].must "empty answer while the queue holds a pointer";
        head_valid := false;
      endif;
      if !head_valid then
        for i : 0..FIFO_DEPTH-2 do
          fifo[i] := fifo[i+1];
        end;
        undefine fifo[FIFO_DEPTH-1];
        fifo[FIFO_DEPTH-1].valid := false;
        fifo_count := fifo_count - 1;
      endif;
    endif;

    -- link return
    if link_read[LINK_DELAY-1].valid then
      q := link_read[LINK_DELAY-1].queue;
      s := link_read[LINK_DELAY-1].slot;
      assert state[q].fetch "link data that no read asked for";
      land_slot(s, q, link_read[LINK_DELAY-1].word);
      state[q].fetch := false;
    endif;

    -- slot-write buffer drains into free macro ports, oldest first
    for i : 0..BUF_DEPTH-1 do
      if buffer[i].valid then
        if !taken[buffer[i].slot] then
          taken[buffer[i].slot] := true;
          land_slot(buffer[i].slot, buffer[i].queue, buffer[i].word);
          remove_buffer(i);
        endif;
      endif;
    end;

    -- link return pipeline
    for i := LINK_DELAY-1 to 1 by -1 do
      link_read[i] := link_read[i-1];
    end;
    undefine link_read[0];
    link_read[0].valid := false;

    -- refill expand, fetch and retire (R2). The data is dropped when the
    -- open head closed at or after the read, because it may be the new open
    -- word.
    ready_pq := false;
    if r2.valid & r2.slot = state[r2.queue].hk then
      q := r2.queue;
      w := r2.data;
      if !state[q].fill & state[q].exp <= w.count &
         (state[q].hk | state[q].exp < state[q].otot) then
        state[q].fill  := true;
        state[q].entry := w.ptr[state[q].exp];
        state[q].exp   := state[q].exp + 1;
        ready_pq := true;
      endif;
      if r2.slot & state[q].hk & !state[q].nk & state[q].nlink > 0 &
         !state[q].fetch then
        a := w.next;
        assert live[a] "link read of an entry not written";
        s := 1 - state[q].hs;
        link_read[0].valid := true;
        link_read[0].queue := q;
        link_read[0].slot  := s;
        link_read[0].word  := link[a];
        live[a] := false;
        undefine link[a];
        state[q].nlink := state[q].nlink - 1;
        state[q].nk    := true;
        state[q].fetch := true;
      endif;
      if r2.slot & state[q].hk & state[q].exp = w.count + 1 &
         (state[q].nk | far(q) = 0) then
        state[q].present[state[q].hs] := false;
        undefine slot[state[q].hs][q];
        state[q].hs  := 1 - state[q].hs;
        state[q].exp := 0;
        if state[q].nk then
          state[q].nk := false;
        else
          state[q].hk := false;
          state[q].hs := 0;
        endif;
      endif;
    endif;

    -- link write port and its done pulse
    if done.valid then
      q := done.queue;
      assert state[q].nwq > 0 "done for a queue with no word in the write queue";
      state[q].nwq   := state[q].nwq - 1;
      state[q].nlink := state[q].nlink + 1;
    endif;
    undefine done;
    done.valid := false;
    if lmw_ready then
      a := wq[0].word.ptr[0];
      assert !live[a] "live link entry overwritten";
      link[a] := wq[0].word;
      live[a] := true;
      done.valid := true;
      done.queue := wq[0].queue;
      for i : 0..WQ_DEPTH-2 do
        if i + 1 < wq_count then
          wq[i] := wq[i+1];
        else
          undefine wq[i];
        endif;
      end;
      undefine wq[WQ_DEPTH-1];
      wq_count := wq_count - 1;
    endif;

    -- E3: table writes and per-queue state, after the decoder's update
    if e3.valid then
      q := e3.queue;
      tail[q]   := e3.word;
      estate[q] := e3.word;
      if !state[q].open then
        state[q].open := true;
        state[q].otot := 1;
      elsif !e3.close then
        state[q].otot := state[q].otot + 1;
      else
        state[q].otot := 1;
        if !state[q].hk then
          if state[q].exp = e3.closed.count + 1 then
            state[q].exp := 0;
          else
            put_buffer(q, state[q].hs, e3.closed);
            state[q].hk := true;
          endif;
        elsif !state[q].nk & far(q) = 0 then
          put_buffer(q, 1 - state[q].hs, e3.closed);
          state[q].nk := true;
        else
          assert wq_count < WQ_DEPTH "write queue overflow";
          wq[wq_count].queue := q;
          wq[wq_count].word  := e3.closed;
          wq_count := wq_count + 1;
          state[q].nwq := state[q].nwq + 1;
        endif;
      endif;

      -- cut-through of a caught-up open head; the refill write has priority
      if !state[q].hk & state[q].exp + 1 = state[q].otot &
         !state[q].fill & !ready_pq then
        state[q].fill  := true;
        state[q].entry := e3.ptr;
        state[q].exp   := state[q].exp + 1;
      endif;
    endif;

    -- E2: append or close, forwarding the last two results
    undefine e3_next;
    e3_next.valid := false;
    if e2.valid then
      q := e2.queue;
      if e3.valid & e3.queue = q then
        base := e3.word;
      elsif e4.valid & e4.queue = q then
        base := e4.word;
      else
        base := e2.data;
      endif;
      e3_next.valid := true;
      e3_next.queue := q;
      e3_next.ptr   := e2.ptr;
      e3_next.close := false;
      if !base.valid then
        clear_word(e3_next.word);
        e3_next.word.valid  := true;
        e3_next.word.count  := 0;
        e3_next.word.ptr[0] := e2.ptr;
      elsif e2.fits & base.count < RUN-1 then
        e3_next.word := base;
        e3_next.word.count := base.count + 1;
        e3_next.word.ptr[base.count + 1] := e2.ptr;
      else
        e3_next.close       := true;
        e3_next.closed      := base;
        e3_next.closed.next := e2.ptr;
        clear_word(e3_next.word);
        e3_next.word.valid  := true;
        e3_next.word.count  := 0;
        e3_next.word.ptr[0] := e2.ptr;
      endif;
    endif;

    -- E1: tail-table read, undefined when E3 writes the entry at this edge
    undefine e2_next;
    e2_next.valid := false;
    if e1.valid then
      e2_next := e1;
      if e3.valid & e3.queue = e1.queue then
        undefine e2_next.data;
      else
        e2_next.data := tail[e1.queue];
      endif;
    endif;

    -- encoder shift and enqueue port
    undefine e4;
    e4.valid := e3.valid;
    if e3.valid then
      e4.queue := e3.queue;
      e4.word  := e3.word;
    endif;
    e3 := e3_next;
    e2 := e2_next;
    e1 := e0;
    undefine e0;
    e0.valid := false;
    if enq_valid then
      e0.valid := true;
      e0.queue := enq_queue;
      e0.ptr   := enq_ptr;
      e0.fits  := fits;
      undefine e0.data;
      owner[enq_ptr] := enq_queue;
      order[enq_queue][order_len[enq_queue]] := enq_ptr;
    endif;

    -- request path
    if d0.valid then
      assert fifo_count < FIFO_DEPTH "request queue overflow";
      fifo[fifo_count] := d0;
      fifo_count := fifo_count + 1;
    endif;
    undefine d0;
    d0.valid := false;
    if deq_valid then
      earlier := 0;
      for i : 0..FIFO_DEPTH-1 do
        if i < fifo_count & fifo[i].queue = deq_queue then
          earlier := earlier + 1;
        endif;
      end;
      d0.valid := true;
      d0.queue := deq_queue;
      d0.must  := order_len[deq_queue] > earlier;
    endif;
    if enq_valid then
      order_len[enq_queue] := order_len[enq_queue] + 1;
    endif;

    -- refill registers
    undefine r1_next;
    r1_next.valid := false;
    if select then
      r1_next.valid := true;
      r1_next.queue := chosen;
    endif;
    r1 := r1_next;
    r2 := r2_next;

    -- registered ready: room for every append in flight and one more
    in_flight := 1;
    if e0.valid then in_flight := in_flight + 1; endif;
    if e1.valid then in_flight := in_flight + 1; endif;
    if e2.valid then in_flight := in_flight + 1; endif;
    if e3.valid then in_flight := in_flight + 1; endif;
    enq_ready := WQ_DEPTH - wq_count >= in_flight &
                 BUF_DEPTH - buffer_used() >= in_flight;
    deq_ready := fifo_count + (d0.valid ? 1 : 0) < REQUESTS;

    -- bounded wait stands in for deadlock freedom
    if fifo_count = 0 then
      wait := 0;
    elsif !stalled then
      assert wait < WAIT_LIMIT "request waits without end";
      wait := wait + 1;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "far words only behind a closed head and next"
  forall q : queue_t do
    far(q) > 0 -> state[q].hk
  end;

