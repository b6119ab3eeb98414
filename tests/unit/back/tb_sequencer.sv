// Sequencer testbench

module tb_sequencer;

  localparam int ENGINES = barcoo_pkg::NUM_ENGINES;
  localparam int STEPS = 8;
  localparam int MAX_CODEWORDS = 2048;
  localparam int MAX_CYCLES = 200000;
  localparam int MAX_SHOWN = 40;

  logic       clk;
  logic       rst_n;
  logic       start;
  logic [2:0] start_tag;
  logic       syndromes_valid;
  logic       winner_done;
  logic       updater_start;
  logic [1:0] updater_tag;
  logic       rel_start;
  logic [2:0] rel_tag;
  logic       pass_start;
  logic [1:0] pass_tag;
  logic       winner_start;
  logic [1:0] winner_tag;
  logic       store_read;
  logic [1:0] store_tag;
  logic       hard_start;
  logic [2:0] hard_tag;
  logic       forney_load;
  logic [1:0] forney_tag;
  logic       output_start;
  logic [1:0] output_tag;

  barcoo_sequencer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_tag       (start_tag),
    .syndromes_valid (syndromes_valid),
    .winner_done     (winner_done),
    .updater_start   (updater_start),
    .updater_tag     (updater_tag),
    .rel_start       (rel_start),
    .rel_tag         (rel_tag),
    .pass_start      (pass_start),
    .pass_tag        (pass_tag),
    .winner_start    (winner_start),
    .winner_tag      (winner_tag),
    .store_read      (store_read),
    .store_tag       (store_tag),
    .hard_start      (hard_start),
    .hard_tag        (hard_tag),
    .forney_load     (forney_load),
    .forney_tag      (forney_tag),
    .output_start    (output_start),
    .output_tag      (output_tag)
  );

  // Step offsets from the cycle in which in_start is sampled
  // The output stage registers output_start onto out_start, so the strobe
  // is due in the cycle of the first corrected beat out of Forney, one
  // cycle before out_start.
  function automatic int step_offset(input int step);
    case (step)
      0: return 65;
      1: return ENGINES == 2 ? 136 : 192;
      2: return ENGINES == 2 ? 140 : 196;
      3: return ENGINES == 2 ? 206 : 262;
      4: return ENGINES == 2 ? 216 : 272;
      5: return ENGINES == 2 ? 214 : 270;
      6: return ENGINES == 2 ? 218 : 274;
      default: return ENGINES == 2 ? 223 : 279;
    endcase
  endfunction

  function automatic string step_name(input int step);
    case (step)
      0: return "updater_start";
      1: return "rel_start";
      2: return "pass_start";
      3: return "winner_start";
      4: return "store_read";
      5: return "hard_start";
      6: return "forney_load";
      default: return "output_start";
    endcase
  endfunction

  // Only the reliability and hard-decision streams carry the whole tag
  function automatic int tag_bits(input int step);
    return (step == 1 || step == 5) ? 3 : 2;
  endfunction

  function automatic logic step_strobe(input int step);
    case (step)
      0: return updater_start;
      1: return rel_start;
      2: return pass_start;
      3: return winner_start;
      4: return store_read;
      5: return hard_start;
      6: return forney_load;
      default: return output_start;
    endcase
  endfunction

  function automatic logic [2:0] step_tag(input int step);
    case (step)
      0: return {1'b0, updater_tag};
      1: return rel_tag;
      2: return {1'b0, pass_tag};
      3: return {1'b0, winner_tag};
      4: return {1'b0, store_tag};
      5: return hard_tag;
      6: return {1'b0, forney_tag};
      default: return {1'b0, output_tag};
    endcase
  endfunction

  localparam int MIN_SPACING = ENGINES == 2 ? 64 : 128;
  localparam int SYNDROMES_AT = 65;
  localparam int WINNER_DONE_AT = ENGINES == 2 ? 209 : 265;
  localparam int LAST_STEP_AT = ENGINES == 2 ? 223 : 279;
  localparam int NEVER = 32'h7fff_ffff;

  // Plan of the run, by cycle
  bit start_plan [MAX_CYCLES];
  bit reset_plan [MAX_CYCLES];
  int phase_cycle [4];
  int end_cycle;

  // Accepted codewords
  int         codewords;
  int         zero_cycle [MAX_CODEWORDS];
  logic [2:0] tag [MAX_CODEWORDS];
  int         killed_at [MAX_CODEWORDS];
  int         hits [MAX_CODEWORDS][STEPS];
  bit         tag_bad [MAX_CODEWORDS][STEPS];
  int         codeword_at [MAX_CYCLES];
  logic [2:0] next_tag;
  int         dropped;
  int         resets;

  bit corrupt;
  int corrupt_codeword;
  int corrupt_step;

  int cycle;
  int passed;
  int failed;
  int shown;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic report(input string message);
    failed++;
    if (shown < MAX_SHOWN)
      $display("FAIL %s", message);
    else if (shown == MAX_SHOWN)
      $display("sequencer: further failures not shown");
    shown++;
  endtask

  // List the codewords in flight with their offsets, for a stray strobe
  function automatic string in_flight(input int now);
    string text;
    text = "";
    for (int n = 0; n < codewords; n++) begin
      if (now < killed_at[n] && now - zero_cycle[n] <= LAST_STEP_AT + 2)
        text = {text, $sformatf(" codeword %0d tag %0d at offset %0d;", n, tag[n],
                                now - zero_cycle[n])};
    end
    if (text == "")
      text = " none in flight";
    return text;
  endfunction

  // Find the live codeword whose step falls in this cycle
  function automatic int due_codeword(input int now, input int offset);
    int n;
    if (now < offset)
      return -1;
    n = codeword_at[now - offset];
    if (n < 0 || now >= killed_at[n])
      return -1;
    return n;
  endfunction

  // Compare every strobe of one cycle with the plan
  task automatic check(input int now);
    int n;
    logic got;
    logic [2:0] mask;
    logic [2:0] want_tag;
    for (int step = 0; step < STEPS; step++) begin
      n = due_codeword(now, step_offset(step));
      got = step_strobe(step);
      mask = tag_bits(step) == 3 ? 3'b111 : 3'b011;
      if (n < 0 && got !== 1'b0) begin
        report($sformatf("stray %s = %b at cycle %0d:%s", step_name(step), got, now,
                         in_flight(now)));
      end
      else if (n >= 0 && got !== 1'b1) begin
        report($sformatf("%s = %b at cycle %0d, due for codeword %0d (tag %0d) at offset %0d",
                         step_name(step), got, now, n, tag[n], step_offset(step)));
      end
      else if (n >= 0) begin
        hits[n][step]++;
        want_tag = tag[n] & mask;
        if (corrupt && n == corrupt_codeword && step == corrupt_step)
          want_tag[0] = !want_tag[0];
        if ((step_tag(step) & mask) !== want_tag) begin
          tag_bad[n][step] = 1'b1;
          report($sformatf("%s tag %0d at cycle %0d, expected %0d for codeword %0d",
                           step_name(step), step_tag(step), now, want_tag, n));
        end
      end
    end
  endtask

  // Drive one cycle as the input stage and the units would
  task automatic drive(input int now);
    int n;
    rst_n = !reset_plan[now];
    if (!rst_n && !reset_plan[now - 1]) begin
      resets++;
      for (int k = 0; k < codewords; k++) begin
        if (killed_at[k] == NEVER)
          killed_at[k] = now + 1;
      end
      next_tag = '0;
    end

    // Take a start one cycle after its in_start, as the input stage gives it
    start = start_plan[now];
    start_tag = start ? next_tag : 3'($urandom);
    if (start && rst_n) begin
      if (codewords == MAX_CODEWORDS)
        $fatal(1, "sequencer: more than %0d codewords planned", MAX_CODEWORDS);
      zero_cycle[codewords] = now - 1;
      tag[codewords] = next_tag;
      killed_at[codewords] = NEVER;
      codeword_at[now - 1] = codewords;
      codewords++;
      next_tag = next_tag + 3'd1;
    end
    else if (start) begin
      dropped++;
    end

    n = due_codeword(now, SYNDROMES_AT);
    syndromes_valid = rst_n && n >= 0;
    n = due_codeword(now, WINNER_DONE_AT);
    winner_done = rst_n && n >= 0;
  endtask

  // Plan a run of starts, each gap drawn by the given rule
  function automatic int plan_starts(input int first, input int count, input int rule);
    int at;
    int gap;
    at = first;
    for (int k = 0; k < count; k++) begin
      if (at >= MAX_CYCLES - LAST_STEP_AT - 100)
        $fatal(1, "sequencer: plan runs past %0d cycles", MAX_CYCLES);
      start_plan[at] = 1'b1;
      case (rule)
        0: gap = MIN_SPACING;
        1: gap = MIN_SPACING + k;
        default: begin
          case ($urandom_range(0, 9))
            0, 1, 2, 3: gap = MIN_SPACING + $urandom_range(0, 8);
            4, 5, 6, 7: gap = MIN_SPACING + $urandom_range(0, 200);
            8: gap = MIN_SPACING + $urandom_range(200, 700);
            default: gap = MIN_SPACING;
          endcase
        end
      endcase
      at = at + gap;
    end
    return at;
  endfunction

  initial begin
    int seed;
    int at;
    int last;
    int reset_first;
    int reset_length;

    if (ENGINES != 1 && ENGINES != 2)
      $fatal(1, "sequencer: engine count %0d is not 1 or 2", ENGINES);
    for (int c = 0; c < MAX_CYCLES; c++) begin
      start_plan[c] = 1'b0;
      reset_plan[c] = 1'b0;
      codeword_at[c] = -1;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 0;
    $display("sequencer: %0d engine(s), spacing %0d, seed %0d", ENGINES, MIN_SPACING, seed);

    // Expect one wrong tag in the back-to-back codewords for --corrupt
    corrupt = $test$plusargs("corrupt");
    corrupt_codeword = $urandom_range(0, 23);
    corrupt_step = $urandom_range(0, STEPS - 1);
    if (corrupt)
      $display("sequencer: reference expects a wrong %s tag for codeword %0d",
               step_name(corrupt_step), corrupt_codeword);

    // Back-to-back starts, then a long idle that outlasts the timers
    at = 8;
    phase_cycle[0] = at;
    at = plan_starts(at, 24, 0);
    at = at + 1200;

    // Sweep the spacing in single cycles past the last step
    phase_cycle[1] = at;
    at = plan_starts(at, LAST_STEP_AT - MIN_SPACING + 20, 1);

    // Random spacings
    phase_cycle[2] = at;
    at = plan_starts(at, 300, 2);

    // Core resets in mid-flight, each followed by a start in the first
    // cycle that the sequencer or the input stage can take
    phase_cycle[3] = at;
    for (int event_index = 0; event_index < 24; event_index++) begin
      last = plan_starts(at, $urandom_range(1, 6), 2);
      do
        last--;
      while (!start_plan[last]);
      reset_first = last + $urandom_range(event_index % 4 == 3 ? 0 : 1, LAST_STEP_AT + 4);
      reset_length = $urandom_range(1, 6);
      for (int k = 0; k < reset_length; k++)
        reset_plan[reset_first + k] = 1'b1;

      // Give the input stage's start in the reset's first cycle, which is
      // dropped
      if (event_index % 4 == 1)
        start_plan[reset_first] = 1'b1;

      // The sequencer takes a start in the first cycle with rst_n high, the
      // input stage gives one a cycle later at the earliest
      at = reset_first + reset_length + (event_index % 2);
    end
    last = plan_starts(at, 4, 0);
    end_cycle = last + LAST_STEP_AT + 40;

    rst_n = 1'b0;
    start = 1'b0;
    start_tag = '0;
    syndromes_valid = 1'b0;
    winner_done = 1'b0;
    next_tag = '0;
    codewords = 0;
    dropped = 0;
    resets = 0;
    passed = 0;
    failed = 0;
    shown = 0;
    for (int n = 0; n < MAX_CODEWORDS; n++) begin
      for (int step = 0; step < STEPS; step++) begin
        hits[n][step] = 0;
        tag_bad[n][step] = 1'b0;
      end
    end

    // Hold reset for the first cycles, then check every cycle
    for (cycle = 0; cycle <= end_cycle; cycle++) begin
      @(negedge clk);
      if (cycle >= 1)
        check(cycle);
      for (int phase = 0; phase < 4; phase++) begin
        if (cycle == phase_cycle[phase])
          $display("sequencer: %s from cycle %0d, %0d codewords so far", phase_name(phase),
                   cycle, codewords);
      end
      if (cycle < 4) begin
        rst_n = 1'b0;
        start = 1'b0;
        start_tag = 3'($urandom);
        syndromes_valid = 1'b0;
        winner_done = 1'b0;
      end
      else begin
        drive(cycle);
      end
    end

    // Tally each step of each codeword
    for (int n = 0; n < codewords; n++) begin
      for (int step = 0; step < STEPS; step++) begin
        int want;
        want = zero_cycle[n] + step_offset(step) < killed_at[n] ? 1 : 0;
        if (hits[n][step] != want) begin
          report($sformatf("codeword %0d (tag %0d, offset 0 at cycle %0d) got %0d %s, expected %0d",
                           n, tag[n], zero_cycle[n], hits[n][step], step_name(step), want));
        end
        else if (!tag_bad[n][step]) begin
          passed++;
        end
      end
    end
    $display("sequencer: %0d codewords, %0d cut by %0d resets, %0d starts dropped in reset, %0d cycles",
             codewords, count_killed(), resets, dropped, end_cycle + 1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "minimum spacing";
      1: return "spacing sweep";
      2: return "random spacing";
      default: return "core resets";
    endcase
  endfunction

  function automatic int count_killed();
    int total;
    total = 0;
    for (int n = 0; n < codewords; n++) begin
      if (killed_at[n] <= zero_cycle[n] + LAST_STEP_AT)
        total++;
    end
    return total;
  endfunction

endmodule
