// Reliability buffer SRAM

module barcoo_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic [7:0]  macro_addr;
  logic [31:0] macro_data;
  logic        read_pending;

  assign macro_enable = write_en | read_en;
  assign macro_addr = write_en ? write_addr : read_addr;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_en),
    .addr_in (macro_addr),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Capture read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
  end

  // Check single-port use
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(write_en && read_en));
  end

endmodule
