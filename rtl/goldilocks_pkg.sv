package goldilocks_pkg;

  localparam logic [63:0] P = 64'hFFFF_FFFF_0000_0001;

  // internal layer diagonal d = (-4, -2, 1, 2, 4, 8, 16, 32) as shift and sign
  localparam int DIAGONAL_SHIFT [8] = '{2, 1, 0, 1, 2, 3, 4, 5};
  localparam logic [7:0] DIAGONAL_NEGATIVE = 8'b0000_0011;

endpackage
