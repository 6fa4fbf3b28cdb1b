-- ============================================================================
-- umq_list_pipeline.m : partition list pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  ENTRIES       : 4;
  NIL           : 4;
  BUFFER_DEPTH  : 1;
  QUEUE_DEPTH   : 2;
  UNLINK_DEPTH  : 2;
  POSTS         : 3;
  STORED        : 3;
  WINDOW_DEPTH  : 3;

  -- Each switch is one stall or bypass rule. model.mk clears one at a time
  -- and expects a counterexample.
  SKIP_RULE     : true;
  SKIP_UNLINKED : true;
  TAIL_RULE     : true;
  LINKING_RULE  : true;
  FULL_RULE     : true;
  ORDER_RULE    : true;
  KEPT_START    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  entry_t   : 0..ENTRIES-1;
  ptr_t     : 0..NIL;
  bank_t    : 0..1;
  bucket_t  : 0..1;
  key_t     : 0..2;
  seq_t     : 0..ENTRIES;

  -- Patterns 0 to 2 are exact keys, 3 matches every key and 4 matches
  -- keys 0 and 2, which lie in different buckets.
  pattern_t : 0..4;

  -- F_INIT writes a new entry's whole word: both previous links from value
  -- and spare, both next links NIL.
  field_t   : enum { F_ANEXT, F_APREV, F_BNEXT, F_BPREV, F_INIT };
  kind_t    : enum { C_INSERT, C_POST };

  link_t : record
    anext : ptr_t;
    aprev : ptr_t;
    bnext : ptr_t;
    bprev : ptr_t;
  end;

  write_t : record
    entry : entry_t;
    field : field_t;
    value : ptr_t;
    spare : ptr_t;
  end;

  command_t : record
    kind    : kind_t;
    key     : key_t;
    pattern : pattern_t;
    stamp   : seq_t;
  end;

  writes_t : record
    count : 0..4;
    item  : array [0..3] of write_t;
  end;

  -- A window entry whose unlink is decided waits a cycle, then leaves in
  -- the first cycle in which no search can start.
  place_t   : enum { W_OUT, W_IN, W_LEAVING, W_READY };

  insert_stage_t : enum { I_IDLE, I_READ, I_WRITE, I_PUSH };
  unlink_stage_t : enum { U_IDLE, U_READ, U_HEAD, U_HEAD_WRITE, U_PUSH };
  post_stage_t   : enum { P_IDLE, P_HEAD, P_START, P_WALK };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- memories and list flops
  link          : array [entry_t] of link_t;
  key           : array [entry_t] of key_t;
  head          : array [bucket_t] of ptr_t;
  tail          : array [bucket_t] of ptr_t;
  arrival_head  : ptr_t;
  arrival_tail  : ptr_t;
  buffer        : array [bank_t] of array [0..BUFFER_DEPTH-1] of write_t;
  buffer_count  : array [bank_t] of 0..BUFFER_DEPTH;

  -- command input
  queue         : array [0..QUEUE_DEPTH-1] of command_t;
  queue_count   : 0..QUEUE_DEPTH;
  gap           : boolean;
  inserts_sent  : 0..1;
  posts_sent    : 0..POSTS;

  -- insertion engine
  insert_stage  : insert_stage_t;
  insert_key    : key_t;
  insert_atail  : ptr_t;
  insert_btail  : ptr_t;
  insert_writes : writes_t;
  insert_wait   : 0..3;

  -- unlink engine
  unlink_queue  : array [0..UNLINK_DEPTH-1] of entry_t;
  unlink_count  : 0..UNLINK_DEPTH;
  unlink_stage  : unlink_stage_t;
  unlink_entry  : entry_t;
  unlink_link   : link_t;
  unlink_writes : writes_t;
  in_flight     : array [entry_t] of boolean;

  -- post engine and walk
  post_stage    : post_stage_t;
  post          : command_t;
  post_head     : ptr_t;
  walk_target   : ptr_t;
  walk_read     : ptr_t;
  walk_first    : boolean;
  expected      : ptr_t;

  -- window of the oldest entries
  window        : array [entry_t] of place_t;
  window_depth  : 1..WINDOW_DEPTH;

  -- reference
  linked        : array [entry_t] of boolean;
  unlinked      : array [entry_t] of boolean;
  ref_stored    : array [entry_t] of boolean;
  ref_key       : array [entry_t] of key_t;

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

