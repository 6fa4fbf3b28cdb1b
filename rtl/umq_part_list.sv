// ============================================================================
// umq_part_list.sv : list engines, port arbiter and entry slots
// ============================================================================
module umq_part_list
  import umq_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_q,

  // Insertion queue head
  input  logic                          ins_valid,
  input  logic [KEY_BITS-1:0]           ins_key,
  input  logic [BUCKET_BITS-1:0]        ins_bucket,
  input  logic [SEQ_BITS-1:0]           ins_seq,
  input  logic [ENTRY_BITS-1:0]         ins_entry,
  output logic                          ins_pop,

  // Post queue head
  input  logic                          post_valid,
  input  logic                          post_wild,
  input  logic [KEY_BITS-1:0]           post_key,
  input  logic [KEY_BITS-1:0]           post_mask,
  input  logic [BUCKET_BITS-1:0]        post_bucket,
  input  logic [SEQ_BITS-1:0]           post_stamp,
  input  logic [SLOT_BITS-1:0]          post_slot,
  input  logic [2:0]                    post_ahead,
  output logic                          post_pop,
  output logic                          insert_done,

  // Decisions and releases, registered at the boundary
  input  logic                          dec_valid,
  input  logic                          dec_win,
  input  logic [SLOT_BITS-1:0]          dec_slot,
  input  logic                          rel_valid,
  input  logic [ENTRY_BITS-1:0]         rel_entry,

  // Renumbering: start, or give the offered entry a number
  input  logic                          renumber_valid,
  input  logic                          renumber_assign,
  input  logic [SEQ_BITS-1:0]           renumber_seq,

  // Answers
  output logic                          ans_valid,
  output logic [1:0]                    ans_kind,
  output logic [SLOT_BITS-1:0]          ans_slot,
  output logic [ENTRY_BITS-1:0]         ans_entry,
  output logic [SEQ_BITS-1:0]           ans_seq,
  output logic                          ans_alt_valid,
  output logic [ENTRY_BITS-1:0]         ans_alt_entry,
  output logic [SEQ_BITS-1:0]           ans_alt_seq,
  output logic [SLOT_BITS-1:0]          ans_dep_slot,

  // Entries back to the free set
  output logic                          free0_valid,
  output logic [ENTRY_BITS-1:0]         free0_entry,
  output logic                          free1_valid,
  output logic [ENTRY_BITS-1:0]         free1_entry,

  // Status
  output logic                          oldest_valid,
  output logic [SEQ_BITS-1:0]           oldest_seq,
  output logic                          walk_step,
  output logic                          init_done,
  output logic                          working,

  // Key SRAMs
  output logic [1:0]                    key_ce,
  output logic [1:0]                    key_we,
  output logic [1:0][7:0]               key_addr,
  output logic [1:0][KEY_BITS-1:0]      key_wdata,
  input  logic [1:0][KEY_BITS-1:0]      key_rdata,

  // Arrival-link SRAMs
  output logic [1:0]                    arrival_ce,
  output logic [1:0]                    arrival_we,
  output logic [1:0][7:0]               arrival_addr,
  output logic [1:0][33:0]              arrival_wdata,
  input  logic [1:0][33:0]              arrival_rdata,

  // Bucket-link SRAMs
  output logic [1:0]                    bucket_ce,
  output logic [1:0]                    bucket_we,
  output logic [1:0][7:0]               bucket_addr,
  output logic [1:0][31:0]              bucket_wdata,
  input  logic [1:0][31:0]              bucket_rdata,

  // Bucket-head SRAM
  output logic                          head_ce,
  output logic                          head_we,
  output logic [7:0]                    head_addr,
  output logic [31:0]                   head_wdata,
  input  logic [31:0]                   head_rdata
);

  // ==========================================================================
  // Word formats
  // ==========================================================================
  typedef struct packed {
    logic [8:0]  next;
    logic [15:0] seq;
    logic [7:0]  bucket;
    logic        zero;
  } arrival_word_t;

  typedef struct packed {
    logic [8:0]  next;
    logic        has_next;
    logic [21:0] zero;
  } bucket_word_t;

  typedef struct packed {
    logic [8:0]  first;
    logic [8:0]  last;
    logic        nonempty;
    logic [12:0] zero;
  } head_word_t;

  localparam int SLOTS         = 6;
  localparam int RESERVE_LIMIT = 4;
  localparam int BUFFER_DEPTH  = 4;
  localparam int FORCE_LEVEL   = BUFFER_DEPTH - 1;
  localparam int SMALL_DEPTH   = 2;
  localparam int PLACES        = 2;
  localparam int ENGINES       = 2;

  // Slot states
  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_HELD    = 3'd1;
  localparam logic [2:0] SLOT_UNLINK  = 3'd2;
  localparam logic [2:0] SLOT_WON     = 3'd3;
  localparam logic [2:0] SLOT_WRITTEN = 3'd4;
  localparam logic [2:0] SLOT_CLAIM   = 3'd5;

  // Read owners of the arrival and bucket ports
  localparam logic [1:0] OWNER_NONE     = 2'd0;
  localparam logic [1:0] OWNER_RENUMBER = 2'd1;
  localparam logic [1:0] OWNER_REFILL   = 2'd2;
  localparam logic [1:0] OWNER_PASS     = 2'd3;
  localparam logic [1:0] OWNER_ENGINE   = 2'd1;

  // Read owners of the head port
  localparam logic [2:0] OWNER_H_NONE   = 3'd0;
  localparam logic [2:0] OWNER_H_ENGINE = 3'd1;
  localparam logic [2:0] OWNER_H_INS    = 3'd2;
  localparam logic [2:0] OWNER_H_P1     = 3'd3;
  localparam logic [2:0] OWNER_H_P2     = 3'd4;
  localparam logic [2:0] OWNER_H_ENGINE1 = 3'd5;

  // Post engine states
  localparam logic [2:0] P2_IDLE   = 3'd0;
  localparam logic [2:0] P2_WSEL   = 3'd1;
  localparam logic [2:0] P2_WALK   = 3'd2;
  localparam logic [2:0] P2_WAIT   = 3'd3;
  localparam logic [2:0] P2_WCMP   = 3'd4;
  localparam logic [2:0] P2_HREQ   = 3'd5;
  localparam logic [2:0] P2_HDATA  = 3'd6;
  localparam logic [2:0] P2_WSTART = 3'd7;

  // Engine states
  localparam logic [2:0] EG_IDLE   = 3'd0;
  localparam logic [2:0] EG_HEAD   = 3'd1;
  localparam logic [2:0] EG_HDATA  = 3'd2;
  localparam logic [2:0] EG_WALK   = 3'd3;
  localparam logic [2:0] EG_XREAD  = 3'd4;
  localparam logic [2:0] EG_COMMIT = 3'd5;

  // Refill states
  localparam logic [1:0] RF_IDLE = 2'd0;
  localparam logic [1:0] RF_READ = 2'd1;
  localparam logic [1:0] RF_HOLD = 2'd2;

  function automatic logic older(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] stamp);
    logic [SEQ_BITS-1:0] age;
    age = stamp - seq;
    return age != '0 && !age[SEQ_BITS-1];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Chain behind the window
  logic                  chain_valid_q;
  logic [8:0]            chain_head_q;
  logic [8:0]            chain_end_q;
  logic [15:0]           chain_end_seq_q;
  logic [7:0]            chain_end_bucket_q;
  logic [9:0]            chain_live_q;

  // Dead map: matched chain entries that are not yet free
  logic [511:0]          dead_q;
  logic [9:0]            dead_count_q;

  // Initializer
  logic                  init_active_q;
  logic [7:0]            init_addr_q;

  // Insertion engine
  logic                  ins_read_q;
  logic                  ins_hold_q;
  logic [KEY_BITS-1:0]   ins_key_q;
  logic [7:0]            ins_bucket_q;
  logic [15:0]           ins_seq_q;
  logic [8:0]            ins_entry_q;
  head_word_t            ins_head_q;

  // Exact-post head lookup
  logic                  p1_read_q;
  logic                  p1_hold_q;
  logic [KEY_BITS-1:0]   p1_key_q;
  logic [7:0]            p1_bucket_q;
  logic [15:0]           p1_stamp_q;
  logic [SLOT_BITS-1:0]  p1_slot_q;
  head_word_t            p1_head_q;

  // Post engine
  logic [2:0]            p2_state_q;
  logic                  p2_wild_q;
  logic [KEY_BITS-1:0]   p2_key_q;
  logic [KEY_BITS-1:0]   p2_mask_q;
  logic [7:0]            p2_bucket_q;
  logic [15:0]           p2_stamp_q;
  logic [SLOT_BITS-1:0]  p2_slot_q;
  logic [2:0]            p2_wait_q;
  logic                  select_again_q;
  logic                  p2_wait_dec_q;
  logic [2:0]            p2_ahead_q;
  logic                  p2_search_ahead_q;
  logic                  p2_beyond_q;
  head_word_t            p2_head_q;

  // Window removal chosen a cycle ahead
  logic                  removal_pending_q;

  // Walk
  logic                  walk_active_q;
  logic                  walk_bucket_q;
  logic                  issue_valid_q;
  logic [8:0]            issue_addr_q;
  logic                  issue_copy_q;
  logic                  issue_end_q;
  logic [15:0]           issue_seq_q;
  logic [7:0]            issue_bucket_q;
  logic                  hold_valid_q;
  logic [8:0]            hold_addr_q;
  logic                  compare_valid_q;
  logic                  compare_tail_q;
  logic [8:0]            compare_entry_q;
  logic                  compare_match_q;
  logic                  compare_older_q;
  logic [15:0]           compare_seq_q;
  logic [7:0]            compare_bucket_q;
  logic                  compare_gone_q;
  logic                  compare_written_q;
  logic                  compare_reserved_q;
  logic [2:0]            compare_reserved_slot_q;
  logic [8:0]            compare_next_q;
  logic                  compare_has_next_q;
  logic                  compare_dead_q;
  logic                  compare_out_q;
  logic                  compare_keep_q;

  // Held entry kept by a walk (section 6.4)
  logic                  kx_valid_q;
  logic [2:0]            kx_slot_q;
  logic [8:0]            kx_entry_q;
  logic [15:0]           kx_seq_q;
  logic                  walk_abort_q;
  arrival_word_t         compare_word_q;
  logic                  walk_pred_valid_q;
  logic [8:0]            walk_pred_q;

  // Wildcard walk's chain predecessor and its take-out register
  logic                  issue_out;
  logic                  compare_out;
  logic                  wp_valid_q;
  logic [8:0]            wp_q;
  arrival_word_t         wp_word_q;
  logic                  wt_valid_q;
  logic [8:0]            wt_entry_q;
  logic [8:0]            wt_next_q;
  logic                  wt_pred_valid_q;
  logic [8:0]            wt_pred_q;
  arrival_word_t         wt_pred_word_q;

  // Slots
  logic [2:0]            slot_state_q    [SLOTS];
  logic [8:0]            slot_entry_q    [SLOTS];
  logic [SLOT_BITS-1:0]  slot_track_q    [SLOTS];
  logic                  slot_released_q [SLOTS];
  logic                  slot_removed_q  [SLOTS];
  logic                  slot_linked_q   [SLOTS];
  logic [7:0]            slot_bucket_q   [SLOTS];
  logic                  slot_claim_q    [SLOTS];
  logic [SLOT_BITS-1:0]  slot_owner_q    [SLOTS];
  logic                  slot_exact_q    [SLOTS];

  // Exact unlink request, built from the walk's words
  logic                  ur_valid_q;
  logic [2:0]            ur_slot_q;
  logic [8:0]            ur_entry_q;
  logic                  ur_pred_valid_q;
  logic [8:0]            ur_pred_q;
  logic                  ur_next_valid_q;
  logic [8:0]            ur_next_q;
  head_word_t            ur_head_q;
  logic [7:0]            ur_bucket_q;

  // Bucket-unlink engines for won entries
  logic [2:0]            eg_state_q      [ENGINES];
  logic [2:0]            eg_slot_q       [ENGINES];
  logic [8:0]            eg_entry_q      [ENGINES];
  logic [7:0]            eg_bucket_q     [ENGINES];
  head_word_t            eg_head_q       [ENGINES];
  logic [8:0]            eg_addr_q       [ENGINES];
  logic [ENGINES-1:0]    eg_read_q;
  logic [8:0]            eg_read_addr_q;
  logic                  eg_pred_valid_q [ENGINES];
  logic [8:0]            eg_pred_q       [ENGINES];
  logic                  eg_run_valid_q  [ENGINES];
  logic [8:0]            eg_run_q        [ENGINES];
  logic                  eg_next_valid_q [ENGINES];
  logic [8:0]            eg_next_q       [ENGINES];

  // Refill at the chain head
  logic [1:0]            rf_state_q;
  logic                  rf_seen_q;
  logic [8:0]            rf_entry_q;
  logic                  rf_a_want_q;
  logic                  rf_k_want_q;
  logic                  rf_a_have_q;
  logic                  rf_k_have_q;
  arrival_word_t         rf_word_q;
  logic [KEY_BITS-1:0]   rf_key_q;

  // Background pass along the chain
  logic                  ps_active_q;
  logic                  ps_addr_valid_q;
  logic [8:0]            ps_addr_q;
  logic                  ps_read_q;
  logic                  ps_data_valid_q;
  logic [8:0]            ps_data_entry_q;
  arrival_word_t         ps_data_word_q;
  logic                  ps_pred_valid_q;
  logic [8:0]            ps_pred_q;
  arrival_word_t         ps_pred_word_q;
  logic                  ps_take_valid_q;
  logic [8:0]            ps_take_entry_q;
  logic [8:0]            ps_take_next_q;

  // Retire places for entries taken out of the chain with no slot
  logic [PLACES-1:0]     place_valid_q;
  logic [8:0]            place_entry_q [PLACES];

  // Renumbering
  logic                  rn_active_q;
  logic                  rn_in_chain_q;
  logic [3:0]            rn_pos_q;
  logic [8:0]            rn_entry_q;
  arrival_word_t         rn_word_q;
  logic                  rn_want_q;
  logic [8:0]            rn_addr_q;
  logic                  rn_read_q;
  arrival_word_t         rn_end_word_q;
  logic                  rn_offer_window_q;
  logic                  rn_none_q;
  logic                  rn_from_end_q;
  logic                  rn_offer_held_q;
  logic                  rn_asked_q;
  logic                  rn_held_q;
  logic                  rn_fetch_end_q;
  logic [8:0]            rn_next_entry_q;
  arrival_word_t         rn_next_word_q;

  // Port owners of the read issued at the last edge
  logic [1:0][1:0]       a_owner_q;
  logic [1:0]            k_refill_q;
  logic [2:0]            h_owner_q;
  logic [1:0][7:0]       a_read_addr_q;
  logic [1:0][7:0]       b_read_addr_q;
  logic [1:0][7:0]       k_read_addr_q;
  logic [7:0]            h_read_addr_q;

  // Bucket-head cache
  localparam int HEAD_CACHE = 4;

  logic [HEAD_CACHE-1:0] hc_valid_q;
  logic [7:0]            hc_bucket_q [HEAD_CACHE];
  logic [31:0]           hc_word_q   [HEAD_CACHE];
  logic [1:0]            hc_next_q;
  logic                  h_from_cache_q;
  logic [31:0]           h_cache_data_q;
  logic [2:0]            h_request_owner;
  logic                  h_cache_hit;
  logic                  h_grant;
  logic                  h_use_port;
  logic [255:0]          bucket_used_q;

  // ==========================================================================
  // Write buffers
  // ==========================================================================
  logic [1:0]            a_push0_valid, a_push1_valid;
  logic [1:0][7:0]       a_push0_addr,  a_push1_addr;
  logic [1:0][33:0]      a_push0_data,  a_push1_data;
  logic [1:0]            b_push0_valid, b_push1_valid;
  logic [1:0][7:0]       b_push0_addr,  b_push1_addr;
  logic [1:0][31:0]      b_push0_data,  b_push1_data;
  logic [1:0]            k_push_valid;
  logic [1:0][7:0]       k_push_addr;
  logic [1:0][63:0]      k_push_data;
  logic                  h_push_valid;
  logic [7:0]            h_push_addr;
  logic [31:0]           h_push_data;

  logic [1:0]            a_pop, b_pop, k_pop;
  logic                  h_pop;
  logic [1:0]            a_head_valid, b_head_valid, k_head_valid;
  logic                  h_head_valid;
  logic [1:0][7:0]       a_head_addr, b_head_addr, k_head_addr;
  logic [7:0]            h_head_addr;
  logic [1:0][33:0]      a_head_data;
  logic [1:0][31:0]      b_head_data;
  logic [1:0][63:0]      k_head_data;
  logic [31:0]           h_head_data;
  logic [1:0][2:0]       a_count, b_count, k_count;
  logic [2:0]            h_count;
  logic [1:0]            a_hit, b_hit, k_hit;
  logic                  h_hit;
  logic [1:0][33:0]      a_hit_data;
  logic [1:0][31:0]      b_hit_data;
  logic [1:0][63:0]      k_hit_data;
  logic [31:0]           h_hit_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_buffers
    umq_part_wbuf #(.WIDTH(34), .DEPTH(BUFFER_DEPTH)) u_arrival_buffer (
      .clk         (clk),
      .rst_q       (rst_q),
      .push0_valid (a_push0_valid[bank]),
      .push0_addr  (a_push0_addr[bank]),
      .push0_data  (a_push0_data[bank]),
      .push1_valid (a_push1_valid[bank]),
      .push1_addr  (a_push1_addr[bank]),
      .push1_data  (a_push1_data[bank]),
      .pop         (a_pop[bank]),
      .head_valid  (a_head_valid[bank]),
      .head_addr   (a_head_addr[bank]),
      .head_data   (a_head_data[bank]),
      .count       (a_count[bank]),
      .lookup_addr (a_read_addr_q[bank]),
      .lookup_hit  (a_hit[bank]),
      .lookup_data (a_hit_data[bank])
    );

    umq_part_wbuf #(.WIDTH(32), .DEPTH(BUFFER_DEPTH)) u_bucket_buffer (
      .clk         (clk),
      .rst_q       (rst_q),
      .push0_valid (b_push0_valid[bank]),
      .push0_addr  (b_push0_addr[bank]),
      .push0_data  (b_push0_data[bank]),
      .push1_valid (b_push1_valid[bank]),
      .push1_addr  (b_push1_addr[bank]),
      .push1_data  (b_push1_data[bank]),
      .pop         (b_pop[bank]),
      .head_valid  (b_head_valid[bank]),
      .head_addr   (b_head_addr[bank]),
      .head_data   (b_head_data[bank]),
      .count       (b_count[bank]),
      .lookup_addr (b_read_addr_q[bank]),
      .lookup_hit  (b_hit[bank]),
      .lookup_data (b_hit_data[bank])
    );

    umq_part_wbuf #(.WIDTH(64), .DEPTH(SMALL_DEPTH)) u_key_buffer (
      .clk         (clk),
      .rst_q       (rst_q),
      .push0_valid (k_push_valid[bank]),
      .push0_addr  (k_push_addr[bank]),
      .push0_data  (k_push_data[bank]),
      .push1_valid (1'b0),
      .push1_addr  ('0),
      .push1_data  ('0),
      .pop         (k_pop[bank]),
      .head_valid  (k_head_valid[bank]),
      .head_addr   (k_head_addr[bank]),
      .head_data   (k_head_data[bank]),
      .count       (k_count[bank]),
      .lookup_addr (k_read_addr_q[bank]),
      .lookup_hit  (k_hit[bank]),
      .lookup_data (k_hit_data[bank])
    );
  end

  umq_part_wbuf #(.WIDTH(32), .DEPTH(SMALL_DEPTH)) u_head_buffer (
    .clk         (clk),
    .rst_q       (rst_q),
    .push0_valid (h_push_valid),
    .push0_addr  (h_push_addr),
    .push0_data  (h_push_data),
    .push1_valid (1'b0),
    .push1_addr  ('0),
    .push1_data  ('0),
    .pop         (h_pop),
    .head_valid  (h_head_valid),
    .head_addr   (h_head_addr),
    .head_data   (h_head_data),
    .count       (h_count),
    .lookup_addr (h_read_addr_q),
    .lookup_hit  (h_hit),
    .lookup_data (h_hit_data)
  );

  // bypass 1
  logic [1:0][33:0] a_data;
  logic [1:0][31:0] b_data;
  logic [1:0][63:0] k_data;
  head_word_t       h_data;
  logic             emptied_q;
  logic [7:0]       emptied_bucket_q;

  // Zero fields are forced, so that no held copy keeps them in flops
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [33:0] arrival_word;
      logic [31:0] bucket_word;
      arrival_word       = a_hit[bank] ? a_hit_data[bank] : arrival_rdata[bank];
      arrival_word[0]    = 1'b0;
      bucket_word        = b_hit[bank] ? b_hit_data[bank] : bucket_rdata[bank];
      bucket_word[21:0]  = '0;
      a_data[bank]       = arrival_word;
      b_data[bank]       = bucket_word;
      k_data[bank]       = k_hit[bank] ? k_hit_data[bank] : key_rdata[bank];
    end
    // bypass 5: head reads are issued only for buckets in use, so the map
    // bit can clear between issue and data only by an unlink that empties
    // the bucket in the issue cycle and writes no head word (bypass 7). A
    // register of that bucket stands in for the map lookup.
    if (h_from_cache_q) begin
      h_data = h_cache_data_q;
    end else if (emptied_q && emptied_bucket_q == h_read_addr_q) begin
      h_data = '0;
    end else begin
      h_data = h_hit ? h_hit_data : head_rdata;
    end
    h_data.zero = '0;
  end

  // A copy of a word follows every later write to that word (bypass 3). The
  // writes are listed by commit source, with addresses and data from flops.
  localparam int ARRIVAL_WRITES = 4;
  localparam int BUCKET_WRITES  = 4;
  localparam int HEAD_WRITES    = 3;

  logic [ARRIVAL_WRITES-1:0]       aw_go;
  logic [ARRIVAL_WRITES-1:0][8:0]  aw_entry;
  logic [ARRIVAL_WRITES-1:0][33:0] aw_data;
  logic [BUCKET_WRITES-1:0]        bw_go;
  logic [BUCKET_WRITES-1:0][8:0]   bw_entry;
  logic [BUCKET_WRITES-1:0][31:0]  bw_data;
  logic [HEAD_WRITES-1:0]          hw_go;
  logic [HEAD_WRITES-1:0][7:0]     hw_bucket;
  logic [HEAD_WRITES-1:0][31:0]    hw_data;

  // Writes of the cycle's one commit (stall 5): one arrival word, the
  // insertion's two bucket words or an unlink's one, and one head word.
  // Copies compare against these only.
  logic        cw_a_valid, cw_b0_valid, cw_b1_valid, cw_h_valid, cw_h_held;
  logic [8:0]  cw_a_entry, cw_b0_entry, cw_b1_entry;
  logic [7:0]  cw_h_bucket;
  logic [33:0] cw_a_data;
  logic [31:0] cw_b0_data, cw_b1_data, cw_h_data;

  function automatic logic [33:0] snoop_arrival(input logic [8:0] entry, input logic [33:0] current,
                                                input logic go, input logic [8:0] write_entry,
                                                input logic [33:0] data);
    return (go && write_entry == entry) ? data : current;
  endfunction

  function automatic logic [31:0] snoop_bucket(input logic [8:0] entry, input logic [31:0] current,
                                               input logic go0, input logic [8:0] entry0,
                                               input logic [31:0] data0,
                                               input logic go1, input logic [8:0] entry1,
                                               input logic [31:0] data1);
    logic [31:0] result;
    result = current;
    if (go0 && entry0 == entry) result = data0;
    if (go1 && entry1 == entry) result = data1;
    return result;
  endfunction

  function automatic logic [31:0] snoop_head(input logic [7:0] bucket, input logic [31:0] current,
                                             input logic go, input logic [7:0] write_bucket,
                                             input logic [31:0] data);
    return (go && write_bucket == bucket) ? data : current;
  endfunction

  // Bucket unlink committed in this cycle, for held predecessors (bypass 6)
  logic       unlink_go;
  logic [8:0] unlink_entry;
  logic       unlink_pred_valid;
  logic [8:0] unlink_pred;

  function automatic logic [9:0] follow_pred(input logic valid, input logic [8:0] pred,
                                             input logic go, input logic [8:0] entry,
                                             input logic go_valid, input logic [8:0] go_pred);
    if (valid && go && pred == entry) return {go_valid, go_pred};
    return {valid, pred};
  endfunction

  // ==========================================================================
  // Slot lookups
  // ==========================================================================
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] slot_claimed;
  logic [SLOTS-1:0] slot_gone;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_deciding;
  logic [SLOTS-1:0] slot_removed;
  logic [SLOTS-1:0] slot_deciding_win;
  logic [SLOTS-1:0] slot_reserved_next;
  logic [3:0]       free_slot_count;
  logic [3:0]       held_count;
  logic [2:0]       first_free_slot;
  logic [SLOTS*ENTRY_BITS-1:0] slot_entries;

  // A held slot may carry a claim of a later post that takes the entry if
  // the holder loses. A claim slot takes its entry for its owner if the
  // post in its track field wins. Both follow the decision of their track
  // field (bypass 4).
  always_comb begin
    free_slot_count = '0;
    held_count      = '0;
    first_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      slot_free[s]          = slot_state_q[s] == SLOT_FREE;
      slot_held[s]          = slot_state_q[s] == SLOT_HELD;
      slot_pending[s]       = slot_held[s] || slot_state_q[s] == SLOT_CLAIM;
      slot_claimed[s]       = (slot_held[s] && slot_claim_q[s]) || slot_state_q[s] == SLOT_CLAIM;
      slot_written[s]       = slot_state_q[s] == SLOT_WRITTEN;
      slot_gone[s]          = !slot_free[s] && !slot_pending[s];
      slot_removed[s]       = slot_removed_q[s];
      slot_deciding[s]      = dec_valid && slot_pending[s] && slot_track_q[s] == dec_slot;
      slot_deciding_win[s]  = slot_deciding[s]
                           && (slot_held[s] ? dec_win || (slot_claim_q[s] && slot_exact_q[s])
                                            : dec_win && slot_exact_q[s]);
      slot_reserved_next[s] = (slot_held[s] && (!slot_deciding[s]
                                                || (!dec_win && slot_claim_q[s] && !slot_exact_q[s])))
                           || (slot_state_q[s] == SLOT_CLAIM
                               && (!slot_deciding[s] || (dec_win && !slot_exact_q[s])));
      if (slot_free[s]) begin
        first_free_slot = 3'(s);
      end
      slot_entries[s*ENTRY_BITS +: ENTRY_BITS] = slot_entry_q[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_slot_count = free_slot_count + 4'(slot_free[s]);
      held_count      = held_count + 4'(slot_pending[s]);
    end
  end

  function automatic logic entry_in(input logic [8:0] entry, input logic [SLOTS-1:0] which,
                                    input logic [SLOTS*ENTRY_BITS-1:0] entries);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (which[s] && entries[s*ENTRY_BITS +: ENTRY_BITS] == entry) result = 1'b1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Window
  // ==========================================================================
  logic                  window_append_valid;
  logic [KEY_BITS-1:0]   window_append_key;
  logic [15:0]           window_append_seq;
  logic [8:0]            window_append_entry;
  logic [7:0]            window_append_bucket;
  logic                  window_remove_valid;
  logic [8:0]            window_remove_entry;
  logic                  window_renumber;
  logic                  search_valid;
  logic                  search_now;
  logic                  search_take;
  logic                  search_chain;
  logic                  search_early;
  logic                  search_retry;
  logic                  search_decided;
  logic [KEY_BITS-1:0]   search_key;
  logic [KEY_BITS-1:0]   search_mask;
  logic [15:0]           search_stamp;
  logic [2:0]            pick_found;
  logic [2:0][8:0]       pick_entry;
  logic [2:0][15:0]      pick_seq;
  logic [2:0][7:0]       pick_bucket;
  logic [2:0]            pick_gone;
  logic [2:0]            pick_pending;
  logic [2:0][2:0]       pick_slot;
  logic [SLOTS-1:0]      claim_now;
  logic                  allocate;
  logic [2:0]            allocate_state;
  logic [8:0]            allocate_entry;
  logic [7:0]            allocate_bucket;
  logic                  window_empty;
  logic                  window_full;
  logic                  window_almost_full;
  logic [8:0]            window_lookup_entry;
  logic                  window_lookup_hit;
  logic [15:0]           window_lookup_seq;
  logic [7:0]            window_lookup_bucket;
  logic [SLOTS-1:0]      slot_in_window;
  logic [WINDOW_DEPTH-1:0] place_valid;
  logic [8:0]            place_entry [WINDOW_DEPTH];
  logic [15:0]           place_seq   [WINDOW_DEPTH];

  umq_part_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .SLOTS        (SLOTS)
  ) u_window (
    .clk               (clk),
    .rst_q             (rst_q),
    .append_valid      (window_append_valid),
    .append_key        (window_append_key),
    .append_seq        (window_append_seq),
    .append_entry      (window_append_entry),
    .append_bucket     (window_append_bucket),
    .remove_valid      (window_remove_valid),
    .remove_entry      (window_remove_entry),
    .renumber_valid    (window_renumber),
    .renumber_entry    (rn_entry_q),
    .renumber_seq      (renumber_seq),
    .search_valid      (search_now),
    .search_key        (search_key),
    .search_mask       (search_mask),
    .search_stamp      (search_stamp),
    .select_again      (select_again_q),
    .slot_entry        (slot_entries),
    .excluded_valid    (slot_deciding_win | (slot_gone & ~slot_removed)),
    .pending_valid     (slot_pending),
    .gone_valid        (slot_gone),
    .pick_found        (pick_found),
    .pick_entry        (pick_entry),
    .pick_seq          (pick_seq),
    .pick_bucket       (pick_bucket),
    .pick_gone         (pick_gone),
    .pick_pending      (pick_pending),
    .pick_slot         (pick_slot),
    .lookup_entry      (window_lookup_entry),
    .lookup_hit        (window_lookup_hit),
    .lookup_seq        (window_lookup_seq),
    .lookup_bucket     (window_lookup_bucket),
    .slot_here         (slot_in_window),
    .place_valid       (place_valid),
    .place_entry       (place_entry),
    .place_seq         (place_seq),
    .empty             (window_empty),
    .full              (window_full),
    .almost_full       (window_almost_full)
  );

  // The window covers the list while no live entry is in the chain
  logic window_covers;

  assign window_covers = chain_live_q == '0;

  // ==========================================================================
  // Dead-bit selections, each from a registered address
  // ==========================================================================
  logic dead_walk;
  logic dead_head;
  logic dead_pass;
  logic dead_renumber;
  logic dead_engine;

  // Renumbering shares the pass's data register, since the pass is idle
  // while the top renumbers. The engines read one at a time and share the
  // register of the granted read address.
  assign dead_walk     = dead_q[issue_addr_q];
  assign dead_head     = dead_q[chain_head_q];
  assign dead_pass     = dead_q[ps_data_entry_q];
  assign dead_engine   = dead_q[eg_read_addr_q];
  assign dead_renumber = dead_pass;

  // ==========================================================================
  // Walk: compare stage, one cycle behind the read
  // ==========================================================================
  // Key and stamp are compared as the data arrives and only the results are
  // registered, which keeps the stop decision short: it gates the next read.
  logic       compare_match;
  logic       compare_older;
  logic       compare_gone;
  logic       compare_reserved;
  logic [2:0] compare_reserved_slot;
  logic       compare_eligible;
  logic       compare_stop;
  logic       compare_hold;
  logic       issue_gone;
  logic       issue_written;
  logic       issue_reserved;
  logic [2:0] issue_reserved_slot;
  logic       issue_keep;

  // A dead entry without a slot has left its bucket list. A walk reaches
  // it only through a word read before the unlink was written, and
  // must not take it as predecessor.
  always_comb begin
    issue_gone          = entry_in(issue_addr_q, slot_gone | slot_deciding_win, slot_entries) || dead_walk;
    issue_written       = entry_in(issue_addr_q, slot_written, slot_entries)
                       || (unlink_go && unlink_entry == issue_addr_q)
                       || (dead_walk && !entry_in(issue_addr_q, ~slot_free, slot_entries));
    issue_reserved      = 1'b0;
    issue_reserved_slot = '0;
    issue_keep          = 1'b0;
    // bypass 4
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_reserved_next[s] && slot_entry_q[s] == issue_addr_q) begin
        issue_reserved      = 1'b1;
        issue_reserved_slot = 3'(s);
        issue_keep          = slot_held[s] && !slot_claim_q[s] && !slot_deciding[s];
      end
    end
  end

  // A matched or dead entry is never eligible and never stops the walk. The
  // first eligible entry held with no claim is kept and passed (section 6.4).
  logic compare_keep;

  always_comb begin
    compare_older         = compare_older_q;
    compare_match         = compare_match_q;
    compare_gone          = compare_gone_q;
    compare_reserved      = compare_reserved_q;
    compare_reserved_slot = compare_reserved_slot_q;
    compare_eligible = compare_valid_q && compare_match && compare_older && !compare_gone;
    compare_keep     = compare_eligible && compare_keep_q && !kx_valid_q && !walk_abort_q
                    && !slot_claim_q[compare_reserved_slot_q];
    compare_stop     = compare_valid_q && ((compare_eligible && !compare_keep)
                                           || (!compare_older && !compare_gone) || compare_tail_q);
  end

  // ==========================================================================
  // Walk: link loop
  // ==========================================================================
  // The link word read at one edge is the address at the next. Only the bank
  // mux, the bypass mux and the port select sit between SRAM output and pins.
  logic          walk_start;
  logic [8:0]    walk_start_addr;
  logic          walk_start_bucket;

  arrival_word_t walk_a;
  bucket_word_t  walk_b;
  logic [63:0]   walk_k;
  logic [8:0]    walk_next;
  logic          walk_at_tail;
  logic          walk_continue;
  logic          walk_bucket;
  logic          candidate_valid;
  logic [8:0]    candidate_addr;
  logic          walk_blocked;
  logic          walk_go;
  logic [15:0]   walk_seq;
  logic [7:0]    walk_entry_bucket;
  logic [1:0]    force_a, force_b, force_k;
  logic          force_h;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      force_a[bank] = a_count[bank] >= 3'(FORCE_LEVEL);
      force_b[bank] = b_count[bank] >= 3'(FORCE_LEVEL);
      force_k[bank] = k_count[bank] >= 3'(SMALL_DEPTH);
    end
    force_h = h_count >= 3'(SMALL_DEPTH);
  end

  // The chain end is found from the issue cycle's compare (bypass 2), since
  // its arrival word lives in the chain-end register
  always_comb begin
    walk_a       = a_data[issue_addr_q[8]];
    walk_b       = b_data[issue_addr_q[8]];
    walk_k       = k_data[issue_addr_q[8]];
    walk_next    = walk_bucket_q ? walk_b.next : walk_a.next;
    walk_at_tail = walk_bucket_q ? !walk_b.has_next : issue_end_q;

    walk_continue = walk_active_q && !compare_stop && !walk_abort_q;
    walk_bucket   = walk_start ? walk_start_bucket : walk_bucket_q;
    if (walk_start) begin
      candidate_valid = 1'b1;
      candidate_addr  = walk_start_addr;
    end else if (issue_valid_q) begin
      candidate_valid = walk_continue && !walk_at_tail;
      candidate_addr  = walk_next;
    end else begin
      candidate_valid = walk_continue && hold_valid_q;
      candidate_addr  = hold_addr_q;
    end

    // stall 2
    walk_blocked = force_k[candidate_addr[8]] || force_a[candidate_addr[8]]
                || (walk_bucket && force_b[candidate_addr[8]]);
    walk_go      = candidate_valid && !walk_blocked;

    walk_seq          = issue_copy_q ? issue_seq_q : walk_a.seq;
    walk_entry_bucket = issue_copy_q ? issue_bucket_q : walk_a.bucket;
  end

  // Sequence source chosen in the issue cycle: window copy, chain-end
  // register or the arriving word (bypass 2)
  logic window_lookup_end;

  assign window_lookup_entry = candidate_addr;
  assign window_lookup_end   = chain_valid_q && candidate_addr == chain_end_q;

  logic                  post_ready;
  logic                  p1_found;
  head_word_t            p1_word;
  logic                  p1_free;
  logic                  p1_request;
  logic                  p2_take_wild;
  logic                  p2_take_exact;
  logic                  p2_ready;
  logic                  p2_next_idle;
  logic                  sel_answer;
  logic                  sel_allocate;
  logic                  sel_next_idle;
  logic                  exact_ready;
  logic                  exact_answer;
  logic [2:0]            p2_state_d;
  logic                  p2_h_request;
  logic                  answer;
  logic [1:0]            answer_kind;
  logic [8:0]            answer_entry;
  logic [15:0]           answer_seq;
  logic                  wait_start;
  logic [2:0]            wait_slot;
  logic                  wait_resolved;
  logic                  h_grant_p1;
  logic                  h_grant_p2;
  logic                  h_grant_ins;

  // stall 1
  assign post_ready    = post_valid && post_ahead == '0;

  // An exact post starts its walk from the held head word, or from the
  // word as it arrives, also in the cycle in which the last walk stops. The
  // head read is then on the walk's start address like a link read. A head
  // write in the arrival cycle can only come from a younger insertion or
  // from an unlink, whose entry the walk skips, and the held copy follows it.
  assign p1_found = p1_hold_q || p1_read_q;
  assign p1_word  = p1_read_q ? h_data : p1_head_q;

  assign p2_h_request  = p2_state_q == P2_HREQ;
  // stall 9: a wait ends with the next decision
  assign wait_resolved = slot_state_q[p2_wait_q] != SLOT_HELD || p2_wait_dec_q;

  // Window searches, decoded from registers only. An entry that waits for
  // its removal is excluded, and the registered results move with every
  // removal, so the select finds its positions.
  // stall 10
  assign search_take    = p2_state_q == P2_IDLE && !p1_hold_q && !p1_read_q && post_valid && post_wild
                       && free_slot_count >= 4'd2 && held_count < 4'(RESERVE_LIMIT);
  assign search_retry   = p2_state_q == P2_WCMP && p2_ahead_q == '0 && free_slot_count != '0
                       && held_count < 4'(RESERVE_LIMIT);
  assign search_decided = p2_state_q == P2_WAIT && p2_wild_q && dec_valid
                       && free_slot_count != '0 && held_count < 4'(RESERVE_LIMIT);
  assign search_now     = search_take || search_retry || search_decided || search_early;

  // The search operands and the compare register enable depend on registers
  // only, because the window compare is the longest path of the partition.
  // The operand select is decoded a cycle ahead from the engine's next
  // state, because it drives every bit of the window compare.
  logic search_held_q;

  assign search_key   = search_held_q ? p2_key_q : post_key;
  assign search_mask  = search_held_q ? p2_mask_q : post_mask;
  assign search_stamp = search_held_q ? p2_stamp_q : post_stamp;

  // A wildcard behind a post that answers in this cycle is searched at once
  // (search_chain)
  assign search_early   = post_valid && post_wild && !p1_read_q && !p1_hold_q
                       && (p2_state_q == P2_WSEL
                        || (p2_state_q == P2_WALK && compare_valid_q));

  // Exact unlink request of this cycle's stop
  logic ur_busy;
  logic ur_commit;
  logic exact_stop;

  logic stop_blocked;
  logic select_stay;
  logic rf_window_append;

  assign ur_busy      = ur_valid_q && !ur_commit;
  assign stop_blocked = ur_busy && compare_eligible && !compare_reserved && !p2_wild_q && !walk_abort_q;

  // Select of section 6.3 on the first three eligible window entries, each
  // with the decision of this cycle applied to its slot (bypass 4). A
  // claimed entry turns into a hold of its owner when the claim holds.
  logic [2:0]                 pick_deciding;
  logic [2:0]                 pick_convert;
  logic [2:0]                 pick_out;
  logic [2:0]                 pick_free;
  logic [2:0]                 pick_held;
  logic [2:0][SLOT_BITS-1:0]  pick_holder;
  logic                       a_known;
  logic                       a_found;
  logic [1:0]                 a_index;
  logic                       b_known;
  logic                       b_found;
  logic [1:0]                 b_index;
  logic                       either_none;
  logic [8:0]                 answer_alt_entry;
  logic [15:0]                answer_alt_seq;
  logic                       answer_alt_valid;
  logic [SLOT_BITS-1:0]       answer_dep;
  logic [SLOT_BITS-1:0]       allocate_track;
  logic [SLOT_BITS-1:0]       allocate_owner;

  // Held entry kept by the walk, with the decision of this cycle applied
  // (bypass 4)
  logic       kx_load;
  logic [2:0] kx_slot;
  logic       kx_here;
  logic       kx_lost;
  logic       kx_live;

  always_comb begin
    kx_slot = kx_valid_q ? kx_slot_q : compare_reserved_slot_q;
    kx_here = kx_valid_q || (p2_state_q == P2_WALK && compare_keep);
    kx_lost = kx_here && slot_deciding[kx_slot] && !dec_win;
    kx_live = kx_here && !slot_deciding[kx_slot];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [2:0] s;
      logic       held_state;
      s                = pick_slot[k];
      held_state       = slot_state_q[s] == SLOT_HELD;
      pick_deciding[k] = pick_pending[k] && slot_deciding[s];
      pick_convert[k]  = pick_deciding[k] && !slot_exact_q[s]
                      && (held_state ? !dec_win && slot_claim_q[s] : dec_win);
      pick_out[k]      = pick_gone[k] || (pick_pending[k] && slot_deciding_win[s]);
      pick_free[k]     = !pick_pending[k]
                      || (pick_deciding[k] && !dec_win && !(held_state && slot_claim_q[s]));
      pick_held[k]     = pick_pending[k] && !pick_out[k]
                      && (pick_convert[k] || (!pick_deciding[k] && held_state && !slot_claim_q[s]));
      pick_holder[k]   = pick_convert[k] ? slot_owner_q[s] : slot_track_q[s];
    end

    // A: first pick not under unlink. B: the next one after it.
    a_known = 1'b0;
    a_found = 1'b0;
    a_index = '0;
    for (int k = 2; k >= 0; k--) begin
      if (pick_found[k] && !pick_out[k]) begin
        a_found = 1'b1;
        a_index = 2'(k);
      end
    end
    a_known = a_found || !pick_found[2];
    b_found = 1'b0;
    b_index = '0;
    for (int k = 2; k >= 0; k--) begin
      if (2'(k) > a_index && pick_found[k] && !pick_out[k]) begin
        b_found = 1'b1;
        b_index = 2'(k);
      end
    end
    b_known = b_found || !pick_found[2];
  end

  assign either_none = !p2_beyond_q && !p2_search_ahead_q;

  always_comb begin
    answer            = 1'b0;
    answer_kind       = ANS_NONE;
    answer_entry      = '0;
    answer_seq        = '0;
    allocate          = 1'b0;
    allocate_state    = SLOT_UNLINK;
    allocate_entry    = '0;
    allocate_bucket   = '0;
    allocate_track    = p2_slot_q;
    allocate_owner    = p2_slot_q;
    answer_alt_valid  = 1'b0;
    answer_alt_entry  = '0;
    answer_alt_seq    = '0;
    answer_dep        = '0;
    claim_now         = '0;
    wait_start        = 1'b0;
    wait_slot         = '0;
    walk_start        = 1'b0;
    walk_start_addr   = '0;
    walk_start_bucket = 1'b0;
    kx_load           = 1'b0;
    search_valid      = 1'b0;
    p2_take_wild      = 1'b0;
    p2_take_exact     = 1'b0;
    p2_next_idle      = 1'b0;
    sel_answer        = 1'b0;
    sel_allocate      = 1'b0;
    sel_next_idle     = 1'b0;
    exact_stop        = 1'b0;
    select_stay       = 1'b0;
    p2_state_d        = p2_state_q;

    case (p2_state_q)
      P2_WSEL: begin
        if (!a_known) begin
          p2_state_d = P2_WCMP;
        end else if (a_found && pick_free[a_index]) begin
          sel_answer      = 1'b1;
          answer_kind     = ANS_CANDIDATE;
          answer_entry    = pick_entry[a_index];
          answer_seq      = pick_seq[a_index];
          sel_allocate    = 1'b1;
          allocate_state  = SLOT_HELD;
          allocate_entry  = pick_entry[a_index];
          allocate_bucket = pick_bucket[a_index];
          sel_next_idle   = 1'b1;
        end else if (a_found && pick_held[a_index] && b_known
                     && (b_found ? pick_free[b_index] : either_none)) begin
          sel_answer       = 1'b1;
          answer_kind      = ANS_EITHER;
          answer_entry     = pick_entry[a_index];
          answer_seq       = pick_seq[a_index];
          answer_alt_valid = b_found;
          answer_alt_entry = pick_entry[b_index];
          answer_alt_seq   = pick_seq[b_index];
          answer_dep       = pick_holder[a_index];
          claim_now        = SLOTS'(1) << pick_slot[a_index];
          sel_allocate     = b_found;
          allocate_state   = SLOT_CLAIM;
          allocate_entry   = pick_entry[b_index];
          allocate_bucket  = pick_bucket[b_index];
          allocate_track   = pick_holder[a_index];
          sel_next_idle    = 1'b1;
        end else if (a_found && pick_held[a_index] && !b_known) begin
          p2_state_d = P2_WCMP;
        end else if (a_found && pick_held[a_index] && !b_found && p2_beyond_q && !p2_search_ahead_q
                     && !rf_seen_q && !rf_window_append) begin
          // walk beyond the window keeping X1 (section 6.4)
          kx_load    = 1'b1;
          p2_state_d = P2_WSTART;
        end else if (a_found) begin
          // stall 9: the select is made again in the next cycle on the same
          // compare, keeping nothing, so that it meets the decision that
          // settles the claim. An entry appended by the refill since the
          // compare can only matter when no second entry was found.
          select_stay = !(!b_found && (rf_window_append || rf_seen_q));
          p2_state_d  = select_stay ? P2_WSEL : P2_WCMP;
        end else if (p2_search_ahead_q) begin
          p2_state_d = P2_WCMP;
        end else if (p2_beyond_q && (rf_seen_q || rf_window_append)) begin
          // stall 3
          p2_state_d = P2_WCMP;
        end else if (p2_beyond_q) begin
          p2_state_d = P2_WSTART;
        end else begin
          sel_answer   = 1'b1;
          answer_kind  = ANS_NONE;
          sel_next_idle = 1'b1;
        end
      end

      // A walk beyond the window starts a cycle after the select, which
      // keeps the window select off the SRAM address pins. It starts from
      // the chain head as it stands now, since the last walk's take-out may
      // have moved it off a dead entry since the compare.
      P2_WSTART: begin
        if (kx_lost) begin
          wait_start = 1'b1;
          wait_slot  = kx_slot;
          p2_state_d = P2_WAIT;
        end else if (!chain_valid_q) begin
          // The refill dropped the last chain entry, found dead, since the
          // select
          answer       = 1'b1;
          answer_kind  = kx_live ? ANS_EITHER : ANS_NONE;
          answer_entry = kx_entry_q;
          answer_seq   = kx_seq_q;
          answer_dep   = slot_track_q[kx_slot];
          claim_now    = kx_live ? SLOTS'(1) << kx_slot : '0;
          p2_next_idle = 1'b1;
        end else begin
          walk_start        = 1'b1;
          walk_start_addr   = chain_head_q;
          walk_start_bucket = 1'b0;
          p2_state_d        = P2_WALK;
        end
      end

      // An exact stop waits while the last unlink request is not committed
      // A kept entry freed by its post's loss ends the walk, and the post
      // searches again. A kept entry won by its post is forgotten.
      P2_WALK: begin
        if (kx_lost) begin
          wait_start = 1'b1;
          wait_slot  = kx_slot;
          p2_state_d = P2_WAIT;
        end else if (compare_stop && !stop_blocked) begin
          if (compare_keep || (kx_live && !(compare_eligible && compare_reserved))) begin
            answer           = kx_live;
            answer_kind      = ANS_EITHER;
            answer_entry     = kx_valid_q ? kx_entry_q : compare_entry_q;
            answer_seq       = kx_valid_q ? kx_seq_q : compare_seq_q;
            answer_alt_valid = compare_eligible && !compare_keep;
            answer_alt_entry = compare_entry_q;
            answer_alt_seq   = compare_seq_q;
            answer_dep       = slot_track_q[kx_slot];
            claim_now        = kx_live ? SLOTS'(1) << kx_slot : '0;
            allocate         = kx_live && answer_alt_valid;
            allocate_state   = SLOT_CLAIM;
            allocate_entry   = compare_entry_q;
            allocate_bucket  = compare_bucket_q;
            allocate_track   = slot_track_q[kx_slot];
            p2_next_idle     = 1'b1;
            if (!kx_live) begin
              answer           = 1'b1;
              answer_kind      = ANS_NONE;
              answer_alt_valid = 1'b0;
            end
          end else if (compare_eligible && compare_reserved) begin
            wait_start = 1'b1;
            wait_slot  = compare_reserved_slot;
            p2_state_d = P2_WAIT;
          end else if (compare_eligible) begin
            answer          = 1'b1;
            answer_kind     = p2_wild_q ? ANS_CANDIDATE : ANS_MATCH;
            answer_entry    = compare_entry_q;
            answer_seq      = compare_seq_q;
            allocate        = 1'b1;
            allocate_state  = p2_wild_q ? SLOT_HELD : SLOT_UNLINK;
            allocate_entry  = compare_entry_q;
            allocate_bucket = compare_bucket_q;
            exact_stop      = !p2_wild_q;
            p2_next_idle    = 1'b1;
          end else begin
            answer       = 1'b1;
            answer_kind  = ANS_NONE;
            p2_next_idle = 1'b1;
          end
        end
      end

      // A wildcard that waits searches again in the decision cycle, since
      // the compare already sees that decision
      P2_WAIT: begin
        if (search_decided) begin
          search_valid = 1'b1;
          p2_state_d   = P2_WSEL;
        end else if (wait_resolved) begin
          p2_state_d = p2_wild_q ? P2_WCMP : P2_HREQ;
        end
      end

      P2_WCMP: begin
        if (search_retry) begin
          search_valid = 1'b1;
          p2_state_d   = P2_WSEL;
        end
      end

      P2_HREQ: begin
      end

      P2_HDATA: begin
        if (h_data.nonempty) begin
          walk_start        = 1'b1;
          walk_start_addr   = h_data.first;
          walk_start_bucket = 1'b1;
          p2_state_d        = P2_WALK;
        end else begin
          answer       = 1'b1;
          answer_kind  = ANS_NONE;
          p2_next_idle = 1'b1;
        end
      end

      default: begin
        p2_next_idle = 1'b1;
      end
    endcase

    // Next post: an exact post chains onto the end of the last one (stall 10).
    // The select's outputs join only after the exact start is decided, so
    // an exact post behind a select is taken a cycle later and no select
    // reaches the walk's start address.
    exact_ready  = p2_next_idle && free_slot_count >= 4'(allocate ? 3 : 2);
    exact_answer = answer;
    answer       = answer || sel_answer;
    allocate     = allocate || sel_allocate;
    p2_next_idle = p2_next_idle || sel_next_idle;
    p2_ready     = p2_next_idle && free_slot_count >= 4'(allocate ? 3 : 2);
    search_chain = p2_ready && search_early
                && held_count < 4'(allocate ? RESERVE_LIMIT - 1 : RESERVE_LIMIT);
    if (p2_ready) begin
      p2_state_d = P2_IDLE;
      if (exact_ready && p1_found && (p1_word.nonempty || !exact_answer)) begin
        p2_take_exact = 1'b1;
        if (p1_word.nonempty) begin
          walk_start        = 1'b1;
          walk_start_addr   = p1_word.first;
          walk_start_bucket = 1'b1;
          p2_state_d        = P2_WALK;
        end else begin
          answer       = 1'b1;
          answer_kind  = ANS_NONE;
          answer_entry = '0;
          answer_seq   = '0;
        end
      end else if (search_take || search_chain) begin
        p2_take_wild = 1'b1;
        search_valid = 1'b1;
        p2_state_d   = P2_WSEL;
      end
    end else if (p2_next_idle) begin
      p2_state_d = P2_IDLE;
    end
  end

  // Tracking slot of the answered post
  logic [SLOT_BITS-1:0] answer_slot;

  assign answer_slot = (p2_take_exact && !p1_word.nonempty) ? p1_slot_q : p2_slot_q;

  // Exact posts look up their bucket head ahead of the walk
  assign p1_free    = (!p1_read_q && !p1_hold_q) || p2_take_exact;
  assign p1_request = p1_free && post_ready && !post_wild;
  assign post_pop   = p2_take_wild || (p1_request && h_grant_p1);

  // ==========================================================================
  // Insertion engine
  // ==========================================================================
  logic ins_request;
  logic ins_commit;
  logic ins_to_window;
  logic ins_link;

  head_word_t    ins_new_head;
  arrival_word_t ins_old_end_a;
  bucket_word_t  ins_new_b;
  bucket_word_t  ins_old_last_b;

  assign ins_request = ins_valid && (!ins_read_q && (!ins_hold_q || ins_commit));
  assign ins_pop     = ins_request && h_grant_ins;

  assign ins_to_window = window_covers && !window_full;
  assign ins_link      = !ins_to_window && chain_valid_q;

  always_comb begin
    ins_old_end_a        = '0;
    ins_old_end_a.next   = ins_entry_q;
    ins_old_end_a.seq    = chain_end_seq_q;
    ins_old_end_a.bucket = chain_end_bucket_q;
    ins_new_b            = '0;
    ins_old_last_b       = '0;
    ins_old_last_b.next     = ins_entry_q;
    ins_old_last_b.has_next = 1'b1;
    ins_new_head          = '0;
    ins_new_head.first    = ins_head_q.nonempty ? ins_head_q.first : ins_entry_q;
    ins_new_head.last     = ins_entry_q;
    ins_new_head.nonempty = 1'b1;
  end

  // ==========================================================================
  // Bucket unlink writes
  // ==========================================================================
  // One row of four from the followed head word and next field: first and
  // last clears the map bit without a head write (bypass 7), first moves
  // the head word's first, last writes the predecessor with no next and
  // moves the head word's last, and an entry in the middle writes only its
  // predecessor.
  typedef struct packed {
    logic        bucket_go;
    logic [8:0]  bucket_entry;
    logic [31:0] bucket_data;
    logic        head_go;
    logic        head_push;
    logic [31:0] head_data;
  } unlink_writes_t;

  function automatic unlink_writes_t unlink_writes(input logic pred_valid, input logic [8:0] pred,
                                                   input logic next_valid, input logic [8:0] next,
                                                   input head_word_t head);
    unlink_writes_t result;
    bucket_word_t   word;
    head_word_t     new_head;
    word              = '0;
    word.next         = next;
    word.has_next     = next_valid;
    new_head          = head;
    new_head.nonempty = pred_valid || next_valid;
    if (!pred_valid) new_head.first = next;
    if (!next_valid) new_head.last = pred;
    if (!new_head.nonempty) new_head = '0;
    result.bucket_go    = pred_valid;
    result.bucket_entry = pred;
    result.bucket_data  = word;
    result.head_go      = !pred_valid || !next_valid;
    result.head_push    = pred_valid || next_valid;
    result.head_data    = new_head;
    return result;
  endfunction

  unlink_writes_t ur_writes;
  unlink_writes_t eg_writes [ENGINES];
  head_word_t     eg_head_now [ENGINES];

  assign ur_writes = unlink_writes(ur_pred_valid_q, ur_pred_q, ur_next_valid_q, ur_next_q, ur_head_q);

  // ==========================================================================
  // Bucket-unlink engines for won entries
  // ==========================================================================
  logic [ENGINES-1:0] eg_pick;
  logic [2:0]         eg_pick_slot;
  logic [ENGINES-1:0] eg_commit;
  logic [ENGINES-1:0] eg_want_read;
  logic [ENGINES-1:0] eg_grant;
  logic [ENGINES-1:0] eg_data;
  logic [ENGINES-1:0] eg_head_data;
  logic               eg_data_written;
  logic [ENGINES-1:0] eg_direct;
  logic [ENGINES-1:0] eg_h_granted;
  logic [ENGINES-1:0] eg_busy;
  bucket_word_t       eg_word;
  logic               eg_any_commit;
  logic               eg_commit_index;
  unlink_writes_t     eg_commit_writes;

  // The first idle engine takes the lowest won slot that no engine holds
  always_comb begin
    logic [SLOTS-1:0] taken;
    logic             found;
    taken = '0;
    for (int k = 0; k < ENGINES; k++) begin
      eg_busy[k] = eg_state_q[k] != EG_IDLE;
      if (eg_busy[k]) taken[eg_slot_q[k]] = 1'b1;
    end
    found        = 1'b0;
    eg_pick_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state_q[s] == SLOT_WON && !taken[s]) begin
        found        = 1'b1;
        eg_pick_slot = 3'(s);
      end
    end
    eg_pick = '0;
    if (found && !eg_busy[0]) begin
      eg_pick[0] = 1'b1;
    end else if (found && !eg_busy[1]) begin
      eg_pick[1] = 1'b1;
    end
  end

  // The engines read one at a time, so the word of the cycle's read is
  // looked at once, at the registered address of that read
  always_comb begin
    eg_word         = snoop_bucket(eg_read_addr_q, b_data[eg_read_addr_q[8]], cw_b0_valid, cw_b0_entry,
                                   cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
    eg_data_written = entry_in(eg_read_addr_q, slot_written, slot_entries)
                   || (dead_engine && !entry_in(eg_read_addr_q, ~slot_free, slot_entries));
  end

  // An entry alone in its bucket commits in the cycle in which its head
  // word arrives. The direct commit is decided from the word as read, since
  // no other commit can change it in a cycle in which the engine commits.
  // The state and held word take the word as followed by every other
  // commit, since the engine is idle after its own.
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      eg_head_now[k]     = snoop_head(eg_bucket_q[k], h_data, cw_h_held, cw_h_bucket, cw_h_data);
      eg_head_data[k]    = eg_state_q[k] == EG_HDATA
                        && h_owner_q == (k == 0 ? OWNER_H_ENGINE : OWNER_H_ENGINE1);
      eg_direct[k]       = eg_head_data[k] && h_data.first == eg_entry_q[k] && h_data.last == eg_entry_q[k];
      eg_want_read[k]    = (eg_state_q[k] == EG_WALK || eg_state_q[k] == EG_XREAD) && !eg_read_q[k];
      eg_data[k]         = eg_read_q[k];
      eg_writes[k]       = eg_state_q[k] != EG_COMMIT
                        ? unlink_writes(1'b0, '0, 1'b0, '0, h_data)
                        : unlink_writes(eg_pred_valid_q[k], eg_pred_q[k], eg_next_valid_q[k], eg_next_q[k],
                                        eg_head_q[k]);
    end
  end

  // ==========================================================================
  // Refill at the chain head
  // ==========================================================================
  logic          walk_beyond;
  logic          rf_start;
  logic          rf_end_now;
  logic          rf_a_grant;
  logic          rf_k_grant;
  logic          rf_a_data;
  logic          rf_k_data;
  logic          rf_ready;
  logic          rf_matched;
  logic          rf_commit;
  logic          rf_out;
  logic          rf_drop;
  logic          rf_walk_hold;
  logic          mark_stop;
  logic          mark_held;
  logic [8:0]    mark_held_entry;
  logic          mark_claim;
  logic [8:0]    mark_claim_entry;
  logic [SLOTS-1:0] mark_decision;
  logic          stop_in_window;

  // A walk beyond the window holds the refill and the pass from its select
  // until its take-out has committed
  assign walk_beyond = (p2_state_q == P2_WSEL && p2_beyond_q) || p2_state_q == P2_WSTART
                    || (walk_active_q && !walk_bucket_q) || wt_valid_q;

  assign rf_end_now = chain_head_q == chain_end_q;
  assign rf_start   = rf_state_q == RF_IDLE && chain_valid_q && !rn_active_q && !rf_walk_hold
                   && (dead_head || !window_full);
  assign rf_a_data  = rf_state_q == RF_READ && a_owner_q[rf_entry_q[8]] == OWNER_REFILL;
  assign rf_k_data  = rf_state_q == RF_READ && k_refill_q[rf_entry_q[8]];
  assign rf_ready   = rf_state_q == RF_HOLD
                   || (rf_state_q == RF_READ && (rf_a_have_q || rf_a_data) && (rf_k_have_q || rf_k_data));

  // Words of the chain head, taken as they arrive so that the commit can
  // be made in the data cycle
  arrival_word_t rf_word_now;
  logic [KEY_BITS-1:0] rf_key_now;
  logic          rf_again;

  assign rf_word_now = rf_a_data ? snoop_arrival(rf_entry_q, a_data[rf_entry_q[8]], cw_a_valid, cw_a_entry, cw_a_data)
                                 : rf_word_q;
  assign rf_key_now  = rf_k_data ? k_data[rf_entry_q[8]] : rf_key_q;

  // The chain head's dead bit is registered with the marks of its cycle.
  // The refill reads the chain head a cycle or more before it commits and
  // commits only while the head stays (stall 8), so the register is
  // current at every commit.
  logic dead_head_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dead_head_q <= 1'b0;
    end else begin
      dead_head_q <= dead_head
                  || (mark_stop && compare_entry_q == chain_head_q)
                  || (mark_held && mark_held_entry == chain_head_q)
                  || (mark_claim && mark_claim_entry == chain_head_q);
    end
  end

  // The entry counts as matched when its dead bit is set or a stop or
  // decision of this cycle marks it (bypass 9)
  always_comb begin
    rf_matched = dead_head_q || (mark_stop && compare_entry_q == rf_entry_q);
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_decision[s] && slot_entry_q[s] == rf_entry_q) rf_matched = 1'b1;
    end
  end

  // stall 8
  assign rf_drop = rf_ready && (!chain_valid_q || chain_head_q != rf_entry_q);

  // ==========================================================================
  // Background pass along the chain
  // ==========================================================================
  logic          ps_start;
  logic          ps_want_read;
  logic          ps_bypass;
  logic          ps_grant;
  logic          ps_data;
  logic          ps_handle;
  logic          ps_at_end;
  logic          ps_take_fits;
  logic          ps_take_stale;
  logic          ps_commit;
  logic          ps_drop;
  arrival_word_t ps_take_word;

  assign ps_start     = !ps_active_q && dead_count_q != '0 && chain_valid_q && !dead_head
                     && !rn_active_q && !walk_beyond && !rf_commit;
  // bypass 2
  assign ps_bypass    = ps_addr_q == chain_end_q;
  logic          ps_end_issue;

  // The pass stops while a walk beyond the window runs (stall 12)
  assign ps_want_read = ps_active_q && ps_addr_valid_q && !ps_read_q && !ps_data_valid_q && !ps_bypass
                     && !walk_beyond;
  assign ps_end_issue = ps_active_q && ps_addr_valid_q && !ps_read_q && !ps_data_valid_q && ps_bypass
                     && !walk_beyond;
  assign ps_data      = ps_read_q && a_owner_q[ps_data_entry_q[8]] == OWNER_PASS;
  // A word is handled as it arrives, or from the data register after a
  // pending take-out has committed. The next read is issued from the
  // arriving word, as in the walk loop.
  arrival_word_t ps_word_now;
  arrival_word_t ps_word_held;
  logic          ps_handle_now;
  logic          ps_handle_held;
  logic          ps_go_on;
  logic          ps_loop_want;
  logic          ps_request;
  logic [8:0]    ps_request_addr;

  assign ps_handle_now  = ps_active_q && ps_data && !ps_take_valid_q && !walk_beyond;
  assign ps_handle_held = ps_active_q && ps_data_valid_q && !ps_take_valid_q && !walk_beyond;
  assign ps_handle      = ps_handle_now || ps_handle_held;
  assign ps_word_held   = snoop_arrival(ps_data_entry_q, ps_data_word_q, cw_a_valid, cw_a_entry, cw_a_data);
  assign ps_word_now    = ps_handle_now ? snoop_arrival(ps_data_entry_q, a_data[ps_data_entry_q[8]],
                                                        cw_a_valid, cw_a_entry, cw_a_data)
                                        : ps_word_held;
  assign ps_at_end      = ps_word_now.next == ps_data_entry_q;
  assign ps_go_on       = ps_handle && !ps_at_end && (!dead_pass || ps_pred_valid_q);
  // The loop takes the next address from the word as read. Only an
  // insertion behind the handled chain end can write that word while the
  // pass handles it, so an insertion held on it holds the read back a
  // cycle, and the read is then issued from the followed address. An entry
  // that becomes the chain end is read from its register (bypass 2).
  arrival_word_t ps_word_raw;
  logic          ps_written;

  assign ps_word_raw     = ps_handle_now ? a_data[ps_data_entry_q[8]] : ps_data_word_q;
  assign ps_written      = ins_hold_q && chain_valid_q && chain_end_q == ps_data_entry_q;
  assign ps_loop_want    = ps_handle && ps_word_raw.next != ps_data_entry_q && (!dead_pass || ps_pred_valid_q)
                        && ps_word_raw.next != chain_end_q && !ps_written;
  assign ps_request      = ps_loop_want || ps_want_read;
  assign ps_request_addr = ps_loop_want ? ps_word_raw.next : ps_addr_q;

  // stall 6
  assign ps_take_stale = ps_pred_word_q.next != ps_take_entry_q;
  assign ps_take_fits  = a_count[ps_pred_q[8]] < 3'd2;

  always_comb begin
    ps_take_word      = ps_pred_word_q;
    ps_take_word.next = ps_take_next_q;
  end

  // ==========================================================================
  // Take-outs of a wildcard walk
  // ==========================================================================
  // A dead entry that the walk passes is taken out through the walk's
  // predecessor. One met while a take-out is pending stays linked and
  // becomes the predecessor.
  logic          wt_load;
  logic          wt_pass_over;
  logic          wt_stale;
  logic          wt_fits;
  logic          wt_commit;
  arrival_word_t wt_word;

  assign wt_load      = compare_valid_q && !walk_bucket_q && !compare_out && compare_dead_q && !wt_valid_q;
  assign wt_pass_over = compare_valid_q && !walk_bucket_q && !compare_out && !compare_hold
                     && ((compare_dead_q && wt_valid_q) || (!compare_dead_q && !compare_stop));

  // stall 6
  assign wt_stale = wt_pred_valid_q ? wt_pred_word_q.next != wt_entry_q
                                    : !chain_valid_q || chain_head_q != wt_entry_q;
  assign wt_fits  = !wt_pred_valid_q || a_count[wt_pred_q[8]] < 3'd2;

  always_comb begin
    wt_word      = wt_pred_word_q;
    wt_word.next = wt_next_q;
  end

  // ==========================================================================
  // Retire places and freeing
  // ==========================================================================
  logic       place_free;
  logic       takeout;
  logic [8:0] takeout_entry;
  logic       takeout_slot_hit;
  logic       pointer_on_out;

  assign place_free = !(&place_valid_q);

  // stall 11
  function automatic logic out_entry(input logic [8:0] entry, input logic [SLOTS-1:0] gone,
                                     input logic [SLOTS*ENTRY_BITS-1:0] entries,
                                     input logic [PLACES-1:0] places_valid,
                                     input logic [8:0] place0, input logic [8:0] place1);
    return entry_in(entry, gone, entries) || (places_valid[0] && place0 == entry)
        || (places_valid[1] && place1 == entry);
  endfunction

  // A word arriving for a walk or engine can name an out entry, which must
  // not be freed in that cycle, so no entry is freed while a read is in
  // flight
  always_comb begin
    pointer_on_out = issue_valid_q || |eg_read_q
                  || (walk_start && out_entry(walk_start_addr, slot_gone, slot_entries, place_valid_q,
                                              place_entry_q[0], place_entry_q[1]))
                  || (hold_valid_q && out_entry(hold_addr_q, slot_gone, slot_entries, place_valid_q,
                                                place_entry_q[0], place_entry_q[1]))
                  || (compare_valid_q && out_entry(compare_entry_q, slot_gone, slot_entries, place_valid_q,
                                                   place_entry_q[0], place_entry_q[1]))
                  || ((eg_state_q[0] == EG_WALK || eg_state_q[0] == EG_XREAD)
                      && out_entry(eg_addr_q[0], slot_gone, slot_entries, place_valid_q,
                                   place_entry_q[0], place_entry_q[1]))
                  || ((eg_state_q[1] == EG_WALK || eg_state_q[1] == EG_XREAD)
                      && out_entry(eg_addr_q[1], slot_gone, slot_entries, place_valid_q,
                                   place_entry_q[0], place_entry_q[1]));
  end

  // ==========================================================================
  // Renumbering
  // ==========================================================================
  // The top renumbers only a quiet partition. Window entries are offered
  // from their copies, then chain entries. The chain is read ahead of the
  // commands from its head, stepping over dead entries one read a cycle,
  // and the next live word is held for the next command.
  logic          rn_start;
  logic          rn_assign;
  logic          rn_grant;
  logic          rn_bypass;
  logic          rn_want_read;
  logic          rn_data;
  arrival_word_t rn_word;
  logic          rn_next_window;
  logic [3:0]    rn_next_pos;
  logic          rn_offer_chain;
  logic          rn_none;
  logic          rn_chain_write;
  logic          rn_chain_turn;
  logic          rn_offer_held;
  logic          rn_offered;
  logic          rn_hold_now;
  logic          rn_step_dead;
  logic          rn_dead_end;
  logic [8:0]    rn_offer_entry;
  arrival_word_t rn_offer_word;
  logic          rn_offer_last;

  assign rn_start     = renumber_valid && !renumber_assign;
  assign rn_assign    = renumber_valid && renumber_assign;
  // bypass 2
  assign rn_bypass    = rn_addr_q == chain_end_q;
  assign rn_want_read = rn_want_q && !rn_bypass;
  assign rn_data      = rn_read_q;
  assign rn_word      = rn_from_end_q ? rn_end_word_q : a_data[rn_addr_q[8]];

  assign window_renumber = rn_assign && !rn_in_chain_q;
  assign rn_chain_write  = rn_assign && rn_in_chain_q && rn_entry_q != chain_end_q;

  always_comb begin
    rn_next_pos    = rn_start ? 4'd0 : rn_pos_q + 4'd1;
    rn_next_window = renumber_valid && (rn_start || !rn_in_chain_q)
                  && rn_next_pos < 4'(WINDOW_DEPTH) && place_valid[rn_next_pos[$clog2(WINDOW_DEPTH)-1:0]];
    rn_chain_turn  = renumber_valid && !rn_next_window;
    rn_offer_chain = rn_data && !dead_renumber && rn_asked_q;
    rn_hold_now    = rn_data && !dead_renumber && !rn_asked_q;
    rn_step_dead   = rn_data && dead_renumber && rn_word.next != rn_addr_q;
    rn_dead_end    = rn_data && dead_renumber && rn_word.next == rn_addr_q;
    rn_offer_held  = rn_held_q && ((rn_chain_turn && !rn_start) || rn_asked_q);
    rn_offered     = rn_offer_chain || rn_offer_held;
    rn_offer_entry = rn_offer_held ? rn_next_entry_q : rn_addr_q;
    rn_offer_word  = rn_offer_held ? rn_next_word_q : rn_word;
    rn_offer_last  = rn_offer_entry == chain_end_q;
    rn_none        = (rn_chain_turn && rn_start && !chain_valid_q)
                  || (((rn_chain_turn && !rn_start) || rn_asked_q) && !rn_held_q && rn_fetch_end_q)
                  || (rn_dead_end && rn_asked_q);
  end

  // ==========================================================================
  // Commit
  // ==========================================================================
  function automatic logic [2:0] room(input logic [2:0] count, input int depth);
    return 3'(depth) - count;
  endfunction

  logic ur_space_ok;
  logic [ENGINES-1:0] eg_space_ok;
  logic ins_space_ok;
  logic [1:0][2:0] ins_a_need, ins_b_need;

  always_comb begin
    ur_space_ok = (!ur_writes.bucket_go || room(b_count[ur_pred_q[8]], BUFFER_DEPTH) != '0)
               && (!ur_writes.head_push || room(h_count, SMALL_DEPTH) != '0);
    for (int k = 0; k < ENGINES; k++) begin
      unlink_writes_t writes;
      logic [8:0]     pred;
      writes         = eg_writes[k];
      pred           = eg_pred_q[k];
      eg_space_ok[k] = (!writes.bucket_go || room(b_count[pred[8]], BUFFER_DEPTH) != '0)
                    && (!writes.head_push || room(h_count, SMALL_DEPTH) != '0);
    end
    for (int bank = 0; bank < 2; bank++) begin
      ins_a_need[bank] = 3'(ins_link && chain_end_q[8] == 1'(bank));
      ins_b_need[bank] = 3'(ins_entry_q[8] == 1'(bank))
                       + 3'(ins_head_q.nonempty && ins_head_q.last[8] == 1'(bank));
    end
    ins_space_ok = room(h_count, SMALL_DEPTH) != '0 && room(k_count[ins_entry_q[8]], SMALL_DEPTH) != '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (ins_a_need[bank] > room(a_count[bank], BUFFER_DEPTH)) ins_space_ok = 1'b0;
      if (ins_b_need[bank] > room(b_count[bank], BUFFER_DEPTH)) ins_space_ok = 1'b0;
    end
  end

  // stall 5: exact unlink, engine, insertion, walk take-out, pass take-out.
  // A take-out with no slot needs a free retire place (stall 11).
  logic [ENGINES-1:0] eg_held_commit;
  logic [ENGINES-1:0] eg_direct_commit;
  logic               eg_held_any;

  assign ur_commit         = ur_valid_q && ur_space_ok;
  assign eg_held_commit[0] = eg_state_q[0] == EG_COMMIT && !ur_commit && eg_space_ok[0];
  assign eg_held_commit[1] = eg_state_q[1] == EG_COMMIT && !ur_commit && !eg_held_commit[0] && eg_space_ok[1];
  assign eg_held_any       = |eg_held_commit;
  assign ins_commit        = ins_hold_q && !ur_commit && !eg_held_any && ins_space_ok;

  // A direct engine commit, decided from the head word as it arrives, goes
  // last, so that no other commit waits on the arriving word
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      eg_direct_commit[k] = eg_direct[k] && !ur_commit && !eg_held_any && !ins_commit && !wt_commit
                         && !ps_commit && eg_space_ok[k];
    end
  end

  assign eg_commit       = eg_held_commit | eg_direct_commit;
  assign eg_any_commit   = |eg_commit;
  // The committing engine is known from registers, which keeps the
  // arriving head word off the write selects
  assign eg_commit_index = eg_held_any ? eg_held_commit[1] : eg_head_data[1];

  logic rf_out_needs_place;
  logic ps_out_needs_place;
  logic wt_out_needs_place;

  logic [SLOTS-1:0] slot_at_refill;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_at_refill[s] = slot_entry_q[s] == rf_entry_q;
    end
  end

  assign rf_out_needs_place = !entry_in(rf_entry_q, slot_gone, slot_entries)
                           && !(mark_stop && compare_entry_q == rf_entry_q)
                           && !(|(mark_decision & slot_at_refill));
  assign ps_out_needs_place = !entry_in(ps_take_entry_q, slot_gone, slot_entries);
  assign wt_out_needs_place = !entry_in(wt_entry_q, slot_gone, slot_entries);

  // stall 8, stall 11, stall 12. The refill writes no word, so it commits
  // beside an unlink, engine or insertion commit, and in compare and select
  // cycles. A select that saw its append searches again (stall 3).
  assign rf_walk_hold = p2_state_q == P2_WSTART || (walk_active_q && !walk_bucket_q) || wt_valid_q;
  assign rf_commit    = rf_ready && !rf_drop && !rf_walk_hold
                     && (rf_matched ? (!rf_out_needs_place || place_free) : !window_full);

  assign rf_out    = rf_commit && rf_matched;

  // The next chain head is read at once while the window keeps room
  assign rf_again  = rf_commit && !rf_end_now
                  && (rf_matched ? !window_full : !window_almost_full);

  // stall 6, stall 11
  assign wt_commit = wt_valid_q && !wt_stale && !ur_commit && !eg_held_any && !ins_commit && !rf_commit
                  && wt_fits && (!wt_out_needs_place || place_free);

  // stall 6, stall 11, stall 12
  assign ps_commit = ps_active_q && ps_take_valid_q && !ps_take_stale && !ur_commit && !eg_held_any
                  && !ins_commit && !rf_commit && !walk_beyond && ps_take_fits
                  && (!ps_out_needs_place || place_free);

  assign takeout       = rf_out || wt_commit || ps_commit;
  assign takeout_entry = rf_out ? rf_entry_q : wt_commit ? wt_entry_q : ps_take_entry_q;

  always_comb begin
    takeout_slot_hit = entry_in(takeout_entry, slot_gone, slot_entries)
                    || (rf_out && !rf_out_needs_place);
  end

  // An entry taken out after the walk read the link naming it is passed
  // by the walk without becoming its predecessor or its take-out
  always_comb begin
    logic [SLOTS-1:0] unlinked;
    for (int s = 0; s < SLOTS; s++) begin
      unlinked[s] = slot_gone[s] && !slot_linked_q[s];
    end
    issue_out   = out_entry(issue_addr_q, unlinked, slot_entries, place_valid_q,
                            place_entry_q[0], place_entry_q[1])
               || (takeout && takeout_entry == issue_addr_q);
    compare_out = compare_out_q || (takeout && takeout_entry == compare_entry_q);
  end

  // Bypass 6 source: the bucket unlink that commits in this cycle
  always_comb begin
    unlink_go         = ur_commit || eg_any_commit;
    unlink_entry      = ur_commit ? ur_entry_q : eg_entry_q[eg_commit_index];
    unlink_pred_valid = ur_commit ? ur_pred_valid_q : eg_pred_valid_q[eg_commit_index];
    unlink_pred       = ur_commit ? ur_pred_q : eg_pred_q[eg_commit_index];
  end

  // Writes of each commit source, for the copies that follow them
  assign eg_commit_writes = eg_writes[eg_commit_index];

  always_comb begin
    aw_go[0]    = ins_commit && ins_link;
    aw_entry[0] = chain_end_q;
    aw_data[0]  = ins_old_end_a;
    aw_go[1]    = ps_commit && ps_take_entry_q != chain_end_q;
    aw_entry[1] = ps_pred_q;
    aw_data[1]  = ps_take_word;
    aw_go[2]    = rn_chain_write;
    aw_entry[2] = rn_entry_q;
    aw_data[2]  = {rn_word_q.next, renumber_seq, rn_word_q.bucket, 1'b0};
    aw_go[3]    = wt_commit && wt_pred_valid_q && wt_entry_q != chain_end_q;
    aw_entry[3] = wt_pred_q;
    aw_data[3]  = wt_word;

    bw_go[0]    = ur_commit && ur_writes.bucket_go;
    bw_entry[0] = ur_writes.bucket_entry;
    bw_data[0]  = ur_writes.bucket_data;
    bw_go[1]    = eg_held_any && eg_commit_writes.bucket_go;
    bw_entry[1] = eg_commit_writes.bucket_entry;
    bw_data[1]  = eg_commit_writes.bucket_data;
    bw_go[2]    = ins_commit && ins_head_q.nonempty;
    bw_entry[2] = ins_head_q.last;
    bw_data[2]  = ins_old_last_b;
    bw_go[3]    = ins_commit;
    bw_entry[3] = ins_entry_q;
    bw_data[3]  = ins_new_b;

    hw_go[0]     = ur_commit && ur_writes.head_go;
    hw_bucket[0] = ur_bucket_q;
    hw_data[0]   = ur_writes.head_data;
    hw_go[1]     = eg_any_commit && eg_commit_writes.head_go;
    hw_bucket[1] = eg_bucket_q[eg_commit_index];
    hw_data[1]   = eg_commit_writes.head_data;
    hw_go[2]     = ins_commit;
    hw_bucket[2] = ins_bucket_q;
    hw_data[2]   = ins_new_head;
  end

  // Route the writes to the buffer of their bank. Each commit makes at most
  // one arrival, two bucket, one key and one head write.
  logic        cw_k_valid;
  logic [8:0]  cw_k_entry;
  logic [63:0] cw_k_data;

  always_comb begin
    cw_a_valid  = |aw_go;
    cw_a_entry  = aw_go[0] ? aw_entry[0] : aw_go[1] ? aw_entry[1] : aw_go[2] ? aw_entry[2] : aw_entry[3];
    cw_a_data   = aw_go[0] ? aw_data[0] : aw_go[1] ? aw_data[1] : aw_go[2] ? aw_data[2] : aw_data[3];
    cw_b0_valid = bw_go[0] || bw_go[1] || bw_go[2];
    cw_b0_entry = bw_go[0] ? bw_entry[0] : bw_go[1] ? bw_entry[1] : bw_entry[2];
    cw_b0_data  = bw_go[0] ? bw_data[0] : bw_go[1] ? bw_data[1] : bw_data[2];
    cw_b1_valid = bw_go[3];
    cw_b1_entry = bw_entry[3];
    cw_b1_data  = bw_data[3];
    cw_k_valid  = ins_commit;
    cw_k_entry  = ins_entry_q;
    cw_k_data   = ins_key_q;
    cw_h_valid  = |hw_go;
    cw_h_bucket = hw_go[0] ? hw_bucket[0] : hw_go[2] ? hw_bucket[2] : hw_bucket[1];
    cw_h_data   = hw_go[0] ? hw_data[0] : hw_go[2] ? hw_data[2] : hw_data[1];
    cw_h_held   = hw_go[0] || hw_go[2] || (eg_held_any && eg_commit_writes.head_go);
    // Zero fields forced as in the words read
    cw_a_data[0]     = 1'b0;
    cw_b0_data[21:0] = '0;
    cw_b1_data[21:0] = '0;
    cw_h_data[12:0]  = '0;
    // bypass 7: an emptied bucket writes no head word
    h_push_valid = cw_h_valid && cw_h_data[13];
    h_push_addr  = cw_h_bucket;
    h_push_data  = cw_h_data;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic b0_here, b1_here;
      b0_here = cw_b0_valid && cw_b0_entry[8] == 1'(bank);
      b1_here = cw_b1_valid && cw_b1_entry[8] == 1'(bank);
      a_push0_valid[bank] = cw_a_valid && cw_a_entry[8] == 1'(bank);
      a_push0_addr[bank]  = cw_a_entry[7:0];
      a_push0_data[bank]  = cw_a_data;
      a_push1_valid[bank] = 1'b0;
      a_push1_addr[bank]  = '0;
      a_push1_data[bank]  = '0;
      b_push0_valid[bank] = b0_here || b1_here;
      b_push0_addr[bank]  = b0_here ? cw_b0_entry[7:0] : cw_b1_entry[7:0];
      b_push0_data[bank]  = b0_here ? cw_b0_data : cw_b1_data;
      b_push1_valid[bank] = b0_here && b1_here;
      b_push1_addr[bank]  = cw_b1_entry[7:0];
      b_push1_data[bank]  = cw_b1_data;
      k_push_valid[bank]  = cw_k_valid && cw_k_entry[8] == 1'(bank);
      k_push_addr[bank]   = cw_k_entry[7:0];
      k_push_data[bank]   = cw_k_data;
    end
  end

  // ==========================================================================
  // Port arbiter
  // ==========================================================================
  // Order on each link and key port: forced drain, walk, renumbering read,
  // engine read, refill read, drain of two or more, pass read, drain. The
  // head port has no walk: init, forced drain, first engine, post lookup,
  // second engine, insertion, post retry, drain.
  logic [1:0]      walk_uses;
  logic [1:0][1:0] a_grant_owner, b_grant_owner;
  logic [1:0][7:0] a_grant_addr,  b_grant_addr,  k_grant_addr;
  logic [1:0]      k_grant_refill;
  logic [2:0]      h_grant_owner;

  // Bucket-head cache lookups for the readers, one each for the engine or
  // post retry, the post lookup and the insertion. They run from flops,
  // so that the late post and insertion requests only select a result.
  logic [2:0][7:0]  h_lookup_bucket;
  logic [2:0]       h_lookup_hit;
  logic [2:0][31:0] h_lookup_word;
  logic [3:0]       h_option_grant;
  logic [3:0]       h_option_use;
  logic [3:0]       h_option_pop;
  logic [3:0][7:0]  h_option_addr;
  logic [2:0][31:0] h_option_word;
  logic [1:0]       h_pick;
  logic [ENGINES-1:0] eg_h_want;
  logic               eg_h_request;
  logic               eg_h_index;
  logic [7:0]         eg_h_bucket;

  // Head word requests of the engines, the first engine ahead
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      eg_h_want[k] = eg_state_q[k] == EG_HEAD || eg_pick[k];
    end
    eg_h_request = |eg_h_want;
    eg_h_index   = !eg_h_want[0];
    eg_h_bucket  = eg_pick[eg_h_index] ? slot_bucket_q[eg_pick_slot] : eg_bucket_q[eg_h_index];
  end

  assign eg_h_granted[0] = h_grant && h_request_owner == OWNER_H_ENGINE;
  assign eg_h_granted[1] = h_grant && h_request_owner == OWNER_H_ENGINE1;

  always_comb begin
    h_lookup_bucket[0] = eg_h_request ? eg_h_bucket : p2_bucket_q;
    h_lookup_bucket[1] = post_bucket;
    h_lookup_bucket[2] = ins_bucket;
    for (int r = 0; r < 3; r++) begin
      h_lookup_hit[r]  = !bucket_used_q[h_lookup_bucket[r]];
      h_lookup_word[r] = '0;
      for (int i = 0; i < HEAD_CACHE; i++) begin
        if (hc_valid_q[i] && hc_bucket_q[i] == h_lookup_bucket[r]) begin
          h_lookup_hit[r]  = 1'b1;
          h_lookup_word[r] = hc_word_q[i];
        end
      end
    end

    for (int r = 0; r < 3; r++) begin
      h_option_grant[r] = h_lookup_hit[r] || !force_h;
      h_option_use[r]   = h_option_grant[r] && !h_lookup_hit[r];
      h_option_pop[r]   = force_h || (h_head_valid && !h_option_use[r]);
      h_option_addr[r]  = h_option_pop[r] ? h_head_addr : h_lookup_bucket[r];
      h_option_word[r]  = snoop_head(h_lookup_bucket[r], h_lookup_word[r], cw_h_valid, cw_h_bucket, cw_h_data);
    end
    h_option_grant[3] = 1'b0;
    h_option_use[3]   = 1'b0;
    h_option_pop[3]   = force_h || h_head_valid;
    h_option_addr[3]  = h_head_addr;
  end

  // One engine read a cycle, so that both engines share one dead-bit
  // selection. Two reads of one word are one read (bypass 8).
  logic [1:0]         eg_port_free;
  logic [ENGINES-1:0] eg_go;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      eg_port_free[bank] = !force_b[bank] && !(walk_go && candidate_addr[8] == 1'(bank) && walk_bucket);
    end
    eg_go[0] = eg_want_read[0] && eg_port_free[eg_addr_q[0][8]];
    eg_go[1] = eg_want_read[1] && eg_port_free[eg_addr_q[1][8]]
            && (!eg_go[0] || eg_addr_q[1] == eg_addr_q[0]);
  end

  always_comb begin
    rn_grant       = 1'b0;
    rf_a_grant     = 1'b0;
    rf_k_grant     = 1'b0;
    ps_grant       = 1'b0;
    eg_grant       = eg_go;
    a_pop          = '0;
    b_pop          = '0;
    k_pop          = '0;
    h_pop          = 1'b0;
    h_grant_ins    = 1'b0;
    h_grant_p1     = 1'b0;
    h_grant_p2     = 1'b0;
    h_grant_owner  = OWNER_H_NONE;

    for (int bank = 0; bank < 2; bank++) begin
      walk_uses[bank]      = walk_go && candidate_addr[8] == 1'(bank);
      a_grant_owner[bank]  = OWNER_NONE;
      b_grant_owner[bank]  = OWNER_NONE;
      a_grant_addr[bank]   = '0;
      b_grant_addr[bank]   = '0;
      k_grant_addr[bank]   = '0;
      k_grant_refill[bank] = 1'b0;

      // Arrival port
      if (force_a[bank]) begin
        a_pop[bank] = 1'b1;
      end else if (!walk_uses[bank]) begin
        if (rn_want_read && rn_addr_q[8] == 1'(bank)) begin
          rn_grant            = 1'b1;
          a_grant_owner[bank] = OWNER_RENUMBER;
          a_grant_addr[bank]  = rn_addr_q[7:0];
        end else if (rf_a_want_q && rf_state_q == RF_READ && rf_entry_q[8] == 1'(bank)) begin
          rf_a_grant          = 1'b1;
          a_grant_owner[bank] = OWNER_REFILL;
          a_grant_addr[bank]  = rf_entry_q[7:0];
        end else if (a_count[bank] >= 3'd2) begin
          a_pop[bank] = 1'b1;
        end else if (ps_request && ps_request_addr[8] == 1'(bank)) begin
          ps_grant            = 1'b1;
          a_grant_owner[bank] = OWNER_PASS;
          a_grant_addr[bank]  = ps_request_addr[7:0];
        end else begin
          a_pop[bank] = a_head_valid[bank];
        end
      end

      // Bucket port
      if (force_b[bank]) begin
        b_pop[bank] = 1'b1;
      end else if (!(walk_uses[bank] && walk_bucket)) begin
        if (eg_go[0] && eg_addr_q[0][8] == 1'(bank)) begin
          b_grant_owner[bank] = OWNER_ENGINE;
          b_grant_addr[bank]  = eg_addr_q[0][7:0];
        end else if (eg_go[1] && eg_addr_q[1][8] == 1'(bank)) begin
          b_grant_owner[bank] = OWNER_ENGINE;
          b_grant_addr[bank]  = eg_addr_q[1][7:0];
        end else begin
          b_pop[bank] = b_head_valid[bank];
        end
      end

      // Key port
      if (force_k[bank]) begin
        k_pop[bank] = 1'b1;
      end else if (!walk_uses[bank]) begin
        if (rf_k_want_q && rf_state_q == RF_READ && rf_entry_q[8] == 1'(bank)) begin
          rf_k_grant           = 1'b1;
          k_grant_refill[bank] = 1'b1;
          k_grant_addr[bank]   = rf_entry_q[7:0];
        end else begin
          k_pop[bank] = k_head_valid[bank];
        end
      end
    end

    // Head port: one reader a cycle, served by the cache or the map when
    // they hold the word, so that the port is left to the write buffer
    h_request_owner  = OWNER_H_NONE;
    h_pick           = 2'd3;
    if (eg_h_want[0]) begin
      h_request_owner = OWNER_H_ENGINE;
      h_pick          = 2'd0;
    end else if (p1_request) begin
      h_request_owner = OWNER_H_P1;
      h_pick          = 2'd1;
    end else if (eg_h_want[1] || (!ins_request && p2_h_request)) begin
      h_request_owner = eg_h_want[1] ? OWNER_H_ENGINE1 : OWNER_H_P2;
      h_pick          = 2'd0;
    end else if (ins_request) begin
      h_request_owner = OWNER_H_INS;
      h_pick          = 2'd2;
    end
    h_cache_hit      = h_lookup_hit[h_pick[1] ? 2'd2 : h_pick];
    h_grant          = !init_active_q && h_option_grant[h_pick];
    h_use_port       = !init_active_q && h_option_use[h_pick];
    h_pop            = !init_active_q && h_option_pop[h_pick];
    if (h_grant) begin
      h_grant_owner = h_request_owner;
      h_grant_ins   = h_request_owner == OWNER_H_INS;
      h_grant_p1    = h_request_owner == OWNER_H_P1;
      h_grant_p2    = h_request_owner == OWNER_H_P2;
    end
  end

  // Buckets in use follow the cycle's head write, which empties a bucket
  // when its nonempty bit is clear (bypass 7)
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bucket_used_q <= '0;
      emptied_q     <= 1'b0;
    end else begin
      if (cw_h_valid) bucket_used_q[cw_h_bucket] <= cw_h_data[13];
      emptied_q <= cw_h_valid && !cw_h_data[13];
    end
    emptied_bucket_q <= cw_h_bucket;
  end

  // Bucket-head cache, kept up to date by every head write
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hc_valid_q <= '0;
      hc_next_q  <= '0;
    end else begin
      logic        push_present;
      logic        read_present;
      logic        read_fill;
      logic [1:0]  next;
      push_present = 1'b0;
      read_present = 1'b0;
      for (int i = 0; i < HEAD_CACHE; i++) begin
        if (hc_valid_q[i] && hc_bucket_q[i] == h_push_addr) push_present = 1'b1;
        if (hc_valid_q[i] && hc_bucket_q[i] == h_read_addr_q) read_present = 1'b1;
      end
      read_fill = h_owner_q != OWNER_H_NONE && !h_from_cache_q && !read_present
               && !(h_push_valid && h_push_addr == h_read_addr_q);
      next = hc_next_q;
      for (int i = 0; i < HEAD_CACHE; i++) begin
        hc_word_q[i] <= snoop_head(hc_bucket_q[i], hc_word_q[i], cw_h_valid, cw_h_bucket, cw_h_data);
      end
      if (h_push_valid) begin
        if (!push_present) begin
          hc_valid_q[next]  <= 1'b1;
          hc_bucket_q[next] <= h_push_addr;
          hc_word_q[next]   <= h_push_data;
          next = next + 1'b1;
        end
      end
      if (read_fill) begin
        hc_valid_q[next]  <= 1'b1;
        hc_bucket_q[next] <= h_read_addr_q;
        hc_word_q[next]   <= snoop_head(h_read_addr_q, h_data, cw_h_valid, cw_h_bucket, cw_h_data);
        next = next + 1'b1;
      end
      hc_next_q <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      h_from_cache_q <= 1'b0;
    end else begin
      h_from_cache_q <= h_grant && h_cache_hit;
    end
    if (h_grant && h_cache_hit) begin
      h_cache_data_q <= h_option_word[h_pick[1] ? 2'd2 : h_pick];
    end
  end

  // SRAM pins
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (walk_uses[bank]) begin
        arrival_ce[bank]   = 1'b1;
        arrival_we[bank]   = 1'b0;
        arrival_addr[bank] = candidate_addr[7:0];
        key_ce[bank]       = 1'b1;
        key_we[bank]       = 1'b0;
        key_addr[bank]     = candidate_addr[7:0];
      end else begin
        arrival_ce[bank]   = a_pop[bank] || a_grant_owner[bank] != OWNER_NONE;
        arrival_we[bank]   = a_pop[bank];
        arrival_addr[bank] = a_pop[bank] ? a_head_addr[bank] : a_grant_addr[bank];
        key_ce[bank]       = k_pop[bank] || k_grant_refill[bank];
        key_we[bank]       = k_pop[bank];
        key_addr[bank]     = k_pop[bank] ? k_head_addr[bank] : k_grant_addr[bank];
      end
      if (walk_uses[bank] && walk_bucket) begin
        bucket_ce[bank]   = 1'b1;
        bucket_we[bank]   = 1'b0;
        bucket_addr[bank] = candidate_addr[7:0];
      end else begin
        bucket_ce[bank]   = b_pop[bank] || b_grant_owner[bank] != OWNER_NONE;
        bucket_we[bank]   = b_pop[bank];
        bucket_addr[bank] = b_pop[bank] ? b_head_addr[bank] : b_grant_addr[bank];
      end
      arrival_wdata[bank] = a_head_data[bank];
      bucket_wdata[bank]  = b_head_data[bank];
      key_wdata[bank]     = k_head_data[bank];
    end
    if (init_active_q) begin
      head_ce    = 1'b1;
      head_we    = 1'b1;
      head_addr  = init_addr_q;
      head_wdata = '0;
    end else begin
      head_ce    = h_pop || h_use_port;
      head_we    = h_pop;
      head_addr  = h_option_addr[h_pick];
      head_wdata = h_head_data;
    end
  end

  // ==========================================================================
  // Slot updates, removal from the window, release
  // ==========================================================================
  logic       removal_next;
  logic [2:0] removal_next_slot;
  logic [2:0] remove_slot_q;
  logic [8:0] remove_entry_q;
  logic       remove_pick;
  logic       retire;
  logic [2:0] retire_slot;
  logic       retire_free;
  logic       place_retire;
  logic [0:0] place_retire_index;
  logic       rel_match;
  logic [2:0] rel_slot;

  // The entry to remove is chosen a cycle ahead, so that the window's
  // compaction starts from flops. A pending removal stays pending until it
  // is made, so the choice is still valid in the next cycle.
  always_comb begin
    removal_next      = 1'b0;
    removal_next_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_gone[s] && !slot_removed_q[s] && !(remove_pick && remove_slot_q == 3'(s))) begin
        removal_next      = 1'b1;
        removal_next_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      removal_pending_q <= 1'b0;
    end else begin
      removal_pending_q <= removal_next;
    end
    remove_slot_q  <= removal_next_slot;
    remove_entry_q <= slot_entry_q[removal_next_slot];
  end

  // stall 3: the window moves the compare results with a removal, so no
  // removal waits for a search
  assign remove_pick = removal_pending_q;

  // Entries matched in this cycle outside the window are marked dead. The
  // window is looked up as it stands, so a refill append is seen (bypass 9).
  always_comb begin
    stop_in_window = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (place_valid[i] && place_entry[i] == compare_entry_q) stop_in_window = 1'b1;
    end
    mark_stop = exact_stop && !stop_in_window;
    for (int s = 0; s < SLOTS; s++) begin
      mark_decision[s] = slot_deciding_win[s] && !slot_in_window[s];
    end
  end

  // A written slot retires once out of the window. An entry still linked
  // in the chain waits for its release and is then left dead to the
  // passes. Any other entry is freed, or freed later by its release.
  always_comb begin
    retire      = 1'b0;
    retire_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_written[s] && slot_removed_q[s]
          && (slot_linked_q[s] ? slot_released_q[s] && !(takeout && takeout_entry == slot_entry_q[s])
                               : !pointer_on_out)) begin
        retire      = 1'b1;
        retire_slot = 3'(s);
      end
    end
    retire_free = retire && slot_released_q[retire_slot] && !slot_linked_q[retire_slot];
    place_retire       = !retire_free && |place_valid_q && !pointer_on_out;
    place_retire_index = place_valid_q[0] ? 1'b0 : 1'b1;
    rel_match = 1'b0;
    rel_slot  = '0;
    // The release of an entry taken through an exact claim can arrive with
    // the decision that settles the claim, or ahead of it
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_free[s] && slot_entry_q[s] == rel_entry) begin
        rel_match = 1'b1;
        rel_slot  = 3'(s);
      end
    end
  end

  assign window_remove_valid = remove_pick;
  assign window_remove_entry = remove_entry_q;

  assign free0_valid = retire_free || place_retire;
  assign free0_entry = retire_free ? slot_entry_q[retire_slot] : place_entry_q[place_retire_index];
  assign free1_valid = rel_valid && (!rel_match || (retire && rel_slot == retire_slot
                                                     && !slot_linked_q[retire_slot]));
  assign free1_entry = rel_entry;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state_q[s]    <= SLOT_FREE;
        slot_released_q[s] <= 1'b0;
        slot_removed_q[s]  <= 1'b1;
        slot_linked_q[s]   <= 1'b0;
        slot_claim_q[s]    <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (remove_pick && remove_slot_q == 3'(s)) begin
          slot_removed_q[s] <= 1'b1;
        end
        if (rel_valid && rel_match && rel_slot == 3'(s)) begin
          slot_released_q[s] <= 1'b1;
        end
        if (takeout && slot_gone[s] && slot_entry_q[s] == takeout_entry) begin
          slot_linked_q[s] <= 1'b0;
        end
        if (slot_deciding_win[s]) begin
          slot_state_q[s]    <= SLOT_WON;
          slot_removed_q[s]  <= !slot_in_window[s];
          slot_linked_q[s]   <= mark_decision[s] && !(rf_out && slot_entry_q[s] == rf_entry_q);
        end else if (slot_deciding[s]) begin
          // A claim that holds for this outcome turns into a hold of its owner
          if (slot_claimed[s] && (slot_held[s] != dec_win)) begin
            slot_state_q[s] <= SLOT_HELD;
            slot_track_q[s] <= slot_owner_q[s];
          end else begin
            slot_state_q[s] <= SLOT_FREE;
          end
          slot_claim_q[s] <= 1'b0;
        end
        if (claim_now[s]) begin
          slot_claim_q[s] <= 1'b1;
          slot_owner_q[s] <= p2_slot_q;
          slot_exact_q[s] <= !p2_wild_q;
        end
        if (ur_commit && ur_slot_q == 3'(s)) begin
          slot_state_q[s] <= SLOT_WRITTEN;
        end
        if ((eg_commit[0] && eg_slot_q[0] == 3'(s)) || (eg_commit[1] && eg_slot_q[1] == 3'(s))) begin
          slot_state_q[s] <= SLOT_WRITTEN;
        end
        if (retire && retire_slot == 3'(s)) begin
          slot_state_q[s] <= SLOT_FREE;
        end
        if (allocate && first_free_slot == 3'(s)) begin
          slot_state_q[s]    <= allocate_state;
          slot_entry_q[s]    <= allocate_entry;
          slot_track_q[s]    <= allocate_track;
          slot_owner_q[s]    <= allocate_owner;
          slot_exact_q[s]    <= !p2_wild_q;
          slot_claim_q[s]    <= 1'b0;
          slot_bucket_q[s]   <= allocate_bucket;
          slot_released_q[s] <= 1'b0;
          slot_removed_q[s]  <= allocate_state == SLOT_HELD || allocate_state == SLOT_CLAIM
                             || !stop_in_window;
          slot_linked_q[s]   <= mark_stop && !(rf_out && compare_entry_q == rf_entry_q);
        end
      end
    end
  end

  // ==========================================================================
  // Window writes
  // ==========================================================================
  logic ins_window_append;

  assign ins_window_append = ins_commit && ins_to_window;
  assign rf_window_append  = rf_commit && !rf_matched;

  always_comb begin
    window_append_valid = ins_window_append || rf_window_append;
    if (ins_window_append) begin
      window_append_key    = ins_key_q;
      window_append_seq    = ins_seq_q;
      window_append_entry  = ins_entry_q;
      window_append_bucket = ins_bucket_q;
    end else begin
      window_append_key    = rf_key_now;
      window_append_seq    = rf_word_now.seq;
      window_append_entry  = rf_entry_q;
      window_append_bucket = rf_word_now.bucket;
    end
  end

  // ==========================================================================
  // Chain registers, dead map and counts
  // ==========================================================================
  logic [1:0] mark_count;

  // A decision turns at most one held slot and one claim slot to unlink,
  // because its post holds one entry and that entry takes one claim
  always_comb begin
    mark_held        = 1'b0;
    mark_held_entry  = '0;
    mark_claim       = 1'b0;
    mark_claim_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_decision[s] && slot_held[s]) begin
        mark_held       = 1'b1;
        mark_held_entry = mark_held_entry | slot_entry_q[s];
      end
      if (mark_decision[s] && !slot_held[s]) begin
        mark_claim       = 1'b1;
        mark_claim_entry = mark_claim_entry | slot_entry_q[s];
      end
    end
  end

  always_comb begin
    mark_count = 2'(mark_stop);
    for (int s = 0; s < SLOTS; s++) begin
      mark_count = mark_count + 2'(mark_decision[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      chain_valid_q <= 1'b0;
      chain_head_q  <= '0;
      chain_end_q   <= '0;
      chain_live_q  <= '0;
      dead_count_q  <= '0;
    end else begin
      chain_live_q <= chain_live_q + 10'(ins_commit && !ins_to_window)
                    - 10'(rf_commit && !rf_matched) - 10'(mark_count);
      dead_count_q <= dead_count_q + 10'(mark_count) - 10'(takeout);
      if (ins_commit && !ins_to_window) begin
        chain_valid_q      <= 1'b1;
        chain_end_q        <= ins_entry_q;
        chain_end_seq_q    <= ins_seq_q;
        chain_end_bucket_q <= ins_bucket_q;
        if (!chain_valid_q) begin
          chain_head_q <= ins_entry_q;
        end
      end
      if (rf_commit) begin
        if (rf_end_now && ins_commit && ins_link) begin
          chain_head_q <= ins_entry_q;
        end else if (rf_end_now) begin
          chain_valid_q <= 1'b0;
        end else begin
          chain_head_q <= rf_word_now.next;
        end
      end
      if (wt_commit && !wt_pred_valid_q) begin
        if (wt_entry_q == chain_end_q) begin
          chain_valid_q <= 1'b0;
        end else begin
          chain_head_q <= wt_next_q;
        end
      end
      if (wt_commit && wt_pred_valid_q && wt_entry_q == chain_end_q) begin
        chain_end_q        <= wt_pred_q;
        chain_end_seq_q    <= wt_pred_word_q.seq;
        chain_end_bucket_q <= wt_pred_word_q.bucket;
      end
      if (ps_commit && ps_take_entry_q == chain_end_q) begin
        chain_end_q        <= ps_pred_q;
        chain_end_seq_q    <= ps_pred_word_q.seq;
        chain_end_bucket_q <= ps_pred_word_q.bucket;
      end
      if (rn_assign && rn_in_chain_q && rn_entry_q == chain_end_q) begin
        chain_end_seq_q <= renumber_seq;
      end
    end
  end

  // A freed entry's dead bit is cleared a cycle later, which keeps the
  // retire decision off the 512 clear enables. The allocator registers the
  // free as well, so the entry is named by nothing until the clear.
  logic       clear0_valid_q;
  logic       clear1_valid_q;
  logic [8:0] clear0_entry_q;
  logic [8:0] clear1_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear0_valid_q <= 1'b0;
      clear1_valid_q <= 1'b0;
    end else begin
      clear0_valid_q <= free0_valid;
      clear1_valid_q <= free1_valid;
    end
    if (free0_valid) clear0_entry_q <= free0_entry;
    if (free1_valid) clear1_entry_q <= free1_entry;
  end

  // Dead bits stay set until the entry is freed
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dead_q <= '0;
    end else begin
      if (mark_stop) dead_q[compare_entry_q] <= 1'b1;
      if (mark_held) dead_q[mark_held_entry] <= 1'b1;
      if (mark_claim) dead_q[mark_claim_entry] <= 1'b1;
      if (clear0_valid_q) dead_q[clear0_entry_q] <= 1'b0;
      if (clear1_valid_q) dead_q[clear1_entry_q] <= 1'b0;
    end
  end

  // Retire places
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      place_valid_q <= '0;
    end else begin
      if (place_retire) begin
        place_valid_q[place_retire_index] <= 1'b0;
      end
      if (takeout && !takeout_slot_hit) begin
        if (!place_valid_q[0]) begin
          place_valid_q[0] <= 1'b1;
          place_entry_q[0] <= takeout_entry;
        end else begin
          place_valid_q[1] <= 1'b1;
          place_entry_q[1] <= takeout_entry;
        end
      end
    end
  end

  assign oldest_valid = !window_empty;
  assign oldest_seq   = place_seq[0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Initializer
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      init_active_q <= 1'b1;
      init_addr_q   <= '0;
    end else if (init_active_q) begin
      init_addr_q <= init_addr_q + 1'b1;
      if (init_addr_q == 8'hff) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_done = !init_active_q;

  // Port owners
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a_owner_q  <= '0;
      k_refill_q <= '0;
      h_owner_q  <= OWNER_H_NONE;
    end else begin
      a_owner_q  <= a_grant_owner;
      k_refill_q <= k_grant_refill;
      h_owner_q  <= h_grant_owner;
    end
  end

  // Read addresses select the bypass in the data cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (arrival_ce[bank] && !arrival_we[bank]) a_read_addr_q[bank] <= arrival_addr[bank];
      if (bucket_ce[bank] && !bucket_we[bank])   b_read_addr_q[bank] <= bucket_addr[bank];
      if (key_ce[bank] && !key_we[bank])         k_read_addr_q[bank] <= key_addr[bank];
    end
    if (head_ce && !head_we) h_read_addr_q <= head_addr;
  end

  // Insertion engine
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ins_read_q <= 1'b0;
      ins_hold_q <= 1'b0;
    end else begin
      if (ins_commit) begin
        ins_hold_q <= 1'b0;
      end
      if (ins_read_q) begin
        ins_read_q <= 1'b0;
        ins_hold_q <= 1'b1;
      end
      if (ins_pop) begin
        ins_read_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_pop) begin
      ins_key_q    <= ins_key;
      ins_bucket_q <= ins_bucket;
      ins_seq_q    <= ins_seq;
      ins_entry_q  <= ins_entry;
    end
    if (ins_read_q) begin
      ins_head_q <= snoop_head(ins_bucket_q, h_data, cw_h_valid, cw_h_bucket, cw_h_data);
    end else if (ins_hold_q) begin
      ins_head_q <= snoop_head(ins_bucket_q, ins_head_q, cw_h_valid, cw_h_bucket, cw_h_data);
    end
  end

  assign insert_done = ins_commit;

  // Exact-post head lookup
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p1_read_q <= 1'b0;
      p1_hold_q <= 1'b0;
    end else begin
      if (p2_take_exact) begin
        p1_hold_q <= 1'b0;
      end
      if (p1_read_q) begin
        p1_read_q <= 1'b0;
        p1_hold_q <= !p2_take_exact;
      end
      if (p1_request && h_grant_p1) begin
        p1_read_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_request && h_grant_p1) begin
      p1_key_q    <= post_key;
      p1_bucket_q <= post_bucket;
      p1_stamp_q  <= post_stamp;
      p1_slot_q   <= post_slot;
    end
    if (p1_read_q) begin
      p1_head_q <= snoop_head(p1_bucket_q, h_data, cw_h_valid, cw_h_bucket, cw_h_data);
    end else if (p1_hold_q) begin
      p1_head_q <= snoop_head(p1_bucket_q, p1_head_q, cw_h_valid, cw_h_bucket, cw_h_data);
    end
  end

  // Post engine
  logic [2:0] p2_state_next;
  logic       ans_from_renumber;

  assign p2_state_next = (p2_state_q == P2_HREQ && h_grant_p2) ? P2_HDATA : p2_state_d;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p2_state_q       <= P2_IDLE;
      search_held_q    <= 1'b0;
      select_again_q   <= 1'b0;
      ans_valid        <= 1'b0;
      p2_ahead_q       <= '0;
    end else begin
      if (p2_take_wild) begin
        p2_ahead_q <= post_ahead - 3'(insert_done && post_ahead != '0);
      end else if (p2_take_exact) begin
        p2_ahead_q <= '0;
      end else if (insert_done && p2_ahead_q != '0) begin
        p2_ahead_q <= p2_ahead_q - 1'b1;
      end
      p2_state_q       <= p2_state_next;
      select_again_q   <= select_stay;
      search_held_q    <= p2_state_next == P2_WCMP || p2_state_next == P2_WAIT;
      ans_valid        <= answer || ans_from_renumber;
    end
  end

  // Renumbering answers: a window copy, a chain entry's word, or none
  assign ans_from_renumber = rn_offer_window_q || rn_offer_chain || rn_offer_held_q || rn_none_q;

  always_ff @(posedge clk) begin
    if (rn_offer_window_q) begin
      ans_kind  <= ANS_CANDIDATE;
      ans_entry <= rn_entry_q;
      ans_seq   <= place_seq[rn_pos_q[$clog2(WINDOW_DEPTH)-1:0]];
    end else if (rn_offer_chain) begin
      ans_kind  <= ANS_CANDIDATE;
      ans_entry <= rn_addr_q;
      ans_seq   <= rn_word.seq;
    end else if (rn_offer_held_q) begin
      ans_kind  <= ANS_CANDIDATE;
      ans_entry <= rn_entry_q;
      ans_seq   <= rn_word_q.seq;
    end else if (rn_none_q) begin
      ans_kind  <= ANS_NONE;
    end else if (answer) begin
      ans_kind      <= answer_kind;
      ans_slot      <= answer_slot;
      ans_entry     <= answer_entry;
      ans_seq       <= answer_seq;
      ans_alt_valid <= answer_alt_valid;
      ans_alt_entry <= answer_alt_entry;
      ans_alt_seq   <= answer_alt_seq;
      ans_dep_slot  <= answer_dep;
    end
    if (wait_start) begin
      p2_wait_q <= wait_slot;
    end
    p2_wait_dec_q <= !wait_start && (p2_wait_dec_q || (p2_state_q == P2_WAIT && dec_valid));
    if (p2_take_exact) begin
      p2_wild_q   <= 1'b0;
      p2_key_q    <= p1_key_q;
      p2_mask_q   <= '0;
      p2_bucket_q <= p1_bucket_q;
      p2_stamp_q  <= p1_stamp_q;
      p2_slot_q   <= p1_slot_q;
    end else if (p2_take_wild) begin
      p2_wild_q   <= 1'b1;
      p2_key_q    <= post_key;
      p2_mask_q   <= post_mask;
      p2_bucket_q <= post_bucket;
      p2_stamp_q  <= post_stamp;
      p2_slot_q   <= post_slot;
    end
    if (search_valid) begin
      p2_search_ahead_q <= p2_take_wild ? post_ahead != '0 : p2_ahead_q != '0;
      p2_beyond_q       <= !window_covers;
    end
  end

  // Head word of the exact walk's bucket, followed until the stop
  always_ff @(posedge clk) begin
    if (p2_take_exact) begin
      p2_head_q <= snoop_head(p1_bucket_q, p1_word, cw_h_valid, cw_h_bucket, cw_h_data);
    end else if (p2_state_q == P2_HDATA) begin
      p2_head_q <= snoop_head(p2_bucket_q, h_data, cw_h_valid, cw_h_bucket, cw_h_data);
    end else begin
      p2_head_q <= snoop_head(p2_bucket_q, p2_head_q, cw_h_valid, cw_h_bucket, cw_h_data);
    end
  end

  // Walk
  assign compare_hold = compare_valid_q && stop_blocked;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_active_q   <= 1'b0;
      issue_valid_q   <= 1'b0;
      hold_valid_q    <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      walk_active_q   <= walk_start || walk_continue || compare_hold;
      issue_valid_q   <= walk_go;
      hold_valid_q    <= candidate_valid && walk_blocked;
      compare_valid_q <= compare_hold || (walk_continue && issue_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_bucket_q <= walk_start_bucket;
    end
    if (walk_go) begin
      issue_addr_q   <= candidate_addr;
      issue_copy_q   <= window_lookup_hit || window_lookup_end;
      issue_end_q    <= window_lookup_end;
      issue_seq_q    <= window_lookup_hit ? window_lookup_seq : chain_end_seq_q;
      issue_bucket_q <= window_lookup_hit ? window_lookup_bucket : chain_end_bucket_q;
    end
    if (candidate_valid && walk_blocked) begin
      hold_addr_q <= candidate_addr;
    end
    if (walk_continue && issue_valid_q) begin
      bucket_word_t word;
      word = snoop_bucket(issue_addr_q, walk_b, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      compare_entry_q         <= issue_addr_q;
      compare_tail_q          <= walk_at_tail;
      compare_match_q         <= ((walk_k ^ p2_key_q) & ~p2_mask_q) == '0;
      compare_older_q         <= older(walk_seq, p2_stamp_q);
      compare_seq_q           <= walk_seq;
      compare_bucket_q        <= walk_entry_bucket;
      compare_gone_q          <= issue_gone;
      compare_written_q       <= issue_written;
      compare_reserved_q      <= issue_reserved;
      compare_reserved_slot_q <= issue_reserved_slot;
      compare_next_q          <= word.next;
      compare_has_next_q      <= word.has_next;
      compare_dead_q          <= dead_walk;
      compare_out_q           <= issue_out;
      compare_keep_q          <= issue_keep;
      compare_word_q          <= snoop_arrival(issue_addr_q, {walk_a.next, walk_seq, walk_entry_bucket, 1'b0},
                                               cw_a_valid, cw_a_entry, cw_a_data);
    end else if (compare_hold) begin
      bucket_word_t word;
      compare_out_q <= compare_out;
      word.next     = compare_next_q;
      word.has_next = compare_has_next_q;
      word.zero     = '0;
      word = snoop_bucket(compare_entry_q, word, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      compare_next_q     <= word.next;
      compare_has_next_q <= word.has_next;
    end
  end

  // The walk's bucket predecessor: the last entry read whose unlink is not
  // written, or the head position, following unlinks (bypass 6)
  always_ff @(posedge clk) begin
    logic [9:0] pred;
    pred = follow_pred(walk_pred_valid_q, walk_pred_q, unlink_go, unlink_entry,
                       unlink_pred_valid, unlink_pred);
    if (walk_start) begin
      pred = '0;
    end else if (compare_valid_q && !compare_stop && !compare_written_q) begin
      pred = follow_pred(1'b1, compare_entry_q, unlink_go, unlink_entry, unlink_pred_valid, unlink_pred);
    end
    walk_pred_valid_q <= pred[9];
    walk_pred_q       <= pred[8:0];
  end

  assign walk_step = issue_valid_q;

  // Held entry kept by the walk
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      kx_valid_q   <= 1'b0;
      walk_abort_q <= 1'b0;
    end else begin
      kx_valid_q   <= kx_load || (kx_live && !answer && !wait_start
                                  && (p2_state_q == P2_WALK || p2_state_q == P2_WSTART));
      walk_abort_q <= kx_lost && p2_state_q == P2_WALK;
    end
  end

  always_ff @(posedge clk) begin
    if (kx_load) begin
      kx_slot_q  <= pick_slot[a_index];
      kx_entry_q <= pick_entry[a_index];
      kx_seq_q   <= pick_seq[a_index];
    end else if (!kx_valid_q) begin
      kx_slot_q  <= compare_reserved_slot_q;
      kx_entry_q <= compare_entry_q;
      kx_seq_q   <= compare_seq_q;
    end
  end

  // Wildcard walk's chain predecessor and take-out
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wt_valid_q <= 1'b0;
    end else begin
      if (wt_valid_q && (wt_commit || wt_stale)) begin
        wt_valid_q <= 1'b0;
      end
      if (wt_load) begin
        wt_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_word_t word;
    wp_word_q      <= snoop_arrival(wp_q, wp_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    wt_pred_word_q <= snoop_arrival(wt_pred_q, wt_pred_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    word      = '0;
    word.next = wt_next_q;
    word      = snoop_arrival(wt_entry_q, word, cw_a_valid, cw_a_entry, cw_a_data);
    wt_next_q <= word.next;
    if (walk_start) begin
      wp_valid_q <= 1'b0;
    end else if (wt_pass_over) begin
      wp_valid_q <= 1'b1;
      wp_q       <= compare_entry_q;
      wp_word_q  <= snoop_arrival(compare_entry_q, compare_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    end else if (wt_commit && wp_valid_q && wp_q == wt_entry_q) begin
      // The walk kept as predecessor the entry that the last walk's
      // take-out removes now, so it falls back to that take-out's
      // predecessor
      wp_valid_q <= wt_pred_valid_q;
      wp_q       <= wt_pred_q;
      wp_word_q  <= wt_word;
    end
    if (wt_load) begin
      word            = snoop_arrival(compare_entry_q, compare_word_q, cw_a_valid, cw_a_entry, cw_a_data);
      wt_entry_q      <= compare_entry_q;
      wt_next_q       <= word.next;
      wt_pred_valid_q <= wp_valid_q;
      wt_pred_q       <= wp_q;
      wt_pred_word_q  <= snoop_arrival(wp_q, wp_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    end
  end

  // Exact unlink request
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ur_valid_q <= 1'b0;
    end else begin
      ur_valid_q <= exact_stop || (ur_valid_q && !ur_commit);
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0]   pred;
    bucket_word_t word;
    if (exact_stop) begin
      pred          = follow_pred(walk_pred_valid_q, walk_pred_q, unlink_go, unlink_entry,
                                  unlink_pred_valid, unlink_pred);
      word          = '0;
      word.next     = compare_next_q;
      word.has_next = compare_has_next_q;
      word          = snoop_bucket(compare_entry_q, word, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      ur_slot_q       <= first_free_slot;
      ur_entry_q      <= compare_entry_q;
      ur_bucket_q     <= p2_bucket_q;
      ur_head_q       <= snoop_head(p2_bucket_q, p2_head_q, cw_h_valid, cw_h_bucket, cw_h_data);
    end else begin
      pred          = follow_pred(ur_pred_valid_q, ur_pred_q, unlink_go, unlink_entry,
                                  unlink_pred_valid, unlink_pred);
      word          = '0;
      word.next     = ur_next_q;
      word.has_next = ur_next_valid_q;
      word          = snoop_bucket(ur_entry_q, word, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      ur_head_q       <= snoop_head(ur_bucket_q, ur_head_q, cw_h_valid, cw_h_bucket, cw_h_data);
    end
    ur_pred_valid_q <= pred[9];
    ur_pred_q       <= pred[8:0];
    ur_next_valid_q <= word.has_next;
    ur_next_q       <= word.next;
  end

  // Engines
  always_ff @(posedge clk) begin
    eg_read_addr_q <= eg_go[0] ? eg_addr_q[0] : eg_addr_q[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int k = 0; k < ENGINES; k++) begin
        eg_state_q[k] <= EG_IDLE;
      end
      eg_read_q <= '0;
    end else begin
      eg_read_q <= eg_grant;
      for (int k = 0; k < ENGINES; k++) begin
        head_word_t head_now;
        head_word_t head_held;
        head_now  = eg_head_now[k];
        head_held = eg_head_q[k];
        case (eg_state_q[k])
          EG_IDLE: begin
            if (eg_pick[k]) eg_state_q[k] <= eg_h_granted[k] ? EG_HDATA : EG_HEAD;
          end
          EG_HEAD: begin
            if (eg_h_granted[k]) eg_state_q[k] <= EG_HDATA;
          end
          EG_HDATA: begin
            if (eg_commit[k]) begin
              eg_state_q[k] <= EG_IDLE;
            end else if (eg_head_data[k]) begin
              if (head_now.first == eg_entry_q[k]) begin
                eg_state_q[k] <= head_now.last == eg_entry_q[k] ? EG_COMMIT : EG_XREAD;
              end else begin
                eg_state_q[k] <= EG_WALK;
              end
            end
          end
          EG_WALK: begin
            if (eg_data[k] && eg_word.has_next && eg_word.next == eg_entry_q[k]) begin
              eg_state_q[k] <= (head_held.last == eg_entry_q[k]) ? EG_COMMIT : EG_XREAD;
            end
          end
          EG_XREAD: begin
            if (eg_data[k]) eg_state_q[k] <= EG_COMMIT;
          end
          EG_COMMIT: begin
            if (eg_commit[k]) eg_state_q[k] <= EG_IDLE;
          end
          default: begin
            eg_state_q[k] <= EG_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      logic [9:0]   pred;
      logic [9:0]   run;
      bucket_word_t next_word;
      head_word_t   head_now;
      head_now = eg_head_now[k];
      pred = follow_pred(eg_pred_valid_q[k], eg_pred_q[k], unlink_go, unlink_entry, unlink_pred_valid,
                         unlink_pred);
      run  = follow_pred(eg_run_valid_q[k], eg_run_q[k], unlink_go, unlink_entry, unlink_pred_valid,
                         unlink_pred);
      next_word          = '0;
      next_word.next     = eg_next_q[k];
      next_word.has_next = eg_next_valid_q[k];
      next_word          = snoop_bucket(eg_entry_q[k], next_word, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      eg_head_q[k] <= snoop_head(eg_bucket_q[k], eg_head_q[k], cw_h_valid, cw_h_bucket, cw_h_data);
      if (eg_pick[k]) begin
        eg_slot_q[k]   <= eg_pick_slot;
        eg_entry_q[k]  <= slot_entry_q[eg_pick_slot];
        eg_bucket_q[k] <= slot_bucket_q[eg_pick_slot];
        pred = '0;
        run  = '0;
      end
      if (eg_head_data[k]) begin
        eg_head_q[k] <= eg_head_now[k];
        eg_addr_q[k] <= head_now.first == eg_entry_q[k] ? eg_entry_q[k] : head_now.first;
        pred      = '0;
        run       = '0;
        next_word = snoop_bucket(eg_entry_q[k], '0, cw_b0_valid, cw_b0_entry, cw_b0_data, cw_b1_valid, cw_b1_entry, cw_b1_data);
      end
      if (eg_data[k] && eg_state_q[k] == EG_WALK) begin
        logic [9:0] here;
        here = eg_data_written ? run
                               : follow_pred(1'b1, eg_read_addr_q, unlink_go, unlink_entry,
                                             unlink_pred_valid, unlink_pred);
        run = here;
        if (eg_word.has_next && eg_word.next == eg_entry_q[k]) begin
          pred         = here;
          eg_addr_q[k] <= eg_entry_q[k];
        end else begin
          eg_addr_q[k] <= eg_word.next;
        end
      end
      if (eg_data[k] && eg_state_q[k] == EG_XREAD) begin
        next_word = eg_word;
      end
      eg_pred_valid_q[k] <= pred[9];
      eg_pred_q[k]       <= pred[8:0];
      eg_run_valid_q[k]  <= run[9];
      eg_run_q[k]        <= run[8:0];
      eg_next_valid_q[k] <= next_word.has_next;
      eg_next_q[k]       <= next_word.next;
    end
  end

  // Refill
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rf_state_q <= RF_IDLE;
      rf_seen_q  <= 1'b0;
    end else begin
      rf_seen_q <= rf_window_append || (rf_seen_q && select_stay);
      case (rf_state_q)
        RF_IDLE: begin
          if (rf_start) rf_state_q <= RF_READ;
        end
        RF_READ: begin
          if (rf_again) begin
            rf_state_q <= RF_READ;
          end else if (rf_commit || (rf_ready && rf_drop)) begin
            rf_state_q <= RF_IDLE;
          end else if (rf_ready) begin
            rf_state_q <= RF_HOLD;
          end
        end
        default: begin
          if (rf_again) begin
            rf_state_q <= RF_READ;
          end else if (rf_commit || rf_drop) begin
            rf_state_q <= RF_IDLE;
          end
        end
      endcase
      // stall 12
      if (p2_state_q == P2_WSEL && p2_state_d == P2_WSTART && !rf_commit) begin
        rf_state_q <= RF_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_word_t word;
    rf_word_q <= snoop_arrival(rf_entry_q, rf_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    // bypass 2: the chain end's word is taken from its register
    if (rf_start || rf_again) begin
      logic [8:0] head;
      logic       at_end;
      head        = rf_start ? chain_head_q : rf_word_now.next;
      at_end      = head == chain_end_q;
      word        = '0;
      word.next   = head;
      word.seq    = chain_end_seq_q;
      word.bucket = chain_end_bucket_q;
      rf_entry_q  <= head;
      rf_a_want_q <= !at_end;
      rf_a_have_q <= at_end;
      rf_k_want_q <= 1'b1;
      rf_k_have_q <= 1'b0;
      rf_word_q   <= snoop_arrival(head, word, cw_a_valid, cw_a_entry, cw_a_data);
    end else begin
      if (rf_a_grant) rf_a_want_q <= 1'b0;
      if (rf_k_grant) rf_k_want_q <= 1'b0;
      if (rf_a_data) begin
        rf_a_have_q <= 1'b1;
        rf_word_q   <= rf_word_now;
      end
      if (rf_k_data) begin
        rf_k_have_q <= 1'b1;
        rf_key_q    <= k_data[rf_entry_q[8]];
      end
    end
  end

  // Background pass
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ps_active_q     <= 1'b0;
      ps_addr_valid_q <= 1'b0;
      ps_read_q       <= 1'b0;
      ps_data_valid_q <= 1'b0;
      ps_pred_valid_q <= 1'b0;
      ps_take_valid_q <= 1'b0;
    end else if (ps_drop) begin
      ps_active_q     <= 1'b0;
      ps_addr_valid_q <= 1'b0;
      ps_read_q       <= 1'b0;
      ps_data_valid_q <= 1'b0;
      ps_pred_valid_q <= 1'b0;
      ps_take_valid_q <= 1'b0;
    end else if (ps_start) begin
      ps_active_q     <= 1'b1;
      ps_addr_valid_q <= 1'b1;
      ps_pred_valid_q <= 1'b0;
    end else begin
      ps_read_q <= ps_grant;
      if (ps_grant || ps_end_issue) begin
        ps_addr_valid_q <= 1'b0;
      end
      if ((ps_data && !ps_handle_now) || ps_end_issue) begin
        ps_data_valid_q <= 1'b1;
      end
      if (ps_handle_held) begin
        ps_data_valid_q <= 1'b0;
      end
      if (ps_handle) begin
        ps_addr_valid_q <= ps_go_on && !ps_grant;
        if (!dead_pass) begin
          ps_pred_valid_q <= 1'b1;
          ps_active_q     <= !ps_at_end;
        end else if (!ps_pred_valid_q) begin
          ps_active_q     <= 1'b0;
        end else begin
          ps_take_valid_q <= 1'b1;
        end
      end
      if (ps_take_valid_q && (ps_commit || ps_take_stale)) begin
        ps_take_valid_q <= 1'b0;
        if (!ps_addr_valid_q && !ps_read_q && !ps_data_valid_q) ps_active_q <= 1'b0;
      end
    end
  end

  // stall 7
  function automatic logic ps_names(input logic [8:0] entry, input logic pred_valid,
                                    input logic [8:0] pred, input logic [8:0] addr,
                                    input logic [8:0] data_entry, input logic take_valid,
                                    input logic [8:0] take_entry);
    return (pred_valid && pred == entry) || addr == entry || data_entry == entry
        || (take_valid && take_entry == entry);
  endfunction

  // The pass also goes idle once no dead entry is linked, so that it starts
  // again from the chain head at the next one
  assign ps_drop = ps_active_q
                && ((rf_commit && ps_names(rf_entry_q, ps_pred_valid_q, ps_pred_q, ps_addr_q,
                                           ps_data_entry_q, ps_take_valid_q, ps_take_entry_q))
                 || (wt_commit && ps_names(wt_entry_q, ps_pred_valid_q, ps_pred_q, ps_addr_q,
                                           ps_data_entry_q, ps_take_valid_q, ps_take_entry_q))
                 || (wt_commit && wt_pred_valid_q
                     && ps_names(wt_pred_q, ps_pred_valid_q, ps_pred_q, ps_addr_q,
                                 ps_data_entry_q, ps_take_valid_q, ps_take_entry_q))
                 || renumber_valid
                 || (dead_count_q == '0 && !ps_take_valid_q));

  always_ff @(posedge clk) begin
    arrival_word_t word;
    ps_pred_word_q <= snoop_arrival(ps_pred_q, ps_pred_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    ps_data_word_q <= snoop_arrival(ps_data_entry_q, ps_data_word_q, cw_a_valid, cw_a_entry, cw_a_data);
    word      = '0;
    word.next = ps_take_next_q;
    word      = snoop_arrival(ps_take_entry_q, word, cw_a_valid, cw_a_entry, cw_a_data);
    ps_take_next_q <= word.next;
    if (ps_start) begin
      ps_addr_q <= chain_head_q;
    end
    if (rn_want_q && (rn_grant || rn_bypass)) begin
      ps_data_entry_q <= rn_addr_q;
    end else if (ps_grant) begin
      ps_data_entry_q <= ps_request_addr;
    end else if (ps_end_issue) begin
      word        = '0;
      word.next   = chain_end_q;
      word.seq    = chain_end_seq_q;
      word.bucket = chain_end_bucket_q;
      ps_data_entry_q <= ps_addr_q;
      ps_data_word_q  <= snoop_arrival(ps_addr_q, word, cw_a_valid, cw_a_entry, cw_a_data);
    end
    if (ps_data) begin
      ps_data_word_q <= snoop_arrival(ps_data_entry_q, a_data[ps_data_entry_q[8]], cw_a_valid, cw_a_entry, cw_a_data);
    end
    if (ps_handle) begin
      ps_addr_q <= ps_word_now.next;
      if (!dead_pass) begin
        ps_pred_q      <= ps_data_entry_q;
        ps_pred_word_q <= ps_word_now;
      end else begin
        ps_take_entry_q <= ps_data_entry_q;
        ps_take_next_q  <= ps_word_now.next;
      end
    end
  end

  // Renumbering
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rn_active_q       <= 1'b0;
      rn_want_q         <= 1'b0;
      rn_read_q         <= 1'b0;
      rn_offer_window_q <= 1'b0;
      rn_offer_held_q   <= 1'b0;
      rn_none_q         <= 1'b0;
      rn_asked_q        <= 1'b0;
      rn_held_q         <= 1'b0;
      rn_fetch_end_q    <= 1'b0;
    end else begin
      rn_offer_window_q <= rn_next_window;
      rn_offer_held_q   <= rn_offer_held;
      rn_none_q         <= rn_none;
      rn_read_q         <= rn_want_q && (rn_grant || rn_bypass);
      rn_asked_q        <= (rn_asked_q || rn_chain_turn) && !rn_offered && !rn_none;
      if (rn_want_q && (rn_grant || rn_bypass)) begin
        rn_want_q <= 1'b0;
      end
      if (rn_step_dead || (rn_offered && !rn_offer_last)) begin
        rn_want_q <= 1'b1;
      end
      if (rn_start) begin
        rn_active_q    <= 1'b1;
        rn_want_q      <= chain_valid_q;
        rn_held_q      <= 1'b0;
        rn_fetch_end_q <= !chain_valid_q;
      end else begin
        rn_held_q      <= (rn_held_q && !rn_offer_held) || rn_hold_now;
        rn_fetch_end_q <= rn_fetch_end_q || rn_dead_end || (rn_offered && rn_offer_last);
      end
      if (rn_none) begin
        rn_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rn_want_q && (rn_grant || rn_bypass)) begin
      rn_from_end_q <= rn_bypass;
      rn_end_word_q <= {chain_end_q, chain_end_seq_q, chain_end_bucket_q, 1'b0};
    end
    if (rn_next_window) begin
      rn_pos_q      <= rn_next_pos;
      rn_entry_q    <= place_entry[rn_next_pos[$clog2(WINDOW_DEPTH)-1:0]];
      rn_in_chain_q <= 1'b0;
    end
    if (rn_start) begin
      rn_addr_q <= chain_head_q;
    end else if (rn_step_dead) begin
      rn_addr_q <= rn_word.next;
    end else if (rn_offered && !rn_offer_last) begin
      rn_addr_q <= rn_offer_word.next;
    end
    if (rn_hold_now) begin
      rn_next_entry_q <= rn_addr_q;
      rn_next_word_q  <= rn_word;
    end
    if (rn_offered) begin
      rn_entry_q    <= rn_offer_entry;
      rn_word_q     <= rn_offer_word;
      rn_in_chain_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Work in flight
  // ==========================================================================
  assign working = init_active_q
                || ins_read_q || ins_hold_q
                || p1_read_q || p1_hold_q
                || (p2_state_q != P2_IDLE && p2_state_q != P2_WAIT)
                || (p2_state_q == P2_WAIT && wait_resolved)
                || walk_active_q
                || ur_valid_q
                || |eg_busy
                || |slot_gone
                || rf_state_q != RF_IDLE
                || ps_active_q
                || |place_valid_q
                || dead_count_q != '0
                || rn_want_q || rn_read_q || rn_offer_window_q || rn_offer_held_q || rn_none_q
                || (!window_full && chain_live_q != '0)
                || |a_head_valid || |b_head_valid || |k_head_valid || h_head_valid
                || ans_valid;

endmodule
