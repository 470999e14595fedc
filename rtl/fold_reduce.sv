module fold_reduce #(
  parameter int WIDTH = 70
) (
  input  logic [WIDTH-1:0] value,
  output logic [63:0]      residue
);

  localparam int HIGH = WIDTH - 64;

  logic [HIGH-1:0] high;
  logic [HIGH:0]   high_next;
  logic [63:0]     fold;
  logic [63:0]     fold_next;
  logic [63:0]     low_sum;
  logic [64:0]     low_sum_next;

  // value = high 2^64 + low = low + high (2^32 - 1) (mod p), which is below 2p
  assign high = value[WIDTH-1:64];
  assign high_next = (HIGH + 1)'(high) + 1'b1;
  assign fold = (64'(high) << 32) - 64'(high);
  assign fold_next = (64'(high_next) << 32) - 64'(high_next);

  // the second sum is the first plus 2^32 - 1, so its carry out means the first is at least p
  assign low_sum = value[63:0] + fold;
  assign low_sum_next = {1'b0, value[63:0]} + {1'b0, fold_next};
  assign residue = low_sum_next[64] ? low_sum_next[63:0] : low_sum;

endmodule
