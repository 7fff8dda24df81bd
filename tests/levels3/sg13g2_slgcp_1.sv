// Model of the kit's clock gate for the LEVELS = 3 bench
// As the cell's Liberty states it: a latch, open while CLK is low, holds GATE or SCE, and GCLK is CLK and the latch.

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
