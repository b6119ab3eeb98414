// Winner select

module barcoo_winner
  import barcoo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // Chien results, candidate v in the v-th field of each bus
  input  logic [63:0] root_count,
  input  logic [63:0] changed_count,
  input  logic [95:0] metric,
  input  logic [31:0] degree,
  input  logic [39:0] length,

  // Mode of the codeword
  input  logic        hard_only,
  input  logic        bypass,
  input  logic        protocol_error,

  // Decision
  output logic        done,
  output logic [2:0]  winner,
  output logic        fail,
  output logic [3:0]  corrections,
  output logic        apply
);

  // done is high in cycle S + WINNER_LATENCY after start in cycle S
  localparam int WINNER_LATENCY = 3;

  // The tree registers only which candidate leads, and reads the metrics
  // again in each stage, so the counters' results must hold from the start
  // cycle until done. They hold until the next pass, at least 64 cycles.

  // Test each candidate
  logic [NUM_VECTORS-1:0] success;

  for (genvar v = 0; v < NUM_VECTORS; v++) begin : g_candidate
    assign success[v] = (root_count[8*v +: 8] == {4'd0, degree[4*v +: 4]})
                     && ({1'b0, degree[4*v +: 4]} == length[5*v +: 5])
                     && (!hard_only || v == 0);
  end

  // Compare pairs
  // Each comparison keeps the lower candidate unless only the upper one
  // succeeded or its metric is smaller, so ties go to the lower vector.
  logic [3:0] pair_valid;
  logic [3:0] pair_upper;
  logic       pair_active;
  logic       pair_bypass;
  logic       pair_protocol;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_active <= 1'b0;
    else
      pair_active <= start;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_valid[i] <= success[2*i] || success[2*i+1];
      pair_upper[i] <= success[2*i+1]
                    && (!success[2*i] || metric[24*i+12 +: 12] < metric[24*i +: 12]);
    end
    pair_bypass <= bypass;
    pair_protocol <= protocol_error;
  end

  // Compare quads
  logic [11:0]     pair_metric [4];
  logic [1:0]      quad_valid;
  logic [1:0][1:0] quad_index;
  logic            quad_active;
  logic            quad_bypass;
  logic            quad_protocol;

  always_comb begin
    for (int i = 0; i < 4; i++)
      pair_metric[i] = metric[12*(2*i + int'(pair_upper[i])) +: 12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_active <= 1'b0;
    else
      quad_active <= pair_active;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      quad_valid[j] <= pair_valid[2*j] || pair_valid[2*j+1];
      if (pair_valid[2*j+1] && (!pair_valid[2*j] || pair_metric[2*j+1] < pair_metric[2*j]))
        quad_index[j] <= {1'b1, pair_upper[2*j+1]};
      else
        quad_index[j] <= {1'b0, pair_upper[2*j]};
    end
    quad_bypass <= pair_bypass;
    quad_protocol <= pair_protocol;
  end

  // Decide
  logic [11:0] lower_metric;
  logic [11:0] upper_metric;
  logic        upper_wins;
  logic [2:0]  best;
  logic        best_valid;

  assign lower_metric = metric[12*quad_index[0] +: 12];
  assign upper_metric = metric[12*(4 + int'(quad_index[1])) +: 12];
  assign upper_wins = quad_valid[1] && (!quad_valid[0] || upper_metric < lower_metric);
  assign best = upper_wins ? {1'b1, quad_index[1]} : {1'b0, quad_index[0]};
  assign best_valid = quad_valid[0] || quad_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      winner <= '0;
      fail <= 1'b0;
      corrections <= '0;
      apply <= 1'b0;
    end else begin
      done <= quad_active;
      if (quad_active) begin
        if (quad_protocol || quad_bypass || !best_valid) begin
          winner <= '0;
          fail <= quad_protocol || (!quad_bypass && !best_valid);
          corrections <= '0;
          apply <= 1'b0;
        end else begin
          winner <= best;
          fail <= 1'b0;
          corrections <= changed_count[8*best +: 4];
          apply <= 1'b1;
        end
      end
    end
  end

endmodule
