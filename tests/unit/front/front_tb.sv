// Front-half chain testbench

module front_tb;
  import barcoo_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_LOADS = 1024;
  localparam int ENGINE_OFFSET = 18;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_index;
  logic [31:0]  beat_hard;
  logic [15:0]  beat_rel;
  logic [11:0]  beat_weak;

  logic [127:0] syndromes;
  logic         syndromes_valid;
  logic         tracker_done;
  logic [23:0]  entry_position;
  logic [8:0]   entry_weak;
  logic [11:0]  entry_rel;
  logic [383:0] entry_delta;
  logic [1:0]   load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;
  logic [1:0]   load_tag;

  logic         result_valid [2];
  logic [71:0]  result_lambda [2];
  logic [63:0]  result_omega [2];
  logic [4:0]   result_length [2];
  logic [2:0]   result_vector [2];
  logic [1:0]   result_tag [2];

  barcoo_syndrome u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_hard       (beat_hard),
    .syndromes       (syndromes),
    .syndromes_valid (syndromes_valid)
  );

  barcoo_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .beat_rel       (beat_rel),
    .beat_weak      (beat_weak),
    .done           (tracker_done),
    .entry_position (entry_position),
    .entry_weak     (entry_weak),
    .entry_rel      (entry_rel),
    .entry_delta    (entry_delta)
  );

  barcoo_updater u_updater (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (syndromes_valid),
    .syndromes      (syndromes),
    .entry_delta    (entry_delta),
    .load           (load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector)
  );

  for (genvar e = 0; e < 2; e++) begin : g_engine
    barcoo_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .load           (load[e]),
      .load_syndromes (load_syndromes),
      .load_vector    (load_vector),
      .load_tag       (load_tag),
      .result_valid   (result_valid[e]),
      .result_lambda  (result_lambda[e]),
      .result_omega   (result_omega[e]),
      .result_length  (result_length[e]),
      .result_vector  (result_vector[e]),
      .result_tag     (result_tag[e])
    );
  end

  logic [71:0]  beats [MAX_CYCLES];
  logic [147:0] expected [MAX_LOADS];
  logic [31:0]  counts [4];

  string vectors;
  int    codewords;
  int    cycles;
  int    started;
  int    result_at [2][MAX_CYCLES];
  int    passed;
  int    failed;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_front/vectors_normal";
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/engine_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    codewords = int'(counts[0]);
    cycles = int'(counts[3]);
    $display("front: %0d codewords over %0d cycles", codewords, cycles);

    passed = 0;
    failed = 0;
    started = 0;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      result_at[0][cycle] = -1;
      result_at[1][cycle] = -1;
    end

    // Hold reset for a few cycles
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_index = '0;
    beat_hard = '0;
    beat_rel = '0;
    beat_weak = '0;
    load_tag = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles + 8 * NUM_VECTORS + ENGINE_OFFSET + 4; cycle++) begin
      @(negedge clk);

      // Plan the eight results of a codeword when its syndromes appear
      if (syndromes_valid === 1'b1) begin
        load_tag = 2'(started);
        for (int s = 0; s < NUM_VECTORS; s++) begin
          result_at[s % 2][cycle + ENGINE_OFFSET + 8 * s] = NUM_VECTORS * started + s;
        end
        started++;
      end

      // Check both engines against the golden model
      for (int e = 0; e < 2; e++) begin
        if (result_at[e][cycle] >= 0) begin
          int number;
          logic [143:0] observed;
          logic [143:0] wanted;
          number = result_at[e][cycle];
          observed = {result_vector[e], result_length[e], result_omega[e], result_lambda[e]};
          wanted = {expected[number][145:143], expected[number][140:0]};
          if (result_valid[e] !== 1'b1 || result_tag[e] !== 2'(number / NUM_VECTORS)
              || observed !== wanted) begin
            $display("front: FAIL codeword %0d step %0d on engine %0d", number / NUM_VECTORS,
                     number % NUM_VECTORS, e);
            $display("  got      %h tag %0d", observed, result_tag[e]);
            $display("  expected %h", wanted);
            failed++;
          end else begin
            passed++;
            if (number % NUM_VECTORS == NUM_VECTORS - 1) begin
              $display("front: codeword %0d ok", number / NUM_VECTORS);
            end
          end
        end else if (result_valid[e] !== 1'b0) begin
          $display("front: FAIL cycle %0d unexpected result on engine %0d", cycle, e);
          failed++;
        end
      end

      if (cycle < cycles) begin
        {beat_valid, beat_first, beat_last} = beats[cycle][68:66];
        beat_index = beats[cycle][65:60];
        beat_hard = beats[cycle][59:28];
        beat_rel = beats[cycle][27:12];
        beat_weak = beats[cycle][11:0];
      end else begin
        {beat_valid, beat_first, beat_last} = '0;
      end
    end

    if (passed + failed < NUM_VECTORS * codewords) begin
      $display("front: FAIL only %0d of %0d results checked", passed + failed, NUM_VECTORS * codewords);
      failed++;
    end
    $display("front: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front: testbench failed");
    end
    $finish;
  end

endmodule
