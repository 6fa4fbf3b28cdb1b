// ============================================================================
// block_char_tb.sv : block-port rates of cases Y8, X6 and X7
// ============================================================================
`timescale 1ns/1ps

module block_char_tb;
  import umq_pkg::*;

  localparam int WINDOW      = 8;
  localparam int RUN_CYCLES  = 24000;
  localparam int WILD_PERIOD = 24;
  localparam int IDLE_CYCLES = 1000;
  localparam int STALL_LIMIT = 20000;

  localparam logic [15:0] COMM     = 16'h0c00;
  localparam logic [63:0] NO_MATCH = 64'h0fff_0000_0000_0000;
  localparam logic [63:0] ANY_PEER = 64'h0000_ffff_ffff_ffff;
  localparam logic [63:0] ONE_BIT  = 64'h0000_0000_0000_0001;

  string       test_case;
  int unsigned seed;

  // ==========================================================================
  // Clock, reset and block
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         hdr_valid  = 1'b0;
  logic [143:0] hdr_data   = '0;
  logic         post_valid = 1'b0;
  logic [143:0] post_data  = '0;
  logic         hdr_ready;
  logic         post_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         miss_valid;
  logic [143:0] miss_data;
  logic [15:0]  scan_out;

  always #0.625 clk = ~clk;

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
    .res_ready  (1'b1),
    .res_data   (res_data),
    .miss_valid (miss_valid),
    .miss_ready (1'b1),
    .miss_data  (miss_data),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Port model
  // ==========================================================================
  // Every header goes to partition 0, so the stored headers in arrival
  // order are that partition's window (the first eight) and chain.
  typedef struct {
    bit          miss;
    logic [63:0] descriptor;
    logic [15:0] post_id;
  } outcome_t;

  logic [63:0] store_key[$];
  logic [63:0] store_desc[$];
  outcome_t    expected[$];

  int          cycle         = 0;
  int          last_transfer = 0;
  int          last_move     = 0;
  int          headers_taken = 0;
  int          posts_taken   = 0;
  bit          hdr_taken     = 1'b0;
  bit          post_taken    = 1'b0;
  bit          response_seen = 1'b0;
  logic [95:0] response;
  logic [15:0] next_post_id  = '0;
  int          next_tag      = 0;

  function automatic void fail(input string reason);
    $display("CHAR FAIL %s (case %s, seed %0d, cycle %0d)", reason, test_case, seed, cycle);
    $fatal(1, "%s", reason);
  endfunction

  // Oldest eligible header, removed as the post is accepted
  function automatic void accept_post(input logic [143:0] post);
    outcome_t outcome;
    outcome.miss    = 1'b1;
    outcome.post_id = post[143:128];
    for (int i = 0; i < store_key.size(); i++) begin
      if (((store_key[i] ^ post[63:0]) & ~post[127:64]) == '0) begin
        outcome.miss       = 1'b0;
        outcome.descriptor = store_desc[i];
        store_key.delete(i);
        store_desc.delete(i);
        break;
      end
    end
    expected.push_back(outcome);
  endfunction

  function automatic void check_outcome(input bit miss, input logic [63:0] descriptor,
                                        input logic [15:0] post_id);
    outcome_t want;
    if (expected.size() == 0) fail("outcome with no post in flight");
    want = expected.pop_front();
    if (miss != want.miss || post_id != want.post_id || (!miss && descriptor != want.descriptor)) begin
      fail($sformatf("post %h: %s %h, expected %s %h", post_id, miss ? "miss" : "match", descriptor,
                     want.miss ? "miss" : "match", want.descriptor));
    end
  endfunction

  // Sampled at the rising edge, headers ahead of a post at the same edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      if (hdr_valid && hdr_ready) begin
        hdr_taken = 1'b1;
        last_move = cycle;
        if (hdr_data[129:128] == KIND_HEADER) begin
          store_key.push_back(hdr_data[63:0]);
          store_desc.push_back(hdr_data[127:64]);
          headers_taken = headers_taken + 1;
          last_transfer = cycle;
        end
      end
      if (post_valid && post_ready) begin
        post_taken = 1'b1;
        accept_post(post_data);
        posts_taken = posts_taken + 1;
        last_transfer = cycle;
        last_move = cycle;
      end
      if (res_valid) begin
        last_move = cycle;
        if (res_data[81:80] == RES_MATCH) begin
          check_outcome(1'b0, res_data[63:0], res_data[79:64]);
          last_transfer = cycle;
        end else begin
          response      = res_data;
          response_seen = 1'b1;
        end
      end
      if (miss_valid) begin
        check_outcome(1'b1, '0, miss_data[143:128]);
        last_transfer = cycle;
        last_move = cycle;
      end
      if (cycle - last_move > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, %0d outcomes missing", STALL_LIMIT, expected.size()));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change just after the falling edge
  task automatic step();
    @(negedge clk);
    if (hdr_taken) hdr_valid = 1'b0;
    if (post_taken) post_valid = 1'b0;
    hdr_taken  = 1'b0;
    post_taken = 1'b0;
  endtask

  task automatic offer_header(input logic [143:0] packet);
    hdr_data  = packet;
    hdr_valid = 1'b1;
  endtask

  task automatic send_header(input logic [143:0] packet);
    offer_header(packet);
    while (hdr_valid) step();
  endtask

  task automatic send_post(input logic [63:0] key, input logic [63:0] mask);
    next_post_id = next_post_id + 16'd1;
    post_data    = {next_post_id, mask, key};
    post_valid   = 1'b1;
    while (post_valid) step();
  endtask

  // Unique key of partition 0 in a random bucket. The low half-word sets
  // the hash fold (key ^ seed, seed 0) to partition 0 and the bucket.
  function automatic logic [143:0] new_header();
    logic [63:0] key;
    logic [15:0] fold;
    next_tag = next_tag + 1;
    key      = {COMM, 32'(next_tag), 16'd0};
    fold     = {8'd0, 8'($urandom())};
    key[15:0] = fold ^ key[31:16] ^ key[47:32] ^ key[63:48];
    return {14'd0, KIND_HEADER, {$urandom(), $urandom()}, key};
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    response_seen = 1'b0;
    send_header({14'd0, KIND_CFG_READ, 64'd0, 48'd0, address});
    while (!response_seen) step();
    if (response[82] || response[81:80] != RES_CFG_READ || response[79:64] != address) begin
      fail($sformatf("response %h to a read of register %h", response, address));
    end
    value = response[63:0];
  endtask

  task automatic start_case();
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    store_key.delete();
    store_desc.delete();
    expected.delete();
    last_move = cycle;
    while (!(hdr_ready && post_ready)) step();
  endtask

  task automatic fill(input int headers);
    repeat (headers) send_header(new_header());
  endtask

  // Every outcome in, then OCCUPANCY polled until it shows the model's
  // count. A read accepted IDLE_CYCLES after the last transfer must match.
  int settle_cycles;

  task automatic settle();
    logic [63:0] occupancy;
    logic [63:0] want;
    while (expected.size() > 0) step();
    repeat (3) step();
    want = {54'd0, 10'(store_key.size())};
    occupancy = '1;
    while (occupancy != want && cycle - last_transfer < IDLE_CYCLES) begin
      read_register(REG_OCCUPANCY, occupancy);
    end
    settle_cycles = cycle - last_transfer;
    if (occupancy != want) fail($sformatf("OCCUPANCY %h, %0d headers held", occupancy, store_key.size()));
    while (cycle - last_transfer < IDLE_CYCLES) step();
    read_register(REG_OCCUPANCY, occupancy);
    if (occupancy != want) fail($sformatf("OCCUPANCY %h when idle, %0d headers held", occupancy, store_key.size()));
  endtask

  // ==========================================================================
  // Case Y8
  // ==========================================================================
  // 300 headers, then exact posts on random chain entries with a header for
  // each. Every 24 cycles a wildcard post goes first, whose oldest eligible
  // header is the tenth chain entry (tenth) or the last (end). A wildcard
  // that falls due late is sent at once, so a slow partition takes one
  // before every exact post.
  task automatic case_y8(input bit to_end);
    int start;
    int stop;
    int mark;
    int next_wild;
    int operations;
    int target;
    start_case();
    fill(300);
    start     = cycle + RUN_CYCLES / 4;
    stop      = cycle + RUN_CYCLES;
    next_wild = cycle;
    mark      = -1;
    while (cycle < stop) begin
      if (mark < 0 && cycle >= start) begin
        mark       = cycle;
        operations = headers_taken + posts_taken;
      end
      if (cycle >= next_wild) begin
        target = to_end ? store_key.size() - 1 : WINDOW + 9;
        send_post(store_key[target], ONE_BIT);
        send_header(new_header());
        next_wild = next_wild + WILD_PERIOD;
      end
      target = $urandom_range(store_key.size() - 1, WINDOW);
      send_post(store_key[target], 64'd0);
      send_header(new_header());
    end
    operations = headers_taken + posts_taken - operations;
    stop       = cycle;
    settle();
    $display("CHAR Y8-%0s seed %0d %0.4f operations a cycle, %0d headers held, OCCUPANCY exact %0d cycles after the last transfer",
             test_case.substr(3, test_case.len() - 1), seed, real'(operations) / real'(stop - mark), store_key.size(), settle_cycles);
  endtask

  // ==========================================================================
  // Case X6 at 500 headers
  // ==========================================================================
  // Exact posts on random chain entries with a header for each. The last
  // four posts go ahead of their headers, so that headers are left waiting
  // for free entries when the traffic stops.
  task automatic case_x6();
    int start;
    int operations;
    start_case();
    fill(500);
    start      = cycle;
    operations = headers_taken + posts_taken;
    while (cycle < start + RUN_CYCLES / 4) begin
      send_post(store_key[$urandom_range(store_key.size() - 1, WINDOW)], 64'd0);
      send_header(new_header());
    end
    repeat (4) send_post(store_key[$urandom_range(store_key.size() - 1, WINDOW)], 64'd0);
    repeat (4) send_header(new_header());
    operations = headers_taken + posts_taken - operations;
    start      = cycle - start;
    settle();
    $display("CHAR X6 seed %0d %0.4f operations a cycle, %0d headers held, OCCUPANCY exact %0d cycles after the last transfer",
             seed, real'(operations) / real'(start), store_key.size(), settle_cycles);
  endtask

  // ==========================================================================
  // Case X7
  // ==========================================================================
  // 450 headers, 150 exact posts on random chain entries, then a wildcard
  // post that matches nothing and walks the whole chain. A header arrives
  // every second cycle of the walk and is dropped if the one before it is
  // still waiting. The walk runs from the post's acceptance to its miss.
  task automatic case_x7();
    logic [63:0] walks_before;
    logic [63:0] walks_after;
    int          arrived;
    int          accepted;
    int          walk_start;
    int          walk_cycles;
    int          live_chain;
    start_case();
    fill(450);
    repeat (150) send_post(store_key[$urandom_range(store_key.size() - 1, WINDOW)], 64'd0);
    while (expected.size() > 0) step();
    read_register(REG_WALKS, walks_before);
    live_chain = store_key.size() - WINDOW;
    send_post(NO_MATCH, ANY_PEER);
    walk_start = last_transfer;
    accepted   = headers_taken;
    arrived    = 0;
    while (expected.size() > 0) begin
      if ((cycle - walk_start) % 2 == 0) begin
        arrived = arrived + 1;
        if (!hdr_valid) offer_header(new_header());
      end
      step();
    end
    accepted    = headers_taken - accepted;
    walk_cycles = cycle - walk_start;
    while (hdr_valid) step();
    settle();
    read_register(REG_WALKS, walks_after);
    $display("CHAR X7 seed %0d %0.1f%% accepted, %0d of %0d headers in a walk of %0d cycles, %0d live chain entries, %0d link reads, OCCUPANCY exact %0d cycles after the last transfer",
             seed, 100.0 * accepted / arrived, accepted, arrived, walk_cycles, live_chain,
             walks_after - walks_before, settle_cycles);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "y8-tenth";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if      (test_case == "y8-tenth") case_y8(1'b0);
    else if (test_case == "y8-end")   case_y8(1'b1);
    else if (test_case == "x6")       case_x6();
    else if (test_case == "x7")       case_x7();
    else fail("unknown case");
    $display("CHAR PASS");
    $finish;
  end

endmodule
