// Barcoo-RSD top level

module barcoo_rsd #(
  parameter int NUM_ENGINES = 2
) (
  // Core clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // West input stream
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_hard,
  input  logic [15:0] in_rel,
  input  logic [11:0] in_weak,

  // East output stream
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,
  output logic        out_fail,
  output logic [3:0]  out_corrections,
  output logic [2:0]  out_winner,

  // South AXI4-Lite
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
  input  logic        axi_rready
);

endmodule
