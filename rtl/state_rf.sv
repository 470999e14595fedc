module state_rf (
  input  logic                 clk,

  // load port
  input  logic                 load_valid,
  input  logic [1:0]           load_ctx,
  input  logic [7:0]           load_mask,
  input  logic [7:0][63:0]     load_data,

  // round write-back: all elements in a partial round, one in a full round
  input  logic                 writeback_valid,
  input  logic [1:0]           writeback_ctx,
  input  logic                 writeback_full,
  input  logic [2:0]           writeback_element,
  input  logic [7:0][63:0]     writeback_data,

  // external layer write
  input  logic                 external_write,
  input  logic [1:0]           external_write_ctx,
  input  logic [7:0][63:0]     external_write_data,

  // s-box operand, by one-hot context and each context's element
  input  logic [3:0]           operand_grant,
  input  logic [3:0][2:0]      operand_element,
  output logic [63:0]          operand,

  // x1 to x7 for the internal layer, by one-hot context
  input  logic [3:0]           rest_grant,
  output logic [6:0][63:0]     rest,

  // external layer input, by one-hot context
  input  logic [3:0]           external_grant,
  output logic [7:0][63:0]     external_read,

  // digest
  input  logic [1:0]           digest_ctx,
  output logic [3:0][63:0]     digest
);

  logic [63:0] state [4][8];

  // a full round writes its s-box result, which the internal layer passes in element 0
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        if (load_valid && load_ctx == 2'(c) && load_mask[i]) begin
          state[c][i] <= load_data[i];
        end else if (external_write && external_write_ctx == 2'(c)) begin
          state[c][i] <= external_write_data[i];
        end else if (writeback_valid && writeback_ctx == 2'(c) && !writeback_full) begin
          state[c][i] <= writeback_data[i];
        end else if (writeback_valid && writeback_ctx == 2'(c) && writeback_element == 3'(i)) begin
          state[c][i] <= writeback_data[0];
        end
      end
    end
  end

  // reads
  logic [3:0][63:0] element_read;

  always_comb begin
    operand = '0;
    rest = '0;
    external_read = '0;
    for (int c = 0; c < 4; c++) begin
      element_read[c] = state[c][operand_element[c]];
      if (operand_grant[c]) begin
        operand = operand | element_read[c];
      end
      if (rest_grant[c]) begin
        for (int i = 1; i < 8; i++) begin
          rest[i - 1] = rest[i - 1] | state[c][i];
        end
      end
      if (external_grant[c]) begin
        for (int i = 0; i < 8; i++) begin
          external_read[i] = external_read[i] | state[c][i];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      digest[i] = state[digest_ctx][i];
    end
  end

endmodule
