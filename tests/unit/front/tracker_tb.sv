// Weak-symbol tracker testbench

module tracker_tb;
  import barcoo_pkg::*;

  localparam int LATENCY_CYCLES = 3;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_CODEWORDS = 256;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_index;
  logic [15:0]  beat_rel;
  logic [11:0]  beat_weak;
  logic         done;
  logic [23:0]  entry_position;
  logic [8:0]   entry_weak;
  logic [11:0]  entry_rel;
  logic [383:0] entry_delta;

  barcoo_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .beat_rel       (beat_rel),
    .beat_weak      (beat_weak),
    .done           (done),
    .entry_position (entry_position),
    .entry_weak     (entry_weak),
    .entry_rel      (entry_rel),
    .entry_delta    (entry_delta)
  );

  logic [71:0]  beats [MAX_CYCLES];
  logic [47:0]  expected_meta [MAX_CODEWORDS];
  logic [383:0] expected_delta [MAX_CODEWORDS];
  logic [31:0]  counts [4];

  string vectors;
  int    codewords;
  int    cycles;
  int    results;
  int    passed;
  int    failed;
  logic [LATENCY_CYCLES-1:0] last_history;
  logic [44:0] observed_meta;

  assign observed_meta = {entry_position, entry_weak, entry_rel};

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Compare all outputs with one codeword's expected entries
  function automatic bit entries_match(int number);
    return observed_meta === expected_meta[number][44:0] && entry_delta === expected_delta[number];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/tracker_meta.hex"}, expected_meta);
    $readmemh({vectors, "/tracker_delta.hex"}, expected_delta);
    $readmemh({vectors, "/counts.hex"}, counts);
    codewords = int'(counts[0]);
    cycles = int'(counts[3]);
    $display("tracker: %0d codewords over %0d cycles", codewords, cycles);

    passed = 0;
    failed = 0;
    results = 0;
    last_history = '0;

    // Hold reset for a few cycles
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_index = '0;
    beat_rel = '0;
    beat_weak = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive one beat per cycle and check what the last edge produced
    for (int cycle = 0; cycle <= cycles + LATENCY_CYCLES; cycle++) begin
      @(negedge clk);
      if (done !== last_history[LATENCY_CYCLES-1]) begin
        $display("tracker: FAIL cycle %0d done %b, expected %b", cycle, done,
                 last_history[LATENCY_CYCLES-1]);
        failed++;
      end
      if (done === 1'b1) begin
        if (!entries_match(results)) begin
          $display("tracker: FAIL codeword %0d", results);
          $display("  got      position %h weak %h rel %h", entry_position, entry_weak, entry_rel);
          $display("  expected position %h weak %h rel %h", expected_meta[results][44:21],
                   expected_meta[results][20:12], expected_meta[results][11:0]);
          $display("  got      delta %h", entry_delta);
          $display("  expected delta %h", expected_delta[results]);
          failed++;
        end else begin
          $display("tracker: codeword %0d ok, positions %0d %0d %0d", results,
                   entry_position[7:0], entry_position[15:8], entry_position[23:16]);
          passed++;
        end
        results++;
      end else if (results > 0 && !entries_match(results - 1)) begin
        $display("tracker: FAIL cycle %0d entries of codeword %0d not held", cycle, results - 1);
        failed++;
      end

      if (cycle < cycles) begin
        {beat_valid, beat_first, beat_last} = beats[cycle][68:66];
        beat_index = beats[cycle][65:60];
        beat_rel = beats[cycle][27:12];
        beat_weak = beats[cycle][11:0];
      end else begin
        {beat_valid, beat_first, beat_last} = '0;
      end
      last_history = (last_history << 1) | LATENCY_CYCLES'(beat_valid && beat_last);
    end

    if (results != codewords) begin
      $display("tracker: FAIL %0d results for %0d codewords", results, codewords);
      failed++;
    end
    $display("tracker: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tracker: testbench failed");
    end
    $finish;
  end

endmodule
