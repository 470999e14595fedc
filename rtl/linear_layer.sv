module linear_layer (
  input  logic         clk,

  // internal layer
  input  logic [63:0]  int_sbox,
  input  logic [447:0] int_rest,
  input  logic         int_full,
  output logic [511:0] int_out,

  // external layer
  input  logic [511:0] ext_in,
  output logic [511:0] ext_out
);

  internal_layer u_internal (
    .clk      (clk),
    .int_sbox (int_sbox),
    .int_rest (int_rest),
    .int_full (int_full),
    .int_out  (int_out)
  );

  external_layer u_external (
    .clk     (clk),
    .ext_in  (ext_in),
    .ext_out (ext_out)
  );

endmodule
