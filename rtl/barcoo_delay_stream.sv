// Delay-buffer read stream

module barcoo_delay_stream #(
  parameter int LANE_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Stream request
  input  logic                   start,
  input  logic [2:0]             start_tag,
  input  logic                   read_slot,

  // Buffer read port
  output logic                   read_en,
  output logic [7:0]             read_addr,
  input  logic [8*LANE_BITS-1:0] read_data,

  // Beats, the first one five cycles after start
  output logic                   beat_active,
  output logic [3:0]             lane_valid,
  output logic [4*LANE_BITS-1:0] beat_data
);

  localparam int BEAT_BITS = 4 * LANE_BITS;

  logic                 read_active;
  logic [4:0]           read_word;
  logic [2:0]           read_tag;

  logic [3:0]           start_delay;
  logic                 beat_run;
  logic [5:0]           beat_count;
  logic                 beat_load;
  logic [5:0]           beat_number;
  logic [BEAT_BITS-1:0] odd_beat;

  // Issue 32 reads in the read slots after start
  // A new start can meet the last read of the previous stream, and it wins
  // only after that read has been issued.
  assign read_en = read_active && read_slot;
  assign read_addr = {read_tag, read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= '0;
    end
    else if (start) begin
      read_active <= 1'b1;
      read_word <= '0;
    end
    else if (read_en) begin
      read_active <= read_word != 5'd31;
      read_word <= read_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      read_tag <= start_tag;
  end

  // Time the beats from start
  // Word w is read in cycle start+1+2w or start+2+2w, whichever is a read
  // slot, so it sits in the wrapper's register in cycle start+4+2w either way.
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[2:0], start};
  end

  assign beat_load = start_delay[3] || beat_run;
  assign beat_number = start_delay[3] ? 6'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_run <= 1'b0;
      beat_count <= '0;
    end
    else begin
      beat_run <= beat_load && (beat_number != 6'd63);
      if (beat_load)
        beat_count <= beat_number + 6'd1;
    end
  end

  // Present the even beat and hold the odd one for the next cycle
  always_ff @(posedge clk) begin
    if (beat_load && !beat_number[0]) begin
      beat_data <= read_data[BEAT_BITS-1:0];
      odd_beat <= read_data[2*BEAT_BITS-1:BEAT_BITS];
    end
    else if (beat_load) begin
      beat_data <= odd_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      lane_valid <= '0;
    end
    else begin
      beat_active <= beat_load;
      if (!beat_load)
        lane_valid <= 4'b0000;
      else if (beat_number == 6'd63)
        lane_valid <= 4'b0111;
      else
        lane_valid <= 4'b1111;
    end
  end

endmodule
