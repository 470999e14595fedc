module linear_layer_tb;

  localparam logic [127:0] MODULUS = 128'hFFFF_FFFF_0000_0001;
  localparam int INTERNAL_LATENCY = 2;
  localparam int EXTERNAL_LATENCY = 3;
  localparam int RANDOM_VECTORS = 25000;

  localparam int DIAGONAL [8] = '{-4, -2, 1, 2, 4, 8, 16, 32};
  localparam int M4 [4][4] = '{'{5, 7, 1, 3}, '{4, 6, 1, 1}, '{1, 3, 5, 7}, '{1, 1, 4, 6}};

  logic         clk = 1'b0;
  logic [63:0]  int_sbox;
  logic [447:0] int_rest;
  logic         int_full;
  logic [511:0] int_out;
  logic [511:0] ext_in;
  logic [511:0] ext_out;

  linear_layer dut (
    .clk      (clk),
    .int_sbox (int_sbox),
    .int_rest (int_rest),
    .int_full (int_full),
    .int_out  (int_out),
    .ext_in   (ext_in),
    .ext_out  (ext_out)
  );

  bit running = 1'b1;

  initial
    while (running)
      #5 clk = ~clk;

  logic [63:0] corners [] = '{
    64'd0, 64'd1, 64'd2,
    64'h0000_0000_FFFF_FFFF, 64'h0000_0001_0000_0000, 64'h8000_0000_0000_0000,
    64'hFFFF_FFFF_0000_0000, 64'hFFFF_FFFE_FFFF_FFFF, 64'hFFFF_FFFE_FFFF_FFFE,
    64'hFFFF_FFFF_0000_0000 - 64'd1
  };

  typedef logic [63:0] vector_t [8];

  int          cycle;
  logic        internal_full [$];
  logic [511:0] internal_all [$];
  logic [511:0] external_expected [$];
  int          passed;
  int          failed;

  function automatic logic [63:0] random_element();
    logic [63:0] value;

    value = {$urandom(), $urandom()};
    if ({64'b0, value} >= MODULUS)
      value = value - 64'(MODULUS);
    return value;
  endfunction

  function automatic logic [511:0] internal_reference(vector_t x);
    logic [127:0] total;
    logic [127:0] weight;
    logic [511:0] y;

    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + {64'b0, x[i]};
    for (int i = 0; i < 8; i++) begin
      if (DIAGONAL[i] < 0)
        weight = MODULUS - 128'(-DIAGONAL[i]);
      else
        weight = 128'(DIAGONAL[i]);
      y[64*i +: 64] = 64'((weight * {64'b0, x[i]} + total) % MODULUS);
    end
    return y;
  endfunction

  function automatic logic [511:0] external_reference(vector_t x);
    logic [127:0] total;
    int           weight;
    logic [511:0] y;

    for (int r = 0; r < 8; r++) begin
      total = '0;
      for (int c = 0; c < 8; c++) begin
        weight = M4[r % 4][c % 4];
        if ((r < 4) == (c < 4))
          weight = 2 * weight;
        total = total + 128'(weight) * {64'b0, x[c]};
      end
      y[64*r +: 64] = 64'(total % MODULUS);
    end
    return y;
  endfunction

  task automatic check(string name, logic [511:0] actual, logic [511:0] expected, logic full);
    logic match;

    if (full)
      match = actual[63:0] === expected[63:0];
    else
      match = actual === expected;
    if (match) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("%s mismatch in cycle %0d: %h, expected %h", name, cycle, actual, expected);
    end
  endtask

  // check the outputs due in this cycle, then present a new vector to both layers
  task automatic apply(vector_t internal_vector, logic full, vector_t external_vector);
    logic [511:0] expected;

    @(negedge clk);
    if (internal_all.size() == INTERNAL_LATENCY) begin
      check("internal", int_out, internal_all.pop_front(), internal_full.pop_front());
    end
    if (external_expected.size() == EXTERNAL_LATENCY) begin
      check("external", ext_out, external_expected.pop_front(), 1'b0);
    end

    int_sbox = internal_vector[0];
    for (int i = 1; i < 8; i++)
      int_rest[64*(i-1) +: 64] = internal_vector[i];
    int_full = full;
    for (int i = 0; i < 8; i++)
      ext_in[64*i +: 64] = external_vector[i];

    if (full) begin
      expected = '0;
      expected[63:0] = internal_vector[0];
    end else begin
      expected = internal_reference(internal_vector);
    end
    internal_all.push_back(expected);
    internal_full.push_back(full);
    external_expected.push_back(external_reference(external_vector));
    cycle++;
  endtask

  vector_t first;
  vector_t second;

  initial begin
    // totals at or just above 2^64 with large x0 and x1; the first takes y0 to its lowest reduction candidate
    first = '{64'hBFFF_FFFF_FFFF_FFFF, 64'h4000_0000_0000_0001, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0};
    apply(first, 1'b0, first);
    first = '{64'd0, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0001, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0};
    apply(first, 1'b0, first);
    first = '{64'hBFFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0002, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0};
    apply(first, 1'b0, first);

    // every element at one corner value
    for (int i = 0; i < corners.size(); i++) begin
      for (int e = 0; e < 8; e++)
        first[e] = corners[i];
      apply(first, 1'b0, first);
    end

    // one element at a corner, the rest at another
    for (int i = 0; i < corners.size(); i++)
      for (int j = 0; j < corners.size(); j++)
        for (int e = 0; e < 8; e++) begin
          for (int k = 0; k < 8; k++)
            first[k] = corners[j];
          first[e] = corners[i];
          apply(first, 1'b0, first);
        end

    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      for (int e = 0; e < 8; e++) begin
        first[e] = random_element();
        second[e] = $urandom_range(3) == 0 ? corners[$urandom_range(corners.size() - 1)] : random_element();
      end
      apply(first, $urandom_range(7) == 0, second);
    end

    for (int n = 0; n < EXTERNAL_LATENCY; n++)
      apply(first, 1'b0, first);

    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop;
  end

endmodule
