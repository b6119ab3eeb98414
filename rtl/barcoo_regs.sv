// AXI4-Lite register block

module barcoo_regs
  import barcoo_pkg::*;
(
  // AXI4-Lite slave
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // Core clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration, sampled by the core at each start
  output logic        control_bypass,
  output logic        control_hard_only,

  // Events, each counted at the core edge that samples it high
  input  logic        event_codeword,
  input  logic        event_corrected,
  input  logic        event_failed,
  input  logic        event_protocol,

  // Stray beat in the input stage's port registers
  input  logic        stray_beat
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4431;
  localparam int NUM_COUNTERS = 5;

  // Word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_CODEWORDS = 6'h04;
  localparam logic [5:0] ADDR_DROPPED = 6'h08;
  localparam logic [5:0] ADDR_CLEAR = 6'h09;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Core reset as seen by an access
  // An access is refused at every edge that samples rst_n low, the edge
  // that enters the reset included, and accepted from the edge that samples
  // it high. The clocks are synchronous, so rst_n is used here directly.
  logic core_in_reset;

  assign core_in_reset = !rst_n;

  // Classify an address
  function automatic logic core_register(input logic [5:0] word);
    core_register = (word >= ADDR_CODEWORDS) && (word <= ADDR_CLEAR);
  endfunction

  function automatic logic mapped(input logic [5:0] word);
    mapped = (word <= ADDR_STATUS) || core_register(word);
  endfunction

  // Write channel
  logic       address_held;
  logic [5:0] address_reg;
  logic       data_held;
  logic [4:0] data_reg;
  logic       strobe_reg;
  logic       address_take;
  logic       data_take;
  logic       have_address;
  logic       have_data;
  logic       write_now;
  logic [5:0] write_word;
  logic [4:0] write_bits;
  logic       write_strobe;
  logic       write_error;
  logic       bvalid_next;

  assign address_take = axi_awvalid && axi_awready;
  assign data_take = axi_wvalid && axi_wready;
  assign have_address = address_held || address_take;
  assign have_data = data_held || data_take;
  assign write_now = have_address && have_data;
  assign write_word = address_take ? axi_awaddr[7:2] : address_reg;
  assign write_bits = data_take ? axi_wdata[4:0] : data_reg;
  assign write_strobe = data_take ? axi_wstrb[0] : strobe_reg;
  assign write_error = !mapped(write_word) || (core_register(write_word) && core_in_reset);
  assign bvalid_next = write_now || (axi_bvalid && !axi_bready);

  always_ff @(posedge axi_aclk) begin
    if (address_take)
      address_reg <= axi_awaddr[7:2];
    if (data_take) begin
      data_reg <= axi_wdata[4:0];
      strobe_reg <= axi_wstrb[0];
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      address_held <= have_address && !write_now;
      data_held <= have_data && !write_now;
      axi_awready <= !(have_address && !write_now) && !bvalid_next;
      axi_wready <= !(have_data && !write_now) && !bvalid_next;
      axi_bvalid <= bvalid_next;
      if (write_now)
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // CONTROL bank
  // The reset is part of the gate enable, so that axi_aresetn alone clears
  // the bank while no write opens its clock.
  logic       control_clk;
  logic       control_write;
  logic [1:0] control;

  assign control_write = write_now && (write_word == ADDR_CONTROL) && write_strobe;

  barcoo_clock_gate u_control_gate (
    .clk       (axi_aclk),
    .enable    (control_write || !axi_aresetn),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!axi_aresetn)
      control <= '0;
    else
      control <= write_bits[1:0];
  end

  assign control_bypass = control[0];
  assign control_hard_only = control[1];

  // Clear request
  // The request is high for one AXI cycle, which is two core cycles, and
  // the core acts only in the first of them.
  logic                    clear_write;
  logic                    clear_request;
  logic [NUM_COUNTERS-1:0] clear_mask;

  assign clear_write = write_now && (write_word == ADDR_CLEAR) && write_strobe && !core_in_reset;

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn)
      clear_request <= 1'b0;
    else
      clear_request <= clear_write;
  end

  always_ff @(posedge axi_aclk) begin
    if (clear_write)
      clear_mask <= write_bits;
  end

  // Act on the clear in one core cycle
  // clear_seen follows the request at every core edge, in a core reset
  // too: cleared by rst_n while the request is still high, it would let the
  // clear act again at the first edge after a one-edge core reset.
  logic clear_seen;
  logic clear_now;

  always_ff @(posedge clk)
    clear_seen <= clear_request;

  assign clear_now = clear_request && !clear_seen;

  // Count stray beats one edge late
  // The input stage flags a stray beat from its port registers, a cycle
  // after the edge that sampled it, so that no port reaches the counter
  // through logic. DROPPED reads as its count plus the pending beat, and a
  // clear also drops the beat sampled at its own edge, so reads and clears
  // see every beat at its sampling edge.
  logic dropped_cleared;
  logic dropped_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped_cleared <= 1'b0;
    else
      dropped_cleared <= clear_now && clear_mask[NUM_COUNTERS-1];
  end

  assign dropped_pending = stray_beat && !dropped_cleared;

  // Count events
  // A clear wins over an event at the same edge.
  logic [NUM_COUNTERS-1:0]       events;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  assign events = {dropped_pending, event_protocol, event_failed, event_corrected, event_codeword};

  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else if (clear_now && clear_mask[n])
        count <= '0;
      else if (events[n])
        count <= count + 32'd1;
    end

    assign counter[n] = count;
  end

  // Read channel
  logic        read_take;
  logic [5:0]  read_word;
  logic        read_error;
  logic [31:0] read_value;
  logic        rvalid_next;

  assign read_take = axi_arvalid && axi_arready;
  assign read_word = axi_araddr[7:2];
  assign read_error = !mapped(read_word) || (core_register(read_word) && core_in_reset);
  assign rvalid_next = read_take || (axi_rvalid && !axi_rready);

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CONTROL:
        read_value = {30'd0, control};
      ADDR_STATUS:
        read_value = {22'd0, 2'(NUM_ENGINES), 7'd0, core_in_reset};
      ADDR_DROPPED:
        read_value = counter[NUM_COUNTERS-1] + 32'(dropped_pending);
      default: begin
        if (read_word >= ADDR_CODEWORDS && read_word < ADDR_DROPPED)
          read_value = counter[read_word - ADDR_CODEWORDS];
      end
    endcase
    if (read_error)
      read_value = '0;
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_arready <= !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (read_take)
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (read_take)
      axi_rdata <= read_value;
  end

endmodule
