`timescale 1ns/1ps

package poseidon2_ref_pkg;

  typedef bit [63:0] element_t;
  typedef bit [255:0] digest_t;
  typedef bit [511:0] state_t;

  localparam element_t PRIME = 64'hFFFF_FFFF_0000_0001;
  localparam int CONSTANT_COUNT = 86;

  // keep the arithmetic below out of line in Verilator: inlined and unrolled at every call site, it grows the
  // generated C++ past what the compiler builds in reasonable time

  element_t round_constant [CONSTANT_COUNT];

  function automatic void set_round_constant(int k, element_t value);
    round_constant[k] = value;
  endfunction

  function automatic element_t canonical(element_t x);
    return (x >= PRIME) ? x - PRIME : x;
  endfunction

  // reduction by the prime's form: 2^64 = 2^32 - 1 and 2^96 = -1 (mod p)
  function automatic element_t reduce(bit [63:0] high, bit [63:0] low);
    /* verilator no_inline_task */
    bit [63:0] value;
    bit [63:0] term;
    value = low - {32'b0, high[63:32]};
    if (low < {32'b0, high[63:32]})
      value = value - 64'hFFFF_FFFF;
    term = {32'b0, high[31:0]} * 64'hFFFF_FFFF;
    value = value + term;
    if (value < term)
      value = value + 64'hFFFF_FFFF;
    return canonical(value);
  endfunction

  function automatic element_t add(element_t a, element_t b);
    bit [63:0] sum;
    sum = a + b;
    if (sum < a)
      sum = sum + 64'hFFFF_FFFF;
    return canonical(sum);
  endfunction

  // 64 x 64 product from 32-bit limbs
  function automatic element_t mul(element_t a, element_t b);
    /* verilator no_inline_task */
    bit [63:0] low_low;
    bit [63:0] low_high;
    bit [63:0] high_low;
    bit [63:0] high_high;
    bit [63:0] middle;
    bit [63:0] low;
    bit [63:0] high;
    bit middle_carry;
    low_low = {32'b0, a[31:0]} * {32'b0, b[31:0]};
    low_high = {32'b0, a[31:0]} * {32'b0, b[63:32]};
    high_low = {32'b0, a[63:32]} * {32'b0, b[31:0]};
    high_high = {32'b0, a[63:32]} * {32'b0, b[63:32]};
    middle = low_high + high_low;
    middle_carry = middle < low_high;
    low = low_low + {middle[31:0], 32'b0};
    high = high_high + {32'b0, middle[63:32]} + {31'b0, middle_carry, 32'b0} + 64'(low < low_low);
    return reduce(high, low);
  endfunction

  function automatic element_t sbox(element_t x);
    /* verilator no_inline_task */
    element_t x2, x3, x4;
    x2 = mul(x, x);
    x3 = mul(x2, x);
    x4 = mul(x2, x2);
    return mul(x3, x4);
  endfunction

  function automatic element_t get(state_t s, int e);
    return s[64*e +: 64];
  endfunction

  // M4 rows (5 7 1 3) (4 6 1 1) (1 3 5 7) (1 1 4 6)
  function automatic element_t m4_row(state_t s, int base, int row);
    element_t x0, x1, x2, x3;
    x0 = get(s, base);
    x1 = get(s, base + 1);
    x2 = get(s, base + 2);
    x3 = get(s, base + 3);
    case (row)
      0: return add(add(mul(x0, 5), mul(x1, 7)), add(x2, mul(x3, 3)));
      1: return add(add(mul(x0, 4), mul(x1, 6)), add(x2, x3));
      2: return add(add(x0, mul(x1, 3)), add(mul(x2, 5), mul(x3, 7)));
      default: return add(add(x0, x1), add(mul(x2, 4), mul(x3, 6)));
    endcase
  endfunction

  // M_E = [[2 M4, M4], [M4, 2 M4]]
  function automatic state_t external_layer(state_t s);
    /* verilator no_inline_task */
    state_t y;
    element_t low, high;
    for (int i = 0; i < 4; i++) begin
      low = m4_row(s, 0, i);
      high = m4_row(s, 4, i);
      y[64*i +: 64] = add(add(low, low), high);
      y[64*(i+4) +: 64] = add(low, add(high, high));
    end
    return y;
  endfunction

  // M_I: y_i = d_i x_i + sum, d = (-4, -2, 1, 2, 4, 8, 16, 32)
  function automatic state_t internal_layer(state_t s);
    /* verilator no_inline_task */
    state_t y;
    element_t total;
    element_t diagonal [8] = '{PRIME - 4, PRIME - 2, 1, 2, 4, 8, 16, 32};
    total = 0;
    for (int i = 0; i < 8; i++)
      total = add(total, get(s, i));
    for (int i = 0; i < 8; i++)
      y[64*i +: 64] = add(total, mul(diagonal[i], get(s, i)));
    return y;
  endfunction

  function automatic state_t full_round(state_t s, int first_constant);
    /* verilator no_inline_task */
    for (int e = 0; e < 8; e++)
      s[64*e +: 64] = sbox(add(get(s, e), round_constant[first_constant + e]));
    return external_layer(s);
  endfunction

  function automatic state_t partial_round(state_t s, int constant);
    /* verilator no_inline_task */
    s[63:0] = sbox(add(get(s, 0), round_constant[constant]));
    return internal_layer(s);
  endfunction

  // constants: full rounds 0..3 at 0..31, partial rounds at 32..53, full rounds 4..7 at 54..85
  function automatic state_t permute(state_t s);
    /* verilator no_inline_task */
    for (int e = 0; e < 8; e++)
      s[64*e +: 64] = canonical(get(s, e));
    s = external_layer(s);
    for (int r = 0; r < 4; r++)
      s = full_round(s, 8 * r);
    for (int r = 0; r < 22; r++)
      s = partial_round(s, 32 + r);
    for (int r = 0; r < 4; r++)
      s = full_round(s, 54 + 8 * r);
    return s;
  endfunction

  // sponge step: the chunk overwrites elements 0..3, then one permutation
  function automatic state_t absorb(state_t s, digest_t chunk);
    for (int e = 0; e < 4; e++)
      s[64*e +: 64] = canonical(chunk[64*e +: 64]);
    return permute(s);
  endfunction

  function automatic digest_t compress(digest_t left, digest_t right);
    state_t s;
    s = permute({right, left});
    return s[255:0];
  endfunction

endpackage
