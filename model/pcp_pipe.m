-- ============================================================================
-- pcp_pipe.m : cycle model of one pipe
-- ============================================================================
--
-- One rule is one clock edge of one pipe. The state words, fetch bits and
-- newest bases of the queues, the tail table and its enqueue-state copy, the
-- claim counts, the slot macros, the slot-write buffer, the write queue with
-- its address copy, the link reads in flight, the prefetch queues with their
-- write stage, and the registers of the encoder, refill engine and request
-- path are all part of the state. A macro read that meets a write to the
-- same entry returns an undefined word, so any use of it is an error. A
-- stage reads a state word in the cycle that uses it, which is what the
-- registered reads with their same-edge bypass give.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUES     : 2;      -- both in bank 0
  POINTERS   : 3;
  RUN        : 2;      -- base and one offset
  DEPTH      : 2;      -- prefetch depth
  REQUESTS   : 1;      -- requests in flight on the dequeue port
  LINK_DELAY : 3;      -- link read issue to slot write
  COUNTS     : 4;      -- enqueue and claim counts are kept modulo POINTERS + 1
  WQ_ENTRIES : 32;
  WQ_STORE   : 3;      -- every queued word holds a live base, so POINTERS
  BUFFER     : 8;
  READY_WQ   : 6;      -- free write-queue entries for enqueue ready
  READY_BUF  : 2;      -- most buffer entries used for enqueue ready
  RETURNS    : true;   -- link returns of other queues of the bank
  CLOSES     : false;  -- closes of other queues of the bank

type
  queue_t : 0..QUEUES-1;
  user_t  : 0..QUEUES;               -- QUEUES is a queue outside the model
  ptr_t   : scalarset(POINTERS);
  owner_t : 0..QUEUES;               -- QUEUES means free
  slot_t  : 0..1;
  index_t : 0..RUN-1;
  exp_t   : 0..RUN;
  count_t : 0..COUNTS-1;
  take_t  : 0..DEPTH;
  len_t   : 0..POINTERS;

  -- open word (with the enqueue count) or closed word (with the next base)
  word_t : record
    count : index_t;
    ptr   : array [index_t] of ptr_t;
    next  : ptr_t;
    enq   : count_t;
  end;

  state_t : record
    hk   : boolean;                  -- head word closed
    nk   : boolean;                  -- next word closed
    hs   : slot_t;                   -- slot of the head
    hx   : boolean;                  -- closed head fully expanded
    exp  : exp_t;                    -- head pointers expanded
    open : boolean;                  -- the queue has an open word
    hl   : boolean;                  -- open head has pointers left
    far  : boolean;                  -- far words exist
    ld   : boolean;                  -- next word loaded from the write queue
  end;

  list_t : record
    count : take_t;
    ptr   : array [0..DEPTH-1] of ptr_t;
  end;

  -- encoder
  e0_t : record
    valid : boolean;
    queue : queue_t;
    ptr   : ptr_t;
    fits  : boolean;
  end;

  e1_t : record
    valid : boolean;
    queue : queue_t;
    ptr   : ptr_t;
    fits  : boolean;
    last  : boolean;                 -- previous append was to this queue
    open  : boolean;
    data  : word_t;                  -- tail read or the word written with it
  end;

  e2_t : record
    valid : boolean;
    queue : queue_t;
    ptr   : ptr_t;
    close : boolean;
    open  : boolean;
    word  : word_t;                  -- new open word
    old   : word_t;                  -- open word before the append
  end;

  -- refill
  pick_t : record
    valid : boolean;
    queue : queue_t;
    turn  : boolean;                 -- round robin, not a waiting answer
  end;

  refill_t : record
    valid  : boolean;
    queue  : queue_t;
    reqdrv : boolean;
    ok     : boolean;                -- open word read for this queue
    held   : boolean;                -- R1 found the head's next base queued
    word   : array [slot_t] of word_t;
    open   : word_t;
  end;

  -- request path
  request_t : record
    valid   : boolean;
    queue   : queue_t;
    claim   : boolean;
    must    : boolean;               -- a pointer was held for it at acceptance
    seen    : count_t;
    claimed : count_t;
  end;

  entry_t : record
    live  : boolean;
    slot  : slot_t;
    queue : user_t;
    word  : word_t;
  end;

  read_t : record
    valid : boolean;
    load  : boolean;                 -- a load from the write queue
    queue : queue_t;
    slot  : slot_t;
    word  : word_t;
  end;

  wq_entry_t : record
    queue : queue_t;
    word  : word_t;
  end;

var
  -- per queue
  st       : array [queue_t] of state_t;
  flight   : array [queue_t] of boolean;
  fslot    : array [queue_t] of slot_t;
  newest   : array [queue_t] of ptr_t;
  pq       : array [queue_t] of list_t;

  -- tables
  tail     : array [queue_t] of word_t;
  estate   : array [queue_t] of word_t;
  claims   : array [queue_t] of count_t;
  slot     : array [slot_t] of array [queue_t] of word_t;

  -- encoder
  e0 : e0_t;
  e1 : e1_t;
  e2 : e2_t;
  enq_ready : boolean;

  -- refill
  pk : pick_t;
  r1 : refill_t;
  op : refill_t;
  w  : record
         valid : boolean;
         queue : queue_t;
         list  : list_t;
       end;

  -- slot writes, write queue, link reads
  buf       : array [0..BUFFER-1] of entry_t;
  buf_count : 0..BUFFER;
  wq        : array [0..WQ_STORE-1] of wq_entry_t;
  wq_count  : 0..WQ_STORE;
  reads     : array [0..LINK_DELAY-1] of read_t;

  -- request path
  d0         : request_t;
  d1         : request_t;
  d2         : request_t;
  fifo       : array [0..REQUESTS-1] of request_t;
  fifo_count : 0..REQUESTS;

  -- link memory
  link : array [ptr_t] of word_t;
  live : array [ptr_t] of boolean;

  -- reference: owner and order of every pointer
  owner     : array [ptr_t] of owner_t;
  order     : array [queue_t] of array [0..POINTERS-1] of ptr_t;
  order_len : array [queue_t] of len_t;

  port_ptr  : ptr_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function inc(c : count_t) : count_t;
