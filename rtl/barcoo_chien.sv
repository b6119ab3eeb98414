// Chien root counter

module barcoo_chien
  import barcoo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Candidate locator from the engine bus
  input  logic        shadow_load,
  input  logic [71:0] shadow_lambda,
  input  logic [4:0]  shadow_length,

  // Pass and beat
  input  logic        pass_start,
  input  logic        beat_active,
  input  logic [3:0]  lane_valid,
  input  logic [15:0] beat_rel,
  input  logic [3:0]  flip_hit,

  // Pass results
  output logic [7:0]  root_count,
  output logic [7:0]  changed_count,
  output logic [11:0] metric,
  output logic [3:0]  degree,
  output logic [4:0]  length
);

  // Results appear in cycle P + CHIEN_LATENCY after pass_start in cycle P
  localparam int CHIEN_LATENCY = 66;
  localparam int TERMS = T_CORRECT + 1;

  // Shadow bank
  logic                              shadow_clk;
  logic [TERMS-1:0][SYMBOL_BITS-1:0] shadow_coef;
  logic [4:0]                        shadow_len;

  barcoo_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_coef <= shadow_lambda;
    shadow_len <= shadow_length;
  end

  // Find the locator degree
  logic [3:0] shadow_degree;

  always_comb begin
    shadow_degree = '0;
    for (int n = 1; n < TERMS; n++) begin
      if (shadow_coef[n] != '0)
        shadow_degree = 4'(n);
    end
  end

  // Working registers
  // Term n holds Lambda_n alpha^(n(4m+1)) while beat m is evaluated. It is
  // stepped every cycle, because beats follow pass_start without a gap.
  // Reset them, so that the load multiplexer never combines an unknown step
  // value in a four-state simulation of the netlist.
  logic [TERMS-1:0][SYMBOL_BITS-1:0] work;

  for (genvar n = 0; n < TERMS; n++) begin : g_term
    localparam symbol_t LOAD_SCALE = gf_alpha_pow(n);
    localparam symbol_t STEP_SCALE = gf_alpha_pow(LANES * n);

    symbol_t coef;

    always_ff @(posedge clk) begin
      if (!rst_n)
        coef <= '0;
      else if (pass_start)
        coef <= gf_mul(shadow_coef[n], LOAD_SCALE);
      else
        coef <= gf_mul(coef, STEP_SCALE);
    end

    assign work[n] = coef;
  end

  // Evaluate the locator at four positions
  logic [LANES-1:0] root;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [TERMS-1:0][SYMBOL_BITS-1:0] term;
    symbol_t                           sum;

    for (genvar n = 0; n < TERMS; n++) begin : g_term
      localparam symbol_t LANE_SCALE = gf_alpha_pow(n * l);

      assign term[n] = gf_mul(work[n], LANE_SCALE);
    end

    always_comb begin
      sum = '0;
      for (int n = 0; n < TERMS; n++)
        sum = sum ^ term[n];
    end

    assign root[l] = (sum == '0) && lane_valid[l];
  end

  // Count beats of the pass
  logic [5:0] beat_index;
  logic       first_beat;
  logic       last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_index <= '0;
    else if (pass_start)
      beat_index <= '0;
    else if (beat_active)
      beat_index <= beat_index + 6'd1;
  end

  assign first_beat = beat_active && (beat_index == 6'd0);
  assign last_beat = beat_active && (beat_index == 6'd63);

  // Keep degree and length with the pass
  // A back-to-back pass_start overwrites the pass copy at the edge that
  // registers the last beat, so a second copy follows the beat pipeline.
  logic [3:0] pass_degree;
  logic [4:0] pass_length;
  logic [3:0] final_degree;
  logic [4:0] final_length;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_degree <= shadow_degree;
      pass_length <= shadow_len;
    end
    if (last_beat) begin
      final_degree <= pass_degree;
      final_length <= pass_length;
    end
  end

  // Register roots, changes and their reliabilities
  logic                    count_first;
  logic                    count_last;
  logic [LANES-1:0]        count_root;
  logic [LANES-1:0]        count_changed;
  logic [LANES-1:0][3:0]   count_rel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_first <= 1'b0;
      count_last <= 1'b0;
    end else begin
      count_first <= first_beat;
      count_last <= last_beat;
    end
  end

  logic [LANES-1:0] changed;

  assign changed = root | (flip_hit & lane_valid);

  always_ff @(posedge clk) begin
    count_root <= root;
    count_changed <= changed;
    for (int l = 0; l < LANES; l++)
      count_rel[l] <= changed[l] ? beat_rel[4*l +: 4] : 4'd0;
  end

  // Sum the beat
  logic [2:0] beat_roots;
  logic [2:0] beat_changes;
  logic [5:0] beat_metric;

  always_comb begin
    beat_roots = '0;
    beat_changes = '0;
    beat_metric = '0;
    for (int l = 0; l < LANES; l++) begin
      beat_roots = beat_roots + 3'(count_root[l]);
      beat_changes = beat_changes + 3'(count_changed[l]);
      beat_metric = beat_metric + 6'(count_rel[l]);
    end
  end

  // Accumulate over the pass
  logic [7:0]  root_total;
  logic [7:0]  changed_total;
  logic [11:0] metric_total;
  logic [7:0]  root_next;
  logic [7:0]  changed_next;
  logic [11:0] metric_next;

  assign root_next = (count_first ? 8'd0 : root_total) + 8'(beat_roots);
  assign changed_next = (count_first ? 8'd0 : changed_total) + 8'(beat_changes);
  assign metric_next = (count_first ? 12'd0 : metric_total) + 12'(beat_metric);

  // Run the totals in every cycle; the first beat of a pass restarts them
  always_ff @(posedge clk) begin
    root_total <= root_next;
    changed_total <= changed_next;
    metric_total <= metric_next;
  end

  // Publish the results
  always_ff @(posedge clk) begin
    if (count_last) begin
      root_count <= root_next;
      changed_count <= changed_next;
      metric <= metric_next;
      degree <= final_degree;
      length <= final_length;
    end
  end

endmodule
