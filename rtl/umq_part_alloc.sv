// ============================================================================
// umq_part_alloc.sv : free-entry set and offers to the top
// ============================================================================
module umq_part_alloc
  import umq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  enable,

  // Entries returned to the free set
  input  logic                  free0_valid,
  input  logic [ENTRY_BITS-1:0] free0_entry,
  input  logic                  free1_valid,
  input  logic [ENTRY_BITS-1:0] free1_entry,

  // An offered index came back in an insertion
  input  logic                  taken,

  // A held header was released
  input  logic                  released,

  // Offer to the top
  output logic                  offer_valid,
  output logic [ENTRY_BITS-1:0] offer_entry,
  output logic                  offer_pending,
  output logic [ENTRY_BITS:0]   occupancy
);

  localparam int OUTSTANDING_BITS = $clog2(FREE_QUEUE_DEPTH + 1);

  logic [255:0] free_q [2];
  logic [255:0] free_d [2];
  logic [1:0]   candidate_valid_q;
  logic [7:0]   candidate_q [2];
  logic         last_bank_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_q;
  logic         refresh_q;
  logic         free0_valid_q;
  logic [8:0]   free0_entry_q;
  logic         free1_valid_q;
  logic [8:0]   free1_entry_q;
  logic         released_q;

  // Returned entries are registered before they join the set, which keeps
  // the unlink and release decisions off the lowest-set search. An entry
  // that comes back a cycle later is never at risk.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      free0_valid_q <= 1'b0;
      free1_valid_q <= 1'b0;
    end else begin
      free0_valid_q <= free0_valid;
      free1_valid_q <= free1_valid;
    end
    if (free0_valid) begin
      free0_entry_q <= free0_entry;
    end
    if (free1_valid) begin
      free1_entry_q <= free1_entry;
    end
  end

  // Lowest set bit of 256, as a tree of sixteen groups
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [3:0]  group;
    logic        found;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*16 +: 16];
      group_low[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[g*16 + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    group = '0;
    found = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
        found = 1'b1;
      end
    end
    return {found, group, group_low[group]};
  endfunction

  // Offer from the other bank than the last offer when it can
  logic       offer_bank;
  logic       offer_now;
  logic [OUTSTANDING_BITS-1:0] outstanding_d;

  assign offer_bank = candidate_valid_q[!last_bank_q] ? !last_bank_q : last_bank_q;

  // An index taken in this cycle has already left the top's queue, so its
  // place can be offered again at once. This keeps the offer loop at four
  // cycles, two indices for one insertion every two cycles. Offers are at
  // least two cycles apart, because two offers in a row make the top take
  // headers in pairs, and a measured interval then ends on a three-cycle gap.
  assign offer_now  = enable && !offer_valid
                   && outstanding_q - OUTSTANDING_BITS'(taken) < OUTSTANDING_BITS'(FREE_QUEUE_DEPTH)
                   && candidate_valid_q[offer_bank];
  assign offer_pending = offer_now || refresh_q || free0_valid_q || free1_valid_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_d[b] = free_q[b];
      if (offer_now && offer_bank == 1'(b)) begin
        free_d[b][candidate_q[b]] = 1'b0;
      end
      if (free0_valid_q && free0_entry_q[8] == 1'(b)) begin
        free_d[b][free0_entry_q[7:0]] = 1'b1;
      end
      if (free1_valid_q && free1_entry_q[8] == 1'(b)) begin
        free_d[b][free1_entry_q[7:0]] = 1'b1;
      end
    end
  end

  assign outstanding_d = outstanding_q + OUTSTANDING_BITS'(offer_now) - OUTSTANDING_BITS'(taken);

  // The candidates follow the set, and are first computed after reset
  logic changed;

  assign changed = offer_now || free0_valid_q || free1_valid_q || refresh_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      free_q[0]         <= '1;
      free_q[1]         <= '1;
      candidate_valid_q <= '0;
      refresh_q         <= 1'b1;
    end else if (changed) begin
      for (int b = 0; b < 2; b++) begin
        logic [8:0] lowest;
        lowest = lowest_set(free_d[b]);
        free_q[b]            <= free_d[b];
        candidate_valid_q[b] <= lowest[8];
        candidate_q[b]       <= lowest[7:0];
      end
      refresh_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_bank_q   <= 1'b1;
      outstanding_q <= '0;
      offer_valid   <= 1'b0;
    end else begin
      outstanding_q <= outstanding_d;
      offer_valid   <= offer_now;
      if (offer_now) begin
        last_bank_q <= offer_bank;
        offer_entry <= {offer_bank, candidate_q[offer_bank]};
      end
    end
  end

  // Headers inserted and not yet released. A matched entry can stay dead
  // in the chain after its release, so frees are not counted here.
  logic [ENTRY_BITS:0] occupancy_d;

  assign occupancy_d = occupancy + (ENTRY_BITS+1)'(taken) - (ENTRY_BITS+1)'(released_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      released_q <= 1'b0;
      occupancy  <= '0;
    end else begin
      released_q <= released;
      if (taken || released_q) begin
        occupancy <= occupancy_d;
      end
    end
  end

endmodule
