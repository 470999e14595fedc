module mulred_lane_tb;

  localparam logic [127:0] MODULUS = 128'hFFFF_FFFF_0000_0001;
  localparam int LATENCY = 4;
  localparam int RANDOM_PRODUCTS = 30000;

  logic        clk = 1'b0;
  logic [63:0] op_a;
  logic [63:0] op_b;
  logic [63:0] result;

  mulred_lane dut (
    .clk    (clk),
    .op_a   (op_a),
    .op_b   (op_b),
    .result (result)
  );

  bit running = 1'b1;

  initial
    while (running)
      #5 clk = ~clk;

  logic [63:0] corners [] = '{
    64'd0, 64'd1, 64'd2, 64'd3,
    64'h0000_0000_FFFF_FFFF, 64'h0000_0001_0000_0000, 64'h0000_0001_0000_0001,
    64'h0000_0000_FFFF_FFFE, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF,
    64'h8000_0000_7FFF_FFFF, 64'hFFFF_FFFE_FFFF_FFFF, 64'hFFFF_FFFF_0000_0000,
    64'hFFFF_FFFE_FFFF_FFFE, 64'hFFFF_FFFE_0000_0001, 64'hFFFF_FFFE_0000_0002,
    64'h0000_FFFF_FFFF_0000, 64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555,
    64'h0001_0000_0000_0000, 64'h0100_0000_0000_0000, 64'h0000_0100_0000_0000
  };

  int          cycle;
  logic [63:0] expected [$];
  int          passed;
  int          failed;

  function automatic logic [63:0] reference(logic [63:0] a, logic [63:0] b);
    logic [127:0] product;

    product = {64'b0, a} * {64'b0, b};
    return 64'(product % MODULUS);
  endfunction

  function automatic logic [63:0] random_element();
    logic [63:0] value;

    value = {$urandom(), $urandom()};
    if ({64'b0, value} >= MODULUS)
      value = value - 64'(MODULUS);
    return value;
  endfunction

  // skewed operands: long runs of ones and zeros in either half
  function automatic logic [63:0] skewed_element();
    logic [63:0] value;

    value = random_element();
    case ($urandom_range(3))
      0: value[63:32] = 32'hFFFF_FFFE;
      1: value[31:0] = 32'h0000_0000;
      2: value[31:0] = 32'hFFFF_FFFF;
      default: value[63:40] = 24'h0;
    endcase
    if ({64'b0, value} >= MODULUS)
      value = value - 64'(MODULUS);
    return value;
  endfunction

  // check the result of the operands from LATENCY cycles back, then present new ones
  task automatic apply(logic [63:0] a, logic [63:0] b);
    @(negedge clk);
    if (expected.size() == LATENCY) begin
      if (result === expected[0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("mismatch in cycle %0d: result %h, expected %h", cycle, result, expected[0]);
      end
      void'(expected.pop_front());
    end
    op_a = a;
    op_b = b;
    expected.push_back(reference(a, b));
    cycle++;
  endtask

  initial begin
    for (int i = 0; i < corners.size(); i++)
      for (int j = 0; j < corners.size(); j++)
        apply(corners[i], corners[j]);

    for (int i = 0; i < RANDOM_PRODUCTS; i++)
      apply(random_element(), random_element());

    for (int i = 0; i < RANDOM_PRODUCTS / 3; i++)
      apply(skewed_element(), skewed_element());

    for (int i = 0; i < 1000; i++)
      apply(corners[$urandom_range(corners.size() - 1)], random_element());

    for (int i = 0; i < LATENCY; i++)
      apply(64'd0, 64'd0);

    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop;
  end

endmodule
