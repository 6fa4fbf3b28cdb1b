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
  input  logic [SLOTS*ENTRY_BITS-1:0]  slot_entry,
  input  logic [SLOTS-1:0]             excluded_valid,
  input  logic [SLOTS-1:0]             reserved_valid,

  // Slot state after this edge, for the select in the next cycle
  input  logic [SLOTS-1:0]             reserved_next,
  input  logic [SLOTS-1:0]             claimed_next,
  input  logic [SLOTS-1:0]             gone_next,
  input  logic                         allocate_valid,
  input  logic                         allocate_reserved,
  input  logic                         allocate_claimed,
  input  logic [ENTRY_BITS-1:0]        allocate_entry,

  // Earliest eligible entry of the last search
  output logic                         select_found,
  output logic [ENTRY_BITS-1:0]        select_entry,
  output logic [SEQ_BITS-1:0]          select_seq,
  output logic                         select_reserved,
  output logic [2:0]                   select_slot,
  output logic                         select_gone,
  output logic                         select_claimed,
  output logic [BUCKET_BITS-1:0]       select_bucket,

  // Next eligible entry after it
  output logic                         second_found,
  output logic [ENTRY_BITS-1:0]        second_entry,
  output logic [SEQ_BITS-1:0]          second_seq,
  output logic                         second_reserved,
  output logic                         second_gone,
  output logic                         second_claimed,
  output logic [BUCKET_BITS-1:0]       second_bucket,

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
  logic [WINDOW_DEPTH-1:0] reserved_q;
  logic [WINDOW_DEPTH-1:0] claimed_q;
  logic [WINDOW_DEPTH-1:0] gone_q;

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
        key_q[i]   <= append_key;
        seq_q[i]   <= append_seq;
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

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      match_q <= '0;
    end else if (search_valid) begin
      match_q <= match;
    end
  end

  // Slot state of every position as the select will see it, registered
  // with the compare: the slots after this edge's decisions, and the entry
  // that an answer of this cycle takes
  always_ff @(posedge clk) begin
    if (search_valid) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        logic allocated;
        allocated     = allocate_valid && allocate_entry == entry_q[i];
        reserved_q[i] <= |(reserved_next & at_slot[i]) || (allocated && allocate_reserved);
        claimed_q[i]  <= |(claimed_next & at_slot[i]) || (allocated && allocate_claimed);
        gone_q[i]     <= |(gone_next & at_slot[i]) || (allocated && !allocate_reserved);
      end
    end
  end

  // Select: lowest position is the oldest
  logic [WINDOW_DEPTH-1:0] first;
  logic [WINDOW_DEPTH-1:0] second;
  logic [WINDOW_DEPTH-1:0] earlier;
  logic [WINDOW_DEPTH-1:0] earlier_two;

  always_comb begin
    earlier[0]     = 1'b0;
    earlier_two[0] = 1'b0;
    for (int i = 1; i < WINDOW_DEPTH; i++) begin
      earlier[i]     = earlier[i-1] | match_q[i-1];
      earlier_two[i] = earlier_two[i-1] | (earlier[i-1] & match_q[i-1]);
    end
    first  = match_q & ~earlier;
    second = match_q & earlier & ~earlier_two;
  end

  always_comb begin
    select_found = |match_q;
    select_entry  = '0;
    select_seq    = '0;
    select_bucket = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      select_entry  = select_entry | ({ENTRY_BITS{first[i]}} & entry_q[i]);
      select_seq    = select_seq | ({SEQ_BITS{first[i]}} & seq_q[i]);
      select_bucket = select_bucket | ({BUCKET_BITS{first[i]}} & bucket_q[i]);
    end
  end

  // Slot state of both selected entries, from the flags of their positions
  always_comb begin
    select_reserved = 1'b0;
    select_gone     = 1'b0;
    select_claimed  = 1'b0;
    second_claimed  = 1'b0;
    select_slot     = '0;
    second_reserved = 1'b0;
    second_gone     = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      select_reserved = select_reserved | (first[i] & reserved_q[i]);
      select_gone     = select_gone | (first[i] & gone_q[i]);
      second_reserved = second_reserved | (second[i] & reserved_q[i]);
      second_gone     = second_gone | (second[i] & gone_q[i]);
      select_claimed  = select_claimed | (first[i] & claimed_q[i]);
      second_claimed  = second_claimed | (second[i] & claimed_q[i]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (first[i] && reserved_valid[s] && at_slot[i][s]) select_slot = 3'(s);
      end
    end
  end

  always_comb begin
    second_found = |second;
    second_entry  = '0;
    second_seq    = '0;
    second_bucket = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      second_entry  = second_entry | ({ENTRY_BITS{second[i]}} & entry_q[i]);
      second_seq    = second_seq | ({SEQ_BITS{second[i]}} & seq_q[i]);
      second_bucket = second_bucket | ({BUCKET_BITS{second[i]}} & bucket_q[i]);
    end
  end

endmodule
