// RiBM key-equation engine

module barcoo_engine
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] load_syndromes,
  input  logic [2:0]   load_vector,
  input  logic [1:0]   load_tag,
  output logic         result_valid,
  output logic [71:0]  result_lambda,
  output logic [63:0]  result_omega,
  output logic [4:0]   result_length,
  output logic [2:0]   result_vector,
  output logic [1:0]   result_tag
);

  localparam int ENGINE_LATENCY = NUM_SYNDROMES + 1;

  symbol_t           delta [NUM_PE];
  symbol_t           theta [NUM_PE];
  symbol_t           delta_next [NUM_PE];
  symbol_t           gamma;
  logic signed [5:0] k;
  logic              exchange;

  assign exchange = (delta[0] != '0) && !k[5];

  // Processing elements
  for (genvar i = 0; i < NUM_PE; i++) begin : g_pe
    symbol_t upper;
    symbol_t start_value;

    if (i < NUM_PE - 1) begin : g_upper
      assign upper = delta[i+1];
    end else begin : g_top
      assign upper = '0;
    end

    if (i < NUM_SYNDROMES) begin : g_syndrome
      assign start_value = load_syndromes[8*i +: 8];
    end else if (i < NUM_PE - 1) begin : g_zero
      assign start_value = '0;
    end else begin : g_one
      assign start_value = 8'h01;
    end

    assign delta_next[i] = gf_mul(gamma, upper) ^ gf_mul(delta[0], theta[i]);

    always_ff @(posedge clk) begin
      if (load) begin
        delta[i] <= start_value;
        theta[i] <= start_value;
      end else begin
        delta[i] <= delta_next[i];
        if (exchange) begin
          theta[i] <= upper;
        end
      end
    end
  end

  // Scale factor and order
  always_ff @(posedge clk) begin
    if (load) begin
      gamma <= 8'h01;
      k <= '0;
    end else if (exchange) begin
      gamma <= delta[0];
      k <= -k - 6'sd1;
    end else begin
      k <= k + 6'sd1;
    end
  end

  // Count iterations
  logic       busy;
  logic [3:0] iteration;
  logic       finishing;
  logic [2:0] working_vector;
  logic [1:0] working_tag;

  assign finishing = busy && (iteration == 4'(NUM_SYNDROMES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
    end else if (load) begin
      busy <= 1'b1;
      iteration <= '0;
    end else if (busy) begin
      busy <= !finishing;
      iteration <= iteration + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      working_vector <= load_vector;
      working_tag <= load_tag;
    end
  end

  // Length from the order after the last iteration, L = (16 - k) / 2
  logic [6:0] length_twice;

  assign length_twice = exchange ? 7'(7'sd17 + k) : 7'(7'sd15 - k);

  // Capture the last iteration on the edge that loads the next vector.
  // The bank is written once per vector, so its clock is gated.
  logic result_clk;

  barcoo_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finishing),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int n = 0; n <= T_CORRECT; n++) begin
      result_lambda[8*n +: 8] <= delta_next[T_CORRECT+n];
    end
    for (int n = 0; n < T_CORRECT; n++) begin
      result_omega[8*n +: 8] <= delta_next[n];
    end
    result_length <= length_twice[5:1];
    result_vector <= working_vector;
    result_tag <= working_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finishing;
    end
  end

endmodule
