module leaf_sponge (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   row_quads,

  // rows from the tile
  input  logic         row_available,
  output logic         row_start,
  input  logic [7:0]   row_base,
  input  logic [31:0]  row_index,
  input  logic         row_slot,
  output logic         read_valid,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  output logic         row_read_done,
  output logic         row_read_slot,

  // merger jobs
  input  logic         job_ready,
  output logic         job_take,
  output logic [1:0]   take_ctx,

  // contexts freed by the compression unit
  input  logic         release_valid,
  input  logic [1:0]   release_ctx,

  // permutation engine
  output logic         load_valid,
  output logic [1:0]   load_ctx,
  output logic         load_first,
  output logic [255:0] load_data,
  input  logic         load_grant,
  input  logic         done_valid,
  input  logic [1:0]   done_ctx,

  // leaf digests ready in their context
  output logic         leaf_valid,
  output logic [1:0]   leaf_ctx,
  output logic [31:0]  leaf_index,

  output logic         idle
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SETUP,
    READ_FIRST,
    READ_SECOND,
    READ_HOLD
  } read_state_t;

  logic [3:0]  busy;
  logic [3:0]  row_mode;
  logic [3:0]  need_chunk;
  logic [3:0]  on_last;
  logic [5:0]  chunk [4];
  logic [7:0]  base [4];
  logic [31:0] index [4];
  logic [3:0]  slot;

  logic [1:0]  free_ctx;
  logic        any_free;
  logic [1:0]  pick_ctx;
  logic        pick_valid;
  logic [1:0]  read_turn;
  logic [1:0]  candidate;

  read_state_t read_state;
  logic [1:0]  read_ctx;
  logic        read_first_chunk;
  logic        read_last_chunk;
  logic        first_arrives;
  logic        second_arrives;

  // lowest free context
  always_comb begin
    free_ctx = 2'd0;
    any_free = 1'b0;
    for (int c = 3; c >= 0; c--) begin
      if (!busy[c]) begin
        free_ctx = 2'(c);
        any_free = 1'b1;
      end
    end
  end

  // a stored job goes ahead of the next row
  assign job_take = any_free && job_ready;
  assign row_start = any_free && !job_ready && row_available;
  assign take_ctx = free_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd0;
    end else begin
      if (job_take || row_start) begin
        busy[free_ctx] <= 1'b1;
      end
      if (release_valid) begin
        busy[release_ctx] <= 1'b0;
      end
    end
  end

  // next context to read, round robin
  always_comb begin
    pick_ctx = 2'd0;
    pick_valid = 1'b0;
    candidate = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      candidate = read_turn + 2'(k);
      if (need_chunk[candidate]) begin
        pick_ctx = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  // leaves whose last permutation is done go to the compression unit
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= done_valid && row_mode[done_ctx] && on_last[done_ctx];
    end
  end

  always_ff @(posedge clk) begin
    leaf_ctx <= done_ctx;
    leaf_index <= index[done_ctx];
  end

  // row and chunk state of each context
  always_ff @(posedge clk) begin
    if (rst) begin
      row_mode <= 4'd0;
      need_chunk <= 4'd0;
    end else begin
      if (row_start) begin
        row_mode[free_ctx] <= 1'b1;
        need_chunk[free_ctx] <= 1'b1;
      end
      if (read_state == READ_IDLE && pick_valid) begin
        need_chunk[pick_ctx] <= 1'b0;
      end
      if (done_valid && row_mode[done_ctx]) begin
        if (on_last[done_ctx]) begin
          row_mode[done_ctx] <= 1'b0;
        end else begin
          need_chunk[done_ctx] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      chunk[free_ctx] <= 6'd0;
      base[free_ctx] <= row_base;
      index[free_ctx] <= row_index;
      slot[free_ctx] <= row_slot;
    end
    if (read_state == READ_SETUP) begin
      chunk[read_ctx] <= chunk[read_ctx] + 6'd1;
      on_last[read_ctx] <= chunk[read_ctx] == row_quads;
    end
  end

  // two beat reads per chunk, then one load
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      read_turn <= 2'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (pick_valid) begin
            read_turn <= pick_ctx + 2'd1;
            read_state <= READ_SETUP;
          end
        end
        READ_SETUP: begin
          read_state <= READ_FIRST;
        end
        READ_FIRST: begin
          if (read_grant) begin
            read_state <= READ_SECOND;
          end
        end
        READ_SECOND: begin
          if (read_grant) begin
            read_state <= READ_HOLD;
          end
        end
        READ_HOLD: begin
          if (load_valid && load_grant) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE) begin
      read_ctx <= pick_ctx;
    end
    if (read_state == READ_SETUP) begin
      read_address <= base[read_ctx] + {1'b0, chunk[read_ctx], 1'b0};
      read_first_chunk <= chunk[read_ctx] == 6'd0;
      read_last_chunk <= chunk[read_ctx] == row_quads;
    end else if (read_grant) begin
      read_address <= read_address + 8'd1;
    end
  end

  assign read_valid = read_state == READ_FIRST || read_state == READ_SECOND;
  assign row_read_slot = slot[read_ctx];
  assign row_read_done = read_state == READ_SECOND && read_grant && read_last_chunk;

  // tile data is valid only in the cycle after its read
  always_ff @(posedge clk) begin
    if (rst) begin
      first_arrives <= 1'b0;
      second_arrives <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      first_arrives <= read_state == READ_FIRST && read_grant;
      second_arrives <= read_state == READ_SECOND && read_grant;
      if (second_arrives) begin
        load_valid <= 1'b1;
      end else if (load_grant) begin
        load_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_arrives) begin
      load_data[127:0] <= read_data;
    end
    if (second_arrives) begin
      load_data[255:128] <= read_data;
    end
  end

  assign load_ctx = read_ctx;
  assign load_first = read_first_chunk;
  assign idle = busy == 4'd0;

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  grant_only_when_asked: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    load_grant |-> load_valid);
  release_only_busy: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    release_valid |-> busy[release_ctx]);

endmodule
