// Input stage and framing

module barcoo_input
  import barcoo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // West input stream
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_hard,
  input  logic [15:0] in_rel,
  input  logic [11:0] in_weak,

  // Configuration
  input  logic        control_bypass,
  input  logic        control_hard_only,

  // Beat bus
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [5:0]  beat_index,
  output logic [2:0]  beat_tag,
  output logic [31:0] beat_hard,
  output logic [15:0] beat_rel,
  output logic [11:0] beat_weak,

  // Codeword flags, valid with beat_last
  output logic        codeword_protocol,
  output logic        codeword_bypass,
  output logic        codeword_hard_only,

  // Delay-buffer words, two beats each
  output logic        pack_valid,
  output logic [2:0]  pack_tag,
  output logic [4:0]  pack_word,
  output logic [63:0] pack_hard,
  output logic [31:0] pack_rel,

  // Stray beat
  output logic        stray_beat
);

  logic        port_valid;
  logic        port_start;
  logic [31:0] port_hard;
  logic [15:0] port_rel;
  logic [11:0] port_weak;
  logic        port_bypass;
  logic        port_hard_only;

  logic        slot_active;
  logic [5:0]  slot_count;
  logic [2:0]  slot_tag;
  logic [2:0]  next_tag;
  logic        slot_protocol;
  logic        slot_bypass;
  logic        slot_hard_only;

  logic        accept;
  logic        slot_next;
  logic        guard_active;
  logic        beat_error;
  logic        padding;

  logic [31:0] half_hard;
  logic [15:0] half_rel;

  // Register the ports
  // CONTROL is sampled with the stream, so a write that lands on the start
  // edge leaves that codeword in the old mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end
    else begin
      port_valid <= in_valid;
      port_start <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    port_hard <= in_hard;
    port_rel <= in_rel;
    port_weak <= in_weak;
    port_bypass <= control_bypass;
    port_hard_only <= control_hard_only;
  end

  // Classify the beat
  assign accept = !slot_active && !guard_active && port_valid && port_start;
  assign beat_valid = slot_active || accept;
  assign beat_first = accept;
  assign beat_index = slot_count;
  assign beat_last = slot_active && (slot_count == 6'd63);
  assign beat_tag = accept ? next_tag : slot_tag;
  assign beat_error = slot_active && (!port_valid || port_start);
  assign slot_next = beat_valid && !beat_last;

  // Flag a stray beat held in the port registers
  // A start in the guard after a slot is a stray beat too.
  assign stray_beat = port_valid && !slot_active && !(port_start && !guard_active);

  // Zero the beats of a gap and the padding lane
  assign padding = slot_count == 6'd63;

  always_comb begin
    beat_hard = port_valid ? port_hard : '0;
    beat_rel = port_valid ? port_rel : '0;
    beat_weak = port_valid ? port_weak : '0;
    if (padding) begin
      beat_hard[31:24] = '0;
      beat_rel[15:12] = '0;
      beat_weak[11:9] = '0;
    end
  end

  // Track the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      slot_tag <= '0;
      next_tag <= '0;
    end
    else begin
      slot_active <= slot_next;
      if (beat_valid)
        slot_count <= slot_count + 6'd1;
      if (accept) begin
        slot_tag <= next_tag;
        next_tag <= next_tag + 3'd1;
      end
    end
  end

  // Hold off starts until the minimum spacing has passed
  localparam int GUARD_CYCLES = MIN_SPACING - BEATS;

  if (GUARD_CYCLES > 0) begin : g_guard
    logic [5:0] guard_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        guard_active <= 1'b0;
        guard_count <= '0;
      end
      else if (beat_last) begin
        guard_active <= 1'b1;
        guard_count <= '0;
      end
      else if (guard_active) begin
        guard_count <= guard_count + 6'd1;
        if (guard_count == 6'(GUARD_CYCLES - 1))
          guard_active <= 1'b0;
      end
    end
  end
  else begin : g_no_guard
    assign guard_active = 1'b0;
  end

  // Collect the codeword flags
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_protocol <= 1'b0;
      slot_bypass <= port_bypass;
      slot_hard_only <= port_hard_only;
    end
    else if (beat_error) begin
      slot_protocol <= 1'b1;
    end
  end

  assign codeword_protocol = slot_protocol || beat_error;
  assign codeword_bypass = slot_bypass;
  assign codeword_hard_only = slot_hard_only;

  // Pack two beats per buffer word
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      half_hard <= beat_hard;
      half_rel <= beat_rel;
    end
    if (beat_valid && beat_index[0]) begin
      pack_hard <= {beat_hard, half_hard};
      pack_rel <= {beat_rel, half_rel};
      pack_word <= beat_index[5:1];
      pack_tag <= beat_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pack_valid <= 1'b0;
    else
      pack_valid <= beat_valid && beat_index[0];
  end

endmodule
