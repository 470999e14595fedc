module node_out (
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [255:0] push_digest,
  input  logic [5:0]   push_level,
  input  logic [31:0]  push_index,
  output logic         full,

  // registered copy of node_ready
  input  logic         ready,

  output logic         node_valid,
  output logic [255:0] node_data,
  output logic [5:0]   node_level,
  output logic [31:0]  node_index,

  output logic         empty
);

  logic [255:0] entry_digest [2];
  logic [5:0]   entry_level [2];
  logic [31:0]  entry_index [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         pop;

  assign full = count == 2'd2;
  assign pop = count != 2'd0 && ready;
  assign empty = count == 2'd0 && !node_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_digest[write_pointer] <= push_digest;
      entry_level[write_pointer] <= push_level;
      entry_index[write_pointer] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // a node goes out only while the registered node_ready is high
  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      node_data <= entry_digest[read_pointer];
      node_level <= entry_level[read_pointer];
      node_index <= entry_index[read_pointer];
    end
  end

  // assertions start once the pipelined reset has reached this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    push |-> !full);

endmodule
