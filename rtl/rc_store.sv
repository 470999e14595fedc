module rc_store (
  input  logic            clk,

  // constant writes
  input  logic            write,
  input  logic [6:0]      write_addr,
  input  logic [63:0]     write_data,

  // read at issue, data in the next cycle
  input  logic [3:0]      read_grant,
  input  logic [3:0][6:0] pointer,
  output logic [63:0]     read_data
);

  logic       ce;
  logic [6:0] addr;
  logic [6:0] read_addr;

  always_comb begin
    read_addr = '0;
    for (int c = 0; c < 4; c++) begin
      if (read_grant[c]) begin
        read_addr = read_addr | pointer[c];
      end
    end
  end

  assign ce = write || (|read_grant);
  assign addr = write ? write_addr : read_addr;

  sram_128x64 u_rc (
    .clk   (clk),
    .ce    (ce),
    .we    (write),
    .addr  (addr),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
