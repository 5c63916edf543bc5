module mje_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // synthesis maps this module to the kit's integrated clock gate
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
