`timescale 1ns/1ps

module mtb_core_tb;

  localparam logic [63:0] P = 64'hFFFF_FFFF_0000_0001;
  localparam logic [63:0] ROW_MULTIPLIER = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] COLUMN_MULTIPLIER = 64'hD1B5_4A32_D192_ED03;
  localparam int TIMEOUT = 400000;

  typedef logic [63:0] state_t [8];

  typedef struct {
    logic [1:0]   kind;
    logic [127:0] data;
    logic [31:0]  index;
    logic [5:0]   level;
    logic [2:0]   slot;
    logic [1:0]   beat;
    logic         last;
    logic         hold;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_core_sync = 1'b1;
  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = 2'd0;
  logic [127:0] in_data = '0;
  logic [31:0]  in_index = '0;
  logic [5:0]   in_level = '0;
  logic [2:0]   in_slot = '0;
  logic [1:0]   in_beat = '0;
  logic         in_last = 1'b0;
  logic         credit_tile;
  logic         credit_job;
  logic         node_valid;
  logic         node_ready = 1'b0;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic [2:0]   cfg_chunk_log = 3'd1;
  logic [5:0]   cfg_row_quads = 6'd1;
  logic         stat_idle;
  logic         stat_perm_done;
  logic [3:0]   scan_out;

  real period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  mtb_core u_dut (
    .clk_core       (clk),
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
    .cfg_chunk_log  (cfg_chunk_log),
    .cfg_row_quads  (cfg_row_quads),
    .stat_idle      (stat_idle),
    .stat_perm_done (stat_perm_done),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // poseidon2 reference, with loop bounds in variables so that the simulator keeps the loops rolled
  logic [63:0] constants [86];
  int          quad = 4;
  int          width = 8;
  int          half_rounds = 4;
  int          partial_rounds = 22;

  function automatic logic [63:0] add_mod(logic [63:0] a, logic [63:0] b);
    logic [64:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, P}) begin
      sum = sum - {1'b0, P};
    end
    return sum[63:0];
  endfunction

  function automatic logic [63:0] mul_mod(logic [63:0] a, logic [63:0] b);
    logic [127:0] product;
    product = {64'd0, a} * {64'd0, b};
    return 64'(product % {64'd0, P});
  endfunction

  function automatic logic [63:0] sbox(logic [63:0] x);
    logic [63:0] x2;
    logic [63:0] x4;
    x2 = mul_mod(x, x);
    x4 = mul_mod(x2, x2);
    return mul_mod(mul_mod(x4, x2), x);
  endfunction

  function automatic state_t external_layer(state_t x);
    logic [63:0] m4 [4][4] = '{'{5, 7, 1, 3}, '{4, 6, 1, 1}, '{1, 3, 5, 7}, '{1, 1, 4, 6}};
    logic [63:0] low;
    logic [63:0] high;
    state_t y;
    for (int i = 0; i < quad; i++) begin
      low = 64'd0;
      high = 64'd0;
      for (int j = 0; j < quad; j++) begin
        low = add_mod(low, mul_mod(m4[i][j], x[j]));
        high = add_mod(high, mul_mod(m4[i][j], x[4 + j]));
      end
      y[i] = add_mod(add_mod(low, low), high);
      y[4 + i] = add_mod(add_mod(high, high), low);
    end
    return y;
  endfunction

  function automatic state_t internal_layer(state_t x);
    logic [63:0] diagonal [8] = '{P - 64'd4, P - 64'd2, 64'd1, 64'd2, 64'd4, 64'd8, 64'd16, 64'd32};
    logic [63:0] total;
    state_t y;
    total = 64'd0;
    for (int e = 0; e < width; e++) begin
      total = add_mod(total, x[e]);
    end
    for (int e = 0; e < width; e++) begin
      y[e] = add_mod(mul_mod(diagonal[e], x[e]), total);
    end
    return y;
  endfunction

  function automatic state_t full_round(state_t x, int first_constant);
    for (int e = 0; e < width; e++) begin
      x[e] = sbox(add_mod(x[e], constants[first_constant + e]));
    end
    return external_layer(x);
  endfunction

  function automatic state_t permute(state_t x);
    x = external_layer(x);
    for (int r = 0; r < half_rounds; r++) begin
      x = full_round(x, 8 * r);
    end
    for (int r = 0; r < partial_rounds; r++) begin
      x[0] = sbox(add_mod(x[0], constants[32 + r]));
      x = internal_layer(x);
    end
    for (int r = 0; r < half_rounds; r++) begin
      x = full_round(x, 54 + 8 * r);
    end
    return x;
  endfunction

  function automatic logic [63:0] element(int unsigned row, int unsigned column);
    logic [63:0] word;
    word = 64'(row) * ROW_MULTIPLIER + 64'(column) * COLUMN_MULTIPLIER + 64'd1;
    return word >= P ? word - P : word;
  endfunction

  function automatic logic [255:0] leaf_digest(int unsigned row, int length);
    state_t x = '{default: 64'd0};
    for (int j = 0; j < length / 4; j++) begin
      for (int e = 0; e < quad; e++) begin
        x[e] = element(row, 4 * j + e);
      end
      x = permute(x);
    end
    return {x[3], x[2], x[1], x[0]};
  endfunction

  function automatic logic [255:0] compress(logic [255:0] left, logic [255:0] right);
    state_t x;
    for (int e = 0; e < quad; e++) begin
      x[e] = left[64 * e +: 64];
      x[4 + e] = right[64 * e +: 64];
    end
    x = permute(x);
    return {x[3], x[2], x[1], x[0]};
  endfunction

  function automatic logic [255:0] random_digest();
    logic [255:0] digest;
    for (int e = 0; e < quad; e++) begin
      digest[64 * e +: 64] = {$urandom(), $urandom()} % P;
    end
    return digest;
  endfunction

  // eastward bus: one beat a cycle with random gaps, none inside a job
  beat_t bus [$];
  beat_t beat;
  int    beats_driven = 0;

  always @(posedge clk) begin
    if (bus.size() != 0 && (bus[0].hold || $urandom_range(0, 3) != 0)) begin
      beat = bus.pop_front();
      beats_driven++;
      in_valid <= 1'b1;
      in_kind <= beat.kind;
      in_data <= beat.data;
      in_index <= beat.index;
      in_level <= beat.level;
      in_slot <= beat.slot;
      in_beat <= beat.beat;
      in_last <= beat.last;
    end else begin
      in_valid <= 1'b0;
      in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // node receiver: node_ready from a register, long stalls below 100%, every push taken
  int  ready_percent = 100;
  int  ready_cycle = 0;
  logic [1:0] ready_history = 2'b00;

  always @(posedge clk) begin
    ready_cycle <= ready_cycle + 1;
    ready_history <= {ready_history[0], node_ready};
    if (ready_percent < 100 && ready_cycle % 3000 >= 2200) begin
      node_ready <= 1'b0;
    end else begin
      node_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // node checks
  logic [255:0] expected [logic [37:0]];
  bit           seen [logic [37:0]];
  int           errors;
  int           nodes;
  int           perms;
  int           tile_credits;
  int           job_credits;
  int           early_reads = 0;
  int           both_held = 0;

  int           unknown_outputs = 0;

  always @(posedge clk) begin
    if (!rst_core_sync) begin
      if ($isunknown({credit_tile, credit_job, node_valid, stat_idle, stat_perm_done})) begin
        unknown_outputs++;
      end
      if (node_valid) begin
        if (!ready_history[1]) begin
          $display("error: node (%0d, %0d) pushed while node_ready was low", node_level, node_index);
          errors++;
        end
        if (!expected.exists({node_level, node_index})) begin
          $display("error: unexpected node (%0d, %0d)", node_level, node_index);
          errors++;
        end else if (seen.exists({node_level, node_index})) begin
          $display("error: node (%0d, %0d) sent twice", node_level, node_index);
          errors++;
        end else begin
          seen[{node_level, node_index}] = 1'b1;
          nodes++;
          if (node_data !== expected[{node_level, node_index}]) begin
            $display("error: node (%0d, %0d) is %h, expected %h", node_level, node_index, node_data,
                     expected[{node_level, node_index}]);
            errors++;
          end
        end
      end
      if (credit_tile) begin
        tile_credits++;
      end
      if (u_dut.u_row_tile.read_complete != 0 && !u_dut.u_row_tile.credit) begin
        early_reads++;
      end
      if (u_dut.u_row_tile.occupied == 2'b11) begin
        both_held++;
      end
      if (credit_job) begin
        job_credits++;
      end
      if (stat_perm_done) begin
        perms++;
      end
    end
  end

  task automatic send_row(int row, int length);
    for (int b = 0; b < length / 2; b++) begin
      beat.kind = 2'd0;
      beat.data = {element(row, 2 * b + 1), element(row, 2 * b)};
      beat.index = row;
      beat.level = 6'd0;
      beat.slot = 3'd0;
      beat.beat = 2'd0;
      beat.last = b == length / 2 - 1;
      beat.hold = 1'b0;
      bus.push_back(beat);
    end
  endtask

  task automatic send_job(int slot, int level, int index);
    logic [255:0] left;
    logic [255:0] right;
    logic [511:0] pair;
    left = random_digest();
    right = random_digest();
    pair = {right, left};
    expected[{6'(level), 32'(index)}] = compress(left, right);
    for (int b = 0; b < 4; b++) begin
      beat.kind = 2'd1;
      beat.data = pair[128 * b +: 128];
      beat.index = index;
      beat.level = level;
      beat.slot = slot;
      beat.beat = b;
      beat.last = 1'b0;
      beat.hold = b != 0;
      bus.push_back(beat);
    end
  endtask

  task automatic expect_chunk(int chunk_log, int length, int chunk);
    logic [255:0] digests [64];
    int count;
    count = 1 << chunk_log;
    for (int i = 0; i < count; i++) begin
      digests[i] = leaf_digest((chunk << chunk_log) + i, length);
      expected[{6'd0, 32'((chunk << chunk_log) + i)}] = digests[i];
    end
    for (int l = 1; l <= chunk_log; l++) begin
      count = count / 2;
      for (int i = 0; i < count; i++) begin
        digests[i] = compress(digests[2 * i], digests[2 * i + 1]);
        expected[{6'(l), 32'((chunk << (chunk_log - l)) + i)}] = digests[i];
      end
    end
  endtask

  int passed = 0;
  int failed = 0;

  // stat_idle stays low from a few cycles after the first beat until the last node
  task automatic check_busy(int first_beat, inout int busy_cycles);
    if (beats_driven != first_beat) begin
      busy_cycles++;
    end
    if (busy_cycles > 4 && stat_idle && nodes < expected.size()) begin
      $display("error: stat_idle high with %0d of %0d nodes sent", nodes, expected.size());
      errors++;
    end
  endtask

  task automatic run_case(string name, int chunk_log, int length, int first_chunk, int chunk_count,
                          int job_count, int job_start, int job_spacing, int percent);
    int cycles;
    int first_beat;
    int busy_cycles;
    int chunk;
    int row;
    int job;
    int expected_perms;
    expected.delete();
    seen.delete();
    errors = 0;
    nodes = 0;
    perms = 0;
    tile_credits = 0;
    job_credits = 0;
    ready_percent = percent;
    @(negedge clk);
    cfg_chunk_log = 3'(chunk_log);
    cfg_row_quads = 6'(length / 4 - 1);
    repeat (4) @(posedge clk);

    expected_perms = job_count;
    for (int k = 0; k < chunk_count; k++) begin
      expect_chunk(chunk_log, length, first_chunk + 6 * k);
      expected_perms += ((length / 4) << chunk_log) + (1 << chunk_log) - 1;
    end

    // chunks for one core are six apart and wait for the tile credit, and jobs land among the rows
    first_beat = beats_driven;
    busy_cycles = 0;
    chunk = 0;
    row = 0;
    job = 0;
    cycles = 0;
    while ((chunk < chunk_count || job < job_count) && cycles < TIMEOUT) begin
      if (job < job_count && cycles >= job_start + job_spacing * job && job - job_credits < 8) begin
        send_job((5 + 3 * job) % 8, chunk_log + 4 + job, 1000 + job);
        job++;
      end else if (chunk < chunk_count && tile_credits + ((length << chunk_log) <= 256 ? 2 : 1) > chunk && bus.size() <= 4) begin
        send_row(((first_chunk + 6 * chunk) << chunk_log) + row, length);
        row++;
        if (row == 1 << chunk_log) begin
          row = 0;
          chunk++;
        end
      end
      @(posedge clk);
      cycles++;
      check_busy(first_beat, busy_cycles);
    end

    cycles = 0;
    while ((nodes < expected.size() || !stat_idle) && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
      check_busy(first_beat, busy_cycles);
    end
    repeat (8) @(posedge clk);

    if (cycles >= TIMEOUT) begin
      $display("error: timed out with %0d of %0d nodes", nodes, expected.size());
      errors++;
    end
    if (nodes != expected.size()) begin
      $display("error: %0d of %0d nodes", nodes, expected.size());
      errors++;
    end
    if (perms != expected_perms) begin
      $display("error: %0d permutations, expected %0d", perms, expected_perms);
      errors++;
    end
    if (tile_credits != chunk_count || job_credits != job_count) begin
      $display("error: %0d tile and %0d job credits, expected %0d and %0d", tile_credits, job_credits,
               chunk_count, job_count);
      errors++;
    end
    if (!stat_idle) begin
      $display("error: not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      passed++;
      $display("pass: %s (%0d nodes, %0d permutations, %0d cycles)", name, nodes, perms, cycles);
    end else begin
      failed++;
      $display("FAIL: %s (%0d errors)", name, errors);
    end
  endtask

  string constant_file;
  int    file;

  initial begin
    if (!$value$plusargs("constants=%s", constant_file)) begin
      constant_file = "tests/cases/round_constants.hex";
    end
    file = $fopen(constant_file, "r");
    if (file == 0) begin
      $display("error: cannot read %s", constant_file);
      $display("0 passed, 1 failed");
      $finish;
    end
    $fclose(file);
    $readmemh(constant_file, constants);

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_core_sync = 1'b0;
    repeat (4) @(posedge clk);

    // constants go to every core before any tree
    for (int k = 0; k < 86; k++) begin
      beat.kind = 2'd2;
      beat.data = {64'd0, constants[k]};
      beat.index = k;
      beat.level = 6'd0;
      beat.slot = 3'd0;
      beat.beat = 2'd0;
      beat.last = 1'b0;
      beat.hold = 1'b0;
      bus.push_back(beat);
    end
    while (bus.size() != 0) begin
      @(posedge clk);
    end

    run_case("S = 2, L = 4", 2, 4, 0, 2, 0, 0, 0, 100);
    run_case("S = 2, L = 8", 2, 8, 1, 2, 0, 0, 0, 60);
    run_case("S = 3, L = 4", 3, 4, 3, 2, 0, 0, 0, 30);
    run_case("S = 3, L = 8, two jobs among the rows", 3, 8, 2, 2, 2, 40, 300, 70);
    run_case("S = 5, L = 4, eight jobs while nodes are stored", 5, 4, 5, 2, 8, 600, 23, 90);
    run_case("S = 6, L = 8, full tile", 6, 8, 4, 2, 0, 0, 0, 80);
    run_case("S = 2, L = 4, node stalls across four chunks", 2, 4, 3, 4, 0, 0, 0, 40);
    run_case("eight merger jobs back to back", 3, 8, 0, 0, 8, 0, 0, 50);
    run_case("S = 1, L = 4, many chunks", 1, 4, 0, 40, 0, 0, 0, 100);
    run_case("S = 1, L = 4, many chunks, stalls", 1, 4, 1, 40, 0, 0, 0, 50);
    run_case("S = 2, L = 4, many chunks", 2, 4, 2, 30, 0, 0, 0, 100);
    run_case("S = 1, L = 8, many chunks", 1, 8, 3, 30, 0, 0, 0, 70);
    run_case("S = 3, L = 4, jobs among many chunks", 3, 4, 4, 12, 6, 100, 400, 80);
    $display("two chunks held in %0d cycles; a slot read out early in %0d cycles", both_held, early_reads);

    // control outputs are known from the end of reset on, in a four-state simulator
    if (unknown_outputs == 0) begin
      passed++;
      $display("pass: control outputs known after reset");
    end else begin
      failed++;
      $display("FAIL: control outputs unknown in %0d cycles after reset", unknown_outputs);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
