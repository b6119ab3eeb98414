// Chien root counter testbench

module tb_chien;

  localparam int MAX_CASES = 1024;
  localparam int LATENCY = 66;

  logic        clk;
  logic        rst_n;
  logic        shadow_load;
  logic [71:0] shadow_lambda;
  logic [4:0]  shadow_length;
  logic        pass_start;
  logic        beat_active;
  logic [3:0]  lane_valid;
  logic [15:0] beat_rel;
  logic [3:0]  flip_hit;
  logic [7:0]  root_count;
  logic [7:0]  changed_count;
  logic [11:0] metric;
  logic [3:0]  degree;
  logic [4:0]  length;

  barcoo_chien dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .shadow_load   (shadow_load),
    .shadow_lambda (shadow_lambda),
    .shadow_length (shadow_length),
    .pass_start    (pass_start),
    .beat_active   (beat_active),
    .lane_valid    (lane_valid),
    .beat_rel      (beat_rel),
    .flip_hit      (flip_hit),
    .root_count    (root_count),
    .changed_count (changed_count),
    .metric        (metric),
    .degree        (degree),
    .length        (length)
  );

  logic [79:0] poly_mem [MAX_CASES];
  logic [23:0] beat_mem [MAX_CASES*64];
  logic [39:0] expect_mem [MAX_CASES];
  int          pass_cycle [MAX_CASES];
  int          load_cycle [MAX_CASES];
  bit          case_bad [MAX_CASES];
  bit          case_seen [MAX_CASES];

  int cases;
  int cycle;
  int next_load;
  int next_pass;
  int beat_case;
  int result_case;
  int passed;
  int failed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Plan the passes and loads
  initial begin
    string folder;
    int gap;
    if (!$value$plusargs("cases=%d", cases))
      cases = 200;
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    $readmemh({folder, "/chien_poly.hex"}, poly_mem, 0, cases - 1);
    $readmemh({folder, "/chien_beat.hex"}, beat_mem, 0, cases * 64 - 1);
    $readmemh({folder, "/chien_expect.hex"}, expect_mem, 0, cases - 1);

    // Back-to-back passes with a few gaps, and a shadow load somewhere in
    // the previous pass
    pass_cycle[0] = 20;
    load_cycle[0] = 12;
    for (int k = 1; k < cases; k++) begin
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0;
      pass_cycle[k] = pass_cycle[k-1] + 64 + gap;
      if (k % 5 == 0)
        load_cycle[k] = pass_cycle[k-1];
      else if (k % 5 == 1)
        load_cycle[k] = pass_cycle[k] - 1;
      else
        load_cycle[k] = pass_cycle[k-1] + $urandom_range(1, 63 + gap);
    end
    $display("chien: %0d cases, last pass at cycle %0d", cases, pass_cycle[cases-1]);
  end

  // Drive and check one cycle per edge
  initial begin
    rst_n = 1'b0;
    cycle = 0;
    next_load = 0;
    next_pass = 0;
    beat_case = -1;
    result_case = -1;
    passed = 0;
    failed = 0;
    shadow_load = 1'b0;
    pass_start = 1'b0;
    beat_active = 1'b0;
    shadow_lambda = '0;
    shadow_length = '0;
    lane_valid = '0;
    beat_rel = '0;
    flip_hit = '0;

    // Inputs change at the falling edge, away from every sampling edge
    forever begin
      @(negedge clk);
      check_outputs(cycle);
      drive(cycle);
      cycle++;
      if (result_case == cases - 1 && cycle > pass_cycle[cases-1] + LATENCY + 8)
        finish_test();
    end
  end

  task automatic drive(input int now);
    int m;
    rst_n = (now >= 3);
    shadow_load = 1'b0;
    pass_start = 1'b0;
    beat_active = 1'b0;
    shadow_lambda = 72'({$urandom, $urandom, $urandom});
    shadow_length = 5'($urandom);
    lane_valid = 4'($urandom);
    beat_rel = 16'($urandom);
    flip_hit = 4'($urandom);

    if (next_load < cases && now == load_cycle[next_load]) begin
      shadow_load = 1'b1;
      shadow_lambda = poly_mem[next_load][71:0];
      shadow_length = poly_mem[next_load][76:72];
      next_load++;
    end

    if (next_pass < cases && now == pass_cycle[next_pass]) begin
      pass_start = 1'b1;
      next_pass++;
    end

    if (beat_case + 1 < cases && now == pass_cycle[beat_case+1] + 1)
      beat_case++;
    if (beat_case >= 0) begin
      m = now - pass_cycle[beat_case] - 1;
      if (m >= 0 && m < 64) begin
        beat_active = 1'b1;
        beat_rel = beat_mem[beat_case*64 + m][15:0];
        flip_hit = beat_mem[beat_case*64 + m][19:16];
        lane_valid = beat_mem[beat_case*64 + m][23:20];
      end
    end
  endtask

  // Results of pass k are expected from cycle P+66 up to the next result
  task automatic check_outputs(input int seen);
    logic [39:0] got;
    if (result_case + 1 < cases && seen == pass_cycle[result_case+1] + LATENCY)
      result_case++;
    if (result_case < 0)
      return;
    got = {3'b000, length, degree, metric, changed_count, root_count};
    if (got !== expect_mem[result_case]) begin
      if (!case_bad[result_case])
        $display("FAIL case %0d cycle %0d: got %h expected %h", result_case, seen, got,
                 expect_mem[result_case]);
      case_bad[result_case] = 1'b1;
    end
    if (!case_seen[result_case]) begin
      case_seen[result_case] = 1'b1;
      if (result_case % 50 == 0)
        $display("chien: checking case %0d at cycle %0d", result_case, seen);
    end
  endtask

  task automatic finish_test();
    for (int k = 0; k < cases; k++) begin
      if (case_bad[k] || !case_seen[k])
        failed++;
      else
        passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
