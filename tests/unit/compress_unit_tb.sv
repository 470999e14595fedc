`timescale 1ns/1ps

module compress_unit_tb;

  localparam int TIMEOUT = 3000;
  localparam logic [2:0] CHUNK_LOG = 3'd2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         leaf_valid = 1'b0;
  logic [1:0]   leaf_ctx = 2'd0;
  logic [31:0]  leaf_index = 32'd0;
  logic         done_valid = 1'b0;
  logic [1:0]   done_ctx = 2'd0;
  logic         node_full = 1'b1;
  logic [255:0] digest;

  logic         job_ready;
  logic         job_credit;
  logic         release_valid;
  logic [1:0]   release_ctx;
  logic [1:0]   digest_ctx;
  logic         load_valid;
  logic [1:0]   load_ctx;
  logic [7:0]   load_mask;
  logic         load_start;
  logic [511:0] load_data;
  logic         node_push;
  logic [255:0] node_digest;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         empty;

  always #0.5 clk = !clk;

  compress_unit dut (
    .clk           (clk),
    .rst           (rst),
    .chunk_log     (CHUNK_LOG),
    .beat_valid    (1'b0),
    .beat_data     (128'd0),
    .beat_level    (6'd0),
    .beat_index    (32'd0),
    .beat_slot     (3'd0),
    .beat_number   (2'd0),
    .job_ready     (job_ready),
    .job_take      (1'b0),
    .take_ctx      (2'd0),
    .job_credit    (job_credit),
    .leaf_valid    (leaf_valid),
    .leaf_ctx      (leaf_ctx),
    .leaf_index    (leaf_index),
    .release_valid (release_valid),
    .release_ctx   (release_ctx),
    .done_valid    (done_valid),
    .done_ctx      (done_ctx),
    .digest_ctx    (digest_ctx),
    .digest        (digest),
    .load_valid    (load_valid),
    .load_ctx      (load_ctx),
    .load_mask     (load_mask),
    .load_start    (load_start),
    .load_data     (load_data),
    .node_push     (node_push),
    .node_digest   (node_digest),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_full     (node_full),
    .empty         (empty)
  );

  int passed;
  int failed;
  int cycle;

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  task automatic check(logic condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL in cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [255:0] digest_of(logic [5:0] level, logic [31:0] index);
    return {4{26'h2a5_5a5, level, index}};
  endfunction

  // the node that each context holds, as the engine would have computed it
  logic [5:0]  held_level [4];
  logic [31:0] held_index [4];

  assign digest = digest_of(held_level[digest_ctx], held_index[digest_ctx]);

  function automatic logic [4:0] word_of(logic [5:0] level, logic [31:0] index);
    return {level[2:0], index[2:1]};
  endfunction

  // pending words as the port shows them: a release stores a node below S, a pair load frees its word
  logic       owned [32];
  logic [9:0] owner_tag [32];
  int         pushes;
  int         releases;
  int         pair_loads;
  int         first_of_word;
  int         done_wait [4];

  always @(negedge clk) begin
    logic [4:0] word;
    logic [9:0] tag;

    if (rst) begin
      owned = '{default: 1'b0};
      pushes = 0;
      releases = 0;
      pair_loads = 0;
      first_of_word = -1;
      done_wait = '{default: 0};
    end else begin

      // lookup at the push: a node that finds another pair may only wait on an older one
      if (node_push) begin
        pushes++;
        word = word_of(node_level, node_index);
        tag = node_index[12:3];
        if (node_level == 6'd0 && (node_index == 32'd30 || node_index == 32'd54) && first_of_word < 0) begin
          first_of_word = int'(node_index);
          check(node_index == 32'd30, $sformatf("node (0, %0d) of the younger pair went out first", node_index));
        end
        if (node_level < 6'(CHUNK_LOG) && owned[word] && owner_tag[word] != tag) begin
          check(10'(tag - owner_tag[word]) < 10'd512,
            $sformatf("node (%0d, %0d) waits on word %0d held by younger tag %0d", node_level, node_index, word,
              owner_tag[word]));
        end
      end

      if (release_valid) begin
        releases++;
        if (held_level[release_ctx] < 6'(CHUNK_LOG)) begin
          word = word_of(held_level[release_ctx], held_index[release_ctx]);
          check(!owned[word], $sformatf("word %0d stored while held", word));
          owned[word] = 1'b1;
          owner_tag[word] = held_index[release_ctx][12:3];
        end
      end

      // pair load: left digest low, right high, and the context goes on with the parent
      if (load_valid && load_start && load_mask == 8'hff) begin
        pair_loads++;
        word = word_of(held_level[load_ctx], held_index[load_ctx]);
        check(owned[word] && owner_tag[word] == held_index[load_ctx][12:3],
          $sformatf("pair of (%0d, %0d) loaded without its sibling stored", held_level[load_ctx], held_index[load_ctx]));
        check(load_data == {digest_of(held_level[load_ctx], held_index[load_ctx] | 32'd1),
                            digest_of(held_level[load_ctx], held_index[load_ctx] & ~32'd1)},
          $sformatf("pair of (%0d, %0d) loaded with wrong digests", held_level[load_ctx], held_index[load_ctx]));
        owned[word] = 1'b0;
        held_level[load_ctx] = held_level[load_ctx] + 6'd1;
        held_index[load_ctx] = held_index[load_ctx] >> 1;
        done_wait[load_ctx] = 40;
      end
    end
  end

  // the compression of a loaded pair ends 40 cycles later
  always @(posedge clk) begin
    #0.1;
    done_valid = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (!rst && done_wait[c] == 1) begin
        done_valid = 1'b1;
        done_ctx = 2'(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (done_wait[c] > 0) begin
        done_wait[c]--;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic finish_leaf(logic [1:0] ctx, logic [31:0] index);
    held_level[ctx] = 6'd0;
    held_index[ctx] = index;
    leaf_valid = 1'b1;
    leaf_ctx = ctx;
    leaf_index = index;
    cycles(1);
    leaf_valid = 1'b0;
  endtask

  // Leaves (0, 30) and (0, 54) share level-0 word 3 at S = 2 and finish while node_full holds them,
  // the younger on the context that the round robin reaches first. Their siblings follow once node_full
  // falls, in every phase of the service against the release.
  task automatic shared_word(int offset, bit younger_first);
    rst = 1'b1;
    node_full = 1'b1;
    cycles(4);
    rst = 1'b0;
    cycles(2);

    if (younger_first) begin
      finish_leaf(2'd0, 32'd54);
      cycles(2);
      finish_leaf(2'd1, 32'd30);
    end else begin
      finish_leaf(2'd1, 32'd30);
      cycles(2);
      finish_leaf(2'd0, 32'd54);
    end
    cycles(20 + offset);
    node_full = 1'b0;

    cycles(30);
    finish_leaf(2'd2, 32'd31);
    cycles(30);
    finish_leaf(2'd3, 32'd55);

    for (int t = 0; t < TIMEOUT && releases < 4; t++) begin
      cycles(1);
    end
    cycles(20);

    check(first_of_word == 30, $sformatf("first node out at word 3 was (0, %0d), offset %0d", first_of_word, offset));
    check(pushes == 6, $sformatf("%0d nodes went out, 6 expected", pushes));
    check(pair_loads == 2, $sformatf("%0d pairs loaded, 2 expected", pair_loads));
    check(releases == 4, $sformatf("%0d contexts released, 4 expected", releases));
    check(owned[7] && owner_tag[7] == 10'd1 && owned[5] && owner_tag[5] == 10'd3,
      "parents (1, 15) and (1, 27) not stored at words 7 and 5");
  endtask

  initial begin
    for (int order = 0; order < 2; order++) begin
      for (int offset = 0; offset < 8; offset++) begin
        shared_word(offset, order == 1);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
