// Hard-decision and reliability delay buffers

module barcoo_delay (
  input  logic        clk,
  input  logic        rst_n,

  // Words from the input stage
  input  logic        pack_valid,
  input  logic [2:0]  pack_tag,
  input  logic [4:0]  pack_word,
  input  logic [63:0] pack_hard,
  input  logic [31:0] pack_rel,

  // Reliabilities for the Chien pass
  input  logic        rel_start,
  input  logic [2:0]  rel_tag,
  output logic        rel_beat_active,
  output logic [3:0]  rel_lane_valid,
  output logic [15:0] rel_beat,

  // Hard decisions for Forney
  input  logic        hard_start,
  input  logic [2:0]  hard_tag,
  output logic        hard_beat_active,
  output logic [3:0]  hard_lane_valid,
  output logic [31:0] hard_beat
);

  logic        read_slot;
  logic        write_wait;
  logic        write_en;
  logic [7:0]  write_addr;

  logic        hard_read_en;
  logic [7:0]  hard_read_addr;
  logic [63:0] hard_read_data;
  logic        rel_read_en;
  logic [7:0]  rel_read_addr;
  logic [31:0] rel_read_data;

  // Alternate write and read slots
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_slot <= 1'b0;
    else
      read_slot <= !read_slot;
  end

  // Write each word in the first write slot
  // The input stage holds a word for two cycles, so it waits at most one.
  assign write_en = (pack_valid && !read_slot) || write_wait;
  assign write_addr = {pack_tag, pack_word};

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_wait <= 1'b0;
    else
      write_wait <= pack_valid && read_slot;
  end

  // Buffers
  barcoo_sram_256x64 u_hard (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (pack_hard),
    .read_en    (hard_read_en),
    .read_addr  (hard_read_addr),
    .read_data  (hard_read_data)
  );

  barcoo_sram_256x32 u_rel (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (pack_rel),
    .read_en    (rel_read_en),
    .read_addr  (rel_read_addr),
    .read_data  (rel_read_data)
  );

  // Read streams
  barcoo_delay_stream #(
    .LANE_BITS (4)
  ) u_rel_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (rel_start),
    .start_tag   (rel_tag),
    .read_slot   (read_slot),
    .read_en     (rel_read_en),
    .read_addr   (rel_read_addr),
    .read_data   (rel_read_data),
    .beat_active (rel_beat_active),
    .lane_valid  (rel_lane_valid),
    .beat_data   (rel_beat)
  );

  barcoo_delay_stream #(
    .LANE_BITS (8)
  ) u_hard_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (hard_start),
    .start_tag   (hard_tag),
    .read_slot   (read_slot),
    .read_en     (hard_read_en),
    .read_addr   (hard_read_addr),
    .read_data   (hard_read_data),
    .beat_active (hard_beat_active),
    .lane_valid  (hard_lane_valid),
    .beat_data   (hard_beat)
  );

endmodule
