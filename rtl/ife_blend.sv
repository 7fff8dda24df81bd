// Band blender

module ife_blend #(
  parameter int WEIGHT_BITS = 8,
  parameter int SCALE       = 8,
  parameter int SHIFT       = 9,
  parameter int OUT_BITS    = 12,
  parameter int DIFF_BITS   = 15
) (
  input  logic                       clk,
  input  logic signed [13:0]         band_y,
  input  logic signed [13:0]         band_n,
  input  logic [WEIGHT_BITS-1:0]     weight,
  output logic signed [OUT_BITS-1:0] blended
);

  localparam int SUM_BITS  = 14 + WEIGHT_BITS + 2;
  localparam int LOW_BITS  = DIFF_BITS + 5;
  localparam int HIGH_BITS = DIFF_BITS + WEIGHT_BITS - 5;

  logic signed [DIFF_BITS-1:0]      difference;
  logic signed [13:0]               base_1;
  logic [WEIGHT_BITS-1:0]           weight_1;
  logic signed [LOW_BITS-1:0]       product_low;
  logic signed [HIGH_BITS-1:0]      product_high;
  logic signed [13:0]               base_2;
  logic signed [SUM_BITS-1:0]       total;

  // Take the band difference
  always_ff @(posedge clk) begin
    difference <= DIFF_BITS'(band_y) - DIFF_BITS'(band_n);
    base_1     <= band_n;
    weight_1   <= weight;
  end

  // Multiply by the weight in two halves
  // Each product register is exactly as wide as its range, because synthesis
  // merges repeated sign bits.
  always_ff @(posedge clk) begin
    product_low  <= LOW_BITS'(difference) * $signed({1'b0, weight_1[4:0]});
    product_high <= HIGH_BITS'(difference) * $signed({1'b0, weight_1[WEIGHT_BITS-1:5]});
    base_2       <= base_1;
  end

  // Add the scaled base and round once
  assign total = (SUM_BITS'(base_2) <<< SCALE) + SUM_BITS'(product_low) + (SUM_BITS'(product_high) <<< 5) + SUM_BITS'(1 << (SHIFT - 1));

  always_ff @(posedge clk) begin
    blended <= OUT_BITS'(total >>> SHIFT);
  end

endmodule
