// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam int TIMEOUT_CYCLES = 64;
  localparam int MAX_REPORTS = 10;
  localparam int PORTS = 14;
  localparam int EXPECTED_CODEWORDS = 6;

  // Stretch the timeline with one engine, whose starts are 128 cycles apart
  localparam int ENGINES = `BARCOO_NUM_ENGINES;
  localparam int STRETCH = 2 / ENGINES;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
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
  logic [7:0]  axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;

  barcoo_rsd u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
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
    .axi_bready      (1'b1),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1)
  );

  // Clocks
  // The core period of 889 ps is 445 ps low and 444 ps high. axi_aclk
  // toggles at every rising edge of clk, so its rising edges fall on every
  // second core edge.
  int cycle = 0;

  initial begin
    forever begin
      #0.445;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      cycle = cycle + 1;
      #0.444;
      clk = 1'b0;
    end
  end

  // Start checking at the first edge that samples each reset low
  bit core_armed = 0;
  bit axi_armed = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_armed <= 1;
  end

  always @(posedge axi_aclk) begin
    if (axi_aresetn === 1'b0)
      axi_armed <= 1;
  end

  // Check the outputs in the middle of every core cycle
  string port_name [PORTS];
  int checked [PORTS];
  int unknown [PORTS];
  int first_unknown [PORTS];
  int reports = 0;

  initial begin
    port_name[0] = "out_valid";
    port_name[1] = "out_start";
    port_name[2] = "out_fail";
    port_name[3] = "out_corrections";
    port_name[4] = "out_winner";
    port_name[5] = "axi_awready";
    port_name[6] = "axi_wready";
    port_name[7] = "axi_bvalid";
    port_name[8] = "axi_bresp";
    port_name[9] = "axi_arready";
    port_name[10] = "axi_rvalid";
    port_name[11] = "axi_rresp";
    port_name[12] = "out_data";
    port_name[13] = "axi_rdata";
    for (int port = 0; port < PORTS; port++) begin
      checked[port] = 0;
      unknown[port] = 0;
      first_unknown[port] = -1;
    end
  end

  function automatic void note(int port, bit is_unknown);
    checked[port] = checked[port] + 1;
    if (is_unknown) begin
      unknown[port] = unknown[port] + 1;
      if (first_unknown[port] < 0)
        first_unknown[port] = cycle;
      if (reports < MAX_REPORTS)
        $display("fourstate: cycle %0d: %s is unknown (rst_n %b, axi_aresetn %b)",
                 cycle, port_name[port], rst_n, axi_aresetn);
      reports = reports + 1;
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      note(0, $isunknown(out_valid));
      note(1, $isunknown(out_start));
      note(2, $isunknown(out_fail));
      note(3, $isunknown(out_corrections));
      note(4, $isunknown(out_winner));
      if (out_valid === 1'b1)
        note(12, $isunknown(out_data));
    end
    if (axi_armed) begin
      note(5, $isunknown(axi_awready));
      note(6, $isunknown(axi_wready));
      note(7, $isunknown(axi_bvalid));
      note(8, $isunknown(axi_bresp));
      note(9, $isunknown(axi_arready));
      note(10, $isunknown(axi_rvalid));
      note(11, $isunknown(axi_rresp));
      if (axi_rvalid === 1'b1)
        note(13, $isunknown(axi_rdata));
    end
  end

  // Report each codeword that leaves
  int codewords_out = 0;

  always @(negedge clk) begin
    if (out_start === 1'b1) begin
      codewords_out = codewords_out + 1;
      $display("fourstate: cycle %0d: codeword out, fail %b, corrections %0d, winner %0d",
               cycle, out_fail, out_corrections, out_winner);
    end
  end

  // Field arithmetic for the encoder
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Build the generator polynomial with roots alpha^0 to alpha^15
  logic [7:0] generator [0:16];

  initial begin
    logic [7:0] root;
    generator[0] = 8'h01;
    for (int n = 1; n <= 16; n++)
      generator[n] = 8'h00;
    root = 8'h01;
    for (int i = 0; i < 16; i++) begin
      for (int n = 16; n > 0; n--)
        generator[n] = generator[n - 1] ^ gf_multiply(generator[n], root);
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 8'h02);
    end
  end

  // Codeword under construction, positions 0 to 254 and the padding
  logic [7:0] symbol [0:255];
  logic [3:0] reliability [0:255];
  logic [2:0] weakest [0:255];
  int seed = 7;

  function automatic int unsigned next_random();
    return $unsigned($random(seed));
  endfunction

  // Fill random symbols and reliabilities of 4 or more, then add parity
  task automatic make_codeword(bit encode);
    logic [7:0] parity [0:15];
    logic [7:0] feedback;
    for (int p = 0; p < 256; p++) begin
      symbol[p] = 8'(next_random());
      reliability[p] = 4'(4 + next_random() % 12);
      weakest[p] = 3'(next_random());
    end
    if (encode) begin
      for (int n = 0; n < 16; n++)
        parity[n] = 8'h00;
      for (int p = 0; p < 239; p++) begin
        feedback = symbol[p] ^ parity[15];
        for (int n = 15; n > 0; n--)
          parity[n] = parity[n - 1] ^ gf_multiply(feedback, generator[n]);
        parity[0] = gf_multiply(feedback, generator[0]);
      end
      for (int n = 0; n < 16; n++)
        symbol[239 + n] = parity[15 - n];
    end
  endtask

  // Add errors at distinct positions, each with a low reliability
  task automatic add_errors(int count);
    int position;
    for (int n = 0; n < count; n++) begin
      position = (37 + 23 * n) % 255;
      symbol[position] = symbol[position] ^ 8'(1 + next_random() % 255);
      reliability[position] = 4'd2;
    end
  endtask

  // Make the least reliable symbol wrong in its weakest bit only
  task automatic add_weak_error(int position);
    symbol[position] = symbol[position] ^ (8'd1 << weakest[position]);
    reliability[position] = 4'd0;
  endtask

  // Stream driver, changing the inputs 100 ps after each core edge
  task automatic core_next();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_start = 1'b0;
    in_hard = '0;
    in_rel = '0;
    in_weak = '0;
  endtask

  // Send 64 beats, leaving in_valid low on beats first_gap to last_gap
  task automatic send_codeword(string name, int first_gap = -1, int last_gap = -1);
    $display("fourstate: cycle %0d: codeword %s in", cycle + 1, name);
    for (int beat = 0; beat < 64; beat++) begin
      in_valid = !(beat >= first_gap && beat <= last_gap);
      in_start = (beat == 0);
      for (int lane = 0; lane < 4; lane++) begin
        in_hard[8 * lane +: 8] = symbol[4 * beat + lane];
        in_rel[4 * lane +: 4] = reliability[4 * beat + lane];
        in_weak[3 * lane +: 3] = weakest[4 * beat + lane];
      end
      core_next();
    end
    idle();
    repeat (64 * (STRETCH - 1))
      core_next();
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      core_next();
  endtask

  // AXI master, changing the inputs 100 ps after each AXI edge
  int axi_timeouts = 0;
  int axi_accesses = 0;

  task automatic axi_next();
    @(posedge axi_aclk);
    #0.1;
  endtask

  task automatic axi_wait_until(int target);
    while (cycle < target)
      axi_next();
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_hit;
    bit data_hit;
    int waited;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < TIMEOUT_CYCLES) begin
      address_hit = axi_awvalid && axi_awready === 1'b1;
      data_hit = axi_wvalid && axi_wready === 1'b1;
      axi_next();
      waited = waited + 1;
      if (address_hit) begin
        axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_hit) begin
        axi_wvalid = 1'b0;
        data_done = 1;
      end
    end
    while (axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      axi_next();
      waited = waited + 1;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_accesses = axi_accesses + 1;
    if (waited >= TIMEOUT_CYCLES) begin
      axi_timeouts = axi_timeouts + 1;
      $display("fourstate: cycle %0d: write of 0x%02h got no response", cycle, address);
    end
    else
      $display("fourstate: cycle %0d: write 0x%02h = 0x%08h, bresp %b", cycle, address, data, axi_bresp);
    axi_next();
  endtask

  task automatic axi_read(logic [7:0] address);
    int waited;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      axi_next();
      waited = waited + 1;
    end
    axi_next();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      axi_next();
      waited = waited + 1;
    end
    axi_accesses = axi_accesses + 1;
    if (waited >= TIMEOUT_CYCLES) begin
      axi_timeouts = axi_timeouts + 1;
      $display("fourstate: cycle %0d: read of 0x%02h got no response", cycle, address);
    end
    else
      $display("fourstate: cycle %0d: read 0x%02h = 0x%08h, rresp %b", cycle, address, axi_rdata, axi_rresp);
    axi_next();
  endtask

  // Stream and core reset
  initial begin
    $display("fourstate: both resets low from power-up");
    idle();
    wait_until(40);

    // Start at the first edge that samples rst_n high
    make_codeword(1);
    rst_n = 1'b1;
    $display("fourstate: cycle %0d: rst_n released", cycle);
    send_codeword("A0, no errors");
    make_codeword(1);
    add_errors(3);
    send_codeword("A1, three errors");
    make_codeword(1);
    add_errors(8);
    add_weak_error(200);
    send_codeword("A2, nine errors");
    make_codeword(0);
    send_codeword("A3, random");
    wait_until(STRETCH * 580);

    // Assert rst_n alone with two codewords in flight
    make_codeword(1);
    add_errors(2);
    send_codeword("B0, discarded");
    fork
      begin
        make_codeword(1);
        send_codeword("B1, discarded");
      end
      begin
        wait_until(STRETCH * 680);
        rst_n = 1'b0;
        $display("fourstate: cycle %0d: rst_n asserted", cycle);
        wait_until(STRETCH * 690);
        rst_n = 1'b1;
        $display("fourstate: cycle %0d: rst_n released", cycle);
      end
    join
    wait_until(STRETCH * 720);

    // Send one good and one short codeword
    make_codeword(1);
    add_errors(5);
    send_codeword("C0, five errors");
    make_codeword(1);
    send_codeword("C1, protocol error", 10, 12);
    wait_until(STRETCH * 1100);

    report();
  end

  // AXI accesses and AXI reset
  initial begin
    axi_wait_until(16);
    axi_aresetn = 1'b1;
    $display("fourstate: cycle %0d: axi_aresetn released", cycle);

    // Access in the first AXI cycle after the reset, the core still in reset
    axi_next();
    axi_read(8'h10);
    axi_write(8'h04, 32'h0000_0000);
    axi_read(8'h08);

    // Access while codewords pass
    axi_wait_until(STRETCH * 100);
    axi_read(8'h00);
    axi_write(8'h04, 32'h0000_0002);
    axi_read(8'h04);
    axi_write(8'h04, 32'h0000_0000);
    axi_read(8'h3C);
    axi_write(8'h00, 32'hFFFF_FFFF);
    axi_wait_until(STRETCH * 230);
    axi_write(8'h04, 32'h0000_0001);
    axi_wait_until(STRETCH * 300);
    axi_write(8'h04, 32'h0000_0000);
    axi_read(8'h10);
    axi_write(8'h24, 32'h0000_001F);
    axi_read(8'h18);

    // Read a counter during the core reset
    axi_wait_until(STRETCH * 682);
    axi_read(8'h14);

    // Abandon a write with its address held
    axi_wait_until(STRETCH * 740);
    axi_awaddr = 8'h04;
    axi_awvalid = 1'b1;
    axi_next();
    axi_next();
    axi_awvalid = 1'b0;
    axi_aresetn = 1'b0;
    $display("fourstate: cycle %0d: axi_aresetn asserted with a write address held", cycle);
    repeat (4)
      axi_next();
    axi_aresetn = 1'b1;
    $display("fourstate: cycle %0d: axi_aresetn released", cycle);
    axi_next();
    fork
      axi_write(8'h04, 32'h0000_0002);
      axi_read(8'h04);
    join
    axi_read(8'h08);
    axi_wait_until(STRETCH * 1060);
    axi_read(8'h10);
    axi_read(8'h18);
    axi_read(8'h1C);
    axi_read(8'h20);
  end

  // Summary
  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (checked[port] == 0) begin
        $display("FAIL %s: never checked", port_name[port]);
        failed = failed + 1;
      end
      else if (unknown[port] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d cycles, first in cycle %0d",
                 port_name[port], unknown[port], checked[port], first_unknown[port]);
        failed = failed + 1;
      end
      else begin
        $display("pass %s: known in %0d cycles", port_name[port], checked[port]);
        passed = passed + 1;
      end
    end
    if (codewords_out == EXPECTED_CODEWORDS) begin
      $display("pass codewords: %0d out", codewords_out);
      passed = passed + 1;
    end
    else begin
      $display("FAIL codewords: %0d out, %0d expected", codewords_out, EXPECTED_CODEWORDS);
      failed = failed + 1;
    end
    if (axi_timeouts == 0) begin
      $display("pass AXI: %0d accesses answered", axi_accesses);
      passed = passed + 1;
    end
    else begin
      $display("FAIL AXI: %0d of %0d accesses not answered", axi_timeouts, axi_accesses);
      failed = failed + 1;
    end
    $display("fourstate: bench done, %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
