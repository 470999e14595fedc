module external_layer (
  input  logic         clk,
  input  logic [511:0] ext_in,
  output logic [511:0] ext_out
);

  // M_E x = (M4 w, M4 w') with w = 2u + v and w' = u + 2v for the halves u and v of x
  logic [66:0] pair_low_q [2];
  logic [66:0] pair_high_q [2];
  logic [65:0] w1_q [2];
  logic [65:0] w3_q [2];
  logic [69:0] out0_q [2];
  logic [69:0] out1_q [2];
  logic [69:2] out2_q [2];
  logic [69:0] out3_q [2];
  logic [69:0] total [8];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [66:0] a [4];
    logic [66:0] b [4];

    for (genvar j = 0; j < 4; j++) begin : g_weight
      assign a[j] = 67'(ext_in[64*j +: 64]) << (1 - h);
      assign b[j] = 67'(ext_in[64*(j+4) +: 64]) << h;
    end

    // stage 1: t0 = w0 + w1, t1 = w2 + w3, w1 and w3
    always_ff @(posedge clk) begin
      pair_low_q[h] <= a[0] + b[0] + a[1] + b[1];
      pair_high_q[h] <= a[2] + b[2] + a[3] + b[3];
      w1_q[h] <= 66'(a[1] + b[1]);
      w3_q[h] <= 66'(a[3] + b[3]);
    end

    // stage 2: rows of M4 = [[5,7,1,3],[4,6,1,1],[1,3,5,7],[1,1,4,6]] over t0, t1, w1 and w3, below 48p
    logic [69:0] t0;
    logic [69:0] t1;
    logic [69:0] w1;
    logic [69:0] w3;
    logic [69:0] out2;

    assign t0 = 70'(pair_low_q[h]);
    assign t1 = 70'(pair_high_q[h]);
    assign w1 = 70'(w1_q[h]);
    assign w3 = 70'(w3_q[h]);
    assign out2 = t0 + (t1 << 2) + t1 + (w1 << 1) + (w3 << 1);

    always_ff @(posedge clk) begin
      out0_q[h] <= (t0 << 2) + t0 + t1 + (w1 << 1) + (w3 << 1);
      out1_q[h] <= (t0 << 2) + t1 + (w1 << 1);
      out2_q[h] <= out2[69:2];
      out3_q[h] <= t0 + (t1 << 2) + (w3 << 1);
    end

    // rows 0 and 2 differ by 4 (t0 - t1), so they share their two low bits
    assign total[4*h] = out0_q[h];
    assign total[4*h+1] = out1_q[h];
    assign total[4*h+2] = {out2_q[h], out0_q[h][1:0]};
    assign total[4*h+3] = out3_q[h];
  end

  // stage 3: fold at 2^64 and reduce
  for (genvar i = 0; i < 8; i++) begin : g_reduce
    logic [63:0] residue;

    fold_reduce #(
      .WIDTH (70)
    ) u_reduce (
      .value   (total[i]),
      .residue (residue)
    );

    always_ff @(posedge clk) begin
      ext_out[64*i +: 64] <= residue;
    end
  end

endmodule
