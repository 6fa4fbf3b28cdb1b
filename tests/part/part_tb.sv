// ============================================================================
// part_tb.sv : standalone testbench of umq_part against a matching model
// ============================================================================
`timescale 1ns/1ps
module part_tb;
  import umq_pkg::*;

  localparam int ENTRIES      = 512;
  localparam int WINDOW_DEPTH = 8;
  localparam int MACROS       = 7;
  localparam int HEADER_LIMIT = 508;

  // An answer seen this many cycles after a decision was sent must show it
  localparam int DECISION_LAG = 4;

  // --------------------------------------------------------------------------
  // Clock, gated partition clock as the top builds it
  // --------------------------------------------------------------------------
  logic clk = 0;
  always #0.625 clk = ~clk;

  logic rst_n;
  logic force_on = 0;
  logic gate_enable;
  logic gate_latch;
  logic part_clk;
  int   keep_edges;

  always_latch begin
    if (!clk) gate_latch = gate_enable;
  end
  assign part_clk = clk & gate_latch;

  // --------------------------------------------------------------------------
  // DUT
  // --------------------------------------------------------------------------
  logic                   cmd_valid = 0;
  logic [1:0]             cmd_op = 0;
  logic [KEY_BITS-1:0]    cmd_key = 0;
  logic [KEY_BITS-1:0]    cmd_mask = 0;
  logic [BUCKET_BITS-1:0] cmd_bucket = 0;
  logic [SEQ_BITS-1:0]    cmd_seq = 0;
  logic [ENTRY_BITS-1:0]  cmd_entry = 0;
  logic [SLOT_BITS-1:0]   cmd_slot = 0;
  logic                   dec_valid = 0;
  logic                   dec_win = 0;
  logic [SLOT_BITS-1:0]   dec_slot = 0;
  logic                   rel_valid = 0;
  logic [ENTRY_BITS-1:0]  rel_entry = 0;
  logic                   ins_credit, post_credit, free_valid, ans_valid;
  logic [ENTRY_BITS-1:0]  free_entry, ans_entry, ans_alt_entry;
  logic [1:0]             ans_kind;
  logic [SLOT_BITS-1:0]   ans_slot, ans_dep_slot;
  logic [SEQ_BITS-1:0]    ans_seq, ans_alt_seq, oldest_seq;
  logic                   ans_alt_valid;
  logic                   oldest_valid, walk_step, busy;
  logic [ENTRY_BITS:0]    occupancy;
  logic [3:0]             scan_out;

  umq_part dut (
    .clk (part_clk), .rst_n (rst_n), .force_on (force_on),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_key (cmd_key), .cmd_mask (cmd_mask),
    .cmd_bucket (cmd_bucket), .cmd_seq (cmd_seq), .cmd_entry (cmd_entry), .cmd_slot (cmd_slot),
    .dec_valid (dec_valid), .dec_win (dec_win), .dec_slot (dec_slot),
    .rel_valid (rel_valid), .rel_entry (rel_entry),
    .ins_credit (ins_credit), .post_credit (post_credit),
    .free_valid (free_valid), .free_entry (free_entry),
    .ans_valid (ans_valid), .ans_kind (ans_kind), .ans_slot (ans_slot), .ans_entry (ans_entry),
    .ans_seq (ans_seq), .ans_alt_valid (ans_alt_valid), .ans_alt_entry (ans_alt_entry),
    .ans_alt_seq (ans_alt_seq), .ans_dep_slot (ans_dep_slot),
    .oldest_valid (oldest_valid), .oldest_seq (oldest_seq),
    .occupancy (occupancy), .walk_step (walk_step), .busy (busy),
    .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out)
  );

  // The top's gate: reset, pending sends, two edges after a send, busy
  assign gate_enable = !rst_n || keep_edges > 0 || busy || force_on;

  // --------------------------------------------------------------------------
  // SRAM clocks
  // --------------------------------------------------------------------------
  // With force_on clear, every macro clock edge comes with the macro's chip
  // enable. The macro models count the edges without one.
  int unsigned idle_edges_seen = 0;
  int          pin_errors = 0;
  bit          forced_idle = 0;

  task automatic pin_fail(string what);
    pin_errors++;
    if (pin_errors < 20) $display("ERROR %0t ns: %s", $realtime, what);
  endtask

  logic force_at_edge = 0;

  always @(posedge clk) begin
    force_at_edge <= force_on;
  end

  always @(negedge clk) begin
    int unsigned edges;
    edges = umq_macro_pkg::idle_clock_edges - idle_edges_seen;
    idle_edges_seen = umq_macro_pkg::idle_clock_edges;
    if (rst_n === 1'b1 && !force_at_edge && edges != 0) pin_fail($sformatf("%0d macro clock edges without a chip enable", edges));
  end

  // --------------------------------------------------------------------------
  // Model: entry indices as the top sees them
  // --------------------------------------------------------------------------
  typedef enum int { E_FREE, E_OFFERED, E_STORED, E_MATCHED } entry_state_t;

  entry_state_t     estate [ENTRIES];
  logic [63:0]      ekey   [ENTRIES];
  logic [15:0]      eseq   [ENTRIES];

  // --------------------------------------------------------------------------
  // Model: the partition's held and claimed entries
  // --------------------------------------------------------------------------
  // vlive is the partition's own view: stored and not unlinked, with the
  // decisions applied up to the last one known to have reached it. A held
  // entry stays live until its holder's decision.
  bit vlive [ENTRIES];

  typedef struct {
    int entry;
    int holder;
    int owner;
    bit owner_wild;
    bit if_win;
    int dep;
  } mark_t;

  typedef struct {
    int slot;
    bit win;
    int sent;
  } open_decision_t;

  mark_t          marks [$];
  open_decision_t open_decisions [$];
  mark_t          try_marks [$];
  int             try_killed [$];

  typedef struct {
    bit         wait_;
    logic [1:0] kind;
    int         entry;
    bit         alt_valid;
    int         alt;
    int         dep;
  } expect_t;

  typedef struct {
    bit          wild;
    logic [63:0] key;
    logic [63:0] mask;
    logic [15:0] stamp;
    logic [3:0]  slot;
    int          sent_cycle;
  } post_t;

  bit slot_busy [16];
  bit slot_decided [16];
  bit slot_win [16];
  int slot_serial [16];
  int last_latency;

  post_t  posts_out [$];
  int     free_queue [$];
  int     errors = 0;
  int     ins_credits;
  int     post_credits;
  logic [15:0] next_seq;
  logic [63:0] hash_seed = 0;
  int     next_slot;
  int     cycle;
  int     answers;
  int     walk_steps;
  int     inserts_sent;
  int     posts_sent;
  int     match_count;
  int     candidates;
  int     either_count;
  int     nones;
  int     decisions_sent;
  real    win_prob = 0.7;
  int     dec_delay_max = 12;
  int     rel_delay_min = 0;
  int     rel_delay_max = 25;
  bit     hold_decisions = 0;
  bit     hold_releases = 0;
  int     held_entries [$];

  // The top's record of each tracking slot's decision is kept until a later
  // post in that slot is answered, so that an ANS_EITHER answer can still
  // name the earlier post

  // Last events, for the directed cases
  int          last_insert_entry;
  logic [1:0]  last_answer_kind;
  int          last_resolved_entry;

  // Delayed decisions and releases. A release or a tracking slot that hangs
  // on another post's decision waits until that decision has been sent.
  typedef struct { int due; bit win; logic [3:0] slot; int entry; } dec_t;
  typedef struct { int due; int entry; int after; } rel_t;
  typedef struct { int slot; int after; } slot_wait_t;
  dec_t       dec_queue [$];
  rel_t       rel_queue [$];
  slot_wait_t slot_waits [$];
  int         serials_made;

  function automatic logic [7:0] bucket_of(logic [63:0] key);
    logic [63:0] mixed;
    logic [15:0] f;
    mixed = key ^ hash_seed;
    f = mixed[15:0] ^ mixed[31:16] ^ mixed[47:32] ^ mixed[63:48];
    return f[7:0];
  endfunction

  function automatic bit older(logic [15:0] seq, logic [15:0] stamp);
    logic [15:0] age;
    age = stamp - seq;
    return age != 0 && !age[15];
  endfunction

  function automatic int stored_count();
    int n;
    n = 0;
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED || estate[e] == E_MATCHED) n++;
    return n;
  endfunction

  function automatic int live_count();
    int n;
    n = 0;
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED) n++;
    return n;
  endfunction

  function automatic int free_slot();
    for (int i = 0; i < 16; i++) if (!slot_busy[(next_slot + i) % 16]) return (next_slot + i) % 16;
    return -1;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // --------------------------------------------------------------------------
  // Reference answer
  // --------------------------------------------------------------------------
  // A decision applied to the trial copy: the holder's entry is unlinked on
  // a win and freed on a loss, and each claim that names the decided post
  // turns into a hold or an unlink for its owner, or is dropped.
  function automatic void try_decision(int slot, bit win);
    mark_t kept [$];
    foreach (try_marks[i]) begin
      mark_t m;
      bit    gone;
      m = try_marks[i];
      gone = 0;
      if (m.holder == slot) begin
        if (win) gone = 1;
        m.holder = -1;
      end
      if (!gone && m.owner >= 0 && m.dep == slot) begin
        if (m.if_win == win) begin
          if (m.owner_wild) m.holder = m.owner;
          else gone = 1;
        end
        m.owner = -1;
      end
      if (gone) try_killed.push_back(m.entry);
      else if (m.holder >= 0 || m.owner >= 0) kept.push_back(m);
    end
    try_marks = kept;
  endfunction

  function automatic int try_mark_of(int entry);
    foreach (try_marks[i]) if (try_marks[i].entry == entry) return i;
    return -1;
  endfunction

  function automatic bit try_gone(int entry);
    foreach (try_killed[i]) if (try_killed[i] == entry) return 1;
    return 0;
  endfunction

  // The answer of section 6.3 of the change for the trial copy: the oldest
  // eligible entry X1 and the next one X2. A held X1 with a free or no X2
  // gives ANS_EITHER, and a claimed X1 or a held or claimed X2 makes the
  // post wait for a decision.
  function automatic expect_t expected_answer(post_t p);
    expect_t     x;
    int          first;
    int          second;
    logic [15:0] first_age;
    logic [15:0] second_age;
    int          m1;
    first = -1;
    second = -1;
    first_age = 0;
    second_age = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (vlive[e] && older(eseq[e], p.stamp) && ((ekey[e] ^ p.key) & ~p.mask) == 0
          && (try_killed.size() == 0 || !try_gone(e))) begin
        logic [15:0] age;
        age = p.stamp - eseq[e];
        if (first < 0 || age > first_age) begin
          second = first;
          second_age = first_age;
          first = e;
          first_age = age;
        end else if (second < 0 || age > second_age) begin
          second = e;
          second_age = age;
        end
      end
    end
    x.wait_ = 0;
    x.entry = first;
    x.alt_valid = 0;
    x.alt = -1;
    x.dep = 0;
    x.kind = ANS_NONE;
    if (first < 0) return x;
    m1 = try_mark_of(first);
    if (m1 < 0) begin
      x.kind = p.wild ? ANS_CANDIDATE : ANS_MATCH;
      return x;
    end
    if (try_marks[m1].holder < 0 || try_marks[m1].owner >= 0 || second >= 0 && try_mark_of(second) >= 0) begin
      x.wait_ = 1;
      return x;
    end
    x.kind = ANS_EITHER;
    x.dep = try_marks[m1].holder;
    x.alt_valid = second >= 0;
    x.alt = second;
    return x;
  endfunction

  function automatic bit answer_is(expect_t x);
    if (x.wait_ || ans_kind != x.kind) return 0;
    if (x.kind == ANS_NONE) return 1;
    if (ans_entry != x.entry) return 0;
    if (x.kind != ANS_EITHER) return 1;
    if (ans_dep_slot != x.dep || ans_alt_valid != x.alt_valid) return 0;
    return !x.alt_valid || ans_alt_entry == x.alt;
  endfunction

  function automatic string describe(expect_t x);
    if (x.wait_) return $sformatf("a wait (entry %0d held or claimed)", x.entry);
    case (x.kind)
      ANS_NONE:      return "none";
      ANS_MATCH:     return $sformatf("match %0d seq %0d", x.entry, eseq[x.entry]);
      ANS_CANDIDATE: return $sformatf("candidate %0d seq %0d", x.entry, eseq[x.entry]);
      default:       return $sformatf("either %0d or %0d (alt %0d) on slot %0d", x.entry, x.alt, x.alt_valid, x.dep);
    endcase
  endfunction

  // Make the trial copy permanent, with its first count open decisions
  task automatic keep_trial(int count);
    marks = try_marks;
    foreach (try_killed[i]) vlive[try_killed[i]] = 0;
    repeat (count) void'(open_decisions.pop_front());
  endtask

  // Apply the oldest open decision for good
  task automatic settle_decision();
    try_marks = marks;
    try_killed.delete();
    try_decision(open_decisions[0].slot, open_decisions[0].win);
    keep_trial(1);
  endtask

  // --------------------------------------------------------------------------
  // Per-cycle work, at the falling edge: read outputs, drive the next inputs
  // --------------------------------------------------------------------------
  bit want_insert;
  bit want_post;
  logic [63:0] next_key;
  logic [63:0] next_mask;
  bit next_wild;
  bit sent;

  // A command in the first cycle in which busy is low after a reset
  bit first_access = 0;

  // Background insertions of the directed cases and the characterisation
  bit          feed_inserts;
  int          feed_limit;
  logic [63:0] feed_tag;
  int          feed_count;

  // Renumbering as the top runs it: one command, then its answer
  bit          renumbering;
  bit          want_renumber;
  bit          renumber_assign;
  logic [15:0] renumber_number;
  int          renumber_entry;
  int          renumber_sent_cycle;
  bit          renumber_answered;
  logic [1:0]  renumber_kind;
  int          renumber_offer;
  logic [15:0] renumber_offer_seq;
  int          renumber_latency;
  bit          renumber_oldest_valid;
  logic [15:0] renumber_oldest_seq;

  function automatic int release_due();
    return cycle + 1 + $urandom_range(rel_delay_min, rel_delay_max);
  endfunction

  // Decide a resolved wildcard candidate now, as the top's select does
  task automatic decide_candidate(logic [3:0] slot, int entry);
    bit win;
    win = ($urandom_range(0, 999) < int'(win_prob * 1000.0));
    candidates++;
    slot_decided[slot] = 1;
    slot_win[slot] = win;
    serials_made++;
    slot_serial[slot] = serials_made;
    dec_queue.push_back('{due: cycle + 1 + $urandom_range(0, dec_delay_max), win: win, slot: slot, entry: entry});
    if (win) estate[entry] = E_MATCHED;
  endtask

  task automatic take_answer(post_t p, expect_t x);
    int m1;
    int resolved;
    int after;
    last_answer_kind = x.kind;
    last_resolved_entry = x.entry;
    case (x.kind)
      ANS_NONE: begin
        nones++;
        slot_busy[p.slot] = 0;
      end
      ANS_MATCH: begin
        vlive[x.entry] = 0;
        estate[x.entry] = E_MATCHED;
        match_count++;
        slot_busy[p.slot] = 0;
        rel_queue.push_back('{due: release_due(), entry: x.entry, after: 0});
      end
      ANS_CANDIDATE: begin
        marks.push_back('{entry: x.entry, holder: p.slot, owner: -1, owner_wild: 0, if_win: 0, dep: 0});
        decide_candidate(p.slot, x.entry);
      end
      default: begin
        // The top resolves the answer from the decision it has made for the
        // post in ans_dep_slot, which was answered here earlier
        either_count++;
        m1 = -1;
        foreach (marks[i]) if (marks[i].entry == x.entry) m1 = i;
        marks[m1].owner = p.slot;
        marks[m1].owner_wild = p.wild;
        marks[m1].if_win = 0;
        marks[m1].dep = x.dep;
        if (x.alt_valid) marks.push_back('{entry: x.alt, holder: -1, owner: p.slot, owner_wild: p.wild, if_win: 1, dep: x.dep});
        if (!slot_decided[x.dep]) fail($sformatf("ANS_EITHER names slot %0d, which has no decision", x.dep));
        resolved = slot_win[x.dep] ? x.alt : x.entry;
        after = slot_serial[x.dep];
        last_resolved_entry = resolved;
        if (resolved < 0) begin
          nones++;
          slot_waits.push_back('{slot: p.slot, after: after});
        end else if (p.wild) begin
          decide_candidate(p.slot, resolved);
        end else begin
          estate[resolved] = E_MATCHED;
          match_count++;
          slot_waits.push_back('{slot: p.slot, after: after});
          rel_queue.push_back('{due: release_due(), entry: resolved, after: after});
        end
      end
    endcase
  endtask

  // The answer must be the reference answer with every decision sent up to
  // the post applied, and any later ones up to DECISION_LAG cycles before
  // the answer. The partition is free in when it applies those (a post that
  // waits searches again after the next decision), so every such prefix of
  // the open decisions is accepted.
  task automatic check_answer(post_t p);
    expect_t x;
    expect_t first_x;
    int      must;
    int      found;
    must = 0;
    foreach (open_decisions[i]) if (open_decisions[i].sent <= p.sent_cycle) must = i + 1;
    try_marks = marks;
    try_killed.delete();
    for (int i = 0; i < must; i++) try_decision(open_decisions[i].slot, open_decisions[i].win);
    found = -1;
    for (int j = must; j <= open_decisions.size(); j++) begin
      if (j > must) try_decision(open_decisions[j - 1].slot, open_decisions[j - 1].win);
      x = expected_answer(p);
      if (j == must) first_x = x;
      if (answer_is(x)) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("post slot %0d %s key %h stamp %0d: answer kind %0d entry %0d alt %0d/%0d dep %0d, expected %s",
                     p.slot, p.wild ? "wildcard" : "exact", p.key, p.stamp, ans_kind, ans_entry,
                     ans_alt_valid, ans_alt_entry, ans_dep_slot, describe(first_x)));
      return;
    end
    if (x.kind != ANS_NONE && ans_seq != eseq[x.entry])
      fail($sformatf("entry %0d answered with sequence %0d, expected %0d", x.entry, ans_seq, eseq[x.entry]));
    if (x.kind == ANS_EITHER && x.alt_valid && ans_alt_seq != eseq[x.alt])
      fail($sformatf("entry %0d answered as the other outcome with sequence %0d, expected %0d", x.alt, ans_alt_seq, eseq[x.alt]));
    keep_trial(found);
    take_answer(p, x);
  endtask

  task automatic observe();
    if (!rst_n) return;
    while (open_decisions.size() > 0 && open_decisions[0].sent <= cycle - DECISION_LAG) settle_decision();
    if (renumbering) begin
      if (ins_credit || post_credit) fail("credit returned during renumbering");
      if (free_valid) fail("free entry offered during renumbering");
      if (ans_valid) begin
        if (renumber_answered) fail("second answer to one renumbering command");
        renumber_answered     = 1;
        renumber_kind         = ans_kind;
        renumber_offer        = ans_entry;
        renumber_offer_seq    = ans_seq;
        renumber_latency      = cycle - renumber_sent_cycle;
        renumber_oldest_valid = oldest_valid;
        renumber_oldest_seq   = oldest_seq;
      end
      return;
    end
    if (ins_credit) ins_credits++;
    if (post_credit) post_credits++;
    if (walk_step) walk_steps++;
    if (ins_credits > PART_INS_DEPTH) fail("insertion credits above the queue depth");
    if (post_credits > PART_POST_DEPTH) fail("post credits above the queue depth");
    if (free_valid) begin
      // A freed entry shows that its unlink has been applied
      while (vlive[free_entry] && open_decisions.size() > 0) settle_decision();
      if (vlive[free_entry]) fail($sformatf("entry %0d offered while stored", free_entry));
      if (estate[free_entry] != E_FREE) fail($sformatf("entry %0d offered while not free (%0d)", free_entry, estate[free_entry]));
      estate[free_entry] = E_OFFERED;
      free_queue.push_back(free_entry);
      if (free_queue.size() > FREE_QUEUE_DEPTH) fail("more free entries outstanding than the queue holds");
    end
    if (ans_valid) begin
      post_t p;
      answers++;
      if (posts_out.size() == 0) begin
        fail("answer without a post");
      end else begin
        p = posts_out.pop_front();
        last_latency = cycle - p.sent_cycle;
        if (trace) $display("TRACE %0d answer slot %0d kind %0d entry %0d seq %0d alt %0d/%0d dep %0d wild %0d key %h",
                            cycle, ans_slot, ans_kind, ans_entry, ans_seq, ans_alt_valid, ans_alt_entry, ans_dep_slot, p.wild, p.key);
        if (ans_slot != p.slot) fail($sformatf("answer slot %0d, expected %0d", ans_slot, p.slot));
        else check_answer(p);
      end
    end
  endtask

  task automatic drive();
    cmd_valid = 0;
    dec_valid = 0;
    rel_valid = 0;
    sent = 0;
    if (!rst_n) return;

    // Decisions, in due order
    if (!hold_decisions && dec_queue.size() > 0 && dec_queue[0].due <= cycle) begin
      dec_t d;
      d = dec_queue.pop_front();
      dec_valid = 1;
      if (trace) $display("TRACE %0d decision slot %0d win %0d", cycle, d.slot, d.win);
      dec_win   = d.win;
      dec_slot  = d.slot;
      slot_busy[d.slot] = 0;
      open_decisions.push_back('{slot: d.slot, win: d.win, sent: cycle});
      decisions_sent++;
      for (int i = slot_waits.size() - 1; i >= 0; i--) begin
        if (slot_waits[i].after <= decisions_sent) begin
          slot_busy[slot_waits[i].slot] = 0;
          slot_waits.delete(i);
        end
      end
      if (d.win) rel_queue.push_back('{due: release_due() + 1, entry: d.entry, after: 0});
      sent = 1;
    end

    // Releases, or entries kept allocated while releases are held
    for (int i = 0; i < rel_queue.size(); i++) begin
      if (rel_queue[i].due > cycle || rel_queue[i].after > decisions_sent) continue;
      if (hold_releases) begin
        held_entries.push_back(rel_queue[i].entry);
        rel_queue.delete(i);
        break;
      end
      rel_valid = 1;
      rel_entry = rel_queue[i].entry;
      if (trace) $display("TRACE %0d release %0d", cycle, rel_entry);
      estate[rel_queue[i].entry] = E_FREE;
      rel_queue.delete(i);
      sent = 1;
      break;
    end

    // First command after a reset
    if (first_access && !busy) begin
      next_key = random_key(2, 3, 4);
      next_mask = random_mask();
      next_wild = $urandom_range(0, 1);
      if (free_queue.size() > 0) want_insert = 1;
      else want_post = 1;
      first_access = 0;
    end

    // Background insertions
    if (feed_inserts && !want_insert && !want_post && stored_count() < feed_limit) begin
      next_key = feed_tag | 64'(feed_count);
      feed_count++;
      want_insert = 1;
    end

    // One command
    if (want_renumber) begin
      cmd_valid  = 1;
      cmd_op     = OP_RENUMBER;
      cmd_key    = 0;
      cmd_mask   = 0;
      cmd_bucket = 0;
      cmd_seq    = renumber_number;
      cmd_entry  = 9'(renumber_entry);
      cmd_slot   = {3'b0, renumber_assign};
      if (trace) $display("TRACE %0d renumber assign %0d entry %0d number %0d", cycle, renumber_assign, renumber_entry, renumber_number);
      renumber_sent_cycle = cycle;
      renumber_answered   = 0;
      want_renumber       = 0;
      sent = 1;
    end else if (want_insert && ins_credits > 0 && free_queue.size() > 0) begin
      int e;
      e = free_queue.pop_front();
      cmd_valid  = 1;
      cmd_op     = OP_INSERT;
      cmd_key    = next_key;
      cmd_mask   = 0;
      cmd_bucket = bucket_of(next_key);
      cmd_seq    = next_seq;
      cmd_entry  = e;
      cmd_slot   = 0;
      estate[e]  = E_STORED;
      vlive[e]   = 1;
      if (trace) $display("TRACE %0d insert entry %0d key %h seq %0d", cycle, e, next_key, next_seq);
      ekey[e]    = next_key;
      eseq[e]    = next_seq;
      last_insert_entry = e;
      next_seq++;
      ins_credits--;
      inserts_sent++;
      want_insert = 0;
      sent = 1;
    end else if (want_post && post_credits > 0 && free_slot() >= 0) begin
      post_t p;
      p.wild  = next_wild;
      p.key   = next_key;
      p.mask  = next_wild ? next_mask : 64'd0;
      p.stamp = next_seq;
      p.slot  = 4'(free_slot());
      p.sent_cycle = cycle;
      next_slot = (p.slot + 1) % 16;
      slot_busy[p.slot] = 1;
      posts_out.push_back(p);
      if (trace) $display("TRACE %0d post slot %0d wild %0d key %h mask %h stamp %0d", cycle, p.slot, p.wild, p.key, p.mask, p.stamp);
      cmd_valid  = 1;
      cmd_op     = next_wild ? OP_WILD : OP_EXACT;
      cmd_key    = p.key;
      cmd_mask   = p.mask;
      cmd_bucket = bucket_of(p.key);
      cmd_seq    = p.stamp;
      cmd_entry  = 0;
      cmd_slot   = p.slot;
      post_credits--;
      posts_sent++;
      want_post = 0;
      sent = 1;
    end
  endtask

  task automatic counts();
    $display("INFO inserts %0d posts %0d answers %0d matches %0d candidates %0d either %0d none %0d walk steps %0d cycles %0d",
             inserts_sent, posts_sent, answers, match_count, candidates, either_count, nones, walk_steps, cycle);
  endtask

  // One cycle of the bench. The model runs in one place, so that the
  // simulator does not copy it into every caller of step.
  event cycle_done;

  always @(negedge clk) begin
    // A wrong answer leaves the model out of step, so stop at the first error
    if (errors > 0) begin
      counts();
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    cycle++;
    observe();
    drive();
    if (sent) keep_edges = 2;
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  // The gate stays enabled for the two edges after a send
  int gated_edges;
  int total_edges;
  always @(posedge clk) begin
    if (keep_edges > 0) keep_edges--;
    total_edges++;
    if (!gate_latch) gated_edges++;
  end

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------
  task automatic insert(logic [63:0] key);
    next_key = key;
    want_insert = 1;
    while (want_insert) step();
  endtask

  task automatic post(bit wild, logic [63:0] key, logic [63:0] mask);
    next_key  = key;
    next_mask = mask;
    next_wild = wild;
    want_post = 1;
    while (want_post) step();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic settle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 40) begin
      step();
      limit++;
      if (posts_out.size() == 0 && dec_queue.size() == 0 && rel_queue.size() == 0 && !busy) quiet++;
      else quiet = 0;
      if (limit > 200000) begin
        fail("no quiet state reached");
        break;
      end
    end
  endtask

  // Wait for every answer of the posts sent so far
  task automatic wait_answers(int limit);
    int waited;
    waited = 0;
    while (posts_out.size() > 0 && waited < limit) begin
      step();
      waited++;
    end
  endtask

  task automatic check_status();
    int oldest;
    logic [15:0] oldest_age;
    oldest = -1;
    oldest_age = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (estate[e] == E_STORED) begin
        logic [15:0] age;
        age = next_seq - eseq[e];
        if (oldest < 0 || age > oldest_age) begin
          oldest = e;
          oldest_age = age;
        end
      end
    end
    if (occupancy != stored_count()) fail($sformatf("occupancy %0d, model %0d", occupancy, stored_count()));
    if (oldest_valid != (oldest >= 0)) fail("oldest_valid differs from the model");
    if (oldest >= 0 && oldest_seq != eseq[oldest]) fail($sformatf("oldest_seq %0d, model %0d", oldest_seq, eseq[oldest]));
  endtask

  // Reset, then wait for the bucket-head clear. With first_access set, a
  // command goes out in the first cycle in which busy is seen low: an
  // insertion when an index is already offered, else a post.
  task automatic reset_dut();
    bit probe;
    probe = first_access;
    rst_n = 0;
    cmd_valid = 0;
    dec_valid = 0;
    rel_valid = 0;
    want_insert = 0;
    want_post = 0;
    repeat (4) step();
    for (int e = 0; e < ENTRIES; e++) begin
      estate[e] = E_FREE;
      vlive[e] = 0;
      released_unoffered[e] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      slot_busy[i] = 0;
      slot_decided[i] = 0;
    end
    free_queue.delete();
    posts_out.delete();
    dec_queue.delete();
    rel_queue.delete();
    slot_waits.delete();
    marks.delete();
    open_decisions.delete();
    held_entries.delete();
    serials_made = decisions_sent;
    ins_credits  = PART_INS_DEPTH;
    post_credits = PART_POST_DEPTH;
    next_seq = 16'($urandom_range(0, 65535));
    rst_n = 1;
    begin
      int waited;
      waited = 0;
      step();
      while (busy && waited <= 400) begin
        step();
        waited++;
      end
      if (waited > 265) fail($sformatf("initialization took %0d cycles", waited));
      $display("INFO initialization: %0d cycles after reset release", waited);
      while (free_queue.size() < FREE_QUEUE_DEPTH && !probe && waited <= 400) begin
        step();
        waited++;
      end
      if (waited > 400) fail("initialization did not finish");
      if (probe && first_access) begin
        fail("no command went out in the first cycle after initialization");
        first_access = 0;
      end
    end
  endtask

  // Keys: context, rank, tag drawn from small sets so that posts collide
  function automatic logic [63:0] random_key(int contexts, int ranks, int tags);
    return {16'($urandom_range(0, contexts - 1)), 16'($urandom_range(0, ranks - 1)),
            32'($urandom_range(0, tags - 1))};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(0, 3))
      0: return 64'h0000_0000_ffff_ffff;
      1: return 64'h0000_ffff_0000_0000;
      2: return 64'h0000_ffff_ffff_ffff;
      default: return 64'hffff_ffff_ffff_ffff;
    endcase
  endfunction

  // A stored entry at random, for exact posts that reach into the chain
  function automatic int random_stored();
    int picks [$];
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED) picks.push_back(e);
    if (picks.size() == 0) return -1;
    return picks[$urandom_range(0, picks.size() - 1)];
  endfunction

  // Random traffic: rate in percent of cycles offering a command. Posts
  // aimed at a stored entry's key take aim_pct of the posts, and insertions
  // stop at header_cap headers.
  int aim_pct = 0;
  int header_cap = ENTRIES;

  task automatic random_traffic(int commands, int rate, int wild_pct, int post_pct,
                                int contexts, int ranks, int tags);
    for (int i = 0; i < commands; i++) begin
      while ($urandom_range(0, 99) >= rate) step();
      if ($urandom_range(0, 99) < post_pct || free_queue.size() == 0 && stored_count() > 480
          || stored_count() >= header_cap) begin
        bit wild;
        int aim;
        wild = $urandom_range(0, 99) < wild_pct;
        aim = $urandom_range(0, 99) < aim_pct ? random_stored() : -1;
        if (aim >= 0) post(wild, ekey[aim], wild ? 64'h0000_0000_0000_00ff : 64'd0);
        else post(wild, random_key(contexts, ranks, tags), random_mask());
      end else begin
        insert(random_key(contexts, ranks, tags));
      end
    end
  endtask

  // Remove every stored header, oldest first, with match-all wildcards
  task automatic drain_all();
    real saved;
    saved = win_prob;
    win_prob = 1.0;
    while (live_count() > 0 && errors == 0) begin
      post(1, 64'd0, '1);
    end
    settle();
    win_prob = saved;
  endtask

  // Every index must come back: after a drain, all 512 are offered in turn
  task automatic reclaim_check();
    int waited;
    bit saved_feed;
    saved_feed = feed_inserts;
    feed_inserts = 0;
    drain_all();
    waited = 0;
    while (stored_count() < ENTRIES && waited < 20000 && errors == 0) begin
      if (!want_insert) begin
        next_key = 64'h00c0_0000_0000_0000 | 64'(stored_count());
        want_insert = 1;
      end
      step();
      waited++;
    end
    if (stored_count() < ENTRIES) fail($sformatf("only %0d of %0d entries came back", stored_count(), ENTRIES));
    settle();
    check_status();
    drain_all();
    check_status();
    feed_inserts = saved_feed;
  endtask

  // One renumbering command, then its answer within two edges of the input
  // register, or later by the dead entries it passes
  int renumber_late;
  int renumber_latency_max;
  int renumber_allowance;
  bit renumber_measure = 0;

  task automatic renumber_step(bit assign_number, logic [15:0] number, int entry);
    int waited;
    renumber_assign = assign_number;
    renumber_number = number;
    renumber_entry  = entry;
    want_renumber   = 1;
    step();
    waited = 0;
    while (!renumber_answered && waited < 600) begin
      step();
      waited++;
    end
    if (!renumber_answered) fail("renumbering command never answered");
    else if (renumber_latency > renumber_allowance && !renumber_measure) fail($sformatf("renumbering answer %0d edges after the send", renumber_latency));
    if (renumber_answered && renumber_latency > 3) renumber_late++;
    if (renumber_answered && renumber_latency > renumber_latency_max) renumber_latency_max = renumber_latency;
  endtask

  // Renumber a quiet partition from zero, with gaps between commands as
  // when other partitions win, and check every offer against arrival order
  task automatic renumber_all(int gap_max);
    int order [$];
    int count;
    int quiet;
    settle();
    for (int e = 0; e < ENTRIES; e++) begin
      if (estate[e] == E_MATCHED) fail("renumbering with an entry still matched");
      if (estate[e] == E_STORED) order.push_back(e);
    end
    order.sort() with (16'(next_seq - eseq[item]));
    order.reverse();
    // Each dead entry beyond the third before a live entry costs an edge.
    // Every index released and not offered again may be such a dead entry.
    // The write buffers hold at most the renumbering's own writes here, one
    // every few cycles, so no read yields to a buffer of three writes.
    renumber_allowance = 3 + (unfreed() > 3 ? unfreed() - 3 : 0);
    renumbering = 1;
    renumber_late = 0;
    renumber_latency_max = 0;
    renumber_step(0, 0, 0);
    count = 0;
    while (renumber_answered && renumber_kind == ANS_CANDIDATE && count <= order.size()) begin
      if (count >= order.size()) begin
        fail($sformatf("entry %0d offered after every stored entry", renumber_offer));
      end else if (renumber_offer != order[count]) begin
        fail($sformatf("offer %0d is entry %0d, expected %0d", count, renumber_offer, order[count]));
      end else if (renumber_offer_seq != eseq[renumber_offer]) begin
        fail($sformatf("entry %0d offered with number %0d, expected %0d", renumber_offer,
                       renumber_offer_seq, eseq[renumber_offer]));
      end
      eseq[renumber_offer] = 16'(count);
      idle($urandom_range(0, gap_max));
      renumber_step(1, 16'(count), renumber_offer);
      count++;
    end
    if (renumber_answered && renumber_kind != ANS_NONE) fail("renumbering answered with a match");
    if (count != order.size()) fail($sformatf("%0d entries offered, %0d stored", count, order.size()));
    if (renumber_oldest_valid != (count > 0)) fail("oldest_valid wrong when ANS_NONE is presented");
    if (count > 0 && renumber_oldest_seq != 0) fail($sformatf("oldest_seq %0d when ANS_NONE is presented", renumber_oldest_seq));
    quiet = 0;
    while (busy && quiet < 10) begin
      step();
      quiet++;
    end
    if (busy) fail("busy stays high after renumbering");
    renumbering = 0;
    next_seq = 16'(count);
    $display("INFO renumbered %0d entries, %0d answers later than two edges, latest %0d cycles",
             count, renumber_late, renumber_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  string test;
  int seed;
  bit trace;

  task automatic test_basic();
    logic [63:0] k;
    // Exact and wildcard posts after a few insertions
    for (int i = 0; i < 40; i++) insert(random_key(2, 3, 4));
    settle();
    check_status();
    for (int i = 0; i < 30; i++) post($urandom_range(0, 1), random_key(2, 3, 4), random_mask());
    settle();
    check_status();

    // Back-to-back exact posts to one bucket
    k = 64'h0001_0002_0000_0777;
    insert(k);
    insert(k);
    insert(k);
    settle();
    post(0, k, 0);
    post(0, k, 0);
    post(0, k, 0);
    post(0, k, 0);
    settle();
    check_status();

    // Insertion and unlink on a list end: a one-entry bucket unlinked while
    // another header for it arrives
    for (int i = 0; i < 20; i++) begin
      k = 64'h0003_0000_0000_0000 | 64'(i);
      insert(k);
      settle();
      post(i % 2 == 0, k, 0);
      insert(k);
      post(0, k, 0);
      insert(k);
      settle();
      post(0, k, 0);
      settle();
    end
    check_status();
    drain_all();
    check_status();
  endtask

  task automatic test_decision_wait();
    // A wildcard candidate waits for its decision with the clock stopped. An
    // exact post whose oldest entry it holds is answered at once with
    // ANS_EITHER, and a wildcard post behind that, whose oldest entry is then
    // claimed, waits for the decision.
    int stopped;
    int answers_before;
    logic [63:0] k;
    k = 64'h000d_0000_0000_0001;
    insert(k);
    insert(k);
    settle();
    win_prob = 1.0;
    hold_decisions = 1;
    post(1, k, 64'h0000_0000_ffff_0000);
    while (posts_out.size() > 0) step();
    stopped = 0;
    repeat (60) begin
      step();
      if (!gate_latch) stopped++;
    end
    $display("INFO partition clock stopped for %0d of 60 cycles while a decision was pending", stopped);
    if (stopped < 50) fail("clock kept running while only a decision was pending");
    answers_before = answers;
    post(0, k, 0);
    wait_answers(20);
    if (answers != answers_before + 1 || last_answer_kind != ANS_EITHER)
      fail("exact post behind a held entry not answered with ANS_EITHER");
    post(1, k, 64'h0000_0000_ffff_0000);
    repeat (40) step();
    if (answers != answers_before + 1) fail("post answered before the decision it depends on");
    hold_decisions = 0;
    settle();
    check_status();
    win_prob = 0.7;
    drain_all();
  endtask

  task automatic test_window();
    logic [63:0] target;
    int before_steps;
    int cycles_before;
    // Wildcard walk beyond the window: 100 distinct keys, match the 90th
    for (int i = 0; i < 100; i++) insert(64'h0005_0000_0000_0000 | 64'(i));
    settle();
    target = 64'h0005_0000_0000_0000 | 64'd89;
    before_steps = walk_steps;
    cycles_before = cycle;
    win_prob = 1.0;
    post(1, target, 64'hffff_0000_0000_0000);
    settle();
    $display("INFO walk beyond window: %0d walk steps", walk_steps - before_steps);
    if (walk_steps - before_steps < 89 - WINDOW_DEPTH) fail("walk beyond the window did not step");
    // Exact post deep in a bucket: same key inserted 60 times among others
    for (int i = 0; i < 60; i++) begin
      insert(64'h0006_0000_0000_0001);
    end
    settle();
    for (int i = 0; i < 60; i++) post(0, 64'h0006_0000_0000_0001, 0);
    settle();
    check_status();
    // Wildcard that no entry match_count walks the whole list
    post(1, 64'h00ff_0000_0000_0000, 64'h0000_ffff_ffff_ffff);
    settle();
    drain_all();
    check_status();
  endtask

  task automatic test_latency();
    // Send edge 1, input register 2, compare 3, answer register 4
    for (int i = 0; i < 8; i++) insert(64'h0007_0000_0000_0000 | 64'(i));
    settle();
    win_prob = 1.0;
    for (int i = 0; i < 8; i++) begin
      post(1, 64'h0007_0000_0000_0000 | 64'(7 - i), 64'h0000_0000_ffff_0000);
      settle();
      $display("INFO wildcard window answer: %0d edges from send to answer register", last_latency);
      if (last_latency != 3) fail("wildcard window answer later than edge 4");
    end
    drain_all();
  endtask

  task automatic test_full();
    // Fill every entry, then empty it with exact posts in random order
    logic [63:0] keys [$];
    int guard;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [63:0] k;
      k = 64'h0008_0000_0000_0000 | 64'(i % 97);
      insert(k);
      keys.push_back(k);
    end
    settle();
    check_status();
    if (occupancy != ENTRIES) fail($sformatf("full partition occupancy %0d", occupancy));
    if (free_queue.size() != 0) fail("free entry offered while full");
    keys.shuffle();
    foreach (keys[i]) post(0, keys[i], 0);
    settle();
    check_status();
    if (occupancy != 0) fail($sformatf("emptied partition occupancy %0d", occupancy));
    // Fill again so that reused entries are exercised, then drain
    for (int i = 0; i < ENTRIES; i++) insert(64'h0009_0000_0000_0000 | 64'(i % 13));
    settle();
    check_status();
    drain_all();
    check_status();
  endtask

  task automatic test_one_bank();
    // Build a long list, remove every entry of one bank, then walk it while
    // insertions arrive every two cycles
    int walk_before;
    int cycle_before;
    int inserted_during;
    int remaining;
    for (int i = 0; i < 400; i++) insert(64'h000a_0000_0000_0000 | 64'(i));
    settle();
    for (int e = 0; e < ENTRIES; e++) begin
      if (estate[e] == E_STORED && e[8] == 1) post(0, ekey[e], 0);
    end
    settle();
    check_status();
    remaining = 0;
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED && e[8] == 1) remaining++;
    if (remaining != 0) fail("bank 1 not emptied");
    // Wildcard that match_count nothing walks everything; insert behind it
    walk_before = walk_steps;
    cycle_before = cycle;
    inserted_during = 0;
    win_prob = 1.0;
    post(1, 64'h00ee_0000_0000_0000, 64'h0000_ffff_ffff_ffff);
    while (posts_out.size() > 0) begin
      if (free_queue.size() > 0 && ins_credits > 0 && cycle % 2 == 0) begin
        next_key = 64'h000b_0000_0000_0000 | 64'(inserted_during);
        want_insert = 1;
        inserted_during++;
      end
      step();
    end
    $display("INFO one-bank walk: %0d steps in %0d cycles, %0d insertions meanwhile",
             walk_steps - walk_before, cycle - cycle_before, inserted_during);
    if (inserted_during * 2 + 8 < cycle - cycle_before) fail("insertions fell behind one every two cycles during the walk");
    settle();
    check_status();
    drain_all();
    check_status();
  endtask

  task automatic test_random();
    for (int round = 0; round < 6; round++) begin
      random_traffic(1500, 60 + round * 8, 33, 45, 2, 4, 6);
      settle();
      check_status();
    end
    // Burst of posts and headers at full rate into a near-full partition
    random_traffic(3000, 100, 33, 35, 1, 2, 40);
    settle();
    check_status();
    drain_all();
    check_status();
  endtask

  task automatic test_walk_rate();
    // A wildcard that matches nothing walks a bank-alternating list while
    // insertions arrive every two cycles
    int walk_before;
    int cycle_before;
    int inserted_during;
    int first_step;
    int last_step;
    for (int i = 0; i < 300; i++) insert(64'h000e_0000_0000_0000 | 64'(i));
    settle();
    walk_before = walk_steps;
    inserted_during = 0;
    first_step = -1;
    last_step = -1;
    post(1, 64'h00ef_0000_0000_0000, 64'h0000_ffff_ffff_ffff);
    cycle_before = cycle;
    while (posts_out.size() > 0) begin
      if (free_queue.size() > 0 && ins_credits > 0 && cycle % 2 == 0) begin
        next_key = 64'h000f_0000_0000_0000 | 64'(inserted_during);
        want_insert = 1;
        inserted_during++;
      end
      step();
      if (walk_step) begin
        if (first_step < 0) first_step = cycle;
        last_step = cycle;
      end
    end
    $display("INFO walk rate: %0d steps from cycle %0d to %0d, %0d insertions meanwhile",
             walk_steps - walk_before, first_step, last_step, inserted_during);
    $display("FIGURE walk_cycles_per_entry %0.3f", real'(last_step - first_step + 1) / real'(walk_steps - walk_before));
    if (last_step - first_step + 1 > walk_steps - walk_before + 4) fail("walk slower than one entry a cycle");
    settle();
    check_status();
    drain_all();
  endtask

  task automatic test_rate();
    // Insertions and posts alternate at one command every two cycles; each
    // post matches its own header, so no post waits for a decision
    int c0;
    int sent0;
    int walks0;
    logic [63:0] base;
    base = 64'h000c_0000_0000_0000;
    dec_delay_max = 2;
    win_prob = 1.0;
    for (int i = 0; i < 64; i++) insert(base | 64'(i));
    settle();
    c0 = cycle;
    sent0 = inserts_sent + posts_sent;
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0) insert(base | 64'(64 + i / 2));
      else if (i % 6 == 1) post(1, base | 64'(i / 2), 64'hffff_0000_0000_0000);
      else post(0, base | 64'(i / 2), 0);
      step();
    end
    $display("INFO sustained rate: %0d commands in %0d cycles", inserts_sent + posts_sent - sent0, cycle - c0);
    if (cycle - c0 > 2 * 400 + 16) fail("partition slower than one command every two cycles");
    settle();
    check_status();
    drain_all();
    dec_delay_max = 12;
    win_prob = 0.7;
  endtask

  task automatic test_renumber();
    logic [63:0] k;
    // Old numbers lie a quarter of the range ahead of the new ones, so that
    // an entry left with its old number is younger than every later stamp
    // and its post misses. The first list is renumbered straight after a
    // reset, with no dead entry anywhere, so every answer must come within
    // two edges.
    reset_dut();
    for (int i = 0; i < 40; i++) insert(random_key(4, 4, 8));
    settle();
    next_seq = 16'h4000 + 16'($urandom_range(0, 4095));
    renumber_all(1);
    check_status();
    drain_all();
    next_seq = 16'h4000 + 16'($urandom_range(0, 4095));
    renumber_all(0);
    check_status();

    // One entry, then a list with gaps over both banks and beyond the window
    k = random_key(2, 4, 6);
    insert(k);
    settle();
    next_seq = 16'h4000 + 16'($urandom_range(0, 4095));
    renumber_all(3);
    check_status();
    post(0, k, 0);
    settle();
    check_status();
    for (int round = 0; round < 3; round++) begin
      next_seq = next_seq + 16'h4000 + 16'($urandom_range(0, 4095));
      random_traffic(250 + $urandom_range(0, 250), 80, 33, 30, 2, 4, 6);
      renumber_all(round);
      check_status();
      random_traffic(200, 70, 33, 50, 2, 4, 6);
      settle();
      check_status();
    end

    // Posts after a renumbering must match oldest first
    renumber_all(2);
    drain_all();
    check_status();
  endtask

  // With force_on set the wrappers pass every partition edge to the macros,
  // and the chip enables stay low while nothing is accessed, so each of the
  // seven macros counts one edge without an enable per partition edge
  task automatic test_forced();
    int unsigned edges_before;
    int unsigned edges;
    int partition_edges;
    settle();
    force_on = 1;
    idle(4);
    forced_idle = 1;
    edges_before = umq_macro_pkg::idle_clock_edges;
    partition_edges = 0;
    repeat (40) begin
      step();
      if (gate_latch) partition_edges++;
    end
    edges = umq_macro_pkg::idle_clock_edges - edges_before;
    if (edges < MACROS * (partition_edges - 1) || edges > MACROS * (partition_edges + 1)) begin
      fail($sformatf("%0d macro edges without a chip enable in %0d partition edges with force_on set",
                     edges, partition_edges));
    end
    forced_idle = 0;
    force_on = 0;
    random_traffic(200, 90, 33, 45, 2, 4, 6);
    settle();
    check_status();
  endtask

  // Refills from an empty window with a list head whose index differs from
  // that of an entry still holding an unlink slot in bit 6 alone. The top
  // holds the releases of all entries but sixteen of bank 1 (0x100 to 0x107
  // and 0x140 to 0x147), so list neighbours often form such pairs, and short
  // lists of three keys empty the window often.
  task automatic test_refill();
    int kept [$];
    hold_releases = 1;
    for (int i = 0; i < ENTRIES; i++) insert(64'h0030_0000_0000_0000 | 64'(i));
    settle();
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED) post(0, ekey[e], 0);
    settle();
    hold_releases = 0;
    foreach (held_entries[i]) begin
      logic [8:0] e;
      e = 9'(held_entries[i]);
      if (e[8] && !e[7] && e[5:3] == 3'd0) rel_queue.push_back('{due: cycle + 1, entry: held_entries[i], after: 0});
      else kept.push_back(held_entries[i]);
    end
    held_entries = kept;
    settle();
    check_status();
    if (occupancy != ENTRIES - 16) fail($sformatf("occupancy %0d with sixteen entries free", occupancy));

    // Short lists of three keys
    for (int round = 0; round < 20; round++) random_traffic(200, 70 + $urandom_range(0, 30), 30, 45, 1, 1, 3);
    settle();
    check_status();

    // Return the held entries
    foreach (held_entries[i]) rel_queue.push_back('{due: cycle + 1 + i, entry: held_entries[i], after: 0});
    held_entries.delete();
    drain_all();
    check_status();
    if (occupancy != 0) fail($sformatf("occupancy %0d after the held entries returned", occupancy));
  endtask

  task automatic test_midreset();
    random_traffic(300, 90, 33, 45, 2, 4, 6);
    reset_dut();
    check_status();
    random_traffic(300, 90, 33, 45, 2, 4, 6);
    settle();
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Directed cases of the change
  // --------------------------------------------------------------------------
  // Wildcard posts of these cases match every key of tag 16'ha5a5 and no
  // other, and exact posts aim at one stored key.
  localparam logic [15:0] MATCH_TAG  = 16'ha5a5;
  localparam logic [63:0] MATCH_MASK = 64'h0000_ffff_ffff_ffff;

  int stored_entries [$];

  function automatic logic [63:0] tag_key(logic [15:0] tag, int index);
    logic [31:0] low;
    low = 32'(index) * 32'd40503 + 32'd7;
    return {tag, 16'(index), low};
  endfunction

  task automatic store(logic [15:0] tag, int first, int count);
    for (int i = first; i < first + count; i++) begin
      insert(tag_key(tag, i));
      stored_entries.push_back(last_insert_entry);
    end
  endtask

  // Window of eight entries that no wildcard of the case matches, then the
  // given number of chain entries of the same kind
  task automatic build_list(int chain);
    stored_entries.delete();
    store(16'h0c00, 0, WINDOW_DEPTH + chain);
  endtask

  task automatic exact_at(int entry);
    post(0, ekey[entry], 0);
  endtask

  task automatic wait_decisions(int count);
    int waited;
    waited = 0;
    while (decisions_sent < count && waited < 200) begin
      step();
      waited++;
    end
    if (decisions_sent < count) fail("decision never sent");
  endtask

  task automatic case_setup();
    reset_dut();
    win_prob = 0.5;
    dec_delay_max = 0;
    rel_delay_min = 0;
    rel_delay_max = 0;
  endtask

  task automatic case_done();
    settle();
    check_status();
    reclaim_check();
    feed_inserts = 0;
    win_prob = 0.7;
    dec_delay_max = 12;
    rel_delay_min = 0;
    rel_delay_max = 25;
  endtask

  // Full-rate traffic over a list of the given length, with exact and
  // wildcard posts aimed at stored entries, decisions and releases at once.
  // It reaches the same meetings as the case before it at many offsets.
  task automatic burst(int headers, int commands);
    build_list(headers);
    settle();
    aim_pct = 70;
    header_cap = headers + 20;
    random_traffic(commands, 100, 30, 50, 2, 2, 8);
    aim_pct = 0;
    header_cap = ENTRIES;
    settle();
    drain_all();
  endtask

  // Stall 3 and stall 12 (models, section 6.7.1): an exact post takes a
  // window entry, and a wildcard post that matches only the chain head C
  // follows 0 to 8 cycles later, so that one offset puts its compare in the
  // cycle of C's refill commit. It must be answered with C. The entries
  // behind C match nothing, so a walk that starts behind C finds nothing.
  task automatic case_compare_hold();
    int chain_head;
    case_setup();
    for (int target = 0; target < WINDOW_DEPTH; target += 3) begin
      for (int offset = 0; offset <= 8; offset++) begin
        build_list(0);
        store(MATCH_TAG, 0, 1);
        chain_head = stored_entries[WINDOW_DEPTH];
        store(16'h0c00, 100, target % 2 ? 3 : 0);
        settle();
        exact_at(stored_entries[target]);
        idle(offset);
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        wait_answers(200);
        if (last_resolved_entry != chain_head)
          fail($sformatf("offset %0d: wildcard answered with %0d, not the chain head %0d", offset, last_resolved_entry, chain_head));
        settle();
        drain_all();
      end
    end
    case_done();
  endtask

  // Stall 12, refill part (models, section 6.7.2): the chain head D is made
  // dead behind a full window and released at once, and a wildcard post that
  // finds nothing in the window follows 0 to 8 cycles later. The list holds
  // 500 headers and insertions follow whenever an index is offered, so D's
  // index is soon used again. A burst of traffic ends the case.
  task automatic case_refill_drop();
    int dead;
    case_setup();
    for (int offset = 0; offset <= 8; offset++) begin
      build_list(1);
      dead = stored_entries[WINDOW_DEPTH];
      store(16'h0c01, 0, 489);
      store(MATCH_TAG, 0, 1);
      settle();
      feed_tag = 64'h0c02_0000_0000_0000 | 64'(offset) << 32;
      feed_count = 0;
      feed_limit = HEADER_LIMIT;
      feed_inserts = 1;
      exact_at(dead);
      idle(offset);
      post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
      wait_answers(2000);
      idle(40);
      feed_inserts = 0;
      settle();
      drain_all();
    end
    burst(300, 1500);
    case_done();
  endtask

  // Stall 12, walk part (models, section 6.8, WALK_STOP): a dead chain head,
  // and a wildcard post that walks beyond the window 0 to 6 cycles after the
  // exact post that kills it, so that one offset starts the walk while the
  // refill holds its read. In a second part the walk runs while exact posts
  // on window entries, sent 0 to 8 cycles after the wildcard post, give the
  // refill room to append the chain entries that the walk is reading.
  task automatic case_walk_stop();
    int dead;
    case_setup();
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        build_list(6);
        store(MATCH_TAG, 0, 1);
        dead = stored_entries[WINDOW_DEPTH + variant];
        settle();
        exact_at(dead);
        idle(offset);
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        settle();
        drain_all();
      end
    end
    for (int place = 0; place < 3; place++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        build_list(place);
        store(MATCH_TAG, 0, 1);
        store(16'h0c00, 100, 6);
        settle();
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        idle(offset);
        exact_at(stored_entries[offset % WINDOW_DEPTH]);
        exact_at(stored_entries[(offset + 1) % WINDOW_DEPTH]);
        settle();
        drain_all();
      end
    end
    burst(120, 1500);
    case_done();
  endtask

  // Rule KEPT_DEAD with stall 6 (models, section 6.7.3): three consecutive
  // chain entries at or just behind the chain head are matched and released
  // at once, a wildcard post follows at once and walks over them, and a
  // header arrives 0 to 4 cycles after the post. The partition must go idle
  // and every index must come back. A burst of traffic ends the case.
  task automatic case_kept_dead();
    case_setup();
    for (int start = 0; start < 2; start++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        build_list(6);
        store(MATCH_TAG, 0, 1);
        settle();
        for (int i = 0; i < 3; i++) exact_at(stored_entries[WINDOW_DEPTH + start + i]);
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        idle(offset);
        insert(tag_key(16'h0c03, offset + 8 * start));
        settle();
        drain_all();
      end
    end
    burst(200, 1500);
    case_done();
  endtask

  // Bypass 2 (models, section 6.8, END_BYPASS): a dead entry ahead of a live
  // chain end, then exact posts on window entries, released at once, so
  // that the pass runs to the chain end while window indices are freed and
  // taken again. The chain's length changes from round to round, so the
  // chain end's SRAM arrival word names entries of earlier rounds. The pass
  // must stop at the chain end, and a walk must still find the list's end.
  task automatic case_end_bypass();
    int chain;
    case_setup();
    for (int round = 0; round < 40; round++) begin
      chain = 3 + round % 5;
      build_list(chain);
      settle();
      feed_tag = 64'h0c05_0000_0000_0000 | 64'(round) << 32;
      feed_count = 0;
      feed_limit = stored_count();
      feed_inserts = 1;
      exact_at(stored_entries[WINDOW_DEPTH + 1 + round % (chain - 1)]);
      idle(round % 4);
      for (int i = 0; i < 3; i++) exact_at(stored_entries[(round + 3 * i) % WINDOW_DEPTH]);
      idle(20);
      feed_inserts = 0;
      settle();
      post(1, 64'h0c00_0000_0000_0000, MATCH_MASK);
      settle();
      if (round % 3 == 0) drain_all();
    end
    case_done();
  endtask

  // Bypass 3 (models, section 6.8, FOLLOW_RULE): the chain end is matched
  // and the pass requests its take-out while a header is inserted behind it
  // 0 to 10 cycles after the exact post. The new entry must stay in the
  // chain, where a wildcard walk finds it.
  task automatic case_follow_rule();
    int fresh;
    case_setup();
    for (int offset = 0; offset <= 10; offset++) begin
      build_list(2);
      settle();
      exact_at(stored_entries[WINDOW_DEPTH + 1]);
      idle(offset);
      insert(tag_key(MATCH_TAG, offset));
      fresh = last_insert_entry;
      settle();
      post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
      wait_answers(200);
      if (last_resolved_entry != fresh) fail($sformatf("offset %0d: header behind the dead chain end not found", offset));
      settle();
      drain_all();
    end
    case_done();
  endtask

  // Stall 7 (models, section 6.8, PASS_DROP): four dead entries behind a
  // live chain head, released at once, and a wildcard post that walks over
  // them 0 to 8 cycles after the last exact post, while the pass runs.
  task automatic case_pass_drop();
    case_setup();
    for (int offset = 0; offset <= 8; offset++) begin
      build_list(10);
      store(MATCH_TAG, 0, 1);
      settle();
      for (int i = 1; i <= 4; i++) exact_at(stored_entries[WINDOW_DEPTH + i]);
      idle(offset);
      post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
      settle();
      post(1, 64'h0c00_0000_0000_0000, MATCH_MASK);
      settle();
      drain_all();
    end
    case_done();
  endtask

  // Stall 11 (models, section 6.8, FREE_RULE): a wildcard post wins entry X,
  // X is released at once and an exact post for X's key goes out from three
  // cycles before to five cycles after the decision, so that its walk
  // starts from a head word that still names X. Sent before the decision,
  // it is answered with ANS_EITHER, which the top resolves as a win. X is the lowest index of its bank, so the partition
  // offers it again first, and an insertion takes it at once. X is alone in
  // its bucket (the exact post must miss) or followed there by Y with the
  // same key (it must match Y), and lies in the window or at the chain head.
  // A burst of traffic on short buckets ends the case.
  task automatic case_free_rule();
    int target;
    int second;
    case_setup();
    win_prob = 1.0;
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = -3; offset <= 5; offset++) begin
        reset_dut();
        stored_entries.delete();
        if (variant >= 2) store(16'h0c00, 0, WINDOW_DEPTH);
        store(MATCH_TAG, 0, 1);
        target = last_insert_entry;
        second = -1;
        if (variant % 2) begin
          insert(ekey[target]);
          second = last_insert_entry;
        end
        store(16'h0c00, 100, 4);
        settle();
        feed_tag = 64'h0c04_0000_0000_0000 | 64'(offset) << 32;
        feed_count = 0;
        feed_limit = stored_count();
        feed_inserts = 1;
        post(1, tag_key(MATCH_TAG, 0), 64'd0);
        if (offset < 0) begin
          hold_decisions = 1;
          wait_answers(400);
          post(0, ekey[target], 0);
          idle(-offset - 1);
          hold_decisions = 0;
        end else begin
          wait_answers(400);
          wait_decisions(decisions_sent + 1);
          idle(offset);
          post(0, ekey[target], 0);
        end
        wait_answers(400);
        if (second < 0 && last_resolved_entry >= 0)
          fail($sformatf("offset %0d: exact post for a won entry answered %0d", offset, last_answer_kind));
        if (second >= 0 && last_resolved_entry != second)
          fail($sformatf("offset %0d: exact post answered entry %0d, not %0d behind the won entry", offset, last_resolved_entry, second));
        feed_inserts = 0;
        settle();
        drain_all();
      end
    end
    burst(40, 2000);
    case_done();
  endtask

  // --------------------------------------------------------------------------
  // ANS_EITHER and waits (section 6.3 of the change)
  // --------------------------------------------------------------------------
  // Decisions are held, so each answer must come without them. Every row
  // runs once with a wildcard and once with an exact post as the later post.
  task automatic expect_answer_now(string row);
    int answered;
    answered = answers;
    wait_answers(600);
    if (answers == answered) fail($sformatf("%s: post not answered while a decision is pending", row));
  endtask

  task automatic expect_wait(string row);
    int answered;
    answered = answers;
    idle(60);
    if (answers != answered) fail($sformatf("%s: post answered before the decision it needs", row));
  endtask

  task automatic either_row(int row, bit wild);
    build_list(0);
    drain_all();
    stored_entries.delete();
    hold_decisions = 1;
    case (row)
      // X1 held, X2 free in the window
      0: begin
        store(MATCH_TAG, 0, 2);
        settle();
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        wait_answers(100);
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_answer_now("X2 free");
        if (last_answer_kind != ANS_EITHER) fail("X1 held and X2 free: no ANS_EITHER");
      end
      // X1 held, no X2, window covers the list
      1: begin
        store(MATCH_TAG, 0, 1);
        settle();
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        wait_answers(100);
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_answer_now("no X2, covering window");
        if (last_answer_kind != ANS_EITHER) fail("X1 held and no X2: no ANS_EITHER");
      end
      // X1 held in the window, X2 deep in the chain
      2: begin
        store(MATCH_TAG, 0, 1);
        store(16'h0c00, 0, 40);
        store(MATCH_TAG, 1, 1);
        settle();
        post(1, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        wait_answers(100);
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_answer_now("X2 in the chain");
        if (last_answer_kind != ANS_EITHER) fail("X1 held and X2 in the chain: no ANS_EITHER");
      end
      // X1 held in the window, nothing else eligible in a long chain
      3: begin
        store(MATCH_TAG, 0, 1);
        store(16'h0c00, 0, 40);
        settle();
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        wait_answers(100);
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_answer_now("no X2 beyond the window");
        if (last_answer_kind != ANS_EITHER) fail("X1 held and no X2 beyond the window: no ANS_EITHER");
      end
      // X1 and X2 held for two posts: the later post waits. An exact post
      // sees only one of them, so the row runs with a wildcard alone.
      4: if (wild) begin
        store(MATCH_TAG, 0, 2);
        settle();
        post(1, tag_key(MATCH_TAG, 0), 64'd0);
        post(1, tag_key(MATCH_TAG, 1), 64'd0);
        wait_answers(100);
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_wait("X1 and X2 held");
      end
      // X1 claimed by an earlier ANS_EITHER: the later post waits
      default: begin
        store(MATCH_TAG, 0, 3);
        settle();
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        wait_answers(100);
        post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
        expect_answer_now("claim");
        post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
        expect_wait("X1 claimed");
      end
    endcase
    hold_decisions = 0;
    settle();
    check_status();
    drain_all();
  endtask

  // A decision that reaches the partition 0 to 14 cycles after a later post
  // whose oldest eligible entry it holds, with that post's next eligible
  // entry in the window, at the chain head or deep in the chain
  task automatic either_offsets();
    for (int depth = 0; depth < 3; depth++) begin
      for (int offset = 0; offset <= 14; offset++) begin
        for (int wild = 0; wild < 2; wild++) begin
          stored_entries.delete();
          store(MATCH_TAG, 0, 1);
          store(16'h0c00, 0, depth == 0 ? 0 : depth == 1 ? WINDOW_DEPTH - 1 : 30);
          insert(tag_key(MATCH_TAG, 0));
          settle();
          hold_decisions = 1;
          win_prob = offset % 2 ? 1.0 : 0.0;
          post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
          wait_answers(100);
          win_prob = 0.5;
          post(wild, tag_key(MATCH_TAG, 0), wild ? MATCH_MASK : 64'd0);
          idle(offset);
          hold_decisions = 0;
          settle();
          drain_all();
        end
      end
    end
  endtask

  task automatic case_either();
    case_setup();
    dec_delay_max = 0;
    for (int row = 0; row < 6; row++) begin
      either_row(row, 1);
      either_row(row, 0);
    end
    either_offsets();
    case_done();
  endtask

  // --------------------------------------------------------------------------
  // Seeded stress runs
  // --------------------------------------------------------------------------
  // Each round draws one pattern: filling to the top's limit of 508 headers,
  // renumbering with dead entries in the chain, a hash-seed write, a reset
  // in the middle of traffic with a command in the first cycle after it,
  // short lists at full rate, or deep walks among insertions.
  int stress_rounds [6];

  task automatic stress_round(int pattern);
    aim_pct = $urandom_range(20, 80);
    header_cap = HEADER_LIMIT;
    dec_delay_max = $urandom_range(0, 12);
    rel_delay_max = $urandom_range(0, 25);
    win_prob = real'($urandom_range(2, 9)) / 10.0;
    stress_rounds[pattern]++;
    case (pattern)
      0: begin
        random_traffic(HEADER_LIMIT + 200, 95, 20, 10, 4, 8, 64);
        random_traffic(1500, 90, 25, 50, 4, 8, 64);
        if (stored_count() < HEADER_LIMIT - 60) $display("INFO stress fill reached %0d headers", stored_count());
      end
      1: begin
        random_traffic(200 + $urandom_range(0, 300), 85, 10, 20, 4, 8, 64);
        aim_pct = 90;
        random_traffic(150, 90, 5, 90, 4, 8, 64);
        settle();
        next_seq = next_seq + 16'h4000 + 16'($urandom_range(0, 4095));
        renumber_all($urandom_range(0, 3));
        check_status();
        random_traffic(200, 80, 30, 50, 4, 8, 64);
      end
      2: begin
        random_traffic(200, 80, 30, 40, 2, 4, 6);
        drain_all();
        settle();
        if (occupancy != 0 || busy) fail("hash-seed write conditions not reached");
        hash_seed = {$urandom(), $urandom()};
        random_traffic(300, 90, 35, 40, 2, 4, 6);
      end
      3: begin
        random_traffic($urandom_range(20, 400), 90, 30, 45, 2, 4, 6);
        idle($urandom_range(0, 3));
        first_access = 1;
        reset_dut();
        random_traffic(300, 90, 30, 45, 2, 4, 6);
      end
      4: begin
        random_traffic(1500, 100, 40, 50, 1, 2, 3);
      end
      default: begin
        header_cap = 200 + $urandom_range(0, 300);
        aim_pct = 50;
        random_traffic(header_cap + 100, 95, 0, 5, 16, 16, 256);
        random_traffic(600, 95, 30, 50, 16, 16, 256);
      end
    endcase
    settle();
    check_status();
    header_cap = ENTRIES;
    aim_pct = 0;
  endtask

  task automatic test_stress();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    for (int round = 0; round < rounds && errors == 0; round++) stress_round($urandom_range(0, 5));
    dec_delay_max = 12;
    rel_delay_max = 25;
    win_prob = 0.7;
    reclaim_check();
    $display("INFO stress rounds: fill %0d renumber %0d seed write %0d reset %0d short lists %0d walks %0d",
             stress_rounds[0], stress_rounds[1], stress_rounds[2], stress_rounds[3], stress_rounds[4], stress_rounds[5]);
  endtask

  // --------------------------------------------------------------------------
  // Characterisation (outside the sign-off runs)
  // --------------------------------------------------------------------------
  // Figures of sections 9.2 to 9.5 of the change, measured at the ports.
  // Dead entries are not visible at the ports. "Unfreed" counts the indices
  // matched beyond the window whose release has been sent and that have not
  // been offered again, an upper bound on the dead entries that includes
  // freed indices not yet offered. A walk over the whole chain at the end of
  // a run counts the dead entries that it reads.
  bit released_unoffered [ENTRIES];
  bit char_sampling = 0;

  // Dead count over a measured window, written by tests/part/part_pins.sv
  real char_dead_mean = -1;
  int  char_dead_max = -1;

  // X6 table, by occupancy and order
  real x6_ops [9][3];
  real x6_dead_mean [9][3];
  int  x6_dead_max [9][3];
  int pass_seq_valid;
  logic [15:0] pass_seq;

  always @(negedge clk) begin
    if (rst_n && free_valid && !renumbering) begin
      if (released_unoffered[free_entry]) begin
        pass_seq = eseq[free_entry];
        pass_seq_valid = 1;
      end
      released_unoffered[free_entry] = 0;
    end
    if (rel_valid) released_unoffered[rel_entry] = 1;
  end

  function automatic int unfreed();
    int n;
    n = 0;
    for (int e = 0; e < ENTRIES; e++) if (released_unoffered[e]) n++;
    return n;
  endfunction

  // Live entries oldest first, without those that a post in flight aims at
  int by_age [$];
  bit aimed [ENTRIES];
  logic [15:0] aimed_seq [ENTRIES];

  task automatic aim(int entry);
    aimed[entry] = 1;
    aimed_seq[entry] = eseq[entry];
  endtask

  task automatic sort_live();
    by_age.delete();
    for (int e = 0; e < ENTRIES; e++) if (estate[e] == E_STORED && (!aimed[e] || eseq[e] != aimed_seq[e])) by_age.push_back(e);
    by_age.sort() with (16'(next_seq - eseq[item]));
    by_age.reverse();
  endtask

  // Order 0 random chain entry, 1 a bank-0 chain entry, 2 the youngest live
  // entry older than the pass's read address (the entry that the pass has
  // just passed), or the chain end while the pass is idle, since a new pass
  // starts at the chain head. tests/part/part_pins.sv sets pass_entry from
  // the pass's read address (-2 while idle), and without it the last entry
  // that the pass freed stands in for that address.
  int pass_entry = -1;
  function automatic int pick_chain(int order);
    int picks [$];
    if (by_age.size() <= WINDOW_DEPTH) return -1;
    if (order == 0) return by_age[$urandom_range(WINDOW_DEPTH, by_age.size() - 1)];
    if (order == 1) begin
      for (int i = WINDOW_DEPTH; i < by_age.size(); i++) if (by_age[i] < 256) picks.push_back(by_age[i]);
      if (picks.size() == 0) return -1;
      return picks[$urandom_range(0, picks.size() - 1)];
    end
    if (pass_entry >= 0 && estate[pass_entry] != E_FREE && estate[pass_entry] != E_OFFERED) begin
      for (int i = by_age.size() - 1; i >= WINDOW_DEPTH; i--) if (older(eseq[by_age[i]], eseq[pass_entry])) return by_age[i];
    end else if (pass_entry < -1) begin
      return by_age[by_age.size() - 1];
    end else if (pass_seq_valid) begin
      for (int i = by_age.size() - 1; i >= WINDOW_DEPTH; i--) if (older(eseq[by_age[i]], pass_seq)) return by_age[i];
    end
    return by_age[WINDOW_DEPTH];
  endfunction

  task automatic char_reset();
    reset_dut();
    for (int e = 0; e < ENTRIES; e++) aimed[e] = 0;
    for (int e = 0; e < ENTRIES; e++) released_unoffered[e] = 0;
    pass_seq_valid = 0;
    win_prob = 1.0;
    dec_delay_max = 0;
    rel_delay_min = 11;
    rel_delay_max = 11;
  endtask

  task automatic char_fill(int headers, logic [15:0] tag);
    for (int i = 0; i < headers; i++) insert(tag_key(tag, i));
    settle();
  endtask

  // Walk the whole chain with a wildcard that matches nothing, and return the
  // dead entries read (entries read less the live chain entries)
  int walk_cycles;
  int walk_live;

  task automatic dead_by_walk(output int dead);
    int steps_before;
    int first_step;
    int last_step;
    int chain;
    wait_answers(2000);
    chain = live_count() - WINDOW_DEPTH;
    steps_before = walk_steps;
    first_step = -1;
    last_step = -1;
    post(1, 64'h0fff_0000_0000_0000, MATCH_MASK);
    while (posts_out.size() > 0 && errors == 0) begin
      step();
      if (walk_step) begin
        if (first_step < 0) first_step = cycle;
        last_step = cycle;
      end
    end
    walk_cycles = last_step - first_step + 1;
    walk_live = chain;
    dead = walk_steps - steps_before - chain;
    settle();
  endtask

  // Case X6: exact posts on chain entries, an insertion for each
  task automatic char_x6(int point, int headers, int order);
    int   c0;
    int   ops0;
    int   samples;
    real  dead_sum;
    int   dead_max;
    int   dead_end;
    int   run;
    int   ops;
    char_reset();
    char_fill(headers, 16'h0600);
    run = 24000;
    c0 = cycle + run / 4;
    ops0 = -1;
    samples = 0;
    dead_sum = 0;
    dead_max = 0;
    ops = 0;
    while (cycle < c0 - run / 4 + run && errors == 0) begin
      int target;
      if (ops0 < 0 && cycle >= c0) ops0 = inserts_sent + posts_sent;
      sort_live();
      target = pick_chain(order);
      if (target >= 0) begin
        aim(target);
        post(0, ekey[target], 0);
      end
      insert(tag_key(16'h0601, inserts_sent));
      if (cycle >= c0) begin
        char_sampling = 1;
        samples++;
        dead_sum += unfreed();
        if (unfreed() > dead_max) dead_max = unfreed();
      end
    end
    char_sampling = 0;
    ops = inserts_sent + posts_sent - ops0;
    x6_ops[point][order] = real'(ops) / real'(cycle - c0);
    $display("CHAR X6 %3d headers %-9s %0.3f ops/cycle, unfreed mean %0.0f largest %0d",
             headers, order == 0 ? "random" : order == 1 ? "one-bank" : "worst", real'(ops) / real'(cycle - c0),
             samples > 0 ? dead_sum / samples : 0.0, dead_max);
    dead_by_walk(dead_end);
    $display("CHAR     dead entries read by a walk at the end: %0d", dead_end);
    x6_dead_mean[point][order] = char_dead_mean;
    x6_dead_max[point][order] = char_dead_max;
  endtask

  // Case Y8: 300 headers, exact posts on chain entries with an insertion for
  // each, and every 24 cycles a wildcard post for the tenth chain entry
  task automatic char_y8();
    int c0;
    int ops0;
    int next_wild_cycle;
    int run;
    int dead_end;
    int target;
    char_reset();
    char_fill(300, 16'h0800);
    run = 24000;
    c0 = cycle + run / 4;
    ops0 = -1;
    next_wild_cycle = cycle;
    while (cycle < c0 - run / 4 + run && errors == 0) begin
      if (ops0 < 0 && cycle >= c0) ops0 = inserts_sent + posts_sent;
      char_sampling = cycle >= c0;
      sort_live();
      if (cycle >= next_wild_cycle && by_age.size() > WINDOW_DEPTH + 10) begin
        aim(by_age[WINDOW_DEPTH + 9]);
        post(1, ekey[by_age[WINDOW_DEPTH + 9]], 64'd0);
        next_wild_cycle += 24;
        insert(tag_key(16'h0801, inserts_sent));
        sort_live();
      end
      target = pick_chain(0);
      if (target >= 0) begin
        aim(target);
        post(0, ekey[target], 0);
      end
      insert(tag_key(16'h0801, inserts_sent));
    end
    char_sampling = 0;
    $display("CHAR Y8 300 headers %0.3f ops/cycle", real'(inserts_sent + posts_sent - ops0) / real'(cycle - c0));
    dead_by_walk(dead_end);
    $display("CHAR     dead entries read by a walk at the end: %0d", dead_end);
  endtask

  // Case X7: 450 headers, 150 exact posts on chain entries, then a walk over
  // the whole chain while a header is offered every two cycles
  task automatic char_x7(int order_seed);
    int target;
    int live_chain;
    int steps_before;
    int first_step;
    int last_step;
    int offered;
    int inserted;
    char_reset();
    char_fill(450, 16'h0700);
    for (int i = 0; i < 150; i++) begin
      sort_live();
      target = pick_chain(0);
      aim(target);
      post(0, ekey[target], 0);
      step();
    end
    wait_answers(2000);
    live_chain = live_count() - WINDOW_DEPTH;
    steps_before = walk_steps;
    first_step = -1;
    last_step = -1;
    offered = 0;
    inserted = inserts_sent;
    post(1, 64'h0fff_0000_0000_0000, MATCH_MASK);
    while (posts_out.size() > 0 && errors == 0) begin
      if (cycle % 2 == 0) begin
        offered++;
        if (!want_insert && stored_count() < HEADER_LIMIT) begin
          next_key = tag_key(16'h0701, offered);
          want_insert = 1;
        end
      end
      step();
      if (walk_step) begin
        if (first_step < 0) first_step = cycle;
        last_step = cycle;
      end
    end
    want_insert = 0;
    $display("CHAR X7 order %0d: walk %0d cycles over %0d live and %0d dead chain entries, %0d of %0d headers inserted during the walk",
             order_seed, last_step - first_step + 1, live_chain, walk_steps - steps_before - live_chain,
             inserts_sent - inserted, offered);
    settle();
  endtask

  // Case X9: every header in one bucket, exact posts on the first entry with
  // an insertion into the same bucket for each
  task automatic char_x9(int headers);
    int c0;
    int ops0;
    logic [63:0] k;
    char_reset();
    k = tag_key(16'h0900, 1);
    for (int i = 0; i < headers; i++) insert(k);
    settle();
    c0 = cycle;
    ops0 = inserts_sent + posts_sent;
    repeat (2000) begin
      post(0, k, 0);
      insert(k);
    end
    $display("CHAR X9 %0d headers in one bucket: %0.3f ops/cycle",
             headers, real'(inserts_sent + posts_sent - ops0) / real'(cycle - c0));
    drain_all();
  endtask

  // Case X8: one eligible entry in the window, held by the previous post, and
  // the next eligible entries in the chain
  task automatic char_x8();
    int c0;
    int answers0;
    char_reset();
    insert(tag_key(MATCH_TAG, 0));
    char_fill(WINDOW_DEPTH - 1, 16'h0a00);
    for (int i = 1; i < 260; i++) insert(tag_key(MATCH_TAG, i));
    settle();
    c0 = cycle;
    answers0 = answers;
    repeat (200) post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
    wait_answers(4000);
    $display("CHAR X8 200 wildcard posts behind a held window entry: %0.2f cycles a post, %0d ANS_EITHER",
             real'(cycle - c0) / real'(answers - answers0), either_count);
    drain_all();
  endtask

  // Case X11: walk cycles per live entry with dead entries in the chain
  task automatic char_x11(int kills);
    int target;
    int dead;
    int live_chain;
    char_reset();
    char_fill(300, 16'h0b00);
    for (int i = 0; i < kills; i++) begin
      sort_live();
      target = pick_chain(0);
      aim(target);
      post(0, ekey[target], 0);
    end
    dead_by_walk(dead);
    $display("CHAR X11 300 headers, %0d chain matches: walk %0d cycles over %0d live and %0d dead, %0.2f cycles a live entry",
             kills, walk_cycles, walk_live, dead, real'(walk_cycles) / real'(walk_live));
  endtask

  // Renumbering pause (V19): 508 headers, with and without dead entries, the
  // next command two cycles after each answer as the top sends it
  task automatic char_v19(int kills);
    int target;
    int c0;
    char_reset();
    char_fill(HEADER_LIMIT, 16'h0d00);
    for (int i = 0; i < kills; i++) begin
      sort_live();
      target = pick_chain(0);
      aim(target);
      post(0, ekey[target], 0);
    end
    settle();
    while (stored_count() < HEADER_LIMIT) insert(tag_key(16'h0d01, stored_count()));
    settle();
    c0 = cycle;
    renumber_measure = 1;
    renumber_all(2);
    renumber_measure = 0;
    $display("CHAR V19 %0d headers after %0d chain matches: renumbering %0d cycles, %0.2f a header, %0d answers later than 3 cycles, latest %0d cycles",
             HEADER_LIMIT, kills, cycle - c0, real'(cycle - c0) / HEADER_LIMIT, renumber_late, renumber_latency_max);
  endtask

  // Wildcard latency at the partition, send to answer, in cycles
  task automatic char_latency();
    int window_hit;
    int either_hit;
    int walk_hit [3];
    int depths [3] = '{10, 100, 400};
    char_reset();
    insert(tag_key(MATCH_TAG, 0));
    insert(tag_key(MATCH_TAG, 1));
    settle();
    post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
    wait_answers(100);
    window_hit = last_latency;
    hold_decisions = 1;
    post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
    wait_answers(100);
    post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
    wait_answers(100);
    either_hit = last_latency;
    hold_decisions = 0;
    settle();
    drain_all();
    for (int d = 0; d < 3; d++) begin
      char_fill(WINDOW_DEPTH + depths[d], 16'h0e00);
      insert(tag_key(MATCH_TAG, 2));
      settle();
      post(1, tag_key(MATCH_TAG, 0), MATCH_MASK);
      wait_answers(2000);
      walk_hit[d] = last_latency;
      settle();
      drain_all();
    end
    $display("CHAR latency wildcard send to answer: window %0d, ANS_EITHER in the window %0d, walk to chain place %0d %0d, %0d %0d, %0d %0d cycles",
             window_hit, either_hit, depths[0], walk_hit[0], depths[1], walk_hit[1], depths[2], walk_hit[2]);
  endtask

  task automatic test_characterise();
    string only;
    int occupancies [9] = '{128, 256, 320, 352, 384, 416, 448, 480, 500};
    if ($value$plusargs("char=%s", only)) begin
      if (only == "y8") char_y8();
      if (only == "x6w") char_x6(1, 256, 2);
      if (only == "x7") char_x7(0);
      if (only == "x11") char_x11(60);
      return;
    end
    foreach (occupancies[i]) for (int order = 0; order < 3; order++) char_x6(i, occupancies[i], order);
    char_y8();
    for (int i = 0; i < 5; i++) char_x7(i);
    char_x9(64);
    char_x9(300);
    char_x8();
    char_x11(0);
    char_x11(60);
    char_x11(150);
    char_v19(0);
    char_v19(60);
    char_latency();
    $display("CHAR X6 table: operations a cycle, mean / largest dead count (random, one bank, worst order)");
    foreach (occupancies[i]) begin
      string row;
      row = $sformatf("CHAR   %3d", occupancies[i]);
      for (int order = 0; order < 3; order++)
        row = {row, $sformatf("   %0.3f, %3.0f / %3d", x6_ops[i][order], x6_dead_mean[i][order], x6_dead_max[i][order])};
      $display("%s", row);
    end
  endtask

  // Watchdog
  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 2_000_000;
    #(watchdog_ns * 1ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    keep_edges = 0;
    cycle = 0;
    next_slot = 0;
    want_insert = 0;
    want_post = 0;
    want_renumber = 0;
    renumbering = 0;
    feed_inserts = 0;
    reset_dut();
    if (test == "basic" || test == "all") test_basic();
    if (test == "decision" || test == "all") test_decision_wait();
    if (test == "window" || test == "all") test_window();
    if (test == "latency" || test == "all") test_latency();
    if (test == "full" || test == "all") test_full();
    if (test == "onebank" || test == "all") test_one_bank();
    if (test == "rate" || test == "all") test_rate();
    if (test == "walkrate" || test == "all") test_walk_rate();
    if (test == "random" || test == "all") test_random();
    if (test == "renumber" || test == "all") test_renumber();
    if (test == "midreset" || test == "all") test_midreset();
    if (test == "forced" || test == "all") test_forced();
    if (test == "refill") test_refill();
    if (test == "compare_hold" || test == "change") case_compare_hold();
    if (test == "refill_drop" || test == "change") case_refill_drop();
    if (test == "kept_dead" || test == "change") case_kept_dead();
    if (test == "end_bypass" || test == "change") case_end_bypass();
    if (test == "follow_rule" || test == "change") case_follow_rule();
    if (test == "pass_drop" || test == "change") case_pass_drop();
    if (test == "free_rule" || test == "change") case_free_rule();
    if (test == "walk_stop" || test == "change") case_walk_stop();
    if (test == "either" || test == "change") case_either();
    if (test == "stress") test_stress();
    if (test == "characterise") test_characterise();
    settle();
    check_status();
    $display("INFO partition clock stopped on %0d of %0d edges", gated_edges, total_edges);
    if (gated_edges == 0) fail("partition clock never stopped");
    counts();
    $display("INFO %0d pin errors", pin_errors);
    errors = errors + pin_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
