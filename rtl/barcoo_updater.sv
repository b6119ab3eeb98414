// Test-vector syndrome updater

module barcoo_updater
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] syndromes,
  input  logic [23:0]  entry_position,
  input  logic [8:0]   entry_weak,
  output logic [NUM_ENGINES-1:0] load,
  output logic [127:0] load_syndromes,
  output logic [2:0]   load_vector
);

  localparam int UPDATER_LATENCY = 1;

  // Delta terms added per cycle, so that a whole delta fits in one step
  localparam int STEP_TERMS = NUM_SYNDROMES / STEP_CYCLES;

  logic       running;
  logic [2:0] step;
  logic [3:0] phase;
  logic [2:0] next_step;
  logic       step_due;
  logic       adding;

  assign next_step = step + 3'd1;
  assign step_due = running && (phase == 4'(STEP_CYCLES - 1)) && (step != 3'(NUM_VECTORS - 1));
  assign adding = running && (step != 3'(NUM_VECTORS - 1));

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
  logic [7:0] flip_position;
  logic [2:0] flip_weak;

  always_comb begin
    if (next_step[0]) begin
      flip_position = entry_position[7:0];
      flip_weak = entry_weak[2:0];
    end else if (next_step[1]) begin
      flip_position = entry_position[15:8];
      flip_weak = entry_weak[5:3];
    end else begin
      flip_position = entry_position[23:16];
      flip_weak = entry_weak[8:6];
    end
  end

  // Exponent step of the delta terms
  // Term j of the delta is alpha^(w + j(254 - q)). Exponents are added modulo
  // 255 with an end-around carry, so 255 stands for 0.
  logic [7:0] term_step;
  logic [7:0] cycle_step;

  assign term_step = ~flip_position - 8'd1;

  if (STEP_TERMS == 1) begin : g_one_term
    assign cycle_step = term_step;
  end else begin : g_two_terms
    assign cycle_step = {term_step[6:0], term_step[7]};
  end

  function automatic logic [7:0] add_exponent(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = 9'(a) + 9'(b);
    add_exponent = sum[7:0] + 8'(sum[8]);
  endfunction

  // Accumulate the exponent offset of the cycle's first term
  logic [7:0] offset;

  always_ff @(posedge clk) begin
    if (start || !running || (phase == 4'(STEP_CYCLES - 1)))
      offset <= '0;
    else
      offset <= add_exponent(offset, cycle_step);
  end

  // Tabulate alpha^e for e = 0 to 255, with 255 giving alpha^0
  function automatic logic [2047:0] antilog_table();
    symbol_t power;
    power = 8'h01;
    for (int e = 0; e < 256; e++) begin
      antilog_table[8*e +: 8] = power;
      power = gf_xtime(power);
    end
  endfunction

  localparam logic [2047:0] ANTILOG = antilog_table();

  // Form the cycle's delta terms

  logic [STEP_TERMS-1:0][7:0] exponent;
  logic [STEP_TERMS-1:0][7:0] term;

  for (genvar t = 0; t < STEP_TERMS; t++) begin : g_term
    if (t == 0) begin : g_first
      assign exponent[t] = add_exponent(offset, 8'(flip_weak));
    end else begin : g_next
      assign exponent[t] = add_exponent(exponent[t-1], term_step);
    end

    assign term[t] = ANTILOG[8*exponent[t] +: 8];
  end

  // Load the base syndromes, then add the next delta while rotating
  // The register turns by STEP_TERMS syndromes a cycle, adding the terms to
  // the lowest ones, so it is back in order when the next load is due.
  localparam int TERM_BITS = 8 * STEP_TERMS;

  always_ff @(posedge clk) begin
    if (start) begin
      load_syndromes <= syndromes;
      load_vector <= '0;
    end else if (adding) begin
      load_syndromes <= {load_syndromes[TERM_BITS-1:0] ^ term, load_syndromes[127:TERM_BITS]};
      if (step_due)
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
