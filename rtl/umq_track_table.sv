// ============================================================================
// umq_track_table.sv : sixteen post slots in post order
// ============================================================================
module umq_track_table
  import umq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Allocation at acceptance
  input  logic                   post_accept,
  input  logic [143:0]           post_data,
  input  logic                   post_wild,
  output logic [SLOT_BITS-1:0]   tail,
  output logic [SLOT_BITS:0]     count,
  output logic [TRACK_SLOTS-1:0] slot_wild,

  // Outcome and descriptor
  input  logic                   outcome_valid,
  input  logic                   outcome_match,
  input  logic [SLOT_BITS-1:0]   outcome_slot,
  input  logic [1:0]             outcome_part,
  input  logic                   data_valid,
  input  logic [SLOT_BITS-1:0]   data_slot,
  input  logic [DESC_BITS-1:0]   data,

  // Next outcome for the egress
  input  logic                   out_busy,
  input  logic                   out_done,
  output logic                   next_miss,
  output logic                   next_stored,
  output logic                   next_direct,
  output logic [143:0]           next_post,
  output logic [1:0]             next_part,
  output logic                   next_wild
);

  localparam logic [1:0] STATE_WAIT  = 2'd0;
  localparam logic [1:0] STATE_MISS  = 2'd1;
  localparam logic [1:0] STATE_READ  = 2'd2;
  localparam logic [1:0] STATE_READY = 2'd3;

  logic [143:0]         post  [TRACK_SLOTS];
  logic [1:0]           state [TRACK_SLOTS];
  logic [1:0]           part  [TRACK_SLOTS];
  logic [TRACK_SLOTS-1:0] head;
  logic [TRACK_SLOTS-1:0] pointer;
  logic                   next_valid;
  logic [1:0]             next_state;
  logic [SLOT_BITS:0]     count_up;
  logic [SLOT_BITS:0]     count_down;

  // Order pointers. The head is one-hot, so the slot after it is a rotation
  // and the egress select needs no decoder.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head  <= TRACK_SLOTS'(1);
      tail  <= '0;
    end else begin
      if (out_done) begin
        head <= {head[TRACK_SLOTS-2:0], head[TRACK_SLOTS-1]};
      end
      tail  <= tail + {3'd0, post_accept};
    end
  end

  // Slot count. Both handshakes arrive late, so the count one up and one
  // down are held in registers of their own and the handshakes only select.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count      <= '0;
      count_up   <= 5'd1;
      count_down <= 5'h1f;
    end else begin
      case ({post_accept, out_done})
        2'b10: begin
          count      <= count_up;
          count_up   <= count_up + 5'd1;
          count_down <= count;
        end
        2'b01: begin
          count      <= count_down;
          count_up   <= count;
          count_down <= count_down - 5'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Slots. Below sixteen posts the tail slot is free and never receives a
  // descriptor, so the source of the low word follows from registers alone
  // and the late post handshake only enables the load. With sixteen posts
  // the tail is the head slot, which can still take its descriptor.
  always_ff @(posedge clk) begin
    for (int s = 0; s < TRACK_SLOTS; s++) begin
      logic is_tail;
      logic is_free;
      is_tail = (tail == SLOT_BITS'(s));
      is_free = is_tail && !count[SLOT_BITS];
      if ((post_accept && is_tail) || (data_valid && data_slot == SLOT_BITS'(s))) begin
        post[s][DESC_BITS-1:0] <= is_free ? post_data[DESC_BITS-1:0] : data;
      end
      if (post_accept && is_tail) begin
        post[s][143:DESC_BITS] <= post_data[143:DESC_BITS];
        slot_wild[s]           <= post_wild;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TRACK_SLOTS; s++) begin
      if (post_accept && tail == SLOT_BITS'(s)) begin
        state[s] <= STATE_WAIT;
      end else if (outcome_valid && outcome_slot == SLOT_BITS'(s)) begin
        state[s] <= outcome_match ? STATE_READ : STATE_MISS;
      end else if (data_valid && data_slot == SLOT_BITS'(s)) begin
        state[s] <= STATE_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TRACK_SLOTS; s++) begin
      if (outcome_valid && outcome_slot == SLOT_BITS'(s)) begin
        part[s] <= outcome_part;
      end
    end
  end

  // The egress loads the head's outcome, or the one after it while the head
  // is offered, so that outcomes can leave on consecutive edges.
  assign pointer    = out_busy ? {head[TRACK_SLOTS-2:0], head[TRACK_SLOTS-1]} : head;
  assign next_valid = (count > {4'd0, out_busy});

  // One-hot read
  always_comb begin
    next_post  = '0;
    next_part  = '0;
    next_wild  = 1'b0;
    next_state = '0;
    for (int s = 0; s < TRACK_SLOTS; s++) begin
      if (pointer[s]) begin
        next_post  = next_post | post[s];
        next_part  = next_part | part[s];
        next_wild  = next_wild | slot_wild[s];
        next_state = next_state | state[s];
      end
    end
  end

  assign next_miss   = next_valid & (next_state == STATE_MISS);
  assign next_stored = next_valid & (next_state == STATE_READY);
  assign next_direct = next_valid & (next_state == STATE_READ) & data_valid &
                       pointer[data_slot];

endmodule
