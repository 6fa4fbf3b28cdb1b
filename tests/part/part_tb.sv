// ============================================================================
// part_tb.sv : standalone testbench of umq_part against a matching model
// ============================================================================
`timescale 1ns/1ps
module part_tb;
  import umq_pkg::*;

  localparam int ENTRIES      = 512;
  localparam int WINDOW_DEPTH = 8;
  localparam int MACROS       = 7;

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
  logic [ENTRY_BITS-1:0]  free_entry, ans_entry;
  logic [1:0]             ans_kind;
  logic [SLOT_BITS-1:0]   ans_slot;
  logic [SEQ_BITS-1:0]    ans_seq, oldest_seq;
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
    .ans_seq (ans_seq), .oldest_valid (oldest_valid), .oldest_seq (oldest_seq),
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
  // Model
  // --------------------------------------------------------------------------
  typedef enum int { E_FREE, E_OFFERED, E_STORED, E_MATCHED } entry_state_t;

  entry_state_t     estate [ENTRIES];
  logic [63:0]      ekey   [ENTRIES];
  logic [15:0]      eseq   [ENTRIES];

  typedef struct {
    bit          wild;
    logic [63:0] key;
    logic [63:0] mask;
    logic [15:0] stamp;
    logic [3:0]  slot;
    int          sent_cycle;
  } post_t;

  bit slot_busy [16];
  int last_latency;

  post_t  posts_out [$];
  int     free_queue [$];
  int     errors = 0;
  int     ins_credits;
  int     post_credits;
  logic [15:0] next_seq;
  int     next_slot;
  int     cycle;
  int     answers;
  int     walk_steps;
  int     inserts_sent;
  int     posts_sent;
  int     match_count;
  int     candidates;
  int     nones;
  real    win_prob = 0.7;
  int     dec_delay_max = 12;
  bit     hold_decisions = 0;
  bit     hold_releases = 0;
  int     held_entries [$];

  // Delayed decisions and releases
  typedef struct { int due; bit win; logic [3:0] slot; int entry; } dec_t;
  typedef struct { int due; int entry; } rel_t;
  dec_t dec_queue [$];
  rel_t rel_queue [$];

  function automatic logic [7:0] bucket_of(logic [63:0] key);
    logic [15:0] f;
    f = key[15:0] ^ key[31:16] ^ key[47:32] ^ key[63:48];
    return f[7:0];
  endfunction

  function automatic bit older(logic [15:0] seq, logic [15:0] stamp);
    logic [15:0] age;
    age = stamp - seq;
    return age != 0 && !age[15];
  endfunction

  function automatic int expected_entry(post_t p);
    int best;
    logic [15:0] best_age;
    best = -1;
    best_age = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (estate[e] == E_STORED && older(eseq[e], p.stamp)
          && ((ekey[e] ^ p.key) & ~p.mask) == 0) begin
        logic [15:0] age;
        age = p.stamp - eseq[e];
        if (best < 0 || age > best_age) begin
          best = e;
          best_age = age;
        end
      end
    end
    return best;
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
  // Per-cycle work, at the falling edge: read outputs, drive the next inputs
  // --------------------------------------------------------------------------
  bit want_insert;
  bit want_post;
  logic [63:0] next_key;
  logic [63:0] next_mask;
  bit next_wild;
  bit sent;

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

  task automatic observe();
    if (!rst_n) return;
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
      if (estate[free_entry] != E_FREE) fail($sformatf("entry %0d offered while not free (%0d)", free_entry, estate[free_entry]));
      estate[free_entry] = E_OFFERED;
      free_queue.push_back(free_entry);
      if (free_queue.size() > FREE_QUEUE_DEPTH) fail("more free entries outstanding than the queue holds");
    end
    if (ans_valid) begin
      post_t p;
      int exp;
      answers++;
      if (posts_out.size() == 0) begin
        fail("answer without a post");
      end else begin
        p = posts_out.pop_front();
        exp = expected_entry(p);
        last_latency = cycle - p.sent_cycle;
        if (trace) $display("TRACE %0d answer slot %0d kind %0d entry %0d seq %0d (expected %0d) wild %0d key %h", cycle, ans_slot, ans_kind, ans_entry, ans_seq, exp, p.wild, p.key);
        if (ans_slot != p.slot) fail($sformatf("answer slot %0d, expected %0d", ans_slot, p.slot));
        if (exp < 0) begin
          if (ans_kind != ANS_NONE) fail($sformatf("post slot %0d: answer %0d entry %0d, expected none", p.slot, ans_kind, ans_entry));
          nones++;
          slot_busy[p.slot] = 0;
        end else begin
          if (ans_kind != (p.wild ? ANS_CANDIDATE : ANS_MATCH))
            fail($sformatf("post slot %0d key %h: answer kind %0d, expected entry %0d seq %0d", p.slot, p.key, ans_kind, exp, eseq[exp]));
          else if (ans_entry != exp)
            fail($sformatf("post slot %0d: entry %0d seq %0d, expected %0d seq %0d", p.slot, ans_entry, ans_seq, exp, eseq[exp]));
          else if (ans_seq != eseq[exp])
            fail("answer sequence differs from the entry's");
          if (ans_kind == ANS_MATCH && ans_entry == exp) begin
            estate[exp] = E_MATCHED;
            match_count++;
            slot_busy[p.slot] = 0;
            rel_queue.push_back('{due: cycle + 1 + $urandom_range(0, 25), entry: exp});
          end else if (ans_kind == ANS_CANDIDATE && ans_entry == exp) begin
            bit win;
            win = ($urandom_range(0, 999) < int'(win_prob * 1000.0));
            candidates++;
            dec_queue.push_back('{due: cycle + 1 + $urandom_range(0, dec_delay_max), win: win, slot: p.slot, entry: exp});
            if (win) begin
              estate[exp] = E_MATCHED;
            end
          end
        end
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
      if (d.win) rel_queue.push_back('{due: cycle + 2 + $urandom_range(0, 25), entry: d.entry});
      sent = 1;
    end

    // Releases, or entries kept allocated while releases are held
    for (int i = 0; i < rel_queue.size(); i++) begin
      if (rel_queue[i].due <= cycle && hold_releases) begin
        held_entries.push_back(rel_queue[i].entry);
        rel_queue.delete(i);
        break;
      end
      if (rel_queue[i].due <= cycle) begin
        rel_valid = 1;
        rel_entry = rel_queue[i].entry;
        if (trace) $display("TRACE %0d release %0d", cycle, rel_entry);
        estate[rel_queue[i].entry] = E_FREE;
        rel_queue.delete(i);
        sent = 1;
        break;
      end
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
      if (trace) $display("TRACE %0d insert entry %0d key %h seq %0d", cycle, e, next_key, next_seq);
      ekey[e]    = next_key;
      eseq[e]    = next_seq;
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

  // Measured window of the rate test
  bit profiling;

  // One cycle of the bench
  task automatic step();
    @(negedge clk);

    // A wrong answer leaves the model out of step, so stop at the first error
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    cycle++;
    observe();
    drive();
    if (sent) keep_edges = 2;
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

  task automatic reset_dut();
    rst_n = 0;
    cmd_valid = 0;
    dec_valid = 0;
    rel_valid = 0;
    repeat (4) @(negedge clk);
    for (int e = 0; e < ENTRIES; e++) estate[e] = E_FREE;
    for (int i = 0; i < 16; i++) slot_busy[i] = 0;
    free_queue.delete();
    posts_out.delete();
    dec_queue.delete();
    rel_queue.delete();
    ins_credits  = PART_INS_DEPTH;
    post_credits = PART_POST_DEPTH;
    next_seq = 16'($urandom_range(0, 65535));
    rst_n = 1;
    begin
      int waited;
      waited = 0;
      @(negedge clk);
      while (busy || free_queue.size() < FREE_QUEUE_DEPTH) begin
        step();
        waited++;
        if (waited > 400) begin
          fail("initialization did not finish");
          break;
        end
      end
      if (waited > 265) fail($sformatf("initialization took %0d cycles", waited));
      $display("INFO initialization: %0d cycles after reset release", waited);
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

  // Random traffic: rate in percent of cycles offering a command
  task automatic random_traffic(int commands, int rate, int wild_pct, int post_pct,
                                int contexts, int ranks, int tags);
    for (int i = 0; i < commands; i++) begin
      while ($urandom_range(0, 99) >= rate) step();
      if ($urandom_range(0, 99) < post_pct || free_queue.size() == 0 && stored_count() > 480) begin
        bit wild;
        wild = $urandom_range(0, 99) < wild_pct;
        post(wild, random_key(contexts, ranks, tags), random_mask());
      end else begin
        insert(random_key(contexts, ranks, tags));
      end
    end
  endtask

  // Remove every stored header, oldest first, with match-all wildcards
  task automatic drain_all();
    win_prob = 1.0;
    while (live_count() > 0) begin
      post(1, 64'd0, '1);
    end
    settle();
    win_prob = 0.7;
  endtask

  // One renumbering command, then its answer within two edges of the input
  // register
  task automatic renumber_step(bit assign_number, logic [15:0] number, int entry);
    int waited;
    renumber_assign = assign_number;
    renumber_number = number;
    renumber_entry  = entry;
    want_renumber   = 1;
    step();
    waited = 0;
    while (!renumber_answered && waited < 20) begin
      step();
      waited++;
    end
    if (!renumber_answered) fail("renumbering command never answered");
    else if (renumber_latency > 3) fail($sformatf("renumbering answer %0d edges after the send", renumber_latency));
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
    renumbering = 1;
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
    $display("INFO renumbered %0d entries", count);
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
    // A wildcard candidate waits for its decision with the clock stopped;
    // a later post for the same header must wait for that decision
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
    post(1, k, 64'h0000_0000_ffff_0000);
    repeat (40) step();
    if (answers != answers_before) fail("post answered before the decision it depends on");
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
    profiling = 1;
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0) insert(base | 64'(64 + i / 2));
      else if (i % 6 == 1) post(1, base | 64'(i / 2), 64'hffff_0000_0000_0000);
      else post(0, base | 64'(i / 2), 0);
      step();
    end
    $display("INFO sustained rate: %0d commands in %0d cycles", inserts_sent + posts_sent - sent0, cycle - c0);
    profiling = 0;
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
    // and its post misses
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
      if (e[8] && !e[7] && e[5:3] == 3'd0) rel_queue.push_back('{due: cycle + 1, entry: held_entries[i]});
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
    foreach (held_entries[i]) rel_queue.push_back('{due: cycle + 1 + i, entry: held_entries[i]});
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

  // Watchdog
  initial begin
    #(2_000_000);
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
    settle();
    check_status();
    $display("INFO partition clock stopped on %0d of %0d edges", gated_edges, total_edges);
    if (gated_edges == 0) fail("partition clock never stopped");
    $display("INFO inserts %0d posts %0d answers %0d match_count %0d candidates %0d none %0d walk steps %0d cycles %0d",
             inserts_sent, posts_sent, answers, match_count, candidates, nones, walk_steps, cycle);
    $display("INFO %0d pin errors", pin_errors);
    errors = errors + pin_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
