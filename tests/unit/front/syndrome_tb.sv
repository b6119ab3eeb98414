// Syndrome unit testbench

module syndrome_tb;
  import barcoo_pkg::*;

  localparam int LATENCY_CYCLES = 1;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_CODEWORDS = 256;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [31:0]  beat_hard;
  logic [127:0] syndromes;
  logic         syndromes_valid;

  barcoo_syndrome dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_hard       (beat_hard),
    .syndromes       (syndromes),
    .syndromes_valid (syndromes_valid)
  );

  logic [71:0]  beats [MAX_CYCLES];
  logic [127:0] expected [MAX_CODEWORDS];
  logic [31:0]  counts [4];

  string vectors;
  int    codewords;
  int    cycles;
  int    results;
  int    passed;
  int    failed;
  logic [LATENCY_CYCLES-1:0] last_history;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/unit_front_e%0d/vectors_normal", NUM_ENGINES);
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/syndrome_expect.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    codewords = int'(counts[0]);
    cycles = int'(counts[3]);
    $display("syndrome: %0d codewords over %0d cycles", codewords, cycles);

    passed = 0;
    failed = 0;
    results = 0;
    last_history = '0;

    // Hold reset for a few cycles
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_hard = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive one beat per cycle and check what the last edge produced
    for (int cycle = 0; cycle <= cycles + LATENCY_CYCLES; cycle++) begin
      @(negedge clk);
      if (syndromes_valid !== last_history[LATENCY_CYCLES-1]) begin
        $display("syndrome: FAIL cycle %0d valid %b, expected %b", cycle, syndromes_valid,
                 last_history[LATENCY_CYCLES-1]);
        failed++;
      end
      if (syndromes_valid === 1'b1) begin
        if (syndromes !== expected[results]) begin
          $display("syndrome: FAIL codeword %0d\n  got      %h\n  expected %h", results, syndromes,
                   expected[results]);
          failed++;
        end else begin
          $display("syndrome: codeword %0d ok", results);
          passed++;
        end
        results++;
      end else if (results > 0 && syndromes !== expected[results-1]) begin
        $display("syndrome: FAIL cycle %0d result of codeword %0d not held", cycle, results - 1);
        failed++;
      end

      if (cycle < cycles) begin
        {beat_valid, beat_first, beat_last} = beats[cycle][68:66];
        beat_hard = beats[cycle][59:28];
      end else begin
        {beat_valid, beat_first, beat_last} = '0;
        beat_hard = '0;
      end
      last_history = (last_history << 1) | LATENCY_CYCLES'(beat_valid && beat_last);
    end

    if (results != codewords) begin
      $display("syndrome: FAIL %0d results for %0d codewords", results, codewords);
      failed++;
    end
    $display("syndrome: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "syndrome: testbench failed");
    end
    $finish;
  end

endmodule
