module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  sync_2ff u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (released)
  );

  assign reset = !released;

endmodule
