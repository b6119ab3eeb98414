// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 12;
  localparam int MaxCycles = 4096;

  logic        test_clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  int lengths [Chains];
  bit sent [Chains][MaxCycles];
  bit seen [Chains][MaxCycles];

  // Drive both clock ports from one 5 ns test clock
  always #2.5 test_clk = ~test_clk;

  barcoo_rsd u_dut (
    .clk         (test_clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_hard     ('0),
    .in_rel      ('0),
    .in_weak     ('0),
    .axi_aclk    (test_clk),
    .axi_aresetn (1'b1),
    .axi_awaddr  ('0),
    .axi_awvalid (1'b0),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_wvalid  (1'b0),
    .axi_bready  (1'b0),
    .axi_araddr  ('0),
    .axi_arvalid (1'b0),
    .axi_rready  (1'b0)
  );

  // Lag at which a chain's output follows its input, or -1. A chain of
  // scan flops with only QN outputs inverts when its length is odd.
  function automatic int measured_lag(int chain, int cycles);
    for (int lag = 1; lag < cycles / 2; lag++) begin
      int cycle;
      cycle = lag;
      while (cycle < cycles && seen[chain][cycle] == (sent[chain][cycle - lag] ^ lag[0]))
        cycle++;
      if (cycle == cycles)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int length;
    int lag;
    int passed;
    int failed;
    bit [15:0] lfsr [Chains];

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
        length = 0;
      lengths[chain] = length;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 16'hace1 + 16'(chain) * 16'h1357;
    end
    cycles = 2 * longest + 64;
    if (cycles > MaxCycles) begin
      $display("chains of %0d flops are longer than the testbench allows", longest);
      $finish;
    end
    $display("shifting %0d cycles of pseudo-random data through %0d chains", cycles, Chains);

    // Shift, sampling each output before the input changes
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 256 == 255)
        $display("  cycle %0d", cycle + 1);
    end

    // Check each chain at its expected length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      lag = measured_lag(chain, cycles);
      if (lengths[chain] > 0 && lag == lengths[chain]) begin
        $display("chain %2d: %0d flops, passed", chain, lag);
        passed++;
      end else if (lag < 0) begin
        $display("chain %2d: FAILED, expected %0d flops, output never follows the input", chain, lengths[chain]);
        failed++;
      end else begin
        $display("chain %2d: FAILED, expected %0d flops, measured %0d", chain, lengths[chain], lag);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
