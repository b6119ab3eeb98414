// Winner select testbench

module tb_winner;

  localparam int MAX_CASES = 2048;
  localparam int LATENCY = 3;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [63:0] root_count;
  logic [63:0] changed_count;
  logic [95:0] metric;
  logic [31:0] degree;
  logic [39:0] length;
  logic        hard_only;
  logic        bypass;
  logic        protocol_error;
  logic        done;
  logic [2:0]  winner;
  logic        fail;
  logic [3:0]  corrections;
  logic        apply;

  barcoo_winner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .root_count     (root_count),
    .changed_count  (changed_count),
    .metric         (metric),
    .degree         (degree),
    .length         (length),
    .hard_only      (hard_only),
    .bypass         (bypass),
    .protocol_error (protocol_error),
    .done           (done),
    .winner         (winner),
    .fail           (fail),
    .corrections    (corrections),
    .apply          (apply)
  );

  logic [299:0] in_mem [MAX_CASES];
  logic [11:0]  expect_mem [MAX_CASES];
  int           start_cycle [MAX_CASES];

  int cases;
  int cycle;
  int next_start;
  int next_done;
  int passed;
  int failed;
  int stray;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Present one candidate set in a start cycle
  task automatic present(input logic [299:0] word);
    for (int v = 0; v < 8; v++) begin
      root_count[8*v +: 8] = word[37*v +: 8];
      changed_count[8*v +: 8] = word[37*v + 8 +: 8];
      metric[12*v +: 12] = word[37*v + 16 +: 12];
      degree[4*v +: 4] = word[37*v + 28 +: 4];
      length[5*v +: 5] = word[37*v + 32 +: 5];
    end
    hard_only = word[296];
    bypass = word[297];
    protocol_error = word[298];
  endtask

  // Random data where the unit must not look; the counters' results hold
  // from the start cycle until done, the mode only in the start cycle
  task automatic scramble(input bit results);
    if (results) begin
      root_count = {$urandom, $urandom};
      changed_count = {$urandom, $urandom};
      metric = {$urandom, $urandom, $urandom};
      degree = $urandom;
      length = 40'({$urandom, $urandom});
    end
    hard_only = 1'($urandom);
    bypass = 1'($urandom);
    protocol_error = 1'($urandom);
  endtask

  task automatic check(input int seen);
    logic [11:0] got;
    if (next_done < cases && seen == start_cycle[next_done] + LATENCY) begin
      got = {3'b000, apply, corrections, fail, winner};
      if (!done || got !== expect_mem[next_done]) begin
        $display("FAIL case %0d: done %b got %h expected %h", next_done, done, got,
                 expect_mem[next_done]);
        failed++;
      end else begin
        passed++;
      end
      if (next_done % 100 == 0)
        $display("winner: case %0d checked at cycle %0d", next_done, seen);
      next_done++;
    end else if (done !== 1'b0) begin
      $display("FAIL stray done at cycle %0d", seen);
      stray++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%d", cases))
      cases = 200;
    begin
      string folder;
      if (!$value$plusargs("folder=%s", folder))
        folder = ".";
      $readmemh({folder, "/winner_in.hex"}, in_mem, 0, cases - 1);
      $readmemh({folder, "/winner_expect.hex"}, expect_mem, 0, cases - 1);
    end

    // Starts as close as the latency allows for the first cases, then
    // spaced out
    start_cycle[0] = 10;
    for (int k = 1; k < cases; k++) begin
      if (k < 40)
        start_cycle[k] = start_cycle[k-1] + LATENCY;
      else
        start_cycle[k] = start_cycle[k-1] + $urandom_range(LATENCY, 70);
    end
    $display("winner: %0d cases", cases);

    rst_n = 1'b0;
    start = 1'b0;
    scramble(1'b1);
    cycle = 0;
    next_start = 0;
    next_done = 0;
    passed = 0;
    failed = 0;
    stray = 0;

    // Inputs change at the falling edge, away from every sampling edge
    while (next_done < cases) begin
      @(negedge clk);
      check(cycle);
      rst_n = (cycle >= 3);
      start = 1'b0;
      scramble(next_start == 0 || cycle >= start_cycle[next_start-1] + LATENCY);
      if (next_start < cases && cycle == start_cycle[next_start]) begin
        start = 1'b1;
        present(in_mem[next_start]);
        next_start++;
      end
      cycle++;
    end

    // Nothing after the last case
    repeat (10) begin
      @(negedge clk);
      check(cycle);
      cycle++;
    end
    $display("%0d passed, %0d failed", passed, failed + stray);
    $finish;
  end

endmodule
