// Candidate store

module barcoo_store
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Engine results
  input  logic         result_valid [NUM_ENGINES],
  input  logic [1:0]   result_tag [NUM_ENGINES],
  input  logic [2:0]   result_vector [NUM_ENGINES],
  input  logic [71:0]  result_lambda [NUM_ENGINES],
  input  logic [63:0]  result_omega [NUM_ENGINES],

  // Winner read, data two cycles later
  input  logic         read_en,
  input  logic [1:0]   read_tag,
  input  logic [2:0]   read_vector,
  output logic [71:0]  read_lambda,
  output logic [63:0]  read_omega
);

  logic [NUM_ENGINES-1:0] request;
  logic [NUM_ENGINES-1:0] grant;
  logic [NUM_ENGINES-1:0] pending;

  logic         write_en;
  logic [4:0]   write_addr;
  logic [137:0] write_data;
  logic [4:0]   read_addr;
  logic [137:0] read_data;

  // Let the read win and hold a write back, engine 0 ahead of engine 1
  // An engine holds its result for 16 cycles, so a write that waits one
  // cycle still finds its data.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_request
    assign request[engine] = result_valid[engine] || pending[engine];
  end

  assign grant[0] = request[0] && !read_en;

  if (NUM_ENGINES == 2) begin : g_second_grant
    assign grant[1] = request[1] && !request[0] && !read_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= request & ~grant;
  end

  // Select the write
  assign write_en = |grant;

  if (NUM_ENGINES == 2) begin : g_second_write
    always_comb begin
      if (grant[0]) begin
        write_addr = {result_tag[0], result_vector[0]};
        write_data = {2'b00, result_omega[0], result_lambda[0]};
      end
      else begin
        write_addr = {result_tag[1], result_vector[1]};
        write_data = {2'b00, result_omega[1], result_lambda[1]};
      end
    end
  end
  else begin : g_one_write
    assign write_addr = {result_tag[0], result_vector[0]};
    assign write_data = {2'b00, result_omega[0], result_lambda[0]};
  end

  assign read_addr = {read_tag, read_vector};

  // Three macros side by side
  barcoo_sram_32x46 u_sram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[45:0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[45:0])
  );

  barcoo_sram_32x46 u_sram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[91:46]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[91:46])
  );

  barcoo_sram_32x46 u_sram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[137:92]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[137:92])
  );

  assign read_lambda = read_data[71:0];
  assign read_omega = read_data[135:72];

endmodule
