// Forney correction testbench

module tb_forney;

  localparam int MAX_CASES = 512;
  localparam int PIPE = 4;

  logic         clk;
  logic         rst_n;
  logic         load;
  logic [71:0]  load_lambda;
  logic [63:0]  load_omega;
  logic         apply;
  logic         beat_active;
  logic [3:0]   lane_valid;
  logic [31:0]  beat_hard;
  logic [31:0]  beat_flip;
  logic         out_active;
  logic [31:0]  out_data;

  barcoo_forney dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .load_lambda (load_lambda),
    .load_omega  (load_omega),
    .apply       (apply),
    .beat_active (beat_active),
    .lane_valid  (lane_valid),
    .beat_hard   (beat_hard),
    .beat_flip   (beat_flip),
    .out_active  (out_active),
    .out_data    (out_data)
  );

  logic [139:0] poly_mem [MAX_CASES];
  logic [67:0]  beat_mem [MAX_CASES*64];
  logic [31:0]  expect_mem [MAX_CASES*64];
  int           load_cycle [MAX_CASES];
  bit           case_bad [MAX_CASES];

  int cases;
  int cycle;
  int next_load;
  int beat_case;
  int out_case;
  int passed;
  int failed;
  int stray;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Beat of a case at a given cycle, or -1
  function automatic int beat_at(input int k, input int now);
    int m;
    if (k < 0 || k >= cases)
      return -1;
    m = now - load_cycle[k] - 1;
    if (m < 0 || m > 63)
      return -1;
    return m;
  endfunction

  task automatic drive(input int now);
    int m;
    rst_n = (now >= 3);
    load = 1'b0;
    load_lambda = 72'({$urandom, $urandom, $urandom});
    load_omega = {$urandom, $urandom};
    apply = 1'($urandom);
    beat_active = 1'b0;
    lane_valid = 4'($urandom);
    beat_hard = $urandom;
    beat_flip = $urandom;

    if (next_load < cases && now == load_cycle[next_load]) begin
      load = 1'b1;
      load_lambda = poly_mem[next_load][71:0];
      load_omega = poly_mem[next_load][135:72];
      apply = poly_mem[next_load][136];
      next_load++;
    end

    if (beat_case + 1 < cases && now == load_cycle[beat_case+1] + 1)
      beat_case++;
    m = beat_at(beat_case, now);
    if (m >= 0) begin
      beat_active = 1'b1;
      beat_hard = beat_mem[beat_case*64 + m][31:0];
      beat_flip = beat_mem[beat_case*64 + m][63:32];
      lane_valid = beat_mem[beat_case*64 + m][67:64];
    end
  endtask

  task automatic check(input int seen);
    int m;
    if (out_case + 1 < cases && seen == load_cycle[out_case+1] + 1 + PIPE)
      out_case++;
    m = beat_at(out_case, seen - PIPE);
    if (m >= 0) begin
      if (out_active !== 1'b1 || out_data !== expect_mem[out_case*64 + m]) begin
        if (!case_bad[out_case])
          $display("FAIL case %0d beat %0d: active %b data %h expected %h", out_case, m,
                   out_active, out_data, expect_mem[out_case*64 + m]);
        case_bad[out_case] = 1'b1;
      end
      if (m == 63 && out_case % 20 == 0)
        $display("forney: case %0d checked at cycle %0d", out_case, seen);
    end else if (rst_n && out_active !== 1'b0) begin
      $display("FAIL stray out_active at cycle %0d", seen);
      stray++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%d", cases))
      cases = 100;
    begin
      string folder;
      if (!$value$plusargs("folder=%s", folder))
        folder = ".";
      $readmemh({folder, "/forney_poly.hex"}, poly_mem, 0, cases - 1);
      $readmemh({folder, "/forney_beat.hex"}, beat_mem, 0, cases * 64 - 1);
      $readmemh({folder, "/forney_expect.hex"}, expect_mem, 0, cases * 64 - 1);
    end

    // Back-to-back loads with a few gaps
    load_cycle[0] = 10;
    for (int k = 1; k < cases; k++) begin
      load_cycle[k] = load_cycle[k-1] + 64;
      if ($urandom_range(0, 3) == 0)
        load_cycle[k] += $urandom_range(1, 9);
    end
    $display("forney: %0d cases", cases);

    cycle = 0;
    next_load = 0;
    beat_case = -1;
    out_case = -1;
    passed = 0;
    failed = 0;
    stray = 0;
    rst_n = 1'b0;

    // Inputs change at the falling edge, away from every sampling edge
    while (cycle < load_cycle[cases-1] + 64 + PIPE + 10) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
      cycle++;
    end

    for (int k = 0; k < cases; k++) begin
      if (case_bad[k])
        failed++;
      else
        passed++;
    end
    $display("%0d passed, %0d failed", passed, failed + stray);
    $finish;
  end

endmodule