begin
  if c = COUNTS-1 then return 0; else return c + 1; endif;
end;

function minus(c : count_t; d : count_t) : count_t;
begin
  if c >= d then return c - d; else return c + COUNTS - d; endif;
end;

function smaller(a : 0..RUN+DEPTH; b : 0..RUN+DEPTH) : 0..RUN+DEPTH;
begin
  if a < b then return a; else return b; endif;
end;

function in_flight() : 0..REQUESTS+3;
var n : 0..REQUESTS+3;
begin
  n := fifo_count;
  if d0.valid then n := n + 1; endif;
  if d1.valid then n := n + 1; endif;
  if d2.valid then n := n + 1; endif;
  return n;
end;

-- requests in flight that were owed a pointer at acceptance
function owed(q : queue_t) : 0..REQUESTS+3;
var n : 0..REQUESTS+3;
begin
  n := 0;
  if d0.valid & d0.queue = q & d0.must then n := n + 1; endif;
  if d1.valid & d1.queue = q & d1.must then n := n + 1; endif;
  if d2.valid & d2.queue = q & d2.must then n := n + 1; endif;
  for i : 0..REQUESTS-1 do
    if i < fifo_count then
      if fifo[i].queue = q & fifo[i].must then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function queued(a : ptr_t) : boolean;
begin
  for i : 0..WQ_STORE-1 do
    if i < wq_count then
      if wq[i].word.ptr[0] = a then return true; endif;
    endif;
  end;
  return false;
end;

-- the word is in the head or skid register of the write queue
function near(a : ptr_t) : boolean;
begin
  for i : 0..1 do
    if i < wq_count then
      if wq[i].word.ptr[0] = a then return true; endif;
    endif;
  end;
  return false;
end;

function near_word(a : ptr_t) : word_t;
begin
  if wq[0].word.ptr[0] = a then return wq[0].word; endif;
  return wq[1].word;
end;

function head_avail(q : queue_t) : boolean;
begin
  return !(flight[q] & fslot[q] = st[q].hs);
end;

function elig_open(q : queue_t) : boolean;
begin
  return !st[q].hk & st[q].hl & pq[q].count < DEPTH;
end;

function elig_slot(q : queue_t) : boolean;
var s : state_t;
begin
  s := st[q];
  return s.hk & head_avail(q) &
         ((!s.hx & pq[q].count < DEPTH) | (s.hx & (s.nk | !s.far)) |
          (!s.nk & s.far));
end;

function rd_useful(q : queue_t) : boolean;
begin
  return (!st[q].hk & st[q].hl) | (st[q].hk & head_avail(q));
end;

function busy(q : queue_t) : boolean;
begin
  return (d0.valid & d0.queue = q) | (pk.valid & pk.queue = q) |
         (r1.valid & r1.queue = q) | (op.valid & op.queue = q);
end;

function candidate(q : queue_t) : boolean;
begin
  return (elig_slot(q) | (!d0.valid & elig_open(q))) & !busy(q);
end;

function any_candidate() : boolean;
begin
  for q : queue_t do
    if candidate(q) then return true; endif;
  end;
  return false;
end;

-- Answered pointers are never read again from any word, so every copy is
-- made undefined. A fault that reads one again still shows as a read of an
-- undefined value, and stale copies no longer multiply states.
procedure forget_in(var x : word_t; a : ptr_t);
begin
  for i : index_t do
    if !isundefined(x.ptr[i]) then
      if x.ptr[i] = a then undefine x.ptr[i]; endif;
    endif;
  end;
  if !isundefined(x.next) then
    if x.next = a then undefine x.next; endif;
  endif;
end;

procedure forget(a : ptr_t);
begin
  for q : queue_t do
    forget_in(tail[q], a);
    forget_in(estate[q], a);
    for s : slot_t do
      forget_in(slot[s][q], a);
    end;
  end;
  forget_in(e1.data, a);
  forget_in(e2.word, a);
  forget_in(e2.old, a);
  for s : slot_t do
    forget_in(r1.word[s], a);
    forget_in(op.word[s], a);
  end;
  forget_in(r1.open, a);
  forget_in(op.open, a);
  for i : 0..BUFFER-1 do
    if i < buf_count then
      if buf[i].live then forget_in(buf[i].word, a); endif;
    endif;
  end;
  for i : 0..LINK_DELAY-1 do
    if reads[i].valid then forget_in(reads[i].word, a); endif;
  end;
end;

-- A slot write must find its entry free and the queue expecting a word
-- there.
procedure land(s : slot_t; q : queue_t; x : word_t);
begin
  assert st[q].hk & ((s = st[q].hs) | (st[q].nk & s != st[q].hs))
    "slot write to a slot that holds no word of the queue";
  assert isundefined(slot[s][q].count) "slot write over a live word";
  slot[s][q] := x;
end;

-- Every count of a queue is taken relative to its claim count, which is
-- then zero. Only differences and equality of counts are used, so this
-- changes no behaviour and keeps one state per difference.
procedure shift(var x : word_t; c : count_t);
begin
  if !isundefined(x.enq) then x.enq := minus(x.enq, c); endif;
