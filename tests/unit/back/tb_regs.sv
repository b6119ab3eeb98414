// Register block testbench

module tb_regs;

  localparam int MAX_EDGES = 40000;
  localparam logic [31:0] ID_VALUE = 32'h5253_4431;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk;
  logic        rst_n;
  logic        axi_aclk;
  logic        axi_aresetn;
  logic [7:0]  axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [7:0]  axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        control_bypass;
  logic        control_hard_only;
  logic [3:0]  events;
  logic        stray_beat;

  barcoo_regs dut (
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .control_bypass    (control_bypass),
    .control_hard_only (control_hard_only),
    .event_codeword    (events[0]),
    .event_corrected   (events[1]),
    .event_failed      (events[2]),
    .event_protocol    (events[3]),
    .stray_beat        (stray_beat)
  );

  int passed;
  int failed;
  int core_edge;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h expected %h (core edge %0d)", what, got, want, core_edge);
    end
  endtask

  // Clocks: axi_aclk is clk/2 with rising edges aligned
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #5;
      clk = 1'b0;
    end
  end

  // Reference of the counters, CONTROL and both resets, one entry per core edge
  int unsigned count_model [5];
  int unsigned count_history [MAX_EDGES][5];
  bit          core_reset_at [MAX_EDGES];
  bit          axi_reset_at [MAX_EDGES];
  logic [4:0]  clear_at [MAX_EDGES];
  logic [4:0]  event_plan [MAX_EDGES];
  logic [1:0]  control_model;
  logic [1:0]  control_history [MAX_EDGES];
  logic [1:0]  control_written [MAX_EDGES];
  bit          control_write_at [MAX_EDGES];
  bit          random_events;
  bit          stray_at [MAX_EDGES];
  bit          corrupt;

  initial begin
    core_edge = 0;
    control_model = '0;
    random_events = 1'b0;
    corrupt = $test$plusargs("corrupt");
    for (int n = 0; n < 5; n++)
      count_model[n] = 0;
  end

  // The output counters count the event of this edge. DROPPED counts a
  // stray beat at the edge that sampled it at the ports, which shows as
  // stray_beat in the cycle after it, so its count for the previous edge is
  // settled here.
  always @(posedge clk) begin
    int beat_edge;
    core_edge = core_edge + 1;
    core_reset_at[core_edge] = !rst_n;
    if (!rst_n) begin
      for (int n = 0; n < 4; n++)
        count_model[n] = 0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (clear_at[core_edge][n])
          count_model[n] = 0;
        else if (events[n])
          count_model[n] = count_model[n] + 1;
      end
    end
    for (int n = 0; n < 4; n++)
      count_history[core_edge][n] = count_model[n];

    beat_edge = core_edge - 1;
    if (core_reset_at[beat_edge])
      count_model[4] = 0;
    else if (clear_at[beat_edge][4])
      count_model[4] = 0;
    else if (corrupt ? beat_edge > 0 && stray_at[beat_edge - 1] : stray_at[beat_edge])
      count_model[4] = count_model[4] + 1;
    count_history[beat_edge][4] = count_model[4];
    if (axi_aclk) begin
      axi_reset_at[core_edge] = !axi_aresetn;
      if (!axi_aresetn)
        control_model = '0;
    end
    control_history[core_edge] = control_model;
  end

  // Write outcomes are known at the falling edge after they take effect
  task automatic note_control_write(input int edge_number, input logic [1:0] value);
    control_model = value;
    for (int e = edge_number; e <= core_edge; e++)
      control_history[e] = value;
  endtask

  // Drive the events planned for the next edge, or random ones, and flag
  // a stray beat sampled at the last edge unless the core was in reset
  always @(negedge clk) begin
    events = event_plan[core_edge + 1][3:0];
    if (random_events)
      events = events | 4'($urandom) & 4'($urandom);
    stray_at[core_edge] = event_plan[core_edge][4] || random_events && $urandom_range(0, 3) == 0;
    if (core_reset_at[core_edge])
      stray_at[core_edge] = 1'b0;
    stray_beat = stray_at[core_edge];
  end

  // Handshake rules, checked in every cycle
  int rule_errors;

  always @(negedge clk) begin
    if ((axi_awready || axi_wready) && axi_bvalid)
      rule_errors++;
    if (axi_arready && axi_rvalid)
      rule_errors++;
  end

  // AXI write
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response, output int effect_edge);
    bit   address_done;
    bit   data_done;
    bit   response_done;
    int   step;
    int   waiting;
    logic awready_seen;
    logic wready_seen;
    logic bvalid_seen;
    logic [1:0] bresp_seen;

    address_done = 0;
    data_done = 0;
    response_done = 0;
    step = 0;
    waiting = 0;
    effect_edge = -1;
    while (!response_done) begin
      axi_awvalid = !address_done && step >= address_delay;
      axi_awaddr = axi_awvalid ? address : 8'($urandom);
      axi_wvalid = !data_done && step >= data_delay;
      axi_wdata = axi_wvalid ? data : $urandom;
      axi_wstrb = axi_wvalid ? strobe : 4'($urandom);
      axi_bready = axi_bvalid && waiting >= response_delay;
      awready_seen = axi_awready;
      wready_seen = axi_wready;
      bvalid_seen = axi_bvalid;
      bresp_seen = axi_bresp;
      @(posedge axi_aclk);
      @(negedge clk);
      if (axi_awvalid && awready_seen)
        address_done = 1;
      if (axi_wvalid && wready_seen)
        data_done = 1;
      if (axi_bready && bvalid_seen) begin
        response_done = 1;
        response = bresp_seen;
      end
      if (axi_bvalid && !bvalid_seen) begin
        effect_edge = core_edge;
        if (axi_bresp == OKAY && strobe[0] && address[7:2] == 6'h01)
          note_control_write(effect_edge, data[1:0]);
        if (axi_bresp == OKAY && strobe[0] && address[7:2] == 6'h09)
          clear_at[effect_edge + 1] = data[4:0];
      end
      if (bvalid_seen)
        waiting++;
      step++;
      if (step > 100) begin
        $display("FAIL write to %h never completed", address);
        failed++;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  // AXI read
  task automatic axi_read(input logic [7:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response, output int take_edge);
    bit   address_done;
    bit   response_done;
    int   step;
    int   waiting;
    logic arready_seen;
    logic rvalid_seen;

    address_done = 0;
    response_done = 0;
    step = 0;
    waiting = 0;
    take_edge = -1;
    while (!response_done) begin
      axi_arvalid = !address_done && step >= address_delay;
      axi_araddr = axi_arvalid ? address : 8'($urandom);
      axi_rready = axi_rvalid && waiting >= response_delay;
      arready_seen = axi_arready;
      rvalid_seen = axi_rvalid;
      data = axi_rdata;
      response = axi_rresp;
      @(posedge axi_aclk);
      @(negedge clk);
      if (axi_arvalid && arready_seen) begin
        address_done = 1;
        take_edge = core_edge;
      end
      if (axi_rready && rvalid_seen)
        response_done = 1;
      if (rvalid_seen)
        waiting++;
      step++;
      if (step > 100) begin
        $display("FAIL read of %h never completed", address);
        failed++;
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Expected read result from the reference
  task automatic expected_read(input logic [7:0] address, input int take_edge,
                               output logic [31:0] data, output logic [1:0] response);
    int  word;
    bit  core_word;
    word = address[7:2];
    core_word = (word >= 4 && word <= 9);
    data = '0;
    response = OKAY;
    if (!(word <= 2 || core_word) || (core_word && core_reset_at[take_edge])) begin
      response = SLVERR;
    end else if (word == 0) begin
      data = ID_VALUE;
    end else if (word == 1) begin
      data = {30'd0, control_history[take_edge - 1]};
    end else if (word == 2) begin
      data = {22'd0, 2'(barcoo_pkg::NUM_ENGINES), 7'd0, core_reset_at[take_edge]};
    end else if (word >= 4 && word <= 8) begin
      data = count_history[take_edge - 1][word - 4];
    end
  endtask

  // Read and compare with the reference
  task automatic read_check(input logic [7:0] address, input int address_delay = 0,
                            input int response_delay = 0);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] want_data;
    logic [1:0]  want_response;
    int          take_edge;
    axi_read(address, address_delay, response_delay, data, response, take_edge);
    expected_read(address, take_edge, want_data, want_response);
    expect_equal($sformatf("read %h response", address), 32'(response), 32'(want_response));
    expect_equal($sformatf("read %h data", address), data, want_data);
  endtask

  // Write and compare the response; a negative want_response takes the
  // response from the reference
  task automatic write_check(input logic [7:0] address, input logic [31:0] data,
                             input int want_response, input logic [3:0] strobe = 4'hf,
                             input int address_delay = 0, input int data_delay = 0,
                             input int response_delay = 0);
    logic [1:0] response;
    int         effect_edge;
    int         word;
    bit         core_word;
    axi_write(address, data, strobe, address_delay, data_delay, response_delay, response, effect_edge);
    if (want_response < 0) begin
      word = address[7:2];
      core_word = (word >= 4 && word <= 9);
      if (!(word <= 2 || core_word) || (core_word && core_reset_at[effect_edge]))
        want_response = SLVERR;
      else
        want_response = OKAY;
    end
    expect_equal($sformatf("write %h response", address), 32'(response), 32'(want_response));
  endtask

  task automatic read_all();
    for (int word = 0; word < 11; word++)
      read_check(8'(4 * word));
  endtask

  task automatic plan_events(input int first_edge, input int cycles);
    for (int e = first_edge; e < first_edge + cycles; e++)
      event_plan[e] = 5'($urandom) & 5'($urandom);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic axi_align();
    @(posedge axi_aclk);
    @(negedge clk);
  endtask

  // Sweep an event across a CLEAR of one counter. The offset counts core
  // edges from the edge at which the write takes effect to the event, and
  // the event of a stray beat is the edge that sampled it at the ports.
  task automatic clear_sweep(input int counter, input int offset, input int want);
    logic [1:0]  response;
    logic [31:0] data;
    int          effect_edge;
    int          take_edge;

    // Count a few events first
    axi_align();
    for (int e = core_edge + 2; e < core_edge + 8; e++)
      event_plan[e][counter] = 1'b1;
    core_cycles(12);

    // Plan the event two AXI cycles ahead, then send data and address
    // together, so that the write takes effect at that edge
    axi_align();
    event_plan[core_edge + 4 + offset][counter] = 1'b1;
    axi_align();
    axi_write(8'h24, 32'(1 << counter), 4'h1, 0, 0, 0, response, effect_edge);
    expect_equal("clear sweep timing", 32'(effect_edge), 32'(core_edge - 2));
    core_cycles(6);
    axi_read(8'(8'h10 + 4 * counter), 0, 0, data, response, take_edge);
    expect_equal($sformatf("clear of counter %0d with an event at offset %0d", counter, offset), data,
                 32'(want));
    read_check(8'(8'h10 + 4 * counter));
  endtask

  // Meet a CLEAR of DROPPED with a short core reset. The write takes effect
  // at an AXI edge, rst_n is sampled low for reset_edges from the next core
  // edge, and one stray beat is sampled stray_delay edges after the first
  // edge that samples rst_n high.
  task automatic clear_at_core_reset(input bit clear, input int reset_edges, input int stray_delay);
    logic [1:0]  response;
    logic [31:0] data;
    int          write_edge;
    int          take_edge;
    string       name;

    // Start quiet, one AXI cycle ahead of the write
    core_cycles(4);
    axi_align();
    write_edge = core_edge + 2;
    event_plan[write_edge + 1 + reset_edges + stray_delay][4] = 1'b1;

    // Write CLEAR and pulse rst_n right behind it
    fork
      begin
        if (clear)
          write_check(8'h24, 32'h10, OKAY);
      end
      begin
        core_cycles(2);
        expect_equal("CLEAR write timing", 32'(axi_bvalid), 32'(clear));
        rst_n = 1'b0;
        core_cycles(reset_edges);
        rst_n = 1'b1;
      end
    join

    // Read DROPPED well after the stray beat
    core_cycles(10);
    axi_read(8'h20, 0, 0, data, response, take_edge);
    name = $sformatf("DROPPED after %s%0d-edge core reset, stray beat at edge %0d after it",
                     clear ? "CLEAR and a " : "a ", reset_edges, stray_delay + 1);
    expect_equal($sformatf("%s, response", name), 32'(response), 32'(OKAY));
    expect_equal(name, data, 32'd1);
    expect_equal($sformatf("%s, against the reference", name), data, count_history[take_edge - 1][4]);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          effect_edge;
    int          take_edge;

    passed = 0;
    failed = 0;
    rule_errors = 0;
    events = '0;
    stray_beat = 1'b0;
    if (corrupt)
      $display("regs: reference counts each stray beat one edge late");
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    for (int e = 0; e < MAX_EDGES; e++) begin
      event_plan[e] = '0;
      clear_at[e] = '0;
    end

    // Leave both resets
    core_cycles(6);
    axi_align();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    axi_align();
    expect_equal("ready after reset", {axi_awready, axi_wready, axi_arready}, 3'b111);

    $display("regs: register values after reset");
    read_all();
    read_check(8'h0b);
    read_check(8'h26);
    read_check(8'h2c);
    read_check(8'hfc);

    $display("regs: CONTROL writes");
    write_check(8'h04, 32'h0000_0003, OKAY);
    read_check(8'h04);
    expect_equal("control outputs", {control_hard_only, control_bypass}, 2'b11);
    write_check(8'h04, 32'hffff_fffe, OKAY, 4'he);
    read_check(8'h04);
    write_check(8'h06, 32'hffff_fffe, OKAY, 4'h1);
    read_check(8'h05);
    expect_equal("control outputs", {control_hard_only, control_bypass}, 2'b10);
    write_check(8'h04, 32'h0000_0001, OKAY, 4'hf, 0, 3, 2);
    read_check(8'h04, 0, 3);
    write_check(8'h04, 32'h0000_0002, OKAY, 4'hf, 4, 0, 0);
    read_check(8'h04);
    write_check(8'h04, 32'h0000_0000, OKAY, 4'hf, 1, 1, 5);
    read_check(8'h04);

    $display("regs: read-only and unmapped writes");
    write_check(8'h00, 32'h0, OKAY);
    write_check(8'h08, 32'hffff_ffff, OKAY);
    write_check(8'h10, 32'h1234, OKAY);
    write_check(8'h20, 32'h1234, OKAY);
    write_check(8'h0c, 32'h3, SLVERR);
    write_check(8'h28, 32'h3, SLVERR);
    write_check(8'hf4, 32'h3, SLVERR);
    read_all();

    $display("regs: counting events");
    axi_align();
    plan_events(core_edge + 2, 300);
    core_cycles(310);
    read_all();
    random_events = 1'b1;
    for (int i = 0; i < 40; i++)
      read_check(8'(8'h10 + 4 * $urandom_range(0, 4)), $urandom_range(0, 2), $urandom_range(0, 2));
    random_events = 1'b0;
    core_cycles(4);

    $display("regs: CLEAR of single counters");
    write_check(8'h24, 32'h0000_0004, OKAY);
    read_all();
    write_check(8'h24, 32'h0000_001b, OKAY, 4'h2);
    read_all();
    write_check(8'h24, 32'h0000_0012, OKAY, 4'h1);
    read_all();
    write_check(8'h24, 32'hffff_ffff, OKAY);
    read_all();

    $display("regs: CLEAR against an event");
    clear_sweep(0, -2, 0);
    clear_sweep(0, -1, 0);
    clear_sweep(0, 0, 0);
    clear_sweep(0, 1, 0);
    clear_sweep(0, 2, 1);
    clear_sweep(0, 3, 1);
    read_all();

    // The clear acts at the edge after the write's, so offset 1 is the
    // clear's own edge
    $display("regs: CLEAR of DROPPED against a stray beat");
    clear_sweep(4, -1, 0);
    clear_sweep(4, 0, 0);
    clear_sweep(4, 1, 0);
    clear_sweep(4, 2, 1);
    clear_sweep(4, 3, 1);
    read_all();

    $display("regs: DROPPED read against a stray beat");
    for (int offset = -3; offset <= 2; offset++) begin
      logic [31:0] previous;
      core_cycles(4);
      axi_read(8'h20, 0, 0, previous, response, take_edge);
      axi_align();
      event_plan[core_edge + 4 + offset][4] = 1'b1;
      axi_align();
      axi_read(8'h20, 0, 0, data, response, take_edge);
      expect_equal("DROPPED read timing", 32'(take_edge), 32'(core_edge - 2));
      expect_equal($sformatf("DROPPED read with a stray beat at offset %0d", offset), data,
                   offset < 0 ? previous + 1 : previous);
      expect_equal("DROPPED read against the reference", data, count_history[take_edge - 1][4]);
      core_cycles(4);
      axi_read(8'h20, 0, 0, data, response, take_edge);
      expect_equal($sformatf("DROPPED after a stray beat at offset %0d", offset), data, previous + 1);
    end

    // Read DROPPED one AXI cycle after a CLEAR of it, which is one core
    // edge after the clear acts
    $display("regs: DROPPED read right after its CLEAR");
    for (int offset = -1; offset <= 3; offset++) begin
      core_cycles(4);
      axi_align();
      event_plan[core_edge + 4 + offset][4] = 1'b1;
      axi_align();
      fork
        write_check(8'h24, 32'h10, OKAY, 4'h1);
        begin
          axi_read(8'h20, 1, 0, data, response, take_edge);
          expect_equal($sformatf("DROPPED read after CLEAR, stray beat at offset %0d", offset), data, 32'd0);
          expect_equal("DROPPED read after CLEAR against the reference", data,
                       count_history[take_edge - 1][4]);
        end
      join
      core_cycles(4);
      axi_read(8'h20, 0, 0, data, response, take_edge);
      expect_equal($sformatf("DROPPED after CLEAR, stray beat at offset %0d", offset), data,
                   offset >= 2 ? 32'd1 : 32'd0);
      read_check(8'h20);
    end

    $display("regs: counter read against an event");
    for (int offset = -2; offset <= 1; offset++) begin
      core_cycles(4);
      axi_align();
      event_plan[core_edge + 4 + offset][1] = 1'b1;
      axi_align();
      axi_read(8'h14, 0, 0, data, response, take_edge);
      expect_equal("counter read timing", 32'(take_edge), 32'(core_edge - 2));
      expect_equal($sformatf("counter read with an event at offset %0d", offset),
                   data, count_history[take_edge - 1][1]);
      core_cycles(4);
      read_check(8'h14);
    end

    $display("regs: CONTROL write meeting a read");
    fork
      write_check(8'h04, 32'h0000_0003, OKAY);
      read_check(8'h04);
    join
    read_check(8'h04);
    fork
      write_check(8'h04, 32'h0000_0000, OKAY, 4'hf, 0, 2);
      read_check(8'h04, 2);
    join
    fork
      write_check(8'h04, 32'h0000_0002, OKAY);
      read_check(8'h04, 2);
    join

    $display("regs: core reset alone");
    random_events = 1'b1;
    core_cycles(40);
    core_cycles(1);
    rst_n = 1'b0;
    fork
      begin
        read_check(8'h10);
        read_check(8'h08);
        read_check(8'h24);
        write_check(8'h24, 32'h1f, SLVERR);
        write_check(8'h10, 32'h0, SLVERR);
        write_check(8'h04, 32'h1, OKAY);
        read_check(8'h04);
        read_check(8'h00);
      end
      core_cycles(30);
    join
    expect_equal("control kept in core reset", {control_hard_only, control_bypass}, 2'b01);
    rst_n = 1'b1;
    read_check(8'h18);
    read_check(8'h08);
    read_all();
    random_events = 1'b0;

    // Sweep the edges of a core reset across an access
    for (int offset = 0; offset < 4; offset++) begin
      axi_align();
      core_cycles(offset);
      rst_n = 1'b0;
      core_cycles(3);
      rst_n = 1'b1;
      read_check(8'h10);
      axi_align();
      core_cycles(offset);
      rst_n = 1'b0;
      read_check(8'h1c);
      rst_n = 1'b1;
      read_check(8'h1c);
    end
    random_events = 1'b1;
    core_cycles(100);
    read_all();

    // CLEAR taken just before, at and just after the end of a core reset
    for (int offset = 0; offset < 6; offset++) begin
      axi_align();
      rst_n = 1'b0;
      core_cycles(3 + offset % 2);
      fork
        write_check(8'h24, 32'h1f, -1);
        begin
          core_cycles(offset / 2);
          rst_n = 1'b1;
        end
      join
      read_all();
    end
    random_events = 1'b0;

    $display("regs: AXI reset alone");
    write_check(8'h04, 32'h3, OKAY);
    axi_align();
    plan_events(core_edge + 2, 100);
    fork
      begin
        // Abandon a write that holds its address
        axi_awvalid = 1'b1;
        axi_awaddr = 8'h04;
        axi_align();
        axi_awvalid = 1'b0;
        expect_equal("address held", axi_awready, 1'b0);
        axi_aresetn = 1'b0;
        axi_align();
        expect_equal("ready low in AXI reset", {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid},
                     5'b0);
        expect_equal("control cleared by AXI reset", {control_hard_only, control_bypass}, 2'b00);
        axi_align();
        axi_align();
        expect_equal("ready low in AXI reset", {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid},
                     5'b0);
        axi_aresetn = 1'b1;
        axi_align();
        expect_equal("ready after AXI reset", {axi_awready, axi_wready, axi_arready}, 3'b111);
      end
      core_cycles(20);
    join
    read_check(8'h04);
    read_all();

    // Access in the first AXI cycle after the reset
    axi_aresetn = 1'b0;
    axi_align();
    axi_align();
    axi_aresetn = 1'b1;
    axi_align();
    axi_read(8'h00, 0, 0, data, response, take_edge);
    expect_equal("first read after AXI reset", data, ID_VALUE);
    axi_aresetn = 1'b0;
    axi_align();
    axi_aresetn = 1'b1;
    axi_align();
    write_check(8'h04, 32'h2, OKAY);
    read_check(8'h04);
    axi_aresetn = 1'b0;
    axi_align();
    axi_aresetn = 1'b1;
    axi_align();
    fork
      read_check(8'h04);
      write_check(8'h04, 32'h1, OKAY, 4'h1, 1, 0);
    join
    read_check(8'h04);

    // Reset of the AXI domain with a read response waiting
    axi_arvalid = 1'b1;
    axi_araddr = 8'h10;
    axi_align();
    axi_arvalid = 1'b0;
    expect_equal("read response waiting", axi_rvalid, 1'b1);
    axi_aresetn = 1'b0;
    axi_align();
    expect_equal("read response abandoned", {axi_rvalid, axi_arready}, 2'b00);
    axi_aresetn = 1'b1;
    axi_align();
    read_all();

    $display("regs: both resets");
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    core_cycles(6);
    axi_align();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    axi_align();
    read_all();

    $display("regs: CLEAR at a one-edge core reset");
    clear_at_core_reset(1, 1, 0);
    clear_at_core_reset(1, 2, 0);
    clear_at_core_reset(1, 1, 1);
    clear_at_core_reset(0, 1, 0);
    read_all();

    core_cycles(4);
    expect_equal("handshake rule errors", 32'(rule_errors), 32'd0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
