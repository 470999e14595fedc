module leaf_wait_tb #(
  parameter int LANES = 2
);

  localparam int WAIT_LIMIT = 64;
  localparam int CYCLES = 60000;
  localparam int GAPS = 4;
  localparam int MIXES = 3;
  localparam int SCENARIOS = GAPS * MIXES;
  localparam int DRAIN_LIMIT = 5000;

  logic         clk = 1'b0;
  logic         rst;
  logic         rc_write;
  logic [6:0]   rc_addr;
  logic [63:0]  rc_data;
  logic         load_valid;
  logic [1:0]   load_ctx;
  logic [7:0]   load_mask;
  logic [511:0] load_data;
  logic         start_valid;
  logic [1:0]   start_ctx;
  logic         start_compress;
  logic         done_valid;
  logic [1:0]   done_ctx;
  logic [255:0] digest;
  logic [3:0]   running;
  logic         perm_done;

  perm_engine #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .rc_write       (rc_write),
    .rc_addr        (rc_addr),
    .rc_data        (rc_data),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_mask      (load_mask),
    .load_data      (load_data),
    .start_valid    (start_valid),
    .start_ctx      (start_ctx),
    .start_compress (start_compress),
    .done_valid     (done_valid),
    .done_ctx       (done_ctx),
    .digest_ctx     (2'd0),
    .digest         (digest),
    .running        (running),
    .perm_done      (perm_done)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // each context keeps one kind of work for a spell and starts again a random gap after its done pulse, so
  // that the kinds drift against each other and against the aging timer. The spells take two, one and no
  // compression contexts, so that two, three and four leaves can be aged at one expiry.
  logic [3:0] mixes [MIXES] = '{4'b0011, 4'b0001, 4'b0000};
  logic [3:0] compression = 4'b0011;
  logic [3:0] idle;
  int         restart_at [4];
  int         cycle;
  int         max_gap;

  // a leaf that is ready in a cycle and not issued waits one more cycle; ready_next gives the next cycle's
  // readiness, so it is taken one cycle late
  logic [3:0] ready;
  int         wait_count [4];
  int         longest_wait;
  int         leaf_issues;
  int         both_cycles;
  int         most_aged;

  always @(posedge clk) begin
    if (rst) begin
      ready <= '0;
      for (int c = 0; c < 4; c++) begin
        wait_count[c] <= 0;
      end
    end else begin
      ready <= dut.ready_next;
      for (int c = 0; c < 4; c++) begin
        if (!compression[c] && ready[c]) begin
          if (dut.issue_grant[c]) begin
            if (wait_count[c] > longest_wait) begin
              longest_wait = wait_count[c];
            end
            leaf_issues++;
            wait_count[c] <= 0;
          end else begin
            wait_count[c] <= wait_count[c] + 1;
            if (wait_count[c] + 1 > longest_wait) begin
              longest_wait = wait_count[c] + 1;
            end
          end
        end
      end
      if ($countones(compression & dut.full) == 2 && $countones(ready & ~compression) == 2) begin
        both_cycles++;
      end
      if ($countones(dut.u_issue.aged_q) > most_aged) begin
        most_aged = $countones(dut.u_issue.aged_q);
      end
    end
  end

  task automatic run_scenario(input int gap, input logic [3:0] kinds);
    int started;
    max_gap = gap;
    compression = kinds;
    for (int c = 0; c < 4; c++) begin
      restart_at[c] = $urandom_range(gap * 4 + 200);
    end
    idle = 4'b1111;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      load_valid = 1'b0;
      start_valid = 1'b0;
      if (done_valid) begin
        idle[done_ctx] = 1'b1;
        restart_at[done_ctx] = cycle + $urandom_range(gap);
      end
      started = 0;
      for (int c = 0; c < 4; c++) begin
        if (idle[c] && !running[c] && cycle >= restart_at[c] && started == 0) begin
          load_valid = 1'b1;
          load_ctx = 2'(c);
          load_mask = 8'hFF;
          load_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          start_valid = 1'b1;
          start_ctx = 2'(c);
          start_compress = compression[c];
          idle[c] = 1'b0;
          started = 1;
        end
      end
    end
    @(negedge clk);
    load_valid = 1'b0;
    start_valid = 1'b0;

    // drain before the next spell, whose kinds the running contexts would not have
    for (int k = 0; k < DRAIN_LIMIT && running != '0; k++) begin
      @(negedge clk);
    end
    check(running == '0, $sformatf("contexts %b still running %0d cycles after the spell", running, DRAIN_LIMIT));
  endtask

  initial begin
    rst = 1'b1;
    rc_write = 1'b0;
    rc_addr = '0;
    rc_data = '0;
    load_valid = 1'b0;
    load_ctx = '0;
    load_mask = '0;
    load_data = '0;
    start_valid = 1'b0;
    start_ctx = '0;
    start_compress = 1'b0;
    longest_wait = 0;
    leaf_issues = 0;
    both_cycles = 0;
    most_aged = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int k = 0; k < 86; k++) begin
      @(negedge clk);
      rc_write = 1'b1;
      rc_addr = 7'(k);
      rc_data = {$urandom, $urandom};
    end
    @(negedge clk);
    rc_write = 1'b0;

    // for each mix, back-to-back permutations, then gaps of up to one, two and three partial rounds
    for (int m = 0; m < MIXES; m++) begin
      for (int g = 0; g < GAPS; g++) begin
        run_scenario(17 * g, mixes[m]);
      end
    end

    $display("leaf s-boxes issued %0d; cycles with two compressions in full rounds and two leaves ready %0d",
             leaf_issues, both_cycles);
    $display("LANES %0d: at most %0d leaves aged at once", LANES, most_aged);
    $display("FIGURE longest_leaf_wait %0d", longest_wait);
    check(leaf_issues > 0, "no leaf s-box issued");
    check(both_cycles > 0, "two compressions in full rounds never met two ready leaves");
    check(most_aged == 4, "four leaves never aged at one expiry");
    check(longest_wait <= WAIT_LIMIT, $sformatf("a leaf waited %0d cycles, above %0d", longest_wait, WAIT_LIMIT));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(10 * (SCENARIOS * (CYCLES + DRAIN_LIMIT) + 2000));
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
