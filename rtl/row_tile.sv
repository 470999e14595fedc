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
  output logic         row_slot,
  input  logic         row_read_done,
  input  logic         row_read_slot,

  output logic         credit,
  output logic         empty
);

  logic        two_slots;
  logic [6:0]  last_row;
  logic [7:0]  row_beats;

  // write side
  logic [7:0]  write_address;
  logic        write_slot;
  logic [6:0]  write_rows;
  logic        write_chunk_end;

  // start side
  logic [7:0]  rows_waiting;
  logic [6:0]  start_rows;
  logic        start_chunk_end;
  logic [31:0] chunk_index [2];

  // read side
  logic [6:0]  rows_read [2];
  logic [1:0]  read_complete;
  logic        release_slot;
  logic        release_read;
  logic [1:0]  occupied;
  logic        restart;

  logic        tile_enable;
  logic [7:0]  tile_address;

  assign last_row = (7'd1 << chunk_log) - 7'd1;
  assign row_beats = {1'b0, row_quads, 1'b0} + 8'd2;

  // two chunks share the tile when both fit in its 256 words
  always_ff @(posedge clk) begin
    two_slots <= {1'b0, row_quads} + 7'd1 <= 7'd64 >> chunk_log;
  end

  // slots fill in ring order, from slot 0 again whenever the tile is empty
  assign empty = occupied == 2'b00;
  assign restart = empty && !write_valid;

  // rows of one chunk arrive in index order, so the running beat count is r L/2 + b within the slot
  assign write_chunk_end = write_last && write_rows == last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 8'd0;
      write_slot <= 1'b0;
      write_rows <= 7'd0;
    end else if (restart) begin
      write_address <= 8'd0;
      write_slot <= 1'b0;
    end else if (write_valid) begin
      write_address <= write_chunk_end && (write_slot || !two_slots) ? 8'd0 : write_address + 8'd1;
      if (write_last) begin
        write_rows <= write_chunk_end ? 7'd0 : write_rows + 7'd1;
      end
      if (write_chunk_end) begin
        write_slot <= two_slots && !write_slot;
      end
    end
  end

  // each beat of a chunk's first row carries the chunk's base index
  always_ff @(posedge clk) begin
    if (write_valid && write_rows == 7'd0) begin
      chunk_index[write_slot] <= write_index;
    end
  end

  // rows start in arrival order across the slots
  assign start_chunk_end = start_rows == last_row;
  assign row_available = rows_waiting != 8'd0;
  assign row_index = chunk_index[row_slot] | {25'd0, start_rows};

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_waiting <= 8'd0;
      start_rows <= 7'd0;
      row_slot <= 1'b0;
      row_base <= 8'd0;
    end else begin
      rows_waiting <= rows_waiting + 8'(write_valid && write_last) - 8'(row_start);
      if (restart) begin
        row_slot <= 1'b0;
        row_base <= 8'd0;
      end else if (row_start) begin
        row_base <= start_chunk_end && (row_slot || !two_slots) ? 8'd0 : row_base + row_beats;
        start_rows <= start_chunk_end ? 7'd0 : start_rows + 7'd1;
        if (start_chunk_end) begin
          row_slot <= two_slots && !row_slot;
        end
      end
    end
  end

  // rows of two chunks can finish reading out of order, so reads are counted per slot, and a slot read out
  // early holds its credit until the older slot's has gone, since the next chunk is written into the older slot
  assign release_read = row_read_done && row_read_slot == release_slot;
  assign credit = release_read && rows_read[release_slot] == last_row || read_complete[release_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_read[0] <= 7'd0;
      rows_read[1] <= 7'd0;
      read_complete <= 2'b00;
      release_slot <= 1'b0;
      occupied <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (credit && release_slot == 1'(s)) begin
          rows_read[s] <= 7'd0;
          read_complete[s] <= 1'b0;
        end else if (row_read_done && row_read_slot == 1'(s)) begin
          rows_read[s] <= rows_read[s] == last_row ? 7'd0 : rows_read[s] + 7'd1;
          read_complete[s] <= rows_read[s] == last_row;
        end
      end
      if (restart) begin
        release_slot <= 1'b0;
      end else if (credit) begin
        release_slot <= two_slots && !release_slot;
      end
      if (credit) begin
        occupied[release_slot] <= 1'b0;
      end
      if (write_valid) begin
        occupied[write_slot] <= 1'b1;
      end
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

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_write_into_released_slot: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    credit |-> !(write_valid && write_slot == release_slot));
  no_start_beyond_written: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    row_start |-> row_available);
  no_rows_beyond_slots: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    rows_waiting <= (two_slots ? 8'd2 : 8'd1) << chunk_log);
  read_only_occupied: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    row_read_done |-> occupied[row_read_slot]);

endmodule
