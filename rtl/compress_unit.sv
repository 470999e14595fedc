module compress_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   chunk_log,

  // job beats from the spine
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [5:0]   beat_level,
  input  logic [31:0]  beat_index,
  input  logic [2:0]   beat_slot,
  input  logic [1:0]   beat_number,

  // contexts
  output logic         job_ready,
  input  logic         job_take,
  input  logic [1:0]   take_ctx,
  output logic         job_credit,
  input  logic         leaf_valid,
  input  logic [1:0]   leaf_ctx,
  input  logic [31:0]  leaf_index,
  output logic         release_valid,
  output logic [1:0]   release_ctx,

  // permutation engine
  input  logic         done_valid,
  input  logic [1:0]   done_ctx,
  output logic [1:0]   digest_ctx,
  input  logic [255:0] digest,
  output logic         load_valid,
  output logic [1:0]   load_ctx,
  output logic [7:0]   load_mask,
  output logic         load_start,
  output logic [511:0] load_data,

  // nodes toward the output buffer
  output logic         node_push,
  output logic [255:0] node_digest,
  output logic [5:0]   node_level,
  output logic [31:0]  node_index,
  input  logic         node_full,

  output logic         empty
);

  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_SELECT,
    SERVE_LOOKUP,
    SERVE_ACT,
    SERVE_MATCH
  } serve_state_t;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_LEFT,
    JOB_RIGHT,
    JOB_LAST
  } job_state_t;

  // context state
  logic [3:0]   finishing;
  logic [3:0]   compressing;
  logic [3:0]   sent;
  logic [3:0]   from_job;
  logic [5:0]   level [4];
  logic [31:0]  index [4];

  // pending table, one entry per word 0 to 31
  logic [31:0]  entry_valid;
  logic [9:0]   entry_tag [32];

  // job gather and queue
  logic [255:0] gather;
  logic         job_open;
  logic         write_pending;
  logic [5:0]   write_address;
  logic [2:0]   arrival_slot;
  logic [5:0]   arrival_level;
  logic [31:0]  arrival_index;
  logic [2:0]   queue_slot [8];
  logic [5:0]   queue_level [8];
  logic [31:0]  queue_index [8];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic         queue_push;

  // job reads
  job_state_t   job_state;
  logic [1:0]   job_ctx;
  logic [3:0]   job_select;
  logic         job_start;
  logic [2:0]   job_slot;
  logic [5:0]   job_level;
  logic [31:0]  job_index;
  logic         left_arrives;
  logic         job_read;

  // node service
  serve_state_t serve_state;
  logic [1:0]   serve_turn;
  logic [1:0]   serve_ctx;
  logic [3:0]   serve_select;
  logic         match_start;
  logic [3:0]   leaf_select;
  logic [3:0]   done_select;
  logic [5:0]   serve_level;
  logic [31:0]  serve_index;
  logic         serve_sent;
  logic         serve_top;
  logic [4:0]   serve_word;
  logic [31:0]  serve_word_select;
  logic [9:0]   word_tag;
  logic [9:0]   serve_tag;
  logic         word_valid;
  logic         word_match;
  logic [1:0]   pick_ctx;
  logic         pick_valid;
  logic [1:0]   candidate;
  logic [4:0]   next_word [4];
  logic [9:0]   next_tag [4];
  logic [3:0]   next_top;
  logic [9:0]   tag_difference;
  logic [3:0]   order [4];
  logic [3:0]   ahead [4];
  logic [3:0]   deferred;
  logic         act;
  logic         act_room;
  logic         act_store;
  logic         act_read;
  logic         act_blocked;
  logic         act_release;

  // pending memory port
  logic         pending_enable;
  logic         pending_write;
  logic [5:0]   pending_address;
  logic [255:0] pending_wdata;
  logic [255:0] pending_rdata;

  // two job beats make one word
  always_ff @(posedge clk) begin
    if (beat_valid && beat_number[0]) begin
      gather[255:128] <= beat_data;
    end
    if (beat_valid && !beat_number[0]) begin
      gather[127:0] <= beat_data;
    end
    if (beat_valid) begin
      write_address <= {2'b10, beat_slot, beat_number[1]};
    end
    if (beat_valid && beat_number == 2'd3) begin
      arrival_slot <= beat_slot;
      arrival_level <= beat_level;
      arrival_index <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      job_open <= 1'b0;
    end else begin
      write_pending <= beat_valid && beat_number[0];
      if (beat_valid) begin
        job_open <= 1'b1;
      end else if (queue_push) begin
        job_open <= 1'b0;
      end
    end
  end

  // a job is queued once its second word is written
  assign queue_push = write_pending && write_address[0];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= arrival_slot;
      queue_level[queue_tail] <= arrival_level;
      queue_index[queue_tail] <= arrival_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (job_take) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(job_take);
    end
  end

  // job reads of the left and then the right word, at the lowest priority
  assign job_ready = job_state == JOB_IDLE && queue_count != 4'd0;
  assign job_read = (job_state == JOB_LEFT || job_state == JOB_RIGHT) && !write_pending && !act_store && !act_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      left_arrives <= 1'b0;
    end else begin
      left_arrives <= job_state == JOB_LEFT && job_read;
      case (job_state)
        JOB_IDLE: begin
          if (job_take) begin
            job_state <= JOB_LEFT;
          end
        end
        JOB_LEFT: begin
          if (job_read) begin
            job_state <= JOB_RIGHT;
          end
        end
        JOB_RIGHT: begin
          if (job_read) begin
            job_state <= JOB_LAST;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_ctx <= take_ctx;
      job_select <= 4'd1 << take_ctx;
      job_slot <= queue_slot[queue_head];
      job_level <= queue_level[queue_head];
      job_index <= queue_index[queue_head];
    end
  end

  assign job_credit = job_start;

  // word, pair tag and top flag of each context's node in the next cycle; a leaf is below S
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (leaf_select[c]) begin
        next_word[c] = {3'd0, leaf_index[2:1]};
        next_tag[c] = leaf_index[12:3];
        next_top[c] = 1'b0;
      end else begin
        next_word[c] = {level[c][2:0], index[c][2:1]};
        next_tag[c] = index[c][12:3];
        next_top[c] = from_job[c] || level[c] == {3'd0, chunk_log};
      end
    end
  end

  // order[d][c]: the node of context d is of an older pair at the word of context c
  always_comb begin
    order = '{default: 4'd0};
    tag_difference = 10'd0;
    for (int c = 0; c < 3; c++) begin
      for (int d = c + 1; d < 4; d++) begin
        tag_difference = next_tag[c] - next_tag[d];
        if (!next_top[c] && !next_top[d] && next_word[c] == next_word[d] && tag_difference != 10'd0) begin
          order[c][d] = tag_difference[9];
          order[d][c] = !tag_difference[9];
        end
      end
    end
  end

  // The order is registered to keep the tag comparison off the service path. It lags a node that a
  // match or a job loads by a cycle, while that context compresses and is not finishing.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          ahead[d][c] <= order[d][c];
        end
      end
    end
  end

  // A finishing node is deferred while a node of an older pair at its word is finishing, so that a
  // word is offered to its pairs in age order whatever the order in which they finished or stalled.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      deferred[c] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          deferred[c] = deferred[c] | (finishing[d] & ahead[d][c]);
        end
      end
    end
  end

  // next finishing context that is not deferred, round robin
  always_comb begin
    pick_ctx = 2'd0;
    pick_valid = 1'b0;
    candidate = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      candidate = serve_turn + 2'(k);
      if (finishing[candidate] && !deferred[candidate]) begin
        pick_ctx = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  // node service in four steps: pick a context, take its digest and tags, look up its word, act
  always_ff @(posedge clk) begin
    if (rst) begin
      serve_state <= SERVE_IDLE;
      serve_turn <= 2'd0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (pick_valid) begin
            serve_turn <= pick_ctx + 2'd1;
            serve_state <= SERVE_SELECT;
          end
        end
        SERVE_SELECT: begin
          serve_state <= SERVE_LOOKUP;
        end
        SERVE_LOOKUP: begin
          serve_state <= SERVE_ACT;
        end
        SERVE_ACT: begin
          if (act_read) begin
            serve_state <= SERVE_MATCH;
          end else if (act_blocked) begin
            serve_state <= SERVE_ACT;
          end else begin
            serve_state <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (serve_state == SERVE_IDLE) begin
      serve_ctx <= pick_ctx;
      serve_select <= 4'd1 << pick_ctx;
    end
    if (serve_state == SERVE_SELECT) begin
      node_digest <= digest;
      serve_level <= level[serve_ctx];
      serve_index <= index[serve_ctx];
      serve_sent <= sent[serve_ctx];
      serve_top <= from_job[serve_ctx] || level[serve_ctx] == {3'd0, chunk_log};
      serve_word <= {level[serve_ctx][2:0], index[serve_ctx][2:1]};
      serve_word_select <= 32'd1 << {level[serve_ctx][2:0], index[serve_ctx][2:1]};
      serve_tag <= index[serve_ctx][12:3];
    end
    if (serve_state == SERVE_LOOKUP) begin
      word_valid <= |(entry_valid & serve_word_select);
      word_match <= word_tag == serve_tag;
    end
  end

  // the word's tag by a one-hot select, which keeps the fan-out of the word address low
  always_comb begin
    word_tag = 10'd0;
    for (int w = 0; w < 32; w++) begin
      word_tag = word_tag | (serve_word_select[w] ? entry_tag[w] : 10'd0);
    end
  end

  assign digest_ctx = serve_ctx;

  // the node goes out first, and a waiting context has sent it already
  assign act = serve_state == SERVE_ACT;
  assign act_room = serve_sent || !node_full;

  // A job's word write takes the memory for a cycle. The node then waits in its act step, unsent,
  // so that it goes out with its store or read; sent alone, another context could take its word first.
  assign act_blocked = act && act_room && !serve_top && write_pending;
  assign act_store = act && act_room && !serve_top && !write_pending && !word_valid;
  assign act_read = act && act_room && !serve_top && !write_pending && word_valid && word_match;
  assign act_release = act && act_room && (serve_top || act_store);

  assign node_push = act && !serve_sent && !node_full && !act_blocked;
  assign node_level = serve_level;
  assign node_index = serve_index;

  assign release_valid = act_release;
  assign release_ctx = serve_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 32'd0;
    end else if (act_store) begin
      entry_valid[serve_word] <= 1'b1;
    end else if (act_read) begin
      entry_valid[serve_word] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act_store) begin
      entry_tag[serve_word] <= serve_tag;
    end
  end

  // context bookkeeping, by one-hot selects
  assign leaf_select = leaf_valid ? 4'd1 << leaf_ctx : 4'd0;
  assign done_select = done_valid ? 4'd1 << done_ctx : 4'd0;
  assign match_start = serve_state == SERVE_MATCH;
  assign job_start = job_state == JOB_LAST;

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 4'd0;
      compressing <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (leaf_select[c] || done_select[c] && compressing[c]) begin
          finishing[c] <= 1'b1;
        end else if (serve_select[c] && (act_release || act_read)) begin
          finishing[c] <= 1'b0;
        end
        if (done_select[c]) begin
          compressing[c] <= 1'b0;
        end else if (serve_select[c] && match_start || job_select[c] && job_start) begin
          compressing[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (leaf_select[c]) begin
        level[c] <= 6'd0;
        index[c] <= leaf_index;
        from_job[c] <= 1'b0;
        sent[c] <= 1'b0;
      end else if (serve_select[c] && match_start) begin
        level[c] <= serve_level + 6'd1;
        index[c] <= {1'b0, serve_index[31:1]};
        from_job[c] <= 1'b0;
        sent[c] <= 1'b0;
      end else if (job_select[c] && job_start) begin
        level[c] <= job_level;
        index[c] <= job_index;
        from_job[c] <= 1'b1;
        sent[c] <= 1'b0;
      end else if (serve_select[c] && node_push) begin
        sent[c] <= 1'b1;
      end
    end
  end

  // pending memory: job writes, then node stores and sibling reads, then job reads
  assign pending_enable = write_pending || act_store || act_read || job_read;
  assign pending_write = write_pending || act_store;
  assign pending_wdata = write_pending ? gather : node_digest;

  always_comb begin
    if (write_pending) begin
      pending_address = write_address;
    end else if (act_store || act_read) begin
      pending_address = {1'b0, serve_word};
    end else begin
      pending_address = {2'b10, job_slot, job_state == JOB_RIGHT};
    end
  end

  sram_64x256 u_pending (
    .clk   (clk),
    .ce    (pending_enable),
    .we    (pending_write),
    .addr  (pending_address),
    .wdata (pending_wdata),
    .rdata (pending_rdata)
  );

  // the matched pair goes in one load, a job's words one half at a time
  assign load_valid = match_start || left_arrives || job_start;
  assign load_ctx = match_start ? serve_ctx : job_ctx;
  assign load_start = match_start || job_start;

  always_comb begin
    if (match_start) begin
      load_mask = 8'hff;
    end else if (left_arrives) begin
      load_mask = 8'h0f;
    end else begin
      load_mask = 8'hf0;
    end
  end

  assign load_data[255:0] = match_start && !serve_index[0] ? node_digest : pending_rdata;
  assign load_data[511:256] = match_start && serve_index[0] ? node_digest : pending_rdata;

  // nothing stored here, while a context in use shows in the leaf sponge
  assign empty = entry_valid == 32'd0 && queue_count == 4'd0 && !job_open;

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // address map of the pending memory
  node_store_map: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    act_store |-> !pending_address[5] && serve_level < {3'd0, chunk_log});
  sibling_read_map: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    act_read |-> !pending_address[5] && serve_level < {3'd0, chunk_log});
  job_word_map: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    write_pending || job_read |-> pending_address[5:4] == 2'b10);

  // a waiting context holds a younger pair than the word's owner, whose sibling is older and in progress
  wait_on_older_pair: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    act && act_room && !serve_top && !write_pending && word_valid && !word_match
    |-> 10'(serve_tag - entry_tag[serve_word]) < 10'd512);

  // the pairs at a word span less than half the tag space, so the deferrals have no cycle
  pick_when_finishing: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    finishing != 4'd0 |-> pick_valid);

  no_queue_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    queue_push |-> queue_count < 4'd8);
  one_load_source: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0({match_start, left_arrives, job_start}));

endmodule
