module sbox_operands #(
  parameter int LANES = 2
) (
  input  logic                   clk,

  input  logic [63:0]            element,
  input  logic [63:0]            constant,
  input  logic [LANES-1:0][63:0] result,
  input  logic [LANES-1:0][1:0]  select_a,
  input  logic [LANES-1:0][1:0]  select_b,

  output logic [LANES-1:0][63:0] operand_a,
  output logic [LANES-1:0][63:0] operand_b
);

  // 2^64 - p
  localparam logic [63:0] FOLD = 64'h0000_0000_FFFF_FFFF;

  // cycle 0: operand register
  logic [63:0] element_q;

  always_ff @(posedge clk) begin
    element_q <= element;
  end

  // cycle 1: constant added modulo p; the constant arrives late from the memory, so the sum is split into
  // halves and the upper half is formed for every carry that the lower half can give
  logic [32:0]      low_sum;
  logic [33:0]      low_folded;
  logic [2:0][32:0] high_sum;
  logic [31:0]      high_plain;
  logic [32:0]      high_folded;
  logic [63:0]      sum_q;

  always_comb begin
    low_sum = {1'b0, element_q[31:0]} + {1'b0, constant[31:0]};
    low_folded = {2'b0, element_q[31:0]} + {2'b0, constant[31:0]} + {2'b0, FOLD[31:0]};
    for (int k = 0; k < 3; k++) begin
      high_sum[k] = {1'b0, element_q[63:32]} + {1'b0, constant[63:32]} + 33'(k);
    end
    high_plain = high_sum[low_sum[32]][31:0];
    high_folded = low_folded[33] ? high_sum[2] : low_folded[32] ? high_sum[1] : high_sum[0];
  end

  // x + c + 2^64 - p stays below 2^65, so its bit 64 tells whether x + c reaches p
  always_ff @(posedge clk) begin
    sum_q <= high_folded[32] ? {high_folded[31:0], low_folded[31:0]} : {high_plain, low_sum[31:0]};
  end

  // x for wave 2, four cycles later
  logic [63:0] delay_q [4];

  always_ff @(posedge clk) begin
    delay_q[0] <= sum_q;
    for (int k = 1; k < 4; k++) begin
      delay_q[k] <= delay_q[k - 1];
    end
  end

  // fourth source: lane 1 with two lanes, the lane's previous result with one
  logic [63:0] aux;

  if (LANES == 2) begin : g_two_lanes
    assign aux = result[1];
  end else begin : g_one_lane
    logic [63:0] result_q;

    always_ff @(posedge clk) begin
      result_q <= result[0];
    end

    assign aux = result_q;
  end

  logic [3:0][63:0] source;

  assign source[0] = sum_q;
  assign source[1] = delay_q[3];
  assign source[2] = result[0];
  assign source[3] = aux;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      operand_a[l] = source[select_a[l]];
      operand_b[l] = source[select_b[l]];
    end
  end

endmodule
