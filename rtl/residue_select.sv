module residue_select #(
  parameter int ROWS = 2,
  parameter int WIDTH = 64,
  parameter logic [66:0] OFFSET = '0,
  parameter int LOW = 0,
  parameter int HIGH = 1
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [63:0]      residue
);

  localparam int SUM_WIDTH = 67;
  localparam int COUNT = HIGH - LOW + 1;
  localparam logic [SUM_WIDTH-1:0] MODULUS = SUM_WIDTH'(goldilocks_pkg::P);

  logic [SUM_WIDTH-1:0] wide_rows [ROWS];
  logic [SUM_WIDTH-1:0] row_sum;
  logic [SUM_WIDTH-1:0] row_carry;
  logic [SUM_WIDTH-1:0] candidate [COUNT];
  logic [COUNT-1:1]     negative;
  logic [COUNT-1:0]     chosen;

  for (genvar r = 0; r < ROWS; r++) begin : g_widen
    assign wide_rows[r] = SUM_WIDTH'(rows[r]);
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (wide_rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  // every candidate z - k p at once, k from LOW to HIGH
  for (genvar k = 0; k < COUNT; k++) begin : g_candidate
    localparam logic [SUM_WIDTH-1:0] ADJUST = OFFSET - MODULUS * SUM_WIDTH'(LOW + k);

    assign candidate[k] = row_sum + row_carry + ADJUST;
  end

  // the range rules out a negative first candidate
  for (genvar k = 1; k < COUNT; k++) begin : g_sign
    assign negative[k] = candidate[k][SUM_WIDTH-1];
  end

  // the candidates fall with k, so the first non-negative one whose successor is negative is in range
  for (genvar k = 0; k < COUNT; k++) begin : g_choose
    if (k == 0) begin : g_first
      assign chosen[k] = negative[k+1];
    end else if (k == COUNT - 1) begin : g_last
      assign chosen[k] = !negative[k];
    end else begin : g_middle
      assign chosen[k] = !negative[k] && negative[k+1];
    end
  end

  always_comb begin
    residue = '0;
    for (int k = 0; k < COUNT; k++)
      residue = residue | ({64{chosen[k]}} & candidate[k][63:0]);
  end

endmodule
