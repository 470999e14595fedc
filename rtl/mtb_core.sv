module mtb_core #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_sync,

  // work from the row distributor
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_index,
  input  logic [5:0]   in_level,
  input  logic [2:0]   in_slot,
  input  logic [1:0]   in_beat,
  input  logic         in_last,

  // credits to the row distributor
  output logic         credit_tile,
  output logic         credit_job,

  // nodes toward the arbiter
  output logic         node_valid,
  input  logic         node_ready,
  output logic [255:0] node_data,
  output logic [5:0]   node_level,
  output logic [31:0]  node_index,

  // settings and status
  input  logic [2:0]   cfg_chunk_log,
  input  logic [5:0]   cfg_row_quads,
  output logic         stat_idle,
  output logic         stat_perm_done,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // entry registers
  logic         rst;
  logic         in_valid_q;
  logic [1:0]   in_kind_q;
  logic [127:0] in_data_q;
  logic [31:0]  in_index_q;
  logic [5:0]   in_level_q;
  logic [2:0]   in_slot_q;
  logic [1:0]   in_beat_q;
  logic         in_last_q;
  logic         node_ready_q;
  logic [2:0]   chunk_log;
  logic [5:0]   row_quads;

  // row tile and leaf sponge
  logic         row_write;
  logic         tile_read_valid;
  logic [7:0]   tile_read_address;
  logic         tile_read_grant;
  logic [127:0] tile_read_data;
  logic         row_available;
  logic         row_start;
  logic [7:0]   row_base;
  logic [31:0]  row_index;
  logic         row_slot;
  logic         row_read_done;
  logic         row_read_slot;
  logic         tile_credit;
  logic         tile_empty;
  logic         leaf_load_valid;
  logic [1:0]   leaf_load_ctx;
  logic         leaf_load_first;
  logic [255:0] leaf_load_data;
  logic         leaf_load_grant;
  logic         leaf_valid;
  logic [1:0]   leaf_ctx;
  logic [31:0]  leaf_index;
  logic         leaf_idle;

  // compression unit
  logic         job_beat;
  logic         job_ready;
  logic         job_take;
  logic [1:0]   take_ctx;
  logic         job_credit;
  logic         release_valid;
  logic [1:0]   release_ctx;
  logic         compress_load_valid;
  logic [1:0]   compress_load_ctx;
  logic [7:0]   compress_load_mask;
  logic         compress_load_start;
  logic [511:0] compress_load_data;
  logic         node_push;
  logic [255:0] node_digest;
  logic [5:0]   node_push_level;
  logic [31:0]  node_push_index;
  logic         node_full;
  logic         node_empty;
  logic         compress_empty;

  // permutation engine
  logic         constant_write;
  logic         load_valid_q;
  logic [1:0]   load_ctx_q;
  logic [7:0]   load_mask_q;
  logic [511:0] load_data_q;
  logic         start_valid_q;
  logic         start_compress_q;
  logic         done_valid;
  logic [1:0]   done_ctx;
  logic [1:0]   digest_ctx;
  logic [255:0] digest;
  logic [3:0]   running;
  logic         perm_done;

  always_ff @(posedge clk_core) begin
    rst <= rst_core_sync;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      node_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      node_ready_q <= node_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    in_kind_q <= in_kind;
    in_data_q <= in_data;
    in_index_q <= in_index;
    in_level_q <= in_level;
    in_slot_q <= in_slot;
    in_beat_q <= in_beat;
    in_last_q <= in_last;
    chunk_log <= cfg_chunk_log;
    row_quads <= cfg_row_quads;
  end

  assign row_write = in_valid_q && in_kind_q == 2'd0;
  assign job_beat = in_valid_q && in_kind_q == 2'd1;
  assign constant_write = in_valid_q && in_kind_q == 2'd2;

  row_tile u_row_tile (
    .clk           (clk_core),
    .rst           (rst),
    .chunk_log     (chunk_log),
    .row_quads     (row_quads),
    .write_valid   (row_write),
    .write_data    (in_data_q),
    .write_index   (in_index_q),
    .write_last    (in_last_q),
    .read_valid    (tile_read_valid),
    .read_address  (tile_read_address),
    .read_grant    (tile_read_grant),
    .read_data     (tile_read_data),
    .row_available (row_available),
    .row_start     (row_start),
    .row_base      (row_base),
    .row_index     (row_index),
    .row_slot      (row_slot),
    .row_read_done (row_read_done),
    .row_read_slot (row_read_slot),
    .credit        (tile_credit),
    .empty         (tile_empty)
  );

  leaf_sponge u_leaf_sponge (
    .clk           (clk_core),
    .rst           (rst),
    .row_quads     (row_quads),
    .row_available (row_available),
    .row_start     (row_start),
    .row_base      (row_base),
    .row_index     (row_index),
    .row_slot      (row_slot),
    .read_valid    (tile_read_valid),
    .read_address  (tile_read_address),
    .read_grant    (tile_read_grant),
    .read_data     (tile_read_data),
    .row_read_done (row_read_done),
    .row_read_slot (row_read_slot),
    .job_ready     (job_ready),
    .job_take      (job_take),
    .take_ctx      (take_ctx),
    .release_valid (release_valid),
    .release_ctx   (release_ctx),
    .load_valid    (leaf_load_valid),
    .load_ctx      (leaf_load_ctx),
    .load_first    (leaf_load_first),
    .load_data     (leaf_load_data),
    .load_grant    (leaf_load_grant),
    .done_valid    (done_valid),
    .done_ctx      (done_ctx),
    .leaf_valid    (leaf_valid),
    .leaf_ctx      (leaf_ctx),
    .leaf_index    (leaf_index),
    .idle          (leaf_idle)
  );

  compress_unit u_compress_unit (
    .clk           (clk_core),
    .rst           (rst),
    .chunk_log     (chunk_log),
    .beat_valid    (job_beat),
    .beat_data     (in_data_q),
    .beat_level    (in_level_q),
    .beat_index    (in_index_q),
    .beat_slot     (in_slot_q),
    .beat_number   (in_beat_q),
    .job_ready     (job_ready),
    .job_take      (job_take),
    .take_ctx      (take_ctx),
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
    .load_valid    (compress_load_valid),
    .load_ctx      (compress_load_ctx),
    .load_mask     (compress_load_mask),
    .load_start    (compress_load_start),
    .load_data     (compress_load_data),
    .node_push     (node_push),
    .node_digest   (node_digest),
    .node_level    (node_push_level),
    .node_index    (node_push_index),
    .node_full     (node_full),
    .empty         (compress_empty)
  );

  // the compression unit's loads never wait for the engine's load port, and a leaf load holds until granted
  assign leaf_load_grant = leaf_load_valid && !compress_load_valid;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      start_valid_q <= 1'b0;
    end else begin
      load_valid_q <= compress_load_valid || leaf_load_valid;
      start_valid_q <= compress_load_valid ? compress_load_start : leaf_load_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (compress_load_valid) begin
      load_ctx_q <= compress_load_ctx;
      load_mask_q <= compress_load_mask;
      load_data_q <= compress_load_data;
      start_compress_q <= 1'b1;
    end else begin
      load_ctx_q <= leaf_load_ctx;
      load_mask_q <= leaf_load_first ? 8'hff : 8'h0f;
      load_data_q <= {256'd0, leaf_load_data};
      start_compress_q <= 1'b0;
    end
  end

  perm_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk            (clk_core),
    .rst            (rst),
    .rc_write       (constant_write),
    .rc_addr        (in_index_q[6:0]),
    .rc_data        (in_data_q[63:0]),
    .load_valid     (load_valid_q),
    .load_ctx       (load_ctx_q),
    .load_mask      (load_mask_q),
    .load_data      (load_data_q),
    .start_valid    (start_valid_q),
    .start_ctx      (load_ctx_q),
    .start_compress (start_compress_q),
    .done_valid     (done_valid),
    .done_ctx       (done_ctx),
    .digest_ctx     (digest_ctx),
    .digest         (digest),
    .running        (running),
    .perm_done      (perm_done)
  );

  node_out u_node_out (
    .clk         (clk_core),
    .rst         (rst),
    .push        (node_push),
    .push_digest (node_digest),
    .push_level  (node_push_level),
    .push_index  (node_push_index),
    .full        (node_full),
    .ready       (node_ready_q),
    .node_valid  (node_valid),
    .node_data   (node_data),
    .node_level  (node_level),
    .node_index  (node_index),
    .empty       (node_empty)
  );

  // exit registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      credit_tile <= 1'b0;
      credit_job <= 1'b0;
      stat_idle <= 1'b1;
      stat_perm_done <= 1'b0;
    end else begin
      credit_tile <= tile_credit;
      credit_job <= job_credit;
      stat_idle <= !in_valid_q && leaf_idle && tile_empty && compress_empty && node_empty;
      stat_perm_done <= perm_done;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_load_while_running: assert property (@(posedge clk_core) disable iff (rst || !reset_seen)
    load_valid_q |-> !running[load_ctx_q]);
  no_start_while_running: assert property (@(posedge clk_core) disable iff (rst || !reset_seen)
    start_valid_q |-> !running[load_ctx_q]);

endmodule
