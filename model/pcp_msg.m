-- ============================================================================
-- pcp_msg.m : message model of queue order and link words
-- ============================================================================
--
-- Every unit step is one atomic rule, and every transfer between units is a
-- message that waits in its own channel: slot writes, write-queue entries
-- and link-read data. A message that its receiver does not expect is an
-- error. The decoder takes a slot word from a slot write that has not
-- landed, as the slot read forwarding does, and a retiring head cancels
-- such a write.
--
-- Left out: cycle timing, the encoder and refill pipelines, the enqueue-state
-- copy (the decoder reads the open word directly), cut-through, the error
-- path for the other pipe's queues, reset and table initialization. The
-- join-or-close choice is free up to two offsets, so every pointer
-- difference is covered.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUES    : 2;
  POINTERS  : 5;
  RUN       : 3;      -- base and two offsets
  WQ_DEPTH  : 2;
  SAME_PIPE : false;  -- true puts both queues in pipe 0

type
  queue_t  : 0..QUEUES-1;
  pipe_t   : 0..1;
  ptr_t    : scalarset(POINTERS);
  owner_t  : 0..QUEUES;              -- QUEUES means free
  slot_t   : 0..1;
  index_t  : 0..RUN-1;
  length_t : 0..POINTERS;

  word_t : record
    count : index_t;                 -- offsets used
    ptr   : array [index_t] of ptr_t;
    next  : ptr_t;                   -- next base, closed words only
  end;

  entry_t : record
    queue : queue_t;
    word  : word_t;
  end;

  slot_state_t : record
    present : boolean;
    word    : word_t;
  end;

  queue_state_t : record
    open   : boolean;
    tail   : word_t;                 -- open word
    hk     : boolean;                -- head word closed
    nk     : boolean;                -- next word closed and owned by a slot
    hs     : slot_t;
    slot   : array [slot_t] of slot_state_t;
    exp    : 0..RUN;
    far    : boolean;                -- closed words beyond the next word
    newest : ptr_t;                  -- base of the newest far word, while far
    fill   : boolean;                -- prefetch queue, depth one
    entry  : ptr_t;
  end;

var
  state   : array [queue_t] of queue_state_t;

  -- channels
  write_msg  : array [queue_t] of array [slot_t] of slot_state_t;  -- present = in flight
  read_msg   : array [queue_t] of slot_state_t;
  read_slot  : array [queue_t] of slot_t;
  wq         : array [pipe_t] of array [0..WQ_DEPTH-1] of entry_t;
  wq_count   : array [pipe_t] of 0..WQ_DEPTH;
  request    : array [queue_t] of boolean;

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

function pipe_of(q : queue_t) : pipe_t;
begin
  if SAME_PIPE then return 0; else return q; endif;
end;

-- The write queue keeps the address of every word between its push and
-- its link transfer, and a link read waits while its address is there.
function queued(p : pipe_t; a : ptr_t) : boolean;
begin
  for i : 0..WQ_DEPTH-1 do
    if i < wq_count[p] then
      if wq[p][i].word.ptr[0] = a then return true; endif;
    endif;
  end;
  return false;
end;

-- A closed head or next word is readable once it is in its slot or on its
-- way there as a slot write; a link read in flight is not readable.
function readable(q : queue_t; s : slot_t) : boolean;
begin
  return state[q].slot[s].present | write_msg[q][s].present;
end;

function holds_nothing(q : queue_t) : boolean;
begin
  return !state[q].fill & !state[q].hk &
         (!state[q].open | state[q].exp = state[q].tail.count + 1);
end;

procedure send_slot(q : queue_t; s : slot_t; w : word_t);
begin
  assert !state[q].slot[s].present & !write_msg[q][s].present
    "slot write meets an occupied slot";
  write_msg[q][s].present := true;
  write_msg[q][s].word    := w;
end;

procedure push_wq(q : queue_t; w : word_t);
var p : pipe_t;
begin
  p := pipe_of(q);
  assert wq_count[p] < WQ_DEPTH "write queue overflow";
  wq[p][wq_count[p]].queue := q;
  wq[p][wq_count[p]].word  := w;
  wq_count[p] := wq_count[p] + 1;
  state[q].far    := true;
  state[q].newest := w.ptr[0];
end;