end;

procedure normalize();
var c : count_t;
begin
  for q : queue_t do
    c := claims[q];
    if c != 0 then
      shift(tail[q], c);
      shift(estate[q], c);
      if e1.valid & e1.queue = q then shift(e1.data, c); endif;
      if e2.valid & e2.queue = q then
        shift(e2.word, c);
        shift(e2.old, c);
      endif;
      if r1.valid & r1.queue = q then shift(r1.open, c); endif;
      if op.valid & op.queue = q then shift(op.open, c); endif;
      if d1.valid & d1.queue = q then
        d1.seen    := minus(d1.seen, c);
        d1.claimed := minus(d1.claimed, c);
      endif;
      claims[q] := 0;
    endif;
  end;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

-- ============================================================================
-- Start state (after table initialization)
-- ============================================================================

startstate
  undefine st; undefine fslot; undefine newest; undefine pq;
  undefine tail; undefine estate; undefine slot;
  undefine e0; undefine e1; undefine e2;
  undefine pk; undefine r1; undefine op; undefine w;
  undefine buf; undefine wq; undefine reads;
  undefine d0; undefine d1; undefine d2; undefine fifo;
  undefine link; undefine order; undefine port_ptr;

  for q : queue_t do
    st[q].hk   := false;
    st[q].nk   := false;
    st[q].hs   := 0;
    st[q].hx   := false;
    st[q].exp  := 0;
    st[q].open := false;
    st[q].hl   := false;
    st[q].far  := false;
    st[q].ld   := false;
    flight[q]  := false;
    pq[q].count := 0;
    tail[q].count   := 0;
    tail[q].enq     := 0;
    estate[q].count := 0;
    estate[q].enq   := 0;
    claims[q] := 0;
    order_len[q] := 0;
  end;
  e0.valid := false; e1.valid := false; e2.valid := false;
  pk.valid := false; r1.valid := false; op.valid := false; w.valid := false;
  for i : 0..LINK_DELAY-1 do reads[i].valid := false; end;
  buf_count  := 0;
  wq_count   := 0;
  d0.valid   := false; d1.valid := false; d2.valid := false;
  fifo_count := 0;
  enq_ready  := true;
  for p : ptr_t do
    live[p]  := false;
    owner[p] := QUEUES;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- The enqueue port's pointer is passed in port_ptr, which is undefined
-- between edges, so that an idle port is one rule and not one per pointer.
procedure edge(enq_valid : boolean; enq_queue : queue_t; fits : boolean;
               deq_valid : boolean; deq_queue : queue_t; lmw_ready : boolean;
               choice : queue_t; other : 0..4);
