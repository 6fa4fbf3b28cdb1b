// ============================================================================
// umq_part.sv : match partition of 512 entries
// ============================================================================
module umq_part
  import umq_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   force_on,

  // Commands from the top
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic [KEY_BITS-1:0]    cmd_key,
  input  logic [KEY_BITS-1:0]    cmd_mask,
  input  logic [BUCKET_BITS-1:0] cmd_bucket,
  input  logic [SEQ_BITS-1:0]    cmd_seq,
  input  logic [ENTRY_BITS-1:0]  cmd_entry,
  input  logic [SLOT_BITS-1:0]   cmd_slot,

  // Wildcard decisions
  input  logic                   dec_valid,
  input  logic                   dec_win,
  input  logic [SLOT_BITS-1:0]   dec_slot,

  // Entry release after the descriptor read
  input  logic                   rel_valid,
  input  logic [ENTRY_BITS-1:0]  rel_entry,

  // Credits for the command queues
  output logic                   ins_credit,
  output logic                   post_credit,

  // Free entry indices for the top's queue
  output logic                   free_valid,
  output logic [ENTRY_BITS-1:0]  free_entry,

  // Post answers
  output logic                   ans_valid,
  output logic [1:0]             ans_kind,
  output logic [SLOT_BITS-1:0]   ans_slot,
  output logic [ENTRY_BITS-1:0]  ans_entry,
  output logic [SEQ_BITS-1:0]    ans_seq,
  output logic                   ans_alt_valid,
  output logic [ENTRY_BITS-1:0]  ans_alt_entry,
  output logic [SEQ_BITS-1:0]    ans_alt_seq,
  output logic [SLOT_BITS-1:0]   ans_dep_slot,

  // Status
  output logic                   oldest_valid,
  output logic [SEQ_BITS-1:0]    oldest_seq,
  output logic [ENTRY_BITS:0]    occupancy,
  output logic                   walk_step,
  output logic                   busy,

  // Scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // ==========================================================================
  // Reset, registered once more
  // ==========================================================================
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                   cmd_valid_q;
  logic [1:0]             cmd_op_q;
  logic [KEY_BITS-1:0]    cmd_key_q;
  logic [KEY_BITS-1:0]    cmd_mask_q;
  logic [BUCKET_BITS-1:0] cmd_bucket_q;
  logic [SEQ_BITS-1:0]    cmd_seq_q;
  logic [ENTRY_BITS-1:0]  cmd_entry_q;
  logic [SLOT_BITS-1:0]   cmd_slot_q;
  logic                   dec_valid_q;
  logic                   dec_win_q;
  logic [SLOT_BITS-1:0]   dec_slot_q;
  logic                   rel_valid_q;
  logic [ENTRY_BITS-1:0]  rel_entry_q;

  always_ff @(posedge clk) begin
    cmd_valid_q <= cmd_valid;
    dec_valid_q <= dec_valid;
    rel_valid_q <= rel_valid;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_op_q     <= cmd_op;
      cmd_key_q    <= cmd_key;
      cmd_mask_q   <= cmd_mask;
      cmd_bucket_q <= cmd_bucket;
      cmd_seq_q    <= cmd_seq;
      cmd_entry_q  <= cmd_entry;
      cmd_slot_q   <= cmd_slot;
    end
    if (dec_valid) begin
      dec_win_q  <= dec_win;
      dec_slot_q <= dec_slot;
    end
    if (rel_valid) begin
      rel_entry_q <= rel_entry;
    end
  end

  // Command decode
  logic command_insert;
  logic command_post;
  logic command_renumber;
  logic decision;
  logic release_entry;

  assign command_insert   = rst_q && cmd_valid_q && cmd_op_q == OP_INSERT;
  assign command_post     = rst_q && cmd_valid_q && (cmd_op_q == OP_EXACT || cmd_op_q == OP_WILD);
  assign command_renumber = rst_q && cmd_valid_q && cmd_op_q == OP_RENUMBER;
  assign decision       = rst_q && dec_valid_q;
  assign release_entry  = rst_q && rel_valid_q;

  // ==========================================================================
  // Command queues
  // ==========================================================================
  localparam int INS_WIDTH  = KEY_BITS + BUCKET_BITS + SEQ_BITS + ENTRY_BITS;
  localparam int POST_WIDTH = 1 + 2 * KEY_BITS + BUCKET_BITS + SEQ_BITS + SLOT_BITS;

  logic [2:0]             pending_q;
  logic                   insert_done;

  logic                   ins_valid;
  logic [INS_WIDTH-1:0]   ins_data;
  logic                   ins_pop;
  logic [KEY_BITS-1:0]    ins_key;
  logic [BUCKET_BITS-1:0] ins_bucket;
  logic [SEQ_BITS-1:0]    ins_seq;
  logic [ENTRY_BITS-1:0]  ins_entry;

  umq_part_queue #(
    .WIDTH (INS_WIDTH),
    .DEPTH (PART_INS_DEPTH)
  ) u_insert_queue (
    .clk        (clk),
    .rst_q      (rst_q),
    .push       (command_insert),
    .push_data  ({cmd_key_q, cmd_bucket_q, cmd_seq_q, cmd_entry_q}),
    .push_count ('0),
    .tick       (1'b0),
    .pop        (ins_pop),
    .head_valid (ins_valid),
    .head_data  (ins_data),
    .head_count ()
  );

  assign {ins_key, ins_bucket, ins_seq, ins_entry} = ins_data;

  // Each post counts the insertions ahead of it down to zero before it is
  // searched, so that it sees all of them.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending_q <= '0;
    end else if (command_insert != insert_done) begin
      pending_q <= command_insert ? pending_q + 1'b1 : pending_q - 1'b1;
    end
  end

  // A post in the input register goes straight to the engine when the
  // queue is empty, so a window hit is compared in the next cycle. It is
  // pushed all the same and popped at once when taken, which keeps the
  // late take off the queue's write enables.
  logic                   queue_post_valid;
  logic [POST_WIDTH-1:0]  queue_post_data;
  logic [POST_WIDTH-1:0]  input_post_data;
  logic                   post_valid;
  logic [POST_WIDTH-1:0]  post_data;
  logic                   post_pop;
  logic                   post_wild;
  logic [KEY_BITS-1:0]    post_key;
  logic [KEY_BITS-1:0]    post_mask;
  logic [BUCKET_BITS-1:0] post_bucket;
  logic [SEQ_BITS-1:0]    post_stamp;
  logic [SLOT_BITS-1:0]   post_slot;
  logic [2:0]             queue_post_ahead;
  logic [2:0]             post_ahead;

  assign input_post_data = {cmd_op_q == OP_WILD, cmd_key_q, cmd_op_q == OP_WILD ? cmd_mask_q : '0,
                            cmd_bucket_q, cmd_seq_q, cmd_slot_q};
  assign post_valid      = queue_post_valid || command_post;
  assign post_data       = queue_post_valid ? queue_post_data : input_post_data;
  assign post_ahead      = queue_post_valid ? queue_post_ahead : pending_q;

  assign {post_wild, post_key, post_mask, post_bucket, post_stamp, post_slot} = post_data;

  umq_part_queue #(
    .WIDTH (POST_WIDTH),
    .DEPTH (PART_POST_DEPTH)
  ) u_post_queue (
    .clk        (clk),
    .rst_q      (rst_q),
    .push       (command_post),
    .push_data  (input_post_data),
    .push_count (pending_q),
    .tick       (insert_done),
    .pop        (post_pop),
    .head_valid (queue_post_valid),
    .head_data  (queue_post_data),
    .head_count (queue_post_ahead)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  logic [1:0]                key_ce;
  logic [1:0]                key_we;
  logic [1:0][7:0]           key_addr;
  logic [1:0][KEY_BITS-1:0]  key_wdata;
  logic [1:0][KEY_BITS-1:0]  key_rdata;
  logic [1:0]                arrival_ce;
  logic [1:0]                arrival_we;
  logic [1:0][7:0]           arrival_addr;
  logic [1:0][33:0]          arrival_wdata;
  logic [1:0][33:0]          arrival_rdata;
  logic [1:0]                bucket_ce;
  logic [1:0]                bucket_we;
  logic [1:0][7:0]           bucket_addr;
  logic [1:0][31:0]          bucket_wdata;
  logic [1:0][31:0]          bucket_rdata;
  logic                      head_ce;
  logic                      head_we;
  logic [7:0]                head_addr;
  logic [31:0]               head_wdata;
  logic [31:0]               head_rdata;

  umq_sram #(.WIDTH(64)) u_key_sram0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (key_ce[0]),
    .we       (key_we[0]),
    .addr     (key_addr[0]),
    .wdata    (key_wdata[0]),
    .rdata    (key_rdata[0])
  );

  umq_sram #(.WIDTH(64)) u_key_sram1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (key_ce[1]),
    .we       (key_we[1]),
    .addr     (key_addr[1]),
    .wdata    (key_wdata[1]),
    .rdata    (key_rdata[1])
  );

  umq_sram #(.WIDTH(34)) u_arrival_sram0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (arrival_ce[0]),
    .we       (arrival_we[0]),
    .addr     (arrival_addr[0]),
    .wdata    (arrival_wdata[0]),
    .rdata    (arrival_rdata[0])
  );

  umq_sram #(.WIDTH(34)) u_arrival_sram1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (arrival_ce[1]),
    .we       (arrival_we[1]),
    .addr     (arrival_addr[1]),
    .wdata    (arrival_wdata[1]),
    .rdata    (arrival_rdata[1])
  );

  umq_sram #(.WIDTH(32)) u_bucket_sram0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (bucket_ce[0]),
    .we       (bucket_we[0]),
    .addr     (bucket_addr[0]),
    .wdata    (bucket_wdata[0]),
    .rdata    (bucket_rdata[0])
  );

  umq_sram #(.WIDTH(32)) u_bucket_sram1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (bucket_ce[1]),
    .we       (bucket_we[1]),
    .addr     (bucket_addr[1]),
    .wdata    (bucket_wdata[1]),
    .rdata    (bucket_rdata[1])
  );

  umq_sram #(.WIDTH(32)) u_head_sram (
    .clk      (clk),
    .scan_en  (scan_en),
    .force_on (force_on),
    .ce       (head_ce),
    .we       (head_we),
    .addr     (head_addr),
    .wdata    (head_wdata),
    .rdata    (head_rdata)
  );

  // ==========================================================================
  // List engines
  // ==========================================================================
  logic                  free0_valid;
  logic [ENTRY_BITS-1:0] free0_entry;
  logic                  free1_valid;
  logic [ENTRY_BITS-1:0] free1_entry;
  logic                  init_done;
  logic                  working;

  umq_part_list #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_list (
    .clk             (clk),
    .rst_q           (rst_q),
    .ins_valid       (ins_valid),
    .ins_key         (ins_key),
    .ins_bucket      (ins_bucket),
    .ins_seq         (ins_seq),
    .ins_entry       (ins_entry),
    .ins_pop         (ins_pop),
    .post_valid      (post_valid),
    .post_wild       (post_wild),
    .post_key        (post_key),
    .post_mask       (post_mask),
    .post_bucket     (post_bucket),
    .post_stamp      (post_stamp),
    .post_slot       (post_slot),
    .post_ahead      (post_ahead),
    .post_pop        (post_pop),
    .insert_done     (insert_done),
    .dec_valid       (decision),
    .dec_win         (dec_win_q),
    .dec_slot        (dec_slot_q),
    .rel_valid       (release_entry),
    .rel_entry       (rel_entry_q),
    .renumber_valid  (command_renumber),
    .renumber_assign (cmd_slot_q[0]),
    .renumber_seq    (cmd_seq_q),
    .ans_valid       (ans_valid),
    .ans_kind        (ans_kind),
    .ans_slot        (ans_slot),
    .ans_entry       (ans_entry),
    .ans_seq         (ans_seq),
    .ans_alt_valid   (ans_alt_valid),
    .ans_alt_entry   (ans_alt_entry),
    .ans_alt_seq     (ans_alt_seq),
    .ans_dep_slot    (ans_dep_slot),
    .free0_valid     (free0_valid),
    .free0_entry     (free0_entry),
    .free1_valid     (free1_valid),
    .free1_entry     (free1_entry),
    .oldest_valid    (oldest_valid),
    .oldest_seq      (oldest_seq),
    .walk_step       (walk_step),
    .init_done       (init_done),
    .working         (working),
    .key_ce          (key_ce),
    .key_we          (key_we),
    .key_addr        (key_addr),
    .key_wdata       (key_wdata),
    .key_rdata       (key_rdata),
    .arrival_ce      (arrival_ce),
    .arrival_we      (arrival_we),
    .arrival_addr    (arrival_addr),
    .arrival_wdata   (arrival_wdata),
    .arrival_rdata   (arrival_rdata),
    .bucket_ce       (bucket_ce),
    .bucket_we       (bucket_we),
    .bucket_addr     (bucket_addr),
    .bucket_wdata    (bucket_wdata),
    .bucket_rdata    (bucket_rdata),
    .head_ce         (head_ce),
    .head_we         (head_we),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_rdata      (head_rdata)
  );

  // ==========================================================================
  // Free entries
  // ==========================================================================
  logic offer_pending;

  umq_part_alloc u_alloc (
    .clk           (clk),
    .rst_q         (rst_q),
    .enable        (init_done),
    .free0_valid   (free0_valid),
    .free0_entry   (free0_entry),
    .free1_valid   (free1_valid),
    .free1_entry   (free1_entry),
    .taken         (command_insert),
    .released      (release_entry),
    .offer_valid   (free_valid),
    .offer_entry   (free_entry),
    .offer_pending (offer_pending),
    .occupancy     (occupancy)
  );

  // ==========================================================================
  // Credits and busy
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ins_credit  <= 1'b0;
      post_credit <= 1'b0;
      busy        <= 1'b1;
    end else begin
      ins_credit  <= ins_pop;
      post_credit <= post_pop;
      busy        <= working || offer_pending
                  || cmd_valid_q || dec_valid_q || rel_valid_q
                  || ins_valid || queue_post_valid
                  || ins_credit || post_credit || free_valid;
    end
  end

  assign scan_out = '0;

endmodule
