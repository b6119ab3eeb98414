// Weak-symbol tracker testbench

module tracker_tb;
  import barcoo_pkg::*;

  // Cycles from the last beat at the inputs to valid entries and to done
  localparam int ENTRY_DELAY = 2;
  localparam int DONE_DELAY = 3;
  localparam int RESET_CYCLES = 3;
  localparam int MAX_LINES = 8192;
  localparam int MAX_CYCLES = 16384;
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
    .entry_weak     (entry_weak)
  );

  logic [71:0] beats [MAX_LINES];
  logic [35:0] expected [MAX_CODEWORDS];
  logic [31:0] counts [4];

  // Expected outputs by cycle: the codeword whose entries show, and done
  int entries_of [MAX_CYCLES];
  bit done_at [MAX_CYCLES];

  string vectors;
  int    codewords;
  int    lines;
  int    first_line [MAX_CODEWORDS];
  int    reset_codeword [2];
  int    reset_beat [2];
  int    resets_done;
  int    passed;
  int    failed;
  int    results;
  int    shown;
  int    reported;
  int    held_checks;
  int    source;
  int    codeword;
  int    reset_left;
  int    cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  function automatic string entries_text(logic [32:0] value);
    return $sformatf("positions %0d %0d %0d weak %0d %0d %0d", value[16:9], value[24:17], value[32:25],
                     value[2:0], value[5:3], value[8:6]);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/tracker_meta.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    codewords = int'(counts[0]);
    lines = int'(counts[3]);

    // Find the first beat of every codeword
    codeword = 0;
    for (int line = 0; line < lines; line++) begin
      if (beats[line][68:67] == 2'b11) begin
        first_line[codeword] = line;
        codeword++;
      end
    end
    if (codeword != codewords) begin
      $fatal(1, "tracker: FAIL %0d first beats for %0d codewords", codeword, codewords);
    end

    // Reset once in the middle of a codeword and once on its last beat, and
    // send that codeword again from its first beat after each reset
    reset_codeword[0] = 12;
    reset_beat[0] = 30;
    reset_codeword[1] = 20;
    reset_beat[1] = 63;
    $display("tracker: %0d codewords in %0d beats, core resets at beat %0d of codeword %0d and beat %0d of %0d",
             codewords, lines, reset_beat[0], reset_codeword[0], reset_beat[1], reset_codeword[1]);

    for (int c = 0; c < MAX_CYCLES; c++) begin
      entries_of[c] = -1;
      done_at[c] = 1'b0;
    end
    passed = 0;
    failed = 0;
    results = 0;
    shown = -1;
    reported = -1;
    held_checks = 0;
    resets_done = 0;
    reset_left = 0;
    source = 0;
    codeword = -1;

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

    // Each loop pass checks the outputs of one cycle and drives its inputs
    for (cycle = 0; cycle < MAX_CYCLES - 8; cycle++) begin
      @(negedge clk);

      // Check done against the beat timing
      if (done !== done_at[cycle]) begin
        $display("tracker: FAIL cycle %0d done %b, expected %b", cycle, done, done_at[cycle]);
        failed++;
      end
      if (done_at[cycle]) begin
        results++;
      end

      // Check the entries in every cycle in which they are defined
      if (entries_of[cycle] >= 0) begin
        int number;
        number = entries_of[cycle];
        if ({entry_position, entry_weak} !== expected[number][32:0]) begin
          if (number != reported) begin
            $display("tracker: FAIL cycle %0d codeword %0d", cycle, number);
            $display("  got      %s", entries_text({entry_position, entry_weak}));
            $display("  expected %s", entries_text(expected[number][32:0]));
          end
          reported = number;
          failed++;
        end else if (number != shown) begin
          $display("tracker: codeword %0d ok, %s", number, entries_text(expected[number][32:0]));
          passed++;
        end else begin
          held_checks++;
        end
        shown = number;
      end

      // Stop once the last codeword's done has been checked
      if (source >= lines && results == codewords) begin
        break;
      end

      // Drive a reset, then go back to the first beat of the codeword
      if (reset_left > 0) begin
        rst_n = 1'b0;
        {beat_valid, beat_first, beat_last} = 3'($urandom);
        beat_index = 6'($urandom);
        beat_rel = 16'($urandom);
        beat_weak = 12'($urandom);
        reset_left--;
        if (reset_left == 0) begin
          source = first_line[reset_codeword[resets_done - 1]];
        end
        continue;
      end
      rst_n = 1'b1;

      // Drive the next beat, or idle noise once the stream has ended
      if (source < lines) begin
        {beat_valid, beat_first, beat_last} = beats[source][68:66];
        beat_index = beats[source][65:60];
        beat_rel = beats[source][27:12];
        beat_weak = beats[source][11:0];
        if (beats[source][68:67] == 2'b11) begin
          codeword++;
          for (int n = 0; n < codewords; n++) begin
            if (first_line[n] == source) begin
              codeword = n;
            end
          end
        end
        source++;
      end else begin
        {beat_valid, beat_first, beat_last} = '0;
        beat_index = 6'($urandom);
        beat_rel = 16'($urandom);
        beat_weak = 12'($urandom);
      end

      // Start a planned reset with this beat, which it drops
      if (resets_done < 2 && beat_valid && codeword == reset_codeword[resets_done]
          && beat_index == 6'(reset_beat[resets_done])) begin
        $display("tracker: core reset at beat %0d of codeword %0d, cycle %0d", beat_index, codeword, cycle);
        rst_n = 1'b0;
        reset_left = RESET_CYCLES - 1;
        resets_done++;
        for (int c = cycle + 1; c < MAX_CYCLES; c++) begin
          entries_of[c] = -1;
        end
        continue;
      end

      // Plan the entries and done of a last beat
      if (beat_valid && beat_last) begin
        for (int c = cycle + ENTRY_DELAY; c < MAX_CYCLES; c++) begin
          entries_of[c] = codeword;
        end
        done_at[cycle + DONE_DELAY] = 1'b1;
      end
    end

    if (results != codewords || resets_done != 2) begin
      $display("tracker: FAIL %0d of %0d codewords done, %0d of 2 resets", results, codewords, resets_done);
      failed++;
    end
    $display("tracker: entries held over %0d further cycles", held_checks);
    $display("tracker: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tracker: testbench failed");
    end
    $finish;
  end

endmodule
