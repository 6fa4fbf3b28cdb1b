// ============================================================================
// umq_part_window.sv : flop copies of the oldest entries and their search
// ============================================================================
module umq_part_window
  import umq_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16,
  parameter int SLOTS        = 6
) (
  input  logic                         clk,
  input  logic                         rst_q,

  // Append behind the last entry
  input  logic                         append_valid,
  input  logic [KEY_BITS-1:0]          append_key,
  input  logic [SEQ_BITS-1:0]          append_seq,
  input  logic [ENTRY_BITS-1:0]        append_entry,
  input  logic [BUCKET_BITS-1:0]       append_bucket,

  // Removal of one entry by index, then compaction
  input  logic                         remove_valid,
  input  logic [ENTRY_BITS-1:0]        remove_entry,

  // New sequence number of one entry
  input  logic                         renumber_valid,
  input  logic [ENTRY_BITS-1:0]        renumber_entry,
  input  logic [SEQ_BITS-1:0]          renumber_seq,

  // Search, registered for the select in the next cycle
  input  logic                         search_valid,
  input  logic [KEY_BITS-1:0]          search_key,
  input  logic [KEY_BITS-1:0]          search_mask,
  input  logic [SEQ_BITS-1:0]          search_stamp,
  input  logic                         select_again,
  input  logic [SLOTS*ENTRY_BITS-1:0]  slot_entry,
  input  logic [SLOTS-1:0]             excluded_valid,

  // Slots that hold or claim their entry, and slots under unlink
  input  logic [SLOTS-1:0]             pending_valid,
  input  logic [SLOTS-1:0]             gone_valid,

  // First three eligible entries of the last search, with the slot that
  // holds or claims each
  output logic [2:0]                   pick_found,
  output logic [2:0][ENTRY_BITS-1:0]   pick_entry,
  output logic [2:0][SEQ_BITS-1:0]     pick_seq,
  output logic [2:0][BUCKET_BITS-1:0]  pick_bucket,
  output logic [2:0]                   pick_gone,
  output logic [2:0]                   pick_pending,
  output logic [2:0][2:0]              pick_slot,

  // Copy of one entry, for a read issued to that entry
  input  logic [ENTRY_BITS-1:0]        lookup_entry,
  output logic                         lookup_hit,
  output logic [SEQ_BITS-1:0]          lookup_seq,
  output logic [BUCKET_BITS-1:0]       lookup_bucket,

  // Slots whose entry is held here
  output logic [SLOTS-1:0]             slot_here,

  // Entry at each place, for renumbering and the oldest number
  output logic [WINDOW_DEPTH-1:0]      place_valid,
  output logic [ENTRY_BITS-1:0]        place_entry [WINDOW_DEPTH],
  output logic [SEQ_BITS-1:0]          place_seq   [WINDOW_DEPTH],

  // Occupancy
  output logic                         empty,
  output logic                         full,
  output logic                         almost_full
);

  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic [WINDOW_DEPTH-1:0] valid_q;
  logic [KEY_BITS-1:0]     key_q   [WINDOW_DEPTH];
  logic [SEQ_BITS-1:0]     seq_q   [WINDOW_DEPTH];
  logic [ENTRY_BITS-1:0]   entry_q [WINDOW_DEPTH];
  logic [BUCKET_BITS-1:0]  bucket_q [WINDOW_DEPTH];

  logic [WINDOW_DEPTH-1:0] match_q;

  // Occupancy
  logic [COUNT_BITS-1:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      count = count + COUNT_BITS'(valid_q[i]);
    end
  end

  assign empty = !valid_q[0];
  assign full        = valid_q[WINDOW_DEPTH-1];
  assign almost_full = valid_q[WINDOW_DEPTH-2];

  // Removal position and compaction. The position and both append places
  // come from flops, and the late remove_valid and append_valid only
  // select among them.
  logic [WINDOW_DEPTH-1:0] remove_hit;
  logic [WINDOW_DEPTH-1:0] below;
  logic [WINDOW_DEPTH-1:0] shift;
  logic [WINDOW_DEPTH-1:0] at_count;
  logic [WINDOW_DEPTH-1:0] at_last;
  logic [WINDOW_DEPTH-1:0] append_here;
  logic                    removing;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      remove_hit[i] = valid_q[i] && entry_q[i] == remove_entry;
      at_count[i]   = count == COUNT_BITS'(i);
      at_last[i]    = count == COUNT_BITS'(i + 1);
    end
    below[0] = remove_hit[0];
    for (int i = 1; i < WINDOW_DEPTH; i++) begin
      below[i] = below[i-1] | remove_hit[i];
    end
    removing = remove_valid && below[WINDOW_DEPTH-1];
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      shift[i]       = remove_valid && below[i];
      append_here[i] = append_valid && (removing ? at_last[i] : at_count[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (append_here[i]) begin
          valid_q[i] <= 1'b1;
        end else if (shift[i]) begin
          valid_q[i] <= i < WINDOW_DEPTH - 1 && valid_q[(i + 1) % WINDOW_DEPTH];
        end
      end
    end
  end

  // Entry fields, outside the reset so that their enables stay small
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (append_here[i]) begin
        key_q[i]    <= append_key;
        seq_q[i]    <= append_seq;
        entry_q[i]  <= append_entry;
        bucket_q[i] <= append_bucket;
      end else if (shift[i] && i < WINDOW_DEPTH - 1) begin
        key_q[i]    <= key_q[(i + 1) % WINDOW_DEPTH];
        seq_q[i]    <= seq_q[(i + 1) % WINDOW_DEPTH];
        entry_q[i]  <= entry_q[(i + 1) % WINDOW_DEPTH];
        bucket_q[i] <= bucket_q[(i + 1) % WINDOW_DEPTH];
      end else if (renumber_valid && valid_q[i] && entry_q[i] == renumber_entry) begin
        seq_q[i] <= renumber_seq;
      end
    end
  end

  // Entry slots that hold each window entry, from flops only
  logic [SLOTS-1:0] at_slot [WINDOW_DEPTH];

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        at_slot[i][s] = slot_entry[s*ENTRY_BITS +: ENTRY_BITS] == entry_q[i];
      end
    end
  end

  // Search: masked key and stamp, one compare per entry. An excluded
  // entry is under unlink but not yet removed.
  logic [WINDOW_DEPTH-1:0] excluded;
  logic [WINDOW_DEPTH-1:0] match;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic [SEQ_BITS-1:0] age;
      excluded[i] = |(excluded_valid & at_slot[i]);
      age         = search_stamp - seq_q[i];
      match[i]    = valid_q[i]
                  && ((key_q[i] ^ search_key) & ~search_mask) == '0
                  && age != '0
                  && !age[SEQ_BITS-1]
                  && !excluded[i];
    end
  end

  // Copies for reads and slots
  always_comb begin
    lookup_hit    = 1'b0;
    lookup_seq    = '0;
    lookup_bucket = '0;
    slot_here     = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (valid_q[i] && entry_q[i] == lookup_entry) begin
        lookup_hit    = 1'b1;
        lookup_seq    = seq_q[i];
        lookup_bucket = bucket_q[i];
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (valid_q[i] && at_slot[i][s]) slot_here[s] = 1'b1;
      end
      place_valid[i] = valid_q[i];
      place_entry[i] = entry_q[i];
      place_seq[i]   = seq_q[i];
    end
  end

  // Compaction moves the results with their entries, those of a compare
  // in the same cycle included, so that no removal waits for a search. The
  // results that the last select used are kept as well, so that a post can
  // be selected again after a compare for the next post.
  logic [WINDOW_DEPTH-1:0] hold_q;
  logic [WINDOW_DEPTH-1:0] current;
  logic [WINDOW_DEPTH-1:0] match_next;
  logic [WINDOW_DEPTH-1:0] hold_next;

  assign current = select_again ? hold_q : match_q;

  always_comb begin
    match_next = search_valid ? match : match_q;
    hold_next  = current;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (shift[i]) begin
        match_next[i] = i < WINDOW_DEPTH - 1 && (search_valid ? match[(i + 1) % WINDOW_DEPTH]
                                                              : match_q[(i + 1) % WINDOW_DEPTH]);
        hold_next[i]  = i < WINDOW_DEPTH - 1 && current[(i + 1) % WINDOW_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      match_q <= '0;
      hold_q  <= '0;
    end else begin
      match_q <= match_next;
      hold_q  <= hold_next;
    end
  end

  // Select: lowest position is the oldest
  logic [2:0][WINDOW_DEPTH-1:0] pick;
  logic [WINDOW_DEPTH-1:0]      earlier;
  logic [WINDOW_DEPTH-1:0]      earlier_two;
  logic [WINDOW_DEPTH-1:0]      earlier_three;

  always_comb begin
    earlier[0]       = 1'b0;
    earlier_two[0]   = 1'b0;
    earlier_three[0] = 1'b0;
    for (int i = 1; i < WINDOW_DEPTH; i++) begin
      earlier[i]       = earlier[i-1] | current[i-1];
      earlier_two[i]   = earlier_two[i-1] | (earlier[i-1] & current[i-1]);
      earlier_three[i] = earlier_three[i-1] | (earlier_two[i-1] & current[i-1]);
    end
    pick[0] = current & ~earlier;
    pick[1] = current & earlier & ~earlier_two;
    pick[2] = current & earlier_two & ~earlier_three;
  end

  // The slot of each pick is found from the slots as they stand in the
  // select cycle, so that the select can apply the decision of its cycle
  // and can be made again in later cycles on the same compare
  // Each pick is copied out before its bits are read, because Icarus
  // stops on a bit select of a variably indexed packed row.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [WINDOW_DEPTH-1:0] row;
      row             = pick[k];
      pick_found[k]   = |row;
      pick_entry[k]   = '0;
      pick_seq[k]     = '0;
      pick_bucket[k]  = '0;
      pick_gone[k]    = 1'b0;
      pick_pending[k] = 1'b0;
      pick_slot[k]    = '0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        pick_entry[k]  = pick_entry[k] | ({ENTRY_BITS{row[i]}} & entry_q[i]);
        pick_seq[k]    = pick_seq[k] | ({SEQ_BITS{row[i]}} & seq_q[i]);
        pick_bucket[k] = pick_bucket[k] | ({BUCKET_BITS{row[i]}} & bucket_q[i]);
        for (int s = 0; s < SLOTS; s++) begin
          if (row[i] && gone_valid[s] && at_slot[i][s]) begin
            pick_gone[k] = 1'b1;
          end
          if (row[i] && pending_valid[s] && at_slot[i][s]) begin
            pick_pending[k] = 1'b1;
            pick_slot[k]    = 3'(s);
          end
        end
      end
    end
  end

endmodule
