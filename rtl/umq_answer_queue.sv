// ============================================================================
// umq_answer_queue.sv : answer queue and ANS_EITHER resolution
// ============================================================================
module umq_answer_queue
  import umq_pkg::*;
#(
  parameter int PLACES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Partition answer, taken only after an edge of the partition's clock
  input  logic                   ticked,
  input  logic                   ans_valid,
  input  logic [1:0]             ans_kind,
  input  logic [SLOT_BITS-1:0]   ans_slot,
  input  logic [ENTRY_BITS-1:0]  ans_entry,
  input  logic [SEQ_BITS-1:0]    ans_seq,
  input  logic                   ans_alt_valid,
  input  logic [ENTRY_BITS-1:0]  ans_alt_entry,
  input  logic [SEQ_BITS-1:0]    ans_alt_seq,
  input  logic [SLOT_BITS-1:0]   ans_dep_slot,
  input  logic [TRACK_SLOTS-1:0] slot_wild,

  // Winner record, looked up at ans_dep_slot, and its write of this edge
  input  logic                   lookup_win,
  input  logic                   record_write,
  input  logic [SLOT_BITS-1:0]   record_slot,
  input  logic                   record_win,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [1:0]             head_kind,
  output logic                   head_wild,
  output logic [SLOT_BITS-1:0]   head_slot,
  output logic [ENTRY_BITS-1:0]  head_entry,
  output logic [SEQ_BITS-1:0]    head_seq
);

  typedef struct packed {
    logic [1:0]            kind;
    logic                  wild;
    logic [SLOT_BITS-1:0]  slot;
    logic [ENTRY_BITS-1:0] entry;
    logic [SEQ_BITS-1:0]   seq;
    logic                  alt_valid;
    logic [ENTRY_BITS-1:0] alt_entry;
    logic [SEQ_BITS-1:0]   alt_seq;
    logic [SLOT_BITS-1:0]  dep_slot;
  } answer_t;

  // The command unit sends at most PLACES posts ahead of the answers taken
  localparam int INDEX_BITS = $clog2(PLACES);

  answer_t               place [PLACES];
  answer_t               head;
  answer_t               arriving;
  answer_t               loaded;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  push;
  logic [PLACES-1:0]     occupied;
  logic [PLACES-1:0]     dep_queued;
  logic                  dep_taken;
  logic                  dep_known;
  logic                  dep_win;

  // ANS_EITHER resolution
  function automatic answer_t resolve(answer_t answer, logic win);
    resolve      = answer;
    resolve.kind = answer.wild ? ANS_CANDIDATE : ANS_MATCH;
    if (win) begin
      resolve.entry = answer.alt_entry;
      resolve.seq   = answer.alt_seq;
      if (!answer.alt_valid) begin
        resolve.kind = ANS_NONE;
      end
    end
  endfunction

  assign push = ticked & ans_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index  <= read_index + INDEX_BITS'(pop);
      count       <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  // Arriving answer. The slot's wildcard flag is looked up here, which keeps
  // the lookup off the select. It holds until the slot's outcome has left.
  always_comb begin
    arriving.kind      = ans_kind;
    arriving.wild      = slot_wild[ans_slot];
    arriving.slot      = ans_slot;
    arriving.entry     = ans_entry;
    arriving.seq       = ans_seq;
    arriving.alt_valid = ans_alt_valid;
    arriving.alt_entry = ans_alt_entry;
    arriving.alt_seq   = ans_alt_seq;
    arriving.dep_slot  = ans_dep_slot;
  end

  // The record holds the outcome of the named post only once its heads have
  // been taken. While its answer is still queued here, the record may hold
  // the slot's previous post, so the answer waits for the write instead.
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      logic [INDEX_BITS-1:0] offset;
      answer_t               current;
      offset        = INDEX_BITS'(i) - read_index;
      current       = place[i];
      occupied[i]   = ({1'b0, offset} < count);
      dep_queued[i] = occupied[i] & (current.slot == ans_dep_slot);
    end
  end

  assign dep_taken = record_write & (record_slot == ans_dep_slot);
  assign dep_known = dep_taken | ~(|dep_queued);
  assign dep_win   = dep_taken ? record_win : lookup_win;

  assign loaded = ((ans_kind == ANS_EITHER) & dep_known) ? resolve(arriving, dep_win) : arriving;

  // Places. A queued ANS_EITHER answer is resolved at the edge at which its
  // named post is taken, which is always before it reaches the head.
  // Each place is copied out before its fields are read, because Icarus
  // stops on a field select of an indexed array element.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      answer_t current;
      current = place[i];
      if (push && (write_index == INDEX_BITS'(i))) begin
        place[i] <= loaded;
      end else if ((current.kind == ANS_EITHER) && record_write && (record_slot == current.dep_slot)) begin
        place[i] <= resolve(current, record_win);
      end
    end
  end

  assign head_valid = (count != '0);
  assign head       = place[read_index];
  assign head_kind  = head.kind;
  assign head_wild  = head.wild;
  assign head_slot  = head.slot;
  assign head_entry = head.entry;
  assign head_seq   = head.seq;

endmodule
