// Behavioural model of the kit's integrated clock gate for the coverage build.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // The latch is open while the clock is low, so an enable that changes after a rising edge reaches the gated
  // clock at the next rising edge only.
  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
