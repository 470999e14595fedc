module node_arbiter (
  input  logic               clk_core,
  input  logic               reset,

  input  logic [4:0]         cfg_leaves_log,
  input  logic [2:0]         cfg_chunk_log,

  // pushes of the six cores
  input  logic [5:0]         core_valid,
  input  logic [5:0][280:0]  core_node,
  output logic [5:0]         core_ready,

  // node stream
  output logic               node_valid,
  input  logic               node_ready,
  output logic [255:0]       node_data,
  output logic [5:0]         node_level,
  output logic [31:0]        node_index,

  // tree merger
  output logic               head_candidate,
  output logic [4:0]         head_level,
  output logic [19:0]        head_index,
  output logic               transfer,
  input  logic               merger_room,

  output logic               node_sent,
  output logic               root_sent
);

  logic [5:0]         link_valid;
  logic [5:0][280:0]  link_node;
  logic [5:0]         link_ready;
  logic               push;
  logic [4:0]         push_level;
  logic               output_ready;
  logic               ready_previous;
  logic               head_root;

  // merge chain, stage 0 at the west end
  for (genvar tap = 0; tap < 6; tap++) begin : g_stage
    if (tap < 5) begin : g_inner
      node_merge_stage #(
        .EAST (1'b1)
      ) u_stage (
        .clk_core   (clk_core),
        .reset      (reset),
        .core_valid (core_valid[tap]),
        .core_node  (core_node[tap]),
        .core_ready (core_ready[tap]),
        .east_valid (link_valid[tap + 1]),
        .east_node  (link_node[tap + 1]),
        .east_ready (link_ready[tap + 1]),
        .west_ready (link_ready[tap]),
        .west_valid (link_valid[tap]),
        .west_node  (link_node[tap])
      );
    end else begin : g_last
      node_merge_stage #(
        .EAST (1'b0)
      ) u_stage (
        .clk_core   (clk_core),
        .reset      (reset),
        .core_valid (core_valid[tap]),
        .core_node  (core_node[tap]),
        .core_ready (core_ready[tap]),
        .east_valid (1'b0),
        .east_node  ('0),
        .east_ready (),
        .west_ready (link_ready[tap]),
        .west_valid (link_valid[tap]),
        .west_node  (link_node[tap])
      );
    end
  end

  // output register, filled by a push from stage 0
  assign push = link_valid[0];
  assign link_ready[0] = output_ready;
  assign push_level = link_node[0][280:276];
  assign transfer = node_valid && node_ready;

  // stage 0 may push only into an empty output register and only while no job waits, so that the node finds
  // room for its own job when it leaves. Ready is held for one cycle and then waits out the push.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      node_valid <= 1'b0;
      output_ready <= 1'b0;
      ready_previous <= 1'b0;
      node_sent <= 1'b0;
      root_sent <= 1'b0;
    end else begin
      node_valid <= push || (node_valid && !node_ready);
      output_ready <= !node_valid && !push && !output_ready && !ready_previous && merger_room;
      ready_previous <= output_ready;
      node_sent <= transfer;
      root_sent <= transfer && head_root;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      head_level <= push_level;
      head_index <= link_node[0][275:256];
      node_data <= link_node[0][255:0];
      head_candidate <= push_level >= 5'(cfg_chunk_log) && push_level < cfg_leaves_log;
      head_root <= push_level == cfg_leaves_log;
    end
  end

  assign node_level = {1'b0, head_level};
  assign node_index = {12'd0, head_index};

endmodule
