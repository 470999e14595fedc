module row_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   chunk_log,
  input  logic [5:0]   row_quads,

  // row beats from the spine
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [31:0]  write_index,
  input  logic         write_last,

  // beat reads for the leaf sponge
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic [127:0] read_data,

  // rows in arrival order
  output logic         row_available,
  input  logic         row_start,
  output logic [7:0]   row_base,
  output logic [31:0]  row_index,
  input  logic         row_read_done,

  output logic         credit,
  output logic         empty
);

  logic [7:0]  write_address;
  logic [6:0]  rows_written;
  logic [6:0]  rows_started;
  logic [6:0]  rows_read;
  logic [31:0] chunk_index;
  logic [6:0]  last_row;
  logic [7:0]  row_beats;
  logic        tile_enable;
  logic [7:0]  tile_address;

  assign last_row = (7'd1 << chunk_log) - 7'd1;
  assign row_beats = {1'b0, row_quads, 1'b0} + 8'd2;

  // the tile is free again once every beat of the chunk has been read
  assign credit = row_read_done && rows_read == last_row;

  assign row_available = rows_written != rows_started;
  assign row_index = chunk_index | {25'd0, rows_started};
  assign empty = write_address == 8'd0 && rows_written == 7'd0;

  // rows arrive in index order, so the running beat count is r L/2 + b
  always_ff @(posedge clk) begin
    if (rst || credit) begin
      write_address <= 8'd0;
      rows_written <= 7'd0;
      rows_started <= 7'd0;
      rows_read <= 7'd0;
      row_base <= 8'd0;
    end else begin
      if (write_valid) begin
        write_address <= write_address + 8'd1;
      end
      if (write_valid && write_last) begin
        rows_written <= rows_written + 7'd1;
      end
      if (row_start) begin
        rows_started <= rows_started + 7'd1;
        row_base <= row_base + row_beats;
      end
      if (row_read_done) begin
        rows_read <= rows_read + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_address == 8'd0) begin
      chunk_index <= write_index;
    end
  end

  // writes win, a losing read retries
  assign read_grant = read_valid && !write_valid;
  assign tile_enable = write_valid || read_valid;
  assign tile_address = write_valid ? write_address : read_address;

  sram_256x64 u_tile0 (
    .clk   (clk),
    .ce    (tile_enable),
    .we    (write_valid),
    .addr  (tile_address),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  sram_256x64 u_tile1 (
    .clk   (clk),
    .ce    (tile_enable),
    .we    (write_valid),
    .addr  (tile_address),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

  no_write_at_credit: assert property (@(posedge clk) disable iff (rst)
    credit |-> !write_valid);
  no_start_beyond_written: assert property (@(posedge clk) disable iff (rst)
    row_start |-> row_available);

endmodule
