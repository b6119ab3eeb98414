// Forney correction

module barcoo_forney
  import barcoo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Winner polynomials
  input  logic        load,
  input  logic [71:0] load_lambda,
  input  logic [63:0] load_omega,
  input  logic        apply,

  // Beat in
  input  logic        beat_active,
  input  logic [3:0]  lane_valid,
  input  logic [31:0] beat_hard,
  input  logic [31:0] beat_flip,

  // Beat out
  output logic        out_active,
  output logic [31:0] out_data
);

  // Beat m enters in cycle F+1+m and leaves in cycle F+1+m+FORNEY_PIPE
  localparam int FORNEY_PIPE = 4;
  localparam int LAMBDA_TERMS = T_CORRECT + 1;
  localparam int OMEGA_TERMS = T_CORRECT;

  // Working registers
  // Locator term n holds Lambda_n alpha^(n(4m+1)) and evaluator term n holds
  // Omega_n alpha^((n+16)(4m+1)) while beat m is evaluated, which folds the
  // X^-16 of the error value into the constants. Both step every cycle.
  logic [LAMBDA_TERMS-1:0][SYMBOL_BITS-1:0] lambda_work;
  logic [OMEGA_TERMS-1:0][SYMBOL_BITS-1:0]  omega_work;

  for (genvar n = 0; n < LAMBDA_TERMS; n++) begin : g_lambda
    localparam symbol_t LOAD_SCALE = gf_alpha_pow(n);
    localparam symbol_t STEP_SCALE = gf_alpha_pow(LANES * n);

    symbol_t coef;

    always_ff @(posedge clk) begin
      if (load)
        coef <= gf_mul(load_lambda[8*n +: 8], LOAD_SCALE);
      else
        coef <= gf_mul(coef, STEP_SCALE);
    end

    assign lambda_work[n] = coef;
  end

  for (genvar n = 0; n < OMEGA_TERMS; n++) begin : g_omega
    localparam symbol_t LOAD_SCALE = gf_alpha_pow(n + 2 * T_CORRECT);
    localparam symbol_t STEP_SCALE = gf_alpha_pow(LANES * (n + 2 * T_CORRECT));

    symbol_t coef;

    always_ff @(posedge clk) begin
      if (load)
        coef <= gf_mul(load_omega[8*n +: 8], LOAD_SCALE);
      else
        coef <= gf_mul(coef, STEP_SCALE);
    end

    assign omega_work[n] = coef;
  end

  // Latch the decision
  logic apply_reg;

  always_ff @(posedge clk) begin
    if (!rst_n)
      apply_reg <= 1'b0;
    else if (load)
      apply_reg <= apply;
  end

  // Track the beat through the pipeline
  logic [FORNEY_PIPE-1:0] active_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_pipe <= '0;
    else
      active_pipe <= {active_pipe[FORNEY_PIPE-2:0], beat_active};
  end

  assign out_active = active_pipe[FORNEY_PIPE-1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Evaluate both polynomials at alpha^(p+1)
    logic [LAMBDA_TERMS-1:0][SYMBOL_BITS-1:0] lambda_term;
    logic [OMEGA_TERMS-1:0][SYMBOL_BITS-1:0]  omega_term;
    symbol_t                                  lambda_even;
    symbol_t                                  lambda_odd;
    symbol_t                                  omega_sum;

    for (genvar n = 0; n < LAMBDA_TERMS; n++) begin : g_lambda_term
      localparam symbol_t LANE_SCALE = gf_alpha_pow(n * l);

      assign lambda_term[n] = gf_mul(lambda_work[n], LANE_SCALE);
    end

    for (genvar n = 0; n < OMEGA_TERMS; n++) begin : g_omega_term
      localparam symbol_t LANE_SCALE = gf_alpha_pow((n + 2 * T_CORRECT) * l);

      assign omega_term[n] = gf_mul(omega_work[n], LANE_SCALE);
    end

    always_comb begin
      lambda_even = '0;
      lambda_odd = '0;
      omega_sum = '0;
      for (int n = 0; n < LAMBDA_TERMS; n++) begin
        if (n % 2 == 0)
          lambda_even = lambda_even ^ lambda_term[n];
        else
          lambda_odd = lambda_odd ^ lambda_term[n];
      end
      for (int n = 0; n < OMEGA_TERMS; n++)
        omega_sum = omega_sum ^ omega_term[n];
    end

    // Select what the lane adds to its hard decision
    logic    valid;
    logic    root;
    symbol_t flip;

    assign valid = beat_active && lane_valid[l];
    assign root = valid && apply_reg && (lambda_even == lambda_odd);
    assign flip = (valid && apply_reg) ? beat_flip[8*l +: 8] : '0;

    // Stage 1: register the evaluation
    symbol_t odd_1;
    symbol_t numerator_1;
    symbol_t base_1;

    always_ff @(posedge clk) begin
      odd_1 <= lambda_odd;
      numerator_1 <= root ? omega_sum : '0;
      base_1 <= valid ? (beat_hard[8*l +: 8] ^ flip) : '0;
    end

    // Stages 2 and 3: invert the locator's odd part
    symbol_t inverse;
    symbol_t inverse_3;
    symbol_t numerator_2;
    symbol_t numerator_3;
    symbol_t base_2;
    symbol_t base_3;

    barcoo_gf_inverse u_inverse (
      .clk     (clk),
      .value   (odd_1),
      .inverse (inverse)
    );

    always_ff @(posedge clk) begin
      numerator_2 <= numerator_1;
      base_2 <= base_1;
      inverse_3 <= inverse;
      numerator_3 <= numerator_2;
      base_3 <= base_2;
    end

    // Stage 4: apply the error value
    always_ff @(posedge clk) begin
      out_data[8*l +: 8] <= base_3 ^ gf_mul(numerator_3, inverse_3);
    end
  end

endmodule
