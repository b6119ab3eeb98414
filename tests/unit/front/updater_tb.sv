// Syndrome updater testbench

module updater_tb;
  import barcoo_pkg::*;

  localparam int MAX_RUNS = 256;
  localparam int FIRST_START = 3;
  localparam int DELTA_OFFSET = 7;
  localparam int MAX_CYCLES = 32768;

  // Step spacing and codeword spacing of the build's engine count
  localparam int STEP_SPACING = (NUM_ENGINES == 1) ? 16 : 8;
  localparam int RUN_CYCLES = (NUM_ENGINES == 1) ? 128 : 64;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [127:0] syndromes;
  logic [383:0] entry_delta;
  logic [NUM_ENGINES-1:0] load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;

  barcoo_updater dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .syndromes      (syndromes),
    .entry_delta    (entry_delta),
    .load           (load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector)
  );

  logic [519:0] stimulus [MAX_RUNS];
  logic [127:0] expected [8 * MAX_RUNS];
  logic [31:0]  counts [4];

  string vectors;
  int    runs;
  int    start_cycle [MAX_RUNS];
  int    step_at [MAX_CYCLES];
  int    last_cycle;
  int    passed;
  int    failed;
  int    run;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  function automatic logic [383:0] noise();
    logic [383:0] value;
    for (int n = 0; n < 12; n++) begin
      value[32*n +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/updater_stimulus.hex"}, stimulus);
    $readmemh({vectors, "/updater_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    runs = int'(counts[1]);

    // Plan the start cycles and the expected step of every cycle
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      step_at[cycle] = -1;
    end
    for (int r = 0; r < runs; r++) begin
      start_cycle[r] = (r == 0 ? FIRST_START : start_cycle[r-1] + RUN_CYCLES) + int'(stimulus[r][519:512]);
      for (int s = 0; s < NUM_VECTORS; s++) begin
        step_at[start_cycle[r] + 1 + STEP_SPACING * s] = 8 * r + s;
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
    entry_delta = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);

      // Check the loads of the last edge
      if (step_at[cycle] >= 0) begin
        int step;
        logic [NUM_ENGINES-1:0] expected_load;
        step = step_at[cycle];
        expected_load = '0;
        expected_load[step % NUM_ENGINES] = 1'b1;
        if (load !== expected_load || load_vector !== 3'((step % 8) ^ ((step % 8) >> 1))
            || load_syndromes !== expected[step]) begin
          $display("updater: FAIL run %0d step %0d load %b vector %0d", step / 8, step % 8, load,
                   load_vector);
          $display("  got      %h", load_syndromes);
          $display("  expected %h", expected[step]);
          failed++;
        end else begin
          passed++;
          if (step % 8 == 7) begin
            $display("updater: run %0d ok", step / 8);
          end
        end
      end else if (load !== '0) begin
        $display("updater: FAIL cycle %0d unexpected load %b", cycle, load);
        failed++;
      end

      // Drive the start, syndromes in its cycle and deltas in their window
      if (run + 1 < runs && cycle == start_cycle[run+1]) begin
        run++;
      end
      start = run >= 0 && cycle == start_cycle[run];
      syndromes = start ? stimulus[run][127:0] : 128'(noise());
      if (run >= 0 && cycle >= start_cycle[run] + DELTA_OFFSET
          && cycle < start_cycle[run] + DELTA_OFFSET + RUN_CYCLES) begin
        entry_delta = stimulus[run][511:128];
      end else begin
        entry_delta = noise();
      end
    end

    if (passed + failed < 8 * runs) begin
      $display("updater: FAIL only %0d of %0d steps checked", passed + failed, 8 * runs);
      failed++;
    end
    $display("updater: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "updater: testbench failed");
    end
    $finish;
  end

endmodule
