module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int next_count(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count = ROWS;
    for (int l = 0; l < level; l++)
      count = next_count(count);
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (count_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // full adders on whole rows, taken three at a time from the front
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] row [count_at(l)];

    if (l == 0) begin : g_load
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int COUNT = count_at(l - 1);
      localparam int TRIPLES = COUNT / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].row[3*t];
        assign b = g_level[l-1].row[3*t+1];
        assign c = g_level[l-1].row[3*t+2];
        assign row[2*t] = a ^ b ^ c;
        assign row[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < COUNT; r++) begin : g_pass
        assign row[r-TRIPLES] = g_level[l-1].row[r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
