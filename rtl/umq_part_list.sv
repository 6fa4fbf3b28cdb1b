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
    logic [8:0]  prev;
    logic [15:0] seq;
  } arrival_word_t;

  typedef struct packed {
    logic [8:0]  next;
    logic [8:0]  prev;
    logic [7:0]  bucket;
    logic        has_next;
    logic        has_prev;
    logic [3:0]  spare;
  } bucket_word_t;

  typedef struct packed {
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [8:0]  tail_prev;
    logic        nonempty;
    logic        tail_prev_valid;
    logic [2:0]  spare;
  } head_word_t;

  localparam int SLOTS         = 6;
  localparam int RESERVE_LIMIT = 4;
  localparam int BUFFER_DEPTH  = 4;
  localparam int FORCE_LEVEL   = BUFFER_DEPTH - 1;
  localparam int SMALL_DEPTH   = 2;

  // Slot states
  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_RESERVED  = 2'd1;
  localparam logic [1:0] SLOT_UNLINK    = 2'd2;
  localparam logic [1:0] SLOT_COMMITTED = 2'd3;

  // Read owners of the arrival, bucket, key and head ports
  localparam logic [2:0] OWNER_NONE     = 3'd0;
  localparam logic [2:0] OWNER_UL_OWN   = 3'd1;
  localparam logic [2:0] OWNER_UL_PREV  = 3'd2;
  localparam logic [2:0] OWNER_UL_NEXT  = 3'd3;
  localparam logic [2:0] OWNER_RF_LAST  = 3'd4;
  localparam logic [2:0] OWNER_RF_NEW   = 3'd5;
  localparam logic [2:0] OWNER_RENUMBER = 3'd6;

  localparam logic [2:0] OWNER_H_UL     = 3'd1;
  localparam logic [2:0] OWNER_H_INS    = 3'd2;
  localparam logic [2:0] OWNER_H_P1     = 3'd3;
  localparam logic [2:0] OWNER_H_P2     = 3'd4;

  // Post engine states
  localparam logic [2:0] P2_IDLE   = 3'd0;
  localparam logic [2:0] P2_WSEL   = 3'd1;
  localparam logic [2:0] P2_WALK   = 3'd2;
  localparam logic [2:0] P2_WAIT   = 3'd3;
  localparam logic [2:0] P2_WCMP   = 3'd4;
  localparam logic [2:0] P2_HREQ   = 3'd5;
  localparam logic [2:0] P2_HDATA  = 3'd6;
  localparam logic [2:0] P2_WSTART = 3'd7;

  // Unlink engine states
  localparam logic [1:0] UL_IDLE   = 2'd0;
  localparam logic [1:0] UL_OWN    = 2'd1;
  localparam logic [1:0] UL_NBR    = 2'd2;

  // Refill states
  localparam logic [1:0] RF_IDLE = 2'd0;
  localparam logic [1:0] RF_LAST = 2'd1;
  localparam logic [1:0] RF_NEW  = 2'd2;

  function automatic logic older(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] stamp);
    logic [SEQ_BITS-1:0] age;
    age = stamp - seq;
    return age != '0 && !age[SEQ_BITS-1];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Arrival list ends
  logic                  list_nonempty_q;
  logic [8:0]            list_head_q;
  logic [15:0]           list_head_seq_q;
  logic [8:0]            list_tail_q;
  logic [8:0]            list_tail_prev_q;
  logic [15:0]           list_tail_seq_q;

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
  logic [2:0]            p2_ahead_q;
  logic                  p2_search_ahead_q;
  logic                  p2_beyond_q;
  logic                  p2_from_head_q;
  logic [8:0]            p2_walk_from_q;

  // Both outcomes of a wait for a wildcard decision, prepared at the select
  logic                  p2_prepared_q;
  logic                  p2_alt_ok_q;
  logic                  p2_alt_found_q;
  logic [8:0]            p2_first_entry_q;
  logic [15:0]           p2_first_seq_q;
  logic [8:0]            p2_alt_entry_q;
  logic [15:0]           p2_alt_seq_q;

  // Decision of the last cycle
  logic                  dec_last_valid_q;
  logic                  dec_last_win_q;
  logic [SLOT_BITS-1:0]  dec_last_slot_q;

  // Walk
  logic                  walk_active_q;
  logic                  walk_bucket_q;
  logic                  issue_valid_q;
  logic                  issue_first_q;
  logic [8:0]            issue_addr_q;
  logic                  hold_valid_q;
  logic                  hold_first_q;
  logic [8:0]            hold_addr_q;
  logic                  compare_valid_q;
  logic                  compare_first_q;
  logic                  compare_tail_q;
  logic [8:0]            compare_entry_q;
  logic                  compare_match_q;
  logic                  compare_older_q;
  logic [15:0]           compare_seq_q;
  logic                  compare_gone_q;
  logic                  compare_reserved_q;
  logic [2:0]            compare_reserved_slot_q;

  // Slots
  logic [1:0]            slot_state_q    [SLOTS];
  logic [8:0]            slot_entry_q    [SLOTS];
  logic [SLOT_BITS-1:0]  slot_track_q    [SLOTS];
  logic                  slot_released_q [SLOTS];
  logic                  slot_removed_q  [SLOTS];

  // Unlink engine
  logic [1:0]            ul_state_q;
  logic [2:0]            ul_slot_q;
  logic [8:0]            ul_entry_q;
  logic [6:0]            ul_pending_q;
  logic [2:0]            ul_inflight_count;
  logic                  ul_is_head_q;
  logic                  ul_is_tail_q;
  arrival_word_t         ul_own_a_q;
  bucket_word_t          ul_own_b_q;
  arrival_word_t         ul_prev_a_q;
  arrival_word_t         ul_next_a_q;
  bucket_word_t          ul_prev_b_q;
  bucket_word_t          ul_next_b_q;
  head_word_t            ul_head_q;

  // Refill
  logic [1:0]            rf_state_q;
  logic [2:0]            rf_pending_q;
  logic                  rf_from_empty_q;
  logic [8:0]            rf_last_q;
  logic [8:0]            rf_hop_q;
  arrival_word_t         rf_word_q;
  logic                  last_next_valid_q;
  logic [8:0]            last_next_anchor_q;
  arrival_word_t         last_word_q;
  logic [8:0]            last_next_q;
  logic [8:0]            rf_entry_q;
  logic [KEY_BITS-1:0]   rf_key_q;
  logic                  rf_key_done_q;
  logic [15:0]           rf_seq_q;
  logic                  rf_seq_done_q;

  // Renumbering: the offered entry and its arrival word
  logic                  renumber_read_q;
  logic                  renumber_none_q;
  logic [8:0]            renumber_entry_q;
  arrival_word_t         renumber_word_q;
  logic                  renumber_write;
  logic                  renumber_read;
  logic [8:0]            renumber_read_entry;
  logic                  renumber_none;
  logic                  renumber_issue;
  logic                  renumber_answer;
  arrival_word_t         renumber_word;
  arrival_word_t         renumber_new_word;

  // Port owners of the read issued at the last edge
  logic [1:0][2:0]       a_owner_q;
  logic [1:0][2:0]       b_owner_q;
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
  logic [7:0]            h_request_bucket;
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

  // Read data with the newest buffered write in front of the SRAM
  logic [1:0][33:0] a_data;
  logic [1:0][31:0] b_data;
  logic [1:0][63:0] k_data;
  head_word_t       h_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      a_data[bank] = a_hit[bank] ? a_hit_data[bank] : arrival_rdata[bank];
      b_data[bank] = b_hit[bank] ? b_hit_data[bank] : bucket_rdata[bank];
      k_data[bank] = k_hit[bank] ? k_hit_data[bank] : key_rdata[bank];
    end
    h_data = h_from_cache_q ? h_cache_data_q : h_hit ? h_hit_data : head_rdata;
  end

  // A copy of a word follows every later write to that word. The writes
  // are listed by commit source, with addresses and data from flops, so
  // the address compares run alongside the commit decision, which only
  // gates them.
  localparam int ARRIVAL_WRITES = 5;
  localparam int BUCKET_WRITES  = 4;
  localparam int HEAD_WRITES    = 2;

  function automatic logic [33:0] snoop_arrival(input logic [8:0] entry, input logic [33:0] current,
                                                input logic [ARRIVAL_WRITES-1:0] go,
                                                input logic [ARRIVAL_WRITES-1:0][8:0] entries,
                                                input logic [ARRIVAL_WRITES-1:0][33:0] data);
    logic [33:0] result;
    result = current;
    for (int w = 0; w < ARRIVAL_WRITES; w++) begin
      if (go[w] && entries[w] == entry) result = data[w];
    end
    return result;
  endfunction

  function automatic logic [31:0] snoop_bucket(input logic [8:0] entry, input logic [31:0] current,
                                               input logic [BUCKET_WRITES-1:0] go,
                                               input logic [BUCKET_WRITES-1:0][8:0] entries,
                                               input logic [BUCKET_WRITES-1:0][31:0] data);
    logic [31:0] result;
    result = current;
    for (int w = 0; w < BUCKET_WRITES; w++) begin
      if (go[w] && entries[w] == entry) result = data[w];
    end
    return result;
  endfunction

  function automatic logic [31:0] snoop_head(input logic [7:0] bucket, input logic [31:0] current,
                                             input logic [HEAD_WRITES-1:0] go,
                                             input logic [HEAD_WRITES-1:0][7:0] buckets,
                                             input logic [HEAD_WRITES-1:0][31:0] data);
    logic [31:0] result;
    result = current;
    for (int w = 0; w < HEAD_WRITES; w++) begin
      if (go[w] && buckets[w] == bucket) result = data[w];
    end
    return result;
  endfunction

  // ==========================================================================
  // Slot lookups
  // ==========================================================================
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_reserved;
  logic [SLOTS-1:0] slot_gone;
  logic [SLOTS-1:0] slot_deciding;
  logic [SLOTS-1:0] slot_removed;
  logic [SLOTS-1:0] slot_deciding_win;
  logic [3:0]       free_slot_count;
  logic [3:0]       reserved_count;
  logic [2:0]       first_free_slot;
  logic [SLOTS*ENTRY_BITS-1:0] reserved_entries;

  always_comb begin
    free_slot_count = '0;
    reserved_count  = '0;
    first_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      slot_free[s]     = slot_state_q[s] == SLOT_FREE;
      slot_reserved[s] = slot_state_q[s] == SLOT_RESERVED;
      slot_gone[s]     = slot_state_q[s] == SLOT_UNLINK || slot_state_q[s] == SLOT_COMMITTED;
      slot_removed[s]      = slot_removed_q[s];
      slot_deciding[s]     = dec_valid && slot_reserved[s] && slot_track_q[s] == dec_slot;
      slot_deciding_win[s] = slot_deciding[s] && dec_win;
      if (slot_free[s]) begin
        first_free_slot = 3'(s);
      end
      reserved_entries[s*ENTRY_BITS +: ENTRY_BITS] = slot_entry_q[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_slot_count = free_slot_count + 4'(slot_free[s]);
      reserved_count  = reserved_count + 4'(slot_reserved[s]);
    end
  end

  function automatic logic entry_gone(input logic [8:0] entry, input logic [SLOTS-1:0] gone,
                                      input logic [SLOTS*ENTRY_BITS-1:0] entries);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (gone[s] && entries[s*ENTRY_BITS +: ENTRY_BITS] == entry) result = 1'b1;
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
  logic                  window_remove_valid;
  logic [8:0]            window_remove_entry;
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
  logic                  select_found;
  logic [8:0]            select_entry;
  logic [15:0]           select_seq;
  logic                  select_reserved;
  logic [2:0]            select_slot;
  logic                  select_gone;
  logic                  second_found;
  logic [8:0]            second_entry;
  logic [15:0]           second_seq;
  logic                  second_reserved;
  logic                  second_gone;
  logic                  allocate;
  logic [1:0]            allocate_state;
  logic [8:0]            allocate_entry;
  logic                  window_empty;
  logic                  window_full;
  logic [8:0]            window_last;
  logic                  window_kept_valid;
  logic [8:0]            window_kept_last;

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
    .remove_valid      (window_remove_valid),
    .remove_entry      (window_remove_entry),
    .renumber_valid    (renumber_write),
    .renumber_entry    (renumber_entry_q),
    .renumber_seq      (renumber_seq),
    .search_valid      (search_now),
    .search_key        (search_key),
    .search_mask       (search_mask),
    .search_stamp      (search_stamp),
    .slot_entry        (reserved_entries),
    .excluded_valid    (slot_deciding_win | (slot_gone & ~slot_removed)),
    .reserved_valid    (slot_reserved),
    .reserved_next     (slot_reserved & ~slot_deciding),
    .gone_next         (slot_gone | slot_deciding_win),
    .allocate_valid    (allocate),
    .allocate_reserved (allocate_state == SLOT_RESERVED),
    .allocate_entry    (allocate_entry),
    .select_found      (select_found),
    .select_entry      (select_entry),
    .select_seq        (select_seq),
    .select_reserved   (select_reserved),
    .select_slot       (select_slot),
    .select_gone       (select_gone),
    .second_found      (second_found),
    .second_entry      (second_entry),
    .second_seq        (second_seq),
    .second_reserved   (second_reserved),
    .second_gone       (second_gone),
    .kept_valid        (window_kept_valid),
    .kept_last         (window_kept_last),
    .empty             (window_empty),
    .full              (window_full),
    .last_entry        (window_last)
  );

  // Reservations are looked up at the select, so that a search made in the
  // cycle of the previous answer sees the entry that answer reserves. An
  // entry put under unlink in that cycle makes the post search again.

  // The window holds the whole list when its last entry is the list tail
  logic window_covers;

  assign window_covers = !list_nonempty_q || (!window_empty && window_last == list_tail_q);

  // ==========================================================================
  // Walk: compare stage, one cycle behind the read
  // ==========================================================================
  // Key and stamp are compared as the data arrives and only the results are
  // registered, which keeps the stop decision short: it gates the next read.
  // The slot state of the entry is looked up in the read cycle as well, with
  // the decision of that cycle applied. No other slot change can reach a
  // walked entry in between: the walk's own post allocates only as it stops,
  // and the pointer on the entry keeps its slot from retiring.
  logic       compare_match;
  logic       compare_older;
  logic       compare_gone;
  logic       compare_reserved;
  logic [2:0] compare_reserved_slot;
  logic       compare_eligible;
  logic       compare_stop;
  logic       issue_gone;
  logic       issue_reserved;
  logic [2:0] issue_reserved_slot;

  always_comb begin
    issue_gone          = entry_gone(issue_addr_q, slot_gone | slot_deciding_win, reserved_entries);
    issue_reserved      = 1'b0;
    issue_reserved_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_reserved[s] && !slot_deciding[s] && slot_entry_q[s] == issue_addr_q) begin
        issue_reserved      = 1'b1;
        issue_reserved_slot = 3'(s);
      end
    end
  end

  always_comb begin
    compare_older         = compare_older_q;
    compare_match         = compare_match_q;
    compare_gone          = compare_gone_q;
    compare_reserved      = compare_reserved_q;
    compare_reserved_slot = compare_reserved_slot_q;
    compare_eligible = compare_valid_q && !compare_first_q && compare_match
                    && compare_older && !compare_gone;
    compare_stop     = compare_valid_q && (compare_eligible || !compare_older || compare_tail_q);
  end

  // ==========================================================================
  // Walk: link loop
  // ==========================================================================
  // The link word read at one edge is the address at the next. Only the bank
  // mux, the bypass mux and the port select sit between SRAM output and pins.
  logic          walk_start;
  logic [8:0]    walk_start_addr;
  logic          walk_start_bucket;
  logic          walk_start_first;

  arrival_word_t walk_a;
  bucket_word_t  walk_b;
  logic [63:0]   walk_k;
  logic [8:0]    walk_next;
  logic          walk_at_tail;
  logic          walk_continue;
  logic          walk_bucket;
  logic          candidate_valid;
  logic          candidate_first;
  logic [8:0]    candidate_addr;
  logic          walk_blocked;
  logic          walk_go;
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

  always_comb begin
    walk_a       = a_data[issue_addr_q[8]];
    walk_b       = b_data[issue_addr_q[8]];
    walk_k       = k_data[issue_addr_q[8]];
    walk_next    = walk_bucket_q ? walk_b.next : walk_a.next;
    walk_at_tail = walk_bucket_q ? !walk_b.has_next : walk_a.next == issue_addr_q;

    walk_continue = walk_active_q && !compare_stop;
    walk_bucket   = walk_start ? walk_start_bucket : walk_bucket_q;
    if (walk_start) begin
      candidate_valid = 1'b1;
      candidate_addr  = walk_start_addr;
      candidate_first = walk_start_first;
    end else if (issue_valid_q) begin
      candidate_valid = walk_continue && !walk_at_tail;
      candidate_addr  = walk_next;
      candidate_first = 1'b0;
    end else begin
      candidate_valid = walk_continue && hold_valid_q;
      candidate_addr  = hold_addr_q;
      candidate_first = hold_first_q;
    end

    // A full write buffer takes its port and the walk waits a cycle
    walk_blocked = force_k[candidate_addr[8]] || force_a[candidate_addr[8]]
                || (walk_bucket && force_b[candidate_addr[8]]);
    walk_go      = candidate_valid && !walk_blocked;
  end

  // ==========================================================================
  // Post engine
  // ==========================================================================
  logic                  post_ready;
  logic                  p1_found;
  head_word_t            p1_word;
  logic                  p1_free;
  logic                  p1_request;
  logic                  p2_take_wild;
  logic                  p2_take_exact;
  logic                  p2_ready;
  logic                  p2_next_idle;
  logic [2:0]            p2_state_d;
  logic                  p2_h_request;
  logic                  answer;
  logic [1:0]            answer_kind;
  logic [8:0]            answer_entry;
  logic [15:0]           answer_seq;
  logic                  wait_start;
  logic [2:0]            wait_slot;
  logic                  wait_resolved;
  logic                  wait_prepare;
  logic                  wait_decided_now;
  logic                  wait_decided;
  logic                  wait_won;
  logic                  wait_answer;
  logic                  h_grant_p1;
  logic                  h_grant_p2;
  logic                  h_grant_ins;

  assign post_ready    = post_valid && post_ahead == '0;

  // An exact post starts its walk from the held head word, or from the
  // word as it arrives when the engine is idle. The latter keeps the head
  // SRAM off the walk start of a chained post. A head write in the arrival
  // cycle can only come from a younger insertion or from an unlink, whose
  // entry the walk skips.
  assign p1_found = p1_hold_q || (p1_read_q && p2_state_q == P2_IDLE);
  assign p1_word  = p1_read_q ? h_data : p1_head_q;

  assign p2_h_request  = p2_state_q == P2_HREQ;
  assign wait_resolved = slot_state_q[p2_wait_q] != SLOT_RESERVED;

  // The decision that ends a wait arrives in this cycle, or arrived in the
  // select cycle and is already applied
  assign wait_decided_now = slot_deciding[p2_wait_q];
  assign wait_decided     = wait_decided_now
                         || (dec_last_valid_q && dec_last_slot_q == slot_track_q[p2_wait_q]);
  assign wait_won         = wait_decided_now ? dec_win : dec_last_win_q;
  assign wait_answer      = p2_prepared_q && wait_decided
                         && (wait_won ? p2_alt_ok_q && (!p2_alt_found_q || free_slot_count != '0)
                                      : free_slot_count != '0);

  // Window searches, decoded from registers only. No removal is made in a
  // search cycle, so the positions registered by the compare still hold at
  // the select. An entry that waits for its removal is excluded instead.
  assign search_take    = p2_state_q == P2_IDLE && !p1_hold_q && !p1_read_q && post_valid && post_wild
                       && free_slot_count >= 4'd2 && reserved_count < 4'(RESERVE_LIMIT);
  assign search_retry   = p2_state_q == P2_WCMP && p2_ahead_q == '0 && free_slot_count != '0
                       && reserved_count < 4'(RESERVE_LIMIT);
  assign search_decided = p2_state_q == P2_WAIT && p2_wild_q && !p2_prepared_q && wait_decided_now
                       && free_slot_count != '0 && reserved_count < 4'(RESERVE_LIMIT);
  assign search_now     = search_take || search_retry || search_decided || search_early;

  // The search operands and the compare register enable depend on registers
  // only, because the window compare is the longest path of the partition.
  // The compare register also loads in a cycle of search_early without a
  // search, which is harmless since only a select after a search reads it.
  // The operand select is decoded a cycle ahead from the engine's next
  // state, because it drives every bit of the window compare.
  logic search_held_q;

  assign search_key   = search_held_q ? p2_key_q : post_key;
  assign search_mask  = search_held_q ? p2_mask_q : post_mask;
  assign search_stamp = search_held_q ? p2_stamp_q : post_stamp;

  // A wildcard behind a post that answers in this cycle is searched at once
  // (search_chain). Removals wait in every cycle in which that can happen.
  assign search_early   = post_valid && post_wild && !p1_read_q && !p1_hold_q
                       && (p2_state_q == P2_WSEL
                        || (p2_state_q == P2_WALK && compare_valid_q)
                        || (p2_state_q == P2_WAIT && wait_decided));

  always_comb begin
    answer            = 1'b0;
    answer_kind       = ANS_NONE;
    answer_entry      = '0;
    answer_seq        = '0;
    allocate          = 1'b0;
    allocate_state    = SLOT_UNLINK;
    allocate_entry    = '0;
    wait_start        = 1'b0;
    wait_slot         = '0;
    wait_prepare      = 1'b0;
    walk_start        = 1'b0;
    walk_start_addr   = '0;
    walk_start_bucket = 1'b0;
    walk_start_first  = 1'b0;
    search_valid      = 1'b0;
    p2_take_wild      = 1'b0;
    p2_take_exact     = 1'b0;
    p2_next_idle      = 1'b0;
    p2_state_d        = p2_state_q;

    case (p2_state_q)
      P2_WSEL: begin
        if (select_found && select_gone) begin
          p2_state_d = P2_WCMP;
        end else if (select_found && select_reserved) begin
          wait_start   = 1'b1;
          wait_prepare = 1'b1;
          wait_slot    = select_slot;
          p2_state_d = P2_WAIT;
        end else if (select_found) begin
          answer         = 1'b1;
          answer_kind    = ANS_CANDIDATE;
          answer_entry   = select_entry;
          answer_seq     = select_seq;
          allocate       = 1'b1;
          allocate_state = SLOT_RESERVED;
          allocate_entry = select_entry;
          p2_next_idle   = 1'b1;
        end else if (p2_search_ahead_q) begin
          p2_state_d = P2_WCMP;
        end else if (p2_beyond_q && list_nonempty_q) begin
          p2_state_d = P2_WSTART;
        end else begin
          answer       = 1'b1;
          answer_kind  = ANS_NONE;
          p2_next_idle = 1'b1;
        end
      end

      // A walk beyond the window starts a cycle after the select, which
      // keeps the window select off the SRAM address pins
      P2_WSTART: begin
        if (list_nonempty_q) begin
          walk_start        = 1'b1;
          walk_start_addr   = p2_from_head_q ? list_head_q : p2_walk_from_q;
          walk_start_bucket = 1'b0;
          walk_start_first  = !p2_from_head_q;
          p2_state_d        = P2_WALK;
        end else begin
          answer       = 1'b1;
          answer_kind  = ANS_NONE;
          p2_next_idle = 1'b1;
        end
      end

      P2_WALK: begin
        if (compare_stop) begin
          if (compare_eligible && compare_reserved) begin
            wait_start = 1'b1;
            wait_slot  = compare_reserved_slot;
            p2_state_d = P2_WAIT;
          end else if (compare_eligible) begin
            answer         = 1'b1;
            answer_kind    = p2_wild_q ? ANS_CANDIDATE : ANS_MATCH;
            answer_entry   = compare_entry_q;
            answer_seq     = compare_seq_q;
            allocate       = 1'b1;
            allocate_state = p2_wild_q ? SLOT_RESERVED : SLOT_UNLINK;
            allocate_entry = compare_entry_q;
            p2_next_idle   = 1'b1;
          end else begin
            answer       = 1'b1;
            answer_kind  = ANS_NONE;
            p2_next_idle = 1'b1;
          end
        end
      end

      // A prepared wait answers in the decision cycle: the reserved entry
      // itself when it is released, else the next eligible window entry.
      // A wildcard that waited from a walk searches again in the decision
      // cycle, since the compare already sees that decision.
      P2_WAIT: begin
        if (wait_answer) begin
          answer       = 1'b1;
          p2_next_idle = 1'b1;
          if (!wait_won) begin
            answer_kind    = ANS_CANDIDATE;
            answer_entry   = p2_first_entry_q;
            answer_seq     = p2_first_seq_q;
            allocate       = 1'b1;
            allocate_state = SLOT_RESERVED;
            allocate_entry = p2_first_entry_q;
          end else if (p2_alt_found_q) begin
            answer_kind    = ANS_CANDIDATE;
            answer_entry   = p2_alt_entry_q;
            answer_seq     = p2_alt_seq_q;
            allocate       = 1'b1;
            allocate_state = SLOT_RESERVED;
            allocate_entry = p2_alt_entry_q;
          end else begin
            answer_kind = ANS_NONE;
          end
        end else if (search_decided) begin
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
          walk_start_addr   = h_data.head;
          walk_start_bucket = 1'b1;
          walk_start_first  = 1'b0;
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

    // Next post: an exact post chains onto the end of the last one
    p2_ready     = p2_next_idle && free_slot_count >= 4'(allocate ? 3 : 2);
    search_chain = p2_ready && search_early
                && reserved_count < 4'(allocate ? RESERVE_LIMIT - 1 : RESERVE_LIMIT);
    if (p2_ready) begin
      p2_state_d = P2_IDLE;
      if (p1_found && (p1_word.nonempty || !answer)) begin
        p2_take_exact = 1'b1;
        if (p1_word.nonempty) begin
          walk_start        = 1'b1;
          walk_start_addr   = p1_word.head;
          walk_start_bucket = 1'b1;
          walk_start_first  = 1'b0;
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
  logic ins_tail_blocked;
  logic ul_commit;
  logic ul_nbr_done;
  logic ins_space_ok;

  head_word_t    ins_new_head;
  arrival_word_t ins_new_a;
  arrival_word_t ins_old_tail_a;
  bucket_word_t  ins_new_b;
  bucket_word_t  ins_old_tail_b;

  assign ins_request = ins_valid && (!ins_read_q && (!ins_hold_q || ins_commit));
  assign ins_pop     = ins_request && h_grant_ins;

  // An insertion onto a tail under unlink waits until that unlink is written
  assign ins_tail_blocked = ul_state_q != UL_IDLE
                         && ((list_nonempty_q && ul_entry_q == list_tail_q)
                          || (ins_head_q.nonempty && ul_entry_q == ins_head_q.tail));

  always_comb begin
    ins_new_a.next      = ins_entry_q;
    ins_new_a.prev      = list_tail_q;
    ins_new_a.seq       = ins_seq_q;
    ins_old_tail_a.next = ins_entry_q;
    ins_old_tail_a.prev = list_tail_prev_q;
    ins_old_tail_a.seq  = list_tail_seq_q;
    ins_new_b      = '0;
    ins_old_tail_b = '0;
    ins_new_head   = '0;
    ins_new_b.bucket      = ins_bucket_q;
    ins_old_tail_b.bucket = ins_bucket_q;
    if (ins_head_q.nonempty) begin
      ins_new_b.prev              = ins_head_q.tail;
      ins_new_b.has_prev          = 1'b1;
      ins_old_tail_b.next         = ins_entry_q;
      ins_old_tail_b.prev         = ins_head_q.tail_prev;
      ins_old_tail_b.has_next     = 1'b1;
      ins_old_tail_b.has_prev     = ins_head_q.tail_prev_valid;
      ins_new_head.head           = ins_head_q.head;
      ins_new_head.tail_prev      = ins_head_q.tail;
      ins_new_head.tail_prev_valid = 1'b1;
    end else begin
      ins_new_head.head = ins_entry_q;
    end
    ins_new_head.tail     = ins_entry_q;
    ins_new_head.nonempty = 1'b1;
  end

  // ==========================================================================
  // Unlink engine
  // ==========================================================================
  logic          ul_pick;
  logic [2:0]    ul_pick_slot;
  logic          ul_has_prev_b;
  logic          ul_has_next_b;
  arrival_word_t ul_new_prev_a;
  arrival_word_t ul_new_next_a;
  bucket_word_t  ul_new_prev_b;
  bucket_word_t  ul_new_next_b;
  head_word_t    ul_new_head;

  // Slots are taken in rotation. The next unlink starts in the cycle in
  // which the last one commits.
  always_comb begin
    ul_pick      = 1'b0;
    ul_pick_slot = '0;
    for (int step = SLOTS; step >= 1; step--) begin
      int s;
      s = (int'(ul_slot_q) + step) % SLOTS;
      if (slot_state_q[s] == SLOT_UNLINK && !(ul_state_q != UL_IDLE && 3'(s) == ul_slot_q)) begin
        ul_pick      = ul_state_q == UL_IDLE || ul_commit;
        ul_pick_slot = 3'(s);
      end
    end
  end

  logic [8:0] ul_start_entry;
  logic [6:0] ul_request;

  assign ul_start_entry = slot_entry_q[ul_pick_slot];
  assign ul_request     = ul_pending_q | {5'b0, ul_pick, ul_pick};

  assign ul_has_prev_b = ul_own_b_q.has_prev;
  assign ul_has_next_b = ul_own_b_q.has_next;

  always_comb begin
    ul_new_prev_a      = ul_prev_a_q;
    ul_new_prev_a.next = ul_is_tail_q ? ul_own_a_q.prev : ul_own_a_q.next;
    ul_new_next_a      = ul_next_a_q;
    ul_new_next_a.prev = ul_is_head_q ? 9'd0 : ul_own_a_q.prev;

    ul_new_prev_b          = ul_prev_b_q;
    ul_new_prev_b.next     = ul_has_next_b ? ul_own_b_q.next : 9'd0;
    ul_new_prev_b.has_next = ul_has_next_b;
    ul_new_next_b          = ul_next_b_q;
    ul_new_next_b.prev     = ul_has_prev_b ? ul_own_b_q.prev : 9'd0;
    ul_new_next_b.has_prev = ul_has_prev_b;

    ul_new_head          = ul_head_q;
    ul_new_head.head     = ul_has_prev_b ? ul_head_q.head : ul_own_b_q.next;
    ul_new_head.tail     = ul_has_next_b ? ul_head_q.tail : ul_own_b_q.prev;
    ul_new_head.nonempty = ul_has_prev_b || ul_has_next_b;
    if (!ul_has_next_b) begin
      ul_new_head.tail_prev       = ul_prev_b_q.prev;
      ul_new_head.tail_prev_valid = ul_has_prev_b && ul_prev_b_q.has_prev;
    end else if (ul_own_b_q.next == ul_head_q.tail) begin
      ul_new_head.tail_prev       = ul_own_b_q.prev;
      ul_new_head.tail_prev_valid = ul_has_prev_b;
    end
  end

  // ==========================================================================
  // Renumbering
  // ==========================================================================
  // The top renumbers only a quiet partition, so the engine has the commit
  // path and the arrival ports to itself. A start reads the list head. An
  // assignment rewrites the offered entry's word with its new number and
  // reads the next entry's word, which is offered in the following cycle.
  // The read always gets its port: the only buffered write is the last
  // assignment's, which drains in the cycle after the read.
  always_comb begin
    renumber_write      = renumber_valid && renumber_assign;
    renumber_none       = renumber_valid && (renumber_assign ? renumber_entry_q == list_tail_q
                                                             : !list_nonempty_q);
    renumber_read       = renumber_valid && !renumber_none;
    renumber_read_entry = renumber_assign ? renumber_word_q.next : list_head_q;

    renumber_word         = a_data[renumber_entry_q[8]];
    renumber_new_word     = renumber_word_q;
    renumber_new_word.seq = renumber_seq;
    renumber_answer       = renumber_read_q || renumber_none_q;
  end

  // ==========================================================================
  // Commit: one a cycle, unlink first
  // ==========================================================================
  // Writes of one commit, by type: two arrival, two bucket, one key, one head
  logic        cw_a0_valid, cw_a1_valid, cw_b0_valid, cw_b1_valid, cw_k_valid, cw_h_valid;
  logic [8:0]  cw_a0_entry, cw_a1_entry, cw_b0_entry, cw_b1_entry, cw_k_entry;
  logic [33:0] cw_a0_data,  cw_a1_data;
  logic [31:0] cw_b0_data,  cw_b1_data;
  logic [63:0] cw_k_data;
  logic [7:0]  cw_h_bucket;
  logic [31:0] cw_h_data;

  function automatic logic [2:0] room(input logic [2:0] count, input int depth);
    return 3'(depth) - count;
  endfunction

  logic        ul_space_ok;
  logic [1:0][2:0] ul_a_count_need, ul_b_count_need, ins_a_count_need, ins_b_count_need;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ul_a_count_need[bank]  = 3'(!ul_is_head_q && ul_own_a_q.prev[8] == 1'(bank))
                             + 3'(!ul_is_tail_q && ul_own_a_q.next[8] == 1'(bank));
      ul_b_count_need[bank]  = 3'(ul_has_prev_b && ul_own_b_q.prev[8] == 1'(bank))
                             + 3'(ul_has_next_b && ul_own_b_q.next[8] == 1'(bank));
      ins_a_count_need[bank] = 3'(ins_entry_q[8] == 1'(bank))
                             + 3'(list_nonempty_q && list_tail_q[8] == 1'(bank));
      ins_b_count_need[bank] = 3'(ins_entry_q[8] == 1'(bank))
                             + 3'(ins_head_q.nonempty && ins_head_q.tail[8] == 1'(bank));
    end
    ul_space_ok  = 1'b1;
    ins_space_ok = 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      if (ul_a_count_need[bank] > room(a_count[bank], BUFFER_DEPTH)) ul_space_ok = 1'b0;
      if (ul_b_count_need[bank] > room(b_count[bank], BUFFER_DEPTH)) ul_space_ok = 1'b0;
      if (ins_a_count_need[bank] > room(a_count[bank], BUFFER_DEPTH)) ins_space_ok = 1'b0;
      if (ins_b_count_need[bank] > room(b_count[bank], BUFFER_DEPTH)) ins_space_ok = 1'b0;
    end
    if (room(h_count, SMALL_DEPTH) == '0) begin
      ul_space_ok  = 1'b0;
      ins_space_ok = 1'b0;
    end
    if (room(k_count[ins_entry_q[8]], SMALL_DEPTH) == '0) ins_space_ok = 1'b0;
  end

  assign ul_nbr_done = ul_state_q == UL_NBR && ul_pending_q == '0 && ul_inflight_count == '0;
  assign ul_commit   = ul_nbr_done && ul_space_ok;
  assign ins_commit = ins_hold_q && !ul_commit && !ins_tail_blocked && ins_space_ok;

  always_comb begin
    cw_a0_valid = 1'b0;
    cw_a1_valid = 1'b0;
    cw_b0_valid = 1'b0;
    cw_b1_valid = 1'b0;
    cw_k_valid  = 1'b0;
    cw_h_valid  = 1'b0;
    cw_a0_entry = '0;
    cw_a1_entry = '0;
    cw_b0_entry = '0;
    cw_b1_entry = '0;
    cw_k_entry  = '0;
    cw_a0_data  = '0;
    cw_a1_data  = '0;
    cw_b0_data  = '0;
    cw_b1_data  = '0;
    cw_k_data   = '0;
    cw_h_bucket = '0;
    cw_h_data   = '0;
    if (ul_commit) begin
      cw_a0_valid = !ul_is_head_q;
      cw_a0_entry = ul_own_a_q.prev;
      cw_a0_data  = ul_new_prev_a;
      cw_a1_valid = !ul_is_tail_q;
      cw_a1_entry = ul_own_a_q.next;
      cw_a1_data  = ul_new_next_a;
      cw_b0_valid = ul_has_prev_b;
      cw_b0_entry = ul_own_b_q.prev;
      cw_b0_data  = ul_new_prev_b;
      cw_b1_valid = ul_has_next_b;
      cw_b1_entry = ul_own_b_q.next;
      cw_b1_data  = ul_new_next_b;
      cw_h_valid  = 1'b1;
      cw_h_bucket = ul_own_b_q.bucket;
      cw_h_data   = ul_new_head;
    end else if (ins_commit) begin
      cw_a0_valid = list_nonempty_q;
      cw_a0_entry = list_tail_q;
      cw_a0_data  = ins_old_tail_a;
      cw_a1_valid = 1'b1;
      cw_a1_entry = ins_entry_q;
      cw_a1_data  = ins_new_a;
      cw_b0_valid = ins_head_q.nonempty;
      cw_b0_entry = ins_head_q.tail;
      cw_b0_data  = ins_old_tail_b;
      cw_b1_valid = 1'b1;
      cw_b1_entry = ins_entry_q;
      cw_b1_data  = ins_new_b;
      cw_k_valid  = 1'b1;
      cw_k_entry  = ins_entry_q;
      cw_k_data   = ins_key_q;
      cw_h_valid  = 1'b1;
      cw_h_bucket = ins_bucket_q;
      cw_h_data   = ins_new_head;
    end else if (renumber_write) begin
      cw_a0_valid = 1'b1;
      cw_a0_entry = renumber_entry_q;
      cw_a0_data  = renumber_new_word;
    end
  end

  // Writes of each commit source, for the copies that follow them
  logic                            renumber_commit;
  logic [ARRIVAL_WRITES-1:0]       aw_go;
  logic [ARRIVAL_WRITES-1:0][8:0]  aw_entry;
  logic [ARRIVAL_WRITES-1:0][33:0] aw_data;
  logic [BUCKET_WRITES-1:0]        bw_go;
  logic [BUCKET_WRITES-1:0][8:0]   bw_entry;
  logic [BUCKET_WRITES-1:0][31:0]  bw_data;
  logic [HEAD_WRITES-1:0]          hw_go;
  logic [HEAD_WRITES-1:0][7:0]     hw_bucket;
  logic [HEAD_WRITES-1:0][31:0]    hw_data;

  assign renumber_commit = renumber_write && !ul_commit && !ins_commit;

  always_comb begin
    aw_go[0]    = ul_commit && !ul_is_head_q;
    aw_entry[0] = ul_own_a_q.prev;
    aw_data[0]  = ul_new_prev_a;
    aw_go[1]    = ul_commit && !ul_is_tail_q;
    aw_entry[1] = ul_own_a_q.next;
    aw_data[1]  = ul_new_next_a;
    aw_go[2]    = ins_commit && list_nonempty_q;
    aw_entry[2] = list_tail_q;
    aw_data[2]  = ins_old_tail_a;
    aw_go[3]    = ins_commit;
    aw_entry[3] = ins_entry_q;
    aw_data[3]  = ins_new_a;
    aw_go[4]    = renumber_commit;
    aw_entry[4] = renumber_entry_q;
    aw_data[4]  = renumber_new_word;

    bw_go[0]    = ul_commit && ul_has_prev_b;
    bw_entry[0] = ul_own_b_q.prev;
    bw_data[0]  = ul_new_prev_b;
    bw_go[1]    = ul_commit && ul_has_next_b;
    bw_entry[1] = ul_own_b_q.next;
    bw_data[1]  = ul_new_next_b;
    bw_go[2]    = ins_commit && ins_head_q.nonempty;
    bw_entry[2] = ins_head_q.tail;
    bw_data[2]  = ins_old_tail_b;
    bw_go[3]    = ins_commit;
    bw_entry[3] = ins_entry_q;
    bw_data[3]  = ins_new_b;

    hw_go[0]     = ul_commit;
    hw_bucket[0] = ul_own_b_q.bucket;
    hw_data[0]   = ul_new_head;
    hw_go[1]     = ins_commit;
    hw_bucket[1] = ins_bucket_q;
    hw_data[1]   = ins_new_head;
  end

  // Route the writes to the buffer of their bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic a0_here, a1_here, b0_here, b1_here;
      a0_here = cw_a0_valid && cw_a0_entry[8] == 1'(bank);
      a1_here = cw_a1_valid && cw_a1_entry[8] == 1'(bank);
      b0_here = cw_b0_valid && cw_b0_entry[8] == 1'(bank);
      b1_here = cw_b1_valid && cw_b1_entry[8] == 1'(bank);
      a_push0_valid[bank] = a0_here || a1_here;
      a_push0_addr[bank]  = a0_here ? cw_a0_entry[7:0] : cw_a1_entry[7:0];
      a_push0_data[bank]  = a0_here ? cw_a0_data : cw_a1_data;
      a_push1_valid[bank] = a0_here && a1_here;
      a_push1_addr[bank]  = cw_a1_entry[7:0];
      a_push1_data[bank]  = cw_a1_data;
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
    h_push_valid = cw_h_valid;
    h_push_addr  = cw_h_bucket;
    h_push_data  = cw_h_data;
  end

  // ==========================================================================
  // Refill requests
  // ==========================================================================
  logic          rf_start_last;
  logic          rf_start_new;
  logic          rf_stable;
  logic          rf_last_data;
  logic          rf_new_data;
  arrival_word_t rf_last_word;
  arrival_word_t rf_new_word;

  // An empty window refills from the list head, or from the entry after it
  // while the head itself is being unlinked. The link word of the last
  // window entry is kept, so a refill usually needs one read.
  logic       rf_head_gone;
  logic       rf_last_known;
  logic       rf_want;
  logic [8:0] rf_start_hop;
  logic [8:0] rf_start_entry;

  assign rf_head_gone  = entry_gone(list_head_q, slot_gone, reserved_entries);
  assign rf_last_known = last_next_valid_q && !window_empty && last_next_anchor_q == window_last;
  assign rf_want       = rf_state_q == RF_IDLE && !window_full && !window_covers;

  always_comb begin
    rf_start_last  = 1'b0;
    rf_start_new   = 1'b0;
    rf_start_hop   = window_last;
    rf_start_entry = list_head_q;
    if (rf_want) begin
      if (window_empty) begin
        rf_start_hop  = list_head_q;
        rf_start_last = rf_head_gone;
        rf_start_new  = !rf_head_gone;
      end else if (rf_last_known) begin
        rf_start_hop   = last_next_q;
        rf_start_entry = last_next_q;
        if (last_next_q != window_last) begin
          rf_start_last = entry_gone(last_next_q, slot_gone, reserved_entries);
          rf_start_new  = !rf_start_last;
        end
      end else begin
        rf_start_last = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Port arbiter
  // ==========================================================================
  // Order on each link and key port: forced drain, walk, unlink read, refill
  // read, drain. The head port has no walk: init, forced drain, unlink,
  // post lookup, insertion, post retry, drain. The post lookup goes ahead
  // of the insertion, which is younger than the post and has spare rate.
  logic [1:0]      walk_uses;
  logic [1:0][2:0] a_grant_owner, b_grant_owner;
  logic [1:0][7:0] a_grant_addr,  b_grant_addr,  k_grant_addr;
  logic [1:0]      k_grant_refill;
  logic [2:0]      h_grant_owner;
  logic [6:0]      ul_issue;
  logic [2:0]      rf_issue;

  // Unlink read items: own A, own B, prev A, next A, prev B, next B, head
  logic [6:0]      ul_item_bank;
  logic [6:0][7:0] ul_item_addr;

  always_comb begin
    ul_item_bank[0] = ul_pick ? ul_start_entry[8] : ul_entry_q[8];
    ul_item_addr[0] = ul_pick ? ul_start_entry[7:0] : ul_entry_q[7:0];
    ul_item_bank[1] = ul_item_bank[0];
    ul_item_addr[1] = ul_item_addr[0];
    ul_item_bank[2] = ul_own_a_q.prev[8];
    ul_item_addr[2] = ul_own_a_q.prev[7:0];
    ul_item_bank[3] = ul_own_a_q.next[8];
    ul_item_addr[3] = ul_own_a_q.next[7:0];
    ul_item_bank[4] = ul_own_b_q.prev[8];
    ul_item_addr[4] = ul_own_b_q.prev[7:0];
    ul_item_bank[5] = ul_own_b_q.next[8];
    ul_item_addr[5] = ul_own_b_q.next[7:0];
    ul_item_bank[6] = 1'b0;
    ul_item_addr[6] = ul_own_b_q.bucket;
  end

  // Bucket-head cache lookups for the readers, one each for the unlink or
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

  always_comb begin
    h_lookup_bucket[0] = ul_request[6] ? ul_item_addr[6] : p2_bucket_q;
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

    // Port outcome for each reader and for none, so that the late
    // requests only pick finished pin values
    for (int r = 0; r < 3; r++) begin
      h_option_grant[r] = h_lookup_hit[r] || !force_h;
      h_option_use[r]   = h_option_grant[r] && !h_lookup_hit[r];
      h_option_pop[r]   = force_h || (h_head_valid && !h_option_use[r]);
      h_option_addr[r]  = h_option_pop[r] ? h_head_addr : h_lookup_bucket[r];
      h_option_word[r]  = snoop_head(h_lookup_bucket[r], h_lookup_word[r], hw_go, hw_bucket, hw_data);
    end
    h_option_grant[3] = 1'b0;
    h_option_use[3]   = 1'b0;
    h_option_pop[3]   = force_h || h_head_valid;
    h_option_addr[3]  = h_head_addr;
  end

  always_comb begin
    ul_issue       = '0;
    rf_issue       = '0;
    renumber_issue = 1'b0;
    a_pop          = '0;
    b_pop          = '0;
    k_pop          = '0;
    h_pop          = 1'b0;
    h_grant_ins    = 1'b0;
    h_grant_p1     = 1'b0;
    h_grant_p2     = 1'b0;
    h_grant_owner  = OWNER_NONE;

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
        if (renumber_read && renumber_read_entry[8] == 1'(bank)) begin
          renumber_issue      = 1'b1;
          a_grant_owner[bank] = OWNER_RENUMBER;
          a_grant_addr[bank]  = renumber_read_entry[7:0];
        end else if (ul_request[0] && ul_item_bank[0] == 1'(bank)) begin
          ul_issue[0]         = 1'b1;
          a_grant_owner[bank] = OWNER_UL_OWN;
          a_grant_addr[bank]  = ul_item_addr[0];
        end else if (ul_request[2] && ul_item_bank[2] == 1'(bank)) begin
          ul_issue[2]         = 1'b1;
          a_grant_owner[bank] = OWNER_UL_PREV;
          a_grant_addr[bank]  = ul_item_addr[2];
        end else if (ul_request[3] && ul_item_bank[3] == 1'(bank)) begin
          ul_issue[3]         = 1'b1;
          a_grant_owner[bank] = OWNER_UL_NEXT;
          a_grant_addr[bank]  = ul_item_addr[3];
        end else if (rf_pending_q[0] && rf_hop_q[8] == 1'(bank)) begin
          rf_issue[0]         = 1'b1;
          a_grant_owner[bank] = OWNER_RF_LAST;
          a_grant_addr[bank]  = rf_hop_q[7:0];
        end else if (rf_pending_q[2] && rf_entry_q[8] == 1'(bank)) begin
          rf_issue[2]         = 1'b1;
          a_grant_owner[bank] = OWNER_RF_NEW;
          a_grant_addr[bank]  = rf_entry_q[7:0];
        end else begin
          a_pop[bank] = a_head_valid[bank];
        end
      end

      // Bucket port
      if (force_b[bank]) begin
        b_pop[bank] = 1'b1;
      end else if (!(walk_uses[bank] && walk_bucket)) begin
        if (ul_request[1] && ul_item_bank[1] == 1'(bank)) begin
          ul_issue[1]         = 1'b1;
          b_grant_owner[bank] = OWNER_UL_OWN;
          b_grant_addr[bank]  = ul_item_addr[1];
        end else if (ul_request[4] && ul_item_bank[4] == 1'(bank)) begin
          ul_issue[4]         = 1'b1;
          b_grant_owner[bank] = OWNER_UL_PREV;
          b_grant_addr[bank]  = ul_item_addr[4];
        end else if (ul_request[5] && ul_item_bank[5] == 1'(bank)) begin
          ul_issue[5]         = 1'b1;
          b_grant_owner[bank] = OWNER_UL_NEXT;
          b_grant_addr[bank]  = ul_item_addr[5];
        end else begin
          b_pop[bank] = b_head_valid[bank];
        end
      end

      // Key port
      if (force_k[bank]) begin
        k_pop[bank] = 1'b1;
      end else if (!walk_uses[bank]) begin
        if (rf_pending_q[1] && rf_entry_q[8] == 1'(bank)) begin
          rf_issue[1]          = 1'b1;
          k_grant_refill[bank] = 1'b1;
          k_grant_addr[bank]   = rf_entry_q[7:0];
        end else begin
          k_pop[bank] = k_head_valid[bank];
        end
      end
    end

    // Head port: one reader a cycle, served by the cache when it holds
    // the word, so that the port is left to the write buffer. An unused
    // bucket needs no read either, since its head word is empty.
    h_request_owner  = OWNER_NONE;
    h_pick           = 2'd3;
    if (ul_request[6] || (!p1_request && !ins_request && p2_h_request)) begin
      h_request_owner = ul_request[6] ? OWNER_H_UL : OWNER_H_P2;
      h_pick          = 2'd0;
    end else if (p1_request) begin
      h_request_owner = OWNER_H_P1;
      h_pick          = 2'd1;
    end else if (ins_request) begin
      h_request_owner = OWNER_H_INS;
      h_pick          = 2'd2;
    end
    h_request_bucket = h_lookup_bucket[h_pick[1] ? 2'd2 : h_pick];
    h_cache_hit      = h_lookup_hit[h_pick[1] ? 2'd2 : h_pick];
    h_grant          = !init_active_q && h_option_grant[h_pick];
    h_use_port       = !init_active_q && h_option_use[h_pick];
    h_pop            = !init_active_q && h_option_pop[h_pick];
    if (h_grant) begin
      h_grant_owner = h_request_owner;
      ul_issue[6]   = h_request_owner == OWNER_H_UL;
      h_grant_ins   = h_request_owner == OWNER_H_INS;
      h_grant_p1    = h_request_owner == OWNER_H_P1;
      h_grant_p2    = h_request_owner == OWNER_H_P2;
    end
  end

  // Buckets in use follow the nonempty bit of every head write
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bucket_used_q <= '0;
    end else if (h_push_valid) begin
      bucket_used_q[h_push_addr] <= h_push_data[4];
    end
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
      read_fill = h_owner_q != OWNER_NONE && !h_from_cache_q && !read_present
               && !(h_push_valid && h_push_addr == h_read_addr_q);
      next = hc_next_q;
      for (int i = 0; i < HEAD_CACHE; i++) begin
        hc_word_q[i] <= snoop_head(hc_bucket_q[i], hc_word_q[i], hw_go, hw_bucket, hw_data);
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
        hc_word_q[next]   <= h_data;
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
  logic       removal_pending_q;
  logic [2:0] remove_slot_q;
  logic [8:0] remove_entry_q;
  logic       remove_pick;
  logic       retire;
  logic [2:0] retire_slot;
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

  assign remove_pick = removal_pending_q && !search_now;

  // A written unlink retires only while no walk or refill pointer rests on
  // an entry under unlink. The link word of such an entry may name a later
  // entry whose own unlink has been written since, and that entry must not
  // be freed before the pointer has moved on.
  logic pointer_on_gone;

  always_comb begin
    pointer_on_gone = (walk_start && entry_gone(walk_start_addr, slot_gone, reserved_entries))
                   || (issue_valid_q && entry_gone(issue_addr_q, slot_gone, reserved_entries))
                   || (hold_valid_q && entry_gone(hold_addr_q, slot_gone, reserved_entries))
                   || (compare_valid_q && entry_gone(compare_entry_q, slot_gone, reserved_entries))
                   || (rf_state_q == RF_LAST && entry_gone(rf_hop_q, slot_gone, reserved_entries))
                   || (rf_state_q == RF_NEW && entry_gone(rf_entry_q, slot_gone, reserved_entries));
  end

  always_comb begin
    retire      = 1'b0;
    retire_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state_q[s] == SLOT_COMMITTED && slot_removed_q[s] && !pointer_on_gone) begin
        retire      = 1'b1;
        retire_slot = 3'(s);
      end
    end
    rel_match = 1'b0;
    rel_slot  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_gone[s] && slot_entry_q[s] == rel_entry) begin
        rel_match = 1'b1;
        rel_slot  = 3'(s);
      end
    end
  end

  assign window_remove_valid = remove_pick;
  assign window_remove_entry = remove_entry_q;

  assign free0_valid = retire && slot_released_q[retire_slot];
  assign free0_entry = slot_entry_q[retire_slot];
  assign free1_valid = rel_valid && (!rel_match || (retire && rel_slot == retire_slot));
  assign free1_entry = rel_entry;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state_q[s]    <= SLOT_FREE;
        slot_released_q[s] <= 1'b0;
        slot_removed_q[s]  <= 1'b1;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (remove_pick && remove_slot_q == 3'(s)) begin
          slot_removed_q[s] <= 1'b1;
        end
        if (rel_valid && rel_match && rel_slot == 3'(s)) begin
          slot_released_q[s] <= 1'b1;
        end
        if (dec_valid && slot_reserved[s] && slot_track_q[s] == dec_slot) begin
          if (dec_win) begin
            slot_state_q[s]    <= SLOT_UNLINK;
            slot_removed_q[s]  <= 1'b0;
            slot_released_q[s] <= 1'b0;
          end else begin
            slot_state_q[s] <= SLOT_FREE;
          end
        end
        if (ul_commit && ul_slot_q == 3'(s)) begin
          slot_state_q[s] <= SLOT_COMMITTED;
        end
        if (retire && retire_slot == 3'(s)) begin
          slot_state_q[s] <= SLOT_FREE;
        end
        if (allocate && first_free_slot == 3'(s)) begin
          slot_state_q[s]    <= allocate_state;
          slot_entry_q[s]    <= allocate_entry;
          slot_track_q[s]    <= p2_slot_q;
          slot_released_q[s] <= 1'b0;
          slot_removed_q[s]  <= allocate_state == SLOT_RESERVED;
        end
      end
    end
  end

  // ==========================================================================
  // Window writes
  // ==========================================================================
  logic ins_window_append;
  logic rf_window_append;

  assign ins_window_append = ins_commit && window_covers && !window_full;
  assign rf_window_append  = rf_new_data && rf_stable && !window_full && !ins_window_append
                          && !entry_gone(rf_entry_q, slot_gone, reserved_entries);

  always_comb begin
    window_append_valid = ins_window_append || rf_window_append;
    if (ins_window_append) begin
      window_append_key   = ins_key_q;
      window_append_seq   = ins_seq_q;
      window_append_entry = ins_entry_q;
    end else begin
      window_append_key   = rf_key_q;
      window_append_seq   = rf_seq_q;
      window_append_entry = rf_entry_q;
    end
  end

  // A refill holds while the window still ends where it ended at its start
  assign rf_stable = rf_from_empty_q ? window_empty : (!window_empty && window_last == rf_last_q);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Arrival list ends, with the entry before the tail following writes
  // to the tail's word
  arrival_word_t list_tail_word;
  arrival_word_t list_tail_pushed;

  always_comb begin
    list_tail_word      = '0;
    list_tail_word.prev = list_tail_prev_q;
    list_tail_pushed    = snoop_arrival(list_tail_q, list_tail_word, aw_go, aw_entry, aw_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      list_nonempty_q <= 1'b0;
      list_head_q     <= '0;
      list_tail_q     <= '0;
    end else begin
      list_tail_prev_q <= list_tail_pushed.prev;
      if (ul_commit) begin
        if (ul_is_head_q && ul_is_tail_q) begin
          list_nonempty_q <= 1'b0;
        end else if (ul_is_head_q) begin
          list_head_q     <= ul_own_a_q.next;
          list_head_seq_q <= ul_next_a_q.seq;
        end else if (ul_is_tail_q) begin
          list_tail_q      <= ul_own_a_q.prev;
          list_tail_prev_q <= ul_prev_a_q.prev;
          list_tail_seq_q  <= ul_prev_a_q.seq;
        end
      end else if (ins_commit) begin
        list_nonempty_q  <= 1'b1;
        list_tail_q      <= ins_entry_q;
        list_tail_prev_q <= list_tail_q;
        list_tail_seq_q  <= ins_seq_q;
        if (!list_nonempty_q) begin
          list_head_q     <= ins_entry_q;
          list_head_seq_q <= ins_seq_q;
        end
      end else if (renumber_write) begin
        if (renumber_entry_q == list_head_q) list_head_seq_q <= renumber_seq;
        if (renumber_entry_q == list_tail_q) list_tail_seq_q <= renumber_seq;
      end
    end
  end

  assign oldest_valid = list_nonempty_q;
  assign oldest_seq   = list_head_seq_q;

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
      b_owner_q  <= '0;
      k_refill_q <= '0;
      h_owner_q  <= OWNER_NONE;
    end else begin
      a_owner_q  <= a_grant_owner;
      b_owner_q  <= b_grant_owner;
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
      ins_head_q <= snoop_head(ins_bucket_q, h_data, hw_go, hw_bucket, hw_data);
    end else if (ins_hold_q) begin
      ins_head_q <= snoop_head(ins_bucket_q, ins_head_q, hw_go, hw_bucket, hw_data);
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
      p1_head_q <= snoop_head(p1_bucket_q, h_data, hw_go, hw_bucket, hw_data);
    end else if (p1_hold_q) begin
      p1_head_q <= snoop_head(p1_bucket_q, p1_head_q, hw_go, hw_bucket, hw_data);
    end
  end

  // Post engine
  logic [2:0] p2_state_next;

  assign p2_state_next = (p2_state_q == P2_HREQ && h_grant_p2) ? P2_HDATA : p2_state_d;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p2_state_q       <= P2_IDLE;
      search_held_q    <= 1'b0;
      ans_valid        <= 1'b0;
      dec_last_valid_q <= 1'b0;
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
      search_held_q    <= p2_state_next == P2_WCMP
                       || (p2_state_next == P2_WAIT && !(wait_start ? wait_prepare : p2_prepared_q));
      ans_valid        <= answer || renumber_answer;
      dec_last_valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (renumber_answer) begin
      ans_kind  <= renumber_read_q ? ANS_CANDIDATE : ANS_NONE;
      ans_entry <= renumber_entry_q;
      ans_seq   <= renumber_word.seq;
    end else if (answer) begin
      ans_kind  <= answer_kind;
      ans_slot  <= answer_slot;
      ans_entry <= answer_entry;
      ans_seq   <= answer_seq;
    end
    if (wait_start) begin
      p2_wait_q <= wait_slot;
    end
    if (wait_start) begin
      p2_prepared_q    <= wait_prepare;
      p2_alt_ok_q      <= second_found ? !second_reserved && !second_gone
                                       : !p2_beyond_q && !p2_search_ahead_q;
      p2_alt_found_q   <= second_found;
      p2_first_entry_q <= select_entry;
      p2_first_seq_q   <= select_seq;
      p2_alt_entry_q   <= second_entry;
      p2_alt_seq_q     <= second_seq;
    end
    if (dec_valid) begin
      dec_last_win_q  <= dec_win;
      dec_last_slot_q <= dec_slot;
    end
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
      p2_from_head_q    <= !window_kept_valid;
      p2_walk_from_q    <= window_kept_last;
    end
  end

  // Walk
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_active_q   <= 1'b0;
      issue_valid_q   <= 1'b0;
      hold_valid_q    <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      walk_active_q   <= walk_start || walk_continue;
      issue_valid_q   <= walk_go;
      hold_valid_q    <= candidate_valid && walk_blocked;
      compare_valid_q <= walk_continue && issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_bucket_q <= walk_start_bucket;
    end
    if (walk_go) begin
      issue_addr_q  <= candidate_addr;
      issue_first_q <= candidate_first;
    end
    if (candidate_valid && walk_blocked) begin
      hold_addr_q  <= candidate_addr;
      hold_first_q <= candidate_first;
    end
    if (walk_continue && issue_valid_q) begin
      compare_entry_q         <= issue_addr_q;
      compare_first_q         <= issue_first_q;
      compare_tail_q          <= walk_at_tail;
      compare_match_q         <= ((walk_k ^ p2_key_q) & ~p2_mask_q) == '0;
      compare_older_q         <= older(walk_a.seq, p2_stamp_q);
      compare_seq_q           <= walk_a.seq;
      compare_gone_q          <= issue_gone;
      compare_reserved_q      <= issue_reserved;
      compare_reserved_slot_q <= issue_reserved_slot;
    end
  end

  assign walk_step = issue_valid_q;

  // Renumbering
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      renumber_read_q <= 1'b0;
      renumber_none_q <= 1'b0;
    end else begin
      renumber_read_q <= renumber_issue;
      renumber_none_q <= renumber_none;
    end
  end

  always_ff @(posedge clk) begin
    if (renumber_read) begin
      renumber_entry_q <= renumber_read_entry;
    end
    if (renumber_read_q) begin
      renumber_word_q <= renumber_word;
    end
  end

  // Unlink engine
  logic         ul_own_done;
  logic         ul_own_a_arrive;
  logic         ul_own_b_arrive;
  logic         ul_own_a_have_q;
  logic         ul_own_b_have_q;
  bucket_word_t ul_own_b_now;

  assign ul_own_a_arrive = a_owner_q[ul_entry_q[8]] == OWNER_UL_OWN;
  assign ul_own_b_arrive = b_owner_q[ul_entry_q[8]] == OWNER_UL_OWN;
  assign ul_own_done     = ul_state_q == UL_OWN
                        && (ul_own_a_have_q || ul_own_a_arrive) && (ul_own_b_have_q || ul_own_b_arrive);
  assign ul_own_b_now    = ul_own_b_arrive
                        ? snoop_bucket(ul_entry_q, b_data[ul_entry_q[8]], bw_go, bw_entry, bw_data)
                        : ul_own_b_q;

  always_comb begin
    ul_inflight_count = '0;
    for (int bank = 0; bank < 2; bank++) begin
      ul_inflight_count = ul_inflight_count
                        + 3'(a_owner_q[bank] == OWNER_UL_PREV || a_owner_q[bank] == OWNER_UL_NEXT)
                        + 3'(b_owner_q[bank] == OWNER_UL_PREV || b_owner_q[bank] == OWNER_UL_NEXT);
    end
    ul_inflight_count = ul_inflight_count + 3'(h_owner_q == OWNER_H_UL);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ul_state_q      <= UL_IDLE;
      ul_pending_q    <= '0;
      ul_slot_q       <= '0;
      ul_own_a_have_q <= 1'b0;
      ul_own_b_have_q <= 1'b0;
    end else begin
      ul_pending_q <= ul_request & ~ul_issue;
      if (ul_own_a_arrive) ul_own_a_have_q <= 1'b1;
      if (ul_own_b_arrive) ul_own_b_have_q <= 1'b1;
      if (ul_own_done) begin
        ul_state_q   <= UL_NBR;
        ul_pending_q <= {1'b1,
                         ul_own_b_now.has_next,
                         ul_own_b_now.has_prev,
                         ul_entry_q != list_tail_q,
                         ul_entry_q != list_head_q,
                         2'b00};
      end
      if (ul_commit) begin
        ul_state_q <= UL_IDLE;
      end
      if (ul_pick) begin
        ul_state_q      <= UL_OWN;
        ul_slot_q       <= ul_pick_slot;
        ul_own_a_have_q <= 1'b0;
        ul_own_b_have_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ul_pick) begin
      ul_entry_q <= ul_start_entry;
    end
    if (ul_own_done) begin
      ul_is_head_q <= ul_entry_q == list_head_q;
      ul_is_tail_q <= ul_entry_q == list_tail_q;
    end

    // Own words
    ul_own_a_q <= snoop_arrival(ul_entry_q, ul_own_a_q, aw_go, aw_entry, aw_data);
    if (a_owner_q[ul_entry_q[8]] == OWNER_UL_OWN) begin
      ul_own_a_q <= snoop_arrival(ul_entry_q, a_data[ul_entry_q[8]], aw_go, aw_entry, aw_data);
    end
    ul_own_b_q <= snoop_bucket(ul_entry_q, ul_own_b_q, bw_go, bw_entry, bw_data);
    if (b_owner_q[ul_entry_q[8]] == OWNER_UL_OWN) begin
      ul_own_b_q <= snoop_bucket(ul_entry_q, b_data[ul_entry_q[8]], bw_go, bw_entry, bw_data);
    end

    // Neighbour words
    ul_prev_a_q <= snoop_arrival(ul_own_a_q.prev, ul_prev_a_q, aw_go, aw_entry, aw_data);
    if (a_owner_q[ul_own_a_q.prev[8]] == OWNER_UL_PREV) begin
      ul_prev_a_q <= snoop_arrival(ul_own_a_q.prev, a_data[ul_own_a_q.prev[8]], aw_go, aw_entry, aw_data);
    end
    ul_next_a_q <= snoop_arrival(ul_own_a_q.next, ul_next_a_q, aw_go, aw_entry, aw_data);
    if (a_owner_q[ul_own_a_q.next[8]] == OWNER_UL_NEXT) begin
      ul_next_a_q <= snoop_arrival(ul_own_a_q.next, a_data[ul_own_a_q.next[8]], aw_go, aw_entry, aw_data);
    end
    ul_prev_b_q <= snoop_bucket(ul_own_b_q.prev, ul_prev_b_q, bw_go, bw_entry, bw_data);
    if (b_owner_q[ul_own_b_q.prev[8]] == OWNER_UL_PREV) begin
      ul_prev_b_q <= snoop_bucket(ul_own_b_q.prev, b_data[ul_own_b_q.prev[8]], bw_go, bw_entry, bw_data);
    end
    ul_next_b_q <= snoop_bucket(ul_own_b_q.next, ul_next_b_q, bw_go, bw_entry, bw_data);
    if (b_owner_q[ul_own_b_q.next[8]] == OWNER_UL_NEXT) begin
      ul_next_b_q <= snoop_bucket(ul_own_b_q.next, b_data[ul_own_b_q.next[8]], bw_go, bw_entry, bw_data);
    end
    ul_head_q <= snoop_head(ul_own_b_q.bucket, ul_head_q, hw_go, hw_bucket, hw_data);
    if (h_owner_q == OWNER_H_UL) begin
      ul_head_q <= snoop_head(ul_own_b_q.bucket, h_data, hw_go, hw_bucket, hw_data);
    end
  end

  // Refill

  assign rf_last_data = rf_state_q == RF_LAST && a_owner_q[rf_hop_q[8]] == OWNER_RF_LAST;
  assign rf_new_data  = rf_state_q == RF_NEW && rf_key_done_q && rf_seq_done_q;
  assign rf_last_word = a_data[rf_hop_q[8]];
  assign rf_new_word  = a_data[rf_entry_q[8]];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rf_state_q   <= RF_IDLE;
      rf_pending_q <= '0;
    end else begin
      rf_pending_q <= rf_pending_q & ~rf_issue;
      case (rf_state_q)
        RF_IDLE: begin
          if (rf_start_last) begin
            rf_state_q   <= RF_LAST;
            rf_pending_q <= 3'b001;
          end else if (rf_start_new) begin
            rf_state_q   <= RF_NEW;
            rf_pending_q <= 3'b110;
          end
        end
        RF_LAST: begin
          if (rf_last_data) begin
            if (!rf_stable || rf_last_word.next == rf_hop_q) begin
              rf_state_q <= RF_IDLE;
            end else if (entry_gone(rf_last_word.next, slot_gone, reserved_entries)) begin
              rf_pending_q <= 3'b001;
            end else begin
              rf_state_q   <= RF_NEW;
              rf_pending_q <= 3'b110;
            end
          end
        end
        default: begin
          if (rf_new_data) begin
            rf_state_q <= RF_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rf_state_q == RF_IDLE) begin
      rf_from_empty_q <= window_empty;
      rf_last_q       <= window_last;
      rf_hop_q        <= rf_start_hop;
      rf_entry_q      <= rf_start_entry;
      rf_key_done_q <= 1'b0;
      rf_seq_done_q <= 1'b0;
    end
    // Entries under unlink are stepped over, as a walk does
    if (rf_last_data) begin
      rf_entry_q <= rf_last_word.next;
      rf_hop_q   <= rf_last_word.next;
    end
    if (rf_state_q == RF_NEW && k_refill_q[rf_entry_q[8]]) begin
      rf_key_q      <= k_data[rf_entry_q[8]];
      rf_key_done_q <= 1'b1;
    end
    rf_word_q <= snoop_arrival(rf_entry_q, rf_word_q, aw_go, aw_entry, aw_data);
    if (rf_state_q == RF_NEW && a_owner_q[rf_entry_q[8]] == OWNER_RF_NEW) begin
      rf_seq_q      <= rf_new_word.seq;
      rf_seq_done_q <= 1'b1;
      rf_word_q     <= snoop_arrival(rf_entry_q, a_data[rf_entry_q[8]], aw_go, aw_entry, aw_data);
    end
  end

  // Link word of the last window entry
  assign last_next_q = last_word_q.next;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_next_valid_q <= 1'b0;
    end else if (ins_window_append) begin
      last_next_valid_q <= 1'b1;
    end else if (rf_window_append) begin
      last_next_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    last_word_q <= snoop_arrival(last_next_anchor_q, last_word_q, aw_go, aw_entry, aw_data);
    if (ins_window_append) begin
      last_next_anchor_q <= ins_entry_q;
      last_word_q        <= snoop_arrival(ins_entry_q, ins_new_a, aw_go, aw_entry, aw_data);
    end else if (rf_window_append) begin
      last_next_anchor_q <= rf_entry_q;
      last_word_q        <= snoop_arrival(rf_entry_q, rf_word_q, aw_go, aw_entry, aw_data);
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
                || ul_state_q != UL_IDLE
                || |slot_gone
                || rf_state_q != RF_IDLE
                || renumber_read_q || renumber_none_q
                || (!window_full && !window_covers)
                || |a_head_valid || |b_head_valid || |k_head_valid || h_head_valid
                || ans_valid;

endmodule
