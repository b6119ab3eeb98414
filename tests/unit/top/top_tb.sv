// Top-level smoke test

module top_tb;

  import barcoo_pkg::*;

  localparam int MAX_CODEWORDS = 80;

  // Latency, minimum start spacing and step spacing of the build's engine count
  localparam int EXPECTED_LATENCY = (NUM_ENGINES == 1) ? 280 : 224;
  localparam int EXPECTED_SPACING = (NUM_ENGINES == 1) ? 128 : 64;
  localparam int STEP_SPACING = (NUM_ENGINES == 1) ? 16 : 8;

  // Offsets of the first store write and of the winner's store read
  localparam int STORE_WRITE_FIRST = 83;
  localparam int STORE_READ = EXPECTED_LATENCY - 8;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_BYPASS = 1;
  localparam int MODE_HARD_ONLY = 2;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_start;
  logic [31:0] in_hard;
  logic [15:0] in_rel;
  logic [11:0] in_weak;
  logic        out_valid;
  logic        out_start;
  logic [31:0] out_data;
  logic        out_fail;
  logic [3:0]  out_corrections;
  logic [2:0]  out_winner;
  logic [11:0] scan_out;
  logic        axi_aclk;
  logic        axi_aresetn;
  logic [7:0]  axi_awaddr;
  logic        axi_awvalid;
  logic [31:0] axi_wdata;
  logic        axi_wvalid;
  logic        axi_bready;
  logic [7:0]  axi_araddr;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;

  barcoo_rsd dut (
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
    .axi_wstrb       (4'hf),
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

  // Clocks, the AXI clock at half rate with aligned rising edges
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    axi_aclk = 1'b0;
    #5;
    forever begin
      axi_aclk = !axi_aclk;
      #10;
    end
  end

  int cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Expected results, one entry per accepted start
  symbol_t     expect_symbols [MAX_CODEWORDS][256];
  logic        expect_fail [MAX_CODEWORDS];
  logic [3:0]  expect_corrections [MAX_CODEWORDS];
  logic [2:0]  expect_winner [MAX_CODEWORDS];
  int          expect_cycle [MAX_CODEWORDS];
  logic        expect_discard [MAX_CODEWORDS];
  logic        expect_protocol [MAX_CODEWORDS];
  int          sent;
  int          received;
  int          errors;
  int          mode;
  int          counted [5];

  symbol_t     generator [17];

  // Build the generator polynomial with roots alpha^0 to alpha^15
  function automatic void build_generator();
    symbol_t next [17];
    for (int n = 0; n < 17; n++)
      generator[n] = '0;
    generator[0] = 8'h01;
    for (int i = 0; i < NUM_SYNDROMES; i++) begin
      for (int n = 0; n < 17; n++) begin
        next[n] = gf_mul(generator[n], gf_alpha_pow(i));
        if (n > 0)
          next[n] = next[n] ^ generator[n-1];
      end
      generator = next;
    end
  endfunction

  // Encode a random message, position p being the coefficient of x^(254-p)
  function automatic void encode(output symbol_t codeword [256]);
    symbol_t parity [16];
    symbol_t feedback;
    for (int j = 0; j < 16; j++)
      parity[j] = '0;
    for (int p = 0; p < 239; p++) begin
      codeword[p] = symbol_t'($urandom);
      feedback = codeword[p] ^ parity[15];
      for (int j = 15; j > 0; j--)
        parity[j] = parity[j-1] ^ gf_mul(feedback, generator[j]);
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 16; i++)
      codeword[239 + i] = parity[15 - i];
    codeword[255] = '0;
  endfunction

  // Check that every syndrome of a codeword is zero
  function automatic bit is_codeword(input symbol_t codeword [256]);
    symbol_t syndrome;
    for (int j = 0; j < NUM_SYNDROMES; j++) begin
      syndrome = '0;
      for (int p = 0; p < 255; p++)
        syndrome = syndrome ^ gf_mul(codeword[p], gf_alpha_pow(j * (254 - p)));
      if (syndrome != '0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Idle the input for a number of cycles
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_start = 1'b0;
      in_hard = 32'(($urandom));
      in_rel = 16'($urandom);
      in_weak = 12'($urandom);
    end
  endtask

  // Send one stray beat outside every slot
  task automatic stray();
    @(negedge clk);
    in_valid = 1'b1;
    in_start = 1'b0;
    in_hard = $urandom;
    counted[4]++;
  endtask

  // Idle through the guard that follows a slot with one engine
  task automatic guard();
    idle(EXPECTED_SPACING - 64);
  endtask

  // Send a codeword whose start falls in the guard
  // The start and the 63 beats after it belong to no codeword, so all 64
  // are dropped and counted.
  task automatic start_in_guard();
    for (int b = 0; b < 64; b++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_start = (b == 0);
      in_hard = $urandom;
      in_rel = 16'($urandom);
      in_weak = 12'($urandom);
      counted[4]++;
    end
  endtask

  // Write a register, with the stream idle
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    idle(1);
    while (axi_aclk)
      @(negedge clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do
      @(posedge axi_aclk);
    while (!(axi_awready && axi_wready));
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do
      @(posedge axi_aclk);
    while (!axi_bvalid);
    if (axi_bresp != 2'b00) begin
      $display("FAIL write of 0x%02x answered %0d", address, axi_bresp);
      errors++;
    end
    @(negedge clk);
    axi_bready = 1'b0;
    if (address == 8'h04)
      mode = (data[0]) ? MODE_BYPASS : (data[1] ? MODE_HARD_ONLY : MODE_NORMAL);
  endtask

  // Read a register and compare it
  task automatic axi_check(input logic [7:0] address, input int expected, input string name);
    while (axi_aclk)
      @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do
      @(posedge axi_aclk);
    while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do
      @(posedge axi_aclk);
    while (!axi_rvalid);
    $display("counter %s = %0d", name, axi_rdata);
    if (axi_rdata != 32'(expected) || axi_rresp != 2'b00) begin
      $display("FAIL %s read %0d, expected %0d", name, axi_rdata, expected);
      errors++;
    end
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  // Send a codeword with a number of random errors
  // With flip_weak set, one more error sits in the weakest bit of the least
  // reliable symbol. With eight other errors only test vector 1 decodes it,
  // and with fewer vector 0 ties with it and wins. A gap beat makes the
  // codeword a protocol error.
  task automatic send(input int error_count, input bit flip_weak, input int gap_beat);
    symbol_t    codeword [256];
    symbol_t    received_symbols [256];
    logic [3:0] rel [256];
    logic [2:0] weak_bit [256];
    bit         hit [256];
    int         position;
    int         weak_position;
    int         index;

    encode(codeword);
    if (!is_codeword(codeword)) begin
      $display("FAIL encoder produced a word with non-zero syndromes");
      errors++;
    end

    for (int p = 0; p < 256; p++) begin
      received_symbols[p] = codeword[p];
      rel[p] = 4'(2 + $urandom_range(13));
      weak_bit[p] = 3'($urandom);
      hit[p] = 1'b0;
    end

    for (int e = 0; e < error_count; e++) begin
      do
        position = $urandom_range(254);
      while (hit[position]);
      hit[position] = 1'b1;
      received_symbols[position] = codeword[position] ^ symbol_t'(1 + $urandom_range(254));
    end

    weak_position = -1;
    if (flip_weak) begin
      do
        weak_position = $urandom_range(254);
      while (hit[weak_position]);
      hit[weak_position] = 1'b1;
      rel[weak_position] = 4'd0;
      received_symbols[weak_position] = codeword[weak_position] ^ (8'h01 << weak_bit[weak_position]);
    end

    // Random data on the padding lane, which the decoder must ignore
    received_symbols[255] = symbol_t'($urandom);
    rel[255] = 4'd0;

    index = sent;
    sent++;
    expect_discard[index] = 1'b0;
    expect_protocol[index] = gap_beat >= 0;
    if (gap_beat >= 0) begin
      for (int lane = 0; lane < 4; lane++)
        received_symbols[4 * gap_beat + lane] = '0;
    end

    // Work out the result from the mode
    if (gap_beat >= 0 || mode == MODE_BYPASS
        || (mode == MODE_HARD_ONLY && error_count + int'(flip_weak) > 8)) begin
      for (int p = 0; p < 255; p++)
        expect_symbols[index][p] = received_symbols[p];
      expect_fail[index] = (mode != MODE_BYPASS) || (gap_beat >= 0);
      expect_corrections[index] = '0;
      expect_winner[index] = '0;
    end
    else begin
      for (int p = 0; p < 255; p++)
        expect_symbols[index][p] = codeword[p];
      expect_fail[index] = 1'b0;
      expect_corrections[index] = 4'(error_count + int'(flip_weak));
      expect_winner[index] = (flip_weak && error_count >= 8) ? 3'd1 : 3'd0;
    end
    expect_symbols[index][255] = '0;

    for (int b = 0; b < 64; b++) begin
      @(negedge clk);
      rst_n = 1'b1;
      in_valid = (b != gap_beat);
      in_start = (b == 0);
      for (int lane = 0; lane < 4; lane++) begin
        in_hard[8*lane +: 8] = received_symbols[4*b + lane];
        in_rel[4*lane +: 4] = rel[4*b + lane];
        in_weak[3*lane +: 3] = weak_bit[4*b + lane];
      end
      if (b == 0)
        expect_cycle[index] = cycle + EXPECTED_LATENCY;
    end
  endtask

  // Check the output stream from the first reset edge on
  int out_beat;
  int out_index;
  bit reset_seen;
  bit reset_held;
  bit in_codeword;

  always @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    bit checking;

    if (!rst_n)
      in_codeword <= 1'b0;

    // Let the first reset edge pass, it still shows the old outputs
    checking = reset_seen && (rst_n || reset_held);

    if (checking && rst_n && out_valid && out_start) begin
      while (received < sent && expect_discard[received])
        received++;
      out_index = received;
      out_beat = 0;
      in_codeword <= 1'b1;
      received++;
      counted[0]++;
      counted[1] += int'(!out_fail && out_corrections != 0);
      counted[2] += int'(out_fail);
      counted[3] += int'(out_index < sent && expect_protocol[out_index]);
      $display("cycle %0d: codeword %0d out, fail %0d corrections %0d winner %0d",
               cycle, out_index, out_fail, out_corrections, out_winner);
      if (out_index >= sent) begin
        $display("FAIL unexpected codeword");
        errors++;
      end
      else begin
        if (cycle != expect_cycle[out_index]) begin
          $display("FAIL codeword %0d latency %0d, expected %0d", out_index,
                   cycle - expect_cycle[out_index] + EXPECTED_LATENCY, EXPECTED_LATENCY);
          errors++;
        end
        if (out_fail !== expect_fail[out_index]
            || out_corrections !== expect_corrections[out_index]
            || out_winner !== expect_winner[out_index]) begin
          $display("FAIL codeword %0d status %0d/%0d/%0d, expected %0d/%0d/%0d", out_index,
                   out_fail, out_corrections, out_winner, expect_fail[out_index],
                   expect_corrections[out_index], expect_winner[out_index]);
          errors++;
        end
      end
    end
    else if (checking && rst_n && out_valid) begin
      out_beat++;
      if (!in_codeword || out_beat > 63) begin
        $display("FAIL beat outside a codeword at cycle %0d", cycle);
        errors++;
      end
      if (out_beat == 63)
        in_codeword <= 1'b0;
    end
    else if (checking && (out_valid || out_start || out_data != '0 || out_fail
                          || out_corrections != '0 || out_winner != '0)) begin
      $display("FAIL output not zero while out_valid is low or in reset at cycle %0d", cycle);
      errors++;
    end

    // Compare the data
    if (checking && rst_n && out_valid && (in_codeword || out_start) && out_index < sent) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_data[8*lane +: 8] !== expect_symbols[out_index][4*out_beat + lane]) begin
          $display("FAIL codeword %0d beat %0d lane %0d: %02x, expected %02x", out_index,
                   out_beat, lane, out_data[8*lane +: 8],
                   expect_symbols[out_index][4*out_beat + lane]);
          errors++;
        end
      end
    end
  end

  // Pulse the core reset for a number of cycles
  // Every codeword that has not begun to leave is discarded, and the one
  // leaving is cut off.
  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_start = 1'b1;
    for (int n = received; n < sent; n++)
      expect_discard[n] = 1'b1;
    for (int n = 0; n < 5; n++)
      counted[n] = 0;
    repeat (cycles - 1)
      @(negedge clk);
  endtask

  // Plan the spacing sweep
  // Four spacings just over the minimum, three that put a store write of a
  // codeword on the winner read of the one before, and the minimum itself.
  int spacing [8];

  function automatic void plan_spacing();
    int collision [$];
    for (int s = NUM_VECTORS - 1; s >= 0; s--) begin
      if (STORE_READ - STORE_WRITE_FIRST - STEP_SPACING * s > EXPECTED_SPACING)
        collision.push_back(STORE_READ - STORE_WRITE_FIRST - STEP_SPACING * s);
    end
    for (int n = 0; n < 4; n++)
      spacing[n] = EXPECTED_SPACING + 1 + n;
    spacing[4] = collision[0];
    spacing[5] = collision[1];
    spacing[6] = collision[collision.size() - 1];
    spacing[7] = EXPECTED_SPACING;
  endfunction

  // Stimulus
  initial begin
    cycle = 0;
    sent = 0;
    received = 0;
    errors = 0;
    out_beat = 0;
    out_index = 0;
    mode = MODE_NORMAL;
    for (int n = 0; n < 5; n++)
      counted[n] = 0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_hard = '0;
    in_rel = '0;
    in_weak = '0;
    build_generator();
    plan_spacing();
    $display("%0d engine(s): latency %0d, starts at least %0d cycles apart", NUM_ENGINES,
             EXPECTED_LATENCY, EXPECTED_SPACING);
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    idle(3);

    $display("sending error-free codewords back to back");
    send(0, 0, -1);
    guard();
    send(0, 0, -1);
    guard();
    send(1, 0, -1);

    $display("sending corrupted codewords back to back");
    for (int n = 0; n < 8; n++) begin
      guard();
      send(1 + n % 8, 0, -1);
    end

    $display("sending nine errors that only test vector 1 decodes");
    guard();
    send(8, 1, -1);
    guard();
    send(5, 1, -1);

    $display("sending with gaps and a stray beat");
    guard();
    idle(1);
    send(3, 0, -1);
    stray();
    if (NUM_ENGINES == 1) begin
      $display("sending a start in the guard");
      start_in_guard();
      idle(4);
      axi_check(8'h20, counted[4], "dropped");
    end
    idle(5);
    send(2, 0, -1);
    guard();
    idle(37);
    send(0, 0, -1);

    $display("sending at spacings %0d %0d %0d %0d %0d %0d %0d %0d", spacing[0], spacing[1],
             spacing[2], spacing[3], spacing[4], spacing[5], spacing[6], spacing[7]);
    foreach (spacing[n]) begin
      idle(spacing[n] - 64);
      send(n % 6, 0, -1);
    end

    $display("sending a protocol error");
    guard();
    send(2, 0, 10);
    guard();
    send(4, 0, -1);

    $display("resetting the core in mid-traffic, start in the first cycle after");
    guard();
    send(1, 0, -1);
    guard();
    send(2, 0, -1);
    guard();
    send(3, 0, -1);
    guard();
    send(4, 0, -1);
    reset_core(3);
    send(5, 0, -1);
    guard();
    send(6, 0, -1);

    // Reset again late in the output of the first codeword after the reset,
    // before the second one leaves
    idle(EXPECTED_LATENCY - EXPECTED_SPACING - 10);
    reset_core(1);
    send(7, 0, -1);
    guard();
    send(0, 0, -1);

    $display("sending in bypass and hard-decision modes");
    guard();
    axi_write(8'h04, 32'd1);
    send(3, 0, -1);
    guard();
    axi_write(8'h04, 32'd2);
    send(8, 1, -1);
    guard();
    send(2, 0, -1);
    guard();
    send(1, 0, 20);
    guard();
    axi_write(8'h04, 32'd0);
    stray();
    send(4, 0, -1);

    idle(EXPECTED_LATENCY + 80);

    $display("reading the counters");
    axi_check(8'h10, counted[0], "codewords");
    axi_check(8'h14, counted[1], "corrected");
    axi_check(8'h18, counted[2], "failed");
    axi_check(8'h1c, counted[3], "protocol");
    axi_check(8'h20, counted[4], "dropped");

    if (received != sent) begin
      $display("FAIL %0d codewords sent, %0d received", sent, received);
      errors++;
    end
    if (errors == 0)
      $display("PASS %0d codewords", sent);
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