-- Expanded pointers are undefined in the word, because they are never read
-- again and a stale copy of a reused pointer would multiply the states.
procedure expand_slot(q : queue_t);
var s : slot_t;
begin
  s := state[q].hs;
  state[q].fill := true;
  if state[q].slot[s].present then
    state[q].entry := state[q].slot[s].word.ptr[state[q].exp];
    undefine state[q].slot[s].word.ptr[state[q].exp];
  else
    state[q].entry := write_msg[q][s].word.ptr[state[q].exp];
    undefine write_msg[q][s].word.ptr[state[q].exp];
  endif;
  state[q].exp := state[q].exp + 1;
end;

function head_count(q : queue_t) : index_t;
begin
  if state[q].slot[state[q].hs].present then
    return state[q].slot[state[q].hs].word.count;
  else
    return write_msg[q][state[q].hs].word.count;
  endif;
end;

function head_next(q : queue_t) : ptr_t;
begin
  if state[q].slot[state[q].hs].present then
    return state[q].slot[state[q].hs].word.next;
  else
    return write_msg[q][state[q].hs].word.next;
  endif;
end;

procedure new_word(q : queue_t; p : ptr_t);
begin
  undefine state[q].tail;
  state[q].tail.count  := 0;
  state[q].tail.ptr[0] := p;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
  undefine state;
  undefine write_msg;
  undefine read_msg;
  undefine read_slot;
  undefine wq;
  undefine link;
  undefine order;
  for q : queue_t do
    state[q].open    := false;
    state[q].hk      := false;
    state[q].nk      := false;
    state[q].hs      := 0;
    state[q].exp     := 0;
    state[q].far     := false;
    state[q].fill    := false;
    for s : slot_t do
      state[q].slot[s].present := false;
      write_msg[q][s].present  := false;
    end;
    read_msg[q].present := false;
    request[q]   := false;
    order_len[q] := 0;
  end;
  for p : pipe_t do
    wq_count[p] := 0;
  end;
  for p : ptr_t do
    live[p]  := false;
    owner[p] := QUEUES;
  end;
end;

-- ============================================================================
-- Enqueue: append or close
-- ============================================================================

-- Ready is low while the write queue is full, because any append can close
-- a word into it.
ruleset q : queue_t; p : ptr_t; fits : boolean do
  rule "enqueue"
    owner[p] = QUEUES &
    wq_count[pipe_of(q)] < WQ_DEPTH &
    (fits -> (state[q].open & state[q].tail.count < RUN-1))
  ==>
  var closed : word_t;
  begin
    owner[p] := q;
    order[q][order_len[q]] := p;
    order_len[q] := order_len[q] + 1;

    if !state[q].open then
      state[q].open := true;
      new_word(q, p);
    elsif fits then
      state[q].tail.count := state[q].tail.count + 1;
      state[q].tail.ptr[state[q].tail.count] := p;
    else
      closed      := state[q].tail;
      closed.next := p;
      new_word(q, p);

      -- close destination
      if !state[q].hk then
        if state[q].exp = closed.count + 1 then
          state[q].exp := 0;
        else
          send_slot(q, state[q].hs, closed);
          state[q].hk := true;
        endif;
      elsif !state[q].nk & !state[q].far then
        send_slot(q, 1 - state[q].hs, closed);
        state[q].nk := true;
      else
        push_wq(q, closed);
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Slot writes
-- ============================================================================

ruleset q : queue_t; s : slot_t do
  rule "slot write lands"
    write_msg[q][s].present
  ==>
  begin
    assert !state[q].slot[s].present "slot write to a present slot";
    assert state[q].hk & (s = state[q].hs | state[q].nk)
      "slot write to a slot that holds no word of the queue";
    state[q].slot[s] := write_msg[q][s];
    undefine write_msg[q][s];
    write_msg[q][s].present := false;
  end;
end;

-- ============================================================================
-- Link write port
-- ============================================================================

ruleset p : pipe_t do
  rule "link write accepted"
    wq_count[p] > 0
  ==>
  var e : entry_t;
  begin
    e := wq[p][0];
    assert !live[e.word.ptr[0]] "live link entry overwritten";
    link[e.word.ptr[0]] := e.word;
    live[e.word.ptr[0]] := true;

    for i : 0..WQ_DEPTH-2 do
      if i + 1 < wq_count[p] then
        wq[p][i] := wq[p][i+1];
      else
        undefine wq[p][i];
      endif;
    end;
    undefine wq[p][WQ_DEPTH-1];
    wq_count[p] := wq_count[p] - 1;
  end;
