// Chien root counter testbench

module tb_chien;

  localparam int MAX_CASES = 1024;
  localparam int MAX_PASSES = 2 * MAX_CASES;
  localparam int MAX_RESETS = MAX_CASES / 8 + 1;
  localparam int LATENCY = 66;
  localparam int RESET_CYCLES = 3;
  localparam int RESET_SPACING = 16;
  localparam int MAX_CYCLES = MAX_PASSES * 80 + 256;
  localparam int TERMS = 9;

  typedef enum int {
    POWER_UP,
    MID_PASS,
    LAST_BEAT,
    AFTER_LAST_BEAT,
    PASS_START,
    BEFORE_PASS_START
  } reset_kind_t;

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

  // Watch the working coefficients, which a reset clears. No port shows
  // them, because every pass start loads them again.
  logic [TERMS-1:0][7:0] work_coef;

  for (genvar n = 0; n < TERMS; n++) begin : g_coef
    assign work_coef[n] = dut.g_term[n].coef;
  end

  logic [79:0] poly_mem [MAX_CASES];
  logic [23:0] beat_mem [MAX_CASES*64];
  logic [39:0] expect_mem [MAX_CASES];
  bit          case_bad [MAX_CASES];
  bit          case_seen [MAX_CASES];
  logic [39:0] previous;

  // Passes in start order, cut and cancelled ones included
  int pass_case [MAX_PASSES];
  int pass_cycle [MAX_PASSES];
  int load_cycle [MAX_PASSES];
  int spare_from [MAX_PASSES];
  int beat_stop [MAX_PASSES];
  bit pass_issued [MAX_PASSES];
  bit load_issued [MAX_PASSES];
  bit pass_cut [MAX_PASSES];
  int publish_pass [MAX_PASSES];

  // Resets, the power-up reset first
  int          reset_start [MAX_RESETS];
  int          reset_length [MAX_RESETS];
  reset_kind_t reset_kind [MAX_RESETS];
  int          reset_close [MAX_RESETS];
  string       reset_note [MAX_RESETS];
  bit          reset_bad [MAX_RESETS];
  bit          reset_closed [MAX_RESETS];

  // Schedule by cycle
  bit reset_low [MAX_CYCLES];
  bit spare_load [MAX_CYCLES];
  int load_pass [MAX_CYCLES];
  int start_pass [MAX_CYCLES];
  int beat_pass [MAX_CYCLES];

  int cases;
  int passes;
  int resets;
  int publications;
  int last_publication;
  int cycle;
  int next_publication;
  int result_case;
  int result_pass;
  int passed;
  int failed;
  int spare_planned;
  int spare_loads;
  int hold_faults;
  int early_faults;
  int coef_faults;
  int cut_count;
  int cancel_count;
  int through_count;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Plan the passes, loads and resets
  initial begin
    string folder;
    if (!$value$plusargs("cases=%d", cases))
      cases = 200;
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    $readmemh({folder, "/chien_poly.hex"}, poly_mem, 0, cases - 1);
    $readmemh({folder, "/chien_beat.hex"}, beat_mem, 0, cases * 64 - 1);
    $readmemh({folder, "/chien_expect.hex"}, expect_mem, 0, cases - 1);

    plan_passes();
    fill_schedule();
    plan_spare_loads();
    find_publications();

    $display("chien: %0d cases in %0d passes, last pass at cycle %0d, %0d spare shadow loads planned",
             cases, passes, pass_cycle[passes-1], spare_planned);
    $display("chien: %0d resets after power-up, %0d passes cut, %0d cancelled, %0d published through a reset",
             resets - 1, cut_count, cancel_count, through_count);
  end

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      POWER_UP: return "power-up";
      MID_PASS: return "mid-pass";
      LAST_BEAT: return "at the last beat";
      AFTER_LAST_BEAT: return "after the last beat";
      PASS_START: return "at the pass start";
      default: return "between load and pass start";
    endcase
  endfunction

  function automatic void add_pass(input int number, input int load, input int start, input int from);
    pass_case[passes] = number;
    load_cycle[passes] = load;
    pass_cycle[passes] = start;
    spare_from[passes] = from;
    beat_stop[passes] = start + 64;
    pass_issued[passes] = 1'b1;
    load_issued[passes] = 1'b1;
    pass_cut[passes] = 1'b0;
    passes++;
  endfunction

  // Cut every pass that a reset starting in cycle now_reset ends, and drop
  // those not yet started. Return the lowest case to run again, or -1.
  function automatic int cut_passes(input int now_reset);
    int first;
    first = -1;
    reset_note[resets] = "";
    for (int q = (passes > 4) ? passes - 4 : 0; q < passes; q++) begin
      if (pass_cycle[q] > now_reset) begin
        pass_issued[q] = 1'b0;
        pass_cut[q] = 1'b1;
        load_issued[q] = (load_cycle[q] <= now_reset);
        cancel_count++;
        reset_note[resets] = $sformatf("%s, case %0d not started", reset_note[resets], pass_case[q]);
      end else if (now_reset <= pass_cycle[q] + 64) begin
        pass_cut[q] = 1'b1;
        beat_stop[q] = now_reset;
        cut_count++;
        reset_note[resets] = $sformatf("%s, case %0d cut", reset_note[resets], pass_case[q]);
      end else begin
        if (now_reset == pass_cycle[q] + 65) begin
          through_count++;
          reset_note[resets] = $sformatf("%s, case %0d publishes in it", reset_note[resets], pass_case[q]);
        end
        continue;
      end
      if (first < 0 || pass_case[q] < first)
        first = pass_case[q];
    end
    return first;
  endfunction

  function automatic void add_reset(input int start, input int cycles, input reset_kind_t kind);
    reset_start[resets] = start;
    reset_length[resets] = cycles;
    reset_kind[resets] = kind;
    resets++;
  endfunction

  // Neighbouring candidates often give equal results, and a publication
  // that repeats the held value can't be seen. Place a reset only where the
  // last three passes give two changes.
  function automatic bit results_differ();
    if (passes < 3)
      return 1'b0;
    return expect_mem[pass_case[passes-1]] !== expect_mem[pass_case[passes-2]] &&
           expect_mem[pass_case[passes-2]] !== expect_mem[pass_case[passes-3]];
  endfunction

  task automatic plan_passes();
    int number;
    int gap;
    int start;
    int load;
    int next_start;
    int resume;
    int reset_due;
    int now_reset;
    int cycles;
    int first_cut;
    bit fresh;
    reset_kind_t kind;

    passes = 0;
    resets = 0;
    cut_count = 0;
    cancel_count = 0;
    through_count = 0;
    reset_note[0] = "";
    add_reset(0, RESET_CYCLES, POWER_UP);
    number = 0;
    resume = RESET_CYCLES;
    fresh = 1'b1;
    reset_due = RESET_SPACING / 2;

    while (number < cases) begin
      // Back-to-back passes with a few gaps, and a shadow load somewhere in
      // the previous pass. After every second reset, load in its first
      // cycle.
      if (passes == 0) begin
        load = 12;
        start = 20;
      end else if (fresh) begin
        load = resume + ((resets % 2 == 0) ? 0 : $urandom_range(1, 6));
        start = load + 1 + ((resets % 4 < 2) ? 0 : $urandom_range(1, 4));
      end else begin
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0;
        start = pass_cycle[passes-1] + 64 + gap;
        if (passes % 5 == 0)
          load = pass_cycle[passes-1];
        else if (passes % 5 == 1)
          load = start - 1;
        else
          load = pass_cycle[passes-1] + $urandom_range(1, 63 + gap);
      end
      add_pass(number, load, start, fresh ? resume : pass_cycle[passes-1]);
      number++;
      fresh = 1'b0;
      if (number <= reset_due || number + 4 >= cases || !results_differ())
        continue;

      // Pulse rst_n against the pass just planned, each kind in turn, for
      // one cycle in even rounds and several in odd ones
      reset_due += RESET_SPACING;
      kind = reset_kind_t'(MID_PASS + (resets - 1) % 5);
      cycles = (((resets - 1) / 5) % 2 == 0) ? 1 : $urandom_range(2, 8);
      case (kind)
        MID_PASS: now_reset = start + $urandom_range(1, 63);
        LAST_BEAT: now_reset = start + 64;
        AFTER_LAST_BEAT: now_reset = start + 65;
        PASS_START: now_reset = start;
        default: begin
          // Move the load and pass start past the previous publication now
          // and then, so that this reset cuts nothing that has started
          if ($urandom_range(0, 1) == 1) begin
            start = pass_cycle[passes-2] + 66 + $urandom_range(0, 6);
            load = $urandom_range(pass_cycle[passes-2] + 64, start - 2);
            pass_cycle[passes-1] = start;
            load_cycle[passes-1] = load;
          end
          now_reset = (load + 1 < start) ? $urandom_range(load + 1, start - 1) : load;
        end
      endcase

      // Start the next pass back to back before the reset now and then
      if ((kind == LAST_BEAT || kind == AFTER_LAST_BEAT) && $urandom_range(0, 1) == 1) begin
        next_start = start + 64 + ((kind == AFTER_LAST_BEAT) ? $urandom_range(0, 1) : 0);
        add_pass(number, $urandom_range(start, next_start - 1), next_start, start);
        number++;
      end

      first_cut = cut_passes(now_reset);
      add_reset(now_reset, cycles, kind);
      if (first_cut >= 0)
        number = first_cut;
      resume = now_reset + cycles;
      fresh = 1'b1;
    end
  endtask

  // Upstream strobes are registers with a synchronous reset, so they follow
  // the schedule in the first reset cycle and are low from the next one
  function automatic bit quiet(input int now);
    return now > 0 && reset_low[now] && reset_low[now-1];
  endfunction

  task automatic fill_schedule();
    foreach (reset_low[c]) begin
      reset_low[c] = 1'b0;
      spare_load[c] = 1'b0;
      load_pass[c] = -1;
      start_pass[c] = -1;
      beat_pass[c] = -1;
    end
    if (pass_cycle[passes-1] + LATENCY + 16 >= MAX_CYCLES)
      $fatal(1, "chien: plan runs past %0d cycles", MAX_CYCLES);

    for (int r = 0; r < resets; r++) begin
      for (int c = reset_start[r]; c < reset_start[r] + reset_length[r]; c++)
        reset_low[c] = 1'b1;
    end

    // Place every strobe, and stop on a clash or a strobe inside a reset
    for (int q = 0; q < passes; q++) begin
      if (load_issued[q]) begin
        if (load_pass[load_cycle[q]] >= 0 || quiet(load_cycle[q]))
          $fatal(1, "chien: plan places the load of pass %0d badly at cycle %0d", q, load_cycle[q]);
        load_pass[load_cycle[q]] = q;
      end
      if (!pass_issued[q])
        continue;
      if (start_pass[pass_cycle[q]] >= 0 || quiet(pass_cycle[q]))
        $fatal(1, "chien: plan places pass %0d badly at cycle %0d", q, pass_cycle[q]);
      start_pass[pass_cycle[q]] = q;
      for (int c = pass_cycle[q] + 1; c <= beat_stop[q]; c++) begin
        if (beat_pass[c] >= 0 || quiet(c))
          $fatal(1, "chien: plan places a beat of pass %0d badly at cycle %0d", q, c);
        beat_pass[c] = q;
      end
    end
  endtask

  // Rewrite the shadow with unrelated locators between the previous pass
  // start and the real load. The degree source then changes while a pass
  // runs, and only its value at the pass start may reach the results.
  task automatic plan_spare_loads();
    for (int q = 0; q < passes; q++) begin
      if (pass_issued[q])
        add_spare_loads(spare_from[q], load_cycle[q] - 1);
    end
    add_spare_loads(pass_cycle[passes-1], pass_cycle[passes-1] + LATENCY);
    spare_planned = 0;
    foreach (spare_load[c])
      spare_planned += spare_load[c];
  endtask

  task automatic add_spare_loads(input int first, input int last);
    int c;
    if (last < first)
      return;
    if ($urandom_range(0, 1) == 1 && !quiet(first))
      spare_load[first] = 1'b1;
    repeat ($urandom_range(0, 2)) begin
      c = $urandom_range(first, last);
      if (!quiet(c))
        spare_load[c] = 1'b1;
    end
  endtask

  // List the publications, and where each reset's check ends
  task automatic find_publications();
    int resume;
    publications = 0;
    for (int q = 0; q < passes; q++) begin
      if (pass_issued[q] && !pass_cut[q]) begin
        publish_pass[publications] = q;
        publications++;
      end
    end
    last_publication = pass_cycle[publish_pass[publications-1]] + LATENCY;

    for (int r = 0; r < resets; r++) begin
      resume = reset_start[r] + reset_length[r];
      reset_close[r] = -1;
      for (int p = 0; p < publications; p++) begin
        if (pass_cycle[publish_pass[p]] >= resume) begin
          reset_close[r] = pass_cycle[publish_pass[p]] + LATENCY;
          break;
        end
      end
    end
  endtask

  // Drive and check one cycle per edge
  initial begin
    rst_n = 1'b0;
    cycle = 0;
    next_publication = 0;
    result_case = -1;
    result_pass = -1;
    passed = 0;
    failed = 0;
    spare_loads = 0;
    hold_faults = 0;
    early_faults = 0;
    coef_faults = 0;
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
      if (next_publication == publications && cycle > last_publication + 8)
        finish_test();
      if (cycle >= MAX_CYCLES - 1)
        finish_test();
    end
  end

  task automatic drive(input int now);
    int q;
    int m;
    int base;
    rst_n = !reset_low[now];
    shadow_load = 1'b0;
    pass_start = 1'b0;
    beat_active = 1'b0;
    shadow_lambda = 72'({$urandom, $urandom, $urandom});
    shadow_length = 5'($urandom);
    lane_valid = 4'($urandom);
    beat_rel = 16'($urandom);
    flip_hit = 4'($urandom);
    if (quiet(now))
      return;

    q = load_pass[now];
    if (q >= 0) begin
      shadow_load = 1'b1;
      shadow_lambda = poly_mem[pass_case[q]][71:0];
      shadow_length = poly_mem[pass_case[q]][76:72];
    end else if (spare_load[now]) begin
      shadow_load = 1'b1;
      shadow_lambda = spare_locator();
      spare_loads++;
    end

    if (start_pass[now] >= 0)
      pass_start = 1'b1;

    q = beat_pass[now];
    if (q >= 0) begin
      m = now - pass_cycle[q] - 1;
      base = pass_case[q] * 64 + m;
      beat_active = 1'b1;
      beat_rel = beat_mem[base][15:0];
      flip_hit = beat_mem[base][19:16];
      lane_valid = beat_mem[base][23:20];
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

  // Results of an uncut pass are published in cycle P+66 and held up to the
  // next publication, through any reset. A cut pass publishes nothing.
  task automatic check_outputs(input int seen);
    logic [39:0] got;
    bit          publishing;
    got = {3'b000, length, degree, metric, changed_count, root_count};
    publishing = next_publication < publications &&
                 seen == pass_cycle[publish_pass[next_publication]] + LATENCY;
    if (publishing) begin
      result_pass = publish_pass[next_publication];
      result_case = pass_case[result_pass];
      next_publication++;
    end

    // Check that no output moves outside a publication cycle
    if (seen > RESET_CYCLES && !publishing && got !== previous)
      report_hold(seen, got);
    previous = got;

    // Check the working coefficients after every edge that sampled rst_n low
    if (seen > 0 && reset_low[seen-1] && work_coef !== '0) begin
      if (coef_faults == 0)
        $display("FAIL reset cycle %0d: working coefficients %h, not zero", seen, work_coef);
      coef_faults++;
      mark_reset_fault(seen);
    end

    // Compare with the expected results of the last publication
    if (result_case < 0)
      return;
    if (got !== expect_mem[result_case]) begin
      if (!case_bad[result_case])
        $display("FAIL case %0d cycle %0d:%s got %h expected %h", result_case, seen,
                 field_names(got, expect_mem[result_case]), got, expect_mem[result_case]);
      case_bad[result_case] = 1'b1;
      mark_reset_fault(seen);
    end
    if (publishing)
      close_resets(seen);
    if (!case_seen[result_case]) begin
      case_seen[result_case] = 1'b1;
      if (result_case % 50 == 0)
        $display("chien: checking case %0d at cycle %0d", result_case, seen);
    end
  endtask

  // Fail every reset whose check window holds this cycle
  task automatic mark_reset_fault(input int seen);
    for (int r = 0; r < resets; r++) begin
      if (seen < reset_start[r] || (reset_close[r] >= 0 && seen > reset_close[r]))
        continue;
      if (!reset_bad[r])
        $display("FAIL reset %0d (%s, cycle %0d for %0d) cycle %0d: fault before the first publication after it",
                 r, kind_name(reset_kind[r]), reset_start[r], reset_length[r], seen);
      reset_bad[r] = 1'b1;
    end
  endtask

  // Report each reset once the first pass after it has published
  task automatic close_resets(input int seen);
    string verdict;
    for (int r = 1; r < resets; r++) begin
      if (reset_close[r] != seen)
        continue;
      reset_closed[r] = 1'b1;
      verdict = "";
      if (reset_bad[r])
        verdict = ", FAILED";
      $display("chien: reset %0d %s at cycle %0d for %0d cycle(s)%s, case %0d published at cycle %0d%s",
               r, kind_name(reset_kind[r]), reset_start[r], reset_length[r], reset_note[r],
               result_case, seen, verdict);
    end
    if (reset_close[0] == seen)
      reset_closed[0] = 1'b1;
  endtask

  // Report an output that moved between publications
  task automatic report_hold(input int seen, input logic [39:0] got);
    hold_faults++;
    mark_reset_fault(seen);
    if (result_case < 0) begin
      if (early_faults == 0)
        $display("FAIL hold cycle %0d:%s changed before the first publication", seen,
                 field_names(got, previous));
      early_faults++;
    end else begin
      if (!case_bad[result_case])
        $display("FAIL hold case %0d cycle %0d:%s changed, published at cycle %0d", result_case,
                 seen, field_names(got, previous), pass_cycle[result_pass] + LATENCY);
      case_bad[result_case] = 1'b1;
    end
  endtask

  task automatic finish_test();
    int reset_failed;
    reset_failed = 0;
    for (int k = 0; k < cases; k++) begin
      if (case_bad[k] || !case_seen[k])
        failed++;
      else
        passed++;
    end
    for (int r = 0; r < resets; r++) begin
      if (reset_bad[r] || !reset_closed[r])
        reset_failed++;
    end
    passed += resets - reset_failed;
    failed += reset_failed;
    if (early_faults > 0)
      failed++;
    $display("chien: %0d spare shadow loads, %0d cycles with an output changed outside a publication",
             spare_loads, hold_faults);
    $display("chien: %0d of %0d resets failed, %0d cycles with a working coefficient set after a reset edge",
             reset_failed, resets, coef_faults);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
