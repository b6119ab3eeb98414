// Chien root counter testbench

module tb_chien;

  localparam int MAX_CASES = 1024;
  localparam int LATENCY = 66;
  localparam int RESET_CYCLES = 3;
  localparam int MAX_CYCLES = MAX_CASES * 70 + 128;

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
  bit          spare_load [MAX_CYCLES];
  logic [39:0] previous;

  int cases;
  int cycle;
  int next_load;
  int next_pass;
  int beat_case;
  int result_case;
  int passed;
  int failed;
  int spare_planned;
  int spare_loads;
  int hold_faults;
  int early_faults;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Plan the passes and loads
  initial begin
    string folder;
    int gap;
    int first;
    int last;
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

    // Rewrite the shadow with unrelated locators between the previous pass
    // start and the real load. The degree source then changes while a pass
    // runs, and only its value at the pass start may reach the results.
    for (int k = 0; k <= cases; k++) begin
      first = (k == 0) ? RESET_CYCLES + 1 : pass_cycle[k-1];
      last = (k < cases) ? load_cycle[k] - 1 : pass_cycle[cases-1] + LATENCY;
      if (last < first)
        continue;
      if ($urandom_range(0, 1) == 1)
        spare_load[first] = 1'b1;
      repeat ($urandom_range(0, 2))
        spare_load[$urandom_range(first, last)] = 1'b1;
    end
    spare_planned = 0;
    foreach (spare_load[c])
      spare_planned += spare_load[c];
    $display("chien: %0d cases, last pass at cycle %0d, %0d spare shadow loads planned", cases,
             pass_cycle[cases-1], spare_planned);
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
    spare_loads = 0;
    hold_faults = 0;
    early_faults = 0;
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
    rst_n = (now >= RESET_CYCLES);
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
    end else if (spare_load[now]) begin
      shadow_load = 1'b1;
      shadow_lambda = spare_locator();
      spare_loads++;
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

  // Pick a locator of random degree for a spare shadow load
  function automatic logic [71:0] spare_locator();
    logic [71:0] locator;
    int top;
    locator = 72'({$urandom, $urandom, $urandom});
    top = $urandom_range(0, 8);
    for (int n = 0; n < 9; n++) begin
      if (n > top)
        locator[8*n +: 8] = 8'd0;
    end
    if (locator[8*top +: 8] == 8'd0)
      locator[8*top +: 8] = 8'd1;
    return locator;
  endfunction

  // Name the result fields that differ
  function automatic string field_names(input logic [39:0] a, input logic [39:0] b);
    string names;
    names = "";
    if (a[7:0] !== b[7:0])
      names = {names, " root_count"};
    if (a[15:8] !== b[15:8])
      names = {names, " changed_count"};
    if (a[27:16] !== b[27:16])
      names = {names, " metric"};
    if (a[31:28] !== b[31:28])
      names = {names, " degree"};
    if (a[36:32] !== b[36:32])
      names = {names, " length"};
    return names;
  endfunction

  // Results of pass k are published in cycle P+66 and held up to the next
  // publication
  task automatic check_outputs(input int seen);
    logic [39:0] got;
    bit          publishing;
    got = {3'b000, length, degree, metric, changed_count, root_count};
    publishing = result_case + 1 < cases && seen == pass_cycle[result_case+1] + LATENCY;
    if (publishing)
      result_case++;

    // Check that no output moves outside a publication cycle
    if (seen > RESET_CYCLES && !publishing && got !== previous)
      report_hold(seen, got);
    previous = got;

    // Compare with the expected results of the last publication
    if (result_case < 0)
      return;
    if (got !== expect_mem[result_case]) begin
      if (!case_bad[result_case])
        $display("FAIL case %0d cycle %0d:%s got %h expected %h", result_case, seen,
                 field_names(got, expect_mem[result_case]), got, expect_mem[result_case]);
      case_bad[result_case] = 1'b1;
    end
    if (!case_seen[result_case]) begin
      case_seen[result_case] = 1'b1;
      if (result_case % 50 == 0)
        $display("chien: checking case %0d at cycle %0d", result_case, seen);
    end
  endtask

  // Report an output that moved between publications
  task automatic report_hold(input int seen, input logic [39:0] got);
    hold_faults++;
    if (result_case < 0) begin
      if (early_faults == 0)
        $display("FAIL hold cycle %0d:%s changed before the first publication", seen,
                 field_names(got, previous));
      early_faults++;
    end else begin
      if (!case_bad[result_case])
        $display("FAIL hold case %0d cycle %0d:%s changed, published at cycle %0d", result_case,
                 seen, field_names(got, previous), pass_cycle[result_case] + LATENCY);
      case_bad[result_case] = 1'b1;
    end
  endtask

  task automatic finish_test();
    for (int k = 0; k < cases; k++) begin
      if (case_bad[k] || !case_seen[k])
        failed++;
      else
        passed++;
    end
    if (early_faults > 0)
      failed++;
    $display("chien: %0d spare shadow loads, %0d cycles with an output changed outside a publication",
             spare_loads, hold_faults);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
