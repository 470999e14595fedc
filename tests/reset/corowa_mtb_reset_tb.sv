`timescale 1ns/1ps

module corowa_mtb_reset_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  localparam int CORE_ENTRY_EDGES = 10;
  localparam int REG_ENTRY_EDGES = 2;
  localparam int CORE_RELEASE_EDGES = 10;
  localparam int WATCH_CYCLES = 400;
  localparam int REG_TIMEOUT_EDGES = 400;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [127:0] row_data = '0;
  logic [31:0]  row_index = '0;
  logic         row_last = 1'b0;
  logic         node_valid;
  logic         node_ready = 1'b1;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  corowa_mtb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_index  (row_index),
    .row_last   (row_last),
    .node_valid (node_valid),
    .node_ready (node_ready),
    .node_data  (node_data),
    .node_level (node_level),
    .node_index (node_index),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // clocks, with the register clock at a phase drawn from the seed
  real reg_phase_ns;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
    end
  end

  initial begin
    reg_phase_ns = $urandom_range(3999) / 1000.0;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;
    end
  end

  // unknown-value watch, sampled at falling edges
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_count [string];
  realtime first_unknown [string];

  int failures = 0;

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
    if (core_watch) begin
      core_samples++;
      note("row_ready", !$isunknown(row_ready));
      note("node_valid", !$isunknown(node_valid));
      if (node_valid === 1'b1) begin
        note("node_data while node_valid", !$isunknown(node_data));
        note("node_level while node_valid", !$isunknown(node_level));
        note("node_index while node_valid", !$isunknown(node_index));
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_watch) begin
      reg_samples++;
      note("reg_ack", !$isunknown(reg_ack));
      if (reg_ack === 1'b1)
        note("reg_rdata while reg_ack", !$isunknown(reg_rdata));
    end
  end

  // reset at the interface page's minimum length, asserted off the clock edges; the plusargs shorten or skip
  // it to show that the watch catches a block left unknown
  real reset_core_ns = RESET_NS;
  real reset_reg_ns = RESET_NS;
  bit skip_reset;
  bit reset_done = 1'b0;

  initial begin
    void'($value$plusargs("reset_core_ns=%f", reset_core_ns));
    void'($value$plusargs("reset_reg_ns=%f", reset_reg_ns));
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset || reset_core_ns != RESET_NS || reset_reg_ns != RESET_NS)
      $display("reset changed by plusargs: skip %0d, rst_core_n %0.3f ns, rst_reg_n %0.3f ns", skip_reset,
               reset_core_ns, reset_reg_ns);

    repeat (6) @(posedge clk_core);
    #(0.1 + $urandom_range(700) / 1000.0);
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    fork
      begin
        repeat (CORE_ENTRY_EDGES) @(posedge clk_core);
        core_watch = 1'b1;
      end
      begin
        repeat (REG_ENTRY_EDGES) @(posedge clk_reg);
        reg_watch = 1'b1;
      end
      begin
        #(reset_core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(reset_reg_ns);
        rst_reg_n = 1'b1;
      end
    join
    reset_done = 1'b1;
  end

  // register reads after the idle watch, so that status and counters are seen too
  task automatic read_register(input logic [9:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_EDGES);
    if (reg_ack !== 1'b1) begin
      $display("%0.3f ns %s read not acknowledged in %0d clk_reg cycles", $realtime, name, REG_TIMEOUT_EDGES);
      failures++;
    end else if (reg_rdata !== expected) begin
      $display("%0.3f ns %s reads %h, reset value %h", $realtime, name, reg_rdata, expected);
      failures++;
    end else begin
      $display("%0.3f ns %s reads %h", $realtime, name, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_EDGES);
    if (reg_ack !== 1'b0) begin
      $display("%0.3f ns %s: reg_ack did not fall", $realtime, name);
      failures++;
    end
  endtask

  initial begin
    wait (reset_done);
    repeat (CORE_RELEASE_EDGES) @(posedge clk_core);
    $display("%0.3f ns core domain out of reset; %0d clk_core cycles of idle inputs follow", $realtime,
             WATCH_CYCLES);
    repeat (WATCH_CYCLES) @(posedge clk_core);

    read_register(10'h000, 32'h4D54_4201, "ID");
    read_register(10'h002, 32'h0001_0102, "TREE");
    read_register(10'h003, 32'h0000_0001, "STATUS");
    read_register(10'h004, 32'd0, "PERMS");
    read_register(10'h005, 32'd0, "NODES");
    read_register(10'h006, 32'd0, "CYCLES");
    repeat (20) @(posedge clk_core);

    report();
    $finish;
  end

  // closing lines, read by the make fragment
  task automatic report();
    string names [$] = '{"row_ready", "node_valid", "node_data while node_valid", "node_level while node_valid",
                         "node_index while node_valid", "reg_ack", "reg_rdata while reg_ack"};
    int unknown_total = 0;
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
    $display("samples: %0d clk_core, %0d clk_reg", core_samples, reg_samples);
    if (core_samples < WATCH_CYCLES || reg_samples < WATCH_CYCLES * CORE_PERIOD_NS / REG_PERIOD_NS) begin
      $display("too few samples");
      failures++;
    end
    if (unknown_total == 0 && failures == 0) begin
      $display("RESET corowa_mtb PASS");
    end else begin
      $error("RESET corowa_mtb FAIL: %0d unknown samples, %0d other failures", unknown_total, failures);
    end
  endtask

  initial begin
    #(20000.0);
    $display("time limit reached");
    $error("RESET corowa_mtb FAIL: time limit");
    $finish;
  end

endmodule
