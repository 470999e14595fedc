module compress_unit_props (
  input logic         clk,
  input logic         rst,
  input logic [2:0]   chunk_log,

  input logic         beat_valid,
  input logic [2:0]   beat_slot,
  input logic [1:0]   beat_number,
  input logic         job_ready,
  input logic         job_take,
  input logic [1:0]   take_ctx,
  input logic         job_credit,
  input logic         leaf_valid,
  input logic [1:0]   leaf_ctx,
  input logic [31:0]  leaf_index,
  input logic         release_valid,
  input logic [1:0]   release_ctx,
  input logic         done_valid,
  input logic [1:0]   done_ctx,
  input logic         node_push,

  input logic [3:0]   finishing,
  input logic [3:0]   compressing,
  input logic [3:0]   sent,
  input logic [3:0]   from_job,
  input logic [5:0]   level [4],
  input logic [31:0]  index [4],
  input logic [31:0]  entry_valid,
  input logic [9:0]   entry_tag [32],
  input logic         write_pending,
  input logic         job_start,
  input logic [2:0]   job_slot,
  input logic [1:0]   job_state,
  input logic [1:0]   job_ctx,
  input logic [3:0]   job_select,
  input logic [2:0]   serve_state,
  input logic [1:0]   serve_ctx,
  input logic [3:0]   serve_select,
  input logic [31:0]  serve_index,
  input logic         serve_sent,
  input logic         serve_top,
  input logic [4:0]   serve_word,
  input logic [31:0]  serve_word_select,
  input logic [9:0]   serve_tag,
  input logic         word_valid,
  input logic         word_match,
  input logic         act,
  input logic         act_room,
  input logic         act_store,
  input logic         act_read,
  input logic         act_release,
  input logic         match_start,
  input logic         pick_valid,
  input logic [1:0]   pick_ctx,
  input logic [3:0]   ahead [4]
);

  localparam logic [2:0] SELECT = 3'd1;
  localparam logic [2:0] LOOKUP = 3'd2;
  localparam logic [2:0] ACT = 3'd3;
  localparam logic [2:0] MATCH = 3'd4;

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // word and pair tag of the node that each context holds
  logic [4:0] context_word [4];
  logic [9:0] context_tag [4];
  logic [3:0] context_top;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      context_word[c] = {level[c][2:0], index[c][2:1]};
      context_tag[c] = index[c][12:3];
      context_top[c] = from_job[c] || level[c] == {3'd0, chunk_log};
    end
  end

  // reset and settings
  logic [2:0] chunk_log_held;

  always_ff @(posedge clk) begin
    chunk_log_held <= chunk_log;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assume (chunk_log == chunk_log_held);
    end
    assume (chunk_log >= 3'd1 && chunk_log <= 3'd6);
  end

  // job beats: four in consecutive cycles for one free slot, at most eight jobs outstanding
  logic [1:0] next_beat;
  logic [2:0] open_slot;
  logic [7:0] slot_used;
  logic [3:0] jobs_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_beat <= 2'd0;
      slot_used <= 8'd0;
      jobs_outstanding <= 4'd0;
    end else begin
      if (beat_valid) begin
        next_beat <= beat_number + 2'd1;
      end
      if (beat_valid && beat_number == 2'd0) begin
        open_slot <= beat_slot;
      end
      for (int s = 0; s < 8; s++) begin
        if (beat_valid && beat_number == 2'd0 && beat_slot == 3'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (job_start && job_slot == 3'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end
      jobs_outstanding <= jobs_outstanding + 4'(beat_valid && beat_number == 2'd0) - 4'(job_credit);
    end
  end

  always_comb begin
    if (!rst && next_beat != 2'd0) begin
      assume (beat_valid && beat_number == next_beat && beat_slot == open_slot);
    end
    if (!rst && next_beat == 2'd0 && beat_valid) begin
      assume (beat_number == 2'd0 && !slot_used[beat_slot] && jobs_outstanding < 4'd8);
    end
  end

  // leaves of this core only: chunk c goes to core c mod 6
  logic [2:0] core;

  always_ff @(posedge clk) begin
    core <= core;
  end

  always_comb begin
    assume (core < 3'd6);
    if (leaf_valid) begin
      assume ((leaf_index >> chunk_log) % 32'd6 == 32'(core));
    end
  end

  // contexts: a free one takes a stored job first, else the next row; a row's leaf arrives once
  logic       row_start;
  logic [1:0] row_ctx;
  logic [3:0] busy;
  logic [3:0] row_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd0;
      row_mode <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (job_take && take_ctx == 2'(c) || row_start && row_ctx == 2'(c)) begin
          busy[c] <= 1'b1;
        end else if (release_valid && release_ctx == 2'(c)) begin
          busy[c] <= 1'b0;
        end
        if (row_start && row_ctx == 2'(c)) begin
          row_mode[c] <= 1'b1;
        end else if (leaf_valid && leaf_ctx == 2'(c)) begin
          row_mode[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (rst) begin
      assume (!row_start && !job_take && !leaf_valid && !done_valid);
    end
    if (row_start) begin
      assume (!job_ready && !busy[row_ctx]);
    end
    if (job_take) begin
      assume (job_ready && !busy[take_ctx]);
    end
    if (leaf_valid) begin
      assume (row_mode[leaf_ctx]);
    end
    if (done_valid) begin
      assume (row_mode[done_ctx] || compressing[done_ctx]);
    end
  end

  logic lookup;

  assign lookup = act && act_room && !serve_top && !write_pending;

`ifdef CREDIT
  // a job credit answers a job whose beats have arrived
  always_ff @(posedge clk) begin
    if (!rst && !first) begin
      credit_for_job: assert (!job_credit || jobs_outstanding != 4'd0);
    end
  end
`endif

`ifdef ORDER
  // the lookup of a node that has gone out is not overtaken by another lookup of its word
  logic [3:0] owed;
  logic       overtaken;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (node_push && !serve_top && !lookup && serve_ctx == 2'(c)) begin
          owed[c] <= 1'b1;
        end else if (lookup && serve_ctx == 2'(c)) begin
          owed[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    overtaken = 1'b0;
    for (int c = 0; c < 4; c++) begin
      overtaken = overtaken | (lookup && owed[c] && serve_ctx != 2'(c) && context_word[c] == serve_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !first) begin
      lookup_in_node_order: assert (!overtaken);
    end
  end
`endif

  // a wait is on an older pair: the unit's own assertion, which the reader does not take in its concurrent form
  logic [3:0] waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (lookup && word_valid && !word_match && serve_ctx == 2'(c)) begin
          waiting[c] <= 1'b1;
        end else if ((act_release || act_read) && serve_ctx == 2'(c)) begin
          waiting[c] <= 1'b0;
        end
      end
    end
  end

`ifdef AGE
  // one word, any of the 32, stands for all of them
  logic [4:0] watched;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  always_ff @(posedge clk) begin
    if (!rst && !first && lookup && word_valid && !word_match && serve_word == watched) begin
      wait_on_older_pair: assert (10'(serve_tag - entry_tag[serve_word]) < 10'd512);
    end
  end

  // premise: the first node of a pair at the word finishes before a node of a younger pair there is picked
  logic       picked_watched;
  logic       served_seen;
  logic [9:0] served_last;
  logic       served_any;
  logic [9:0] served_youngest;

  assign picked_watched = serve_state == 3'd0 && pick_valid && !context_top[pick_ctx]
    && context_word[pick_ctx] == watched;
  assign served_any = served_seen || picked_watched;
  assign served_youngest = picked_watched && (!served_seen || context_tag[pick_ctx] > served_last)
    ? context_tag[pick_ctx] : served_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      served_seen <= 1'b0;
    end else if (picked_watched) begin
      served_seen <= 1'b1;
      served_last <= served_youngest;
    end
  end

  // a node that finishes, and whether a node of its pair has finished before it
  logic [3:0] finish_event;
  logic [4:0] finish_word [4];
  logic [9:0] finish_tag [4];
  logic [3:0] finish_top;
  logic [3:0] pair_begun;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      finish_event[c] = leaf_valid && leaf_ctx == 2'(c) || done_valid && done_ctx == 2'(c) && compressing[c];
      if (leaf_valid && leaf_ctx == 2'(c)) begin
        finish_word[c] = {3'd0, leaf_index[2:1]};
        finish_tag[c] = leaf_index[12:3];
        finish_top[c] = 1'b0;
      end else begin
        finish_word[c] = context_word[c];
        finish_tag[c] = context_tag[c];
        finish_top[c] = context_top[c];
      end
      pair_begun[c] = entry_valid[watched] && entry_tag[watched] == finish_tag[c];
      for (int x = 0; x < 4; x++) begin
        if (x != c && finishing[x] && !context_top[x] && context_word[x] == watched
            && context_tag[x] == finish_tag[c]) begin
          pair_begun[c] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (leaf_valid) begin
      assume (leaf_index[31:12] == 20'd0);
    end
    for (int c = 0; c < 4; c++) begin
      if (finish_event[c] && !finish_top[c] && finish_word[c] == watched && served_any && !pair_begun[c]) begin
        assume (finish_tag[c] >= served_youngest);
      end
    end
  end

`ifdef REACH
  // the states that the properties are about can be reached under the premise
  logic blocked_beside;
  logic two_pairs;

  // two unsent nodes of different pairs at the word, the case that the deferral orders
  always_comb begin
    two_pairs = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int x = 0; x < 4; x++) begin
        two_pairs = two_pairs | (serve_state == 3'd0 && finishing[c] && finishing[x] && !sent[c] && !sent[x]
          && !context_top[c] && !context_top[x] && context_word[c] == watched && context_word[x] == watched
          && context_tag[c] < context_tag[x]);
      end
    end
  end

  always_comb begin
    blocked_beside = 1'b0;
    for (int c = 0; c < 4; c++) begin
      blocked_beside = blocked_beside | (act && act_room && !serve_top && write_pending && serve_word == watched
        && serve_ctx != 2'(c) && finishing[c] && !context_top[c] && context_word[c] == watched);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !first) begin
      reach_wait: cover (lookup && word_valid && !word_match && serve_word == watched);
      reach_match: cover (act_read && serve_word == watched);
      reach_blocked_beside: cover (blocked_beside);
      reach_two_pairs: cover (two_pairs);
    end
  end
`endif

`ifdef HELPERS
  // proof helpers: the service's copies, the owners of contexts, and the ages at the word
  logic serve_busy;

  assign serve_busy = serve_state == LOOKUP || serve_state == ACT;

  always_ff @(posedge clk) begin
    if (!rst && !first) begin
      serve_code: assert (serve_state <= MATCH);
      if (serve_state >= SELECT) begin
        serve_one_hot: assert (serve_select == 4'd1 << serve_ctx);
      end
      if (serve_state == SELECT || serve_busy) begin
        serve_finishing: assert (finishing[serve_ctx]);
      end
      if (serve_busy) begin
        serve_copy: assert (serve_word == context_word[serve_ctx] && serve_word_select == 32'd1 << serve_word
          && serve_tag == context_tag[serve_ctx]
          && serve_top == context_top[serve_ctx] && serve_sent == sent[serve_ctx] && serve_index == index[serve_ctx]);
      end
      if (serve_state == ACT) begin
        lookup_copy: assert (word_valid == entry_valid[serve_word] && word_match == (entry_tag[serve_word] == serve_tag));
      end
      if (serve_state == MATCH) begin
        match_owner: assert (serve_index[31:12] == 20'd0 && busy[serve_ctx] && !row_mode[serve_ctx]
          && !finishing[serve_ctx] && !compressing[serve_ctx] && !(job_state != 2'd0 && job_ctx == serve_ctx));
      end
      if (job_state != 2'd0) begin
        job_owner: assert (job_select == 4'd1 << job_ctx && busy[job_ctx] && !row_mode[job_ctx]
          && !finishing[job_ctx] && !compressing[job_ctx]);
      end
    end
  end

  logic [3:0] context_owned;
  logic [3:0] row_owned;
  logic [3:0] after_owner;
  logic [3:0] after_served;
  logic       serving_watched;
  logic [3:0] order_held;

  assign serving_watched = (serve_state == SELECT || serve_busy) && !context_top[serve_ctx]
    && context_word[serve_ctx] == watched;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      context_owned[c] = (!(finishing[c] || compressing[c]) || busy[c] && !row_mode[c]
        && !(finishing[c] && compressing[c]) && (from_job[c] || index[c][31:12] == 20'd0))
        && !(compressing[c] && sent[c]) && (!waiting[c] || finishing[c] && sent[c] && !context_top[c]);
      row_owned[c] = !row_mode[c] || busy[c];
      after_owner[c] = !(finishing[c] && !context_top[c] && context_word[c] == watched && entry_valid[watched])
        || context_tag[c] >= entry_tag[watched];
      after_served[c] = !(serving_watched && !entry_valid[watched] && finishing[c] && !context_top[c]
        && context_word[c] == watched) || context_tag[c] >= context_tag[serve_ctx];
      order_held[c] = 1'b1;
      for (int x = 0; x < 4; x++) begin
        if (x != c && finishing[c] && finishing[x] && ahead[x][c] != (!context_top[c]
            && !context_top[x] && context_word[c] == context_word[x] && context_tag[x] < context_tag[c])) begin
          order_held[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !first) begin
      context_owner: assert (&context_owned);
      row_owner: assert (&row_owned);
      waits_after_owner: assert (&after_owner);
      stores_in_age_order: assert (&after_served);
      order_current: assert (&order_held);
      if (entry_valid[watched]) begin
        owner_served: assert (served_seen && entry_tag[watched] <= served_last && !entry_tag[watched][9]);
      end
      if (serving_watched) begin
        serving_served: assert (served_seen && context_tag[serve_ctx] <= served_last);
      end
      if (served_seen) begin
        served_below_wrap: assert (!served_last[9]);
      end
    end
  end
`endif
`endif

endmodule

bind compress_unit compress_unit_props u_props (.*, .job_state(job_state), .serve_state(serve_state));
