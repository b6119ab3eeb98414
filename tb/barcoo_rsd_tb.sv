// Barcoo-RSD top-level testbench

`timescale 1ns / 1ps

module barcoo_rsd_tb;

  import barcoo_ref_pkg::*;
  import barcoo_rsd_scoreboard_pkg::*;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [31:0] in_hard = '0;
  logic [15:0] in_rel = '0;
  logic [11:0] in_weak = '0;

  logic        out_valid;
  logic        out_start;
  logic [31:0] out_data;
  logic        out_fail;
  logic [3:0]  out_corrections;
  logic [2:0]  out_winner;

  logic [7:0]  axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [7:0]  axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;

  barcoo_rsd dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_hard         (in_hard),
    .in_rel          (in_rel),
    .in_weak         (in_weak),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_data        (out_data),
    .out_fail        (out_fail),
    .out_corrections (out_corrections),
    .out_winner      (out_winner),
    .axi_aclk        (axi_aclk),
    .axi_aresetn     (axi_aresetn),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  // Clocks
  // The timescale is 1 ns with 1 ps precision. The period comes from
  // +period_ns and is split into a high phase of floor(period / 2) ps and a
  // low phase of the rest (444 ps and 445 ps at 0.889 ns). axi_aclk toggles
  // in the same time step as every rising edge of clk.
  real period_ns = 0.889;
  int period_ps;
  int high_ps;
  int low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Scan-enable pulses between rising edges
  // Each pulse rises in the high phase of clk and falls in the low phase, so
  // no rising edge of either clock samples it. A clock gate's latch is closed
  // while clk is high, and its output is masked while clk is low.
  bit scan_pulses = 0;

  always @(posedge clk) begin
    if (scan_pulses) begin
      #((high_ps / 2) * 1ps);
      scan_en = 1'b1;
      #(((high_ps + low_ps) / 2) * 1ps);
      scan_en = 1'b0;
    end
  end

  // Scoreboard, fed on both clock edges
  scoreboard board = new();
  int cycle = 0;
  int stim_record = -1;
  int watchdog_cycles = 1600 * SPACING_CYCLES;

  function automatic port_inputs sample_inputs();
    port_inputs sampled;
    sampled.rst_n = rst_n;
    sampled.in_valid = in_valid;
    sampled.in_start = in_start;
    sampled.in_hard = in_hard;
    sampled.in_rel = in_rel;
    sampled.in_weak = in_weak;
    sampled.axi_aresetn = axi_aresetn;
    sampled.axi_awaddr = axi_awaddr;
    sampled.axi_awvalid = axi_awvalid;
    sampled.axi_wdata = axi_wdata;
    sampled.axi_wstrb = axi_wstrb;
    sampled.axi_wvalid = axi_wvalid;
    sampled.axi_bready = axi_bready;
    sampled.axi_araddr = axi_araddr;
    sampled.axi_arvalid = axi_arvalid;
    sampled.axi_rready = axi_rready;
    sampled.stim_record = stim_record;
    return sampled;
  endfunction

  function automatic port_outputs sample_outputs();
    port_outputs sampled;
    sampled.out_valid = out_valid;
    sampled.out_start = out_start;
    sampled.out_data = out_data;
    sampled.out_fail = out_fail;
    sampled.out_corrections = out_corrections;
    sampled.out_winner = out_winner;
    sampled.axi_awready = axi_awready;
    sampled.axi_wready = axi_wready;
    sampled.axi_bresp = axi_bresp;
    sampled.axi_bvalid = axi_bvalid;
    sampled.axi_arready = axi_arready;
    sampled.axi_rdata = axi_rdata;
    sampled.axi_rresp = axi_rresp;
    sampled.axi_rvalid = axi_rvalid;
    return sampled;
  endfunction

  always @(posedge clk) begin
    board.clock_edge(sample_inputs());
    cycle = board.cycle;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge clk)
    board.check(sample_outputs());

  // Stream driver; tests queue steps and the driver puts one on the port every cycle
  stimulus stream = new();

  always @(negedge clk) begin
    stream_step step;
    if (stream.steps.size() != 0 && stream.steps[0].at_cycle >= 0 && stream.steps[0].at_cycle < cycle)
      board.report_error($sformatf("bench: stream step for cycle %0d came late", stream.steps[0].at_cycle));
    if (stream.steps.size() != 0 && stream.steps[0].at_cycle <= cycle) begin
      step = stream.steps.pop_front();
      stream.driven = stream.driven + 1;
      rst_n = step.reset_n;
      in_valid = step.valid;
      in_start = step.start;
      in_hard = step.hard;
      in_rel = step.rel;
      in_weak = step.weakest;
      stim_record = step.record;
    end else begin
      rst_n = 1'b1;
      in_valid = 1'b0;
      in_start = 1'b0;
      stim_record = -1;
    end
  end

  // Return while the last queued step is still to be driven, so that steps
  // queued next follow without a gap
  task automatic stream_wait();
    while (stream.driven < stream.pushed - 1)
      @(negedge clk);
  endtask

  task automatic send_codeword(codeword word, bit [63:0] valid_mask = '1, bit [63:0] start_mask = '0,
                               bit [63:0] reset_mask = '0);
    stream.send(word, board.add_record(word), valid_mask, start_mask, reset_mask);
    stream_wait();
  endtask

  // Start inside the guard of the previous accepted start, with no idle steps before it
  task automatic send_early(codeword word);
    stream.send(word, board.add_record(word), '1, '0, '0, 1'b1);
    stream_wait();
  endtask

  // Lone start beat with noise on the data
  task automatic start_beat();
    stream_step step;
    step = stream.noise(1'b1, 1'b1);
    step.start = 1'b1;
    stream.push(step);
    stream_wait();
  endtask

  task automatic idle(int cycles, bit reset_n = 1'b1);
    stream.idle(cycles, reset_n);
    stream_wait();
  endtask

  task automatic stray_beats(int count, bit reset_n = 1'b1);
    stream.stray(count, reset_n);
    stream_wait();
  endtask

  task automatic drain();
    int limit;
    while (stream.driven < stream.pushed)
      @(negedge clk);
    limit = cycle + 2 * LATENCY_CYCLES + 200;
    while (board.busy() && cycle < limit)
      @(negedge clk);
    repeat (8)
      @(negedge clk);
    if (board.in_flight.size() != 0)
      board.report_error($sformatf("%0d codewords never left the block", board.in_flight.size()));
  endtask

  // AXI drivers; they act at the falling edge in the first half of an AXI
  // cycle, and back-pressure changes in the second half so as not to race them
  axi_request write_queue [$];
  axi_request read_queue [$];

  task automatic axi_next();
    do
      @(negedge clk);
    while (!cycle[0]);
  endtask

  task automatic axi_next_late();
    do
      @(negedge clk);
    while (cycle[0]);
  endtask

  function automatic int next_issue();
    return cycle[0] ? cycle + 2 : cycle + 1;
  endfunction

  initial begin : write_driver
    axi_request request;
    forever begin
      @(negedge clk);
      if (write_queue.size() != 0 && cycle[0] && write_queue[0].issue_cycle <= cycle) begin
        request = write_queue.pop_front();
        if (request.timed && request.issue_cycle != cycle)
          board.report_error("bench: timed write issued late");
        if (request.timed && !(axi_awready && axi_wready))
          board.report_error("slave not ready for a timed write");
        fork
          begin
            repeat (request.address_delay)
              axi_next();
            axi_awaddr = request.address;
            axi_awvalid = 1'b1;
            while (!axi_awready)
              axi_next();
            axi_next();
            axi_awvalid = 1'b0;
          end
          begin
            repeat (request.data_delay)
              axi_next();
            axi_wdata = request.data;
            axi_wstrb = request.strobe;
            axi_wvalid = 1'b1;
            while (!axi_wready)
              axi_next();
            axi_next();
            axi_wvalid = 1'b0;
          end
        join
        while (!axi_bvalid)
          axi_next();
        request.response = axi_bresp;
        while (axi_bvalid)
          axi_next();
        request.done = 1;
      end
    end
  end

  initial begin : read_driver
    axi_request request;
    forever begin
      @(negedge clk);
      if (read_queue.size() != 0 && cycle[0] && read_queue[0].issue_cycle <= cycle) begin
        request = read_queue.pop_front();
        if (request.timed && request.issue_cycle != cycle)
          board.report_error("bench: timed read issued late");
        if (request.timed && !axi_arready)
          board.report_error("slave not ready for a timed read");
        axi_araddr = request.address;
        axi_arvalid = 1'b1;
        while (!axi_arready)
          axi_next();
        axi_next();
        axi_arvalid = 1'b0;
        while (!axi_rvalid)
          axi_next();
        request.data = axi_rdata;
        request.response = axi_rresp;
        while (axi_rvalid)
          axi_next();
        request.done = 1;
      end
    end
  end

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_request request;
    request = new(address, '0, '0, next_issue());
    read_queue.push_back(request);
    while (!request.done)
      @(negedge clk);
    data = request.data;
    response = request.response;
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                           output bit [1:0] response, input int address_delay = 0,
                           input int data_delay = 0);
    axi_request request;
    request = new(address, data, strobe, next_issue());
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    write_queue.push_back(request);
    while (!request.done)
      @(negedge clk);
    response = request.response;
  endtask

  // Write whose AW and W handshakes both fall on the AXI edge that starts cycle effect
  task automatic axi_write_at(bit [7:0] address, bit [31:0] data, int effect);
    axi_request request;
    if (!effect[0])
      board.report_error("bench: a timed write must take effect on an AXI edge");
    request = new(address, data, 4'hF, effect - 2);
    request.timed = 1;
    write_queue.push_back(request);
    while (!request.done)
      @(negedge clk);
  endtask

  // Read whose address handshake falls on the AXI edge that starts cycle handshake
  task automatic axi_read_at(bit [7:0] address, int handshake, output bit [31:0] data,
                             output bit [1:0] response);
    axi_request request;
    if (!handshake[0])
      board.report_error("bench: a timed read must meet an AXI edge");
    request = new(address, '0, '0, handshake - 2);
    request.timed = 1;
    read_queue.push_back(request);
    while (!request.done)
      @(negedge clk);
    data = request.data;
    response = request.response;
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, 4'hF, response);
  endtask

  task automatic print_counters(string label);
    bit [31:0] values [0:4];
    for (int n = 0; n < 5; n++)
      read_register(ADDR_CODEWORDS + 8'(4 * n), values[n]);
    $display("[%0d] %s: CODEWORDS %0d CORRECTED %0d FAILED %0d PROTOCOL %0d DROPPED %0d",
             cycle, label, values[0], values[1], values[2], values[3], values[4]);
  endtask

  function automatic bit [63:0] beat_mask(int first, int last);
    bit [63:0] mask;
    mask = '0;
    for (int b = first; b <= last; b++)
      mask[b] = 1'b1;
    return mask;
  endfunction

  // Sustained back-to-back traffic with light register polling
  task automatic test_workload();
    int count;
    bit stream_done;
    int gaps_wrong;
    int per_codeword;
    bit [31:0] value;

    count = 300;
    stream_done = 0;

    // Read the engine count from STATUS
    read_register(ADDR_STATUS, value);
    $display("FIGURE engines %0d", value[9:8]);
    if (int'(value[9:8]) != ENGINES)
      board.report_error($sformatf("STATUS gives %0d engines, the bench is built for %0d", value[9:8], ENGINES));

    $display("[%0d] workload: %0d codewords %0d cycles apart, 0 to 12 errors each", cycle, count,
             SPACING_CYCLES);
    fork
      begin
        for (int n = 0; n < count; n++)
          send_codeword(board.make_codeword(board.random_errors(), $urandom_range(0, 3) != 0));
        stream_done = 1;
      end
      begin
        // Poll a counter every 600 cycles or so, as a driver would
        while (!stream_done) begin
          repeat (300)
            axi_next();
          if (!stream_done)
            read_register(ADDR_CODEWORDS + 8'(4 * $urandom_range(0, 4)), value);
        end
      end
    join
    drain();
    print_counters("workload counters");

    // Measure the throughput over the sustained run
    if (board.out_start_cycles.size() != count) begin
      board.report_error($sformatf("%0d codewords left the block, %0d sent", board.out_start_cycles.size(), count));
    end
    if (board.out_start_cycles.size() >= 2) begin
      gaps_wrong = 0;
      for (int n = 1; n < board.out_start_cycles.size(); n++)
        if (board.out_start_cycles[n] - board.out_start_cycles[n - 1] != SPACING_CYCLES)
          gaps_wrong = gaps_wrong + 1;
      if (gaps_wrong != 0)
        board.report_error($sformatf("%0d gaps between output codewords differ from %0d cycles", gaps_wrong,
                                     SPACING_CYCLES));
      per_codeword = (board.out_start_cycles[board.out_start_cycles.size() - 1] - board.out_start_cycles[0]
                      + board.out_start_cycles.size() - 2) / (board.out_start_cycles.size() - 1);
      $display("FIGURE cycles_per_codeword %0d", per_codeword);
    end
  endtask

  // Replay of the reference model's case sets
  logic [59:0] vector_in [0:32767];
  logic [7:0] vector_mode [0:511];
  logic [31:0] vector_out [0:32767];
  logic [31:0] vector_count [0:0];

  task automatic test_vectors();
    string names [5];
    string prefix;
    int file;
    int count;
    int total;
    codeword word;
    bit [1:0] mode;
    bit [1:0] next_mode;
    bit [59:0] raw;

    names = '{"single_sweep", "edges", "chase", "random", "metric"};
    total = 0;
    mode = 2'b00;
    foreach (names[n]) begin
      prefix = {"tests/cases/", names[n]};
      file = $fopen({prefix, ".count.hex"}, "r");
      if (file == 0) begin
        board.report_error($sformatf("case set %s is missing", prefix));
        continue;
      end
      $fclose(file);
      vector_count[0] = '0;
      $readmemh({prefix, ".count.hex"}, vector_count);
      count = int'(vector_count[0]);
      if (count <= 0 || count > 500) begin
        board.report_error($sformatf("case set %s holds %0d codewords", prefix, count));
        continue;
      end
      $readmemh({prefix, ".in.hex"}, vector_in, 0, 64 * count - 1);
      $readmemh({prefix, ".mode.hex"}, vector_mode, 0, count - 1);
      $readmemh({prefix, ".out.hex"}, vector_out, 0, 65 * count - 1);
      $display("[%0d] vectors: %s, %0d codewords", cycle, names[n], count);

      for (int c = 0; c < count; c++) begin
        word = new();
        for (int b = 0; b < BEATS; b++) begin
          raw = vector_in[64 * c + b];
          for (int lane = 0; lane < 4; lane++) begin
            word.hard[4 * b + lane] = int'(raw[8 * lane +: 8]);
            word.rel[4 * b + lane] = int'(raw[32 + 4 * lane +: 4]);
            word.weakest[4 * b + lane] = int'(raw[48 + 3 * lane +: 3]);
          end
        end
        word.has_vector = 1;
        word.vector_status = int'(vector_out[65 * c]);
        for (int b = 0; b < BEATS; b++)
          word.vector_data[b] = vector_out[65 * c + 1 + b];
        word.vector_protocol = vector_mode[c][2];
        if (vector_mode[c][2])
          board.report_error($sformatf("%s codeword %0d expects a protocol error, which 64 valid beats can't give",
                                 names[n], c));

        // Set the mode of the next codeword inside the slot of this one
        if (c == 0 && vector_mode[0][1:0] != mode) begin
          mode = vector_mode[0][1:0];
          write_register(ADDR_CONTROL, 32'(mode));
        end
        next_mode = (c + 1 < count) ? vector_mode[c + 1][1:0] : mode;
        stream.send(word, board.add_record(word), '1, '0, '0);
        if (next_mode != mode) begin
          while (stream.driven <= stream.start_step)
            @(negedge clk);
          repeat (4)
            axi_next();
          write_register(ADDR_CONTROL, 32'(next_mode));
          mode = next_mode;
        end
        stream_wait();
        total = total + 1;
      end
    end
    $display("[%0d] vectors: %0d codewords sent", cycle, total);
  endtask

  // Codeword for a start gap cycles after the previous one. Where one of its
  // candidate writes meets the store read of one of the two codewords before
  // it, only that candidate can decode it, so a write lost to the read shows.
  function automatic codeword spacing_codeword(int gap, int gap_before);
    int lead;
    int step;
    int vector;
    codeword word;
    decode_result result;
    for (int back = 0; back < 2; back++) begin
      lead = STORE_READ_AT - FIRST_WRITE_AT - gap - back * gap_before;
      step = lead / STEP_CYCLES;
      vector = step ^ (step >> 1);
      if ((back == 0 || gap_before > 0) && lead >= 0 && lead % STEP_CYCLES == 0 && step < 8) begin
        $display("[%0d] spacing: %0d cycles, the write of step %0d meets the read of the codeword %0d back, so vector %0d must win",
                 cycle, gap, step, back + 1, vector);
        word = board.make_vector_codeword(vector);

        // Check that the codeword needs that vector
        result = reference::decode(word, 1'b0, 1'b0, 1'b0);
        if (result.fail || result.winner != vector)
          board.report_error($sformatf("bench: codeword made for vector %0d decodes with fail %0d winner %0d",
                                       vector, result.fail, result.winner));
        return word;
      end
    end
    return board.make_codeword(board.random_errors(), 1);
  endfunction

  // Starts spaced from the minimum to 200 cycles apart
  task automatic test_spacing();
    int gap_before;
    $display("[%0d] spacing: starts %0d to 200 cycles apart in single-cycle steps", cycle, SPACING_CYCLES);
    gap_before = 0;
    send_codeword(board.make_codeword(board.random_errors(), 1));
    for (int spacing = SPACING_CYCLES; spacing <= 200; spacing++) begin
      idle(spacing - BEATS);
      send_codeword(spacing_codeword(spacing, gap_before));
      gap_before = spacing;
      if (spacing % 40 == 0)
        board.progress($sformatf("spacing %0d", spacing));
    end
    drain();
    print_counters("spacing counters");
  endtask

  // Start flags inside slots, valid gaps and stray beats
  task automatic test_protocol();
    bit [63:0] mask;
    bit [31:0] value;

    $display("[%0d] protocol: start flags at offsets 1, 40 and 63", cycle);
    send_codeword(board.make_codeword(4, 0));
    send_codeword(board.make_codeword(6, 0), '1, 64'(1) << 1);
    send_codeword(board.make_codeword(3, 0));
    send_codeword(board.make_codeword(7, 0), '1, 64'(1) << 40);
    send_codeword(board.make_codeword(2, 0), '1, 64'(1) << 63);
    send_codeword(board.make_codeword(5, 0));
    idle(3);
    send_codeword(board.make_codeword(10, 1), '1, (64'(1) << 1) | (64'(1) << 40) | (64'(1) << 63));
    send_codeword(board.make_codeword(0, 0));

    // A start in the guard is dropped with the beats up to the next accepted start
    if (SPACING_CYCLES > BEATS) begin
      $display("[%0d] protocol: starts at offsets 64 and 127, inside the guard", cycle);
      send_codeword(board.make_codeword(4, 0));
      send_early(board.make_codeword(6, 0));
      send_codeword(board.make_codeword(3, 0));
      idle(SPACING_CYCLES - BEATS - 1);
      send_early(board.make_codeword(7, 0));
      send_codeword(board.make_codeword(2, 0));
      idle(SPACING_CYCLES - BEATS - 1);
      start_beat();
      send_codeword(board.make_codeword(10, 1), '1, (64'(1) << 1) | (64'(1) << 63));
      send_early(board.make_codeword(0, 0));
      send_codeword(board.make_codeword(9, 1));
      print_counters("after starts in the guard");
    end

    $display("[%0d] protocol: in_valid low inside slots", cycle);
    mask = '1;
    mask[17] = 1'b0;
    send_codeword(board.make_codeword(3, 0), mask);
    send_codeword(board.make_codeword(8, 0), ~beat_mask(30, 35) & ~beat_mask(63, 63));
    send_codeword(board.make_codeword(2, 0), 64'h5555_5555_5555_5555);
    send_codeword(board.make_codeword(1, 0), ~beat_mask(1, 62));
    send_codeword(board.make_codeword(4, 0));

    $display("[%0d] protocol: stray beats outside slots", cycle);
    stray_beats(3);
    idle(5);
    stray_beats(1);
    idle(2);
    send_codeword(board.make_codeword(6, 0));
    stray_beats(10);
    send_codeword(board.make_codeword(1, 0));
    idle(4);
    print_counters("after stray beats");

    // Clear DROPPED, then count again
    write_register(ADDR_CLEAR, 32'h10);
    stray_beats(2);
    idle(2);
    read_register(ADDR_DROPPED, value);
    $display("[%0d] protocol: DROPPED reads %0d after a clear and two stray beats", cycle, value);

    $display("[%0d] protocol: errors in bypass and hard-decision modes", cycle);
    write_register(ADDR_CONTROL, 32'h1);
    send_codeword(board.make_codeword(5, 0), '1, 64'(1) << 40);
    mask = '1;
    mask[50] = 1'b0;
    send_codeword(board.make_codeword(5, 0), mask);
    send_codeword(board.make_codeword(5, 0));
    write_register(ADDR_CONTROL, 32'h2);
    send_codeword(board.make_codeword(5, 0), '1, 64'(1) << 63);
    send_codeword(board.make_codeword(5, 0));
    write_register(ADDR_CONTROL, 32'h0);
    send_codeword(board.make_codeword(9, 1));
    send_codeword(board.make_codeword(11, 1));
    drain();
    print_counters("protocol counters");
  endtask

  // Register traffic that goes on through a core reset
  task automatic register_traffic(ref bit done);
    bit [31:0] value;
    bit [1:0] response;
    while (!done) begin
      axi_read(ADDR_STATUS, value, response);
      axi_write(ADDR_CONTROL, 32'h2, 4'hF, response);
      axi_read(ADDR_CONTROL, value, response);
      axi_read(ADDR_CODEWORDS, value, response);
      axi_write(ADDR_CONTROL, 32'h0, 4'hF, response);
      axi_read(ADDR_DROPPED, value, response);
      axi_write(ADDR_CLEAR, 32'h0, 4'hF, response);
      axi_read(ADDR_FAILED, value, response);
      axi_write(ADDR_CODEWORDS, 32'h5, 4'hF, response);
      axi_read(ADDR_CLEAR, value, response);
      repeat (6)
        axi_next();
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    bit stream_done;

    stream_done = 0;
    fork
      begin
        $display("[%0d] core_reset: traffic, then rst_n low from beat 37 of a codeword", cycle);
        repeat (5)
          send_codeword(board.make_codeword(board.random_errors(), 1));
        send_codeword(board.make_codeword(4, 0), '1, '0, beat_mask(37, 63));
        send_codeword(board.make_codeword(3, 0), '1, '0, '1);
        stray_beats(6, 1'b0);
        $display("[%0d] core_reset: rst_n high with a start in the same cycle", cycle);
        repeat (4)
          send_codeword(board.make_codeword(board.random_errors(), 1));

        $display("[%0d] core_reset: one-cycle reset at beat 20, stray beats after it", cycle);
        send_codeword(board.make_codeword(2, 0), '1, '0, beat_mask(20, 20));
        idle(3);
        repeat (3)
          send_codeword(board.make_codeword(board.random_errors(), 1));

        $display("[%0d] core_reset: two-cycle reset after a slot, a start right after it", cycle);
        send_codeword(board.make_codeword(5, 1));
        idle(6);
        idle(2, 1'b0);
        send_codeword(board.make_codeword(4, 0));

        $display("[%0d] core_reset: reset while only outputs are in flight", cycle);
        idle(100);
        idle(2, 1'b0);
        idle(30);
        repeat (2)
          send_codeword(board.make_codeword(board.random_errors(), 1));
        drain();
        stream_done = 1;
      end
      register_traffic(stream_done);
    join
    print_counters("core_reset counters");

    $display("[%0d] core_reset: accesses at the edges where the reset starts and ends", cycle);
    for (int offset = -1; offset <= 2; offset++) begin
      reset_boundary(offset, ADDR_STATUS);
      reset_boundary(offset, ADDR_CODEWORDS);
    end
  endtask

  // Accesses at the edge that first samples rst_n low and the edge that first
  // samples it high, shifted by offset core edges
  task automatic reset_boundary(int offset, bit [7:0] address);
    int handshake;
    int edge_low;
    bit [31:0] data [0:1];
    bit [1:0] response [0:1];
    handshake = cycle + 21;
    if (!handshake[0])
      handshake = handshake + 1;
    edge_low = handshake - offset;
    stream.at(edge_low - 1);
    stream.idle(8, 1'b0);
    fork
      begin
        axi_read_at(address, handshake, data[0], response[0]);
        axi_read_at(address, handshake + 8, data[1], response[1]);
      end
      begin
        axi_write_at(ADDR_CLEAR, 32'h0, handshake);
        axi_write_at(ADDR_CLEAR, 32'h0, handshake + 8);
      end
    join
    $display("[%0d] core_reset: read of %02h, %0d edges from the first edge that samples rst_n low: response %0d data %0h; from the first that samples it high: response %0d data %0h",
             cycle, address, offset, response[0], data[0], response[1], data[1]);
    idle(4);
  endtask

  // axi_aresetn alone after setting bypass
  task automatic test_axi_reset();
    bit [31:0] value;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit stream_done;
    axi_request first_read;
    axi_request first_write;

    stream_done = 0;
    write_register(ADDR_CONTROL, 32'h1);
    $display("[%0d] axi_reset: bypass set, traffic starts", cycle);
    fork
      begin
        repeat (14)
          send_codeword(board.make_codeword(board.random_errors(), 1));
        stream_done = 1;
      end
      begin
        repeat (150)
          axi_next();
        print_counters("before the AXI reset");

        // Leave a write address without its data, then reset
        axi_next();
        axi_awaddr = ADDR_CONTROL;
        axi_awvalid = 1'b1;
        axi_next();
        axi_awvalid = 1'b0;
        axi_next();
        $display("[%0d] axi_reset: axi_aresetn low for 40 AXI cycles with a write pending", cycle);
        axi_aresetn = 1'b0;
        axi_araddr = ADDR_ID;
        axi_arvalid = 1'b1;
        repeat (40)
          axi_next();
        axi_arvalid = 1'b0;

        // Queue a read and a write for the first AXI cycle after the reset, as
        // timed requests, which fail unless the slave is ready at once
        axi_aresetn = 1'b1;
        first_read = new(ADDR_CODEWORDS, '0, '0, cycle + 2);
        first_read.timed = 1;
        read_queue.push_back(first_read);
        first_write = new(ADDR_CONTROL, 32'h2, 4'hF, cycle + 2);
        first_write.timed = 1;
        write_queue.push_back(first_write);
        while (!(first_read.done && first_write.done))
          @(negedge clk);
        value = first_read.data;
        read_response = first_read.response;
        write_response = first_write.response;
        $display("[%0d] axi_reset: first access after the reset: CODEWORDS %0d response %0d, CONTROL write response %0d",
                 cycle, value, read_response, write_response);
        repeat (60)
          axi_next();
        print_counters("after the AXI reset");
      end
    join
    write_register(ADDR_CONTROL, 32'h0);
    repeat (2)
      send_codeword(board.make_codeword(board.random_errors(), 1));
    drain();
    print_counters("axi_reset counters");
  endtask

  // CLEAR against a DROPPED event; offset counts core edges from the clear edge
  task automatic clear_meets_dropped(int offset);
    int effect;
    bit [31:0] value;
    stray_beats(3);
    idle(2);
    effect = cycle + 10;
    if (!effect[0])
      effect = effect + 1;
    stream.at(effect + offset);
    stream.stray(1, 1'b1);
    axi_write_at(ADDR_CLEAR, 32'h10, effect);
    idle(4);
    read_register(ADDR_DROPPED, value);
    $display("[%0d] axi: DROPPED event %0d core edges after the clear edge reads %0d", cycle, offset,
             value);
  endtask

  // CLEAR against the out_start of a codeword
  task automatic clear_meets_output(int offset);
    int start;
    bit [31:0] value;
    start = cycle + 4;
    if ((start + LATENCY_CYCLES - 1 - offset) % 2 == 0)
      start = start + 1;
    stream.at(start);
    send_codeword(board.make_codeword(3, 0));
    axi_write_at(ADDR_CLEAR, 32'h01, start + LATENCY_CYCLES - 1 - offset);
    drain();
    read_register(ADDR_CODEWORDS, value);
    $display("[%0d] axi: out_start %0d core edges after the clear edge, CODEWORDS reads %0d", cycle,
             offset, value);
  endtask

  // Register map, responses, channel order and collisions
  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [1:0] response;
    bit [7:0] addresses [$];

    $display("[%0d] axi: register map and responses", cycle);
    addresses = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C,
                  8'h40, 8'h80, 8'hFC, 8'h01, 8'h06, 8'h0B, 8'h27};
    foreach (addresses[n])
      axi_read(addresses[n], value, response);

    $display("[%0d] axi: strobes, read-only and unmapped writes", cycle);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE, response);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h1, response);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h0000_0102, 4'h1, response);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, response);
    foreach (addresses[n])
      axi_write(addresses[n] == ADDR_CLEAR ? 8'h0C : addresses[n], 32'hFFFF_FFFF, 4'hF, response);
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, response);
    foreach (addresses[n])
      axi_read(addresses[n], value, response);

    $display("[%0d] axi: AW before W, W before AW, together", cycle);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, 0, 1);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h2, 4'hF, response, 0, 3);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h3, 4'hF, response, 2, 0);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, 1, 0);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h2, 4'hF, response, 2, 0);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, response, 1, 0);
    axi_read(ADDR_CONTROL, value, response);
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, response, 0, 0);
    axi_read(ADDR_CONTROL, value, response);

    $display("[%0d] axi: response back-pressure", cycle);
    fork
      axi_write(ADDR_CONTROL, 32'h3, 4'hF, response);
      begin
        axi_next_late();
        axi_bready = 1'b0;
        repeat (5)
          axi_next_late();
        axi_bready = 1'b1;
      end
    join
    fork
      axi_read(ADDR_CONTROL, value, response);
      begin
        axi_next_late();
        axi_rready = 1'b0;
        repeat (4)
          axi_next_late();
        axi_rready = 1'b1;
      end
      begin
        axi_next();
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, 1, 0);
      end
    join

    $display("[%0d] axi: read and write of CONTROL at one edge", cycle);
    fork
      axi_read(ADDR_CONTROL, old_value, response);
      axi_write(ADDR_CONTROL, 32'h2, 4'hF, response);
    join
    axi_read(ADDR_CONTROL, value, response);
    $display("[%0d] axi: read at the write's edge gives %0d, the next read %0d", cycle, old_value, value);
    fork
      axi_write(ADDR_CONTROL, 32'h0, 4'hF, response);
      begin
        axi_next();
        axi_read(ADDR_CONTROL, value, response);
      end
    join
    $display("[%0d] axi: read one edge after the write gives %0d", cycle, value);

    $display("[%0d] axi: CLEAR meeting a DROPPED increment", cycle);
    for (int offset = -2; offset <= 3; offset++)
      clear_meets_dropped(offset);

    $display("[%0d] axi: CLEAR meeting an out_start", cycle);
    for (int offset = -1; offset <= 2; offset++)
      clear_meets_output(offset);

    $display("[%0d] axi: counters after mixed traffic", cycle);
    repeat (6)
      send_codeword(board.make_codeword(board.random_errors(), 1));
    send_codeword(board.make_codeword(3, 0), '1, 64'(1) << 9);
    stray_beats(2);
    drain();
    print_counters("axi counters");
    axi_write(ADDR_CLEAR, 32'h1F, 4'h1, response);
    print_counters("after clearing all counters");
  endtask

  // CONTROL against a start; offset counts core edges from the write's edge to the start's
  task automatic control_meets_start(int offset);
    int effect;
    codeword word;
    effect = cycle + 12;
    if (effect < board.accepted_cycle + SPACING_CYCLES + 4)
      effect = board.accepted_cycle + SPACING_CYCLES + 4;
    if (!effect[0])
      effect = effect + 1;
    stream.at(effect + offset - 1);
    word = board.make_codeword(6, 0);
    stream.send(word, board.add_record(word), '1, '0, '0);
    axi_write_at(ADDR_CONTROL, 32'h1, effect);
    stream_wait();
    write_register(ADDR_CONTROL, 32'h0);
  endtask

  task automatic mode_set(string label);
    $display("[%0d] modes: %s", cycle, label);
    send_codeword(board.make_codeword(0, 0));
    send_codeword(board.make_codeword(4, 0));
    send_codeword(board.make_codeword(8, 0));
    send_codeword(board.make_codeword(9, 1));
    send_codeword(board.make_codeword(10, 1));
    send_codeword(board.make_codeword(11, 1));
    send_codeword(board.make_codeword(12, 0));
    send_codeword(board.make_codeword(3, 0), ~beat_mask(20, 20));
  endtask

  // Bypass and hard-decision modes, and CONTROL meeting a start
  task automatic test_modes();
    mode_set("normal");
    write_register(ADDR_CONTROL, 32'h1);
    mode_set("bypass");
    write_register(ADDR_CONTROL, 32'h2);
    mode_set("hard-decision");
    write_register(ADDR_CONTROL, 32'h0);
    mode_set("normal again");

    $display("[%0d] modes: CONTROL write meeting a start", cycle);
    for (int offset = -3; offset <= 3; offset++)
      control_meets_start(offset);
    drain();
    print_counters("modes counters");
  endtask

  // Back-to-back traffic and register accesses while scan_en pulses between edges
  task automatic test_scan_pulse();
    bit stream_done;
    bit [31:0] value;
    bit [1:0] response;

    $display("[%0d] scan_pulse: scan_en high from mid high phase to mid low phase in every cycle", cycle);
    scan_pulses = 1;
    stream_done = 0;
    fork
      begin
        for (int n = 0; n < 32; n++)
          send_codeword(board.make_codeword($urandom_range(6, 11), 1));
        stream_done = 1;
      end
      begin
        while (!stream_done) begin
          axi_write(ADDR_CONTROL, 32'h0, 4'hF, response);
          axi_read(ADDR_CONTROL, value, response);
          axi_read(ADDR_CODEWORDS, value, response);
          repeat (20)
            axi_next();
        end
      end
    join
    drain();
    scan_pulses = 0;
    print_counters("scan_pulse counters");
  endtask

  // Run one test by name
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("[0] test %s, seed %0d, clock %0d ps high %0d ps low, %0d engines", test_name, seed,
             high_ps, low_ps, ENGINES);

    // Refuse to run without the engine count of the build
    if (ENGINES != 1 && ENGINES != 2) begin
      $display("ERROR BARCOO_NUM_ENGINES must be defined as 1 or 2 for the bench");
      $display("BENCH FAIL");
      $finish;
    end

    // Reset both domains
    axi_aresetn = 1'b0;
    stream.idle(8, 1'b0);
    repeat (8)
      @(negedge clk);
    axi_aresetn = 1'b1;
    idle(4);

    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "spacing": test_spacing();
      "protocol": test_protocol();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi": test_axi();
      "modes": test_modes();
      "scan_pulse": test_scan_pulse();
      default: board.report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    board.progress("end");
    $display("[%0d] output checked against the encoder %0d times, against case files %0d times, as a codeword %0d times; references agreed %0d times",
             cycle, board.encoder_checks, board.vector_checks, board.validity_checks,
             board.reference_agreements);
    if (board.latency_max >= 0) begin
      if (board.latency_min != board.latency_max)
        board.report_error($sformatf("latency ranges from %0d to %0d cycles", board.latency_min, board.latency_max));
      $display("FIGURE latency_cycles %0d", board.latency_max);
    end
    if (board.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