-- Newest value of a link field: the last write for it in its bank's buffer,
-- else the SRAM word.
function newest (e : entry_t; f : field_t) : ptr_t;
var w : write_t;
begin
  for i := BUFFER_DEPTH-1 to 0 by -1 do
    if i < buffer_count[bank_of(e)] then
      w := buffer[bank_of(e)][i];
      if w.entry = e & w.field = f then return w.value; end;
      if w.entry = e & w.field = F_INIT then
        switch f
        case F_APREV: return w.value;
        case F_BPREV: return w.spare;
        else return NIL;
        end;
      end;
    end;
  end;
  switch f
  case F_ANEXT: return link[e].anext;
  case F_APREV: return link[e].aprev;
  case F_BNEXT: return link[e].bnext;
  else return link[e].bprev;
  end;
end;

-- An insertion links after x from its head write until its last write is
-- in a buffer.
function linking_after (x : entry_t) : boolean;
begin
  return insert_stage = I_PUSH & (insert_atail = x | insert_btail = x);
end;

function skipped (e : entry_t) : boolean;
begin
  return (SKIP_RULE & in_flight[e]) | (SKIP_UNLINKED & unlinked[e]);
end;

procedure add_write (var w : writes_t; e : ptr_t; f : field_t; v : ptr_t; spare : ptr_t);
begin
  if e != NIL then
    w.item[w.count].entry := e;
    w.item[w.count].field := f;
    w.item[w.count].value := v;
    if f = F_INIT then w.item[w.count].spare := spare; end;
    w.count := w.count + 1;
  end;
end;

-- Push writes in order while their bank buffers have room.
procedure push_writes (var w : writes_t; var progress : boolean);
var b : bank_t;
begin
  progress := false;
  while w.count > 0 & buffer_count[bank_of(w.item[0].entry)] < BUFFER_DEPTH do
    b := bank_of(w.item[0].entry);
    buffer[b][buffer_count[b]] := w.item[0];
    buffer_count[b] := buffer_count[b] + 1;
    for i := 0 to 2 do
      if i + 1 < w.count then w.item[i] := w.item[i+1]; end;
    end;
    w.count := w.count - 1;
    undefine w.item[w.count];
    progress := true;
  end;
end;

procedure drain (b : bank_t);
var w : write_t;
begin
  w := buffer[b][0];
  switch w.field
  case F_ANEXT: link[w.entry].anext := w.value;
  case F_APREV: link[w.entry].aprev := w.value;
  case F_BNEXT: link[w.entry].bnext := w.value;
  case F_BPREV: link[w.entry].bprev := w.value;
  case F_INIT:
    link[w.entry].aprev := w.value;
    link[w.entry].bprev := w.spare;
    link[w.entry].anext := NIL;
    link[w.entry].bnext := NIL;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i + 1 < buffer_count[b] then buffer[b][i] := buffer[b][i+1]; end;
  end;
  buffer_count[b] := buffer_count[b] - 1;
  undefine buffer[b][buffer_count[b]];
end;

-- The window is a prefix of the arrival list, entries awaiting removal
-- included, so its last entry is its highest index.
function window_last () : ptr_t;
var last : ptr_t;
begin
  last := NIL;
  for e : entry_t do
    if window[e] != W_OUT then last := e; end;
  end;
  return last;
end;

function window_kept () : ptr_t;
var last : ptr_t;
begin
  last := NIL;
  for e : entry_t do
    if window[e] = W_IN then last := e; end;
  end;
  return last;
end;

function window_count () : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if window[e] != W_OUT then count := count + 1; end;
  end;
  return count;
end;

function window_covers () : boolean;
begin
  return arrival_tail = NIL | (window_last() != NIL & window_last() = arrival_tail);
end;

