// Barcoo-RSD shared definitions

// Engine count of the build, 1 or 2
`ifndef BARCOO_NUM_ENGINES
`define BARCOO_NUM_ENGINES 1
`endif

package barcoo_pkg;

  // Code parameters
  localparam int SYMBOL_BITS = 8;
  localparam int CODE_LENGTH = 255;
  localparam int T_CORRECT = 8;
  localparam int NUM_SYNDROMES = 2 * T_CORRECT;
  localparam int NUM_PE = 3 * T_CORRECT + 1;
  localparam int LANES = 4;
  localparam int BEATS = 64;
  localparam int NUM_TRACKED = 3;
  localparam int NUM_VECTORS = 8;

  // Engines, and the cycles between two steps of the updater
  localparam int NUM_ENGINES = `BARCOO_NUM_ENGINES;
  localparam int STEP_CYCLES = 2 * T_CORRECT / NUM_ENGINES;

  // Minimum spacing of accepted starts, in core cycles
  localparam int MIN_SPACING = NUM_VECTORS * STEP_CYCLES;

  // Fixed decoder latency, in_start to out_start, in core cycles: 224 with
  // two engines, and 56 more with one, whose last step ends that much later
  localparam int LATENCY = 224 + (NUM_VECTORS - 1) * (STEP_CYCLES - 8);

  typedef logic [SYMBOL_BITS-1:0] symbol_t;

  // Multiply by x modulo x^8+x^4+x^3+x^2+1
  function automatic symbol_t gf_xtime(input symbol_t a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1d : 8'h00);
  endfunction

  // General multiplier
  function automatic symbol_t gf_mul(input symbol_t a, input symbol_t b);
    symbol_t product;
    symbol_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = gf_xtime(shifted);
    end
    gf_mul = product;
  endfunction

  // alpha^e, e taken modulo 255
  function automatic symbol_t gf_alpha_pow(input int e);
    symbol_t value;
    int reduced;
    reduced = e % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    value = 8'h01;
    for (int i = 0; i < reduced; i++)
      value = gf_xtime(value);
    gf_alpha_pow = value;
  endfunction

  // Multiply by alpha^e; a constant e reduces to an XOR network
  function automatic symbol_t gf_mul_alpha(input symbol_t a, input int e);
    gf_mul_alpha = gf_mul(a, gf_alpha_pow(e));
  endfunction

  // Inverse by a^254 with a square-and-multiply chain; inverse of 0 is 0
  function automatic symbol_t gf_inv(input symbol_t a);
    symbol_t a2;
    symbol_t a3;
    symbol_t a6;
    symbol_t a7;
    symbol_t a14;
    symbol_t a15;
    symbol_t a30;
    symbol_t a60;
    symbol_t a120;
    symbol_t a127;
    symbol_t a254;
    a2 = gf_mul(a, a);
    a3 = gf_mul(a2, a);
    a6 = gf_mul(a3, a3);
    a7 = gf_mul(a6, a);
    a14 = gf_mul(a7, a7);
    a15 = gf_mul(a14, a);
    a30 = gf_mul(a15, a15);
    a60 = gf_mul(a30, a30);
    a120 = gf_mul(a60, a60);
    a127 = gf_mul(a120, a7);
    a254 = gf_mul(a127, a127);
    gf_inv = a254;
  endfunction

endpackage
