module corowa_mtb (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // row stream
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic [31:0]  row_index,
  input  logic         row_last,

  // node stream
  output logic         node_valid,
  input  logic         node_ready,
  output logic [255:0] node_data,
  output logic [5:0]   node_level,
  output logic [31:0]  node_index,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic               core_reset_sync;
  logic [8:1]         core_reset_stage;
  logic               core_reset;
  logic               reg_reset_sync;
  logic               reg_reset;
  logic               core_reset_at_reg;
  logic               reg_reset_at_core;
  logic               core_in_reset;
  logic               reg_in_reset;

  // settings and control
  logic [4:0]         leaves_log;
  logic [2:0]         chunk_log;
  logic [5:0]         row_quads;
  logic               start;
  logic               const_valid;
  logic [6:0]         const_address;
  logic [63:0]        const_data;
  logic               err_row_order;
  logic               err_row_length;

  // jobs and window
  logic               job_valid;
  logic [4:0]         job_level;
  logic [12:0]        job_index;
  logic [255:0]       job_left;
  logic [255:0]       job_right;
  logic               job_take;
  logic [13:0]        chunk_oldest;

  // output register toward the merger
  logic               head_candidate;
  logic [4:0]         head_level;
  logic [19:0]        head_index;
  logic               transfer;
  logic               merger_room;
  logic               node_sent;
  logic               root_sent;

  // spine, index 0 at the distributor and k + 1 behind tap k
  logic [6:0]         bus_valid;
  logic [6:0][2:0]    bus_dest;
  logic [6:0][1:0]    bus_kind;
  logic [6:0][127:0]  bus_data;
  logic [6:0][19:0]   bus_index;
  logic [6:0][4:0]    bus_level;
  logic [6:0][2:0]    bus_slot;
  logic [6:0][1:0]    bus_beat;
  logic [6:0]         bus_last;
  logic [6:0][2:0]    spine_chunk_log;
  logic [6:0][5:0]    spine_row_quads;
  logic [6:0][5:0]    spine_core_reset;
  logic [6:0][5:0]    spine_credit_tile;
  logic [6:0][5:0]    spine_credit_job;
  logic [6:0][5:0]    spine_perm_done;
  logic [6:0]         spine_idle;

  // core taps
  logic [5:0]         tap_valid;
  logic [5:0]         tap_reset;
  logic [5:0]         credit_tile;
  logic [5:0]         credit_job;
  logic [5:0]         stat_idle;
  logic [5:0]         stat_perm_done;
  logic [5:0]         core_node_valid;
  logic [5:0]         core_node_ready;
  logic [5:0][255:0]  core_node_data;
  logic [5:0][5:0]    core_node_level;
  logic [5:0][31:0]   core_node_index;
  logic [5:0][280:0]  core_node;
  logic [6:0][3:0]    scan_link;

  reset_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (core_reset_sync)
  );

  reset_sync u_reg_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .reset (reg_reset_sync)
  );

  // Each reset is caught asynchronously, so that a short pulse is still seen, and its assertion then
  // passes two plain stages, so that every flop of the register port sees it on the same edge of its
  // own clock.
  sync_2ff u_reg_reset_flag (
    .clk     (clk_reg),
    .clear_n (1'b1),
    .d       (reg_reset_sync),
    .q       (reg_reset)
  );

  reset_sync u_core_reset_reg_sync (
    .clk   (clk_reg),
    .rst_n (rst_core_n),
    .reset (core_reset_at_reg)
  );

  sync_2ff u_core_reset_reg_flag (
    .clk     (clk_reg),
    .clear_n (1'b1),
    .d       (core_reset_at_reg),
    .q       (core_in_reset)
  );

  reset_sync u_reg_reset_core_sync (
    .clk   (clk_core),
    .rst_n (rst_reg_n),
    .reset (reg_reset_at_core)
  );

  sync_2ff u_reg_reset_core_flag (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (reg_reset_at_core),
    .q       (reg_in_reset)
  );

  // eight stages to every reset flop of the domain, where core k's copy leaves at stage 6 - k, crosses k + 1
  // spine stages and is registered once more in the partition
  always_ff @(posedge clk_core) begin
    core_reset_stage <= {core_reset_stage[7:1], core_reset_sync};
  end

  assign core_reset = core_reset_stage[8];

  for (genvar core = 0; core < 6; core++) begin : g_reset_entry
    assign spine_core_reset[0][core] = core_reset_stage[6 - core];
  end

  reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .core_in_reset  (core_in_reset),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .reg_in_reset   (reg_in_reset),
    .leaves_log     (leaves_log),
    .chunk_log      (chunk_log),
    .row_quads      (row_quads),
    .start          (start),
    .const_valid    (const_valid),
    .const_address  (const_address),
    .const_data     (const_data),
    .node_sent      (node_sent),
    .root_sent      (root_sent),
    .perm_done      (spine_perm_done[0]),
    .cores_idle     (spine_idle[0]),
    .err_row_order  (err_row_order),
    .err_row_length (err_row_length)
  );

  row_distributor u_distributor (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .cfg_leaves_log (leaves_log),
    .cfg_chunk_log  (chunk_log),
    .cfg_row_quads  (row_quads),
    .start          (start),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .row_index      (row_index),
    .row_last       (row_last),
    .const_valid    (const_valid),
    .const_address  (const_address),
    .const_data     (const_data),
    .job_valid      (job_valid),
    .job_level      (job_level),
    .job_index      (job_index),
    .job_left       (job_left),
    .job_right      (job_right),
    .job_take       (job_take),
    .chunk_oldest   (chunk_oldest),
    .credit_tile    (spine_credit_tile[0]),
    .credit_job     (spine_credit_job[0]),
    .bus_valid      (bus_valid[0]),
    .bus_dest       (bus_dest[0]),
    .bus_kind       (bus_kind[0]),
    .bus_data       (bus_data[0]),
    .bus_index      (bus_index[0]),
    .bus_level      (bus_level[0]),
    .bus_slot       (bus_slot[0]),
    .bus_beat       (bus_beat[0]),
    .bus_last       (bus_last[0]),
    .err_row_order  (err_row_order),
    .err_row_length (err_row_length)
  );

  assign spine_chunk_log[0] = chunk_log;
  assign spine_row_quads[0] = row_quads;

  tree_merger u_merger (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .cfg_chunk_log  (chunk_log),
    .start          (start),
    .head_valid     (node_valid),
    .head_candidate (head_candidate),
    .head_level     (head_level),
    .head_index     (head_index),
    .head_data      (node_data),
    .transfer       (transfer),
    .room           (merger_room),
    .job_valid      (job_valid),
    .job_level      (job_level),
    .job_index      (job_index),
    .job_left       (job_left),
    .job_right      (job_right),
    .job_take       (job_take),
    .chunk_oldest   (chunk_oldest)
  );

  node_arbiter u_arbiter (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .cfg_leaves_log (leaves_log),
    .cfg_chunk_log  (chunk_log),
    .core_valid     (core_node_valid),
    .core_node      (core_node),
    .core_ready     (core_node_ready),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_data      (node_data),
    .node_level     (node_level),
    .node_index     (node_index),
    .head_candidate (head_candidate),
    .head_level     (head_level),
    .head_index     (head_index),
    .transfer       (transfer),
    .merger_room    (merger_room),
    .node_sent      (node_sent),
    .root_sent      (root_sent)
  );

  // westward inputs of the last tap
  assign spine_credit_tile[6] = '0;
  assign spine_credit_job[6] = '0;
  assign spine_perm_done[6] = '0;
  assign spine_idle[6] = 1'b1;

  for (genvar tap = 0; tap < 6; tap++) begin : g_spine
    spine_stage #(
      .TAP (tap)
    ) u_stage (
      .clk_core        (clk_core),
      .reset           (core_reset),
      .bus_valid_in    (bus_valid[tap]),
      .bus_dest_in     (bus_dest[tap]),
      .bus_kind_in     (bus_kind[tap]),
      .bus_data_in     (bus_data[tap]),
      .bus_index_in    (bus_index[tap]),
      .bus_level_in    (bus_level[tap]),
      .bus_slot_in     (bus_slot[tap]),
      .bus_beat_in     (bus_beat[tap]),
      .bus_last_in     (bus_last[tap]),
      .chunk_log_in    (spine_chunk_log[tap]),
      .row_quads_in    (spine_row_quads[tap]),
      .core_reset_in   (spine_core_reset[tap]),
      .bus_valid_out   (bus_valid[tap + 1]),
      .bus_dest_out    (bus_dest[tap + 1]),
      .bus_kind_out    (bus_kind[tap + 1]),
      .bus_data_out    (bus_data[tap + 1]),
      .bus_index_out   (bus_index[tap + 1]),
      .bus_level_out   (bus_level[tap + 1]),
      .bus_slot_out    (bus_slot[tap + 1]),
      .bus_beat_out    (bus_beat[tap + 1]),
      .bus_last_out    (bus_last[tap + 1]),
      .chunk_log_out   (spine_chunk_log[tap + 1]),
      .row_quads_out   (spine_row_quads[tap + 1]),
      .core_reset_out  (spine_core_reset[tap + 1]),
      .credit_tile_in  (spine_credit_tile[tap + 1]),
      .credit_job_in   (spine_credit_job[tap + 1]),
      .perm_done_in    (spine_perm_done[tap + 1]),
      .idle_in         (spine_idle[tap + 1]),
      .credit_tile_out (spine_credit_tile[tap]),
      .credit_job_out  (spine_credit_job[tap]),
      .perm_done_out   (spine_perm_done[tap]),
      .idle_out        (spine_idle[tap]),
      .in_valid        (tap_valid[tap]),
      .rst_core_sync   (tap_reset[tap]),
      .credit_tile     (credit_tile[tap]),
      .credit_job      (credit_job[tap]),
      .stat_idle       (stat_idle[tap]),
      .stat_perm_done  (stat_perm_done[tap])
    );

    assign core_node[tap] = {core_node_level[tap][4:0], core_node_index[tap][19:0], core_node_data[tap]};
  end

  // scan chains 0 to 3 run through the cores in order
  assign scan_link[0] = scan_in[3:0];
  assign scan_out = {4'd0, scan_link[6]};

  mtb_core u_core0 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[0]),
    .in_valid       (tap_valid[0]),
    .in_kind        (bus_kind[1]),
    .in_data        (bus_data[1]),
    .in_index       ({12'd0, bus_index[1]}),
    .in_level       ({1'b0, bus_level[1]}),
    .in_slot        (bus_slot[1]),
    .in_beat        (bus_beat[1]),
    .in_last        (bus_last[1]),
    .credit_tile    (credit_tile[0]),
    .credit_job     (credit_job[0]),
    .node_valid     (core_node_valid[0]),
    .node_ready     (core_node_ready[0]),
    .node_data      (core_node_data[0]),
    .node_level     (core_node_level[0]),
    .node_index     (core_node_index[0]),
    .cfg_chunk_log  (spine_chunk_log[1]),
    .cfg_row_quads  (spine_row_quads[1]),
    .stat_idle      (stat_idle[0]),
    .stat_perm_done (stat_perm_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1])
  );

  mtb_core u_core1 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[1]),
    .in_valid       (tap_valid[1]),
    .in_kind        (bus_kind[2]),
    .in_data        (bus_data[2]),
    .in_index       ({12'd0, bus_index[2]}),
    .in_level       ({1'b0, bus_level[2]}),
    .in_slot        (bus_slot[2]),
    .in_beat        (bus_beat[2]),
    .in_last        (bus_last[2]),
    .credit_tile    (credit_tile[1]),
    .credit_job     (credit_job[1]),
    .node_valid     (core_node_valid[1]),
    .node_ready     (core_node_ready[1]),
    .node_data      (core_node_data[1]),
    .node_level     (core_node_level[1]),
    .node_index     (core_node_index[1]),
    .cfg_chunk_log  (spine_chunk_log[2]),
    .cfg_row_quads  (spine_row_quads[2]),
    .stat_idle      (stat_idle[1]),
    .stat_perm_done (stat_perm_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2])
  );

  mtb_core u_core2 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[2]),
    .in_valid       (tap_valid[2]),
    .in_kind        (bus_kind[3]),
    .in_data        (bus_data[3]),
    .in_index       ({12'd0, bus_index[3]}),
    .in_level       ({1'b0, bus_level[3]}),
    .in_slot        (bus_slot[3]),
    .in_beat        (bus_beat[3]),
    .in_last        (bus_last[3]),
    .credit_tile    (credit_tile[2]),
    .credit_job     (credit_job[2]),
    .node_valid     (core_node_valid[2]),
    .node_ready     (core_node_ready[2]),
    .node_data      (core_node_data[2]),
    .node_level     (core_node_level[2]),
    .node_index     (core_node_index[2]),
    .cfg_chunk_log  (spine_chunk_log[3]),
    .cfg_row_quads  (spine_row_quads[3]),
    .stat_idle      (stat_idle[2]),
    .stat_perm_done (stat_perm_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3])
  );

  mtb_core u_core3 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[3]),
    .in_valid       (tap_valid[3]),
    .in_kind        (bus_kind[4]),
    .in_data        (bus_data[4]),
    .in_index       ({12'd0, bus_index[4]}),
    .in_level       ({1'b0, bus_level[4]}),
    .in_slot        (bus_slot[4]),
    .in_beat        (bus_beat[4]),
    .in_last        (bus_last[4]),
    .credit_tile    (credit_tile[3]),
    .credit_job     (credit_job[3]),
    .node_valid     (core_node_valid[3]),
    .node_ready     (core_node_ready[3]),
    .node_data      (core_node_data[3]),
    .node_level     (core_node_level[3]),
    .node_index     (core_node_index[3]),
    .cfg_chunk_log  (spine_chunk_log[4]),
    .cfg_row_quads  (spine_row_quads[4]),
    .stat_idle      (stat_idle[3]),
    .stat_perm_done (stat_perm_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4])
  );

  mtb_core u_core4 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[4]),
    .in_valid       (tap_valid[4]),
    .in_kind        (bus_kind[5]),
    .in_data        (bus_data[5]),
    .in_index       ({12'd0, bus_index[5]}),
    .in_level       ({1'b0, bus_level[5]}),
    .in_slot        (bus_slot[5]),
    .in_beat        (bus_beat[5]),
    .in_last        (bus_last[5]),
    .credit_tile    (credit_tile[4]),
    .credit_job     (credit_job[4]),
    .node_valid     (core_node_valid[4]),
    .node_ready     (core_node_ready[4]),
    .node_data      (core_node_data[4]),
    .node_level     (core_node_level[4]),
    .node_index     (core_node_index[4]),
    .cfg_chunk_log  (spine_chunk_log[5]),
    .cfg_row_quads  (spine_row_quads[5]),
    .stat_idle      (stat_idle[4]),
    .stat_perm_done (stat_perm_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[4]),
    .scan_out       (scan_link[5])
  );

  mtb_core u_core5 (
    .clk_core       (clk_core),
    .rst_core_sync  (tap_reset[5]),
    .in_valid       (tap_valid[5]),
    .in_kind        (bus_kind[6]),
    .in_data        (bus_data[6]),
    .in_index       ({12'd0, bus_index[6]}),
    .in_level       ({1'b0, bus_level[6]}),
    .in_slot        (bus_slot[6]),
    .in_beat        (bus_beat[6]),
    .in_last        (bus_last[6]),
    .credit_tile    (credit_tile[5]),
    .credit_job     (credit_job[5]),
    .node_valid     (core_node_valid[5]),
    .node_ready     (core_node_ready[5]),
    .node_data      (core_node_data[5]),
    .node_level     (core_node_level[5]),
    .node_index     (core_node_index[5]),
    .cfg_chunk_log  (spine_chunk_log[6]),
    .cfg_row_quads  (spine_row_quads[6]),
    .stat_idle      (stat_idle[5]),
    .stat_perm_done (stat_perm_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[5]),
    .scan_out       (scan_link[6])
  );

endmodule
