module tree_merger (
  input  logic         clk_core,
  input  logic         reset,

  input  logic [2:0]   cfg_chunk_log,
  input  logic         start,

  // node in the output register
  input  logic         head_valid,
  input  logic         head_candidate,
  input  logic [4:0]   head_level,
  input  logic [19:0]  head_index,
  input  logic [255:0] head_data,
  input  logic         transfer,
  output logic         room,

  // compression jobs
  output logic         job_valid,
  output logic [4:0]   job_level,
  output logic [12:0]  job_index,
  output logic [255:0] job_left,
  output logic [255:0] job_right,
  input  logic         job_take,

  output logic [13:0]  chunk_oldest
);

  // node table
  logic [23:0]        entry_valid;
  logic [23:0][4:0]   entry_level;
  logic [23:0][12:0]  entry_pair;
  logic [23:0][255:0] entry_digest;
  logic [23:0]        match;
  logic [23:0]        free;
  logic               hit;
  logic [255:0]       sibling;
  logic [12:0]        head_pair;
  logic               insert;
  logic               paired;

  // chunk window
  logic [12:0]        oldest_pair;
  logic [7:0]         pair_done;
  logic               chunk_paired;
  logic               advance;

  assign head_pair = head_index[13:1];

  // sibling lookup while the node waits in the output register
  always_comb begin
    sibling = '0;
    for (int entry = 0; entry < 24; entry++) begin
      match[entry] = entry_valid[entry] && entry_level[entry] == head_level && entry_pair[entry] == head_pair;
      sibling = sibling | (entry_digest[entry] & {256{match[entry]}});
    end
  end

  assign hit = |match;

  // first free entry
  always_comb begin
    free = '0;
    for (int entry = 23; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free = 24'(1) << entry;
      end
    end
  end

  assign insert = transfer && head_candidate && !hit;
  assign paired = transfer && head_candidate && hit;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(match & {24{paired}})) | (free & {24{insert}});
    end
  end

  // a free entry is written while a candidate waits, and becomes valid only if the node is transferred
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 24; entry++) begin
      if (head_valid && head_candidate && free[entry]) begin
        entry_level[entry] <= head_level;
        entry_pair[entry] <= head_pair;
        entry_digest[entry] <= head_data;
      end
    end
  end

  // job register, written the same way and read only once a pair sets job_valid
  always_ff @(posedge clk_core) begin
    if (head_valid && head_candidate && !job_valid) begin
      job_level <= head_level + 5'd1;
      job_index <= head_pair;
      job_left <= head_index[0] ? sibling : head_data;
      job_right <= head_index[0] ? head_data : sibling;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (paired) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  // a node enters the output register only while no job waits, so that its own job finds room
  assign room = !job_valid;

  // oldest chunk whose root is not yet paired, advanced a pair at a time
  assign chunk_paired = paired && head_level == 5'(cfg_chunk_log);
  assign advance = pair_done[oldest_pair[2:0]];

  always_ff @(posedge clk_core) begin
    if (reset || start) begin
      oldest_pair <= '0;
      pair_done <= '0;
    end else begin
      if (advance) begin
        pair_done[oldest_pair[2:0]] <= 1'b0;
        oldest_pair <= oldest_pair + 13'd1;
      end
      if (chunk_paired) begin
        pair_done[head_pair[2:0]] <= 1'b1;
      end
    end
  end

  assign chunk_oldest = {oldest_pair, 1'b0};

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  table_never_overflows: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) insert |-> !(&entry_valid));
  one_job_at_a_time: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) paired |-> !job_valid);
  pair_inside_window: assert property (@(posedge clk_core) disable iff (reset || !reset_seen)
    chunk_paired |-> head_pair - oldest_pair < 13'd8);

endmodule
