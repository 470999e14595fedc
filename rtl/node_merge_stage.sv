module node_merge_stage #(
  parameter bit EAST = 1'b1
) (
  input  logic         clk_core,
  input  logic         reset,

  // nodes of the core at this tap
  input  logic         core_valid,
  input  logic [280:0] core_node,
  output logic         core_ready,

  // nodes from the stage to the east
  input  logic         east_valid,
  input  logic [280:0] east_node,
  output logic         east_ready,

  // toward the west
  input  logic         west_ready,
  output logic         west_valid,
  output logic [280:0] west_node
);

  logic         core_waiting;
  logic [280:0] core_head;
  logic         core_pop;
  logic         east_waiting;
  logic [280:0] east_head;
  logic         east_pop;
  logic         pick_east;
  logic         ready_copy;

  node_buffer u_core_buffer (
    .clk_core   (clk_core),
    .reset      (reset),
    .push       (core_valid),
    .push_data  (core_node),
    .ready      (core_ready),
    .head_valid (core_waiting),
    .head_data  (core_head),
    .pop        (core_pop)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= west_ready;
    end
  end

  assign west_valid = ready_copy && (core_waiting || east_waiting);
  assign west_node = pick_east ? east_head : core_head;
  assign core_pop = west_valid && !pick_east;
  assign east_pop = west_valid && pick_east;

  if (EAST) begin : g_east
    logic east_turn;

    node_buffer u_east_buffer (
      .clk_core   (clk_core),
      .reset      (reset),
      .push       (east_valid),
      .push_data  (east_node),
      .ready      (east_ready),
      .head_valid (east_waiting),
      .head_data  (east_head),
      .pop        (east_pop)
    );

    // alternate when both sides wait
    always_ff @(posedge clk_core) begin
      if (reset) begin
        east_turn <= 1'b0;
      end else if (west_valid) begin
        east_turn <= !pick_east;
      end
    end

    assign pick_east = east_waiting && (east_turn || !core_waiting);
  end else begin : g_end
    assign east_ready = 1'b0;
    assign east_waiting = 1'b0;
    assign east_head = '0;
    assign pick_east = 1'b0;
  end

endmodule