function oldest_eligible (p : pattern_t; stamp : seq_t) : ptr_t;
begin
  for e : entry_t do
    if e < stamp & ref_stored[e] then
      if matches(p, ref_key[e]) then return e; end;
    end;
  end;
  return NIL;
end;

-- Both lists, read through the buffers, hold exactly the linked entries in
-- sequence order with consistent backward links.
function lists_consistent () : boolean;
var at   : ptr_t;
    prev : ptr_t;
    seen : 0..ENTRIES;
    want : 0..ENTRIES;
begin
  want := 0;
  for e : entry_t do
    if linked[e] then want := want + 1; end;
  end;

  at := arrival_head;
  prev := NIL;
  seen := 0;
  while at != NIL & seen < want do
    if !linked[at] then return false; end;
    if newest(at, F_APREV) != prev then return false; end;
    if prev != NIL & at <= prev then return false; end;
    seen := seen + 1;
    prev := at;
    at := newest(at, F_ANEXT);
  end;
  if at != NIL | seen != want | arrival_tail != prev then return false; end;

  for b : bucket_t do
    want := 0;
    for e : entry_t do
      if linked[e] & bucket_of(key[e]) = b then want := want + 1; end;
    end;
    at := head[b];
    prev := NIL;
    seen := 0;
    while at != NIL & seen < want do
      if !linked[at] | bucket_of(key[at]) != b then return false; end;
      if newest(at, F_BPREV) != prev then return false; end;
      if prev != NIL & at <= prev then return false; end;
      seen := seen + 1;
      prev := at;
      at := newest(at, F_BNEXT);
    end;
    if at != NIL | seen != want | tail[b] != prev then return false; end;
  end;
  return true;
end;

function quiet () : boolean;
begin
  return queue_count = 0 & insert_stage = I_IDLE & unlink_stage = U_IDLE &
         unlink_count = 0 & post_stage = P_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Start states: three stored entries, every choice of keys and window depth
-- ----------------------------------------------------------------------------

ruleset k0 : key_t; k1 : key_t; k2 : key_t; depth : 1..WINDOW_DEPTH do
  startstate "stored"
  var last : array [bucket_t] of ptr_t;
  begin
    undefine key;
    key[0] := k0;
    key[1] := k1;
    key[2] := k2;
    undefine link;
    undefine ref_key;
    for b : bucket_t do
      head[b] := NIL;
      tail[b] := NIL;
      last[b] := NIL;
    end;
    arrival_head := 0;
    arrival_tail := STORED - 1;
    for e : entry_t do
      linked[e] := e < STORED;
      unlinked[e] := false;
      in_flight[e] := false;
      ref_stored[e] := e < STORED;
      if e < STORED then
        ref_key[e] := key[e];
        if e = 0 then link[e].aprev := NIL; else link[e].aprev := e - 1; end;
        if e = STORED - 1 then link[e].anext := NIL; else link[e].anext := e + 1; end;
        link[e].bprev := last[bucket_of(key[e])];
        link[e].bnext := NIL;
        if last[bucket_of(key[e])] = NIL then
          head[bucket_of(key[e])] := e;
        else
          link[last[bucket_of(key[e])]].bnext := e;
        end;
        last[bucket_of(key[e])] := e;
        tail[bucket_of(key[e])] := e;
      end;
    end;

    undefine buffer;
    for b : bank_t do buffer_count[b] := 0; end;
    undefine queue;
    queue_count := 0;
    gap := false;
    inserts_sent := 0;
    posts_sent := 0;

    insert_stage := I_IDLE;
    undefine insert_key;
    undefine insert_atail;
    undefine insert_btail;
    undefine insert_writes;
    insert_writes.count := 0;
    insert_wait := 0;

    undefine unlink_queue;
    unlink_count := 0;
    unlink_stage := U_IDLE;
    undefine unlink_entry;
    undefine unlink_link;
    undefine unlink_writes;
    unlink_writes.count := 0;

    post_stage := P_IDLE;
    undefine post;
    undefine post_head;
    undefine walk_target;
    undefine walk_read;
    undefine walk_first;
    undefine expected;

    window_depth := depth;
    for e : entry_t do
      if e < STORED & e < depth then window[e] := W_IN; else window[e] := W_OUT; end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- choice 0 is an idle input, 1 to 3 insert key choice-1, 4 to 8 post
