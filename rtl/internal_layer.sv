module internal_layer (
  input  logic         clk,
  input  logic [63:0]  int_sbox,
  input  logic [447:0] int_rest,
  input  logic         int_full,
  output logic [511:0] int_out
);

  import goldilocks_pkg::DIAGONAL_SHIFT;
  import goldilocks_pkg::DIAGONAL_NEGATIVE;

  logic [66:0] element [8];
  logic [66:0] total_sum;
  logic [66:0] total_carry;

  // stage A: sum of all eight elements, below 8p
  assign element[0] = 67'(int_sbox);

  for (genvar i = 1; i < 8; i++) begin : g_rest
    assign element[i] = 67'(int_rest[64*(i-1) +: 64]);
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (67)
  ) u_total (
    .rows  (element),
    .sum   (total_sum),
    .carry (total_carry)
  );

  logic [66:0] total_q;
  logic [63:0] element_q [8];
  logic        full_q;

  always_ff @(posedge clk) begin
    total_q <= total_sum + total_carry;
    full_q <= int_full;
  end

  for (genvar i = 0; i < 8; i++) begin : g_hold
    always_ff @(posedge clk) begin
      element_q[i] <= element[i][63:0];
    end
  end

  // stage B: y_i = d_i x_i + sum, folded at 2^64 and reduced once
  logic [63:0] mixed [8];

  for (genvar i = 0; i < 8; i++) begin : g_mix
    localparam int SHIFT = DIAGONAL_SHIFT[i];
    localparam bit NEGATIVE = DIAGONAL_NEGATIVE[i];

    // -2^k x is taken as 2^k ~x, which is 2^k (2^64 - 1) too large, and 2^64 - 1 = 2^32 - 2 (mod p)
    localparam logic [66:0] COMPLEMENT = NEGATIVE ? (67'd1 << SHIFT) * 67'h0_FFFF_FFFE : 67'd0;

    // a folded high part h of n bits enters as h 2^32 + (2^n - 1 - h), so 7 and 63 come off
    localparam logic [66:0] OFFSET = -67'sd70 - COMPLEMENT;

    // z = total + term + offset lies in [LOW p, 3p); only d = -4 can take it below zero, since with d = -2 the
    // doubled complement of x1 and the total, which holds x1, together outweigh the offset
    localparam int LOW = NEGATIVE && SHIFT > 1 ? -1 : 0;

    logic [63:0] term;
    logic [69:0] shifted;
    logic [63:0] fold_rows [4];

    assign term = NEGATIVE ? ~element_q[i] : element_q[i];
    assign shifted = 70'(term) << SHIFT;

    assign fold_rows[0] = total_q[63:0];
    assign fold_rows[1] = shifted[63:0];
    assign fold_rows[2] = {29'b0, total_q[66:64], 29'b0, ~total_q[66:64]};
    assign fold_rows[3] = {26'b0, shifted[69:64], 26'b0, ~shifted[69:64]};

    residue_select #(
      .ROWS   (4),
      .WIDTH  (64),
      .OFFSET (OFFSET),
      .LOW    (LOW),
      .HIGH   (2)
    ) u_reduce (
      .rows    (fold_rows),
      .residue (mixed[i])
    );
  end

  // a full round writes only element 0, the S-box output itself
  always_ff @(posedge clk) begin
    int_out[63:0] <= full_q ? element_q[0] : mixed[0];
  end

  for (genvar i = 1; i < 8; i++) begin : g_out
    always_ff @(posedge clk) begin
      int_out[64*i +: 64] <= mixed[i];
    end
  end

endmodule
