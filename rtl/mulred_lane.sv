module mulred_lane (
  input  logic        clk,
  input  logic [63:0] op_a,
  input  logic [63:0] op_b,
  output logic [63:0] result
);

  localparam int GROUPS = 4;
  localparam int GROUP_ROWS = 16;

  // carry-save rows of each group; bits outside these ranges are zero by construction
  logic [78:0]  group_sum_q [GROUPS];
  logic [79:7]  group_carry_q [GROUPS];
  logic [127:0] product_sum_q;
  logic [127:11] product_carry_q;
  logic [127:0] product_q;

  // stage 1: partial products in four groups of 16 rows, each compressed to two rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [79:0] rows [GROUP_ROWS];
    logic [79:0] sum;
    logic [79:0] carry;

    for (genvar k = 0; k < GROUP_ROWS; k++) begin : g_row
      assign rows[k] = 80'({64{op_b[GROUP_ROWS*g+k]}} & op_a) << k;
    end

    carry_save_tree #(
      .ROWS  (GROUP_ROWS),
      .WIDTH (80)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      group_sum_q[g] <= sum[78:0];
      group_carry_q[g] <= carry[79:7];
    end
  end

  // stage 2: eight group rows to two
  logic [127:0] group_rows [2*GROUPS];
  logic [127:0] product_sum;
  logic [127:0] product_carry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_align
    assign group_rows[2*g] = 128'(group_sum_q[g]) << (GROUP_ROWS * g);
    assign group_rows[2*g+1] = 128'({group_carry_q[g], 7'b0}) << (GROUP_ROWS * g);
  end

  carry_save_tree #(
    .ROWS  (2 * GROUPS),
    .WIDTH (128)
  ) u_product_tree (
    .rows  (group_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry[127:11];
  end

  // stage 3: carry-propagate add
  always_ff @(posedge clk) begin
    product_q <= product_sum_q + {product_carry_q, 11'b0};
  end

  // stage 4: with 2^64 = 2^32 - 1 and 2^96 = -1, x = l - h1 + h0 (2^32 - 1) in the range (-p, 2p)
  logic [63:0] fold_rows [3];
  logic [63:0] residue;

  assign fold_rows[0] = product_q[63:0];
  assign fold_rows[1] = {product_q[95:64], ~product_q[95:64]};
  assign fold_rows[2] = {32'b0, ~product_q[127:96]};

  // the two complements each add 2^32 - 1, which the offset removes
  residue_select #(
    .ROWS   (3),
    .WIDTH  (64),
    .OFFSET (-67'sd2 * 67'sh0_FFFF_FFFF),
    .LOW    (-1),
    .HIGH   (1)
  ) u_reduce (
    .rows    (fold_rows),
    .residue (residue)
  );

  always_ff @(posedge clk) begin
    result <= residue;
  end

endmodule
