// ============================================================================
// umq_extra_tb.sv : directed bucket, chain and clock-gate cases of UMQ
// ============================================================================
`timescale 1ns/1ps

module umq_extra_tb;
  import umq_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam logic [63:0] ANY_TAG    = 64'h0000_0000_ffff_ffff;
  localparam logic [63:0] ANY_SOURCE = 64'h0000_ffff_0000_0000;
  localparam logic [63:0] ANY_PEER   = ANY_TAG | ANY_SOURCE;

  localparam int INIT_LIMIT = 270;
  localparam int IDLE_SPELL = 1000;

  // Seven macros in each partition and two descriptor macros per partition
  // at the top
  localparam int MACROS = 4 * 7 + 4 * 2;

  string       test_name = "buckets";
  real         period_ns = 1.25;
  int unsigned run_seed  = 1;
  int          watchdog  = 60000;
  int          errors    = 0;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         hdr_valid  = 1'b0;
  logic [143:0] hdr_data   = '0;
  logic         post_valid = 1'b0;
  logic [143:0] post_data  = '0;
  logic         res_ready  = 1'b1;
  logic         miss_ready = 1'b1;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire          hdr_ready;
  wire          post_ready;
  wire          res_valid;
  wire  [95:0]  res_data;
  wire          miss_valid;
  wire  [143:0] miss_data;
  wire  [15:0]  scan_out;

  umq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .post_valid (post_valid),
    .post_ready (post_ready),
    .post_data  (post_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Failure report
  // ==========================================================================
  int cycle = 0;

  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, cycle);
    $error("%s", reason);
  endfunction

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================
  // Checks sample at the rising edge, and the driver works at the falling
  // edge. Every outcome and response is checked against the reference model
  // in the order of the transfers.
  bit           armed         = 1'b0;
  bit           after_reset   = 1'b0;
  bit           hdr_taken     = 1'b0;
  bit           post_taken    = 1'b0;
  bit           res_stalled   = 1'b0;
  bit           miss_stalled  = 1'b0;
  logic [95:0]  res_held      = '0;
  logic [143:0] miss_held     = '0;
  int           last_transfer = 0;
  int           ready_edges   = 0;
  int           outcomes      = 0;
  int           hdr_stall     = 0;

  function automatic bit block_idle();
    return outcome_post.size() == 0 && cycle - last_transfer >= IDLE_SPELL;
  endfunction

  function automatic void observe();
    string problem;

    if ((^{hdr_ready, post_ready, res_valid, miss_valid}) === 1'bx) begin
      fail("unknown ready or valid output");
      return;
    end
    if (after_reset && (hdr_ready || post_ready || res_valid || miss_valid)) begin
      fail("ready or valid output high at the first edge after reset");
    end
    ready_edges = ready_edges + 1;

    // Offered outputs held until taken
    if (res_stalled && (!res_valid || res_data !== res_held)) begin
      fail($sformatf("result %h changed before its transfer", res_held));
    end
    if (miss_stalled && (!miss_valid || miss_data !== miss_held)) begin
      fail($sformatf("miss %h changed before its transfer", miss_held));
    end

    // Offered outputs against the model
    if (res_valid) begin
      if ((^res_data) === 1'bx) begin
        fail($sformatf("unknown bits in res_data %h", res_data));
      end else if (res_data[81:80] == KIND_HEADER) begin
        problem = check_outcome(1'b0, {48'd0, res_data});
        if (problem != "") fail(problem);
      end else begin
        problem = check_response(res_data);
        if (problem != "") fail(problem);
      end
    end
    if (miss_valid) begin
      if ((^miss_data) === 1'bx) begin
        fail($sformatf("unknown bits in miss_data %h", miss_data));
      end else begin
        problem = check_outcome(1'b1, miss_data);
        if (problem != "") fail(problem);
      end
    end

    // Output transfers
    if (res_valid && res_ready) begin
      if (res_data[81:80] == KIND_HEADER) begin
        retire_outcome();
        outcomes      = outcomes + 1;
        last_transfer = cycle;
      end else begin
        retire_response();
      end
    end
    if (miss_valid && miss_ready) begin
      retire_outcome();
      outcomes      = outcomes + 1;
      last_transfer = cycle;
    end
    res_stalled  = res_valid && !res_ready;
    res_held     = res_data;
    miss_stalled = miss_valid && !miss_ready;
    miss_held    = miss_data;

    // Input transfers, a header ahead of a post at the same edge
    if (hdr_valid && hdr_ready) begin
      hdr_taken = 1'b1;
      if (hdr_data[129:128] == KIND_HEADER) begin
        accept_header(hdr_data[63:0], hdr_data[127:64]);
        last_transfer = cycle;
      end else begin
        problem = accept_config(hdr_data, block_idle());
        if (problem != "") fail({"bench issued a ", problem});
      end
    end
    if (post_valid && post_ready) begin
      post_taken = 1'b1;
      accept_post(post_data);
      last_transfer = cycle;
    end

    // A header that waits for a free entry is let in well within the
    // idle spell
    hdr_stall = (hdr_valid && !hdr_ready) ? hdr_stall + 1 : 0;
    if (hdr_stall == IDLE_SPELL) begin
      fail($sformatf("header stream stalled for %0d cycles", IDLE_SPELL));
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      armed         = 1'b1;
      after_reset   = 1'b1;
      reset_model();
      hdr_taken     = hdr_valid;
      post_taken    = post_valid;
      res_stalled   = 1'b0;
      miss_stalled  = 1'b0;
      ready_edges   = 0;
      hdr_stall     = 0;
      last_transfer = cycle;
    end else if (armed) begin
      observe();
      after_reset = 1'b0;
    end
    if (cycle == watchdog) begin
      fail($sformatf("watchdog expired after %0d edges", watchdog));
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus queues and driver
  // ==========================================================================
  logic [143:0] hdr_queue[$];
  int           hdr_gap[$];
  logic [143:0] post_queue[$];
  int           post_gap[$];
  int           res_ready_pct  = 100;
  int           miss_ready_pct = 100;

  function automatic void push_header(input logic [143:0] packet, input int gap = 0);
    hdr_queue.push_back(packet);
    hdr_gap.push_back(gap);
  endfunction

  function automatic void push_post(input logic [143:0] packet, input int gap = 0);
    post_queue.push_back(packet);
    post_gap.push_back(gap);
  endfunction

  always @(negedge clk) begin
    if (hdr_taken)  hdr_valid  = 1'b0;
    if (post_taken) post_valid = 1'b0;
    hdr_taken  = 1'b0;
    post_taken = 1'b0;

    if (!hdr_valid && hdr_queue.size() > 0) begin
      if (hdr_gap[0] > 0) begin
        hdr_gap[0] = hdr_gap[0] - 1;
      end else begin
        hdr_data  = hdr_queue.pop_front();
        void'(hdr_gap.pop_front());
        hdr_valid = 1'b1;
      end
    end
    if (!post_valid && post_queue.size() > 0) begin
      if (post_gap[0] > 0) begin
        post_gap[0] = post_gap[0] - 1;
      end else begin
        post_data  = post_queue.pop_front();
        void'(post_gap.pop_front());
        post_valid = 1'b1;
      end
    end

    res_ready  = (res_ready_pct  >= 100) ? 1'b1 : ($urandom_range(99) < res_ready_pct);
    miss_ready = (miss_ready_pct >= 100) ? 1'b1 : ($urandom_range(99) < miss_ready_pct);
  end

  // ==========================================================================
  // Packets and keys
  // ==========================================================================
  logic [15:0] next_post_id = '0;
  logic [21:0] next_tag     = '0;

  function automatic logic [143:0] header_packet(input logic [63:0] key);
    return {14'd0, KIND_HEADER, $urandom(), $urandom(), key};
  endfunction

  function automatic logic [143:0] config_packet(input logic [1:0] kind, input logic [15:0] address,
                                                 input logic [63:0] data);
    return {14'd0, kind, data, 48'd0, address};
  endfunction

  function automatic logic [143:0] post_packet(input logic [63:0] key, input logic [63:0] mask);
    next_post_id = next_post_id + 1;
    return {next_post_id, mask, key};
  endfunction

  // A fresh tag above bit 9 keeps every key apart once its low bits are placed
  function automatic logic [63:0] new_key(input logic [15:0] comm, input logic [15:0] source,
                                          input int partition, input int bucket);
    next_tag = next_tag + 1;
    return place_key({comm, source, next_tag, 10'd0}, 2'(partition), 8'(bucket), seed);
  endfunction

  function automatic logic [63:0] peer_key(input logic [15:0] comm);
    return {comm, 48'd0};
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic apply_reset();
    hdr_queue.delete();
    hdr_gap.delete();
    post_queue.delete();
    post_gap.delete();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    while (!(hdr_ready === 1'b1 && post_ready === 1'b1)) begin
      step();
      if (ready_edges > INIT_LIMIT + 4) begin
        fail($sformatf("ready outputs low %0d cycles after reset", INIT_LIMIT));
        return;
      end
    end
  endtask

  function automatic bit settled();
    return hdr_queue.size() == 0 && post_queue.size() == 0 && !hdr_valid && !post_valid &&
           outcome_post.size() == 0 && response_expected.size() == 0;
  endfunction

  task automatic drain(input int limit = 6000);
    int waited;
    waited = 0;
    while (!settled()) begin
      step();
      waited = waited + 1;
      if (waited == limit) begin
        fail($sformatf("not drained after %0d cycles: %0d headers and %0d posts queued, %0d outcomes and %0d responses pending",
                       limit, hdr_queue.size() + hdr_valid, post_queue.size() + post_valid,
                       outcome_post.size(), response_expected.size()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Idle, so that OCCUPANCY equals the headers held and the counters are
  // exact. The model checks every value.
  task automatic check_idle_registers();
    drain();
    while (cycle - last_transfer < IDLE_SPELL) begin
      step();
    end
    push_header(config_packet(KIND_READ, ADDR_OCCUPANCY, 64'd0));
    push_header(config_packet(KIND_READ, ADDR_HEADERS, 64'd0));
    push_header(config_packet(KIND_READ, ADDR_POSTS, 64'd0));
    push_header(config_packet(KIND_READ, ADDR_MATCHES, 64'd0));
    push_header(config_packet(KIND_READ, ADDR_MISSES, 64'd0));
    push_header(config_packet(KIND_READ, ADDR_WILDCARDS, 64'd0));
    drain();
  endtask

  // An exact post for every stored header, oldest first
  task automatic clean_out();
    logic [63:0] keys[$];
    foreach (store_key[i]) keys.push_back(store_key[i]);
    foreach (keys[i]) push_post(post_packet(keys[i], 64'd0));
    drain(6000 + 4 * keys.size());
    if (store_key.size() != 0) begin
      fail($sformatf("%0d headers left after an exact post for every stored key", store_key.size()));
    end
  endtask

  // ==========================================================================
  // Root clock gates forced on
  // ==========================================================================
  // CONTROL[0] holds every root and SRAM clock gate enabled, so that every
  // macro takes every edge while the block is idle, and none takes an edge
  // without an access once the bit is clear.
  task automatic measure_macro_edges(input int span, output int unsigned edges);
    int unsigned start;
    start = umq_macro_pkg::idle_clock_edges;
    wait_cycles(span);
    edges = umq_macro_pkg::idle_clock_edges - start;
  endtask

  task automatic test_forced_clocks();
    localparam int SPAN = 64;
    int unsigned edges;

    drain();
    wait_cycles(64);
    measure_macro_edges(SPAN, edges);
    if (edges != 0) begin
      fail($sformatf("%0d macro clock edges without an access in %0d idle cycles, CONTROL[0] clear",
                     edges, SPAN));
    end

    push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'h1));
    push_header(config_packet(KIND_READ, ADDR_CONTROL, 64'd0));
    drain();
    wait_cycles(64);
    measure_macro_edges(SPAN, edges);
    if (edges != MACROS * SPAN) begin
      fail($sformatf("%0d macro clock edges in %0d idle cycles with CONTROL[0] set, expected %0d for %0d macros",
                     edges, SPAN, MACROS * SPAN, MACROS));
    end

    push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'h0));
    push_header(config_packet(KIND_READ, ADDR_CONTROL, 64'd0));
    drain();
    wait_cycles(64);
    measure_macro_edges(SPAN, edges);
    if (edges != 0) begin
      fail($sformatf("%0d macro clock edges without an access in %0d idle cycles after CONTROL[0] cleared",
                     edges, SPAN));
    end
  endtask

  // ==========================================================================
  // Bucket lists
  // ==========================================================================
  // Headers of one bucket, each with its own communicator, so that a
  // wildcard post on a communicator takes exactly its header and leaves the
  // others linked around it. The winner sits at the head, in the middle or
  // at the tail of the bucket list.
  logic [63:0] bucket_keys[$];

  task automatic fill_bucket(input int partition, input int bucket, input int count,
                             input logic [15:0] comm);
    bucket_keys.delete();
    for (int i = 0; i < count; i++) begin
      bucket_keys.push_back(new_key(comm + 16'(i), 16'h0b00, partition, bucket));
      push_header(header_packet(bucket_keys[i]));
    end
    drain();
  endtask

  // Every key of the case once more, then fresh headers in the same bucket
  // taken by a wildcard and exact posts. An entry left linked after its
  // unlink shows up here as a second match or as a lost header.
  task automatic probe_bucket(input int partition, input int bucket, input logic [15:0] comm);
    logic [63:0] fresh[3];
    foreach (bucket_keys[i]) push_post(post_packet(bucket_keys[i], 64'd0));
    for (int i = 0; i < 3; i++) begin
      fresh[i] = new_key(comm, 16'h0b01, partition, bucket);
      push_header(header_packet(fresh[i]));
    end
    drain();
    push_post(post_packet(fresh[1], 64'd0));
    push_post(post_packet(peer_key(comm), ANY_PEER));
    push_post(post_packet(fresh[2], 64'd0));
    push_post(post_packet(fresh[1], 64'd0));
    drain();
    clean_out();
  endtask

  // One case: a list of the given length, then posts that name entries by
  // position, a negative position being a wildcard on that entry's
  // communicator
  task automatic bucket_case(input int partition, input int bucket, input int count,
                             input logic [15:0] comm, input int picks[$]);
    fill_bucket(partition, bucket, count, comm);
    foreach (picks[i]) begin
      if (picks[i] < 0) begin
        push_post(post_packet(peer_key(comm + 16'(-picks[i] - 1)), ANY_PEER));
      end else begin
        push_post(post_packet(bucket_keys[picks[i]], 64'd0));
      end
    end
    drain();
    probe_bucket(partition, bucket, comm + 16'h0100);
  endtask

  task automatic bucket_wins(input int partition, input int bucket);
    // Wildcard wins at the head, in the middle and at the tail
    bucket_case(partition, bucket, 3, 16'h0a10, '{-2});
    bucket_case(partition, bucket, 3, 16'h0a10, '{-1});
    bucket_case(partition, bucket, 3, 16'h0a10, '{-3});
    bucket_case(partition, bucket, 1, 16'h0a20, '{-1, 0});

    // Wildcard wins with exact posts for the neighbours right behind
    bucket_case(partition, bucket, 5, 16'h0a30, '{-2, 2, -4, 4, 0});
    bucket_case(partition, bucket, 4, 16'h0a38, '{-1, 1, 2});
    bucket_case(partition, bucket, 4, 16'h0a3c, '{0, -2, 2, 3});
    bucket_case(partition, bucket, 4, 16'h0a44, '{-1, -2, 3});

    // Exact posts for consecutive entries, back to back and in reverse
    bucket_case(partition, bucket, 6, 16'h0a48, '{1, 2, 5, 4, 0, 3});
    bucket_case(partition, bucket, 12, 16'h0a50, '{10, 9, 11, 3, 4, 5, 6, 1, 0});

    // Two wildcards win neighbours, so both engines walk one list
    bucket_case(partition, bucket, 6, 16'h0a60, '{-4, -5, -2, 5, 2});
    bucket_case(partition, bucket, 12, 16'h0a70, '{-11, -10, 9, -2, 11, -12, 0});
  endtask

  // An entry taken out of its bucket while a later exact post walks past
  // it. The later post matches the next entry, so its unlink must start
  // from the taken entry's predecessor. The lead and the skew between the
  // two posts are swept to move the unlink along the walk.
  task automatic follow_sweep(input int partition, input int bucket);
    for (int wild = 0; wild < 2; wild++) begin
      for (int lead = 0; lead < 5; lead++) begin
        for (int skew = 0; skew < 5; skew++) begin
          fill_bucket(partition, bucket, lead + 3, 16'h0f00);
          if (wild == 1) begin
            push_post(post_packet(peer_key(16'h0f00 + 16'(lead)), ANY_PEER));
          end else begin
            push_post(post_packet(bucket_keys[lead], 64'd0));
          end
          push_post(post_packet(bucket_keys[lead + 1], 64'd0), skew);
          drain();
          push_post(post_packet(bucket_keys[lead + 1], 64'd0));
          push_post(post_packet(bucket_keys[lead], 64'd0));
          clean_out();
        end
      end
    end
  endtask

  // A wildcard post and an exact post right behind it for one entry. The
  // wildcard loses to an older header in another partition, or wins and
  // sends the exact post on to the entry's younger twin.
  task automatic claim_cases(input int partition);
    logic [63:0] other_key, twin_key;
    int          other;

    other = (partition + 1) % 4;
    for (int order = 0; order < 2; order++) begin
      other_key = new_key(16'h0c10, 16'h0c00, other, 8'h40);
      twin_key  = new_key(16'h0c10, 16'h0c01, partition, 8'h41);
      if (order == 0) push_header(header_packet(other_key));
      push_header(header_packet(twin_key));
      push_header(header_packet(twin_key));
      if (order == 1) push_header(header_packet(other_key));
      drain();
      push_post(post_packet(peer_key(16'h0c10), ANY_PEER));
      push_post(post_packet(twin_key, 64'd0));
      push_post(post_packet(peer_key(16'h0c10), ANY_PEER));
      push_post(post_packet(twin_key, 64'd0));
      drain();
    end
    clean_out();
  endtask

  // ==========================================================================
  // Chains and dead entries
  // ==========================================================================
  // Exact posts for headers behind the window leave dead entries that the
  // refill, the wildcard walks and the background pass must take out. Each
  // round ends with the block idle and OCCUPANCY read back.
  logic [63:0] chain_keys[$];

  task automatic chain_round(input int partition, input int depth, input int wild_every);
    int          index, pick;
    logic [63:0] key;

    chain_keys.delete();
    for (int i = 0; i < depth; i++) begin
      key = new_key(16'h0d00 + 16'(i % 4), 16'h0d00, partition, (i % 3 == 0) ? 8'h5c : 8'($urandom()));
      chain_keys.push_back(key);
      push_header(header_packet(key));
    end
    drain();

    // Posts beyond the window in a shuffled order, new headers between
    for (int i = 0; i < depth / 2; i++) begin
      index = 8 + $urandom_range(chain_keys.size() - 9);
      push_post(post_packet(chain_keys[index], 64'd0), $urandom_range(1));
      chain_keys.delete(index);
      if (i % 2 == 0) begin
        key = new_key((i % 8 == 0) ? 16'h0d10 : 16'h0d00 + 16'(i % 4), 16'h0d01, partition, 8'h5c);
        chain_keys.push_back(key);
        push_header(header_packet(key), $urandom_range(2));
      end
      if (wild_every > 0 && i % wild_every == wild_every - 1) begin
        pick = $urandom_range(5);
        if (pick < 4) begin
          push_post(post_packet(peer_key(16'h0d00 + 16'(pick)), ANY_PEER));
        end else begin
          push_post(post_packet(peer_key(16'h0d10 + 16'(pick - 4)), ANY_PEER));
        end
      end
    end
    check_idle_registers();
    clean_out();
    check_idle_registers();
  endtask

  // A partition near its limit whose stored headers are matched beyond the
  // window, with a new header for each. The new headers need the entries
  // that the passes free.
  task automatic full_round(input int partition, input int stored, input int matched);
    int          index;
    logic [63:0] key;

    chain_keys.delete();
    for (int i = 0; i < stored; i++) begin
      key = new_key(16'h0e00 + 16'(i % 2), 16'h0e00, partition, $urandom());
      chain_keys.push_back(key);
      push_header(header_packet(key));
    end
    drain(4 * stored + 2000);
    for (int i = 0; i < matched; i++) begin
      index = 8 + $urandom_range(chain_keys.size() - 9);
      push_post(post_packet(chain_keys[index], 64'd0));
      chain_keys.delete(index);
      key = new_key(16'h0e00 + 16'(i % 2), 16'h0e01, partition, $urandom());
      chain_keys.push_back(key);
      push_header(header_packet(key));
      if (i % 16 == 15) begin
        push_post(post_packet(peer_key(16'h0e01), ANY_PEER));
      end
    end
    drain(40 * matched + 4000);
    check_idle_registers();
    clean_out();
    check_idle_registers();
  endtask

  // ==========================================================================
  // Random collisions
  // ==========================================================================
  // A small key pool over two buckets of every partition, so that bucket
  // lists and chains stay long, with wildcards and output backpressure.
  logic [63:0] pool[$];

  function automatic logic [63:0] pool_mask();
    case ($urandom_range(4))
      0:       return ANY_TAG;
      1:       return ANY_SOURCE;
      2:       return ANY_PEER;
      3:       return 64'h0000_0000_0000_00ff;
      default: return {16'd0, 16'($urandom()), $urandom()} | 64'h1;
    endcase
  endfunction

  task automatic random_phase(input int span, input int hdr_pct, input int post_pct, input int cap);
    logic [63:0] key;
    int          draw;
    for (int t = 0; t < span; t++) begin
      if (hdr_queue.size() == 0 && !hdr_valid && $urandom_range(99) < hdr_pct &&
          store_key.size() < cap) begin
        push_header(header_packet(pool[$urandom_range(pool.size() - 1)]));
      end
      if (post_queue.size() == 0 && !post_valid && $urandom_range(99) < post_pct) begin
        draw = $urandom_range(99);
        if (draw < 55 && store_key.size() > 0) begin
          key = store_key[$urandom_range(store_key.size() - 1)];
          push_post(post_packet(key, 64'd0));
        end else if (draw < 70) begin
          push_post(post_packet(pool[$urandom_range(pool.size() - 1)], 64'd0));
        end else begin
          key = (store_key.size() > 0 && draw < 90) ? store_key[$urandom_range(store_key.size() - 1)]
                                                    : pool[$urandom_range(pool.size() - 1)];
          push_post(post_packet(key, pool_mask()));
        end
      end
      step();
    end
  endtask

  task automatic test_random();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        pool.push_back(place_key({16'(1 + i % 3), 16'(i % 4), 22'(i), 10'd0}, 2'(p),
                                 (i % 2 == 0) ? 8'h21 : 8'h22, seed));
      end
    end
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 4)
        0: begin res_ready_pct = 100; miss_ready_pct = 100; random_phase(1200, 80, 60, 400); end
        1: begin res_ready_pct = 30;  miss_ready_pct = 50;  random_phase(1200, 70, 90, 400); end
        2: begin res_ready_pct = 10;  miss_ready_pct = 10;  random_phase(600, 90, 90, 400);  end
        default: begin res_ready_pct = 100; miss_ready_pct = 100; random_phase(1200, 40, 95, 400); end
      endcase
      if (phase % 4 == 3) begin
        res_ready_pct  = 100;
        miss_ready_pct = 100;
        check_idle_registers();
      end
    end
    res_ready_pct  = 100;
    miss_ready_pct = 100;
    drain();
    clean_out();
    check_idle_registers();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_buckets();
    test_forced_clocks();
    for (int p = 0; p < 4; p++) begin
      bucket_wins(p, 8'h30 + 8'(p));
      follow_sweep(p, 8'h38 + 8'(p));
      claim_cases(p);
    end
    check_idle_registers();
  endtask

  task automatic test_chains();
    for (int p = 0; p < 4; p++) begin
      chain_round(p, 40, 5);
    end
    full_round(0, 500, 120);
    full_round(3, 470, 80);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($urandom(run_seed));
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, run_seed, period_ns);

    apply_reset();
    if      (test_name == "buckets")  test_buckets();
    else if (test_name == "chains")   test_chains();
    else if (test_name == "random")   test_random();
    else                             fail($sformatf("unknown test %s", test_name));

    drain();
    if (outcomes == 0) begin
      fail("run ended without a single outcome");
    end
    $display("edges %0d, outcomes %0d, headers %0d, posts %0d", cycle, outcomes, header_count, post_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
