// ============================================================================
// umq.sv : unexpected-message matcher, top level
// ============================================================================
module umq
  import umq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Header stream, west edge
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [143:0] hdr_data,

  // Post stream, south edge
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [143:0] post_data,

  // Result stream, east edge
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  // Miss stream, east edge
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [143:0] miss_data,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Posts a partition may have in flight, sent and not yet answered
  localparam int ANSWER_PLACES = 4;

  // Clocks and reset
  logic                                  reset_n;
  logic                                  top_clk;
  logic [PARTITIONS-1:0]                 part_clk;
  logic [PARTITIONS-1:0]                 part_enable;
  logic                                  top_enable;
  logic [PARTITIONS-1:0]                 ticked;
  logic [PARTITIONS-1:0]                 part_quiet;
  logic [PARTITIONS-1:0]                 part_send;
  logic                                  init_ready;
  logic                                  top_work;

  // Partition inputs
  logic [PARTITIONS-1:0]                 cmd_valid;
  logic [PARTITIONS-1:0][1:0]            cmd_op;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]   cmd_key;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]   cmd_mask;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] cmd_bucket;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   cmd_seq;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] cmd_entry;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  cmd_slot;
  logic [PARTITIONS-1:0]                 dec_valid;
  logic [PARTITIONS-1:0]                 dec_win;
  logic [SLOT_BITS-1:0]                  dec_slot;
  logic [PARTITIONS-1:0]                 rel_valid;
  logic [ENTRY_BITS-1:0]                 rel_entry;

  // Partition outputs
  logic [PARTITIONS-1:0]                 ins_credit;
  logic [PARTITIONS-1:0]                 post_credit;
  logic [PARTITIONS-1:0]                 free_valid;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] free_entry;
  logic [PARTITIONS-1:0]                 ans_valid;
  logic [PARTITIONS-1:0][1:0]            ans_kind;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  ans_slot;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] ans_entry;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   ans_seq;
  logic [PARTITIONS-1:0]                 ans_alt_valid;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] ans_alt_entry;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   ans_alt_seq;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  ans_dep_slot;
  logic [PARTITIONS-1:0]                 oldest_valid_out;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   oldest_seq_out;
  logic [PARTITIONS-1:0][ENTRY_BITS:0]   occupancy_out;
  logic [PARTITIONS-1:0]                 walk_step_out;
  logic [PARTITIONS-1:0]                 busy;

  // Partition status in the top
  logic [PARTITIONS-1:0]                 oldest_valid;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   oldest_seq;
  logic [PARTITIONS-1:0]                 oldest_valid_next;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   oldest_seq_next;
  logic [PARTITIONS-1:0][ENTRY_BITS:0]   occupancy;
  logic [PARTITIONS-1:0]                 walk_step;

  // Header ingress
  logic                                  stage_valid;
  logic [1:0]                            stage_kind;
  logic [KEY_BITS-1:0]                   stage_key;
  logic [DESC_BITS-1:0]                  stage_desc;
  logic [SEQ_BITS-1:0]                   stage_seq;
  logic [BUCKET_BITS-1:0]                stage_bucket;
  logic [PARTITIONS-1:0]                 stage_push;
  logic [PARTITIONS-1:0]                 stage_target;
  logic [PARTITIONS-1:0][1:0]            headers_next;
  logic [SEQ_BITS-1:0]                   seq_count;
  logic [SEQ_BITS-1:0]                   seq_next;
  logic                                  packet_accept;
  logic                                  header_accept;

  // Insertion and free-index queues
  logic [PARTITIONS-1:0]                 queue_valid;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]   queue_key;
  logic [PARTITIONS-1:0][DESC_BITS-1:0]  queue_desc;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   queue_seq;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] queue_bucket;
  logic [PARTITIONS-1:0][1:0]            queue_count;
  logic [PARTITIONS-1:0]                 free_head_valid;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] free_head_entry;
  logic [PARTITIONS-1:0]                 insert_go;
  logic [PARTITIONS-1:0]                 insert_idle;
  logic [PARTITIONS-1:0]                 read_conflict;
  logic [PARTITIONS-1:0]                 cmd_send;
  logic [PARTITIONS-1:0]                 queue_waiting;

  // Post ingress
  logic                                  post_accept;
  logic                                  post_wild;
  logic                                  post_pending;
  logic [2:0]                            after_seed_count;
  logic [PARTITIONS-1:0]                 post_room;
  logic [PARTITIONS-1:0]                 post_claim;
  logic [PARTITIONS-1:0]                 post_send;
  logic                                  head_wild;
  logic [KEY_BITS-1:0]                   head_key;
  logic [KEY_BITS-1:0]                   head_mask;
  logic [SEQ_BITS-1:0]                   head_stamp;
  logic [SLOT_BITS-1:0]                  head_slot;
  logic [BUCKET_BITS-1:0]                head_bucket;

  // Answers and outcomes
  logic [PARTITIONS-1:0]                 answer_valid;
  logic [PARTITIONS-1:0][1:0]            answer_kind;
  logic [PARTITIONS-1:0]                 answer_wild;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  answer_slot;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] answer_entry;
  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   answer_seq;
  logic [PARTITIONS-1:0]                 answer_pop;
  logic                                  outcome_valid;
  logic                                  outcome_match;
  logic [SLOT_BITS-1:0]                  outcome_slot;
  logic [1:0]                            outcome_part;
  logic [ENTRY_BITS-1:0]                 outcome_entry;
  logic [PARTITIONS-1:0]                 dec_send;
  logic [PARTITIONS-1:0]                 lookup_win;
  logic                                  record_write;
  logic [SLOT_BITS-1:0]                  record_slot;
  logic [PARTITIONS-1:0]                 record_win;

  // Descriptor store
  logic [2*PARTITIONS-1:0]               sram_ce;
  logic [2*PARTITIONS-1:0]               sram_we;
  logic [2*PARTITIONS-1:0][7:0]          sram_addr;
  logic [2*PARTITIONS-1:0][DESC_BITS-1:0] sram_wdata;
  logic [2*PARTITIONS-1:0][DESC_BITS-1:0] sram_rdata;
  logic                                  data_valid;
  logic [SLOT_BITS-1:0]                  data_slot;
  logic [DESC_BITS-1:0]                  read_data;
  logic [PARTITIONS-1:0]                 rel_send;
  logic                                  store_active;

  // Tracking table and egress
  logic [SLOT_BITS-1:0]                  table_tail;
  logic [SLOT_BITS:0]                    table_count;
  logic [TRACK_SLOTS-1:0]                slot_wild;
  logic                                  next_miss;
  logic                                  next_stored;
  logic                                  next_direct;
  logic [143:0]                          next_post;
  logic [1:0]                            next_part;
  logic                                  next_wild;
  logic                                  out_busy;
  logic                                  out_done;
  logic                                  match_done;
  logic                                  miss_done;

  // Configuration
  logic                                  force_on;
  logic [KEY_BITS-1:0]                   seed;
  logic                                  seed_pending;
  logic                                  seed_quiet;
  logic                                  config_valid;
  logic [95:0]                           config_data;
  logic                                  config_take;

  // Renumbering
  logic                                  renumber_quiet;
  logic                                  renumber_mode;
  logic [PARTITIONS-1:0]                 renumber_send;
  logic                                  renumber_assign;
  logic [SEQ_BITS-1:0]                   renumber_number;
  logic [ENTRY_BITS-1:0]                 renumber_entry;
  logic                                  renumber_load;
  logic                                  ingress_hold;
  logic                                  renumber_active;
  logic                                  renumber_working;
  logic [PARTITIONS-1:0]                 answer_ticked;

  // ==========================================================================
  // Reset and root clock gates
  // ==========================================================================
  umq_reset u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  assign top_work = stage_valid | post_pending | (|queue_valid) | (|cmd_valid) |
                    (|dec_valid) | (|rel_valid) | (|answer_valid) | store_active |
                    (table_count != '0) | res_valid | miss_valid | renumber_working;

  assign part_send = cmd_send | dec_send | rel_send;

  umq_gate_control u_gate_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n),
    .force_on        (force_on),
    .hdr_valid       (hdr_valid),
    .post_valid      (post_valid),
    .top_work        (top_work),
    .part_busy       (busy),
    .part_send       (part_send),
    .part_waiting    (queue_waiting),
    .part_renumber   (renumber_active),
    .part_enable     (part_enable),
    .top_enable      (top_enable),
    .part_ticked     (ticked),
    .part_quiet      (part_quiet),
    .init_ready      (init_ready)
  );

  umq_clock_gate u_root_gate_top (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  umq_clock_gate u_root_gate0 (
    .clk         (clk),
    .enable      (part_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[0])
  );

  umq_clock_gate u_root_gate1 (
    .clk         (clk),
    .enable      (part_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[1])
  );

  umq_clock_gate u_root_gate2 (
    .clk         (clk),
    .enable      (part_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[2])
  );

  umq_clock_gate u_root_gate3 (
    .clk         (clk),
    .enable      (part_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[3])
  );

  // ==========================================================================
  // Header ingress and insertion
  // ==========================================================================
  umq_header_ingress u_header_ingress (
    .clk               (top_clk),
    .root_clk          (clk),
    .top_enable        (top_enable),
    .rst_n             (rst_n),
    .reset_n           (reset_n),
    .init_ready        (init_ready),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .seed              (seed),
    .queue_count       (queue_count),
    .queue_pop         (insert_go),
    .release_send      (rel_send),
    .oldest_valid_next (oldest_valid_next),
    .oldest_seq_next   (oldest_seq_next),
    .hold              (ingress_hold),
    .seq_load          (renumber_load),
    .seq_load_value    (renumber_number),
    .stage_valid       (stage_valid),
    .stage_kind        (stage_kind),
    .stage_key         (stage_key),
    .stage_desc        (stage_desc),
    .stage_seq         (stage_seq),
    .stage_bucket      (stage_bucket),
    .stage_push        (stage_push),
    .stage_target      (stage_target),
    .config_take       (config_take),
    .headers_next      (headers_next),
    .seq_count         (seq_count),
    .seq_next          (seq_next),
    .packet_accept     (packet_accept),
    .header_accept     (header_accept)
  );

  // Renumbering answers go to the renumbering unit, not the answer queues
  assign answer_ticked = ticked & {PARTITIONS{~renumber_mode}};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    umq_insert_queue u_insert_queue (
      .clk         (top_clk),
      .reset_n     (reset_n),
      .push        (stage_push[p]),
      .push_key    (stage_key),
      .push_desc   (stage_desc),
      .push_seq    (stage_seq),
      .push_bucket (stage_bucket),
      .pop         (insert_go[p]),
      .head_valid  (queue_valid[p]),
      .head_key    (queue_key[p]),
      .head_desc   (queue_desc[p]),
      .head_seq    (queue_seq[p]),
      .head_bucket (queue_bucket[p]),
      .count       (queue_count[p]),
      .waiting     (queue_waiting[p])
    );

    umq_free_queue u_free_queue (
      .clk        (top_clk),
      .reset_n    (reset_n),
      .ticked     (ticked[p]),
      .free_valid (free_valid[p]),
      .free_entry (free_entry[p]),
      .pop        (insert_go[p]),
      .head_valid (free_head_valid[p]),
      .head_entry (free_head_entry[p])
    );

    umq_command #(
      .ANSWER_PLACES (ANSWER_PLACES)
    ) u_command (
      .clk             (top_clk),
      .reset_n         (reset_n),
      .post_claim      (post_claim[p]),
      .post_send       (post_send[p]),
      .post_wild       (head_wild),
      .post_key        (head_key),
      .post_mask       (head_mask),
      .post_bucket     (head_bucket),
      .post_stamp      (head_stamp),
      .post_slot       (head_slot),
      .post_room       (post_room[p]),
      .queue_valid     (queue_valid[p]),
      .queue_key       (queue_key[p]),
      .queue_seq       (queue_seq[p]),
      .queue_bucket    (queue_bucket[p]),
      .free_valid      (free_head_valid[p]),
      .free_entry      (free_head_entry[p]),
      .read_conflict   (read_conflict[p]),
      .insert_go       (insert_go[p]),
      .insert_idle     (insert_idle[p]),
      .renumber_mode   (renumber_mode),
      .renumber_send   (renumber_send[p]),
      .renumber_assign (renumber_assign),
      .renumber_number (renumber_number),
      .renumber_entry  (renumber_entry),
      .ticked          (ticked[p]),
      .ins_credit      (ins_credit[p]),
      .post_credit     (post_credit[p]),
      .answer_pop      (answer_pop[p]),
      .send_next       (cmd_send[p]),
      .cmd_valid       (cmd_valid[p]),
      .cmd_op          (cmd_op[p]),
      .cmd_key         (cmd_key[p]),
      .cmd_mask        (cmd_mask[p]),
      .cmd_bucket      (cmd_bucket[p]),
      .cmd_seq         (cmd_seq[p]),
      .cmd_entry       (cmd_entry[p]),
      .cmd_slot        (cmd_slot[p])
    );

    umq_answer_queue #(
      .PLACES (ANSWER_PLACES)
    ) u_answer_queue (
      .clk           (top_clk),
      .reset_n       (reset_n),
      .ticked        (answer_ticked[p]),
      .ans_valid     (ans_valid[p]),
      .ans_kind      (ans_kind[p]),
      .ans_slot      (ans_slot[p]),
      .ans_entry     (ans_entry[p]),
      .ans_seq       (ans_seq[p]),
      .ans_alt_valid (ans_alt_valid[p]),
      .ans_alt_entry (ans_alt_entry[p]),
      .ans_alt_seq   (ans_alt_seq[p]),
      .ans_dep_slot  (ans_dep_slot[p]),
      .slot_wild     (slot_wild),
      .lookup_win    (lookup_win[p]),
      .record_write  (record_write),
      .record_slot   (record_slot),
      .record_win    (record_win[p]),
      .pop           (answer_pop[p]),
      .head_valid    (answer_valid[p]),
      .head_kind     (answer_kind[p]),
      .head_wild     (answer_wild[p]),
      .head_slot     (answer_slot[p]),
      .head_entry    (answer_entry[p]),
      .head_seq      (answer_seq[p])
    );
  end

  // ==========================================================================
  // Post ingress and tracking table
  // ==========================================================================
  umq_post_ingress u_post_ingress (
    .clk               (top_clk),
    .root_clk          (clk),
    .top_enable        (top_enable),
    .rst_n             (rst_n),
    .reset_n           (reset_n),
    .init_ready        (init_ready),
    .hold              (ingress_hold),
    .post_valid        (post_valid),
    .post_ready        (post_ready),
    .post_data         (post_data),
    .post_accept       (post_accept),
    .post_wild         (post_wild),
    .seq_next          (seq_next),
    .table_tail        (table_tail),
    .table_count       (table_count),
    .outcome_done      (out_done),
    .seed              (seed),
    .seed_pending      (seed_pending),
    .after_seed_count  (after_seed_count),
    .post_pending      (post_pending),
    .headers_next      (headers_next),
    .packet_accept     (packet_accept),
    .stage_target      (stage_target),
    .insert_go         (insert_go),
    .part_room         (post_room),
    .claim             (post_claim),
    .send              (post_send),
    .head_wild         (head_wild),
    .head_key          (head_key),
    .head_mask         (head_mask),
    .head_stamp        (head_stamp),
    .head_slot         (head_slot),
    .head_bucket       (head_bucket)
  );

  umq_track_table u_track_table (
    .clk           (top_clk),
    .reset_n       (reset_n),
    .post_accept   (post_accept),
    .post_data     (post_data),
    .post_wild     (post_wild),
    .tail          (table_tail),
    .count         (table_count),
    .slot_wild     (slot_wild),
    .outcome_valid (outcome_valid),
    .outcome_match (outcome_match),
    .outcome_slot  (outcome_slot),
    .outcome_part  (outcome_part),
    .data_valid    (data_valid),
    .data_slot     (data_slot),
    .data          (read_data),
    .out_busy      (out_busy),
    .out_done      (out_done),
    .next_miss     (next_miss),
    .next_stored   (next_stored),
    .next_direct   (next_direct),
    .next_post     (next_post),
    .next_part     (next_part),
    .next_wild     (next_wild)
  );

  // ==========================================================================
  // Wildcard select and descriptor store
  // ==========================================================================
  umq_wild_select u_wild_select (
    .clk            (top_clk),
    .reset_n        (reset_n),
    .head_valid     (answer_valid),
    .head_kind      (answer_kind),
    .head_slot      (answer_slot),
    .head_entry     (answer_entry),
    .head_seq       (answer_seq),
    .head_slot_wild (answer_wild),
    .pop            (answer_pop),
    .outcome_valid  (outcome_valid),
    .outcome_match  (outcome_match),
    .outcome_slot   (outcome_slot),
    .outcome_part   (outcome_part),
    .outcome_entry  (outcome_entry),
    .dec_send       (dec_send),
    .dec_valid      (dec_valid),
    .dec_win        (dec_win),
    .dec_slot       (dec_slot),
    .lookup_slot    (ans_dep_slot),
    .lookup_win     (lookup_win),
    .record_write   (record_write),
    .record_slot    (record_slot),
    .record_win     (record_win)
  );

  umq_desc_store u_desc_store (
    .clk           (top_clk),
    .reset_n       (reset_n),
    .request_valid (outcome_valid & outcome_match),
    .request_part  (outcome_part),
    .request_entry (outcome_entry),
    .request_slot  (outcome_slot),
    .insert_go     (insert_go),
    .insert_entry  (free_head_entry),
    .insert_desc   (queue_desc),
    .read_conflict (read_conflict),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata),
    .data_valid    (data_valid),
    .data_slot     (data_slot),
    .data          (read_data),
    .rel_send      (rel_send),
    .rel_valid     (rel_valid),
    .rel_entry     (rel_entry),
    .active        (store_active)
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram0 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[0]),
    .we       (sram_we[0]),
    .addr     (sram_addr[0]),
    .wdata    (sram_wdata[0]),
    .rdata    (sram_rdata[0])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram1 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[1]),
    .we       (sram_we[1]),
    .addr     (sram_addr[1]),
    .wdata    (sram_wdata[1]),
    .rdata    (sram_rdata[1])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram2 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[2]),
    .we       (sram_we[2]),
    .addr     (sram_addr[2]),
    .wdata    (sram_wdata[2]),
    .rdata    (sram_rdata[2])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram3 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[3]),
    .we       (sram_we[3]),
    .addr     (sram_addr[3]),
    .wdata    (sram_wdata[3]),
    .rdata    (sram_rdata[3])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram4 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[4]),
    .we       (sram_we[4]),
    .addr     (sram_addr[4]),
    .wdata    (sram_wdata[4]),
    .rdata    (sram_rdata[4])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram5 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[5]),
    .we       (sram_we[5]),
    .addr     (sram_addr[5]),
    .wdata    (sram_wdata[5]),
    .rdata    (sram_rdata[5])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram6 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[6]),
    .we       (sram_we[6]),
    .addr     (sram_addr[6]),
    .wdata    (sram_wdata[6]),
    .rdata    (sram_rdata[6])
  );

  umq_sram #(.WIDTH(DESC_BITS)) u_desc_sram7 (
    .clk      (top_clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (sram_ce[7]),
    .we       (sram_we[7]),
    .addr     (sram_addr[7]),
    .wdata    (sram_wdata[7]),
    .rdata    (sram_rdata[7])
  );

  // ==========================================================================
  // Egress and configuration
  // ==========================================================================
  umq_egress u_egress (
    .clk          (clk),
    .top_clk      (top_clk),
    .top_enable   (top_enable),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .next_miss    (next_miss),
    .next_stored  (next_stored),
    .next_direct  (next_direct),
    .next_post    (next_post),
    .next_part    (next_part),
    .next_wild    (next_wild),
    .read_data    (read_data),
    .out_busy     (out_busy),
    .out_done     (out_done),
    .match_done   (match_done),
    .miss_done    (miss_done),
    .config_valid (config_valid),
    .config_data  (config_data),
    .config_take  (config_take),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data)
  );

  // A seed write is decided once every older header has been inserted and
  // every older post has left, so that the store holds exactly the headers
  // that no older post has matched.
  assign seed_quiet = (&insert_idle) & (&part_quiet) & ~store_active &
                      (table_count == {2'd0, after_seed_count});

  umq_config u_config (
    .clk           (top_clk),
    .reset_n       (reset_n),
    .stage_valid   (stage_valid),
    .stage_kind    (stage_kind),
    .stage_addr    (stage_key[ADDR_BITS-1:0]),
    .stage_data    (stage_desc),
    .seed_quiet    (seed_quiet),
    .seed_pending  (seed_pending),
    .config_valid  (config_valid),
    .config_data   (config_data),
    .config_take   (config_take),
    .seq_count     (seq_count),
    .occupancy     (occupancy),
    .force_on      (force_on),
    .seed          (seed),
    .header_accept (header_accept),
    .post_accept   (post_accept),
    .post_wild     (post_wild),
    .match_done    (match_done),
    .miss_done     (miss_done),
    .walk_step     (walk_step)
  );

  umq_status u_status (
    .clk               (top_clk),
    .reset_n           (reset_n),
    .ticked            (ticked),
    .oldest_valid_in   (oldest_valid_out),
    .oldest_seq_in     (oldest_seq_out),
    .occupancy_in      (occupancy_out),
    .walk_step_in      (walk_step_out),
    .oldest_valid      (oldest_valid),
    .oldest_seq        (oldest_seq),
    .oldest_valid_next (oldest_valid_next),
    .oldest_seq_next   (oldest_seq_next),
    .occupancy         (occupancy),
    .walk_step         (walk_step)
  );

  // ==========================================================================
  // Sequence renumbering
  // ==========================================================================
  assign renumber_quiet = ~stage_valid & ~post_pending & (&insert_idle) &
                          (table_count == '0) & ~store_active & ~(|answer_valid) &
                          ~(|cmd_valid) & ~(|dec_valid) & ~(|rel_valid);

  umq_renumber u_renumber (
    .clk           (top_clk),
    .reset_n       (reset_n),
    .seq_count     (seq_count),
    .oldest_valid  (oldest_valid),
    .oldest_seq    (oldest_seq),
    .hdr_ready     (hdr_ready),
    .post_ready    (post_ready),
    .top_quiet     (renumber_quiet),
    .part_quiet    (part_quiet),
    .ticked        (ticked),
    .ans_valid     (ans_valid),
    .ans_kind      (ans_kind),
    .ans_entry     (ans_entry),
    .ans_seq       (ans_seq),
    .mode          (renumber_mode),
    .send          (renumber_send),
    .assign_number (renumber_assign),
    .number        (renumber_number),
    .entry         (renumber_entry),
    .seq_load      (renumber_load),
    .hold          (ingress_hold),
    .active        (renumber_active),
    .working       (renumber_working)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  umq_part u_part0 (
    .clk           (part_clk[0]),
    .rst_n         (reset_n),
    .force_on      (force_on),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op[0]),
    .cmd_key       (cmd_key[0]),
    .cmd_mask      (cmd_mask[0]),
    .cmd_bucket    (cmd_bucket[0]),
    .cmd_seq       (cmd_seq[0]),
    .cmd_entry     (cmd_entry[0]),
    .cmd_slot      (cmd_slot[0]),
    .dec_valid     (dec_valid[0]),
    .dec_win       (dec_win[0]),
    .dec_slot      (dec_slot),
    .rel_valid     (rel_valid[0]),
    .rel_entry     (rel_entry),
    .ins_credit    (ins_credit[0]),
    .post_credit   (post_credit[0]),
    .free_valid    (free_valid[0]),
    .free_entry    (free_entry[0]),
    .ans_valid     (ans_valid[0]),
    .ans_kind      (ans_kind[0]),
    .ans_slot      (ans_slot[0]),
    .ans_entry     (ans_entry[0]),
    .ans_seq       (ans_seq[0]),
    .ans_alt_valid (ans_alt_valid[0]),
    .ans_alt_entry (ans_alt_entry[0]),
    .ans_alt_seq   (ans_alt_seq[0]),
    .ans_dep_slot  (ans_dep_slot[0]),
    .oldest_valid  (oldest_valid_out[0]),
    .oldest_seq    (oldest_seq_out[0]),
    .occupancy     (occupancy_out[0]),
    .walk_step     (walk_step_out[0]),
    .busy          (busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  umq_part u_part1 (
    .clk           (part_clk[1]),
    .rst_n         (reset_n),
    .force_on      (force_on),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op[1]),
    .cmd_key       (cmd_key[1]),
    .cmd_mask      (cmd_mask[1]),
    .cmd_bucket    (cmd_bucket[1]),
    .cmd_seq       (cmd_seq[1]),
    .cmd_entry     (cmd_entry[1]),
    .cmd_slot      (cmd_slot[1]),
    .dec_valid     (dec_valid[1]),
    .dec_win       (dec_win[1]),
    .dec_slot      (dec_slot),
    .rel_valid     (rel_valid[1]),
    .rel_entry     (rel_entry),
    .ins_credit    (ins_credit[1]),
    .post_credit   (post_credit[1]),
    .free_valid    (free_valid[1]),
    .free_entry    (free_entry[1]),
    .ans_valid     (ans_valid[1]),
    .ans_kind      (ans_kind[1]),
    .ans_slot      (ans_slot[1]),
    .ans_entry     (ans_entry[1]),
    .ans_seq       (ans_seq[1]),
    .ans_alt_valid (ans_alt_valid[1]),
    .ans_alt_entry (ans_alt_entry[1]),
    .ans_alt_seq   (ans_alt_seq[1]),
    .ans_dep_slot  (ans_dep_slot[1]),
    .oldest_valid  (oldest_valid_out[1]),
    .oldest_seq    (oldest_seq_out[1]),
    .occupancy     (occupancy_out[1]),
    .walk_step     (walk_step_out[1]),
    .busy          (busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  umq_part u_part2 (
    .clk           (part_clk[2]),
    .rst_n         (reset_n),
    .force_on      (force_on),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op[2]),
    .cmd_key       (cmd_key[2]),
    .cmd_mask      (cmd_mask[2]),
    .cmd_bucket    (cmd_bucket[2]),
    .cmd_seq       (cmd_seq[2]),
    .cmd_entry     (cmd_entry[2]),
    .cmd_slot      (cmd_slot[2]),
    .dec_valid     (dec_valid[2]),
    .dec_win       (dec_win[2]),
    .dec_slot      (dec_slot),
    .rel_valid     (rel_valid[2]),
    .rel_entry     (rel_entry),
    .ins_credit    (ins_credit[2]),
    .post_credit   (post_credit[2]),
    .free_valid    (free_valid[2]),
    .free_entry    (free_entry[2]),
    .ans_valid     (ans_valid[2]),
    .ans_kind      (ans_kind[2]),
    .ans_slot      (ans_slot[2]),
    .ans_entry     (ans_entry[2]),
    .ans_seq       (ans_seq[2]),
    .ans_alt_valid (ans_alt_valid[2]),
    .ans_alt_entry (ans_alt_entry[2]),
    .ans_alt_seq   (ans_alt_seq[2]),
    .ans_dep_slot  (ans_dep_slot[2]),
    .oldest_valid  (oldest_valid_out[2]),
    .oldest_seq    (oldest_seq_out[2]),
    .occupancy     (occupancy_out[2]),
    .walk_step     (walk_step_out[2]),
    .busy          (busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  umq_part u_part3 (
    .clk           (part_clk[3]),
    .rst_n         (reset_n),
    .force_on      (force_on),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op[3]),
    .cmd_key       (cmd_key[3]),
    .cmd_mask      (cmd_mask[3]),
    .cmd_bucket    (cmd_bucket[3]),
    .cmd_seq       (cmd_seq[3]),
    .cmd_entry     (cmd_entry[3]),
    .cmd_slot      (cmd_slot[3]),
    .dec_valid     (dec_valid[3]),
    .dec_win       (dec_win[3]),
    .dec_slot      (dec_slot),
    .rel_valid     (rel_valid[3]),
    .rel_entry     (rel_entry),
    .ins_credit    (ins_credit[3]),
    .post_credit   (post_credit[3]),
    .free_valid    (free_valid[3]),
    .free_entry    (free_entry[3]),
    .ans_valid     (ans_valid[3]),
    .ans_kind      (ans_kind[3]),
    .ans_slot      (ans_slot[3]),
    .ans_entry     (ans_entry[3]),
    .ans_seq       (ans_seq[3]),
    .ans_alt_valid (ans_alt_valid[3]),
    .ans_alt_entry (ans_alt_entry[3]),
    .ans_alt_seq   (ans_alt_seq[3]),
    .ans_dep_slot  (ans_dep_slot[3]),
    .oldest_valid  (oldest_valid_out[3]),
    .oldest_seq    (oldest_seq_out[3]),
    .occupancy     (occupancy_out[3]),
    .walk_step     (walk_step_out[3]),
    .busy          (busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

endmodule
