// ============================================================================
// umq_tb.sv : self-checking top-level testbench of UMQ
// ============================================================================
`timescale 1ns/1ps

module umq_tb;
  import umq_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int TRAFFIC_NONE   = 0;
  localparam int TRAFFIC_LOAD   = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_CHASE  = 3;
  localparam int TRAFFIC_MIX    = 4;

  localparam logic [63:0] ANY_TAG    = 64'h0000_0000_ffff_ffff;
  localparam logic [63:0] ANY_SOURCE = 64'h0000_ffff_0000_0000;
  localparam logic [63:0] ANY_PEER   = ANY_TAG | ANY_SOURCE;

  localparam int INIT_LIMIT  = 270;
  localparam int PAUSE_LIMIT = 20000;
  localparam int WILD_LIMIT  = 10;

  string       test_name       = "workload";
  real         period_ns       = 1.25;
  int unsigned random_seed     = 1;
  int          watchdog_cycles = 20000;
  int          errors          = 0;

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
  // Monitor and scoreboard
  // ==========================================================================
  // Every check samples at the rising edge. The block's outputs come from
  // flip-flops, and the bench drives its inputs at the falling edge.
  int           cycle           = 0;
  bit           armed           = 1'b0;
  bit           previous_reset  = 1'b0;
  bit           hdr_taken       = 1'b0;
  bit           post_taken      = 1'b0;
  bit           hdr_up          = 1'b0;
  bit           post_up         = 1'b0;
  int           init_edges      = 0;
  int           init_worst      = 0;
  int           hdr_ready_edge  = 0;
  int           post_ready_edge = 0;
  int           first_hdr_edge  = 0;
  int           first_post_edge = 0;
  int           resets          = 0;
  bit           res_stalled     = 1'b0;
  bit           miss_stalled    = 1'b0;
  logic [95:0]  res_held        = '0;
  logic [143:0] miss_held       = '0;
  int           last_transfer   = 0;
  int           accept_edge[$];
  int           accept_headers[$];
  int           last_latency    = 0;
  int           last_inserted   = 0;
  int           wild_worst      = 0;
  int           count_headers   = 0;
  int           count_exact     = 0;
  int           count_wild      = 0;
  int           count_outcomes  = 0;
  int           hdr_stall       = 0;
  int           hdr_stall_worst = 0;
  int           ready_low       = 0;
  int           pause_store     = -1;
  int           pause_order     = 0;
  int           hdr_waits       = 0;
  int           post_waits      = 0;
  bit           keep_responses  = 1'b0;
  logic [95:0]  seen_responses[$];

  // Acceptances at the measured partition, a wildcard counting at every one
  localparam logic [1:0] RATE_PARTITION = 2'd0;
  bit           rate_recording  = 1'b0;
  int           rate_edges[$];

  // ==========================================================================
  // Failure report
  // ==========================================================================
  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, cycle);
    $error("%s", reason);
  endfunction

  // Outcome transferred, latency kept
  function automatic void retire_post();
    logic [143:0] post;
    int           accepted;
    int           inserted;
    bit           wild;
    post          = outcome_post[0];
    wild          = (post[127:64] != '0);
    accepted      = accept_edge.pop_front();
    inserted      = accept_headers.pop_front();
    last_latency  = cycle - accepted;
    last_inserted = count_headers - inserted;
    if (wild && last_latency > wild_worst) begin
      wild_worst = last_latency;
    end
    count_outcomes = count_outcomes + 1;
    retire_outcome();
  endfunction

  function automatic void observe();
    string problem;
    bit    idle;

    // Outputs known and low after reset
    if ((^{hdr_ready, post_ready, res_valid, miss_valid}) === 1'bx) begin
      fail($sformatf("unknown ready or valid output: hdr_ready %b post_ready %b res_valid %b miss_valid %b",
                     hdr_ready, post_ready, res_valid, miss_valid));
      return;
    end
    if (previous_reset && (hdr_ready || post_ready || res_valid || miss_valid)) begin
      fail("ready or valid output high right after a reset edge");
    end

    // Initialization time
    init_edges = init_edges + 1;
    if (!hdr_up && hdr_ready) begin
      hdr_up = 1'b1;
      if (init_edges - 1 > init_worst) begin
        init_worst = init_edges - 1;
      end
      hdr_ready_edge = cycle;
    end
    if (!post_up && post_ready) begin
      post_up = 1'b1;
      post_ready_edge = cycle;
      if (init_edges - 1 > init_worst) begin
        init_worst = init_edges - 1;
      end
    end
    if ((!hdr_up || !post_up) && init_edges == INIT_LIMIT + 1) begin
      fail($sformatf("hdr_ready or post_ready still low %0d cycles after reset", INIT_LIMIT));
    end

    // Outputs held while stalled
    if (res_stalled && (!res_valid || res_data !== res_held)) begin
      fail($sformatf("result %h withdrawn or changed before its transfer", res_held));
    end
    if (miss_stalled && (!miss_valid || miss_data !== miss_held)) begin
      fail($sformatf("miss %h withdrawn or changed before its transfer", miss_held));
    end

    // Offered outputs against the model
    if (res_valid) begin
      if ((^res_data) === 1'bx) begin
        fail($sformatf("unknown bits in res_data %h", res_data));
      end else if (res_data[81:80] == 2'd0) begin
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
      if (res_data[81:80] == 2'd0) begin
        retire_post();
        last_transfer = cycle;
      end else begin
        retire_response();
        if (keep_responses) begin
          seen_responses.push_back(res_data);
        end
      end
    end
    if (miss_valid && miss_ready) begin
      retire_post();
      last_transfer = cycle;
    end
    res_stalled  = res_valid && !res_ready;
    res_held     = res_data;
    miss_stalled = miss_valid && !miss_ready;
    miss_held    = miss_data;

    // Input transfers, headers ahead of a post at the same edge. Counters
    // are exact once no header, post or outcome has moved for a while.
    idle = (outcome_post.size() == 0) && (cycle - last_transfer >= IDLE_CYCLES);
    if (hdr_valid && hdr_ready) begin
      hdr_taken = 1'b1;
      if (first_hdr_edge == 0) first_hdr_edge = cycle;
      if (hdr_data[129:128] == KIND_HEADER) begin
        accept_header(hdr_data[63:0], hdr_data[127:64]);
        count_headers = count_headers + 1;
        last_transfer = cycle;
        if (rate_recording && partition_of(hdr_data[63:0], seed) == RATE_PARTITION) begin
          rate_edges.push_back(cycle);
        end
      end else begin
        problem = accept_config(hdr_data, idle);
        if (problem != "") fail({"bench issued a ", problem});
      end
    end
    if (post_valid && post_ready) begin
      post_taken = 1'b1;
      if (first_post_edge == 0) first_post_edge = cycle;
      accept_post(post_data);
      accept_edge.push_back(cycle);
      accept_headers.push_back(count_headers);
      if (post_data[127:64] == '0) begin
        count_exact = count_exact + 1;
      end else begin
        count_wild = count_wild + 1;
      end
      if (rate_recording && (post_data[127:64] != '0 || partition_of(post_data[63:0], seed) == RATE_PARTITION)) begin
        rate_edges.push_back(cycle);
      end
      last_transfer = cycle;
    end

    // Renumbering pause: both streams stay low while the posts in flight
    // finish, so the model's store then holds exactly the renumbered headers
    ready_low = (hdr_ready !== 1'b1 && post_ready !== 1'b1) ? ready_low + 1 : 0;
    if (ready_low == 1000) begin
      pause_store = store_key.size();
      pause_order = int'(next_order);
    end

    // Stalls
    if (post_valid && !post_ready) begin
      post_waits = post_waits + 1;
    end
    if (hdr_valid && !hdr_ready) begin
      hdr_waits = hdr_waits + 1;
      hdr_stall = hdr_stall + 1;
      if (hdr_stall > hdr_stall_worst) begin
        hdr_stall_worst = hdr_stall;
      end
      if (hdr_stall == PAUSE_LIMIT + 1) begin
        fail($sformatf("header stream stalled for more than %0d cycles, after %0d headers since reset",
                       PAUSE_LIMIT, next_order));
      end
    end else begin
      hdr_stall = 0;
    end
  endfunction

  // A handshake at an edge with rst_n low is no transfer, and the driver
  // drops what it offered there
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      if (previous_reset && (hdr_ready !== 1'b0 || post_ready !== 1'b0 ||
                             res_valid !== 1'b0 || miss_valid !== 1'b0)) begin
        fail("ready or valid output not low during reset");
      end
      armed           = 1'b1;
      previous_reset  = 1'b1;
      resets          = resets + 1;
      reset_model();
      accept_edge.delete();
      accept_headers.delete();
      hdr_taken       = hdr_valid;
      post_taken      = post_valid;
      res_stalled     = 1'b0;
      miss_stalled    = 1'b0;
      hdr_up          = 1'b0;
      post_up         = 1'b0;
      init_edges      = 0;
      first_hdr_edge  = 0;
      first_post_edge = 0;
      hdr_stall       = 0;
      ready_low       = 0;
      pause_store     = -1;
      last_transfer   = cycle;
    end else if (armed) begin
      observe();
      previous_reset = 1'b0;
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d edges", watchdog_cycles));
      $finish;
    end
  end

  // ==========================================================================
  // SRAM clocks
  // ==========================================================================
  // A macro takes no clock edge without its chip enable while scan_en is low
  // and CONTROL[0] is clear. The check starts a few edges after reset and
  // after the response to any CONTROL write, because the write takes effect
  // somewhere between its acceptance and its response.
  localparam int SRAM_SETTLE = 8;

  int unsigned sram_edges_seen   = 0;
  int          sram_settled      = 0;
  int          sram_checked      = 0;
  int          sram_idle_edges   = 0;

  function automatic bit control_write_pending();
    logic [95:0] response;
    for (int i = 0; i < response_expected.size(); i++) begin
      response = response_expected[i];
      if (response[81:80] == KIND_WRITE && response[79:64] == ADDR_CONTROL) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sampled at the falling edge, after the macro models have counted
  always @(negedge clk) begin
    int unsigned edges;
    edges           = umq_macro_pkg::idle_clock_edges - sram_edges_seen;
    sram_edges_seen = umq_macro_pkg::idle_clock_edges;

    if (rst_n === 1'b1 && scan_en === 1'b0 && control[0] == 1'b0 && !control_write_pending()) begin
      sram_settled = sram_settled + 1;
    end else begin
      sram_settled = 0;
    end

    if (sram_settled > SRAM_SETTLE) begin
      sram_checked = sram_checked + 1;
      if (edges != 0) begin
        if (sram_idle_edges == 0) begin
          fail($sformatf("%0d SRAM clock edges without a chip enable, CONTROL[0] clear", edges));
        end
        sram_idle_edges = sram_idle_edges + int'(edges);
      end
    end
  end

  // ==========================================================================
  // Stimulus queues and driver
  // ==========================================================================
  logic [143:0] hdr_queue[$];
  int           hdr_gap[$];
  bit           hdr_pair[$];
  logic [143:0] post_queue[$];
  int           post_gap[$];
  bit           post_pair[$];

  // Scratch lists of the test steps, kept static because Icarus cannot
  // hold a queue in an automatic task
  logic [63:0]  clean_keys[$];
  logic [63:0]  saved_keys[$];
  int           shuffle_order[$];

  int          traffic         = TRAFFIC_NONE;
  int          res_ready_pct   = 100;
  int          miss_ready_pct  = 100;
  logic [15:0] next_post_id    = '0;
  logic [31:0] next_tag        = '0;
  int          hdr_rate        = 0;
  int          post_rate       = 0;
  int          hdr_credit      = 0;
  int          post_credit     = 0;
  int          load_partition  = -1;
  logic [15:0] load_comm       = 16'h00c1;
  int          load_posts      = 0;
  int          load_hdr_turn   = 0;
  int          load_post_turn  = 0;
  int          chase_left      = 0;
  logic [63:0] probe_key[2]    = '{64'd0, 64'd0};
  int          probe_order[2]  = '{30000, 32766};
  int          probe_step      = 2;
  int          fill_ignored       = 0;

  function automatic void push_header(input logic [143:0] packet, input int gap = 0);
    hdr_queue.push_back(packet);
    hdr_gap.push_back(gap);
    hdr_pair.push_back(1'b0);
  endfunction

  function automatic void push_post(input logic [143:0] packet, input int gap = 0);
    post_queue.push_back(packet);
    post_gap.push_back(gap);
    post_pair.push_back(1'b0);
  endfunction

  // Both are offered at the same edge, once both ready outputs are high
  function automatic void push_pair(input logic [143:0] header, input logic [143:0] post);
    hdr_queue.push_back(header);
    hdr_gap.push_back(0);
    hdr_pair.push_back(1'b1);
    post_queue.push_back(post);
    post_gap.push_back(0);
    post_pair.push_back(1'b1);
  endfunction

  function automatic void flush_queues();
    hdr_queue.delete();
    hdr_gap.delete();
    hdr_pair.delete();
    post_queue.delete();
    post_gap.delete();
    post_pair.delete();
  endfunction

  // ==========================================================================
  // Packets and keys
  // ==========================================================================
  function automatic logic [63:0] new_descriptor();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [13:0] ignored_bits();
    return (fill_ignored != 0) ? 14'($urandom()) : 14'd0;
  endfunction

  function automatic logic [143:0] header_packet(input logic [63:0] key, input logic [63:0] descriptor);
    return {ignored_bits(), KIND_HEADER, descriptor, key};
  endfunction

  function automatic logic [143:0] config_packet(input logic [1:0] kind, input logic [15:0] address,
                                                 input logic [63:0] data);
    logic [47:0] upper;
    upper = (fill_ignored != 0) ? {$urandom(), 16'($urandom())} : 48'd0;
    return {ignored_bits(), kind, data, upper, address};
  endfunction

  function automatic logic [143:0] post_packet(input logic [63:0] key, input logic [63:0] mask);
    next_post_id = next_post_id + 1;
    return {next_post_id, mask, key};
  endfunction

  function automatic logic [63:0] unique_key(input logic [15:0] comm, input logic [1:0] partition,
                                             input logic [7:0] bucket);
    next_tag = next_tag + 1;
    return place_key({comm, 16'($urandom()), next_tag[21:0], 10'd0}, partition, bucket, seed);
  endfunction

  function automatic void push_new_header(input logic [15:0] comm, input int partition, input int gap = 0);
    logic [1:0] p;
    p = (partition < 0) ? 2'($urandom()) : 2'(partition);
    push_header(header_packet(unique_key(comm, p, 8'($urandom())), new_descriptor()), gap);
  endfunction

  function automatic logic [15:0] stored_comm(input int index);
    logic [63:0] key;
    key = store_key[index];
    return key[63:48];
  endfunction

  // A stored header of the partition (or any, for -1), picked at random
  function automatic int pick_stored(input int partition);
    int seen;
    int chosen;
    seen   = 0;
    chosen = -1;
    for (int i = 0; i < store_key.size(); i++) begin
      if (partition < 0 || store_partition[i] == 2'(partition)) begin
        seen = seen + 1;
        if ($urandom_range(seen - 1) == 0) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  function automatic void load_traffic();
    int          target;
    int          partition;
    logic [63:0] key;

    hdr_credit  = hdr_credit + hdr_rate;
    post_credit = post_credit + post_rate;
    if (hdr_credit > 4000)  hdr_credit  = 4000;
    if (post_credit > 4000) post_credit = 4000;

    if (hdr_credit >= 1000 && hdr_queue.size() == 0 && !hdr_valid) begin
      hdr_credit = hdr_credit - 1000;
      partition  = (load_partition >= 0) ? load_partition : (load_hdr_turn % 4);
      load_hdr_turn = load_hdr_turn + 1;
      push_new_header(load_comm, partition);
    end

    // Every third post is a wildcard on the communicator, so it takes the
    // oldest entry of every partition's window
    if (post_credit >= 1000 && post_queue.size() == 0 && !post_valid) begin
      post_credit = post_credit - 1000;
      load_posts  = load_posts + 1;
      if (load_posts % 3 == 0) begin
        push_post(post_packet({load_comm, 48'd0}, ANY_PEER));
      end else begin
        target = pick_stored(load_post_turn % 4);
        load_post_turn = load_post_turn + 1;
        if (target < 0) target = pick_stored(-1);
        key = (target >= 0) ? store_key[target] : {load_comm, 16'hffff, $urandom()};
        push_post(post_packet(key, 64'd0));
      end
    end
  endfunction

  // Small key pool, so that keys repeat and buckets collide
  function automatic logic [63:0] pool_key();
    logic [63:0] key;
    key = {16'($urandom_range(3, 1)), 16'($urandom_range(7)), 32'($urandom_range(15))};
    if ($urandom_range(3) == 0) begin
      key = place_key(key, 2'd1, 8'h5a, seed);
    end
    return key;
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0:       return ANY_TAG;
      1:       return ANY_SOURCE;
      2:       return ANY_PEER;
      default: return {16'd0, 16'($urandom()), $urandom()} | 64'h1;
    endcase
  endfunction

  int          random_pct       = 500;
  int          random_twin_step = 0;
  logic [63:0] random_twin_key  = '0;
  bit          random_sticky    = 1'b0;

  function automatic void random_config();
    logic [15:0] address;
    case ($urandom_range(7))
      0: begin
        address = 16'($urandom_range(5));
        push_header(config_packet(KIND_READ, address, $urandom()));
      end
      1: push_header(config_packet(KIND_READ, 16'h0010 + 16'($urandom_range(5)), 64'd0));
      2: push_header(config_packet(KIND_READ, 16'($urandom()) | 16'h0100, 64'd0));
      3: push_header(config_packet(KIND_WRITE, ADDR_CONTROL, {$urandom(), $urandom()}));
      4: push_header(config_packet(KIND_WRITE, 16'($urandom_range(21)) & 16'h0015 & ~16'h0002, {$urandom(), $urandom()}));
      5: push_header(config_packet(KIND_RESERVED, 16'($urandom()), {$urandom(), $urandom()}));
      default: begin
        // The sticky header is never matched here, so the write is refused
        if (random_sticky) begin
          push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, {$urandom(), $urandom()}));
        end else begin
          push_header(config_packet(KIND_READ, ADDR_HASH_SEED, 64'd0));
        end
      end
    endcase
  endfunction

  function automatic void random_traffic();
    int          target;
    logic [63:0] key;
    logic [63:0] mask;
    logic [1:0]  partition;
    int          draw;

    // Headers
    if (hdr_queue.size() == 0 && !hdr_valid && $urandom_range(999) < random_pct) begin
      draw = $urandom_range(99);
      if (draw < 4) begin
        random_config();
      end else if (draw < 6 && random_twin_step == 0) begin
        // Two headers with one key, for back-to-back exact posts later
        random_twin_key  = pool_key();
        random_twin_step = 1;
        push_header(header_packet(random_twin_key, new_descriptor()));
        push_header(header_packet(random_twin_key, new_descriptor()));
      end else if (draw < 8 && post_queue.size() == 0 && !post_valid) begin
        // Busy partition, then a header and a matching post at one edge
        partition = 2'($urandom());
        repeat (3) push_new_header(16'h0044, partition);
        key = unique_key(16'h0045, partition, 8'($urandom()));
        mask = $urandom_range(1) ? 64'd0 : ANY_TAG;
        push_pair(header_packet(key, new_descriptor()), post_packet(key, mask));
      end else if (store_key.size() < 160) begin
        push_header(header_packet(pool_key(), new_descriptor()));
      end
    end

    // Posts
    if (post_queue.size() == 0 && !post_valid && $urandom_range(999) < random_pct) begin
      draw = $urandom_range(99);
      if (random_twin_step == 1) begin
        target = 0;
        for (int i = 0; i < store_key.size(); i++) begin
          if (store_key[i] == random_twin_key) target = target + 1;
        end
        if (target >= 2) begin
          push_post(post_packet(random_twin_key, 64'd0));
          push_post(post_packet(random_twin_key, 64'd0));
          random_twin_step = 0;
        end else if (hdr_queue.size() == 0 && !hdr_valid) begin
          random_twin_step = 0;
        end
      end else if (draw < 45) begin
        target = pick_stored(-1);
        if (target >= 0 && stored_comm(target) != 16'h7fff) begin
          push_post(post_packet(store_key[target], 64'd0));
        end
      end else if (draw < 60) begin
        push_post(post_packet(pool_key(), 64'd0));
      end else begin
        target = pick_stored(-1);
        key  = (target >= 0 && $urandom_range(3) != 0) ? store_key[target] : pool_key();
        if (key[63:48] == 16'h7fff) key = pool_key();
        mask = random_mask();
        push_post(post_packet(key, mask));
      end
    end
  endfunction

  // Each post takes the oldest header other than the old ones
  function automatic void chase_traffic();
    int target;
    if (chase_left > 0 && hdr_queue.size() == 0 && !hdr_valid) begin
      push_new_header(16'h0001, load_hdr_turn % 4);
      load_hdr_turn = load_hdr_turn + 1;
      chase_left    = chase_left - 1;
    end
    // Old headers probed late in the count, the last one just short of 2^15
    if (probe_step < 2 && int'(next_order) >= probe_order[probe_step] &&
        post_queue.size() == 0 && !post_valid) begin
      push_post(post_packet(probe_key[probe_step], 64'd0));
      probe_step = probe_step + 1;
    end
    if (post_queue.size() == 0 && !post_valid) begin
      target = -1;
      for (int i = 0; i < store_key.size() && target < 0; i++) begin
        if (stored_comm(i) == 16'h0001) target = i;
      end
      if (target >= 0) begin
        push_post(post_packet(store_key[target], 64'd0));
      end
    end
  endfunction

  // Headers and posts for one partition, neither stream more than a few
  // items ahead of the other. Each post takes the oldest stored header.
  logic [63:0] mix_keys[$];
  int          mix_headers     = 0;
  int          mix_posts       = 0;
  int          mix_stored      = 0;
  int          mix_total       = 0;
  localparam int MIX_LEAD      = 6;
  localparam logic [15:0] MIX_COMM = 16'h0e70;

  function automatic void mix_traffic();
    if (mix_headers < mix_stored + mix_total && hdr_queue.size() == 0 && !hdr_valid &&
        mix_headers - mix_stored - mix_posts < MIX_LEAD) begin
      push_header(header_packet(mix_keys[mix_headers], new_descriptor()));
      mix_headers = mix_headers + 1;
    end
    if (mix_posts < mix_total && post_queue.size() == 0 && !post_valid &&
        mix_posts + mix_stored - mix_headers < MIX_LEAD) begin
      if (mix_posts % 3 == 2) begin
        push_post(post_packet({MIX_COMM, 48'd0}, ANY_PEER));
      end else begin
        push_post(post_packet(mix_keys[mix_posts], 64'd0));
      end
      mix_posts = mix_posts + 1;
    end
  endfunction

  always @(negedge clk) begin
    // Retire what the last edge took
    if (hdr_taken)  hdr_valid  = 1'b0;
    if (post_taken) post_valid = 1'b0;
    hdr_taken  = 1'b0;
    post_taken = 1'b0;

    if (rst_n === 1'b1) begin
      case (traffic)
        TRAFFIC_LOAD:   load_traffic();
        TRAFFIC_RANDOM: random_traffic();
        TRAFFIC_CHASE:  chase_traffic();
        TRAFFIC_MIX:    mix_traffic();
        default: ;
      endcase
    end

    // Header stream
    if (!hdr_valid && hdr_queue.size() > 0 && !hdr_pair[0]) begin
      if (hdr_gap[0] > 0) begin
        hdr_gap[0] = hdr_gap[0] - 1;
      end else begin
        hdr_data  = hdr_queue.pop_front();
        void'(hdr_gap.pop_front());
        void'(hdr_pair.pop_front());
        hdr_valid = 1'b1;
      end
    end

    // Post stream
    if (!post_valid && post_queue.size() > 0 && !post_pair[0]) begin
      if (post_gap[0] > 0) begin
        post_gap[0] = post_gap[0] - 1;
      end else begin
        post_data  = post_queue.pop_front();
        void'(post_gap.pop_front());
        void'(post_pair.pop_front());
        post_valid = 1'b1;
      end
    end

    // Paired header and post
    if (!hdr_valid && !post_valid && hdr_queue.size() > 0 && post_queue.size() > 0 &&
        hdr_pair[0] && post_pair[0] && hdr_ready === 1'b1 && post_ready === 1'b1 && rst_n === 1'b1) begin
      hdr_data   = hdr_queue.pop_front();
      void'(hdr_gap.pop_front());
      void'(hdr_pair.pop_front());
      post_data  = post_queue.pop_front();
      void'(post_gap.pop_front());
      void'(post_pair.pop_front());
      hdr_valid  = 1'b1;
      post_valid = 1'b1;
    end

    // Output backpressure
    res_ready  = (res_ready_pct  >= 100) ? 1'b1 : ($urandom_range(99) < res_ready_pct);
    miss_ready = (miss_ready_pct >= 100) ? 1'b1 : ($urandom_range(99) < miss_ready_pct);
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  // Tests act just after the falling edge, once the driver has run, so an
  // item pushed now is offered at the next falling edge.
  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  // Holds rst_n low for exactly the given number of rising edges
  task automatic apply_reset(input int edges, input bit flush);
    if (flush) flush_queues();
    traffic = TRAFFIC_NONE;
    rst_n   = 1'b0;
    wait_cycles(edges);
    rst_n   = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(hdr_ready === 1'b1 && post_ready === 1'b1)) begin
      step();
      waited = waited + 1;
      if (waited > INIT_LIMIT + 20) begin
        fail("ready outputs never rose after reset");
        return;
      end
    end
  endtask

  function automatic bit settled();
    return hdr_queue.size() == 0 && post_queue.size() == 0 && !hdr_valid && !post_valid &&
           outcome_post.size() == 0 && response_expected.size() == 0;
  endfunction

  // Waits until every post and packet has its answer, then for a quiet spell
  task automatic drain(input int limit = 4000, input int quiet = 40);
    int waited;
    traffic = TRAFFIC_NONE;
    waited  = 0;
    while (!settled()) begin
      step();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d headers and %0d posts queued, %0d outcomes and %0d responses pending",
                       limit, hdr_queue.size() + hdr_valid, post_queue.size() + post_valid,
                       outcome_post.size(), response_expected.size()));
        return;
      end
    end
    wait_cycles(quiet);
  endtask

  // Items offered at fixed steps, for cases that need exact skews between
  // the two streams. Each is pushed at its step and offered at the next
  // falling edge, or later while its stream still holds an earlier item.
  int           timed_step[$];
  bit           timed_post[$];
  logic [143:0] timed_packet[$];

  function automatic void offer_at(input int at, input bit is_post, input logic [143:0] packet);
    timed_step.push_back(at);
    timed_post.push_back(is_post);
    timed_packet.push_back(packet);
  endfunction

  task automatic play_offers();
    int first, last;
    first = 0;
    last  = 0;
    foreach (timed_step[i]) begin
      if (i == 0 || timed_step[i] < first) first = timed_step[i];
      if (i == 0 || timed_step[i] > last)  last  = timed_step[i];
    end
    for (int t = first; t <= last; t++) begin
      foreach (timed_step[i]) begin
        if (timed_step[i] == t && timed_post[i])  push_post(timed_packet[i]);
        if (timed_step[i] == t && !timed_post[i]) push_header(timed_packet[i]);
      end
      step();
    end
    timed_step.delete();
    timed_post.delete();
    timed_packet.delete();
  endtask

  // An exact post for every stored header, oldest first
  task automatic clean_out(input int gap = 0);
    clean_keys.delete();
    for (int i = 0; i < store_key.size(); i++) begin
      clean_keys.push_back(store_key[i]);
    end
    for (int i = 0; i < clean_keys.size(); i++) begin
      push_post(post_packet(clean_keys[i], 64'd0), gap);
    end
    drain(4000 + 4 * clean_keys.size());
    if (store_key.size() != 0) begin
      fail($sformatf("%0d headers left after matching every stored key", store_key.size()));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    logic [95:0] response;
    int          waited;
    seen_responses.delete();
    keep_responses = 1'b1;
    push_header(config_packet(KIND_READ, address, 64'd0));
    waited = 0;
    while (seen_responses.size() == 0 && waited < 2000) begin
      step();
      waited = waited + 1;
    end
    keep_responses = 1'b0;
    value = '0;
    if (seen_responses.size() == 0) begin
      fail($sformatf("no response to a read of register %h", address));
    end else begin
      response = seen_responses[0];
      value    = response[63:0];
    end
  endtask

  // Every register, read while idle so that the counters are exact
  task automatic read_all_registers();
    logic [63:0] value;
    logic [15:0] map[12];
    map = '{ADDR_ID, ADDR_CONTROL, ADDR_HASH_SEED, ADDR_SEQUENCE, ADDR_OCCUPANCY, ADDR_HEADERS,
            ADDR_POSTS, ADDR_MATCHES, ADDR_MISSES, ADDR_WILDCARDS, ADDR_WALKS, ADDR_ID};
    drain();
    for (int i = 0; i < 12; i++) begin
      push_header(config_packet(KIND_READ, map[i], 64'd0));
    end
    drain();
  endtask

  task automatic measure_start(output int edge_mark, output int headers, output int exact, output int wild);
    edge_mark  = cycle;
    headers    = count_headers;
    exact      = count_exact;
    wild       = count_wild;
    hdr_waits  = 0;
    post_waits = 0;
  endtask

  // ==========================================================================
  // Workload and quarter load
  // ==========================================================================
  task automatic run_load(input int rate, input int warm, input int window, input string figure,
                          input real load_floor);
    int start_edge, start_headers, start_exact, start_wild;
    int headers, exact, wild, cycles, waited;
    int hdr_stall_cycles, post_stall_cycles, held_end;
    real start_ns, load;

    apply_reset(8, 1'b1);
    wait_ready();
    load_comm      = 16'h00c1;
    load_partition = -1;
    hdr_rate       = rate;
    post_rate      = 0;
    traffic        = TRAFFIC_LOAD;
    waited         = 0;
    while (store_key.size() < warm && waited < 4000) begin
      step();
      waited = waited + 1;
    end
    post_rate = rate;
    wait_cycles(200);

    measure_start(start_edge, start_headers, start_exact, start_wild);
    start_ns = $realtime;
    wait_cycles(window);
    cycles  = cycle - start_edge;
    hdr_stall_cycles  = hdr_waits;
    post_stall_cycles = post_waits;
    held_end          = store_key.size();
    headers = count_headers - start_headers;
    exact   = count_exact - start_exact;
    wild    = count_wild - start_wild;
    $display("FIGURE window_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));
    hdr_rate  = 0;
    post_rate = 0;
    drain();

    load = 100.0 * (headers + exact + 4.0 * wild) / (2.0 * cycles);
    $display("load: %0d headers, %0d exact posts, %0d wildcard posts in %0d cycles", headers, exact, wild, cycles);
    $display("load: header stream stalled %0d cycles, post stream %0d cycles, %0d headers held at the end",
             hdr_stall_cycles, post_stall_cycles, held_end);
    $display("FIGURE %s %0d", figure, $rtoi(load));
    if (headers == 0 || exact == 0 || wild == 0) begin
      fail("no traffic in the measured window");
    end
    if (load_floor > 0.0 && load < load_floor) begin
      fail($sformatf("partition load %0.2f%%, required at least %0.0f%%", load, load_floor));
    end
    clean_out();
  endtask

  // ==========================================================================
  // Idle
  // ==========================================================================
  task automatic test_idle();
    logic [63:0] key;
    apply_reset(8, 1'b1);
    wait_ready();
    read_all_registers();
    wait_cycles(64);
    $display("FIGURE window_start_ns %0d", $rtoi($realtime));
    for (int i = 0; i < 2000; i++) begin
      step();
      if (hdr_ready !== 1'b1 || post_ready !== 1'b1) begin
        fail("ready output low while idle");
        break;
      end
    end
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));

    // Still works after the idle spell
    key = unique_key(16'h0101, 2'd2, 8'h10);
    push_header(header_packet(key, new_descriptor()));
    drain();
    push_post(post_packet(key, 64'd0));
    push_post(post_packet(key, 64'd0));
    drain();
    read_all_registers();
  endtask

  // ==========================================================================
  // Wildcard latency within the windows
  // ==========================================================================
  // Two wildcard posts for one entry, back to back. The second waits for
  // the first one's reservation and misses when the first wins. "A wildcard
  // post that waits for the previous wildcard post's reservation therefore
  // answers four cycles after it" (partition design, section 3.3). The
  // second outcome is a miss, which needs no descriptor read at the top, so
  // it follows the first outcome by at most four edges.
  task automatic latency_wait_pair();
    logic [63:0] key;
    int          base, first_edge, waited;

    for (int p = 0; p < 4; p++) begin
      key = unique_key(16'h01c0, 2'(p), 8'($urandom()));
      push_header(header_packet(key, new_descriptor()));
      drain(2000, 20);
      base = count_outcomes;
      push_post(post_packet({16'h01c0, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h01c0, 48'd0}, ANY_PEER));
      waited = 0;
      while (count_outcomes < base + 1 && waited < 2000) begin
        step();
        waited = waited + 1;
      end
      first_edge = cycle;
      while (count_outcomes < base + 2 && waited < 2000) begin
        step();
        waited = waited + 1;
      end
      $display("waiting wildcard in partition %0d: outcome %0d edges after the first", p, cycle - first_edge);
      if (cycle - first_edge > 4) begin
        fail($sformatf("wildcard waiting for the previous one's reservation in partition %0d answered %0d edges after it, at most 4",
                       p, cycle - first_edge));
      end
      drain(2000, 20);
    end
  endtask

  // Wildcard posts that each win one entry of a partition, then an exact
  // post whose key is the first entry of its bucket there. The partition
  // has six entry slots, at most four of them reserved (partition design,
  // section 2.3), and a later post proceeds at once unless it waits for a
  // reserved entry (partition interface, section 4). The exact post waits
  // for none, so its latency behind four won wildcards, whose unlinks are
  // then in flight, stays within 3 edges of its latency behind one.
  task automatic latency_after_wins();
    logic [63:0] won[4];
    logic [63:0] key;
    int          base, waited, alone;

    for (int p = 0; p < 4; p++) begin
      alone = 0;
      for (int count = 1; count <= 4; count += 3) begin
        for (int i = 0; i < count; i++) begin
          won[i] = unique_key(16'h01d0 + 16'(i), 2'(p), 8'(16 * i + count));
          push_header(header_packet(won[i], new_descriptor()));
        end
        key = unique_key(16'h01d8, 2'(p), 8'(200 + count));
        push_header(header_packet(key, new_descriptor()));
        drain(2000, 20);
        base = count_outcomes;
        for (int i = 0; i < count; i++) begin
          push_post(post_packet(won[i] & ~64'hff, 64'hff));
        end
        push_post(post_packet(key, 64'd0));
        waited = 0;
        while (count_outcomes < base + count + 1 && waited < 2000) begin
          step();
          waited = waited + 1;
        end
        $display("exact post behind %0d won wildcards in partition %0d: %0d edges", count, p, last_latency);
        if (count == 1) begin
          alone = last_latency;
        end else if (last_latency > alone + 3) begin
          fail($sformatf("exact post behind %0d won wildcards in partition %0d took %0d edges, %0d behind one",
                         count, p, last_latency, alone));
        end
        drain(2000, 20);
      end
    end
  endtask

  task automatic test_latency();
    int count;
    bit any;
    apply_reset(8, 1'b1);
    wait_ready();
    wild_worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      any = 1'b0;
      for (int p = 0; p < 4; p++) begin
        count = $urandom_range(3);
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(1) == 0) begin
            push_new_header(16'h01a7, p);
            any = 1'b1;
          end else begin
            push_new_header(16'h02b8, p);
          end
        end
      end
      if (!any && trial % 4 != 3) begin
        push_new_header(16'h01a7, trial % 4);
      end
      drain(2000, 20);
      push_post(post_packet({16'h01a7, 48'd0}, (trial % 2 == 0) ? ANY_PEER : 64'h00ff_ffff_ffff_ffff));
      drain(2000, 20);
      $display("latency trial %0d: %0d edges", trial, last_latency);
      clean_out();
    end
    $display("FIGURE wildcard_latency_cycles %0d", wild_worst);
    if (wild_worst > WILD_LIMIT) begin
      fail($sformatf("wildcard outcome after %0d edges, required within %0d", wild_worst, WILD_LIMIT));
    end

    latency_wait_pair();
    latency_after_wins();
    clean_out();
  endtask

  // ==========================================================================
  // Walk beyond the window
  // ==========================================================================
  task automatic walk_once(input int depth, output int latency);
    apply_reset(8, 1'b1);
    wait_ready();
    for (int i = 0; i < depth; i++) begin
      push_new_header(16'h0a0a, 0);
    end
    push_new_header(16'h0b0b, 0);
    drain(4000, 30);

    // Headers for the walked partition at the workload's rate for one partition
    load_comm      = 16'h0a0a;
    load_partition = 0;
    hdr_rate       = 155;
    post_rate      = 0;
    traffic        = TRAFFIC_LOAD;
    wait_cycles(20);
    push_post(post_packet({16'h0b0b, 48'd0}, ANY_PEER));
    while (post_queue.size() != 0 || post_valid || outcome_post.size() != 0) begin
      step();
    end
    latency = last_latency;
    traffic = TRAFFIC_NONE;
    drain();
    $display("walk to depth %0d: %0d edges, %0d headers inserted meanwhile", depth, latency, last_inserted);
  endtask

  // A post that meets a reserved entry waits for that entry's decision and
  // then starts again (partition design, sections 3.3 to 3.5), and no walk
  // reads a link word while it waits. WALKS counts each entry whose link
  // word a walk reads (configuration map), so over this case it grows by at
  // most one pass of each wildcard over the list of the partition that it
  // walks and two passes of the exact post over its bucket, each pass with
  // one read beyond its stop. Three wildcards walk partition 0's long list,
  // and their decisions wait for those walks. Each reserves one entry of
  // partition 1, and the exact post for the last one's entry waits.
  task automatic walk_wait_count();
    localparam int WILDCARDS = 3;
    logic [63:0] key, at_start, at_end;
    int          held_walked, bound;

    apply_reset(8, 1'b1);
    wait_ready();
    for (int i = 0; i < 200; i++) begin
      push_new_header(16'h0e60, 0);
    end
    for (int w = 0; w < WILDCARDS; w++) begin
      key = unique_key(16'h0e61 + 16'(w), 2'd1, 8'h71 + 8'(w));
      push_header(header_packet(key, new_descriptor()));
    end
    drain(4000, 10);
    held_walked = held[0];
    read_register(ADDR_WALKS, at_start);
    drain(2000, 10);

    for (int w = 0; w < WILDCARDS; w++) begin
      push_post(post_packet({16'h0e61 + 16'(w), 48'd0}, ANY_PEER));
    end
    push_post(post_packet(key, 64'd0));
    drain(4000, 10);
    read_register(ADDR_WALKS, at_end);
    bound = WILDCARDS * (held_walked + 1) + 2 * (1 + 1);
    $display("walk with a post waiting for a decision: WALKS grew by %0d, at most %0d",
             at_end[31:0] - at_start[31:0], bound);
    if (at_end[31:0] - at_start[31:0] > 32'(bound)) begin
      fail($sformatf("WALKS grew by %0d while a post waited for a decision, at most %0d entries walked",
                     at_end[31:0] - at_start[31:0], bound));
    end
    clean_out();
  endtask

  task automatic test_walk();
    int          short_latency, long_latency, walks_before, walked, latency;
    logic [63:0] key_a, key_b, value;
    real         rate;

    walk_once(64, short_latency);
    walk_once(256, long_latency);
    clean_out();
    $display("FIGURE walk_cycles_per_entry %0.3f", (long_latency - short_latency) / 192.0);
    if (long_latency - short_latency > 192) begin
      fail($sformatf("192 more entries walked in %0d cycles, required one a cycle",
                     long_latency - short_latency));
    end

    // Every remaining entry in one bank
    apply_reset(8, 1'b1);
    wait_ready();
    read_register(ADDR_WALKS, value);
    walks_before = int'(value[31:0]);
    key_a = unique_key(16'h0a0a, 2'd0, 8'h11);
    key_b = unique_key(16'h0b0b, 2'd0, 8'h22);
    for (int i = 0; i < 128; i++) begin
      push_header(header_packet(key_a, new_descriptor()));
      push_header(header_packet(key_b, new_descriptor()));
    end
    drain(4000, 30);
    for (int i = 0; i < 128; i++) begin
      push_post(post_packet(key_b, 64'd0));
    end
    drain(4000, 30);

    load_comm      = 16'h0d0d;
    load_partition = 0;
    hdr_rate       = 500;
    post_rate      = 0;
    hdr_credit     = 0;
    traffic        = TRAFFIC_LOAD;
    push_post(post_packet({16'h0c0c, 48'd0}, ANY_PEER));
    while (post_queue.size() != 0 || post_valid || outcome_post.size() != 0) begin
      step();
    end
    latency = last_latency;
    traffic = TRAFFIC_NONE;
    drain();
    rate = (latency > 0) ? real'(last_inserted) / latency : 0.0;
    $display("walk of 128 entries in one bank: %0d edges, %0d headers inserted meanwhile", latency, last_inserted);
    $display("FIGURE walk_insertions_per_cycle %0.3f", rate);
    if (last_inserted < latency / 2 - 2) begin
      fail($sformatf("only %0d headers accepted during a walk of %0d cycles, offered one every two cycles",
                     last_inserted, latency));
    end
    read_register(ADDR_WALKS, value);
    walked = int'(value[31:0]) - walks_before;
    if (walks_before != 0 || walked < 104) begin
      fail($sformatf("WALKS went from %0d to %0d over a walk of 128 entries", walks_before, value[31:0]));
    end
    clean_out();

    walk_wait_count();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic test_random();
    logic [63:0] key;
    apply_reset(8, 1'b1);
    wait_ready();
    fill_ignored = 1;

    // Never matched by the random posts, so seed writes are always refused
    key = {16'h7fff, 48'h0000_1234_5678};
    push_header(header_packet(key, new_descriptor()));
    drain();
    random_sticky = 1'b1;

    for (int phase = 0; phase < 24; phase++) begin
      case (phase % 4)
        0: begin res_ready_pct = 100; miss_ready_pct = 100; random_pct = 700; end
        1: begin res_ready_pct = 60;  miss_ready_pct = 40;  random_pct = 500; end
        2: begin res_ready_pct = 20;  miss_ready_pct = 80;  random_pct = 900; end
        default: begin res_ready_pct = 90; miss_ready_pct = 10; random_pct = 300; end
      endcase
      traffic = TRAFFIC_RANDOM;
      wait_cycles(250);
      if (phase % 6 == 5) begin
        traffic = TRAFFIC_NONE;
        res_ready_pct  = 100;
        miss_ready_pct = 100;
        random_twin_step = 0;
        read_all_registers();
      end
    end
    traffic = TRAFFIC_NONE;
    res_ready_pct  = 100;
    miss_ready_pct = 100;
    drain();
    random_sticky = 1'b0;
    clean_out();
    read_all_registers();
    fill_ignored = 0;
  endtask

  // ==========================================================================
  // Full partition
  // ==========================================================================
  // Headers for one partition until the stream has stalled for 300 cycles
  task automatic fill_partition(input int partition, output int held_full);
    int stalled, waited;
    load_comm      = 16'h0f0f;
    load_partition = partition;
    hdr_rate       = 1000;
    post_rate      = 0;
    traffic        = TRAFFIC_LOAD;
    stalled = 0;
    waited  = 0;
    while (stalled < 300 && waited < 4000) begin
      step();
      waited  = waited + 1;
      stalled = (hdr_valid && hdr_ready !== 1'b1) ? stalled + 1 : 0;
    end
    traffic   = TRAFFIC_NONE;
    held_full = held[partition];
    $display("partition %0d full at %0d headers", partition, held_full);
    if (held_full <= STALL_LIMIT || held_full > CAPACITY) begin
      fail($sformatf("partition %0d stopped taking headers at %0d entries", partition, held_full));
    end
  endtask

  task automatic test_full();
    int          partition, waited, held_full;
    logic [63:0] pending_key;

    apply_reset(8, 1'b1);
    wait_ready();
    partition = $urandom_range(3);

    // Every other partition to its limit and back to empty
    for (int other = 1; other < 4; other++) begin
      fill_partition((partition + other) % 4, held_full);
      push_post(post_packet(store_key[pick_stored((partition + other) % 4)], 64'd0));
      waited = 0;
      while (hdr_valid && waited < 2000) begin
        step();
        waited = waited + 1;
      end
      drain();
      clean_out();
    end

    fill_partition(partition, held_full);
    $display("FIGURE full_partition_headers %0d", held_full);

    // Free one entry, then post for the waiting header right after it is taken
    pending_key = hdr_data[63:0];
    push_post(post_packet(store_key[pick_stored(partition)], 64'd0));
    waited = 0;
    while (hdr_valid && waited < 2000) begin
      step();
      waited = waited + 1;
    end
    push_post(post_packet(pending_key, 64'd0));

    // Traffic resumes while posts free more entries
    for (int i = 0; i < 20; i++) begin
      push_new_header(16'h0f0f, partition);
      push_new_header(16'h0f0f, (partition + 1 + i % 3) % 4);
    end
    for (int i = 0; i < 40; i++) begin
      push_post(post_packet(store_key[i], 64'd0));
    end
    drain();
    read_all_registers();
    clean_out();
    read_all_registers();

    // Exactly at the limit with no header offered, then one entry freed
    for (int i = 0; i < STALL_LIMIT + 1; i++) begin
      push_new_header(16'h0f1f, partition);
    end
    drain();
    if (held[partition] != STALL_LIMIT + 1 || hdr_ready !== 1'b0) begin
      fail($sformatf("hdr_ready %b with %0d headers in partition %0d and none offered",
                     hdr_ready, held[partition], partition));
    end
    push_post(post_packet(store_key[pick_stored(partition)], 64'd0));
    drain();
    if (hdr_ready !== 1'b1 || post_ready !== 1'b1) begin
      fail($sformatf("hdr_ready %b post_ready %b while idle with %0d headers in partition %0d",
                     hdr_ready, post_ready, held[partition], partition));
    end
    read_all_registers();
    clean_out();
  endtask

  // ==========================================================================
  // Sequence renumbering
  // ==========================================================================
  task automatic test_sequence();
    localparam int ORDER_HEADERS = 16;
    logic [63:0] old_exact, old_wild, value;
    int          final_order, waited;

    apply_reset(8, 1'b1);
    wait_ready();
    old_exact = unique_key(16'h5ec0, 2'd0, 8'h31);
    old_wild  = unique_key(16'h5ec0, 2'd1, 8'h32);
    probe_key[0] = unique_key(16'h5ec1, 2'd2, 8'h33);
    probe_key[1] = unique_key(16'h5ec1, 2'd3, 8'h34);
    push_header(header_packet(old_exact, new_descriptor()));
    push_header(header_packet(old_wild, new_descriptor()));
    push_header(header_packet(probe_key[0], new_descriptor()));
    push_header(header_packet(probe_key[1], new_descriptor()));
    for (int i = 0; i < ORDER_HEADERS; i++) begin
      push_new_header(16'h5ec2, -1);
    end
    drain();

    probe_step = 0;
    chase_left = 33000;
    traffic    = TRAFFIC_CHASE;
    waited     = 0;
    while ((chase_left > 0 || store_key.size() > 2 + ORDER_HEADERS) && waited < 120000) begin
      step();
      waited = waited + 1;
    end
    drain();
    $display("FIGURE sequence_stall_cycles %0d", hdr_stall_worst);
    if (chase_left > 0) begin
      fail($sformatf("%0d headers never accepted", chase_left));
    end

    if (probe_step < 2) begin
      fail("old headers never probed");
    end

    // Renumbered from zero in arrival order, so the next number is the count
    // held during the pause plus the headers accepted since
    final_order = int'(next_order);
    read_register(ADDR_SEQUENCE, value);
    $display("SEQUENCE reads %0d after %0d headers, %0d held in the pause after %0d",
             value, final_order, pause_store, pause_order);
    if (pause_store < 0) begin
      fail("no renumbering pause seen");
    end else if (int'(value[15:0]) != (pause_store + final_order - pause_order) % 65536) begin
      fail($sformatf("SEQUENCE %0d after renumbering, expected %0d", value[15:0],
                     pause_store + final_order - pause_order));
    end

    // The old headers still match, oldest first
    push_new_header(16'h5ec0, 2);
    drain();
    push_post(post_packet(old_exact, 64'd0));
    push_post(post_packet({16'h5ec0, 48'd0}, ANY_PEER));
    push_post(post_packet({16'h5ec0, 48'd0}, ANY_PEER));
    push_post(post_packet({16'h5ec0, 48'd0}, ANY_PEER));
    drain();

    // Headers spread over the partitions keep their arrival order
    for (int i = 0; i < ORDER_HEADERS; i++) begin
      push_post(post_packet({16'h5ec2, 48'd0}, ANY_PEER));
    end
    drain();
  endtask

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  // A configuration response holds the result register while the oldest
  // post's descriptor is read and all sixteen tracking slots are in use.
  // Every second post misses and the others take the oldest header
  // accepted and not yet asked for, the outputs are ready on alternate
  // cycles and a CONTROL write goes in every nine cycles. Every match result
  // must carry its header's descriptor.
  task automatic config_full_table();
    int base;
    int taken;
    int posted;
    int waiting;
    for (int round = 0; round < 4; round++) begin
      apply_reset(4, 1'b1);
      wait_ready();
      saved_keys.delete();
      base   = count_headers;
      taken  = 0;
      posted = 0;
      for (int i = 0; i < 40; i++) begin
        saved_keys.push_back(unique_key(16'h0f1f, 2'(2 + i % 2), 8'($urandom())));
        push_header(header_packet(saved_keys[i], new_descriptor()));
      end
      drain();
      for (int turn = 0; turn < 1500; turn++) begin
        waiting = count_headers - base - taken;
        if (hdr_queue.size() < 2) begin
          if (turn % 9 == 0) begin
            push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'd0));
          end else if (waiting < 32) begin
            saved_keys.push_back(unique_key(16'h0f1f, 2'(2 + saved_keys.size() % 2), 8'($urandom())));
            push_header(header_packet(saved_keys[saved_keys.size() - 1], new_descriptor()));
          end
        end
        if (post_queue.size() < 2 && waiting > 0) begin
          posted = posted + 1;
          if (posted % 2 == 0) begin
            push_post(post_packet({16'h0f2f, 16'($urandom()), $urandom()}, 64'd0));
          end else begin
            push_post(post_packet(saved_keys[taken], 64'd0));
            taken = taken + 1;
          end
        end
        res_ready_pct  = (turn % 2 == 0) ? 0 : 100;
        miss_ready_pct = (turn % 2 == 0) ? 100 : 0;
        step();
      end
      res_ready_pct  = 100;
      miss_ready_pct = 100;
      drain();
      clean_out();
    end
  endtask

  task automatic test_config();
    logic [63:0] key, value, new_seed;
    logic [15:0] unmapped[8];

    apply_reset(8, 1'b1);
    wait_ready();

    // Reset values, read-only and unmapped addresses, reserved kind
    read_all_registers();
    unmapped = '{16'h0005, 16'h000f, 16'h0016, 16'h0020, 16'h0100, 16'h8001, 16'hffff, 16'h00ff};
    for (int i = 0; i < 8; i++) begin
      push_header(config_packet(KIND_READ, unmapped[i], 64'd0));
      push_header(config_packet(KIND_WRITE, unmapped[i], {$urandom(), $urandom()}));
    end
    push_header(config_packet(KIND_WRITE, ADDR_ID, 64'hffff_ffff_ffff_ffff));
    push_header(config_packet(KIND_WRITE, ADDR_SEQUENCE, 64'h1234));
    push_header(config_packet(KIND_WRITE, ADDR_OCCUPANCY, 64'h1));
    for (int a = 16'h0010; a <= 16'h0015; a++) begin
      push_header(config_packet(KIND_WRITE, 16'(a), 64'h55));
    end
    push_header(config_packet(KIND_RESERVED, ADDR_ID, 64'd0));
    push_header(config_packet(KIND_RESERVED, 16'h0042, 64'h77));
    fill_ignored = 1;
    read_all_registers();
    fill_ignored = 0;

    // CONTROL holds only bit 0 and changes no outcome
    push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'hffff_ffff_ffff_fffe));
    push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'hffff_ffff_ffff_ffff));
    push_header(config_packet(KIND_READ, ADDR_CONTROL, 64'd0));
    for (int i = 0; i < 8; i++) begin
      push_new_header(16'h0c0c, i % 4);
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      push_post(post_packet(store_key[7 - i], 64'd0));
      push_post(post_packet({16'h0c0c, 48'd0}, ANY_PEER));
    end
    push_post(post_packet({16'h0c0d, 48'd0}, 64'd0));
    drain();
    push_header(config_packet(KIND_WRITE, ADDR_CONTROL, 64'h2));
    read_all_registers();

    // Counters and occupancy with headers held
    for (int i = 0; i < 10; i++) begin
      push_new_header(16'h0c0e, i % 3);
    end
    read_all_registers();
    clean_out();
    read_all_registers();

    // Seed write right behind a header is refused
    key = unique_key(16'h0d0e, 2'd3, 8'h44);
    push_header(header_packet(key, new_descriptor()));
    push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, 64'h0123_4567_89ab_cdef));
    push_header(config_packet(KIND_READ, ADDR_HASH_SEED, 64'd0));
    drain();
    push_post(post_packet(key, 64'd0));
    drain();

    // Seed write while empty, then traffic hashed with the new seed
    push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, 64'h0123_4567_89ab_cdef));
    push_header(config_packet(KIND_READ, ADDR_HASH_SEED, 64'd0));
    drain();
    if (seed != 64'h0123_4567_89ab_cdef) begin
      fail("hash-seed write while empty was not applied");
    end
    for (int i = 0; i < 12; i++) begin
      push_new_header(16'h0e0e, i % 4);
    end
    drain();
    for (int i = 0; i < 6; i++) begin
      push_post(post_packet(store_key[store_key.size() - 1 - i], 64'd0));
      push_post(post_packet({16'h0e0e, 48'd0}, ANY_PEER));
    end
    drain();
    read_all_registers();

    // Seed write, then at once a header and an exact post for its key
    push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, 64'hfedc_ba98_7654_3210));
    wait_cycles(1);
    key = place_key({16'h0f0e, 48'h0000_0000_0400}, 2'd2, 8'h99, 64'hfedc_ba98_7654_3210);
    push_pair(header_packet(key, new_descriptor()), post_packet(key, 64'd0));
    drain();
    if (seed != 64'hfedc_ba98_7654_3210) begin
      fail("second hash-seed write while empty was not applied");
    end
    clean_out();

    // The same with keys that set every bit in turn, each under a new seed
    for (int i = 0; i < 16; i++) begin
      new_seed = {$urandom(), $urandom()};
      push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, new_seed));
      wait_cycles(1);
      key = place_key({$urandom(), $urandom()} | (64'hf << (4 * i)), 2'(i), 8'($urandom()), new_seed);
      push_pair(header_packet(key, new_descriptor()), post_packet(key, 64'd0));
      drain();
      if (seed != new_seed) begin
        fail($sformatf("hash-seed write %0d while empty was not applied", i));
      end
    end

    // Posts held behind a refused seed write, for keys that set every bit
    // in turn. The headers share one partition, so the write waits for
    // their insertions and the posts arrive while it is still pending.
    saved_keys.delete();
    for (int i = 0; i < 16; i++) begin
      saved_keys.push_back(place_key({$urandom(), $urandom()} | (64'hf << (4 * i)), 2'd1, 8'(16 * i), seed));
      push_header(header_packet(saved_keys[i], new_descriptor()));
    end
    push_header(config_packet(KIND_WRITE, ADDR_HASH_SEED, {$urandom(), $urandom()}));
    while (hdr_queue.size() != 0 || hdr_valid) step();
    for (int i = 15; i >= 0; i--) begin
      push_post(post_packet(saved_keys[i], 64'd0));
    end
    drain();
    if (store_key.size() != 0) begin
      fail($sformatf("%0d headers left after posts behind a refused seed write", store_key.size()));
    end
    read_all_registers();

    // Responses beside a full tracking table
    config_full_table();
    read_all_registers();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Posts for every key held before a reset must all miss after it
  task automatic check_forgotten();
    for (int i = 0; i < saved_keys.size() && i < 24; i++) begin
      push_post(post_packet(saved_keys[i], 64'd0));
    end
    push_post(post_packet(64'd0, 64'hffff_ffff_ffff_ffff));
    drain();
  endtask

  task automatic test_reset();
    logic [63:0] key, value;
    int          delay;

    apply_reset(8, 1'b1);
    wait_ready();

    // Minimum-length resets in the middle of random traffic
    for (int round = 0; round < 4; round++) begin
      res_ready_pct  = (round % 2 == 0) ? 100 : 50;
      miss_ready_pct = (round % 2 == 0) ? 100 : 30;
      random_pct     = 800;
      traffic        = TRAFFIC_RANDOM;
      wait_cycles($urandom_range(400, 100));
      saved_keys.delete();
      for (int i = 0; i < store_key.size(); i++) begin
        saved_keys.push_back(store_key[i]);
      end
      apply_reset((round == 3) ? 4 + $urandom_range(12) : 4, 1'b1);
      res_ready_pct  = 100;
      miss_ready_pct = 100;
      random_twin_step = 0;
      wait_ready();
      read_register(ADDR_SEQUENCE, value);
      read_all_registers();
      check_forgotten();
    end

    // Reset at each edge of a header's and a post's way through the block
    for (delay = 0; delay < 24; delay++) begin
      key = unique_key(16'h0707, 2'(delay), 8'(delay));
      saved_keys.delete();
      saved_keys.push_back(key);
      if (delay % 2 == 0) begin
        push_header(header_packet(key, new_descriptor()));
        drain(2000, 20);
        push_post(post_packet(key, (delay % 4 == 0) ? 64'd0 : ANY_TAG));
        while (!post_valid) step();
      end else begin
        push_header(header_packet(key, new_descriptor()));
        while (!hdr_valid) step();
      end
      wait_cycles(delay / 2);
      apply_reset(4, 1'b1);
      wait_ready();
      check_forgotten();
    end

    // Reset with outputs held back
    for (int i = 0; i < 12; i++) begin
      push_new_header(16'h0808, i % 4);
    end
    drain();
    res_ready_pct  = 0;
    miss_ready_pct = 0;
    saved_keys.delete();
    for (int i = 0; i < 6; i++) begin
      saved_keys.push_back(store_key[i]);
      push_post(post_packet(store_key[i], 64'd0));
      push_post(post_packet(64'h0909_0000_0000_0000 | i, 64'd0));
    end
    push_header(config_packet(KIND_READ, ADDR_ID, 64'd0));
    wait_cycles(60);
    apply_reset(4, 1'b1);
    res_ready_pct  = 100;
    miss_ready_pct = 100;
    wait_ready();
    check_forgotten();

    // A header and a post waiting for the first ready cycle after reset
    key = unique_key(16'h0a0b, 2'd1, 8'h01);
    rst_n = 1'b0;
    flush_queues();
    wait_cycles(4);
    push_header(header_packet(key, new_descriptor()));
    push_header(header_packet(key, new_descriptor()));
    push_post(post_packet(64'h0a0c_0000_0000_0000, ANY_TAG));
    rst_n = 1'b1;
    wait_ready();
    step();
    if (first_hdr_edge != hdr_ready_edge || first_post_edge != post_ready_edge) begin
      fail($sformatf("first transfers at edges %0d and %0d, ready from edges %0d and %0d",
                     first_hdr_edge, first_post_edge, hdr_ready_edge, post_ready_edge));
    end
    push_post(post_packet(key, 64'd0));
    push_post(post_packet({16'h0a0b, 48'd0}, ANY_PEER));
    drain();
    read_all_registers();
    $display("FIGURE init_cycles %0d", init_worst);
  endtask

  // ==========================================================================
  // Bucket collisions and list ends
  // ==========================================================================
  // Walk onto an entry whose unlink has just been written. A and B share
  // key K1 and C has key K0, and the wildcard post matches C alone. It
  // follows the exact post for K0 by 1 to 5 cycles. The older entries ahead
  // of them move A, B and C from inside the window to beyond it, since the
  // window depth is not visible at the ports.
  task automatic collide_unlinked_walk();
    logic [63:0] k0, k1;
    int          older, first_latency, last_latency_seen;

    older = 0;
    for (int ahead = 6; ahead <= 27; ahead++) begin
      while (older < ahead) begin
        push_header(header_packet(unique_key(16'h0710, 2'd1, 8'h40 + 8'(older % 16)), new_descriptor()));
        older = older + 1;
      end
      drain(2000, 10);

      for (int distance = 1; distance <= 5; distance++) begin
        k1 = unique_key(16'h0711, 2'd1, 8'h22);
        k0 = unique_key(16'h0712, 2'd1, 8'h21);
        push_header(header_packet(k1, new_descriptor()));
        push_header(header_packet(k1, new_descriptor()));
        push_header(header_packet(k0, new_descriptor()));
        drain(2000, 10);

        push_post(post_packet(k0, 64'd0));
        push_post(post_packet({16'h0712, 48'd0}, ANY_PEER), distance - 1);
        drain(2000, 10);
        if (distance == 1) first_latency = last_latency;
        last_latency_seen = last_latency;

        push_post(post_packet(k1, 64'd0));
        push_post(post_packet(k1, 64'd0));
        drain(2000, 10);
        if (store_key.size() != ahead) begin
          fail($sformatf("unlinked-walk case left %0d headers stored, expected the %0d older ones",
                         store_key.size(), ahead));
        end
      end
      $display("unlinked walk behind %0d older entries: wildcard outcome after %0d to %0d edges",
               ahead, first_latency, last_latency_seen);
    end
    clean_out();
  endtask

  // Insertion link write racing an unlink's older write on one bucket. A
  // and B share a bucket, in one bank when a header of another bucket lies
  // between them and in both banks otherwise. C, in a third bucket, is
  // inserted up to two cycles ahead of the post that takes B, the bucket
  // tail. H with A's key is offered from 2 cycles before that post to 20
  // after it, because the unlink starts only once the post has crossed the
  // top and walked the bucket.
  task automatic collide_write_order();
    logic [63:0] key_a, key_b, key_c, key_f;

    for (int between = 0; between < 2; between++) begin
      for (int lead = 0; lead <= 2; lead++) begin
        for (int after = -2; after <= 20; after++) begin
          key_a = unique_key(16'h0721, 2'd2, 8'h31);
          key_b = unique_key(16'h0722, 2'd2, 8'h31);
          key_c = unique_key(16'h0723, 2'd2, 8'h32);
          key_f = unique_key(16'h0724, 2'd2, 8'h33);
          push_header(header_packet(key_a, new_descriptor()));
          if (between != 0) push_header(header_packet(key_f, new_descriptor()));
          push_header(header_packet(key_b, new_descriptor()));
          drain(2000, 10);

          offer_at(2 - lead, 1'b0, header_packet(key_c, new_descriptor()));
          offer_at(2, 1'b1, post_packet(key_b, 64'd0));
          offer_at(2 + after, 1'b0, header_packet(key_a, new_descriptor()));
          play_offers();
          drain(2000, 10);

          push_post(post_packet(key_a, 64'd0));
          push_post(post_packet(key_a, 64'd0));
          push_post(post_packet(key_c, 64'd0));
          if (between != 0) push_post(post_packet(key_f, 64'd0));
          drain(2000, 10);
          if (store_key.size() != 0) begin
            fail($sformatf("write-order case left %0d headers stored", store_key.size()));
          end
        end
      end
    end
  endtask

  // Exact post behind an insertion that passed a waiting post and then
  // waits for a tail unlink. Wildcard W wins E, the only entry of the
  // bucket, and exact post X1 for an absent key of that bucket misses.
  // Header H for the bucket is offered from 2 cycles before X1 to 10 after
  // it, and X2 for H's key from H's own cycle to 5 cycles after it.
  task automatic collide_delayed_insertion();
    logic [63:0] key_e, key_h, key_x;
    int          h_step, x2_step;

    for (int lead = -2; lead <= 10; lead++) begin
      for (int skew = -2; skew <= 3; skew++) begin
        h_step  = 3 + lead;
        x2_step = h_step + 2 + skew;
        if (x2_step > 3) begin
          key_e = unique_key(16'h0731, 2'd3, 8'h41);
          key_h = unique_key(16'h0732, 2'd3, 8'h41);
          key_x = unique_key(16'h0733, 2'd3, 8'h41);
          push_header(header_packet(key_e, new_descriptor()));
          drain(2000, 10);

          offer_at(2, 1'b1, post_packet({16'h0731, 48'd0}, ANY_PEER));
          offer_at(3, 1'b1, post_packet(key_x, 64'd0));
          offer_at(h_step, 1'b0, header_packet(key_h, new_descriptor()));
          offer_at(x2_step, 1'b1, post_packet(key_h, 64'd0));
          play_offers();
          drain(2000, 10);
          if (store_key.size() != 0) begin
            fail($sformatf("delayed-insertion case left %0d headers stored", store_key.size()));
          end
        end
      end
    end
  endtask

  // Keys that differ from a stored key in bit b and in bit b + 16, which
  // cancel in the fold, so the post searches the stored key's own bucket.
  // Only a post that ignores both bits may match it.
  task automatic collide_bit_pairs();
    logic [63:0] pair, partner, key;

    for (int b = 0; b < 64; b++) begin
      pair    = (64'd1 << b) | (64'd1 << ((b + 16) % 64));
      partner = 64'd1 << ((b + 16) % 64);
      saved_keys.delete();
      for (int p = 0; p < 4; p++) begin
        saved_keys.push_back(place_key({16'h0750 + 16'(p), 16'($urandom()), $urandom()}, 2'(p),
                                       8'($urandom()), seed));
        push_header(header_packet(saved_keys[p], new_descriptor()));
      end
      drain(2000, 0);
      for (int p = 0; p < 4; p++) begin
        key = saved_keys[p];
        push_post(post_packet(key ^ pair, 64'd0));
        push_post(post_packet(key ^ pair, partner));
        if (b % 2 == 0) begin
          push_post(post_packet(key ^ partner, partner));
        end else begin
          push_post(post_packet(key, 64'd0));
        end
      end
      drain(2000, 0);
      if (store_key.size() != 0) begin
        fail($sformatf("bit-pair case %0d left %0d headers stored", b, store_key.size()));
      end
    end
  endtask

  // Posts that walk onto an entry reserved by an older wildcard whose
  // decision is still open. Partition 0 holds a long list that matches
  // nothing, so every decision waits for that walk. An exact post for the
  // reserved key E misses when the wildcard wins E, and takes E when an older
  // entry in partition 2 wins. Insertions into partition 1 meanwhile delay
  // the exact post's second bucket-head read, which can then find the bucket
  // already empty. A second wildcard finds E beyond partition 1's window and
  // then takes E2 behind it, or misses.
  task automatic collide_reserved_walk();
    logic [63:0] key_e, key_e2, key_older;

    for (int i = 0; i < 120; i++) begin
      push_new_header(16'h0760, 0);
    end
    drain(4000, 10);

    // Each trial lengthens the partition-0 walk by one entry, so that the
    // decision meets the insertions at another phase
    for (int trial = 0; trial < 6; trial++) begin
      push_new_header(16'h0760, 0);
      if (trial >= 4) begin
        key_older = unique_key(16'h0761, 2'd2, 8'h52);
        push_header(header_packet(key_older, new_descriptor()));
      end
      key_e = unique_key(16'h0761, 2'd1, 8'he1);
      push_header(header_packet(key_e, new_descriptor()));
      drain(2000, 10);
      push_post(post_packet({16'h0761, 48'd0}, ANY_PEER));
      push_post(post_packet(key_e, 64'd0));
      for (int i = 0; i < 100; i++) begin
        push_header(header_packet(unique_key(16'h0764, 2'd1, 8'(i)), new_descriptor()));
      end
      drain(2000, 10);
      for (int i = 0; i < store_key.size(); i++) begin
        if (stored_comm(i) == 16'h0764) push_post(post_packet(store_key[i], 64'd0));
      end
      drain(2000, 10);
      if (store_key.size() != 121 + trial) begin
        fail($sformatf("reserved-walk case left %0d headers stored, expected the %0d of partition 0",
                       store_key.size(), 121 + trial));
      end
    end

    for (int behind = 0; behind < 2; behind++) begin
      for (int i = 0; i < 12; i++) begin
        push_new_header(16'h0762, 1);
      end
      key_e  = unique_key(16'h0763, 2'd1, 8'he2);
      key_e2 = unique_key(16'h0763, 2'd1, 8'he3);
      push_header(header_packet(key_e, new_descriptor()));
      if (behind != 0) push_header(header_packet(key_e2, new_descriptor()));
      drain(2000, 10);
      push_post(post_packet({16'h0763, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h0763, 48'd0}, ANY_PEER));
      drain(2000, 10);
      for (int i = 0; i < store_key.size(); i++) begin
        if (stored_comm(i) == 16'h0762) push_post(post_packet(store_key[i], 64'd0));
      end
      drain(2000, 10);
      if (store_key.size() != 126) begin
        fail($sformatf("reserved-walk case left %0d headers stored, expected the 126 of partition 0",
                       store_key.size()));
      end
    end
    clean_out();
  endtask

  // A decision for one tracking slot while a post waits for another's. In
  // partition 1, two exact posts leave unlinks in flight, wildcard Wa
  // reserves A, Wb reserves B and W4 reserves E, and wildcard W5, for which
  // E and the younger Y are eligible, waits for W4's decision. Every
  // wildcard also walks partition 2's long list, so the decisions come far
  // apart. Wa loses A to the older O in partition 2, and W4 wins E, so W5
  // takes Y. Dummy posts first set Wa's tracking slot to a multiple of 4,
  // since slots are taken in turn, so that Wa's and W4's slots differ in
  // one bit. The sweep varies the unlinks in flight, the spacing of the
  // posts and the walk length.
  task automatic collide_decision_track();
    logic [63:0] key_a, key_b, key_e, key_y, key_o;
    logic [63:0] key_x[4];
    int          exact, spacing, fill, dummies;

    for (int form = 0; form < 12; form++) begin
      exact   = 2 + form % 3;
      spacing = (form / 3) % 2;
      fill    = 30 + 10 * (form / 6);
      for (int i = held[2]; i < fill; i++) begin
        push_new_header(16'h0f00, 2);
      end
      drain(4000, 5);
      key_o = unique_key(16'h0f0a, 2'd2, 8'h10);
      key_a = unique_key(16'h0f0a, 2'd1, 8'h20);
      key_b = unique_key(16'h0f0b, 2'd1, 8'h21);
      key_e = unique_key(16'h0f0e, 2'd1, 8'h22);
      key_y = unique_key(16'h0f0e, 2'd1, 8'h23);
      push_header(header_packet(key_o, new_descriptor()));
      push_header(header_packet(key_a, new_descriptor()));
      push_header(header_packet(key_b, new_descriptor()));
      push_header(header_packet(key_e, new_descriptor()));
      push_header(header_packet(key_y, new_descriptor()));
      for (int i = 0; i < exact; i++) begin
        key_x[i] = unique_key(16'h0f0c, 2'd1, 8'h30 + 8'(i));
        push_header(header_packet(key_x[i], new_descriptor()));
      end
      drain(4000, 5);
      dummies = (4 - (int'(post_count) + exact) % 4) % 4;
      for (int i = 0; i < dummies; i++) begin
        push_post(post_packet(unique_key(16'h0f0f, 2'd3, 8'h40), 64'd0));
      end
      drain(2000, 5);

      for (int i = 0; i < exact; i++) begin
        push_post(post_packet(key_x[i], 64'd0), spacing);
      end
      push_post(post_packet({16'h0f0a, 48'd0}, ANY_PEER), spacing);
      push_post(post_packet({16'h0f0b, 48'd0}, ANY_PEER), spacing);
      push_post(post_packet(key_e & ~64'hff, 64'hff), spacing);
      push_post(post_packet({16'h0f0e, 48'd0}, ANY_PEER), spacing);
      drain(4000, 5);
      for (int i = 0; i < store_key.size(); i++) begin
        if (stored_comm(i) != 16'h0f00) push_post(post_packet(store_key[i], 64'd0));
      end
      drain(4000, 5);
    end
    clean_out();
  endtask

  // Walk from an unlinked window entry along its stale link word. In
  // partition 0, wildcard Wx reserves X, the last window entry, and Wf
  // walks on to F, the entry after X. Their decisions wait for the walks in
  // partition 1, so both arrive while wildcard P, which matches nothing,
  // walks partition 0's long list with W2, for F's key, queued behind it.
  // X's unlink is written before F's, so X's link word still names F when
  // W2 starts its walk from X. F has been won by Wf and must be skipped, so
  // W2 misses. Wa and Wb hold two entry slots first and lose to older
  // entries in partition 1, so that F takes a lower slot than X.
  task automatic collide_stale_link();
    logic [63:0] key_x, key_f;
    int          beyond;

    for (int form = 0; form < 3; form++) begin
      beyond = 6 + 2 * form;
      push_header(header_packet(unique_key(16'h0790, 2'd1, 8'h01), new_descriptor()));
      push_header(header_packet(unique_key(16'h0791, 2'd1, 8'h02), new_descriptor()));
      for (int i = 0; i < 8 + beyond; i++) begin
        push_header(header_packet(unique_key(16'h0796, 2'd1, 8'(i)), new_descriptor()));
      end
      push_header(header_packet(unique_key(16'h0790, 2'd0, 8'h03), new_descriptor()));
      push_header(header_packet(unique_key(16'h0791, 2'd0, 8'h04), new_descriptor()));
      for (int i = 0; i < 5; i++) begin
        push_header(header_packet(unique_key(16'h0792, 2'd0, 8'h10 + 8'(i)), new_descriptor()));
      end
      key_x = unique_key(16'h0793, 2'd0, 8'h20);
      key_f = unique_key(16'h0794, 2'd0, 8'h21);
      push_header(header_packet(key_x, new_descriptor()));
      push_header(header_packet(key_f, new_descriptor()));
      for (int i = 0; i < 48; i++) begin
        push_header(header_packet(unique_key(16'h0795, 2'd0, 8'(i)), new_descriptor()));
      end
      drain(4000, 10);

      push_post(post_packet({16'h0790, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h0791, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h0793, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h0794, 48'd0}, ANY_PEER), 6);
      push_post(post_packet({16'h0797, 48'd0}, ANY_PEER));
      push_post(post_packet({16'h0794, 48'd0}, ANY_PEER));
      drain(4000, 10);
      clean_out();
    end
  endtask

  // Arrival tail unlinked during a bucket walk. Seven older entries of one
  // bucket and X, the arrival tail, fill partition 0's window of 8.
  // Wildcard Wx wins X while exact post P walks the seven, with wildcard W
  // queued behind P. X's unlink is written during that walk and header H,
  // offered with W, is linked behind it, so W must take H. Two exact posts
  // for absent keys of X's bucket or of an empty bucket set where P's walk
  // starts against the decision, and H and W come 1 to 3 cycles after P.
  task automatic collide_tail_unlink();
    logic [63:0] key_h;
    int          offset;

    for (int form = 0; form < 9; form++) begin
      offset = 4 + form % 3;
      for (int i = 0; i < 7; i++) begin
        push_header(header_packet(unique_key(16'h07a0, 2'd0, 8'h30), new_descriptor()));
      end
      push_header(header_packet(unique_key(16'h07a1, 2'd0, 8'h31), new_descriptor()));
      drain(2000, 10);

      key_h = unique_key(16'h07a2, 2'd0, 8'h32);
      offer_at(0, 1'b1, post_packet({16'h07a1, 48'd0}, ANY_PEER));
      offer_at(1, 1'b1, post_packet(unique_key(16'h07a3, 2'd0, (form / 3 == 1) ? 8'h33 : 8'h31), 64'd0));
      offer_at(2, 1'b1, post_packet(unique_key(16'h07a3, 2'd0, (form / 3 == 2) ? 8'h33 : 8'h31), 64'd0));
      offer_at(3, 1'b1, post_packet(unique_key(16'h07a4, 2'd0, 8'h30), 64'd0));
      offer_at(offset, 1'b0, header_packet(key_h, new_descriptor()));
      offer_at(offset, 1'b1, post_packet({16'h07a2, 48'd0}, ANY_PEER));
      play_offers();
      drain(2000, 10);
      clean_out();
    end
  endtask

  // An eighth entry in the walked bucket makes the tail unlink and the
  // insertion behind it land during the walk. The waiting wildcard must take
  // the new header, which is offered 3 to 7 cycles after the first post.
  // Each form starts from a reset, so that the eight entries are exactly
  // the window.
  task automatic collide_tail_walk();
    logic [63:0] key_h;

    for (int offset = 3; offset <= 7; offset++) begin
      apply_reset(8, 1'b1);
      wait_ready();
      for (int i = 0; i < 7; i++) begin
        push_header(header_packet(unique_key(16'h07a0, 2'd0, 8'h30), new_descriptor()));
      end
      push_header(header_packet(unique_key(16'h07a1, 2'd0, 8'h30), new_descriptor()));
      drain(2000, 10);

      key_h = unique_key(16'h07a2, 2'd0, 8'h32);
      offer_at(0, 1'b1, post_packet({16'h07a1, 48'd0}, ANY_PEER));
      offer_at(1, 1'b1, post_packet(unique_key(16'h07a4, 2'd0, 8'h33), 64'd0));
      offer_at(2, 1'b1, post_packet(unique_key(16'h07a4, 2'd0, 8'h33), 64'd0));
      offer_at(3, 1'b1, post_packet(unique_key(16'h07a3, 2'd0, 8'h30), 64'd0));
      offer_at(offset, 1'b0, header_packet(key_h, new_descriptor()));
      offer_at(offset, 1'b1, post_packet({16'h07a2, 48'd0}, ANY_PEER));
      play_offers();
      drain(2000, 10);
      clean_out();
    end
  endtask

  // Window emptied by exact posts for every stored entry of partition 2,
  // with header H and wildcard W for it offered while the unlinks are still
  // being written. W can then search an empty window and must walk to H
  // from the list head.
  task automatic collide_window_empty();
    logic [63:0] key_h;

    for (int count = 1; count <= 6; count++) begin
      for (int lead = 0; lead <= 14; lead += 2) begin
        saved_keys.delete();
        for (int i = 0; i < count; i++) begin
          saved_keys.push_back(unique_key(16'h07b0, 2'd2, 8'h60 + 8'(i)));
          push_header(header_packet(saved_keys[i], new_descriptor()));
        end
        drain(2000, 10);

        key_h = unique_key(16'h07b1, 2'd2, 8'h70);
        for (int i = 0; i < count; i++) begin
          offer_at(i, 1'b1, post_packet(saved_keys[i], 64'd0));
        end
        offer_at(lead, 1'b0, header_packet(key_h, new_descriptor()));
        offer_at(lead + 1, 1'b1, post_packet({16'h07b1, 48'd0}, ANY_PEER));
        play_offers();
        drain(2000, 10);
        if (store_key.size() != 0) begin
          fail($sformatf("empty-window case left %0d headers stored", store_key.size()));
        end
      end
    end
  endtask

  task automatic test_collide();
    logic [63:0] key, other, base;
    int          j, t;

    apply_reset(8, 1'b1);
    wait_ready();

    // Forty keys in one bucket, back to back into one partition
    saved_keys.delete();
    shuffle_order.delete();
    for (int i = 0; i < 40; i++) begin
      base = {16'h0100 + 16'(i), 16'(3 * i), 32'(7 * i) << 10};
      saved_keys.push_back(place_key(base, 2'd2, 8'h77, seed));
      push_header(header_packet(saved_keys[i], new_descriptor()));
    end
    drain();
    for (int i = 0; i < 40; i++) begin
      shuffle_order.push_back(i);
    end
    for (int i = 39; i > 0; i--) begin
      j = $urandom_range(i);
      t = shuffle_order[i];
      shuffle_order[i] = shuffle_order[j];
      shuffle_order[j] = t;
    end
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 4) begin
        push_post(post_packet(saved_keys[shuffle_order[i]] & ~ANY_TAG, ANY_TAG));
      end else begin
        push_post(post_packet(saved_keys[shuffle_order[i]], 64'd0));
      end
    end
    drain();
    clean_out();

    // Back-to-back exact posts for one key
    key = unique_key(16'h0202, 2'd1, 8'h05);
    for (int i = 0; i < 4; i++) begin
      push_header(header_packet(key, new_descriptor()));
    end
    drain();
    for (int i = 0; i < 5; i++) begin
      push_post(post_packet(key, 64'd0));
    end
    drain();

    // Insertion and unlink on the same bucket end, with the post up to two cycles either side
    for (int skew = -2; skew <= 2; skew++) begin
      key   = unique_key(16'h0303, 2'd0, 8'h09);
      other = place_key({16'h0304, 16'(skew + 2), 32'h0001_0000}, 2'd0, 8'h09, seed);
      push_header(header_packet(key, new_descriptor()));
      drain(2000, 20);
      if (skew == 0) begin
        push_pair(header_packet(other, new_descriptor()), post_packet(key, 64'd0));
      end else if (skew < 0) begin
        push_post(post_packet(key, 64'd0));
        push_header(header_packet(other, new_descriptor()), -skew);
      end else begin
        push_header(header_packet(other, new_descriptor()));
        push_post(post_packet(key, 64'd0), skew);
      end
      drain(2000, 20);
      push_post(post_packet(other, 64'd0));
      drain(2000, 20);
    end

    // The same on the arrival-list end, with a wildcard unlink
    for (int skew = -2; skew <= 2; skew++) begin
      key   = unique_key(16'h0404, 2'd3, 8'h0b);
      other = unique_key(16'h0405, 2'd3, 8'h0c);
      push_header(header_packet(key, new_descriptor()));
      drain(2000, 20);
      if (skew == 0) begin
        push_pair(header_packet(other, new_descriptor()), post_packet({16'h0404, 48'd0}, ANY_PEER));
      end else if (skew < 0) begin
        push_post(post_packet({16'h0404, 48'd0}, ANY_PEER));
        push_header(header_packet(other, new_descriptor()), -skew);
      end else begin
        push_header(header_packet(other, new_descriptor()));
        push_post(post_packet({16'h0404, 48'd0}, ANY_PEER), skew);
      end
      drain(2000, 20);
      push_post(post_packet({16'h0405, 48'd0}, ANY_PEER));
      drain(2000, 20);
    end

    // Header and matching post at one edge behind a busy partition
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        push_new_header(16'h0505, i % 4);
      end
      key = unique_key(16'h0506, 2'(i), 8'($urandom()));
      push_pair(header_packet(key, new_descriptor()),
                post_packet((i % 2 == 0) ? key : {16'h0506, 48'd0}, (i % 2 == 0) ? 64'd0 : ANY_PEER));
    end
    drain();

    // Everything stored, through mixed bucket lists
    for (int i = 0; i < 64; i++) begin
      key = place_key({16'h0600 + 16'(i % 5), 16'(i), 32'(i) << 10}, 2'(i % 2), 8'(i % 3), seed);
      push_header(header_packet(key, new_descriptor()));
    end
    drain();
    t = 0;
    while (store_key.size() > 0 && t < 200) begin
      j = pick_stored(-1);
      push_post(post_packet(store_key[j], 64'd0));
      drain(2000, 0);
      t = t + 1;
    end
    clean_out();

    collide_bit_pairs();

    // Counterexamples of the list-pipeline model
    collide_unlinked_walk();
    collide_write_order();
    collide_delayed_insertion();
    collide_reserved_walk();
    collide_decision_track();
    collide_stale_link();
    collide_tail_unlink();
    read_all_registers();

    // Walks that start with no window entry kept
    collide_window_empty();
    collide_tail_walk();
  endtask

  // ==========================================================================
  // Isolated requests to idle partitions
  // ==========================================================================
  task automatic test_sparse();
    apply_reset(8, 1'b1);
    saved_keys.delete();
    wait_ready();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        saved_keys.push_back(unique_key(16'h0b0c, 2'(p), 8'($urandom())));
        push_header(header_packet(saved_keys[saved_keys.size() - 1], new_descriptor()), 60);
        drain(2000, 0);
      end
    end
    for (int i = 0; i < saved_keys.size(); i++) begin
      if (i % 3 == 1) begin
        push_post(post_packet({16'h0b0c, 48'd0}, ANY_PEER), 60);
      end else begin
        push_post(post_packet(saved_keys[i], 64'd0), 60);
      end
      drain(2000, 0);
    end
    push_post(post_packet({16'h0b0c, 48'd0}, ANY_PEER), 60);
    drain(2000, 60);
    push_new_header(16'h0b0d, 3, 60);
    drain(2000, 60);
    push_post(post_packet(store_key[0] & ~ANY_TAG, ANY_TAG), 60);
    drain(2000, 60);
    read_all_registers();
  endtask

  // ==========================================================================
  // Partition rate
  // ==========================================================================
  // Every case loads partition 0 alone, apart from the wildcards, which
  // count as an operation there. Each offers more than the partition takes,
  // and its interval is taken between the acceptances a quarter of the way
  // in and an eighth from the end, so that filling the tracking table and
  // queues and the tail are left out.
  localparam int RATE_HEADERS = 240;
  localparam int RATE_BEYOND  = 25;

  real rate_worst = 0.0;
  logic [63:0] rate_keys[$];

  // Stored with every header in a bucket of its own and given time to settle
  task automatic rate_store(input logic [15:0] comm, input int count);
    rate_keys.delete();
    for (int i = 0; i < count; i++) begin
      rate_keys.push_back(unique_key(comm, RATE_PARTITION, 8'(i)));
      push_header(header_packet(rate_keys[i], new_descriptor()));
    end
    drain(4000, 100);
  endtask

  function automatic void rate_start();
    rate_edges.delete();
    rate_recording = 1'b1;
  endfunction

  task automatic rate_measure(input string name);
    int  first, last;
    real interval;
    drain(20000, 20);
    rate_recording = 1'b0;
    if (rate_edges.size() < 32) begin
      fail($sformatf("rate case %s: only %0d operations accepted", name, rate_edges.size()));
      return;
    end
    first    = rate_edges.size() / 4;
    last     = rate_edges.size() - 1 - rate_edges.size() / 8;
    interval = real'(rate_edges[last] - rate_edges[first]) / real'(last - first);
    $display("rate %s: %0.3f cycles an operation, %0d operations at edges %0d to %0d of %0d accepted",
             name, interval, last - first + 1, rate_edges[first], rate_edges[last], rate_edges.size());
    if (interval > rate_worst) rate_worst = interval;
  endtask

  task automatic rate_insert();
    apply_reset(8, 1'b1);
    wait_ready();
    rate_start();
    for (int i = 0; i < RATE_HEADERS; i++) begin
      push_header(header_packet(unique_key(16'h0e10, RATE_PARTITION, 8'(i)), new_descriptor()));
    end
    rate_measure("insert");
    clean_out();
  endtask

  task automatic rate_oldest();
    apply_reset(8, 1'b1);
    wait_ready();
    rate_store(16'h0e20, RATE_HEADERS);
    rate_start();
    for (int i = 0; i < RATE_HEADERS; i++) begin
      push_post(post_packet(rate_keys[i], 64'd0));
    end
    rate_measure("oldest");
  endtask

  // Every other entry from past the deepest window, oldest first. The
  // allocator alternates banks, so both arrival neighbours of each matched
  // entry lie in the other bank.
  task automatic rate_middle();
    apply_reset(8, 1'b1);
    wait_ready();
    rate_store(16'h0e30, RATE_HEADERS);
    rate_start();
    for (int i = RATE_BEYOND; i < RATE_HEADERS - 2; i += 2) begin
      push_post(post_packet(rate_keys[i], 64'd0));
    end
    rate_measure("middle");
    clean_out();
  endtask

  // One tag from as many sources, so that every wildcard takes the oldest
  // header, which the wildcard before it holds reserved until its decision
  task automatic rate_reserved();
    logic [63:0] key;
    logic [15:0] folded;
    apply_reset(8, 1'b1);
    wait_ready();
    for (int i = 0; i < 160; i++) begin
      key = {16'h0e40, 16'd0, 32'h0000_7a11};
      folded = fold(key, seed);
      key[47:32] = folded ^ {6'd0, RATE_PARTITION, 8'(i)};
      push_header(header_packet(key, new_descriptor()));
    end
    drain(4000, 100);
    rate_start();
    for (int i = 0; i < 150; i++) begin
      push_post(post_packet({16'h0e40, 16'd0, 32'h0000_7a11}, ANY_SOURCE));
    end
    rate_measure("reserved");
    clean_out();
  endtask

  task automatic rate_mix();
    apply_reset(8, 1'b1);
    wait_ready();
    mix_keys.delete();
    for (int i = 0; i < 300; i++) begin
      mix_keys.push_back(unique_key(MIX_COMM, RATE_PARTITION, 8'(i)));
    end
    mix_stored = 40;
    mix_total  = 240;
    for (int i = 0; i < mix_stored; i++) begin
      push_header(header_packet(mix_keys[i], new_descriptor()));
    end
    drain(4000, 100);
    mix_headers = mix_stored;
    mix_posts   = 0;
    rate_start();
    traffic = TRAFFIC_MIX;
    while (mix_posts < mix_total || mix_headers < mix_stored + mix_total) begin
      step();
    end
    rate_measure("mix");
    clean_out();
  endtask

  task automatic test_rate();
    rate_worst = 0.0;
    rate_insert();
    rate_oldest();
    rate_middle();
    rate_reserved();
    rate_mix();
    $display("FIGURE partition_cycles_per_op %0.3f", rate_worst);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_seed));
    void'($urandom(random_seed));
    watchdog_cycles = 20000;
    if (test_name == "sequence") watchdog_cycles = 160000;
    if (test_name == "random")   watchdog_cycles = 30000;
    if (test_name == "reset")    watchdog_cycles = 40000;
    if (test_name == "full")     watchdog_cycles = 40000;
    if (test_name == "collide")  watchdog_cycles = 60000;
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    if      (test_name == "workload") run_load(620, 128, 4000, "partition_load_pct", 90.0);
    else if (test_name == "quarter")  run_load(155, 32, 4000, "quarter_load_pct", 0.0);
    else if (test_name == "idle")     begin test_idle(); test_sparse(); end
    else if (test_name == "latency")  test_latency();
    else if (test_name == "walk")     test_walk();
    else if (test_name == "random")   test_random();
    else if (test_name == "full")     test_full();
    else if (test_name == "sequence") test_sequence();
    else if (test_name == "config")   test_config();
    else if (test_name == "reset")    test_reset();
    else if (test_name == "collide")  test_collide();
    else if (test_name == "rate")     test_rate();
    else                              fail($sformatf("unknown test %s", test_name));

    drain();
    if (outcome_post.size() != 0 || response_expected.size() != 0) begin
      fail("answers still expected at the end");
    end
    if (resets == 0 || count_outcomes == 0) begin
      fail("run ended without reset or without a single outcome");
    end
    $display("edges %0d, headers %0d, posts %0d, outcomes %0d", cycle, count_headers,
             count_exact + count_wild, count_outcomes);
    $display("SRAM clock edges without a chip enable: %0d in %0d checked cycles", sram_idle_edges, sram_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
