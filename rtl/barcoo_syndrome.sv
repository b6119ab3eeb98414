// Syndrome accumulators

module barcoo_syndrome
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [31:0]  beat_hard,
  output logic [127:0] syndromes,
  output logic         syndromes_valid
);

  localparam int SYNDROME_LATENCY = 1;

  logic [127:0] accumulator;
  logic [127:0] full_beat_next;
  logic [127:0] last_beat_next;

  // Horner step for each root
  for (genvar j = 0; j < NUM_SYNDROMES; j++) begin : g_root
    localparam symbol_t ALPHA_1J = gf_alpha_pow(j);
    localparam symbol_t ALPHA_2J = gf_alpha_pow(2 * j);
    localparam symbol_t ALPHA_3J = gf_alpha_pow(3 * j);
    localparam symbol_t ALPHA_4J = gf_alpha_pow(4 * j);

    symbol_t previous;

    assign previous = beat_first ? '0 : accumulator[8*j +: 8];

    assign full_beat_next[8*j +: 8] = gf_mul(previous, ALPHA_4J)
                                    ^ gf_mul(beat_hard[7:0], ALPHA_3J)
                                    ^ gf_mul(beat_hard[15:8], ALPHA_2J)
                                    ^ gf_mul(beat_hard[23:16], ALPHA_1J)
                                    ^ beat_hard[31:24];

    // The last beat has three symbols, lane 3 being padding
    assign last_beat_next[8*j +: 8] = gf_mul(previous, ALPHA_3J)
                                    ^ gf_mul(beat_hard[7:0], ALPHA_2J)
                                    ^ gf_mul(beat_hard[15:8], ALPHA_1J)
                                    ^ beat_hard[23:16];
  end

  // Accumulate every beat
  // The reset is for four-state simulation of the netlist: synthesis folds
  // the first-beat clear into the XOR trees, where an unknown start value
  // would never resolve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (beat_valid) begin
      accumulator <= full_beat_next;
    end
  end

  // Capture the result on the last beat
  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      syndromes <= last_beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndromes_valid <= 1'b0;
    end else begin
      syndromes_valid <= beat_valid && beat_last;
    end
  end

endmodule
