// Front-half chain testbench

module front_tb;
  import barcoo_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_LOADS = 1024;
  localparam int ENGINE_OFFSET = 18;

  // Step spacing and minimum start spacing of the build's engine count
  localparam int STEP_SPACING = (NUM_ENGINES == 1) ? 16 : 8;
  localparam int START_SPACING = (NUM_ENGINES == 1) ? 128 : 64;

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
  logic [NUM_ENGINES-1:0] load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;
  logic [1:0]   load_tag;

  logic         result_valid [NUM_ENGINES];
  logic [71:0]  result_lambda [NUM_ENGINES];
  logic [63:0]  result_omega [NUM_ENGINES];
  logic [4:0]   result_length [NUM_ENGINES];
  logic [2:0]   result_vector [NUM_ENGINES];
  logic [1:0]   result_tag [NUM_ENGINES];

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
    .entry_weak     (entry_weak)
  );

  barcoo_updater u_updater (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (syndromes_valid),
    .syndromes      (syndromes),
    .entry_position (entry_position),
    .entry_weak     (entry_weak),
    .load           (load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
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
  int    source;
  int    last_start;
  int    drain_end;
  int    result_at [NUM_ENGINES][MAX_CYCLES];
  int    passed;
  int    failed;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/engine_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    codewords = int'(counts[0]);
    cycles = int'(counts[3]);
    $display("front: %0d codewords in %0d beats, %0d engine(s), starts at least %0d cycles apart",
             codewords, cycles, NUM_ENGINES, START_SPACING);

    passed = 0;
    failed = 0;
    started = 0;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        result_at[e][cycle] = -1;
      end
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

    source = 0;
    last_start = -START_SPACING;
    drain_end = MAX_CYCLES - STEP_SPACING * NUM_VECTORS - ENGINE_OFFSET;
    for (int cycle = 0; cycle < drain_end; cycle++) begin
      @(negedge clk);

      // Plan the eight results of a codeword when its syndromes appear
      if (syndromes_valid === 1'b1) begin
        load_tag = 2'(started);
        for (int s = 0; s < NUM_VECTORS; s++) begin
          result_at[s % NUM_ENGINES][cycle + ENGINE_OFFSET + STEP_SPACING * s] = NUM_VECTORS * started + s;
        end
        started++;
      end

      // Check every engine against the golden model
      for (int e = 0; e < NUM_ENGINES; e++) begin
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

      // Feed the next beat, holding a start back to the minimum spacing
      if (source < cycles && !(beats[source][68:67] == 2'b11 && cycle - last_start < START_SPACING)) begin
        {beat_valid, beat_first, beat_last} = beats[source][68:66];
        beat_index = beats[source][65:60];
        beat_hard = beats[source][59:28];
        beat_rel = beats[source][27:12];
        beat_weak = beats[source][11:0];
        if (beats[source][68:67] == 2'b11) begin
          last_start = cycle;
        end
        source++;
        if (source == cycles) begin
          drain_end = cycle + 1 + STEP_SPACING * NUM_VECTORS + ENGINE_OFFSET + 4;
        end
      end else begin
        {beat_valid, beat_first, beat_last} = '0;
      end
    end

    if (source < cycles) begin
      $display("front: FAIL only %0d of %0d beats sent", source, cycles);
      failed++;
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