end;

-- ============================================================================
-- Refill: expand, fetch, retire
-- ============================================================================

ruleset q : queue_t do
  rule "expand closed head"
    !state[q].fill & state[q].hk & readable(q, state[q].hs) &
    state[q].exp <= head_count(q)
  ==>
  begin
    expand_slot(q);
  end;

  rule "expand open head"
    !state[q].fill & !state[q].hk & state[q].open &
    state[q].exp <= state[q].tail.count
  ==>
  begin
    state[q].fill  := true;
    state[q].entry := state[q].tail.ptr[state[q].exp];
    undefine state[q].tail.ptr[state[q].exp];
    state[q].exp   := state[q].exp + 1;
  end;

  -- The read goes to the head word's next base, which is the oldest far
  -- word. Far words remain exactly when that base is not the newest one.
  rule "link read"
    state[q].hk & !state[q].nk & readable(q, state[q].hs) &
    state[q].far & !read_msg[q].present &
    !queued(pipe_of(q), head_next(q))
  ==>
  var a : ptr_t;
  begin
    a := head_next(q);
    assert live[a] "link read of an entry not written";
    assert !readable(q, 1 - state[q].hs) "link read into a readable slot";
    read_msg[q].present := true;
    read_msg[q].word    := link[a];
    read_slot[q]        := 1 - state[q].hs;
    live[a] := false;
    undefine link[a];
    if state[q].slot[state[q].hs].present then
      undefine state[q].slot[state[q].hs].word.next;
    else
      undefine write_msg[q][state[q].hs].word.next;
    endif;
    state[q].nk := true;
    if a = state[q].newest then
      state[q].far := false;
      undefine state[q].newest;
    endif;
  end;

  rule "link data returns"
    read_msg[q].present
  ==>
  begin
    assert !readable(q, read_slot[q]) "link data for a readable slot";
    assert state[q].hk & (read_slot[q] = state[q].hs | state[q].nk)
      "link data for a slot that holds no word of the queue";
    state[q].slot[read_slot[q]] := read_msg[q];
    undefine read_msg[q];
    undefine read_slot[q];
    read_msg[q].present := false;
  end;

  -- A fully expanded closed head retires only once its successor is known.
  -- A slot write of the head that has not landed is cancelled.
  rule "retire head"
    state[q].hk & readable(q, state[q].hs) &
    state[q].exp = head_count(q) + 1 &
    (state[q].nk | !state[q].far)
  ==>
  begin
    undefine state[q].slot[state[q].hs].word;
    state[q].slot[state[q].hs].present := false;
    undefine write_msg[q][state[q].hs];
    write_msg[q][state[q].hs].present := false;
    state[q].hs  := 1 - state[q].hs;
    state[q].exp := 0;
    if state[q].nk then
      state[q].nk := false;
    else
      state[q].hk := false;
    endif;
  end;
end;

-- ============================================================================
-- Dequeue: request and answer
-- ============================================================================

ruleset q : queue_t do
  rule "request"
    !request[q]
  ==>
  begin
    request[q] := true;
  end;

  rule "answer pointer"
    request[q] & state[q].fill
  ==>
  var p : ptr_t;
  begin
    p := state[q].entry;
    assert owner[p] = q "pointer answered that the queue does not hold";
    assert order[q][0] = p "pointer answered out of order";
    for i : 0..POINTERS-2 do
      if i + 1 < order_len[q] then
        order[q][i] := order[q][i+1];
      else
        undefine order[q][i];
      endif;
    end;
    undefine order[q][POINTERS-1];
    order_len[q] := order_len[q] - 1;
    owner[p] := QUEUES;

    state[q].fill := false;
    undefine state[q].entry;
    request[q] := false;
  end;

  rule "answer empty"
    request[q] & holds_nothing(q)
  ==>
  begin
    assert order_len[q] = 0 "empty answer while the queue holds a pointer";
    request[q] := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "far words only behind a closed head and next"
  forall q : queue_t do
    state[q].far -> state[q].hk
  end;

invariant "next closed only behind a closed head"
  forall q : queue_t do
    state[q].nk -> state[q].hk
  end;

liveness "every request can be answered"
  forall q : queue_t do !request[q] end;

liveness "every queue can drain and every link entry be read"
  forall p : ptr_t do owner[p] = QUEUES & !live[p] end;
