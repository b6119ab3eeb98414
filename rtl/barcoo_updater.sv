// Test-vector syndrome updater

module barcoo_updater
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] syndromes,
  input  logic [383:0] entry_delta,
  output logic [NUM_ENGINES-1:0] load,
  output logic [127:0] load_syndromes,
  output logic [2:0]   load_vector
);

  localparam int UPDATER_LATENCY = 1;

  logic       running;
  logic [2:0] step;
  logic [3:0] phase;
  logic [2:0] next_step;
  logic       step_due;

  assign next_step = step + 3'd1;
  assign step_due = running && (phase == 4'(STEP_CYCLES - 1)) && (step != 3'(NUM_VECTORS - 1));

  // Count steps and cycles within a step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      phase <= '0;
    end else if (running) begin
      phase <= phase + 4'd1;
      if (phase == 4'(STEP_CYCLES - 1)) begin
        phase <= '0;
        step <= next_step;
        running <= step_due;
      end
    end
  end

  // Pick the entry whose flip changes at the next step
  logic [127:0] step_delta;

  always_comb begin
    if (next_step[0]) begin
      step_delta = entry_delta[127:0];
    end else if (next_step[1]) begin
      step_delta = entry_delta[255:128];
    end else begin
      step_delta = entry_delta[383:256];
    end
  end

  // Load the base syndromes, then add one delta per step
  always_ff @(posedge clk) begin
    if (start) begin
      load_syndromes <= syndromes;
      load_vector <= '0;
    end else if (step_due) begin
      load_syndromes <= load_syndromes ^ step_delta;
      load_vector <= next_step ^ (next_step >> 1);
    end
  end

  // Hand step s to engine s mod NUM_ENGINES
  function automatic logic [NUM_ENGINES-1:0] engine_select(input logic [2:0] step_index);
    engine_select = '0;
    engine_select[int'(step_index) % NUM_ENGINES] = 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else if (start) begin
      load <= engine_select(3'd0);
    end else if (step_due) begin
      load <= engine_select(next_step);
    end else begin
      load <= '0;
    end
  end

endmodule