-- pattern choice-4. win is the decision for a wildcard candidate found in
-- this cycle.
ruleset choice : 0..8; win : boolean do
  rule "cycle"
    (choice = 0 | (!gap & queue_count < QUEUE_DEPTH)) &
    (choice = 0 | choice > 3 | inserts_sent = 0) &
    (choice < 4 | posts_sent < POSTS)
  ==>
  var walk_wants    : boolean;
      walk_bank     : bank_t;
      walk_granted  : boolean;
      walk_done     : boolean;
      unlink_wants  : boolean;
      unlink_go     : boolean;
      heads_owner   : 0..4;
      found         : ptr_t;
      next          : ptr_t;
      progress      : boolean;
      c             : command_t;
      taken         : boolean;
      position      : 0..QUEUE_DEPTH;
      search_can    : boolean;
      start         : ptr_t;
      refill        : ptr_t;
  begin
    -- window removals wait in the search cycle of a wildcard post and in
    -- every cycle in which one waits at the queue head behind an idle or
    -- walking engine
    search_can := false;
    if post_stage = P_START then
      search_can := post.pattern >= 3;
    elsif queue_count > 0 & (post_stage = P_IDLE | post_stage = P_WALK) then
      search_can := queue[0].kind = C_POST & queue[0].pattern >= 3;
    end;
    for e : entry_t do
      if window[e] = W_READY & !search_can then
        window[e] := W_OUT;
      elsif window[e] = W_LEAVING then
        window[e] := W_READY;
      end;
    end;

    -- walk: compare the entry read last cycle, form the next address
    walk_done := false;
    found := NIL;
    if post_stage = P_START then
      walk_first := false;
      if post.pattern <= 2 then
        walk_target := post_head;
      else
        -- a wildcard searches the window at once and walks beyond it from
        -- its last kept entry, whose link it follows without a compare
        for e : entry_t do
          if found = NIL & window[e] = W_IN & e < post.stamp & matches(post.pattern, key[e]) then
            found := e;
          end;
        end;
        if KEPT_START then start := window_kept(); else start := window_last(); end;
        if found != NIL | window_covers() then
          walk_target := NIL;
        elsif start = NIL then
          walk_target := arrival_head;
        else
          walk_target := start;
          walk_first := true;
        end;
      end;
      undefine post_head;
      post_stage := P_WALK;
      if walk_target = NIL then walk_done := true; undefine walk_target; undefine walk_first; end;
    elsif post_stage = P_WALK & !isundefined(walk_read) then
      if post.pattern <= 2 then
        next := newest(walk_read, F_BNEXT);
      else
        next := newest(walk_read, F_ANEXT);
      end;
      if walk_first then
        if next = NIL then walk_done := true; end;
      elsif walk_read >= post.stamp then
        walk_done := true;
      elsif !skipped(walk_read) & matches(post.pattern, key[walk_read]) then
        walk_done := true;
        found := walk_read;
      elsif next = NIL then
        walk_done := true;
      end;
      walk_first := false;
      if !walk_done then walk_target := next; end;
      undefine walk_read;
    end;

    walk_wants := post_stage = P_WALK & !walk_done & !isundefined(walk_target);
    if walk_wants then walk_bank := bank_of(walk_target); end;

    -- unlink engine start
    if unlink_stage = U_IDLE & unlink_count > 0 then
      unlink_entry := unlink_queue[0];
      for i := 0 to UNLINK_DEPTH-2 do
        if i + 1 < unlink_count then unlink_queue[i] := unlink_queue[i+1]; end;
      end;
      unlink_count := unlink_count - 1;
      undefine unlink_queue[unlink_count];
      unlink_stage := U_READ;
    end;
    unlink_wants := unlink_stage = U_READ &
                    !(LINKING_RULE & linking_after(unlink_entry));

    -- bank ports
    walk_granted := false;
    unlink_go := false;
    for b : bank_t do
      if FULL_RULE & buffer_count[b] = BUFFER_DEPTH & walk_wants & walk_bank = b then
        drain(b);
      elsif walk_wants & walk_bank = b then
        walk_granted := true;
      elsif unlink_wants & bank_of(unlink_entry) = b then
        unlink_go := true;
      elsif buffer_count[b] > 0 then
        drain(b);
      end;
    end;

    -- bucket-head port, a read-modify-write holds it for two cycles
    heads_owner := 0;
    if insert_stage = I_WRITE then
      heads_owner := 1;
    elsif unlink_stage = U_HEAD_WRITE then
      heads_owner := 2;
    elsif unlink_stage = U_HEAD then
      heads_owner := 3;
    elsif insert_stage = I_READ &
          !(TAIL_RULE & arrival_tail != NIL & in_flight[arrival_tail]) &
          !(ORDER_RULE & unlink_stage = U_PUSH) then
      heads_owner := 4;
    end;

    -- insertion engine
    switch insert_stage
    case I_READ:
      if heads_owner = 4 then insert_stage := I_WRITE; end;

    case I_WRITE:
      if TAIL_RULE &
         ((tail[bucket_of(insert_key)] != NIL & in_flight[tail[bucket_of(insert_key)]]) |
          (arrival_tail != NIL & in_flight[arrival_tail])) then
        -- drop the read and start again once the tail's unlink is written
        insert_stage := I_READ;
      else
        if window_covers() & window_count() < window_depth then
          window[3] := W_IN;
        end;
        add_write(insert_writes, 3, F_INIT, arrival_tail, tail[bucket_of(insert_key)]);
        add_write(insert_writes, arrival_tail, F_ANEXT, 3, NIL);
        add_write(insert_writes, tail[bucket_of(insert_key)], F_BNEXT, 3, NIL);
        key[3] := insert_key;
        insert_atail := arrival_tail;
        insert_btail := tail[bucket_of(insert_key)];
        if head[bucket_of(insert_key)] = NIL then head[bucket_of(insert_key)] := 3; end;
        tail[bucket_of(insert_key)] := 3;
        if arrival_head = NIL then arrival_head := 3; end;
        arrival_tail := 3;
        linked[3] := true;
        insert_stage := I_PUSH;
        insert_wait := 0;
      end;

    case I_PUSH:
      if insert_writes.count > 0 then
        push_writes(insert_writes, progress);
        if progress then
          insert_wait := 0;
        else
          insert_wait := insert_wait + 1;
        end;
      end;
      if insert_writes.count = 0 then
        insert_stage := I_IDLE;
        undefine insert_key;
        undefine insert_atail;
        undefine insert_btail;
        insert_wait := 0;
      end;
    else
    end;

    -- unlink engine
    switch unlink_stage
    case U_READ:
      if unlink_go then
        unlink_link.anext := newest(unlink_entry, F_ANEXT);
        unlink_link.aprev := newest(unlink_entry, F_APREV);
        unlink_link.bnext := newest(unlink_entry, F_BNEXT);
        unlink_link.bprev := newest(unlink_entry, F_BPREV);
        unlink_stage := U_HEAD;
      end;

    case U_HEAD:
      if heads_owner = 3 then unlink_stage := U_HEAD_WRITE; end;

    case U_HEAD_WRITE:
      if head[bucket_of(key[unlink_entry])] = unlink_entry then
        head[bucket_of(key[unlink_entry])] := unlink_link.bnext;
      end;
      if tail[bucket_of(key[unlink_entry])] = unlink_entry then
        tail[bucket_of(key[unlink_entry])] := unlink_link.bprev;
      end;
      if unlink_link.aprev = NIL then arrival_head := unlink_link.anext; end;
      if unlink_link.anext = NIL then arrival_tail := unlink_link.aprev; end;
      add_write(unlink_writes, unlink_link.aprev, F_ANEXT, unlink_link.anext, NIL);
      add_write(unlink_writes, unlink_link.anext, F_APREV, unlink_link.aprev, NIL);
      add_write(unlink_writes, unlink_link.bprev, F_BNEXT, unlink_link.bnext, NIL);
      add_write(unlink_writes, unlink_link.bnext, F_BPREV, unlink_link.bprev, NIL);
      linked[unlink_entry] := false;
      unlinked[unlink_entry] := true;
      unlink_stage := U_PUSH;

    case U_PUSH:
      push_writes(unlink_writes, progress);
      if unlink_writes.count = 0 then
        in_flight[unlink_entry] := false;
        unlink_stage := U_IDLE;
        undefine unlink_entry;
        undefine unlink_link;
      end;
    else
    end;

    -- post engine
    switch post_stage
    case P_HEAD:
      if heads_owner = 0 then
        post_head := head[bucket_of(post.pattern)];
        post_stage := P_START;
      end;

    case P_WALK:
      if walk_done then
        assert found = expected "post did not get the oldest eligible header";
        if found != NIL then
          assert !unlinked[found] & !in_flight[found] "header matched twice";
          if post.pattern <= 2 | win then
            ref_stored[found] := false;
            assert unlink_count < UNLINK_DEPTH "unlink queue overflow";
            unlink_queue[unlink_count] := found;
            unlink_count := unlink_count + 1;
            in_flight[found] := true;
            if window[found] = W_IN then window[found] := W_LEAVING; end;
          end;
        end;
        post_stage := P_IDLE;
        undefine post;
        undefine walk_target;
        undefine walk_read;
        undefine walk_first;
        undefine expected;
      elsif walk_granted then
        walk_read := walk_target;
        undefine walk_target;
      end;
    else
    end;

    -- window refill behind the last entry, stepping over entries under
    -- unlink
    if window_count() < window_depth & !window_covers() then
      if window_last() = NIL then
        refill := arrival_head;
      else
        refill := newest(window_last(), F_ANEXT);
      end;
      while refill != NIL & (in_flight[refill] | unlinked[refill]) do
        refill := newest(refill, F_ANEXT);
      end;
      if refill != NIL then window[refill] := W_IN; end;
    end;

    -- take commands: an insertion may pass a post, a post waits for every
    -- older insertion (entry 3 carries sequence 3)
    if insert_stage = I_IDLE then
      taken := false;
      for i := 0 to QUEUE_DEPTH-1 do
        if !taken & i < queue_count then
          if queue[i].kind = C_INSERT then
            insert_key := queue[i].key;
            insert_stage := I_READ;
            position := i;
            taken := true;
          end;
        end;
      end;
      if taken then
        for i := 0 to QUEUE_DEPTH-2 do
          if i >= position & i + 1 < queue_count then queue[i] := queue[i+1]; end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    if post_stage = P_IDLE & queue_count > 0 then
      if queue[0].kind = C_POST & (insert_stage = I_IDLE | queue[0].stamp <= 3) then
        post := queue[0];
        expected := oldest_eligible(post.pattern, post.stamp);
        if post.pattern <= 2 then post_stage := P_HEAD; else post_stage := P_START; end;
        for i := 0 to QUEUE_DEPTH-2 do
          if i + 1 < queue_count then queue[i] := queue[i+1]; end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- input: one command every two cycles at most
    gap := choice != 0;
    if choice != 0 then
      undefine c;
      if choice <= 3 then
        c.kind := C_INSERT;
        c.key := choice - 1;
        inserts_sent := 1;
        ref_stored[3] := true;
        ref_key[3] := choice - 1;
      else
        c.kind := C_POST;
        c.pattern := choice - 4;
        c.stamp := STORED + inserts_sent;
        posts_sent := posts_sent + 1;
      end;
      queue[queue_count] := c;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "lists consistent between operations"
  insert_stage != I_PUSH & insert_stage != I_WRITE & unlink_stage = U_IDLE ->
  lists_consistent();

invariant "insertion writes keep moving"
  insert_wait <= 1;

invariant "no header lost"
  quiet() -> forall e : entry_t do linked[e] = ref_stored[e] end;

liveness "pipeline drains"
  quiet();