var
    -- answer
    p_valid, p_pop, p_wait, p_answer, p_from_w : boolean;
    p_queue : queue_t;
    a : ptr_t;

    -- link return
    ret : read_t;

    -- E2
    es : state_t;
    eq : queue_t;
    e_otot : 0..RUN;
    e_caught, e_drop, e_head, e_next, e_far : boolean;
    sw_valid : boolean;
    sw_slot : slot_t;
    sw_queue : user_t;
    port : array [slot_t] of boolean;        -- taken by a link return
    closed : word_t;
    same, ct_append, ct_want, ct_go, e2_room : boolean;
    occ_e : 0..2*DEPTH;
    a_hk, a_nk, a_hx : boolean;
    a_exp : exp_t;
    m : state_t;

    -- R2
    oq : queue_t;
    os : state_t;
    head_av, next_av, e2_append, open_ok, pop_r : boolean;
    open_w, head_w, next_w, first_w, second_w : word_t;
    occ_r : 0..2*DEPTH;
    room : take_t;
    first_ok : boolean;
    first_count, first_left, first_done, second_count : exp_t;
    first_take, second_take : take_t;
    first_full, want_first, fetch_first, retire : boolean;
    second_next, second_open, second_ok, want_second, fetch_second : boolean;
    fetch, next_in, load, read_back : boolean;
    loaded : word_t;
    fetch_slot : slot_t;
    look, address : ptr_t;
    more_far : boolean;
    n : state_t;
    list : list_t;
    op_bus, op_cancel, op_eff, bus_refill : boolean;

    -- slot-write buffer
    head_alive, head_drain, sw_blocked, sw_direct, buf_push, buf_pop : boolean;
    written : array [slot_t] of array [queue_t] of boolean;

    -- R0 and pick
    driven, r0_valid, r0_open, urgent : boolean;
    r0_queue : queue_t;
    occ_d, ahead : 0..REQUESTS+3;
    hits : 0..BUFFER;
    r1_next, r2_next : refill_t;
    pk_next : pick_t;

    -- encoder and request path
    e1_next : e1_t;
    e2_next : e2_t;
    tw : word_t;
    d1_next, d2_next : request_t;
    q : queue_t;
    answered, flight_before, ready_next : boolean;
  begin
    ready_next := WQ_ENTRIES - wq_count >= READY_WQ & buf_count <= READY_BUF;

    -- ------------------------------------------------------------------------
    -- Link return of this cycle
    -- ------------------------------------------------------------------------

    ret := reads[LINK_DELAY-1];

    -- ------------------------------------------------------------------------
    -- Answer at the FIFO head, with the write-stage bypass
    -- ------------------------------------------------------------------------

    p_valid := fifo_count > 0;
    p_pop := false;
    p_wait := false;
    p_from_w := false;
    p_queue := 0;
    if p_valid then
      p_queue := fifo[0].queue;
      if fifo[0].claim then
        if pq[p_queue].count > 0 then
          p_pop := true;
        elsif w.valid & w.queue = p_queue then
          p_pop := true;
          p_from_w := true;
        else
          p_wait := true;
        endif;
      endif;
    endif;
    p_answer := p_valid & !p_wait;

    -- ------------------------------------------------------------------------
    -- E2: close destination and cut-through
    -- ------------------------------------------------------------------------

    sw_valid := false;
    sw_slot := 0;
    sw_queue := QUEUES;
    e_far := false;
    e_drop := false;
    e_head := false;
    e_next := false;
    ct_want := false;
    same := false;
    eq := 0;
    undefine closed;
    if e2.valid then
      eq := e2.queue;
      es := st[eq];
      if e2.open then e_otot := e2.old.count + 1; else e_otot := 0; endif;
      e_caught := es.exp = e_otot;
      e_drop := e2.close & !es.hk & e_caught;
      e_head := e2.close & !es.hk & !e_caught;
      e_next := e2.close & es.hk & !es.nk & !es.far;
      e_far  := e2.close & es.hk & (es.nk | es.far);
      sw_valid := e_head | e_next;
      sw_queue := eq;
      if e_head then sw_slot := es.hs; else sw_slot := 1 - es.hs; endif;
      if e2.close then
        closed := e2.old;
        closed.next := e2.ptr;
        undefine closed.enq;
      endif;

      same := op.valid & op.queue = eq;
      ct_append := !e2.close & !es.hk & e_caught;
      occ_e := pq[eq].count;
      if w.valid & w.queue = eq then occ_e := occ_e + w.list.count; endif;
      e2_room := occ_e < DEPTH | (p_pop & p_queue = eq);
      ct_want := !same & e2_room & (ct_append | e_drop);
    endif;

    -- ------------------------------------------------------------------------
    -- R2: expand, retire, fetch
    -- ------------------------------------------------------------------------

    retire := false;
    fetch := false;
    fetch_first := false;
    load := false;
    read_back := false;
    undefine loaded;
    fetch_slot := 0;
    list.count := 0;
    undefine list.ptr;
    oq := 0;
    flight_before := false;
    if op.valid then
      oq := op.queue;
      os := st[oq];
      flight_before := flight[oq];
      head_av := !(flight[oq] & fslot[oq] = os.hs);
      next_av := !(flight[oq] & fslot[oq] != os.hs);
      e2_append := e2.valid & e2.queue = oq & !e2.close;
      open_ok := op.ok | e2_append;
      if e2_append then open_w := e2.word; else open_w := op.open; endif;
      head_w := op.word[os.hs];
      next_w := op.word[1 - os.hs];

      -- room after this cycle's answer, counting the write stage
      occ_r := pq[oq].count;
      if w.valid & w.queue = oq then occ_r := occ_r + w.list.count; endif;
      if p_pop & p_queue = oq then occ_r := occ_r - 1; endif;
      room := DEPTH - occ_r;

      -- first word: the head
      if os.hk then
        first_ok := head_av;
        first_w := head_w;
      else
        first_ok := open_ok;
        first_w := open_w;
      endif;
      first_left := 0;
      if first_ok then
        first_count := first_w.count + 1;
        if first_count > os.exp then first_left := first_count - os.exp; endif;
      endif;
      first_take := smaller(room, first_left);
      first_done := os.exp + first_take;
      first_full := os.hk & first_ok & first_done = first_count;

      -- far words
      want_first := os.hk & head_av & !os.nk & os.far;
      if want_first then
        look := head_w.next;
        fetch_first := !queued(look);
      endif;
      retire := first_full & (os.nk | !os.far | fetch_first);

      -- A far word is loaded from the head or skid register of the write
      -- queue while its write waits, when no return is due next cycle. Its
      -- read waits until the look-up of R1 finds the write accepted.
      if want_first & os.ld & op.held then
        fetch_first := false;
        retire := first_full & (os.nk | !os.far);
      endif;
      if want_first then
        load := !os.ld & near(look) & !reads[LINK_DELAY-2].valid;
        if load then loaded := near_word(look); endif;
      endif;
      read_back := fetch_first & os.ld;

      -- second word: the next word, loaded or closed, or the open word
      next_in := os.nk | os.ld;
      second_next := retire & next_in;
      second_open := retire & !next_in & !fetch_first;
      second_ok := (second_next & next_av) | (second_open & open_ok);
      if second_next then second_w := next_w; else second_w := open_w; endif;
      second_take := 0;
      if second_ok then
        second_count := second_w.count + 1;
        second_take := smaller(room - first_take, second_count);
      endif;
      want_second := second_next & os.nk & next_av & os.far;
      fetch_second := false;
      if want_second then
        look := next_w.next;
        fetch_second := !queued(look);
      endif;
      fetch := fetch_first | fetch_second;
      if fetch_first then fetch_slot := 1 - os.hs; else fetch_slot := os.hs; endif;
      if fetch then more_far := look != newest[oq]; endif;

      -- new state word
      n := os;
      if !retire then
        n.nk  := os.nk | fetch_first;
        n.ld  := (os.ld & !fetch_first) | load;
        n.exp := first_done;
        n.hx  := first_full;
        if fetch_first then n.far := more_far; endif;
        if !os.hk & open_ok then n.hl := first_done < first_count; endif;
      elsif second_next then
        n.hk  := true;
        n.hs  := 1 - os.hs;
        n.nk  := fetch_second;
        n.ld  := false;
        n.exp := second_take;
        n.hx  := next_av & second_take = second_count;
        if fetch_second | os.ld then n.far := more_far; endif;
      elsif fetch_first then
        n.hk  := true;
        n.hs  := 1 - os.hs;
        n.nk  := false;
        n.exp := 0;
        n.hx  := false;
        n.far := more_far;
      else
        n.hk  := false;
        n.nk  := false;
        n.exp := second_take;
        n.hx  := false;
        n.far := false;
        if open_ok then n.hl := second_take < second_count; else n.hl := true; endif;
      endif;
      n.open := true;

      -- expanded pointers, oldest first
      list.count := first_take + second_take;
      for i : 0..DEPTH-1 do
        if i < first_take then
          list.ptr[i] := first_w.ptr[os.exp + i];
        elsif i < first_take + second_take then
          list.ptr[i] := second_w.ptr[i - first_take];
        endif;
      end;
    endif;

    -- a background refill on the bus gives way to a cut-through
    op_bus := op.valid & list.count > 0;
    op_cancel := op_bus & !op.reqdrv & ct_want;
    op_eff := op.valid & !op_cancel;
    ct_go := ct_want & !(op_bus & op.reqdrv);
    bus_refill := op_eff & op_bus;
    assert !(bus_refill & ct_go) "two writes on one prefetch-queue bus";

    -- ------------------------------------------------------------------------
    -- E2 state word, merged with a refill of the same queue
    -- ------------------------------------------------------------------------

    if e2.valid then
      a_hk := e_head | (es.hk & !e_drop);
      a_nk := e_next | es.nk;
      a_hx := es.hx & !e_drop & !e_head;
      if e_drop then
        if ct_go then a_exp := 1; else a_exp := 0; endif;
      elsif ct_go then
        a_exp := es.exp + 1;
      else
        a_exp := es.exp;
      endif;

      m.hk  := a_hk;
      m.nk  := a_nk;
      m.hs  := es.hs;
      m.ld  := es.ld;
      m.hx  := a_hx;
      m.exp := a_exp;
      m.far := es.far | e_far;
      m.hl  := a_exp < e2.word.count + 1;
      m.open := true;
      if same & !e_drop then
        if e_head then
          m.hk  := true;
          m.nk  := false;
          m.hs  := es.hs;
          m.exp := n.exp;
          m.hx  := n.exp = e_otot;
          m.far := false;
          m.ld  := false;
        elsif e_next & !n.hk then
          m.hk  := true;
          m.nk  := false;
          m.hs  := 1 - es.hs;
          m.exp := n.exp;
          m.hx  := n.exp = e_otot;
          m.far := false;
          m.ld  := false;
        else
          m.hk  := n.hk;
          m.nk  := n.nk | e_next;
          m.hs  := n.hs;
          m.exp := n.exp;
          m.hx  := n.hx;
          m.far := n.far | e_far;
          m.hl  := n.hl;
          m.ld  := n.ld;
        endif;
      endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Slot-write buffer and slot macro write ports
    -- ------------------------------------------------------------------------

    -- A close of another queue uses the buffer path in a cycle without one
    -- of the model's own.
    if other >= 3 then
      sw_valid := true;
      sw_slot  := other - 3;
      sw_queue := QUEUES;
    endif;

    -- write ports taken by link returns, the model's own or another queue's
    port[0] := other = 1;
    port[1] := other = 2;
    if ret.valid then port[ret.slot] := true; endif;

    head_alive := buf_count > 0;
    if head_alive then head_alive := buf[0].live; endif;
    head_drain := head_alive;
    if head_alive then
      head_drain := !port[buf[0].slot];
    endif;
    sw_blocked := port[sw_slot] | head_drain;
    sw_direct := sw_valid & !sw_blocked;
    buf_push := sw_valid & sw_blocked;
    buf_pop := buf_count > 0 & (head_drain | !head_alive);

    for s : slot_t do
      for x : queue_t do
        written[s][x] := false;
      end;
    end;
    if ret.valid then written[ret.slot][ret.queue] := true; endif;
    if head_drain & buf[0].queue < QUEUES then
      written[buf[0].slot][buf[0].queue] := true;
    endif;
    if sw_direct & sw_queue < QUEUES then written[sw_slot][sw_queue] := true; endif;

    -- ------------------------------------------------------------------------
    -- R0: request-driven or picked refill, slot and open-word reads
    -- ------------------------------------------------------------------------

    driven := false;
    if d0.valid then
      q := d0.queue;
      if pq[q].count = 0 then occ_d := 0;
      elsif pq[q].count = DEPTH then occ_d := DEPTH;
      else occ_d := 1;
      endif;
      ahead := 0;
      if d1.valid & d1.queue = q then ahead := ahead + 1; endif;
      if d2.valid & d2.queue = q & d2.claim then ahead := ahead + 1; endif;
      for i : 0..REQUESTS-1 do
        if i < fifo_count then
          if fifo[i].queue = q & fifo[i].claim then ahead := ahead + 1; endif;
        endif;
      end;
      driven := (rd_useful(q) | (e1.valid & e1.queue = q) | (e2.valid & e2.queue = q)) &
                occ_d <= ahead;
    endif;
    r0_valid := driven | pk.valid;
    r0_queue := 0;
    if driven then r0_queue := d0.queue; elsif pk.valid then r0_queue := pk.queue; endif;
    r0_open := driven | !d0.valid;

    undefine r1_next;
    r1_next.valid := false;
    if r0_valid then
      q := r0_queue;
      r1_next.valid := true;
      r1_next.queue := q;
      r1_next.reqdrv := driven | !pk.turn;
      r1_next.ok := r0_open;
      for s : slot_t do
        -- forwarding: link return, then the close, then the buffer
        if ret.valid & ret.queue = q & ret.slot = s then
          r1_next.word[s] := ret.word;
        elsif sw_valid & sw_queue = q & sw_slot = s then
          r1_next.word[s] := closed;
        else
          hits := 0;
          for i : 0..BUFFER-1 do
            if i < buf_count then
              if buf[i].live & buf[i].queue = q & buf[i].slot = s then
                hits := hits + 1;
                r1_next.word[s] := buf[i].word;
              endif;
            endif;
          end;
          assert hits <= 1 "two live buffer entries for one slot";
          if hits = 0 then
            if written[s][q] then
              undefine r1_next.word[s];
            else
              r1_next.word[s] := slot[s][q];
            endif;
          endif;
        endif;
      end;
      if r0_open then
        if e2.valid & eq = q then
          r1_next.open := e2.word;
        else
          r1_next.open := estate[q];
        endif;
      endif;
    endif;

    -- R1: late forwarding of writes that land at this edge
    undefine r2_next;
    r2_next.valid := false;
    if r1.valid then
      r2_next := r1;
      q := r1.queue;
      for s : slot_t do
        if ret.valid & ret.queue = q & ret.slot = s then
          r2_next.word[s] := ret.word;
        elsif sw_valid & sw_queue = r1.queue & sw_slot = s then
          r2_next.word[s] := closed;
        endif;
      end;
      if e2.valid & eq = q then r2_next.open := e2.word; endif;
      r2_next.held := true;
      if st[q].hk & !st[q].nk then
        if !isundefined(r2_next.word[st[q].hs].next) then
          r2_next.held := queued(r2_next.word[st[q].hs].next);
        endif;
      endif;
    endif;

    -- pick for the next cycle, a waiting answer's queue first
    undefine pk_next;
    urgent := p_wait & candidate(p_queue);
    pk_next.valid := urgent | any_candidate();
    if pk_next.valid then
      pk_next.turn := !urgent;
      if urgent then
      pk_next.queue := p_queue;
    elsif candidate(choice) then
      pk_next.queue := choice;
    else
      for x : queue_t do
        if candidate(x) then pk_next.queue := x; endif;
      end;
    endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Request path: claim check
    -- ------------------------------------------------------------------------

    clear_request(d2_next);
    if d1.valid then
      d2_next := d1;
      d2_next.claim := d1.seen != d1.claimed;
      undefine d2_next.seen;
      undefine d2_next.claimed;
    endif;

    clear_request(d1_next);
    if d0.valid then
      q := d0.queue;
      d1_next := d0;
      if e2.valid & eq = q then
        d1_next.seen := e2.word.enq;
      else
        d1_next.seen := estate[q].enq;
      endif;
      if e1.valid & e1.queue = q then d1_next.seen := inc(d1_next.seen); endif;
      if d2_next.valid & d2_next.claim & d1.queue = q then
        d1_next.claimed := inc(d1.claimed);
      else
        d1_next.claimed := claims[q];
      endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Encoder: E1 append or close, E0 tail read
    -- ------------------------------------------------------------------------

    undefine e2_next;
    e2_next.valid := false;
    if e1.valid then
      if e1.last then tw := e2.word; else tw := e1.data; endif;
      e2_next.valid := true;
      e2_next.queue := e1.queue;
      e2_next.ptr   := e1.ptr;
      e2_next.open  := e1.open;
      e2_next.old   := tw;
      undefine e2_next.old.next;
      undefine e2_next.old.enq;
      undefine e2_next.word;
      e2_next.close := e1.open & !(e1.fits & tw.count < RUN-1);
      if e1.open & !e2_next.close then
        e2_next.word := tw;
        e2_next.word.count := tw.count + 1;
        e2_next.word.ptr[tw.count + 1] := e1.ptr;
      else
        e2_next.word.count := 0;
        e2_next.word.ptr[0] := e1.ptr;
      endif;
      if !e2_next.close then
        undefine e2_next.old.ptr;
        if !e1.open then undefine e2_next.old.count; endif;
      endif;
      e2_next.word.enq := inc(tw.enq);
    endif;

    undefine e1_next;
    e1_next.valid := false;
    if e0.valid then
      q := e0.queue;
      e1_next.valid := true;
      e1_next.queue := q;
      e1_next.ptr   := e0.ptr;
      e1_next.fits  := e0.fits;
      e1_next.last  := e1.valid & e1.queue = q;
      e1_next.open  := st[q].open | e1_next.last | (e2.valid & eq = q);
      -- the word written at this edge, because the read meets its write
      if e2.valid & eq = q then
        e1_next.data := e2.word;
      else
        e1_next.data := tail[q];
      endif;
    endif;

    -- ========================================================================
    -- Races that each run must reach
    -- ========================================================================

    cover "E1 forwards the word written at the read" e0.valid & e2.valid & eq = e0.queue;
    cover "claim counts an append in E1" d0.valid & e1.valid & e1.queue = d0.queue;
    cover "answer bypasses the write stage" p_from_w;
    cover "request drives its refill" driven;
    cover "cut-through gives way on the bus" ct_want & !ct_go;
    cover "background refill cancelled" op_cancel;
    cover "refill open word from E2" op.valid & e2.valid & eq = op.queue & !e2.close;
    cover "close merged, head slot" e2.valid & same & e_head;
    cover "close merged, next becomes head" e2.valid & same & e_next & !n.hk;
    cover "slot read forwards a close late" r1.valid & sw_valid & sw_queue = r1.queue;
    cover "close waits in the buffer" buf_push & sw_queue < QUEUES;
    cover "retire into the open word" op_eff & retire & second_open;

    -- Far words need more pointers than this size has. The far-word run
    -- of model/Makefile turns these lines on.
    --far cover "far word pushed" e_far;
    --far cover "link read issued" op_eff & fetch;
    --far cover "link read of the word after the next" op_eff & fetch_second;
    --far cover "link read held by the address copy" op.valid & ((want_first & !fetch_first) | (want_second & !fetch_second));
    --far cover "link read leaves far words" op_eff & fetch & more_far;
    --far cover "link read and retire in one step" op_eff & fetch_first & retire;
    --far cover "slot read forwarded from a link return" r0_valid & ret.valid & ret.queue = r0_queue;
    --far cover "waiting answer's queue picked first" urgent;
    --far cover "next word loaded from the write queue" op_eff & load;
    --far cover "link read of a loaded word" op_eff & read_back;
    --far cover "loaded word expanded in its read's step" op_eff & read_back & retire;

    -- ========================================================================
    -- Edge: every register and table takes its new value
    -- ========================================================================

    -- answer and prefetch queues
    answered := false;
    if p_answer then
      if p_pop then
        if p_from_w then
          a := w.list.ptr[0];
        else
          a := pq[p_queue].ptr[0];
        endif;
        assert owner[a] = p_queue "pointer answered that the queue does not hold";
        assert order[p_queue][0] = a "pointer answered out of order";
        for i : 0..POINTERS-2 do
          if i + 1 < order_len[p_queue] then
            order[p_queue][i] := order[p_queue][i+1];
          else
            undefine order[p_queue][i];
          endif;
        end;
        undefine order[p_queue][POINTERS-1];
        order_len[p_queue] := order_len[p_queue] - 1;
        owner[a] := QUEUES;
        answered := true;
        if p_from_w then
          for i : 0..DEPTH-2 do
            if i + 1 < w.list.count then
              w.list.ptr[i] := w.list.ptr[i+1];
            else
              undefine w.list.ptr[i];
            endif;
          end;
          undefine w.list.ptr[DEPTH-1];
          w.list.count := w.list.count - 1;
        else
          for i : 0..DEPTH-2 do
            if i + 1 < pq[p_queue].count then
              pq[p_queue].ptr[i] := pq[p_queue].ptr[i+1];
            else
              undefine pq[p_queue].ptr[i];
            endif;
          end;
          undefine pq[p_queue].ptr[DEPTH-1];
          pq[p_queue].count := pq[p_queue].count - 1;
        endif;
      else
        assert !fifo[0].must "empty answer while the queue holds a pointer";
      endif;
      for i : 0..REQUESTS-1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i+1];
        else
          clear_request(fifo[i]);
        endif;
      end;
      fifo_count := fifo_count - 1;
    endif;

    -- write stage lands
    if w.valid then
      for i : 0..DEPTH-1 do
        if i < w.list.count then
          assert pq[w.queue].count < DEPTH "prefetch queue overflow";
          pq[w.queue].ptr[pq[w.queue].count] := w.list.ptr[i];
          pq[w.queue].count := pq[w.queue].count + 1;
        endif;
      end;
    endif;
    undefine w;
    w.valid := false;
    if bus_refill then
      w.valid := true;
      w.queue := oq;
      w.list  := list;
    elsif ct_go then
      w.valid := true;
      w.queue := eq;
      w.list.count := 1;
      w.list.ptr[0] := e2.ptr;
    endif;

    -- slot macro writes: link return first, then one of buffer head and close
    if ret.valid & ret.load then
      assert st[ret.queue].hk & st[ret.queue].ld & ret.slot != st[ret.queue].hs
        "loaded word for a slot that no load asked for";
      assert isundefined(slot[ret.slot][ret.queue].count) "slot write over a live word";
      slot[ret.slot][ret.queue] := ret.word;
    elsif ret.valid then
      assert flight[ret.queue] & fslot[ret.queue] = ret.slot "link data that no read asked for";
      land(ret.slot, ret.queue, ret.word);
      flight[ret.queue] := false;
    endif;
    if head_drain & buf[0].queue < QUEUES then
      land(buf[0].slot, buf[0].queue, buf[0].word);
    endif;
    -- buffer: drain, cancel the retired head's entry, take the close
    if buf_pop then
      for i : 0..BUFFER-2 do
        buf[i] := buf[i+1];
      end;
      undefine buf[BUFFER-1];
      buf_count := buf_count - 1;
    endif;
    if op_eff & retire then
      for i : 0..BUFFER-1 do
        if i < buf_count then
          if buf[i].live & buf[i].queue = oq & buf[i].slot = os.hs then
            cover "retire cancels a buffer entry" true;
            undefine buf[i];
            buf[i].live := false;
          endif;
        endif;
      end;
    endif;
    if retire & op_eff then
      undefine slot[os.hs][oq];
    endif;
    if buf_push then
      assert buf_count < BUFFER "slot-write buffer overflow";
      buf[buf_count].live  := true;
      buf[buf_count].slot  := sw_slot;
      buf[buf_count].queue := sw_queue;
      buf[buf_count].word  := closed;
      buf_count := buf_count + 1;
    endif;

    -- link reads: the data is taken at the issue, because the address
    -- belongs to that word until it is read
    for i := LINK_DELAY-1 to 1 by -1 do
      reads[i] := reads[i-1];
    end;
    undefine reads[0];
    reads[0].valid := false;
    if op_eff & read_back then
      -- the read of a loaded word, whose data is not used
      assert live[look] "link read of an entry not written";
      live[look] := false;
      undefine link[look];
    elsif op_eff & fetch then
      assert live[look] "link read of an entry not written";
      assert !flight_before "two link reads of one queue";
      reads[0].valid := true;
      reads[0].load  := false;
      reads[0].queue := oq;
      reads[0].slot  := fetch_slot;
      reads[0].word  := link[look];
      live[look] := false;
      undefine link[look];
      flight[oq] := true;
      fslot[oq]  := fetch_slot;
    endif;
    -- a load lands in the next cycle over the bus of the link returns
    if op_eff & load then
      assert !reads[LINK_DELAY-1].valid "two words on the return bus";
      reads[LINK_DELAY-1].valid := true;
      reads[LINK_DELAY-1].load  := true;
      reads[LINK_DELAY-1].queue := oq;
      reads[LINK_DELAY-1].slot  := 1 - os.hs;
      reads[LINK_DELAY-1].word  := loaded;
    endif;

    -- link write port
    if lmw_ready then
      address := wq[0].word.ptr[0];
      assert !live[address] "live link entry overwritten";
      link[address] := wq[0].word;
      live[address] := true;
      for i : 0..WQ_STORE-2 do
        wq[i] := wq[i+1];
      end;
      undefine wq[WQ_STORE-1];
      wq_count := wq_count - 1;
    endif;
    if e_far then
      assert wq_count < WQ_ENTRIES "write queue overflow";
      assert wq_count < WQ_STORE "model write queue too small";
      wq[wq_count].queue := eq;
      wq[wq_count].word  := closed;
      wq_count := wq_count + 1;
      newest[eq] := closed.ptr[0];
    endif;

    -- state words: the encoder's bus and the refill's bus
    if op_eff & !same then
      st[oq] := n;
    endif;
    if e2.valid then
      st[eq] := m;
      tail[eq] := e2.word;
      estate[eq] := e2.word;
    endif;
    for x : queue_t do
      if !st[x].far then undefine newest[x]; endif;
    end;

    -- a close written straight into its slot, checked against the new state
    if sw_direct & sw_queue < QUEUES then
      land(sw_slot, sw_queue, closed);
    endif;

    -- claim count
    if d2_next.valid & d2_next.claim then
      claims[d1.queue] := inc(d1.claimed);
    endif;

    -- registers
    e2 := e2_next;
    e1 := e1_next;
    undefine e0;
    e0.valid := false;
    if enq_valid then
      e0.valid := true;
      e0.queue := enq_queue;
      e0.ptr   := port_ptr;
      e0.fits  := fits;
    endif;

    op := r2_next;
    r1 := r1_next;
    pk := pk_next;

    if d2.valid then
      fifo[fifo_count] := d2;
      fifo_count := fifo_count + 1;
    endif;
    d2 := d2_next;
    d1 := d1_next;
    clear_request(d0);
    if deq_valid then
      d0.must  := order_len[deq_queue] > owed(deq_queue);
      d0.valid := true;
      d0.queue := deq_queue;
      d0.claim := false;
    endif;

    -- the enqueue of this edge is held from the next one
    if enq_valid then
      owner[port_ptr] := enq_queue;
      order[enq_queue][order_len[enq_queue]] := port_ptr;
      order_len[enq_queue] := order_len[enq_queue] + 1;
    endif;

    enq_ready := ready_next;
    if answered then forget(a); endif;
    normalize();
  end;

