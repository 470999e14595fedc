module internal_layer_late (
  input  logic             clk,

  // cycle 14
  input  logic [6:0][63:0] rest,
  input  logic             full,

  // cycle 15
  input  logic [63:0]      sbox,

  // cycle 16
  output logic [7:0][63:0] out
);

  import goldilocks_pkg::DIAGONAL_SHIFT;
  import goldilocks_pkg::DIAGONAL_NEGATIVE;

  // cycle 14: sum of x1 to x7, below 7p
  logic [66:0] rest_rows [7];
  logic [66:0] rest_sum;
  logic [66:0] rest_carry;

  for (genvar i = 0; i < 7; i++) begin : g_rest
    assign rest_rows[i] = 67'(rest[i]);
  end

  carry_save_tree #(
    .ROWS  (7),
    .WIDTH (67)
  ) u_total (
    .rows  (rest_rows),
    .sum   (rest_sum),
    .carry (rest_carry)
  );

  logic [66:0] total_q;
  logic [63:0] element_q [1:7];
  logic        full_q;

  always_ff @(posedge clk) begin
    total_q <= rest_sum + rest_carry;
    full_q <= full;
    for (int i = 1; i < 8; i++) begin
      element_q[i] <= rest[i - 1];
    end
  end

  // the high part h of the total enters as h 2^32 + (7 - h), so 7 comes off every offset
  logic [63:0] total_fold;

  assign total_fold = {29'b0, total_q[66:64], 29'b0, ~total_q[66:64]};

  // cycle 15: y0 = total - 3 x0, taken as 2 ~x0 + ~x0, which is 3 (2^64 - 1) = 3 (2^32 - 2) too large;
  // with the high bit of 2 ~x0 folded the sum lies in [0, 4p)
  localparam logic [66:0] FIRST_OFFSET = -67'sd8 - 67'd3 * 67'h0_FFFF_FFFE;

  logic [64:0] double_complement;
  logic [63:0] first_rows [5];
  logic [63:0] first;

  assign double_complement = {~sbox, 1'b0};
  assign first_rows[0] = total_q[63:0];
  assign first_rows[1] = total_fold;
  assign first_rows[2] = double_complement[63:0];
  assign first_rows[3] = {31'b0, double_complement[64], 31'b0, ~double_complement[64]};
  assign first_rows[4] = ~sbox;

  residue_select #(
    .ROWS   (5),
    .WIDTH  (64),
    .OFFSET (FIRST_OFFSET),
    .LOW    (0),
    .HIGH   (3)
  ) u_first (
    .rows    (first_rows),
    .residue (first)
  );

  // cycle 15: y_i = d_i x_i + total + x0, which lies in [0, 4p) with every high part folded
  logic [63:0] mixed [1:7];

  for (genvar i = 1; i < 8; i++) begin : g_mix
    localparam int SHIFT = DIAGONAL_SHIFT[i];
    localparam bit NEGATIVE = DIAGONAL_NEGATIVE[i];
    localparam logic [66:0] COMPLEMENT = NEGATIVE ? (67'd1 << SHIFT) * 67'h0_FFFF_FFFE : 67'd0;
    localparam logic [66:0] OFFSET = -67'sd70 - COMPLEMENT;

    logic [63:0] term;
    logic [69:0] shifted;
    logic [63:0] rows [5];

    assign term = NEGATIVE ? ~element_q[i] : element_q[i];
    assign shifted = 70'(term) << SHIFT;
    assign rows[0] = total_q[63:0];
    assign rows[1] = total_fold;
    assign rows[2] = shifted[63:0];
    assign rows[3] = {26'b0, shifted[69:64], 26'b0, ~shifted[69:64]};
    assign rows[4] = sbox;

    residue_select #(
      .ROWS   (5),
      .WIDTH  (64),
      .OFFSET (OFFSET),
      .LOW    (0),
      .HIGH   (3)
    ) u_reduce (
      .rows    (rows),
      .residue (mixed[i])
    );
  end

  // a full round writes only element 0, the s-box output itself
  always_ff @(posedge clk) begin
    out[0] <= full_q ? sbox : first;
    for (int i = 1; i < 8; i++) begin
      out[i] <= mixed[i];
    end
  end

endmodule
