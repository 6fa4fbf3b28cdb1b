// ============================================================================
// part_pins.sv : SRAM pin checks and debug traces for part_tb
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
  // Debug traces (+dbg_from, +dbg_to, +watch)
  // --------------------------------------------------------------------------
  int dbg_from = -1;
  int dbg_to = -1;
  int watch_entry = -1;
  string last_watch = "";

  initial begin
    void'($value$plusargs("dbg_from=%d", dbg_from));
    void'($value$plusargs("dbg_to=%d", dbg_to));
    void'($value$plusargs("watch=%d", watch_entry));
  end

  task automatic debug_state();
    $display("DBG %0d p2=%0d walk=%0d iss=%0d/%0d cmp=%0d/%0d ul=%0d/%0d rf=%0d/%0d win_empty=%0d last=%0d covers=%0d list=%0d h%0d t%0d slots=%0d:%0d %0d:%0d %0d:%0d %0d:%0d rm=%0d%0d%0d%0d",
      part_tb.cycle, part_tb.dut.u_list.p2_state_q, part_tb.dut.u_list.walk_active_q, part_tb.dut.u_list.issue_valid_q,
      part_tb.dut.u_list.issue_addr_q, part_tb.dut.u_list.compare_valid_q, part_tb.dut.u_list.compare_entry_q,
      part_tb.dut.u_list.ul_state_q, part_tb.dut.u_list.ul_entry_q, part_tb.dut.u_list.rf_state_q, part_tb.dut.u_list.rf_entry_q,
      part_tb.dut.u_list.window_empty, part_tb.dut.u_list.window_last, part_tb.dut.u_list.window_covers,
      part_tb.dut.u_list.list_nonempty_q, part_tb.dut.u_list.list_head_q, part_tb.dut.u_list.list_tail_q,
      part_tb.dut.u_list.slot_state_q[0], part_tb.dut.u_list.slot_entry_q[0], part_tb.dut.u_list.slot_state_q[1],
      part_tb.dut.u_list.slot_entry_q[1], part_tb.dut.u_list.slot_state_q[2], part_tb.dut.u_list.slot_entry_q[2],
      part_tb.dut.u_list.slot_state_q[3], part_tb.dut.u_list.slot_entry_q[3],
      part_tb.dut.u_list.slot_removed_q[0], part_tb.dut.u_list.slot_removed_q[1], part_tb.dut.u_list.slot_removed_q[2],
      part_tb.dut.u_list.slot_removed_q[3]);
  endtask

  task automatic debug_post();
    $display("DBGP %0d pv=%0d pw=%0d ahead=%0d z=%0d p1r=%0d p1h=%0d rmp=%0d res=%0d free=%0d insq=%0d insr=%0d insh=%0d blk=%0d space=%0d",
      part_tb.cycle, part_tb.dut.u_list.post_valid, part_tb.dut.u_list.post_wild, part_tb.dut.u_list.post_ahead, 3'd0,
      part_tb.dut.u_list.p1_read_q, part_tb.dut.u_list.p1_hold_q, part_tb.dut.u_list.removal_pending_q,
      part_tb.dut.u_list.reserved_count, part_tb.dut.u_list.free_slot_count, part_tb.dut.u_list.ins_valid,
      part_tb.dut.u_list.ins_read_q, part_tb.dut.u_list.ins_hold_q, part_tb.dut.u_list.ins_tail_blocked,
      part_tb.dut.u_list.ins_space_ok);
  endtask

  task automatic watch();
    string w;
    w = "";
    if (watch_entry < 0) return;
    for (int i = 0; i < part_tb.WINDOW_DEPTH; i++) begin
      if (part_tb.dut.u_list.u_window.valid_q[i] && part_tb.dut.u_list.u_window.entry_q[i] == watch_entry)
        w = $sformatf("pos %0d seq %0d", i, part_tb.dut.u_list.u_window.seq_q[i]);
    end
    if (part_tb.cycle >= dbg_from && part_tb.cycle <= dbg_to)
      $display("RF %0d st=%0d hop=%0d ent=%0d last=%0d empty=%0d known=%0d anchor=%0d lnext=%0d lvalid=%0d start_last=%0d start_new=%0d stable=%0d app=%0d gone310=%0d slots=%0d:%0d %0d:%0d %0d:%0d %0d:%0d %0d:%0d %0d:%0d ul=%0d/%0d",
        part_tb.cycle, part_tb.dut.u_list.rf_state_q, part_tb.dut.u_list.rf_hop_q, part_tb.dut.u_list.rf_entry_q,
        part_tb.dut.u_list.window_last, part_tb.dut.u_list.window_empty, part_tb.dut.u_list.rf_last_known,
        part_tb.dut.u_list.last_next_anchor_q, part_tb.dut.u_list.last_next_q, part_tb.dut.u_list.last_next_valid_q,
        part_tb.dut.u_list.rf_start_last, part_tb.dut.u_list.rf_start_new, part_tb.dut.u_list.rf_stable,
        part_tb.dut.u_list.rf_window_append,
        part_tb.dut.u_list.entry_gone(310, part_tb.dut.u_list.slot_gone, part_tb.dut.u_list.reserved_entries),
        part_tb.dut.u_list.slot_state_q[0], part_tb.dut.u_list.slot_entry_q[0], part_tb.dut.u_list.slot_state_q[1],
        part_tb.dut.u_list.slot_entry_q[1], part_tb.dut.u_list.slot_state_q[2], part_tb.dut.u_list.slot_entry_q[2],
        part_tb.dut.u_list.slot_state_q[3], part_tb.dut.u_list.slot_entry_q[3], part_tb.dut.u_list.slot_state_q[4],
        part_tb.dut.u_list.slot_entry_q[4], part_tb.dut.u_list.slot_state_q[5], part_tb.dut.u_list.slot_entry_q[5],
        part_tb.dut.u_list.ul_state_q, part_tb.dut.u_list.ul_entry_q);
    if (w != last_watch) $display("WATCH %0d window %s rf=%0d rfe=%0d rm=%0d/%0d", part_tb.cycle, w,
                                  part_tb.dut.u_list.rf_state_q, part_tb.dut.u_list.rf_entry_q,
                                  part_tb.dut.u_list.window_remove_valid, part_tb.dut.u_list.window_remove_entry);
    last_watch = w;
  endtask

  always @(negedge part_tb.clk) begin
    watch();
    if (part_tb.cycle >= dbg_from && part_tb.cycle <= dbg_to) begin
      debug_post();
      debug_state();
    end
  end

  // --------------------------------------------------------------------------
  // Port use and post waits of the rate test
  // --------------------------------------------------------------------------
  int prof [16];
  int util [16];
  bit profiled = 0;

  always @(negedge part_tb.clk) begin
    if (part_tb.profiling) begin
      profiled = 1;
      if (part_tb.dut.u_list.post_valid && !part_tb.dut.u_list.post_pop) begin
        prof[0]++;
        if (part_tb.dut.u_list.post_ahead != 0) prof[1]++;
        else if (!part_tb.dut.u_list.post_wild && !part_tb.dut.u_list.p1_free) prof[2]++;
        else if (!part_tb.dut.u_list.post_wild) prof[3]++;
        else if (part_tb.dut.u_list.p2_state_q != 0) prof[4]++;
        else if (part_tb.dut.u_list.p1_read_q || part_tb.dut.u_list.p1_hold_q) prof[5]++;
        else if (part_tb.dut.u_list.removal_pending_q) prof[6]++;
        else prof[7]++;
      end
      if (part_tb.dut.u_list.ins_valid && !part_tb.dut.u_list.ins_pop) begin
        prof[8]++;
        if (part_tb.dut.u_list.ins_read_q || part_tb.dut.u_list.ins_hold_q && !part_tb.dut.u_list.ins_commit) prof[9]++;
        else prof[10]++;
      end
      if (part_tb.dut.u_list.ins_hold_q && !part_tb.dut.u_list.ins_commit) begin
        prof[11]++;
        if (part_tb.dut.u_list.ul_commit) prof[12]++;
        else if (part_tb.dut.u_list.ins_tail_blocked) prof[13]++;
        else prof[14]++;
      end
      if (part_tb.dut.u_list.p2_state_q == 2) prof[15]++;
      for (int b = 0; b < 2; b++) begin
        if (part_tb.dut.arrival_ce[b]) util[b]++;
        if (part_tb.dut.bucket_ce[b]) util[2+b]++;
        if (part_tb.dut.key_ce[b]) util[4+b]++;
        if (part_tb.dut.arrival_ce[b] && part_tb.dut.arrival_we[b]) util[7+b]++;
        if (part_tb.dut.u_list.a_owner_q[b] == 1) util[9]++;
        if (part_tb.dut.u_list.a_owner_q[b] == 2 || part_tb.dut.u_list.a_owner_q[b] == 3) util[10]++;
        if (part_tb.dut.u_list.a_owner_q[b] == 4 || part_tb.dut.u_list.a_owner_q[b] == 5) util[11]++;
        if (part_tb.dut.u_list.issue_valid_q && part_tb.dut.u_list.issue_addr_q[8] == b) util[12]++;
      end
      if (part_tb.dut.head_ce) util[6]++;
    end else if (profiled) begin
      profiled = 0;
      $display("PROF post wait %0d: ahead %0d p1busy %0d p1grant %0d p2busy %0d p1occ %0d removal %0d other %0d", prof[0], prof[1], prof[2], prof[3], prof[4], prof[5], prof[6], prof[7]);
      $display("UTIL A0 %0d A1 %0d B0 %0d B1 %0d K0 %0d K1 %0d H %0d Awrites %0d ulown %0d ulnbr %0d refill %0d walk %0d", util[0], util[1], util[2], util[3], util[4], util[5], util[6], util[7]+util[8], util[9], util[10], util[11], util[12]);
      $display("PROF ins wait %0d: engine %0d grant %0d; hold %0d: ulcommit %0d tail %0d space %0d; walking %0d", prof[8], prof[9], prof[10], prof[11], prof[12], prof[13], prof[14], prof[15]);
    end
  end

endmodule

bind part_tb part_pins u_pins ();
