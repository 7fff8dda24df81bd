// Reconstruction adder

module ife_reconstruct #(
  parameter bit FINAL = 1'b0
) (
  input  logic               clk,
  input  logic signed [13:0] band,
  input  logic signed [13:0] expanded,
  output logic signed [13:0] value
);

  logic signed [16:0] total;

  // Final level: F = clamp((2 B0 + EXPAND(R1) + 2) >> 2, 0, 1023)
  // Level 1: R1 = B1 + EXPAND(R2)
  if (FINAL) begin : g_final
    always_comb begin
      total = ((17'(band) <<< 1) + 17'(expanded) + 17'sd2) >>> 2;
    end

    always_ff @(posedge clk) begin
      if (total < 0) begin
        value <= 14'sd0;
      end else if (total > 17'sd1023) begin
        value <= 14'sd1023;
      end else begin
        value <= 14'(total);
      end
    end
  end else begin : g_level
    assign total = 17'(band) + 17'(expanded);

    always_ff @(posedge clk) begin
      value <= 14'(total);
    end
  end

endmodule
