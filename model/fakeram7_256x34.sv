// ============================================================================
// fakeram7_256x34.sv : simulation model of the kit macro fakeram7_256x34
// ============================================================================
// Every model carries the package behind a guard, because the flows
// compile the models in different orders and with no include path.
`ifndef UMQ_MACRO_PKG
`define UMQ_MACRO_PKG
package umq_macro_pkg;

  // Clock edges that any macro took with its chip enable low
  int unsigned idle_clock_edges = 0;

endpackage
`endif

// A write replaces the word. Read data is unknown after a cycle without an
// access, as in the kit's model, so that stale reads show up in simulation.
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  import umq_macro_pkg::*;

  logic [33:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Edges without an access
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      idle_clock_edges = idle_clock_edges + 1;
    end
  end

endmodule
