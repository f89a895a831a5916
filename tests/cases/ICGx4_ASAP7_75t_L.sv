module ICGx4_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  // the latch is open while CLK is low, so GCLK never glitches
  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
