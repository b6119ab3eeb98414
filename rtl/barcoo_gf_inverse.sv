// Pipelined GF(2^8) inverse

module barcoo_gf_inverse
  import barcoo_pkg::*;
(
  input  logic    clk,
  input  symbol_t value,
  output symbol_t inverse
);

  // inverse belongs to the value of the previous cycle; the inverse of 0 is 0
  localparam int INVERSE_LATENCY = 1;

  // The inverse is taken in GF((2^4)^2), with GF(16) modulo x^4+x+1 and the
  // extension y^2 = y + 0xF. Column i of each map is the image of bit i.
  localparam logic [3:0] EXTENSION = 4'hf;
  localparam logic [63:0] TO_TOWER = 64'h16_48_c1_32_21_40_2b_01;
  localparam logic [63:0] FROM_TOWER = 64'h25_04_09_57_44_99_4e_01;

  function automatic symbol_t map(input logic [63:0] columns, input symbol_t a);
    map = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (a[i])
        map = map ^ columns[8*i +: 8];
    end
  endfunction

  function automatic logic [3:0] mul16(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i])
        product = product ^ (7'(a) << i);
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i])
        product = product ^ (7'b0010011 << (i - 4));
    end
    mul16 = product[3:0];
  endfunction

  function automatic logic [3:0] inv16(input logic [3:0] a);
    case (a)
      4'h1: inv16 = 4'h1;
      4'h2: inv16 = 4'h9;
      4'h3: inv16 = 4'he;
      4'h4: inv16 = 4'hd;
      4'h5: inv16 = 4'hb;
      4'h6: inv16 = 4'h7;
      4'h7: inv16 = 4'h6;
      4'h8: inv16 = 4'hf;
      4'h9: inv16 = 4'h2;
      4'ha: inv16 = 4'hc;
      4'hb: inv16 = 4'h5;
      4'hc: inv16 = 4'ha;
      4'hd: inv16 = 4'h4;
      4'he: inv16 = 4'h3;
      4'hf: inv16 = 4'h8;
      default: inv16 = 4'h0;
    endcase
  endfunction

  // Form the norm
  symbol_t    tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;

  assign tower = map(TO_TOWER, value);
  assign high = tower[7:4];
  assign low = tower[3:0];
  assign norm = mul16(mul16(high, high), EXTENSION) ^ mul16(high, low) ^ mul16(low, low);

  // Register the norm and the conjugate
  logic [3:0] norm_reg;
  logic [3:0] conjugate_high;
  logic [3:0] conjugate_low;

  always_ff @(posedge clk) begin
    norm_reg <= norm;
    conjugate_high <= high;
    conjugate_low <= high ^ low;
  end

  // Divide the conjugate by the norm
  logic [3:0] norm_inverse;

  assign norm_inverse = inv16(norm_reg);
  assign inverse = map(FROM_TOWER, {mul16(conjugate_high, norm_inverse),
                                    mul16(conjugate_low, norm_inverse)});

endmodule
