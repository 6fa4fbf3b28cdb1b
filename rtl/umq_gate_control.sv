// ============================================================================
// umq_gate_control.sv : root clock-gate enables on the ungated clock
// ============================================================================
module umq_gate_control
  import umq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_n,
  input  logic                  force_on,

  input  logic                  hdr_valid,
  input  logic                  post_valid,
  input  logic                  top_work,
  input  logic [PARTITIONS-1:0] part_busy,
  input  logic [PARTITIONS-1:0] part_send,
  input  logic [PARTITIONS-1:0] part_waiting,
  input  logic                  part_renumber,

  output logic [PARTITIONS-1:0] part_enable,
  output logic                  top_enable,
  output logic [PARTITIONS-1:0] part_ticked,
  output logic [PARTITIONS-1:0] part_quiet,
  output logic                  init_ready
);

  logic                  force_q;
  logic [PARTITIONS-1:0] busy_q;
  logic [PARTITIONS-1:0] sent_q;
  logic [PARTITIONS-1:0] sent_q1;
  logic [PARTITIONS-1:0] sent_q2;
  logic [PARTITIONS-1:0] waiting_q;
  logic                  top_keep_q;
  logic                  renumber_q;
  logic                  init_done;

  // Enable terms
  always_ff @(posedge clk) begin
    force_q      <= force_on;
    busy_q       <= part_busy;
    sent_q       <= part_send;
    sent_q1      <= sent_q;
    sent_q2      <= sent_q1;
    waiting_q    <= part_waiting;
    renumber_q   <= part_renumber;
    part_ticked  <= part_enable;
  end

  // Every registered term of the top's enable is folded into top_keep_q
  // ahead of the edge, so that the valid inputs pass through one gate only
  // on their way to the gate at the clock root, whose clock arrives early.
  always_ff @(posedge clk) begin
    top_keep_q <= ~rst_n | ~reset_n | force_on | top_work | hdr_valid | post_valid |
                  (|part_enable) | (|part_ticked);
  end

  // A partition runs for the two edges after anything is sent to it, since
  // its busy output rises at the second, and from then on while busy is high.
  // Busy comes straight from the partition's flop rather than through busy_q,
  // so that the gate closes at the first edge with busy low. The path ends at
  // the gate's early clock, as the one to busy_q beside the gate did. The
  // partition also runs while an insertion waits for it, since the free index
  // and the credit that the insertion needs come from the partition. Every
  // partition runs throughout a renumbering, whose answers need not raise
  // busy.
  assign part_enable = {PARTITIONS{~reset_n | force_q | renumber_q}} | part_busy | waiting_q |
                       sent_q | sent_q1;

  // The top runs one edge past each partition edge so that the partition's
  // last outputs are captured, and one more to use them. The enable takes no
  // raw rst_n, because the ready flops, the only outputs that can be high
  // while the top's clock is stopped, sit on the ungated clock.
  assign top_enable = hdr_valid | post_valid | top_keep_q;

  assign part_quiet = ~(busy_q | sent_q | sent_q1 | sent_q2);

  // Initialization
  assign init_ready = reset_n & (init_done | ~(|busy_q));

  always_ff @(posedge clk) begin
    init_done <= init_ready;
  end

endmodule
