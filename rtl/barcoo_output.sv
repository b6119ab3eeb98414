// Output stage

module barcoo_output (
  input  logic        clk,
  input  logic        rst_n,

  // First beat due in the next cycle
  input  logic        start,

  // Corrected beats from Forney
  input  logic        beat_active,
  input  logic [31:0] beat_data,

  // Codeword status
  input  logic        status_fail,
  input  logic [3:0]  status_corrections,
  input  logic [2:0]  status_winner,
  input  logic        status_protocol,

  // East output stream
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,
  output logic        out_fail,
  output logic [3:0]  out_corrections,
  output logic [2:0]  out_winner,

  // Counter events
  output logic        event_codeword,
  output logic        event_corrected,
  output logic        event_failed,
  output logic        event_protocol
);

  logic       run;
  logic [5:0] count;
  logic       load;
  logic [5:0] beat;

  // Count the 64 beats
  assign load = start || run;
  assign beat = start ? 6'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      count <= '0;
    end
    else begin
      run <= load && (beat != 6'd63);
      if (load)
        count <= beat + 6'd1;
    end
  end

  // Drive the stream, zero between codewords
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= '0;
    end
    else begin
      out_valid <= load;
      out_start <= start;
      out_data <= load ? beat_data : 32'd0;
    end
  end

  // Take the status with the first beat and hold it
  always_ff @(posedge clk) begin
    if (!rst_n || !load) begin
      out_fail <= 1'b0;
      out_corrections <= '0;
      out_winner <= '0;
    end
    else if (start) begin
      out_fail <= status_fail;
      out_corrections <= status_corrections;
      out_winner <= status_winner;
    end
  end

  // Count the codeword as out_start rises
  assign event_codeword = start;
  assign event_corrected = start && !status_fail && (status_corrections != 4'd0);
  assign event_failed = start && status_fail;
  assign event_protocol = start && status_protocol;

  // Check Forney against the beat count
  always_ff @(posedge clk) begin
    if (rst_n && load)
      assert (beat_active);
  end

endmodule
