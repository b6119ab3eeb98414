// Codeword sequencer

module barcoo_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // Accepted start, one cycle after in_start is sampled
  input  logic       start,
  input  logic [2:0] start_tag,

  // Unit outputs that must land on their offsets
  input  logic       syndromes_valid,
  input  logic       winner_done,

  // Unit steps, each with the tag of its codeword
  output logic       updater_start,
  output logic [1:0] updater_tag,
  output logic       rel_start,
  output logic [2:0] rel_tag,
  output logic       pass_start,
  output logic [1:0] pass_tag,
  output logic       winner_start,
  output logic [1:0] winner_tag,
  output logic       store_read,
  output logic [1:0] store_tag,
  output logic       hard_start,
  output logic [2:0] hard_tag,
  output logic       forney_load,
  output logic [1:0] forney_tag,
  output logic       output_start,
  output logic [1:0] output_tag
);

  // Unit latencies
  // These repeat the figures that each unit states. A unit that changes its
  // latency trips the checks at the end of this module or in the output
  // stage, so update the figure here with it.
  localparam int LATENCY = barcoo_pkg::LATENCY;
  localparam int BEAT_FIRST = 1;
  localparam int SYNDROME_LATENCY = 1;
  localparam int STEP_CYCLES = barcoo_pkg::STEP_CYCLES;
  localparam int MIN_SPACING = barcoo_pkg::MIN_SPACING;
  localparam int ENGINE_LATENCY = 17;
  localparam int CHIEN_LATENCY = 66;
  localparam int WINNER_LATENCY = 3;
  localparam int FORNEY_PIPE = 4;
  localparam int STREAM_LEAD = 5;
  localparam int STORE_LEAD = 2;

  // Offsets from the cycle in which in_start is sampled
  // The store read waits for the Forney load, which is placed back from the
  // output, so the cycles between the winner and the read are the padding.
  localparam int UPDATER_AT = BEAT_FIRST + 63 + SYNDROME_LATENCY;
  localparam int LAST_RESULT_AT = UPDATER_AT + 1 + 7 * STEP_CYCLES + ENGINE_LATENCY;
  localparam int PASS_AT = LAST_RESULT_AT + 1;
  localparam int REL_AT = PASS_AT + 1 - STREAM_LEAD;
  localparam int WINNER_AT = PASS_AT + CHIEN_LATENCY;
  localparam int OUTPUT_AT = LATENCY - 1;
  localparam int FORNEY_AT = OUTPUT_AT - 1 - FORNEY_PIPE;
  localparam int HARD_AT = FORNEY_AT + 1 - STREAM_LEAD;
  localparam int STORE_AT = FORNEY_AT - STORE_LEAD;
  localparam int TIMER_END = OUTPUT_AT - 1;

  // Check the chain against the latency
  if (STORE_AT < WINNER_AT + WINNER_LATENCY) begin : g_chain_check
    $error("decoder chain is longer than LATENCY");
  end

  if (OUTPUT_AT - BEAT_FIRST >= 4 * MIN_SPACING) begin : g_timer_check
    $error("four codeword timers are not enough");
  end

  logic [3:0]      timer_active;
  logic [3:0][8:0] timer_count;
  logic [3:0]      timer_high;

  // Run one timer per codeword in flight
  // A timer counts the offset of its codeword and stops after the output
  // step. Starts are at least the minimum spacing apart, so a timer is free
  // again long before its tag comes round.
  for (genvar slot = 0; slot < 4; slot++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_active[slot] <= 1'b0;
      end
      else if (start && (start_tag[1:0] == slot)) begin
        timer_active[slot] <= 1'b1;
      end
      else if (timer_count[slot] == 9'(TIMER_END)) begin
        timer_active[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start && (start_tag[1:0] == slot)) begin
        timer_count[slot] <= 9'(BEAT_FIRST + 1);
        timer_high[slot] <= start_tag[2];
      end
      else if (timer_active[slot]) begin
        timer_count[slot] <= timer_count[slot] + 9'd1;
      end
    end
  end

  // Decode one step, one cycle ahead so the pulse leaves a register
  function automatic logic [3:0] step_due(
    input int              offset,
    input logic [3:0]      active,
    input logic [3:0][8:0] count,
    input logic [3:0]      high
  );
    logic [3:0] due;
    due = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (active[slot] && (count[slot] == 9'(offset - 1))) begin
        due[0] = 1'b1;
        due[3:1] = {high[slot], 2'(slot)};
      end
    end
    return due;
  endfunction

  logic [3:0] updater_due;
  logic [3:0] rel_due;
  logic [3:0] pass_due;
  logic [3:0] winner_due;
  logic [3:0] store_due;
  logic [3:0] hard_due;
  logic [3:0] forney_due;
  logic [3:0] output_due;

  assign updater_due = step_due(UPDATER_AT, timer_active, timer_count, timer_high);
  assign rel_due = step_due(REL_AT, timer_active, timer_count, timer_high);
  assign pass_due = step_due(PASS_AT, timer_active, timer_count, timer_high);
  assign winner_due = step_due(WINNER_AT, timer_active, timer_count, timer_high);
  assign store_due = step_due(STORE_AT, timer_active, timer_count, timer_high);
  assign hard_due = step_due(HARD_AT, timer_active, timer_count, timer_high);
  assign forney_due = step_due(FORNEY_AT, timer_active, timer_count, timer_high);
  assign output_due = step_due(OUTPUT_AT, timer_active, timer_count, timer_high);

  // Register the pulses and hold each tag until the step comes again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updater_start <= 1'b0;
      rel_start <= 1'b0;
      pass_start <= 1'b0;
      winner_start <= 1'b0;
      store_read <= 1'b0;
      hard_start <= 1'b0;
      forney_load <= 1'b0;
      output_start <= 1'b0;
    end
    else begin
      updater_start <= updater_due[0];
      rel_start <= rel_due[0];
      pass_start <= pass_due[0];
      winner_start <= winner_due[0];
      store_read <= store_due[0];
      hard_start <= hard_due[0];
      forney_load <= forney_due[0];
      output_start <= output_due[0];
    end
  end

  always_ff @(posedge clk) begin
    if (updater_due[0])
      updater_tag <= updater_due[2:1];
    if (rel_due[0])
      rel_tag <= rel_due[3:1];
    if (pass_due[0])
      pass_tag <= pass_due[2:1];
    if (winner_due[0])
      winner_tag <= winner_due[2:1];
    if (store_due[0])
      store_tag <= store_due[2:1];
    if (hard_due[0])
      hard_tag <= hard_due[3:1];
    if (forney_due[0])
      forney_tag <= forney_due[2:1];
    if (output_due[0])
      output_tag <= output_due[2:1];
  end

  // Check the units against their offsets
  logic winner_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      winner_pending <= 1'b0;
    else if (winner_start)
      winner_pending <= 1'b1;
    else if (winner_done)
      winner_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (syndromes_valid == updater_start);
      assert (!(store_read && winner_pending));
    end
  end

endmodule
