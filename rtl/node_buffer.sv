module node_buffer #(
  parameter int WIDTH = 281
) (
  input  logic             clk_core,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic held_next;
  logic ready_previous;

  assign held_next = push || (head_valid && !pop);

  // a push arrives up to three cycles after ready, so ready is raised only into an empty slot with none in flight
  always_ff @(posedge clk_core) begin
    if (reset) begin
      head_valid <= 1'b0;
      ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      head_valid <= held_next;
      ready <= !held_next && !ready && !ready_previous;
      ready_previous <= ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      head_data <= push_data;
    end
  end

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) push |-> !head_valid);
  no_underflow: assert property (@(posedge clk_core) disable iff (reset || !reset_seen) pop |-> head_valid);

endmodule
