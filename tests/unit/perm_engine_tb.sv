module perm_engine_tb;

  parameter int LANES = 2;
  parameter string CASES = "tests/cases";

  localparam logic [127:0] P = 128'hFFFF_FFFF_0000_0001;

  typedef logic [7:0][63:0] state_t;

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
  logic [1:0]   digest_ctx;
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
    .digest_ctx     (digest_ctx),
    .digest         (digest),
    .running        (running),
    .perm_done      (perm_done)
  );

  always #5 clk = ~clk;

  assign digest_ctx = done_ctx;

  // reference permutation
  logic [63:0] constants [86];

  function automatic logic [63:0] fadd(input logic [63:0] a, input logic [63:0] b);
    return 64'(({64'b0, a} + {64'b0, b}) % P);
  endfunction

  function automatic logic [63:0] fmul(input logic [63:0] a, input logic [63:0] b);
    return 64'(({64'b0, a} * {64'b0, b}) % P);
  endfunction

  function automatic logic [63:0] sbox(input logic [63:0] x);
    logic [63:0] x2;
    logic [63:0] x3;
    logic [63:0] x4;
    x2 = fmul(x, x);
    x3 = fmul(x2, x);
    x4 = fmul(x2, x2);
    return fmul(x3, x4);
  endfunction

  function automatic state_t external_layer(input state_t x);
    int m4 [4][4] = '{'{5, 7, 1, 3}, '{4, 6, 1, 1}, '{1, 3, 5, 7}, '{1, 1, 4, 6}};
    logic [63:0] low [4];
    logic [63:0] high [4];
    state_t y;
    for (int i = 0; i < 4; i++) begin
      low[i] = 0;
      high[i] = 0;
      for (int j = 0; j < 4; j++) begin
        low[i] = fadd(low[i], fmul(64'(m4[i][j]), x[j]));
        high[i] = fadd(high[i], fmul(64'(m4[i][j]), x[j + 4]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      y[i] = fadd(fadd(low[i], low[i]), high[i]);
      y[i + 4] = fadd(fadd(high[i], high[i]), low[i]);
    end
    return y;
  endfunction

  function automatic state_t internal_layer(input state_t x);
    logic [63:0] diagonal [8];
    logic [63:0] total;
    state_t y;
    diagonal[0] = 64'(P - 4);
    diagonal[1] = 64'(P - 2);
    for (int i = 2; i < 8; i++) begin
      diagonal[i] = 64'(1) << (i - 2);
    end
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total = fadd(total, x[i]);
    end
    for (int i = 0; i < 8; i++) begin
      y[i] = fadd(fmul(diagonal[i], x[i]), total);
    end
    return y;
  endfunction

  function automatic state_t permute(input state_t input_state);
    state_t x;
    int k;
    x = external_layer(input_state);
    k = 0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        x[i] = sbox(fadd(x[i], constants[k]));
        k++;
      end
      x = external_layer(x);
    end
    for (int r = 0; r < 22; r++) begin
      x[0] = sbox(fadd(x[0], constants[k]));
      k++;
      x = internal_layer(x);
    end
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        x[i] = sbox(fadd(x[i], constants[k]));
        k++;
      end
      x = external_layer(x);
    end
    return x;
  endfunction

  function automatic logic [63:0] random_element();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value >= 64'(P) ? value - 64'(P) : value;
  endfunction

  function automatic state_t random_state();
    state_t s;
    for (int i = 0; i < 8; i++) begin
      s[i] = random_element();
    end
    return s;
  endfunction

  // bookkeeping
  int     passed = 0;
  int     failed = 0;
  int     cycle = 0;
  int     completed = 0;
  state_t shadow [4];
  state_t expected [4];
  logic   known [4];
  logic   busy [4];
  int     start_cycle [4];
  int     last_latency;
  int     done_cycles [$];
  int     dut_done_order [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // a problem found in a cycle-by-cycle watch counts once
  logic watch_ok = 1'b1;

  task automatic watch(input logic condition, input string what);
    if (!condition && watch_ok) begin
      watch_ok = 1'b0;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic state_t dut_state(input int c);
    state_t s;
    for (int i = 0; i < 8; i++) begin
      s[i] = dut.u_state.state[c][i];
    end
    return s;
  endfunction

  task automatic check_done();
    int c;
    logic ok;
    c = int'(done_ctx);
    ok = 1'b1;
    if (busy[c] !== 1'b1) begin
      ok = 1'b0;
      $display("FAIL cycle %0d: done pulse for context %0d, which was not started", cycle, c);
    end
    if (running[c] !== 1'b0) begin
      ok = 1'b0;
      $display("FAIL cycle %0d: context %0d still running at its done pulse", cycle, c);
    end
    if (digest !== expected[c][3:0]) begin
      ok = 1'b0;
      $display("FAIL cycle %0d: context %0d digest %h, expected %h", cycle, c, digest, expected[c][3:0]);
    end
    if (dut_state(c) !== expected[c]) begin
      ok = 1'b0;
      $display("FAIL cycle %0d: context %0d state %h, expected %h", cycle, c, dut_state(c), expected[c]);
    end
    check(ok, $sformatf("permutation on context %0d", c));
    shadow[c] = expected[c];
    known[c] = 1'b1;
    busy[c] = 1'b0;
    last_latency = cycle - start_cycle[c];
    done_cycles.push_back(cycle);
    dut_done_order.push_back(c);
    completed++;
  endtask

  // cycle model of the issue rules: decisions in a cycle use the state left by the cycle before
  typedef enum {M_IDLE, M_REQUEST, M_EXTERNAL, M_FULL, M_PARTIAL} model_phase_t;

  model_phase_t model_phase [4];
  int           model_round [4];
  int           model_issued [4];
  int           model_written [4];
  logic         model_partial_ready [4];
  int           model_age [4];
  logic         model_lane_busy [2][64];
  logic         model_writeback [64];
  int           model_writeback_ctx [64];
  logic         model_writeback_full [64];
  logic         model_external [8];
  int           model_external_ctx [8];
  int           model_done_ctx;
  int           model_done_cycle;

  task automatic model_reset();
    for (int c = 0; c < 4; c++) begin
      model_phase[c] = M_IDLE;
    end
    for (int k = 0; k < 64; k++) begin
      model_lane_busy[0][k] = 1'b0;
      model_lane_busy[1][k] = 1'b0;
      model_writeback[k] = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      model_external[k] = 1'b0;
    end
    model_done_cycle = -1;
  endtask

  function automatic logic model_free(input int lane, input int at);
    return !model_lane_busy[lane][at % 64];
  endfunction

  task automatic model_step(input int t, input logic started, input int started_ctx);
    int chosen;
    int lane;
    logic fits;
    chosen = -1;
    lane = 0;

    // s-box issue
    if (LANES == 2) begin
      fits = model_free(0, t + 6) && model_free(1, t + 6);
      if (model_free(0, t + 2) && model_free(0, t + 10)) begin
        lane = 0;
      end else if (model_free(1, t + 2) && model_free(1, t + 10)) begin
        lane = 1;
      end else begin
        fits = 1'b0;
      end
    end else begin
      fits = model_free(0, t + 2) && model_free(0, t + 6) && model_free(0, t + 7) && model_free(0, t + 11);
    end
    for (int c = 0; c < 4; c++) begin
      if (((model_phase[c] == M_FULL && model_issued[c] < 8) || (model_phase[c] == M_PARTIAL && model_partial_ready[c]))
          && (chosen < 0 || model_age[c] < model_age[chosen])) begin
        chosen = c;
      end
    end
    if (fits && chosen >= 0) begin
      if (LANES == 2) begin
        model_lane_busy[lane][(t + 2) % 64] = 1'b1;
        model_lane_busy[0][(t + 6) % 64] = 1'b1;
        model_lane_busy[1][(t + 6) % 64] = 1'b1;
        model_lane_busy[lane][(t + 10) % 64] = 1'b1;
      end else begin
        model_lane_busy[0][(t + 2) % 64] = 1'b1;
        model_lane_busy[0][(t + 6) % 64] = 1'b1;
        model_lane_busy[0][(t + 7) % 64] = 1'b1;
        model_lane_busy[0][(t + 11) % 64] = 1'b1;
      end
      model_writeback[(t + 16) % 64] = 1'b1;
      model_writeback_ctx[(t + 16) % 64] = chosen;
      model_writeback_full[(t + 16) % 64] = model_phase[chosen] == M_FULL;
      if (model_phase[chosen] == M_FULL) begin
        model_issued[chosen]++;
      end else begin
        model_partial_ready[chosen] = 1'b0;
      end
    end

    // external layer start
    chosen = -1;
    for (int c = 0; c < 4; c++) begin
      if (model_phase[c] == M_REQUEST && (chosen < 0 || model_age[c] < model_age[chosen])) begin
        chosen = c;
      end
    end
    if (chosen >= 0) begin
      model_phase[chosen] = M_EXTERNAL;
      model_external[(t + 3) % 8] = 1'b1;
      model_external_ctx[(t + 3) % 8] = chosen;
    end

    // write-back
    if (model_writeback[t % 64]) begin
      int c;
      c = model_writeback_ctx[t % 64];
      model_writeback[t % 64] = 1'b0;
      if (model_writeback_full[t % 64]) begin
        model_written[c]++;
        if (model_written[c] == 8) begin
          model_phase[c] = M_REQUEST;
        end
      end else begin
        model_round[c]++;
        if (model_round[c] == 26) begin
          model_phase[c] = M_FULL;
          model_issued[c] = 0;
          model_written[c] = 0;
        end else begin
          model_partial_ready[c] = 1'b1;
        end
      end
    end

    // external layer write
    if (model_external[t % 8]) begin
      int c;
      c = model_external_ctx[t % 8];
      model_external[t % 8] = 1'b0;
      if (model_round[c] == 29) begin
        model_phase[c] = M_IDLE;
        model_done_ctx = c;
        model_done_cycle = t + 1;
      end else begin
        model_round[c]++;
        model_issued[c] = 0;
        model_written[c] = 0;
        model_partial_ready[c] = 1'b1;
        model_phase[c] = model_round[c] == 4 ? M_PARTIAL : M_FULL;
      end
    end

    if (started) begin
      model_phase[started_ctx] = M_REQUEST;
      model_round[started_ctx] = -1;
      model_age[started_ctx] = t;
    end

    model_lane_busy[0][t % 64] = 1'b0;
    model_lane_busy[1][t % 64] = 1'b0;
  endtask

  // every cycle starts here: the model takes the cycle before, inputs return to idle and a completion is checked
  task automatic next_cycle();
    @(negedge clk);
    if (rst) begin
      model_reset();
    end else begin
      model_step(cycle - 1, start_valid, int'(start_ctx));
    end
    rc_write = 1'b0;
    load_valid = 1'b0;
    load_mask = '0;
    start_valid = 1'b0;
    start_compress = 1'b0;
    if (!rst) begin
      watch(perm_done === done_valid, "perm_done differs from done_valid");
      for (int c = 0; c < 4; c++) begin
        watch(running[c] === busy[c] || (done_valid && done_ctx == 2'(c)),
              $sformatf("running[%0d] differs from the contexts started", c));
      end
      watch(done_valid === (model_done_cycle == cycle) && (!done_valid || int'(done_ctx) == model_done_ctx),
            $sformatf("done pulse differs from the cycle model (model: context %0d in cycle %0d)",
                      model_done_ctx, model_done_cycle));
      if (done_valid) begin
        check_done();
      end
    end
  endtask

  task automatic drive_load(input int c, input logic [7:0] mask, input state_t data);
    if (known[c]) begin
      check(dut_state(c) === shadow[c], $sformatf("context %0d changed while idle", c));
    end
    load_valid = 1'b1;
    load_ctx = 2'(c);
    load_mask = mask;
    load_data = data;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        shadow[c][i] = data[i];
      end
    end
    if (mask == 8'hFF) begin
      known[c] = 1'b1;
    end
  endtask

  task automatic drive_start(input int c);
    start_valid = 1'b1;
    start_ctx = 2'(c);
    start_compress = 1'($urandom_range(1));
    expected[c] = permute(shadow[c]);
    busy[c] = 1'b1;
    start_cycle[c] = cycle;
  endtask

  function automatic logic any_busy();
    return busy[0] || busy[1] || busy[2] || busy[3];
  endfunction

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (any_busy() && limit < 4000) begin
      next_cycle();
      limit++;
    end
    check(!any_busy(), "permutations did not complete");
    for (int c = 0; c < 4; c++) begin
      busy[c] = 1'b0;
    end
  endtask

  task automatic load_and_start(input int c, input state_t data);
    next_cycle();
    drive_load(c, 8'hFF, data);
    drive_start(c);
  endtask

  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) begin
      next_cycle();
    end
    rst = 1'b0;
    for (int c = 0; c < 4; c++) begin
      busy[c] = 1'b0;
      known[c] = 1'b0;
    end
  endtask

  // one to four contexts, started together or staggered, with partial loads on known states
  task automatic batch(input int contexts, input int max_gap);
    int order [4];
    int pick;
    int swap;
    for (int c = 0; c < 4; c++) begin
      order[c] = c;
    end
    for (int c = 3; c > 0; c--) begin
      pick = $urandom_range(c);
      swap = order[c];
      order[c] = order[pick];
      order[pick] = swap;
    end
    for (int n = 0; n < contexts; n++) begin
      int c;
      logic [7:0] mask;
      c = order[n];
      mask = known[c] ? 8'($urandom) : 8'hFF;
      repeat ($urandom_range(max_gap)) begin
        next_cycle();
      end
      next_cycle();
      drive_load(c, mask, random_state());
      if ($urandom_range(1) == 0) begin
        next_cycle();
      end
      drive_start(c);
    end
    wait_idle();
  endtask

  // known answers
  logic [63:0] kat [128];
  int          kat_cases;
  int          file;

  initial begin
    int first;
    int alone;
    real average;

    rst = 1'b1;
    rc_write = 1'b0;
    load_valid = 1'b0;
    start_valid = 1'b0;
    start_compress = 1'b0;
    load_ctx = '0;
    load_mask = '0;
    load_data = '0;
    start_ctx = '0;
    rc_addr = '0;
    rc_data = '0;
    for (int c = 0; c < 4; c++) begin
      busy[c] = 1'b0;
      known[c] = 1'b0;
    end

    file = $fopen({CASES, "/round_constants.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({CASES, "/round_constants.hex"}, constants);
      $display("round constants from %s/round_constants.hex", CASES);
    end else begin
      for (int k = 0; k < 86; k++) begin
        constants[k] = random_element();
      end
      $display("round constants: random (no %s/round_constants.hex)", CASES);
    end

    kat_cases = 0;
    file = $fopen({CASES, "/perm_kat.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({CASES, "/perm_kat.hex"}, kat);
      kat_cases = 8;
    end

    apply_reset(4);

    for (int k = 0; k < 86; k++) begin
      next_cycle();
      rc_write = 1'b1;
      rc_addr = 7'(k);
      rc_data = constants[k];
    end

    // one permutation alone
    load_and_start(0, random_state());
    wait_idle();
    alone = last_latency;

    // known answers, reference first
    if (kat_cases == 0) begin
      $display("known answers: none (no %s/perm_kat.hex)", CASES);
    end
    for (int n = 0; n < kat_cases; n++) begin
      state_t input_state;
      state_t output_state;
      for (int i = 0; i < 8; i++) begin
        input_state[i] = kat[16 * n + i];
        output_state[i] = kat[16 * n + 8 + i];
      end
      check(permute(input_state) === output_state, $sformatf("reference differs from known answer %0d", n));
      load_and_start(n % 4, input_state);
      expected[n % 4] = output_state;
      if (n % 4 == 3) begin
        wait_idle();
      end
    end
    wait_idle();

    // equal work started in consecutive cycles completes in start order under the oldest-first rule
    for (int rotation = 0; rotation < 4; rotation++) begin
      int order [$];
      int first_done;
      first_done = done_cycles.size();
      order.delete();
      for (int n = 0; n < 4; n++) begin
        load_and_start((rotation + n) % 4, random_state());
      end
      wait_idle();
      for (int n = 0; n < 4; n++) begin
        order.push_back(int'(dut_done_order[first_done + n]));
      end
      check(order[0] == rotation && order[1] == (rotation + 1) % 4 && order[2] == (rotation + 2) % 4
            && order[3] == (rotation + 3) % 4, $sformatf("completion order %p, started from context %0d", order, rotation));
    end

    // a start in the cycle of another context's eighth write-back: both ask for the external layer together,
    // and the context started earlier takes it first
    for (int offset = 31; offset <= 33; offset++) begin
      load_and_start(2, random_state());
      wait_idle();
      load_and_start(1, random_state());
      repeat (offset - 1) begin
        next_cycle();
      end
      load_and_start(2, random_state());
      wait_idle();
    end

    // batches of one to four contexts
    for (int n = 0; n < 24; n++) begin
      batch(1 + n % 4, n < 12 ? 0 : 300);
    end

    // reset in mid-run, then a clean batch
    for (int c = 0; c < 4; c++) begin
      load_and_start(c, random_state());
    end
    repeat ($urandom_range(100, 500)) begin
      next_cycle();
    end
    apply_reset(3);
    repeat (40) begin
      next_cycle();
      watch(!done_valid && running == '0, "activity after reset");
    end
    batch(4, 0);

    // four contexts restarted back to back
    for (int c = 0; c < 4; c++) begin
      load_and_start(c, random_state());
    end
    first = completed;
    done_cycles.delete();
    while (completed < first + 64) begin
      next_cycle();
      if (done_valid) begin
        drive_load(int'(done_ctx), 8'hFF, random_state());
        drive_start(int'(done_ctx));
      end
    end
    wait_idle();
    average = real'(done_cycles[63] - done_cycles[15]) / 48.0;

    $display("LANES %0d: one permutation alone takes %0d cycles from start to done", LANES, alone);
    $display("LANES %0d: four contexts back to back take %0.1f cycles per permutation (%0.1f%% lane use)",
             LANES, average, 100.0 * 344.0 / (average * LANES));
    check(watch_ok, "cycle-by-cycle watch of done, perm_done and running");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
