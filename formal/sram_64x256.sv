module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the read data reaches only load_data, which no property reads, so it is left free in every cycle
endmodule
