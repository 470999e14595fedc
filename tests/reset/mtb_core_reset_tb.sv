`timescale 1ns/1ps

module mtb_core_reset_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int ENTRY_EDGES = 2;
  localparam int RELEASE_EDGES = 2;
  localparam int WATCH_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         rst_core_sync = 1'b0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = '0;
  logic [127:0] in_data = '0;
  logic [31:0]  in_index = '0;
  logic [5:0]   in_level = '0;
  logic [2:0]   in_slot = '0;
  logic [1:0]   in_beat = '0;
  logic         in_last = 1'b0;
  logic         credit_tile;
  logic         credit_job;
  logic         node_valid;
  logic         node_ready = 1'b1;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         stat_idle;
  logic         stat_perm_done;
  logic [3:0]   scan_out;

  // settings at the reset value of TREE (S = 1, L = 8)
  mtb_core dut (
    .clk_core       (clk_core),
    .rst_core_sync  (rst_core_sync),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_data        (in_data),
    .in_index       (in_index),
    .in_level       (in_level),
    .in_slot        (in_slot),
    .in_beat        (in_beat),
    .in_last        (in_last),
    .credit_tile    (credit_tile),
    .credit_job     (credit_job),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_data      (node_data),
    .node_level     (node_level),
    .node_index     (node_index),
    .cfg_chunk_log  (3'd1),
    .cfg_row_quads  (6'd1),
    .stat_idle      (stat_idle),
    .stat_perm_done (stat_perm_done),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk_core = !clk_core;
    end
  end

  // unknown-value watch, sampled at falling edges
  bit watch = 1'b0;
  int samples = 0;
  int failures = 0;
  int unknown_count [string];
  realtime first_unknown [string];

  function automatic void note(string name, bit known);
    if (!known) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("%0.3f ns %s is unknown", $realtime, name);
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (watch) begin
      samples++;
      note("credit_tile", !$isunknown(credit_tile));
      note("credit_job", !$isunknown(credit_job));
      note("node_valid", !$isunknown(node_valid));
      note("stat_idle", !$isunknown(stat_idle));
      note("stat_perm_done", !$isunknown(stat_perm_done));
      if (node_valid === 1'b1) begin
        note("node_data while node_valid", !$isunknown(node_data));
        note("node_level while node_valid", !$isunknown(node_level));
        note("node_index while node_valid", !$isunknown(node_index));
      end
    end
  end

  // synchronous reset for the sixteen cycles that the top's shortest reset gives the partition; the plusargs
  // shorten or skip it to show that the watch catches a block left unknown
  int reset_cycles = RESET_CYCLES;
  bit skip_reset;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset || reset_cycles != RESET_CYCLES)
      $display("reset changed by plusargs: skip %0d, %0d cycles", skip_reset, reset_cycles);

    repeat (6) @(negedge clk_core);
    rst_core_sync = !skip_reset;
    fork
      begin
        repeat (ENTRY_EDGES) @(posedge clk_core);
        watch = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge clk_core);
        rst_core_sync = 1'b0;
      end
    join

    repeat (RELEASE_EDGES) @(posedge clk_core);
    $display("%0.3f ns out of reset; %0d cycles of idle inputs follow", $realtime, WATCH_CYCLES);
    repeat (WATCH_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    report();
    $finish;
  end

  // closing lines, read by the make fragment
  task automatic report();
    string names [$] = '{"credit_tile", "credit_job", "node_valid", "stat_idle", "stat_perm_done",
                         "node_data while node_valid", "node_level while node_valid", "node_index while node_valid"};
    int unknown_total = 0;
    $display("at the end: credit_tile %b, credit_job %b, node_valid %b, stat_idle %b, stat_perm_done %b", credit_tile,
             credit_job, node_valid, stat_idle, stat_perm_done);
    $display("scan_out at the end: %b (a test output, not judged)", scan_out);
    foreach (names[i]) begin
      if (unknown_count.exists(names[i])) begin
        $display("  %s unknown in %0d samples, first at %0.3f ns", names[i], unknown_count[names[i]],
                 first_unknown[names[i]]);
        unknown_total += unknown_count[names[i]];
      end else begin
        $display("  %s known", names[i]);
      end
    end
    $display("samples: %0d clk_core", samples);
    if (samples < WATCH_CYCLES) begin
      $display("too few samples");
      failures++;
    end
    if (unknown_total == 0 && failures == 0) begin
      $display("RESET mtb_core PASS");
    end else begin
      $error("RESET mtb_core FAIL: %0d unknown samples, %0d other failures", unknown_total, failures);
    end
  endtask

  initial begin
    #(2000.0);
    $display("time limit reached");
    $error("RESET mtb_core FAIL: time limit");
    $finish;
  end

endmodule
