// Candidate store

module barcoo_store (
  input  logic         clk,
  input  logic         rst_n,

  // Engine results
  input  logic         result0_valid,
  input  logic [1:0]   result0_tag,
  input  logic [2:0]   result0_vector,
  input  logic [71:0]  result0_lambda,
  input  logic [63:0]  result0_omega,
  input  logic         result1_valid,
  input  logic [1:0]   result1_tag,
  input  logic [2:0]   result1_vector,
  input  logic [71:0]  result1_lambda,
  input  logic [63:0]  result1_omega,

  // Winner read, data two cycles later
  input  logic         read_en,
  input  logic [1:0]   read_tag,
  input  logic [2:0]   read_vector,
  output logic [71:0]  read_lambda,
  output logic [63:0]  read_omega
);

  logic         request0;
  logic         request1;
  logic         grant0;
  logic         grant1;
  logic         pending0;
  logic         pending1;

  logic         write_en;
  logic [4:0]   write_addr;
  logic [137:0] write_data;
  logic [4:0]   read_addr;
  logic [137:0] read_data;

  // Let the read win and hold a write back
  // An engine holds its result for 16 cycles, so a write that waits one
  // cycle still finds its data.
  assign request0 = result0_valid || pending0;
  assign request1 = result1_valid || pending1;
  assign grant0 = request0 && !read_en;
  assign grant1 = request1 && !request0 && !read_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending0 <= 1'b0;
      pending1 <= 1'b0;
    end
    else begin
      pending0 <= request0 && !grant0;
      pending1 <= request1 && !grant1;
    end
  end

  // Select the write
  assign write_en = grant0 || grant1;

  always_comb begin
    if (grant0) begin
      write_addr = {result0_tag, result0_vector};
      write_data = {2'b00, result0_omega, result0_lambda};
    end
    else begin
      write_addr = {result1_tag, result1_vector};
      write_data = {2'b00, result1_omega, result1_lambda};
    end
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
