module row_distributor (
  input  logic         clk_core,
  input  logic         reset,

  input  logic [4:0]   cfg_leaves_log,
  input  logic [2:0]   cfg_chunk_log,
  input  logic [5:0]   cfg_row_quads,
  input  logic         start,

  // row stream
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic [31:0]  row_index,
  input  logic         row_last,

  // constant writes
  input  logic         const_valid,
  input  logic [6:0]   const_address,
  input  logic [63:0]  const_data,

  // compression jobs
  input  logic         job_valid,
  input  logic [4:0]   job_level,
  input  logic [12:0]  job_index,
  input  logic [255:0] job_left,
  input  logic [255:0] job_right,
  output logic         job_take,

  input  logic [13:0]  chunk_oldest,
  input  logic [5:0]   credit_tile,
  input  logic [5:0]   credit_job,

  // eastward bus
  output logic         bus_valid,
  output logic [2:0]   bus_dest,
  output logic [1:0]   bus_kind,
  output logic [127:0] bus_data,
  output logic [19:0]  bus_index,
  output logic [4:0]   bus_level,
  output logic [2:0]   bus_slot,
  output logic [1:0]   bus_beat,
  output logic         bus_last,

  output logic         err_row_order,
  output logic         err_row_length
);

  // row intake
  logic [1:0][160:0] row_entry;
  logic              row_write;
  logic              row_read;
  logic [1:0]        row_count;
  logic [1:0]        row_count_next;
  logic              row_push;
  logic              row_pop;
  logic [22:0]       beats_left;
  logic [22:0]       beats_pending;
  logic              none_pending;
  logic              one_pending;
  logic              row_push_late;
  logic              more_beats;
  logic              head_valid;
  logic [127:0]      head_data;
  logic [31:0]       head_index;
  logic              head_last;

  // framing
  logic [6:0]        beat;
  logic [6:0]        last_beat;
  logic              row_end;
  logic [19:0]       row;
  logic [5:0]        row_in_chunk;
  logic [5:0]        chunk_last_row;
  logic              chunk_start;
  logic [13:0]       chunk_count;
  logic              window_open;
  logic [2:0]        chunk_core;
  logic [2:0]        row_core;
  logic              two_slots;
  logic [5:0][1:0]   tile_credit;
  logic [5:0]        tile_taken;
  logic              chunk_tile_free;
  logic              row_send;

  // jobs
  logic [5:0][3:0]   job_credit;
  logic [5:0][2:0]   job_slot_next;
  logic [5:0]        has_credit;
  logic [5:0]        job_sent;
  logic [2:0]        last_job_core;
  logic [2:0]        chosen_core;
  logic [2:0]        chosen_slot;
  logic              job_start;
  logic              job_active;
  logic [1:0]        job_beat;
  logic [2:0]        job_core;
  logic [2:0]        job_slot;
  logic [1:0]        beat_number;
  logic [127:0]      job_word;

  // beats_left lags the port by a cycle, so that no carry chain starts at row_valid
  assign row_push = row_valid && row_ready;
  assign row_count_next = row_count + 2'(row_push) - 2'(row_pop);
  assign beats_pending = beats_left - 23'(row_push_late);
  assign none_pending = beats_left == 23'd0 || (beats_left == 23'd1 && row_push_late);
  assign one_pending = beats_left == (row_push_late ? 23'd2 : 23'd1);
  assign more_beats = start || (!none_pending && !(one_pending && row_push));

  // row_ready is registered, with room for the beat that may arrive while it is high
  always_ff @(posedge clk_core) begin
    if (reset) begin
      row_ready <= 1'b0;
      row_count <= 2'd0;
      row_write <= 1'b0;
      row_read <= 1'b0;
      beats_left <= '0;
      row_push_late <= 1'b0;
    end else begin
      row_ready <= more_beats && row_count_next != 2'd2;
      row_count <= row_count_next;
      row_write <= row_write ^ row_push;
      row_read <= row_read ^ row_pop;
      row_push_late <= row_push;
      if (start) begin
        beats_left <= 23'(7'(cfg_row_quads) + 7'd1) << (cfg_leaves_log + 5'd1);
      end else begin
        beats_left <= beats_pending;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (row_push) begin
      row_entry[row_write] <= {row_last, row_index, row_data};
    end
  end

  assign head_valid = row_count != 2'd0;
  assign head_last = row_entry[row_read][160];
  assign head_index = row_entry[row_read][159:128];
  assign head_data = row_entry[row_read][127:0];

  // chunk c goes to core c mod 6 while the core has a tile credit and c < c_old + 16
  assign last_beat = {cfg_row_quads, 1'b1};
  assign chunk_last_row = 6'((7'd1 << cfg_chunk_log) - 7'd1);
  assign row_end = beat == last_beat;
  assign chunk_start = beat == 7'd0 && row_in_chunk == 6'd0;
  assign row_send = head_valid && !const_valid && !job_start && !job_active
                    && (!chunk_start || (chunk_tile_free && window_open));
  assign row_pop = row_send;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      beat <= '0;
      row <= '0;
      row_in_chunk <= '0;
      chunk_count <= '0;
      chunk_core <= '0;
      row_core <= '0;
      window_open <= 1'b0;
      err_row_order <= 1'b0;
      err_row_length <= 1'b0;
    end else begin
      window_open <= chunk_count - chunk_oldest < 14'd16;
      err_row_order <= row_send && beat == 7'd0 && head_index != {12'd0, row};
      err_row_length <= row_send && head_last != row_end;
      if (start) begin
        beat <= '0;
        row <= '0;
        row_in_chunk <= '0;
        chunk_count <= '0;
        chunk_core <= '0;
      end else if (row_send) begin
        beat <= row_end ? 7'd0 : beat + 7'd1;
        if (row_end) begin
          row <= row + 20'd1;
          row_in_chunk <= row_in_chunk == chunk_last_row ? 6'd0 : row_in_chunk + 6'd1;
        end
        if (chunk_start) begin
          chunk_count <= chunk_count + 14'd1;
          chunk_core <= chunk_core == 3'd5 ? 3'd0 : chunk_core + 3'd1;
          row_core <= chunk_core;
        end
      end
    end
  end

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // tile credits, one per slot, two where two chunks fit in the 256 words
  assign two_slots = 7'(cfg_row_quads) + 7'd1 <= 7'd64 >> cfg_chunk_log;

  for (genvar core = 0; core < 6; core++) begin : g_tile
    assign tile_taken[core] = row_send && chunk_start && chunk_core == 3'(core);

    tile_credit_bound: assert property (@(posedge clk_core) disable iff (reset || !reset_seen)
      credit_tile[core] && !tile_taken[core] |-> tile_credit[core] < (two_slots ? 2'd2 : 2'd1));
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      tile_credit <= '0;
    end else begin
      for (int core = 0; core < 6; core++) begin
        if (start) begin
          tile_credit[core] <= two_slots ? 2'd2 : 2'd1;
        end else if (credit_tile[core] && !tile_taken[core]) begin
          tile_credit[core] <= tile_credit[core] + 2'd1;
        end else if (tile_taken[core] && !credit_tile[core]) begin
          tile_credit[core] <= tile_credit[core] - 2'd1;
        end
      end
    end
  end

  // job credits, eight per core, next core in round-robin order
  always_comb begin
    chosen_core = last_job_core;
    for (int offset = 5; offset >= 1; offset--) begin
      for (int core = 0; core < 6; core++) begin
        if (has_credit[core] && (int'(last_job_core) + offset) % 6 == core) begin
          chosen_core = 3'(core);
        end
      end
    end
  end

  always_comb begin
    chunk_tile_free = 1'b0;
    chosen_slot = '0;
    for (int core = 0; core < 6; core++) begin
      chunk_tile_free = chunk_tile_free | (tile_credit[core] != 2'd0 && chunk_core == 3'(core));
      chosen_slot = chosen_slot | (job_slot_next[core] & {3{chosen_core == 3'(core)}});
    end
  end

  for (genvar core = 0; core < 6; core++) begin : g_credit
    assign has_credit[core] = job_credit[core] != 4'd0;
    assign job_sent[core] = job_start && chosen_core == 3'(core);
  end

  assign job_start = job_valid && !job_active && !const_valid && |has_credit;
  assign job_take = job_active && job_beat == 2'd3;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      job_active <= 1'b0;
      job_beat <= '0;
      last_job_core <= 3'd5;
      for (int core = 0; core < 6; core++) begin
        job_credit[core] <= 4'd8;
        job_slot_next[core] <= 3'd0;
      end
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        job_beat <= 2'd1;
        last_job_core <= chosen_core;
      end else if (job_active) begin
        job_active <= job_beat != 2'd3;
        job_beat <= job_beat + 2'd1;
      end
      for (int core = 0; core < 6; core++) begin
        if (credit_job[core] && !job_sent[core]) begin
          job_credit[core] <= job_credit[core] + 4'd1;
        end else if (job_sent[core] && !credit_job[core]) begin
          job_credit[core] <= job_credit[core] - 4'd1;
        end
        if (job_sent[core]) begin
          job_slot_next[core] <= job_slot_next[core] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (job_start) begin
      job_core <= chosen_core;
      job_slot <= chosen_slot;
    end
  end

  assign beat_number = job_active ? job_beat : 2'd0;

  always_comb begin
    case (beat_number)
      2'd0: job_word = job_left[127:0];
      2'd1: job_word = job_left[255:128];
      2'd2: job_word = job_right[127:0];
      default: job_word = job_right[255:128];
    endcase
  end

  // bus: constant writes, then job beats, then row beats
  assign bus_valid = const_valid || job_start || job_active || row_send;

  always_comb begin
    if (const_valid) begin
      bus_dest = 3'd7;
      bus_kind = 2'd2;
      bus_data[63:0] = const_data;
      bus_index = {13'd0, const_address};
    end else if (job_start || job_active) begin
      bus_dest = job_active ? job_core : chosen_core;
      bus_kind = 2'd1;
      bus_data[63:0] = job_word[63:0];
      bus_index = {7'd0, job_index};
    end else begin
      bus_dest = chunk_start ? chunk_core : row_core;
      bus_kind = 2'd0;
      bus_data[63:0] = head_data[63:0];
      bus_index = row;
    end
  end

  assign bus_data[127:64] = job_start || job_active ? job_word[127:64] : head_data[127:64];
  assign bus_level = job_level;
  assign bus_slot = job_active ? job_slot : chosen_slot;
  assign bus_beat = beat_number;
  assign bus_last = row_end;

  no_constant_inside_job: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) const_valid |-> !job_active);
  no_tile_credit_at_start: assert property (@(posedge clk_core) disable iff (reset || !reset_seen)
    start |-> credit_tile == '0);
  job_credit_kept: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) job_start |-> |(job_sent & has_credit));

endmodule
