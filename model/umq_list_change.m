-- ============================================================================
-- umq_list_change.m : changed partition list pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  ENTRIES       : 5;
  NIL           : 5;
  SEQS          : 8;
  POSTS         : 2;
  INSERTS       : 1;
  SLOTS         : 3;
  RETIRE_PLACES : 2;
  BUFFER_DEPTH  : 4;

  -- Each switch is one bypass or stall of the change. model.mk clears one at
  -- a time and expects a counterexample, except for PRED_RULE, TAKEOUT_RULE
  -- and REFILL_RULE, which give none at this size.
  END_BYPASS    : true;
  FOLLOW_RULE   : true;
  PRED_RULE     : true;
  TAKEOUT_RULE  : true;
  PASS_DROP     : true;
  REFILL_RULE   : true;
  FREE_RULE     : true;
  WALK_STOP     : true;

  -- Rules added to the design as first written, each closing one of its
  -- counterexamples
  COMPARE_HOLD  : true;
  REFILL_DROP   : true;
  KEPT_DEAD     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  entry_t   : 0..ENTRIES-1;
  ptr_t     : 0..NIL;
  bank_t    : 0..1;
  bucket_t  : 0..1;
  key_t     : 0..2;
  seq_t     : 0..SEQS-1;
  slot_id_t : 0..SLOTS-1;
  place_t   : 0..RETIRE_PLACES-1;

  -- Patterns 0 to 2 are exact keys, 3 matches every key and 4 matches
  -- keys 0 and 2, which share bucket 0.
  pattern_t : 0..4;

  -- The chain end's word has its own index as next.
  arrival_t : record
    next : entry_t;
    seq  : seq_t;
  end;

  head_t : record
    first  : entry_t;
    last   : entry_t;
    in_use : boolean;
  end;

  -- S_WON waits for the engine, S_UNLINK has its unlink requested or its
  -- engine running, S_WRITTEN is out of its bucket list.
  slot_state_t : enum { S_FREE, S_HELD, S_WON, S_UNLINK, S_WRITTEN };

  slot_t : record
    state    : slot_state_t;
    entry    : entry_t;
    released : boolean;
    linked   : boolean;
  end;

  insert_stage_t : enum { I_IDLE, I_READ, I_COMMIT };
  post_stage_t   : enum { P_IDLE, P_HEAD, P_COMPARE, P_SELECT, P_WALK };
  select_t       : enum { SEL_FOUND, SEL_NONE, SEL_WALK };
  engine_stage_t : enum { E_IDLE, E_HEAD, E_FIRST, E_WALK, E_COMMIT };
  refill_stage_t : enum { R_IDLE, R_DATA, R_COMMIT };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Memories. Bypass 1 makes every buffered write visible at once, so the
  -- buffers keep only their counts for the port order.
  aword         : array [entry_t] of arrival_t;
  bnext         : array [entry_t] of ptr_t;
  key           : array [entry_t] of key_t;
  head          : array [bucket_t] of head_t;
  abuffer       : array [bank_t] of 0..BUFFER_DEPTH;
  bbuffer       : array [bank_t] of 0..BUFFER_DEPTH;

  -- window front, chain registers, dead map
  window        : array [0..1] of ptr_t;
  window_depth  : 1..2;
  chain_head    : ptr_t;
  chain_end     : ptr_t;
  dead          : array [entry_t] of boolean;
  slot          : array [slot_id_t] of slot_t;
  retire        : array [place_t] of ptr_t;
  allocated     : array [entry_t] of boolean;
  seq           : array [entry_t] of seq_t;
  next_seq      : seq_t;

  -- command input
  gap           : boolean;
  inserts_sent  : 0..INSERTS;
  posts_sent    : 0..POSTS;

  -- insertion
  insert_stage  : insert_stage_t;
  insert_entry  : entry_t;
  insert_key    : key_t;
  insert_head   : head_t;

  -- post, walk and walk take-out
  post_stage    : post_stage_t;
  post_pattern  : pattern_t;
  post_stamp    : seq_t;
  post_head     : head_t;
  expected      : ptr_t;
  select        : select_t;
  select_entry  : ptr_t;
  walk_addr     : ptr_t;
  walk_data     : ptr_t;
  walk_next     : ptr_t;
  walk_seq      : seq_t;
  walk_pred     : ptr_t;
  walk_pred_word : arrival_t;
  take_valid    : boolean;
  take_entry    : entry_t;
  take_next     : entry_t;
  take_pred     : ptr_t;
  take_word     : arrival_t;

  -- exact unlink request
  unlink_valid  : boolean;
  unlink_entry  : entry_t;
  unlink_pred   : ptr_t;
  unlink_next   : ptr_t;
  unlink_head   : head_t;

  -- engine for won entries
  engine_stage  : engine_stage_t;
  engine_slot   : slot_id_t;
  engine_entry  : entry_t;
  engine_head   : head_t;
  engine_addr   : ptr_t;
  engine_data   : ptr_t;
  engine_word   : ptr_t;
  engine_pred   : ptr_t;
  engine_next   : ptr_t;

  -- refill
  refill_stage  : refill_stage_t;
  refill_entry  : entry_t;
  refill_word   : arrival_t;

  -- background pass
  pass_active   : boolean;
  pass_addr     : ptr_t;
  pass_data     : ptr_t;
  pass_word     : arrival_t;
  pass_pred     : ptr_t;
  pass_pred_word : arrival_t;
  pass_take     : ptr_t;
  pass_take_next : entry_t;

  -- reference
  ref_stored    : array [entry_t] of boolean;
  in_chain      : array [entry_t] of boolean;
  in_bucket     : array [entry_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function bucket_of (k : key_t) : bucket_t;
begin
  if k = 1 then return 1; else return 0; end;
end;

function bank_of (e : entry_t) : bank_t;
begin
  return e % 2;
end;

function matches (p : pattern_t; k : key_t) : boolean;
begin
  if p <= 2 then return p = k; end;
  if p = 3 then return true; end;
  return k != 1;
end;

-- Arrival word as the list holds it: the chain end's word lives in the
-- chain-end register.
function arrival_now (e : entry_t) : arrival_t;
var w : arrival_t;
begin
  if e = chain_end then
    w.next := e;
    w.seq := seq[e];
    return w;
  end;
  return aword[e];
end;

-- Arrival word as a read returns it, with or without bypass 2.
function arrival_read (e : entry_t) : arrival_t;
begin
  if END_BYPASS then return arrival_now(e); end;
  return aword[e];
end;

function in_window (e : entry_t) : boolean;
begin
  return window[0] = e | window[1] = e;
end;

function window_count () : 0..2;
var count : 0..2;
begin
  count := 0;
  for i := 0 to 1 do
    if window[i] != NIL then count := count + 1; end;
  end;
  return count;
end;

function slot_of (e : entry_t) : ptr_t;
begin
  for s : slot_id_t do
    if slot[s].state != S_FREE & slot[s].entry = e then return s; end;
  end;
  return NIL;
end;

function slot_state (e : entry_t) : slot_state_t;
begin
  for s : slot_id_t do
    if slot[s].state != S_FREE & slot[s].entry = e then return slot[s].state; end;
  end;
  return S_FREE;
end;

-- A dead entry without a slot has had its slot retire after its unlink.
function unlink_written (e : entry_t) : boolean;
begin
  return slot_state(e) = S_WRITTEN | (dead[e] & slot_state(e) = S_FREE);
end;

function free_slots () : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : slot_id_t do
    if slot[s].state = S_FREE then count := count + 1; end;
  end;
  return count;
end;

function held_pending () : boolean;
begin
  for s : slot_id_t do
    if slot[s].state = S_HELD then return true; end;
  end;
  return false;
end;

-- Live entries that are not in the window lie in the chain.
function chain_live () : boolean;
begin
  for e : entry_t do
    if in_chain[e] & !dead[e] then return true; end;
  end;
  return false;
end;

function dead_linked () : boolean;
begin
  for e : entry_t do
    if in_chain[e] & dead[e] then return true; end;
  end;
  return false;
end;

function walk_busy () : boolean;
begin
  return (post_stage = P_SELECT & select = SEL_WALK) |
         (post_stage = P_WALK & post_pattern >= 3) | take_valid;
end;

-- An entry is out when it has left a list and waits to be freed.
function is_out (e : ptr_t) : boolean;
begin
  if e = NIL then return false; end;
  for s : slot_id_t do
    if slot[s].state != S_FREE & slot[s].entry = e &
       (slot[s].state = S_WRITTEN | !slot[s].linked) & !in_window(e) then
      return true;
    end;
  end;
  for p : place_t do
    if retire[p] = e then return true; end;
  end;
  return false;
end;

function walk_names_out () : boolean;
begin
  return is_out(walk_addr) | is_out(walk_data) |
         is_out(engine_addr) | is_out(engine_data);
end;

-- Every unit address, held link and register that can still be used
function named (e : entry_t) : boolean;
begin
  if walk_addr = e | walk_data = e | walk_pred = e then return true; end;
  if walk_data != NIL & walk_next = e then return true; end;
  if take_valid & (take_entry = e | take_next = e | take_pred = e) then return true; end;
  if unlink_valid & (unlink_entry = e | unlink_pred = e | unlink_next = e) then return true; end;
  if engine_stage != E_IDLE &
     (engine_entry = e | engine_addr = e | engine_data = e | engine_pred = e |
      engine_next = e) then return true; end;
  if engine_data != NIL & engine_word = e then return true; end;
  if refill_stage != R_IDLE & (refill_entry = e | refill_word.next = e) then return true; end;
  if pass_active & (pass_addr = e | pass_data = e | pass_pred = e) then return true; end;
  if pass_data != NIL & pass_word.next = e then return true; end;
  if pass_take = e | (pass_take != NIL & pass_take_next = e) then return true; end;
  if chain_head = e | chain_end = e | in_window(e) then return true; end;
  return false;
end;

function oldest_eligible (p : pattern_t; stamp : seq_t) : ptr_t;
var best : ptr_t;
begin
  best := NIL;
  for e : entry_t do
    if ref_stored[e] & seq[e] < stamp & matches(p, key[e]) then
      if best = NIL then
        best := e;
      elsif seq[e] < seq[best] then
        best := e;
      end;
    end;
  end;
  return best;
end;

-- The chain and every bucket list hold exactly their entries in arrival
-- order, and the heads and the chain end name their ends.
function lists_consistent () : boolean;
var at    : ptr_t;
    prev  : ptr_t;
    seen  : 0..ENTRIES;
    want  : 0..ENTRIES;
    word  : arrival_t;
begin
  want := 0;
  for e : entry_t do
    if in_chain[e] then want := want + 1; end;
  end;
  at := chain_head;
  prev := NIL;
  seen := 0;
  while at != NIL & seen < want do
    if !in_chain[at] then return false; end;
    if prev != NIL then
      if seq[at] <= seq[prev] then return false; end;
    end;
    seen := seen + 1;
    prev := at;
    word := arrival_now(at);
    if word.next = at then at := NIL; else at := word.next; end;
  end;
  if at != NIL | seen != want | chain_end != prev then return false; end;

  for b : bucket_t do
    want := 0;
    for e : entry_t do
      if in_bucket[e] & bucket_of(key[e]) = b then want := want + 1; end;
    end;
    if head[b].in_use then at := head[b].first; else at := NIL; end;
    prev := NIL;
    seen := 0;
    while at != NIL & seen < want do
      if !in_bucket[at] | bucket_of(key[at]) != b then return false; end;
      if prev != NIL then
        if seq[at] <= seq[prev] then return false; end;
      end;
      seen := seen + 1;
      prev := at;
      at := bnext[at];
    end;
    if at != NIL | seen != want then return false; end;
    if want > 0 & head[b].last != prev then return false; end;
  end;
  return true;
end;

function quiet () : boolean;
begin
  return insert_stage = I_IDLE & post_stage = P_IDLE & !unlink_valid &
         engine_stage = E_IDLE & !take_valid & !held_pending() &
         forall s : slot_id_t do slot[s].state != S_WON end;
end;

-- ----------------------------------------------------------------------------
-- Held copies
-- ----------------------------------------------------------------------------

-- Bypass 3: every held word follows every commit to it.
procedure follow_arrival (e : entry_t; w : arrival_t);
begin
  if !FOLLOW_RULE then return; end;
  if walk_data = e & post_pattern >= 3 then walk_next := w.next; end;
  if walk_pred = e then walk_pred_word := w; end;
  if take_valid & take_pred = e then take_word := w; end;
  if take_valid & take_entry = e then take_next := w.next; end;
  if refill_stage != R_IDLE & refill_entry = e then refill_word := w; end;
  if pass_data = e then pass_word := w; end;
  if pass_pred = e then pass_pred_word := w; end;
  if pass_take = e then pass_take_next := w.next; end;
end;

procedure follow_bucket (e : entry_t; n : ptr_t);
begin
  if !FOLLOW_RULE then return; end;
  if walk_data = e & post_pattern <= 2 then walk_next := n; end;
  if unlink_valid & unlink_entry = e then unlink_next := n; end;
  if engine_stage != E_IDLE & engine_entry = e then engine_next := n; end;
  if engine_data = e then engine_word := n; end;
end;

procedure follow_head (b : bucket_t);
begin
  if !FOLLOW_RULE then return; end;
  if insert_stage = I_COMMIT & bucket_of(insert_key) = b then insert_head := head[b]; end;
  if post_stage = P_WALK & post_pattern <= 2 then
    if bucket_of(post_pattern) = b then post_head := head[b]; end;
  end;
  if unlink_valid & bucket_of(key[unlink_entry]) = b then unlink_head := head[b]; end;
  if (engine_stage = E_FIRST | engine_stage = E_WALK | engine_stage = E_COMMIT) &
     bucket_of(key[engine_entry]) = b then
    engine_head := head[b];
  end;
end;

-- Bypass 6: a held bucket predecessor that leaves its bucket is replaced by
-- its own predecessor.
procedure follow_pred (gone : entry_t; pred : ptr_t);
begin
  if !PRED_RULE then return; end;
  if unlink_valid & unlink_pred = gone then unlink_pred := pred; end;
  if engine_stage != E_IDLE & engine_pred = gone then engine_pred := pred; end;
  if post_stage = P_WALK & post_pattern <= 2 & walk_pred = gone then walk_pred := pred; end;
end;

procedure write_arrival (e : entry_t; w : arrival_t);
begin
  aword[e] := w;
  assert abuffer[bank_of(e)] < BUFFER_DEPTH "arrival write buffer overflow";
  abuffer[bank_of(e)] := abuffer[bank_of(e)] + 1;
  follow_arrival(e, w);
end;

procedure write_bucket (e : entry_t; n : ptr_t);
begin
  bnext[e] := n;
  assert bbuffer[bank_of(e)] < BUFFER_DEPTH "bucket write buffer overflow";
  bbuffer[bank_of(e)] := bbuffer[bank_of(e)] + 1;
  follow_bucket(e, n);
end;

procedure write_head (b : bucket_t; h : head_t; held : head_t);
begin
  assert held.in_use = head[b].in_use &
         (!held.in_use | (held.first = head[b].first & held.last = head[b].last))
         "head word written from a stale copy";
  head[b] := h;
  follow_head(b);
end;

procedure window_append (e : entry_t);
begin
  assert window_count() < window_depth "window overflow";
  if window[0] = NIL then window[0] := e; else window[1] := e; end;
end;

procedure window_remove (e : entry_t);
begin
  if window[0] = e then
    window[0] := window[1];
    window[1] := NIL;
  elsif window[1] = e then
    window[1] := NIL;
  end;
end;

function retire_room (e : entry_t) : boolean;
begin
  if slot_of(e) != NIL then return true; end;
  return retire[0] = NIL | retire[1] = NIL;
end;

procedure take_out (e : entry_t);
var s : ptr_t;
begin
  in_chain[e] := false;
  s := slot_of(e);
  if s != NIL then
    slot[s].linked := false;
  elsif retire[0] = NIL then
    retire[0] := e;
  else
    assert retire[1] = NIL "retire places overflow";
    retire[1] := e;
  end;
end;

procedure drop_pass ();
begin
  pass_active := false;
  pass_addr := NIL;
  pass_data := NIL;
  undefine pass_word;
  pass_pred := NIL;
  undefine pass_pred_word;
  pass_take := NIL;
  undefine pass_take_next;
end;

-- A chain head that moves off an entry of the pass drops the pass (stall 7).
procedure chain_head_moved (old : entry_t);
begin
  if PASS_DROP & pass_active &
     (pass_pred = old | pass_addr = old | pass_data = old | pass_take = old) then
    drop_pass();
  end;
end;

-- Bucket unlink from held copies (table of section 4.2)
procedure bucket_unlink (d : entry_t; pred : ptr_t; next : ptr_t; held : head_t);
var b : bucket_t;
    h : head_t;
begin
  b := bucket_of(key[d]);
  h := held;
  if held.first = d & held.last = d then
    h.in_use := false;
    undefine h.first;
    undefine h.last;
    write_head(b, h, held);
  elsif held.first = d then
    assert next != NIL "first entry unlinked with no next";
    h.first := next;
    write_head(b, h, held);
  else
    assert pred != NIL "bucket predecessor lost";
    write_bucket(pred, next);
    if held.last = d then
      h.last := pred;
      write_head(b, h, held);
    end;
  end;
  in_bucket[d] := false;
  follow_pred(d, pred);
end;

-- A decided entry leaves the window or is marked in the chain.
procedure leave_arrival (d : entry_t; s : slot_id_t);
begin
  if in_window(d) then
    window_remove(d);
    slot[s].linked := false;
  else
    assert in_chain[d] "matched entry in no list";
    dead[d] := true;
    slot[s].linked := true;
  end;
end;

procedure free_entry (e : entry_t);
begin
  assert allocated[e] "entry freed twice";
  assert !in_chain[e] & !in_bucket[e] & !in_window(e) "entry freed while linked";
  assert !named(e) "entry freed while a unit names it";
  allocated[e] := false;
  dead[e] := false;
end;

-- ----------------------------------------------------------------------------
-- Start states: four or five stored entries, every choice of keys, window
-- depth and dead chain entries
-- ----------------------------------------------------------------------------

ruleset k0 : key_t; k1 : key_t; k2 : key_t; k3 : key_t; depth : 1..2;
        dead1 : boolean; dead2 : boolean; dead3 : boolean; stored : 4..5 do
  startstate "stored"
  var last : array [bucket_t] of ptr_t;
      k    : key_t;
      swap : boolean;
      seen : boolean;
  begin
    -- Keys 0 and 2 are alike for every post, so the first of them stored
    -- is made key 0.
    seen := false;
    swap := false;
    for e : 0..3 do
      switch e
      case 0: k := k0;
      case 1: k := k1;
      case 2: k := k2;
      else k := k3;
      end;
      if !seen & k != 1 & e < stored &
         !(e >= depth & ((e = 1 & dead1) | (e = 2 & dead2) | (e = 3 & dead3))) then
        seen := true;
        swap := k = 2;
      end;
    end;

    for b : bucket_t do
      last[b] := NIL;
      undefine head[b];
      head[b].in_use := false;
    end;
    for e : entry_t do
      switch e
      case 0: k := k0;
      case 1: k := k1;
      case 2: k := k2;
      case 3: k := k3;
      else k := 0;
      end;
      allocated[e] := e < stored;
      seq[e] := e;
      dead[e] := e >= depth &
                 ((e = 1 & dead1) | (e = 2 & dead2) | (e = 3 & dead3));
      if swap & k != 1 then k := 2 - k; end;
      if dead[e] | e >= stored then key[e] := 0; else key[e] := k; end;
      ref_stored[e] := !dead[e] & e < stored;
      in_chain[e] := e >= depth & e < stored;
      in_bucket[e] := !dead[e] & e < stored;
      if e >= depth & e < stored - 1 then
        aword[e].next := e + 1;
        aword[e].seq := e;
      else
        -- never written, the register or the window holds the word
        aword[e].next := 0;
        aword[e].seq := 0;
      end;
      bnext[e] := NIL;
      if in_bucket[e] then
        if last[bucket_of(key[e])] = NIL then
          head[bucket_of(key[e])].first := e;
          head[bucket_of(key[e])].in_use := true;
        else
          bnext[last[bucket_of(key[e])]] := e;
        end;
        last[bucket_of(key[e])] := e;
        head[bucket_of(key[e])].last := e;
      end;
    end;
    for b : bank_t do
      abuffer[b] := 0;
      bbuffer[b] := 0;
    end;

    window_depth := depth;
    window[0] := 0;
    if depth = 2 then window[1] := 1; else window[1] := NIL; end;
    chain_head := depth;
    chain_end := stored - 1;
    for s : slot_id_t do
      slot[s].state := S_FREE;
      undefine slot[s].entry;
      slot[s].released := false;
      slot[s].linked := false;
    end;
    for p : place_t do retire[p] := NIL; end;
    next_seq := stored;

    gap := false;
    inserts_sent := 0;
    posts_sent := 0;

    insert_stage := I_IDLE;
    undefine insert_entry;
    undefine insert_key;
    undefine insert_head;

    post_stage := P_IDLE;
    undefine post_pattern;
    undefine post_stamp;
    undefine post_head;
    expected := NIL;
    undefine select;
    select_entry := NIL;
    walk_addr := NIL;
    walk_data := NIL;
    undefine walk_next;
    undefine walk_seq;
    walk_pred := NIL;
    undefine walk_pred_word;
    take_valid := false;
    undefine take_entry;
    undefine take_next;
    take_pred := NIL;
    undefine take_word;

    unlink_valid := false;
    undefine unlink_entry;
    unlink_pred := NIL;
    unlink_next := NIL;
    undefine unlink_head;

    engine_stage := E_IDLE;
    undefine engine_slot;
    undefine engine_entry;
    undefine engine_head;
    engine_addr := NIL;
    engine_data := NIL;
    undefine engine_word;
    engine_pred := NIL;
    engine_next := NIL;

    refill_stage := R_IDLE;
    undefine refill_entry;
    undefine refill_word;

    drop_pass();
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- choice 0 is an idle input, 1 to 3 insert key choice-1, 4 to 8 post
-- pattern choice-4. event 1 and 2 decide the held entry (win, loss), event
-- 3 releases the first matched slot not yet released.
ruleset choice : 0..8; event : 0..3 do
  rule "cycle"
    (choice = 0 | !gap) &
    (choice = 0 | choice > 3 |
     (inserts_sent < INSERTS & insert_stage = I_IDLE &
      exists e : entry_t do !allocated[e] end)) &
    (choice < 4 |
     (posts_sent < POSTS & post_stage = P_IDLE & insert_stage = I_IDLE &
      !held_pending() & free_slots() >= 2)) &
    (event = 0 | event = 3 | held_pending()) &
    (event != 3 | exists s : slot_id_t do
       (slot[s].state = S_UNLINK | slot[s].state = S_WON | slot[s].state = S_WRITTEN) &
       !slot[s].released end)
  ==>
  var committed    : boolean;
      word         : arrival_t;
      h            : head_t;
      n            : entry_t;
      at           : ptr_t;
      found        : ptr_t;
      stop         : boolean;
      skip         : boolean;
      s            : ptr_t;
      b            : bucket_t;
      old          : entry_t;
      is_end       : boolean;
      compare_head : ptr_t;
      compare_found : ptr_t;
      compare_walk : boolean;
      arrival_busy : array [bank_t] of boolean;
      bucket_busy  : array [bank_t] of boolean;
      head_busy    : boolean;
      named_out    : boolean;
      link         : ptr_t;
  begin
    -- ------------------------------------------------------------------------
    -- Window compare on the flops of this cycle
    -- ------------------------------------------------------------------------

    compare_found := NIL;
    compare_walk := false;
    compare_head := NIL;
    if post_stage = P_COMPARE then
      for i := 0 to 1 do
        at := window[i];
        if compare_found = NIL & at != NIL then
          if slot_state(at) = S_FREE & seq[at] < post_stamp &
             matches(post_pattern, key[at]) then
            compare_found := at;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Commit, one a cycle
    -- ------------------------------------------------------------------------

    committed := false;

    -- exact unlink
    if unlink_valid then
      committed := true;
      s := slot_of(unlink_entry);
      bucket_unlink(unlink_entry, unlink_pred, unlink_next, unlink_head);
      leave_arrival(unlink_entry, s);
      slot[s].state := S_WRITTEN;
      unlink_valid := false;
      undefine unlink_entry;
      unlink_pred := NIL;
      unlink_next := NIL;
      undefine unlink_head;
    end;

    -- engine commit
    if !committed & engine_stage = E_COMMIT then
      committed := true;
      bucket_unlink(engine_entry, engine_pred, engine_next, engine_head);
      slot[engine_slot].state := S_WRITTEN;
      engine_stage := E_IDLE;
      undefine engine_slot;
      undefine engine_entry;
      undefine engine_head;
      engine_addr := NIL;
      engine_data := NIL;
      undefine engine_word;
      engine_pred := NIL;
      engine_next := NIL;
    end;

    -- insertion
    if !committed & insert_stage = I_COMMIT then
      committed := true;
      n := insert_entry;
      b := bucket_of(insert_key);
      key[n] := insert_key;
      seq[n] := next_seq;
      next_seq := next_seq + 1;
      allocated[n] := true;
      ref_stored[n] := true;
      in_bucket[n] := true;
      write_bucket(n, NIL);
      h := insert_head;
      if insert_head.in_use then
        write_bucket(insert_head.last, n);
        h.last := n;
      else
        h.first := n;
        h.last := n;
        h.in_use := true;
      end;
      write_head(b, h, insert_head);

      if !chain_live() & window_count() < window_depth then
        window_append(n);
      elsif chain_end = NIL then
        chain_head := n;
        chain_end := n;
        in_chain[n] := true;
      else
        word.next := n;
        word.seq := seq[chain_end];
        old := chain_end;
        chain_end := n;
        write_arrival(old, word);
        in_chain[n] := true;
      end;
      insert_stage := I_IDLE;
      undefine insert_entry;
      undefine insert_key;
      undefine insert_head;
    end;

    -- Refill, held back during a walk beyond the window (stall 12) and in a
    -- compare cycle, and dropped once the chain head has moved off its entry
    -- (stall 8)
    if !committed & refill_stage = R_COMMIT & !(WALK_STOP & walk_busy()) &
       !(COMPARE_HOLD & post_stage = P_COMPARE) then
      if REFILL_RULE & chain_head != refill_entry then
        refill_stage := R_IDLE;
        undefine refill_entry;
        undefine refill_word;
      elsif !dead[refill_entry] | retire_room(refill_entry) then
        committed := true;
        old := refill_entry;
        is_end := refill_word.next = old;
        if is_end then
          chain_head := NIL;
          chain_end := NIL;
        else
          chain_head := refill_word.next;
        end;
        if dead[old] then
          take_out(old);
        else
          in_chain[old] := false;
          window_append(old);
        end;
        chain_head_moved(old);
        refill_stage := R_IDLE;
        undefine refill_entry;
        undefine refill_word;
      end;
    end;

    -- Walk take-out, with its own predecessor kept from the request. Stall 6
    -- drops it, leaving the entry dead, once that word no longer names it.
    if !committed & take_valid & retire_room(take_entry) then
      if take_pred = NIL then
        stop := chain_head = take_entry;
      else
        stop := take_word.next = take_entry;
      end;
      if TAKEOUT_RULE & !stop then
        take_valid := false;
        undefine take_entry;
        undefine take_next;
        take_pred := NIL;
        undefine take_word;
      elsif take_pred != NIL & TAKEOUT_RULE & abuffer[bank_of(take_pred)] >= 2 then
        -- predecessor's buffer busy, wait
      else
        -- a take-out that names an entry of the pass drops the pass (stall 7)
        if PASS_DROP & pass_active &
           (pass_pred = take_entry | pass_addr = take_entry |
            pass_data = take_entry | pass_take = take_entry |
            (take_pred != NIL & (pass_pred = take_pred | pass_addr = take_pred |
                                 pass_data = take_pred | pass_take = take_pred))) then
          drop_pass();
        end;
        committed := true;
        old := take_entry;
        if take_pred = NIL then
          if chain_end = old then
            chain_head := NIL;
            chain_end := NIL;
          else
            chain_head := take_next;
          end;
          chain_head_moved(old);
        else
          assert take_word.next = aword[take_pred].next &
                 take_word.seq = aword[take_pred].seq &
                 take_pred != chain_end
                 "take-out written from a stale predecessor word";
          if chain_end = old then
            chain_end := take_pred;
            follow_arrival(take_pred, arrival_now(take_pred));
          else
            word := take_word;
            word.next := take_next;
            write_arrival(take_pred, word);
          end;
        end;
        take_out(old);
        take_valid := false;
        undefine take_entry;
        undefine take_next;
        take_pred := NIL;
        undefine take_word;
      end;
    end;

    -- pass take-out
    if !committed & pass_take != NIL & !(WALK_STOP & walk_busy()) &
       retire_room(pass_take) then
      if TAKEOUT_RULE & pass_pred_word.next != pass_take then
        pass_take := NIL;
        undefine pass_take_next;
        if pass_addr = NIL & pass_data = NIL then drop_pass(); end;
      elsif !TAKEOUT_RULE | abuffer[bank_of(pass_pred)] < 2 then
        committed := true;
        old := pass_take;
        assert pass_pred_word.next = aword[pass_pred].next &
               pass_pred_word.seq = aword[pass_pred].seq &
               pass_pred != chain_end
               "take-out written from a stale predecessor word";
        if chain_end = old then
          chain_end := pass_pred;
          follow_arrival(pass_pred, arrival_now(pass_pred));
        else
          word := pass_pred_word;
          word.next := pass_take_next;
          write_arrival(pass_pred, word);
        end;
        take_out(old);
        pass_take := NIL;
        undefine pass_take_next;
        if pass_addr = NIL & pass_data = NIL then drop_pass(); end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Data stages
    -- ------------------------------------------------------------------------

    -- select, one cycle after the compare
    if post_stage = P_SELECT then
      if select = SEL_FOUND then
        assert select_entry = expected "post did not get the oldest eligible header";
        s := NIL;
        for i : slot_id_t do
          if s = NIL & slot[i].state = S_FREE then s := i; end;
        end;
        slot[s].state := S_HELD;
        slot[s].entry := select_entry;
        slot[s].released := false;
        slot[s].linked := false;
        post_stage := P_IDLE;
      elsif select = SEL_NONE then
        assert expected = NIL "post missed an eligible header";
        post_stage := P_IDLE;
      else
        -- the refill drops its read, while the pass only stops (stall 12)
        if REFILL_DROP then
          refill_stage := R_IDLE;
          undefine refill_entry;
          undefine refill_word;
        end;
        walk_addr := select_entry;
        walk_pred := NIL;
        post_stage := P_WALK;
      end;
      undefine select;
      select_entry := NIL;
    end;

    -- walk compare stage
    if post_stage = P_WALK & walk_data != NIL then
      at := walk_data;
      link := walk_next;
      found := NIL;
      stop := false;
      if post_pattern <= 2 then
        skip := dead[at] | slot_state(at) = S_UNLINK | slot_state(at) = S_WRITTEN |
                slot_state(at) = S_WON;
        if walk_seq >= post_stamp then
          stop := true;
        elsif !skip & matches(post_pattern, key[at]) then
          stop := true;
          found := at;
        else
          if !unlink_written(at) then walk_pred := at; end;
          if walk_next = NIL then stop := true; else walk_addr := walk_next; end;
        end;
      else
        is_end := walk_next = at;
        if dead[at] then
          if !take_valid then
            take_valid := true;
            take_entry := at;
            take_next := walk_next;
            take_pred := walk_pred;
            if walk_pred != NIL then take_word := walk_pred_word; end;
          elsif KEPT_DEAD then
            -- a dead entry left linked is the word before the next one
            walk_pred := at;
            walk_pred_word.next := walk_next;
            walk_pred_word.seq := walk_seq;
          end;
          if is_end then stop := true; else walk_addr := walk_next; end;
        elsif walk_seq >= post_stamp then
          stop := true;
        elsif slot_state(at) = S_FREE & matches(post_pattern, key[at]) then
          stop := true;
          found := at;
        else
          walk_pred := at;
          walk_pred_word.next := walk_next;
          walk_pred_word.seq := walk_seq;
          if is_end then stop := true; else walk_addr := walk_next; end;
        end;
      end;
      walk_data := NIL;
      undefine walk_next;
      undefine walk_seq;

      if stop then
        assert found = expected "post did not get the oldest eligible header";
        if found != NIL then
          assert !dead[found] & slot_state(found) = S_FREE "header matched twice";
          s := NIL;
          for i : slot_id_t do
            if s = NIL & slot[i].state = S_FREE then s := i; end;
          end;
          slot[s].entry := found;
          slot[s].released := false;
          slot[s].linked := false;
          if post_pattern <= 2 then
            slot[s].state := S_UNLINK;
            ref_stored[found] := false;
            unlink_valid := true;
            unlink_entry := found;
            unlink_pred := walk_pred;
            unlink_next := link;
            unlink_head := post_head;
          else
            slot[s].state := S_HELD;
          end;
        end;
        post_stage := P_IDLE;
        undefine post_pattern;
        undefine post_stamp;
        undefine post_head;
        expected := NIL;
        walk_addr := NIL;
        walk_pred := NIL;
        undefine walk_pred_word;
      end;
    end;

    -- engine data
    if engine_stage = E_FIRST then
      h := engine_head;
      n := engine_entry;
      assert h.in_use "won entry's bucket is empty";
      engine_pred := NIL;
      if h.first = n & h.last = n then
        engine_next := NIL;
        engine_stage := E_COMMIT;
      elsif h.first = n then
        engine_addr := n;
        engine_stage := E_WALK;
      else
        engine_addr := h.first;
        engine_stage := E_WALK;
      end;
    elsif engine_stage = E_WALK & engine_data != NIL then
      at := engine_data;
      n := engine_entry;
      if at = n then
        engine_next := engine_word;
        engine_stage := E_COMMIT;
      else
        if !unlink_written(at) then engine_pred := at; end;
        if engine_word = n then
          if engine_head.last = n then
            engine_next := NIL;
            engine_stage := E_COMMIT;
          else
            engine_addr := n;
          end;
        else
          assert engine_word != NIL "engine did not find its entry";
          engine_addr := engine_word;
        end;
      end;
      engine_data := NIL;
      undefine engine_word;
    end;

    -- pass data
    if pass_data != NIL then
      at := pass_data;
      is_end := pass_word.next = at;
      if dead[at] then
        if pass_pred != NIL & pass_take = NIL then
          pass_take := at;
          pass_take_next := pass_word.next;
        end;
      else
        pass_pred := at;
        pass_pred_word := pass_word;
      end;
      if is_end then pass_addr := NIL; else pass_addr := pass_word.next; end;
      pass_data := NIL;
      undefine pass_word;
      if pass_addr = NIL & pass_take = NIL then drop_pass(); end;
    end;

    -- refill data, commit requested for the next cycle
    if refill_stage = R_DATA then refill_stage := R_COMMIT; end;

    -- Compare results are registered for the select. The walk sees a refill
    -- commit of the compare cycle and starts from the chain head that it
    -- leaves, while the window compare used the flops.
    if post_stage = P_COMPARE then
      compare_walk := compare_found = NIL & chain_live();
      compare_head := chain_head;
      if compare_found != NIL then
        select := SEL_FOUND;
        select_entry := compare_found;
      elsif compare_walk then
        select := SEL_WALK;
        select_entry := compare_head;
      else
        select := SEL_NONE;
        select_entry := NIL;
      end;
      post_stage := P_SELECT;
    end;

    -- ------------------------------------------------------------------------
    -- Ports
    -- ------------------------------------------------------------------------

    -- full buffers first (3 of 4), then walk, engine and refill reads, then
    -- buffers of two, pass reads and single writes
    for i : bank_t do
      arrival_busy[i] := false;
      bucket_busy[i] := false;
      if abuffer[i] >= 3 then abuffer[i] := abuffer[i] - 1; arrival_busy[i] := true; end;
      if bbuffer[i] >= 3 then bbuffer[i] := bbuffer[i] - 1; bucket_busy[i] := true; end;
    end;

    if post_stage = P_WALK & walk_addr != NIL then
      at := walk_addr;
      if !arrival_busy[bank_of(at)] & (post_pattern >= 3 | !bucket_busy[bank_of(at)]) then
        arrival_busy[bank_of(at)] := true;
        word := arrival_read(at);
        walk_data := at;
        if post_pattern <= 2 then
          bucket_busy[bank_of(at)] := true;
          walk_next := bnext[at];
          if in_window(at) then walk_seq := seq[at]; else walk_seq := word.seq; end;
        else
          walk_next := word.next;
          walk_seq := word.seq;
        end;
        walk_addr := NIL;
      end;
    end;

    if engine_stage = E_WALK & engine_addr != NIL then
      at := engine_addr;
      if !bucket_busy[bank_of(at)] then
        bucket_busy[bank_of(at)] := true;
        engine_data := at;
        engine_word := bnext[at];
        engine_addr := NIL;
      end;
    end;

    if refill_stage = R_IDLE & !(WALK_STOP & walk_busy()) & chain_head != NIL then
      at := chain_head;
      if (dead[at] | window_count() < window_depth) & !arrival_busy[bank_of(at)] then
        arrival_busy[bank_of(at)] := true;
        refill_stage := R_DATA;
        refill_entry := at;
        refill_word := arrival_read(at);
      end;
    end;

    for i : bank_t do
      if abuffer[i] >= 2 & !arrival_busy[i] then abuffer[i] := abuffer[i] - 1; arrival_busy[i] := true; end;
      if bbuffer[i] >= 2 & !bucket_busy[i] then bbuffer[i] := bbuffer[i] - 1; bucket_busy[i] := true; end;
    end;

    if !pass_active & dead_linked() & chain_head != NIL & !(WALK_STOP & walk_busy()) then
      if !dead[chain_head] then
        pass_active := true;
        pass_addr := chain_head;
        pass_pred := NIL;
      end;
    end;
    if pass_active & pass_addr != NIL & pass_take = NIL & !(WALK_STOP & walk_busy()) then
      at := pass_addr;
      if !arrival_busy[bank_of(at)] then
        arrival_busy[bank_of(at)] := true;
        pass_data := at;
        pass_word := arrival_read(at);
        pass_addr := NIL;
      end;
    end;

    for i : bank_t do
      if abuffer[i] >= 1 & !arrival_busy[i] then abuffer[i] := abuffer[i] - 1; end;
      if bbuffer[i] >= 1 & !bucket_busy[i] then bbuffer[i] := bbuffer[i] - 1; end;
    end;

    -- head port, one read a cycle: engine, post, insertion
    head_busy := false;
    if engine_stage = E_HEAD then
      head_busy := true;
      engine_head := head[bucket_of(key[engine_entry])];
      engine_stage := E_FIRST;
    end;
    if !head_busy & post_stage = P_HEAD then
      head_busy := true;
      b := bucket_of(post_pattern);
      if head[b].in_use then
        post_head := head[b];
        walk_addr := head[b].first;
        walk_pred := NIL;
        post_stage := P_WALK;
      else
        assert expected = NIL "post missed an eligible header";
        post_stage := P_IDLE;
        undefine post_pattern;
        undefine post_stamp;
        expected := NIL;
      end;
    end;
    if !head_busy & insert_stage = I_READ then
      insert_head := head[bucket_of(insert_key)];
      insert_stage := I_COMMIT;
    end;

    -- ------------------------------------------------------------------------
    -- Decisions, releases and freeing
    -- ------------------------------------------------------------------------

    if event = 1 | event = 2 then
      for i : slot_id_t do
        if slot[i].state = S_HELD then
          if event = 1 then
            slot[i].state := S_WON;
            ref_stored[slot[i].entry] := false;
            leave_arrival(slot[i].entry, i);
          else
            slot[i].state := S_FREE;
            undefine slot[i].entry;
            slot[i].released := false;
            slot[i].linked := false;
          end;
        end;
      end;
    end;

    if event = 3 then
      s := NIL;
      for i : slot_id_t do
        if s = NIL & slot[i].state != S_FREE & slot[i].state != S_HELD & !slot[i].released then
          s := i;
        end;
      end;
      slot[s].released := true;
    end;

    if engine_stage = E_IDLE then
      for i : slot_id_t do
        if engine_stage = E_IDLE & slot[i].state = S_WON then
          slot[i].state := S_UNLINK;
          engine_stage := E_HEAD;
          engine_slot := i;
          engine_entry := slot[i].entry;
          engine_pred := NIL;
          engine_next := NIL;
        end;
      end;
    end;

    -- no entry is freed while a walk or engine names an out entry (stall 11)
    named_out := FREE_RULE & walk_names_out();
    for i : slot_id_t do
      if slot[i].state = S_WRITTEN & slot[i].released then
        if slot[i].linked then
          slot[i].state := S_FREE;
          undefine slot[i].entry;
          slot[i].released := false;
          slot[i].linked := false;
        elsif !named_out then
          free_entry(slot[i].entry);
          slot[i].state := S_FREE;
          undefine slot[i].entry;
          slot[i].released := false;
        end;
      end;
    end;
    for p : place_t do
      if retire[p] != NIL & !named_out then
        free_entry(retire[p]);
        retire[p] := NIL;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Commands, one every two cycles at most
    -- ------------------------------------------------------------------------

    gap := choice != 0;
    if choice >= 1 & choice <= 3 then
      at := NIL;
      for e : entry_t do
        if at = NIL & !allocated[e] then at := e; end;
      end;
      allocated[at] := true;
      insert_entry := at;
      insert_key := choice - 1;
      insert_stage := I_READ;
      inserts_sent := inserts_sent + 1;
    elsif choice >= 4 then
      post_pattern := choice - 4;
      post_stamp := next_seq;
      expected := oldest_eligible(post_pattern, post_stamp);
      if post_pattern <= 2 then post_stage := P_HEAD; else post_stage := P_COMPARE; end;
      posts_sent := posts_sent + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "lists consistent"
  lists_consistent();

invariant "no header lost"
  forall e : entry_t do
    ref_stored[e] -> allocated[e] & !dead[e] & in_bucket[e] & (in_window(e) | in_chain[e])
  end;

invariant "window older than the live chain"
  forall i : 0..1 do forall e : entry_t do
    (window[i] != NIL & in_chain[e] & !dead[e]) -> seq[window[i]] < seq[e]
  end end;

liveness "pipeline drains"
  quiet();

liveness "dead entries leave the chain"
  !dead_linked();
