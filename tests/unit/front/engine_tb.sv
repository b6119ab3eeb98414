// RiBM engine testbench

module engine_tb;
  import barcoo_pkg::*;

  localparam int LATENCY_CYCLES = 17;
  localparam int LOAD_CYCLES = 16;
  localparam int FIRST_LOAD = 3;
  localparam int MAX_LOADS = 1024;
  localparam int MAX_CYCLES = 32768;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;
  logic [1:0]   load_tag;
  logic         result_valid;
  logic [71:0]  result_lambda;
  logic [63:0]  result_omega;
  logic [4:0]   result_length;
  logic [2:0]   result_vector;
  logic [1:0]   result_tag;

  barcoo_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector),
    .load_tag       (load_tag),
    .result_valid   (result_valid),
    .result_lambda  (result_lambda),
    .result_omega   (result_omega),
    .result_length  (result_length),
    .result_vector  (result_vector),
    .result_tag     (result_tag)
  );

  logic [143:0] stimulus [MAX_LOADS];
  logic [147:0] expected [MAX_LOADS];
  logic [31:0]  counts [4];
  logic [145:0] observed;

  assign observed = {result_vector, result_tag, result_length, result_omega, result_lambda};

  string vectors;
  int    loads;
  int    load_cycle [MAX_LOADS];
  int    result_at [MAX_CYCLES];
  int    last_cycle;
  int    next_load;
  int    results;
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
    $readmemh({vectors, "/engine_stimulus.hex"}, stimulus);
    $readmemh({vectors, "/engine_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    loads = int'(counts[2]);

    // Plan the loads, every 16 cycles or a little more
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      result_at[cycle] = -1;
    end
    for (int n = 0; n < loads; n++) begin
      load_cycle[n] = (n == 0 ? FIRST_LOAD : load_cycle[n-1] + LOAD_CYCLES) + int'(stimulus[n][143:136]);
      result_at[load_cycle[n] + LATENCY_CYCLES] = n;
    end
    last_cycle = load_cycle[loads-1] + LATENCY_CYCLES + 4;
    $display("engine: %0d loads over %0d cycles", loads, last_cycle);

    passed = 0;
    failed = 0;
    results = 0;
    next_load = 0;

    // Hold reset for a few cycles
    rst_n = 1'b0;
    scan_en = 1'b0;
    load = 1'b0;
    load_syndromes = '0;
    load_vector = '0;
    load_tag = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);

      // Check the result of the last edge
      if (result_at[cycle] >= 0) begin
        int number;
        number = result_at[cycle];
        if (result_valid !== 1'b1 || observed !== expected[number][145:0]) begin
          $display("engine: FAIL load %0d valid %b", number, result_valid);
          $display("  got      %h", observed);
          $display("  expected %h", expected[number][145:0]);
          failed++;
        end else begin
          passed++;
          if (number % 8 == 7 || number >= loads - 12) begin
            $display("engine: load %0d ok, length %0d", number, result_length);
          end
        end
        results = number + 1;
      end else if (result_valid !== 1'b0) begin
        $display("engine: FAIL cycle %0d unexpected result_valid", cycle);
        failed++;
      end else if (results > 0 && observed !== expected[results-1][145:0]) begin
        $display("engine: FAIL cycle %0d result of load %0d not held", cycle, results - 1);
        failed++;
      end

      // Drive a load or noise
      load = next_load < loads && cycle == load_cycle[next_load];
      if (load) begin
        load_syndromes = stimulus[next_load][127:0];
        load_vector = stimulus[next_load][130:128];
        load_tag = stimulus[next_load][132:131];
        next_load++;
      end else begin
        load_syndromes = {$urandom, $urandom, $urandom, $urandom};
        load_vector = 3'($urandom);
        load_tag = 2'($urandom);
      end
    end

    if (passed + failed < loads) begin
      $display("engine: FAIL only %0d of %0d results checked", passed + failed, loads);
      failed++;
    end
    $display("engine: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine: testbench failed");
    end
    $finish;
  end

endmodule
