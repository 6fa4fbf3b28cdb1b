// ============================================================================
// umq_wild_select.sv : earliest-of-four select and winner record
// ============================================================================
module umq_wild_select
  import umq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // Heads of the four answer queues
  input  logic [PARTITIONS-1:0]                 head_valid,
  input  logic [PARTITIONS-1:0][1:0]            head_kind,
  input  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [PARTITIONS-1:0][ENTRY_BITS-1:0] head_entry,
  input  logic [PARTITIONS-1:0][SEQ_BITS-1:0]   head_seq,
  input  logic [PARTITIONS-1:0]                 head_slot_wild,
  output logic [PARTITIONS-1:0]                 pop,

  // Outcome of one post a cycle
  output logic                                  outcome_valid,
  output logic                                  outcome_match,
  output logic [SLOT_BITS-1:0]                  outcome_slot,
  output logic [1:0]                            outcome_part,
  output logic [ENTRY_BITS-1:0]                 outcome_entry,

  // Decision registers
  output logic [PARTITIONS-1:0]                 dec_send,
  output logic [PARTITIONS-1:0]                 dec_valid,
  output logic [PARTITIONS-1:0]                 dec_win,
  output logic [SLOT_BITS-1:0]                  dec_slot,

  // Winner record, looked up for the answers arriving at the queues
  input  logic [PARTITIONS-1:0][SLOT_BITS-1:0]  lookup_slot,
  output logic [PARTITIONS-1:0]                 lookup_win,
  output logic                                  record_write,
  output logic [SLOT_BITS-1:0]                  record_slot,
  output logic [PARTITIONS-1:0]                 record_win
);

  logic [PARTITIONS-1:0] head_wild;
  logic [PARTITIONS-1:0] head_exact;
  logic [PARTITIONS-1:0] candidate;
  logic [PARTITIONS-1:0] winner;
  logic                  group;
  logic [PARTITIONS*PARTITIONS-1:0] older;
  logic                  record_matched [TRACK_SLOTS];
  logic [1:0]            record_part    [TRACK_SLOTS];

  // Answers to wildcard posts line up at the four heads, because every
  // partition answers in post order and receives every wildcard post.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      head_wild[p]  = head_valid[p] & ((head_kind[p] == ANS_CANDIDATE) |
                      ((head_kind[p] == ANS_NONE) & head_slot_wild[p]));
      head_exact[p] = head_valid[p] & ~head_wild[p];
      candidate[p]  = head_kind[p] == ANS_CANDIDATE;
    end
  end

  assign group = &head_wild;

  // Earliest of four, modulo 2^16. Candidates never share a sequence
  // number, so each pair needs one compare.
  always_comb begin
    older = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      for (int j = 0; j < PARTITIONS; j++) begin
        logic [SEQ_BITS-1:0] diff;
        if (j > i) begin
          diff                  = head_seq[i] - head_seq[j];
          older[PARTITIONS*i+j] = diff[SEQ_BITS-1];
          older[PARTITIONS*j+i] = ~diff[SEQ_BITS-1];
        end
      end
    end
    for (int i = 0; i < PARTITIONS; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < PARTITIONS; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & (~candidate[j] | older[PARTITIONS*i+j]);
        end
      end
    end
  end

  // One outcome a cycle: a complete wildcard group first, else the first
  // exact answer
  always_comb begin
    pop           = '0;
    outcome_valid = 1'b0;
    outcome_match = 1'b0;
    outcome_slot  = head_slot[0];
    outcome_part  = '0;
    outcome_entry = head_entry[0];
    dec_send      = '0;
    if (group) begin
      pop           = '1;
      outcome_valid = 1'b1;
      outcome_match = |candidate;
      dec_send      = candidate;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (winner[p]) begin
          outcome_part  = 2'(p);
          outcome_entry = head_entry[p];
        end
      end
    end else begin
      for (int p = PARTITIONS - 1; p >= 0; p--) begin
        if (head_exact[p]) begin
          pop           = '0;
          pop[p]        = 1'b1;
          outcome_valid = 1'b1;
          outcome_match = (head_kind[p] == ANS_MATCH);
          outcome_slot  = head_slot[p];
          outcome_part  = 2'(p);
          outcome_entry = head_entry[p];
        end
      end
    end
  end

  // Decision registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= dec_send;
    end
  end

  always_ff @(posedge clk) begin
    if (group) begin
      dec_win  <= winner;
      dec_slot <= head_slot[0];
    end
  end

  // Winner record, written at the edge at which a wildcard post's heads are
  // taken. It is not reset, because no answer names a post before then.
  assign record_write = group;
  assign record_slot  = head_slot[0];
  assign record_win   = winner;

  always_ff @(posedge clk) begin
    if (record_write) begin
      record_matched[record_slot] <= outcome_match;
      record_part[record_slot]    <= outcome_part;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      lookup_win[p] = record_matched[lookup_slot[p]] & (record_part[lookup_slot[p]] == 2'(p));
    end
  end

endmodule
