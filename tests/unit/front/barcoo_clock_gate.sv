// Behavioural clock gate for unit tests

module barcoo_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  // Open the latch while the clock is low, as an ICG cell does
  always_latch begin
    if (!clk) begin
      enable_latched = enable || scan_en;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