-- The round-robin choice matters only between two candidates.
function urgent_now() : boolean;
var q : queue_t;
begin
  if fifo_count = 0 then return false; endif;
  q := fifo[0].queue;
  return fifo[0].claim & pq[q].count = 0 & !(w.valid & w.queue = q) & candidate(q);
end;

function choice_ok(choice : queue_t) : boolean;
var n : 0..QUEUES;
begin
  if choice = 0 then return true; endif;
  n := 0;
  for q : queue_t do
    if candidate(q) then n := n + 1; endif;
  end;
  return n > 1 & !urgent_now() & candidate(choice);
end;

-- Another queue's link return needs a cycle without the model's own return
-- or load, and its close a cycle without the model's own E2.
function other_ok(other : 0..4) : boolean;
begin
  if other = 0 then return true; endif;
  if other <= 2 then return RETURNS & !reads[LINK_DELAY-1].valid; endif;
  return CLOSES & !e2.valid;
end;

ruleset enq_queue : queue_t; enq_ptr : ptr_t; fits : boolean;
        deq_valid : boolean; deq_queue : queue_t; lmw_ready : boolean;
        choice : queue_t; other : 0..4 do
  rule "clock, enqueue"
    enq_ready & owner[enq_ptr] = QUEUES &
    (deq_valid -> in_flight() < REQUESTS) & (!deq_valid -> deq_queue = 0) &
    (lmw_ready -> wq_count > 0) & choice_ok(choice) & other_ok(other)
  ==>
  begin
    port_ptr := enq_ptr;
    edge(true, enq_queue, fits, deq_valid, deq_queue, lmw_ready, choice, other);
    undefine port_ptr;
  end;
end;

ruleset deq_valid : boolean; deq_queue : queue_t; lmw_ready : boolean;
        choice : queue_t; other : 0..4 do
  rule "clock"
    (deq_valid -> in_flight() < REQUESTS) & (!deq_valid -> deq_queue = 0) &
    (lmw_ready -> wq_count > 0) & choice_ok(choice) & other_ok(other)
  ==>
  begin
    edge(false, 0, false, deq_valid, deq_queue, lmw_ready, choice, other);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "far words only behind a closed head"
  forall q : queue_t do
    st[q].far -> st[q].hk
  end;

invariant "a loaded next word only before far words and behind a closed head"
  forall q : queue_t do
    st[q].ld -> (st[q].far & st[q].hk & !st[q].nk)
  end;

liveness "every request can be answered"
  !d0.valid & !d1.valid & !d2.valid & fifo_count = 0;

liveness "every queue can drain and every link entry be read"
  forall p : ptr_t do owner[p] = QUEUES & !live[p] end;
