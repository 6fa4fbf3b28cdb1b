// ============================================================================
// part_pins.sv : SRAM pin checks and dead-entry counts for part_tb
// ============================================================================
// Bound into part_tb by tests/part/run.sh only. It reads the partition's
// internals, which a bench of the sign-off command must not do, so the
// bench itself stays on the ports.
module part_pins;
  import umq_pkg::*;

  // --------------------------------------------------------------------------
  // SRAM enables and macro clocks
  // --------------------------------------------------------------------------
  // Every macro clock edge with scan_en low comes with the macro's chip
  // enable or force_on, and no chip enable is high while the partition's
  // clock is stopped. Both are sampled late in the low phase, once the
  // bench has driven the inputs and the wrapper gates' latches are open.
  localparam int MACROS = 7;
  localparam string MACRO_NAME [MACROS] = '{"key_sram0", "key_sram1", "arrival_sram0", "arrival_sram1",
                                            "bucket_sram0", "bucket_sram1", "head_sram"};

  wire [MACROS-1:0] macro_clk = {part_tb.dut.u_head_sram.g_256x32.u_macro.clk,
                                 part_tb.dut.u_bucket_sram1.g_256x32.u_macro.clk,
                                 part_tb.dut.u_bucket_sram0.g_256x32.u_macro.clk,
                                 part_tb.dut.u_arrival_sram1.g_256x34.u_macro.clk,
                                 part_tb.dut.u_arrival_sram0.g_256x34.u_macro.clk,
                                 part_tb.dut.u_key_sram1.g_256x64.u_macro.clk,
                                 part_tb.dut.u_key_sram0.g_256x64.u_macro.clk};
  wire [MACROS-1:0] macro_ce  = {part_tb.dut.u_head_sram.g_256x32.u_macro.ce_in,
                                 part_tb.dut.u_bucket_sram1.g_256x32.u_macro.ce_in,
                                 part_tb.dut.u_bucket_sram0.g_256x32.u_macro.ce_in,
                                 part_tb.dut.u_arrival_sram1.g_256x34.u_macro.ce_in,
                                 part_tb.dut.u_arrival_sram0.g_256x34.u_macro.ce_in,
                                 part_tb.dut.u_key_sram1.g_256x64.u_macro.ce_in,
                                 part_tb.dut.u_key_sram0.g_256x64.u_macro.ce_in};

  logic [MACROS-1:0] macro_edge_allowed = '0;
  int                macro_edges [MACROS];

  always @(negedge part_tb.clk) begin
    #0.4;
    macro_edge_allowed = macro_ce | {MACROS{part_tb.force_on}};
    if (part_tb.rst_n === 1'b1 && !part_tb.gate_enable) begin
      for (int i = 0; i < MACROS; i++) begin
        if (macro_ce[i] !== 1'b0) part_tb.pin_fail($sformatf("%s ce_in %b while the partition clock is stopped", MACRO_NAME[i], macro_ce[i]));
      end
    end
    if (part_tb.forced_idle && macro_ce != '0) begin
      part_tb.pin_fail($sformatf("chip enables %b high with force_on set and no traffic", macro_ce));
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_macro_edge
    always @(posedge macro_clk[i]) begin
      macro_edges[i]++;
      if (part_tb.rst_n === 1'b1 && !macro_edge_allowed[i]) part_tb.pin_fail($sformatf("%s clocked with ce_in low", MACRO_NAME[i]));
    end
  end

  final begin
    $display("INFO macro clock edges: %0d %0d %0d %0d %0d %0d %0d", macro_edges[0], macro_edges[1],
             macro_edges[2], macro_edges[3], macro_edges[4], macro_edges[5], macro_edges[6]);
  end

  // --------------------------------------------------------------------------
  // Pass address and dead entries for the characterisation
  // --------------------------------------------------------------------------
  real dead_sum = 0;
  int  dead_max = 0;
  int  dead_samples = 0;
  bit  sampled = 0;

  always @(negedge part_tb.clk) begin
    part_tb.pass_entry = part_tb.dut.u_list.ps_active_q && part_tb.dut.u_list.ps_addr_valid_q
                       ? int'(part_tb.dut.u_list.ps_addr_q) : -2;
    if (part_tb.char_sampling) begin
      sampled = 1;
      dead_samples++;
      dead_sum += part_tb.dut.u_list.dead_count_q;
      if (part_tb.dut.u_list.dead_count_q > dead_max) dead_max = part_tb.dut.u_list.dead_count_q;
    end else if (sampled) begin
      $display("CHAR     dead count register over the window: mean %0.0f, largest %0d", dead_sum / dead_samples, dead_max);
      part_tb.char_dead_mean = dead_sum / dead_samples;
      part_tb.char_dead_max = dead_max;
      sampled = 0;
      dead_sum = 0;
      dead_max = 0;
      dead_samples = 0;
    end
  end

endmodule

bind part_tb part_pins u_pins ();
