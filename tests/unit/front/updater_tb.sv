// Syndrome updater testbench

module updater_tb;
  import barcoo_pkg::*;

  localparam int MAX_RUNS = 256;
  localparam int FIRST_START = 3;
  localparam int RESET_CYCLES = 3;
  localparam int MAX_CYCLES = 32768;

  // Step length and minimum start spacing of the build's engine count
  localparam int STEP_SPACING = (NUM_ENGINES == 1) ? 16 : 8;
  localparam int RUN_CYCLES = (NUM_ENGINES == 1) ? 128 : 64;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [127:0] syndromes;
  logic [23:0]  entry_position;
  logic [8:0]   entry_weak;
  logic [NUM_ENGINES-1:0] load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;

  barcoo_updater dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .syndromes      (syndromes),
    .entry_position (entry_position),
    .entry_weak     (entry_weak),
    .load           (load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector)
  );

  logic [183:0] stimulus [MAX_RUNS];
  logic [127:0] expected [8 * MAX_RUNS];
  logic [31:0]  counts [4];

  string vectors;
  int    runs;
  int    start_cycle [MAX_RUNS];
  int    reset_cycle [MAX_RUNS];
  int    steps_expected;
  int    step_at [MAX_CYCLES];
  bit    reset_low [MAX_CYCLES];
  int    last_cycle;
  int    passed;
  int    failed;
  int    run;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  function automatic logic [127:0] wide_noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/updater_stimulus.hex"}, stimulus);
    $readmemh({vectors, "/updater_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    runs = int'(counts[1]);

    // Plan the starts, the resets and the expected step of every cycle
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      step_at[cycle] = -1;
      reset_low[cycle] = 1'b0;
    end
    steps_expected = 0;
    for (int r = 0; r < runs; r++) begin
      int gap;
      gap = int'(stimulus[r][183:176]);
      if (r == 0) begin
        start_cycle[r] = FIRST_START + gap;
      end else if (reset_cycle[r-1] >= 0) begin
        start_cycle[r] = reset_cycle[r-1] + RESET_CYCLES + gap;
      end else begin
        start_cycle[r] = start_cycle[r-1] + RUN_CYCLES + gap;
      end

      // A reset starts in a cycle of one step and holds for a few cycles
      reset_cycle[r] = -1;
      if (stimulus[r][175]) begin
        int phase;
        phase = int'(stimulus[r][171:168]);
        if (phase > STEP_SPACING - 1) begin
          phase = STEP_SPACING - 1;
        end
        reset_cycle[r] = start_cycle[r] + 1 + STEP_SPACING * int'(stimulus[r][174:172]) + phase;
        for (int c = 0; c < RESET_CYCLES; c++) begin
          reset_low[reset_cycle[r] + c] = 1'b1;
        end
      end

      // Loads up to the reset cycle show, later ones never come
      for (int s = 0; s < NUM_VECTORS; s++) begin
        int cycle;
        cycle = start_cycle[r] + 1 + STEP_SPACING * s;
        if (reset_cycle[r] < 0 || cycle <= reset_cycle[r]) begin
          step_at[cycle] = 8 * r + s;
          steps_expected++;
        end
      end
    end
    last_cycle = start_cycle[runs-1] + RUN_CYCLES + 4;
    $display("updater: %0d runs over %0d cycles, %0d engine(s), a step every %0d cycles", runs,
             last_cycle, NUM_ENGINES, STEP_SPACING);

    passed = 0;
    failed = 0;
    run = -1;

    // Hold reset for a few cycles
    rst_n = 1'b0;
    start = 1'b0;
    syndromes = '0;
    entry_position = '0;
    entry_weak = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Each loop pass checks the outputs of one cycle and drives its inputs
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);

      // Check a load in its cycle, and no load elsewhere
      if (step_at[cycle] >= 0) begin
        int step;
        logic [NUM_ENGINES-1:0] expected_load;
        logic [2:0] expected_vector;
        step = step_at[cycle];
        expected_load = '0;
        expected_load[step % NUM_ENGINES] = 1'b1;
        expected_vector = 3'((step % 8) ^ ((step % 8) >> 1));
        if (load !== expected_load || load_vector !== expected_vector || load_syndromes !== expected[step]) begin
          $display("updater: FAIL cycle %0d run %0d step %0d load %b vector %0d, expected load %b vector %0d",
                   cycle, step / 8, step % 8, load, load_vector, expected_load, expected_vector);
          $display("  got      %h", load_syndromes);
          $display("  expected %h", expected[step]);
          failed++;
        end else begin
          passed++;
          if (step % 8 == 7) begin
            $display("updater: run %0d ok, positions %0d %0d %0d weak %0d %0d %0d", step / 8,
                     stimulus[step / 8][135:128], stimulus[step / 8][143:136], stimulus[step / 8][151:144],
                     stimulus[step / 8][154:152], stimulus[step / 8][157:155], stimulus[step / 8][160:158]);
          end
        end
      end else if (load !== '0) begin
        $display("updater: FAIL cycle %0d unexpected load %b", cycle, load);
        failed++;
      end

      // Drive the reset of a run
      if (reset_low[cycle] && !(cycle > 0 && reset_low[cycle - 1])) begin
        $display("updater: core reset in cycle %0d, %0d cycles after the start of run %0d", cycle,
                 cycle - start_cycle[run], run);
      end
      rst_n = !reset_low[cycle];

      // Drive the start with its syndromes, and noise in every other cycle
      if (run + 1 < runs && cycle == start_cycle[run+1]) begin
        run++;
      end
      start = run >= 0 && cycle == start_cycle[run];
      syndromes = start ? stimulus[run][127:0] : wide_noise();

      // Hold the entries from the cycle after the start until the earliest
      // cycle in which the next codeword's entries can change them
      if (run >= 0 && cycle > start_cycle[run] && cycle <= start_cycle[run] + RUN_CYCLES) begin
        entry_position = stimulus[run][151:128];
        entry_weak = stimulus[run][160:152];
      end else begin
        entry_position = 24'($urandom);
        entry_weak = 9'($urandom);
      end
    end

    if (passed + failed != steps_expected) begin
      $display("updater: FAIL %0d of %0d loads checked", passed + failed, steps_expected);
      failed++;
    end
    $display("updater: %0d loads expected over %0d runs", steps_expected, runs);
    $display("updater: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "updater: testbench failed");
    end
    $finish;
  end

endmodule
