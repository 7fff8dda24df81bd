// Restoring divider

module ife_divide #(
  parameter int NUM_BITS  = 25,
  parameter int DEN_BITS  = 18,
  parameter int Q_BITS    = 8,
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [NUM_BITS-1:0]  numerator,
  input  logic [DEN_BITS-1:0]  denominator,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [Q_BITS-1:0]    quotient,
  output logic [SIDE_BITS-1:0] side_out
);

  // The remainder only falls, so it never needs more bits than the numerator
  localparam int R_BITS = NUM_BITS;

  logic [Q_BITS:0][R_BITS-1:0]    remainder;
  logic [Q_BITS:0][DEN_BITS-1:0]  divisor;
  logic [Q_BITS:0][Q_BITS-1:0]    bits;
  logic [Q_BITS:0][SIDE_BITS-1:0] side;

  assign remainder[0] = R_BITS'(numerator);
  assign divisor[0]   = denominator;
  assign bits[0]      = '0;
  assign side[0]      = side_in;

  // One quotient bit a stage, most significant first
  // The caller guarantees a quotient below 2**Q_BITS.
  for (genvar i = 0; i < Q_BITS; i++) begin : g_stage
    localparam int SHIFT = Q_BITS - 1 - i;
    logic [R_BITS+Q_BITS-1:0] trial;
    logic                     fits;

    assign trial = {{Q_BITS{1'b0}}, remainder[i]} - ({{(R_BITS+Q_BITS-DEN_BITS){1'b0}}, divisor[i]} << SHIFT);
    assign fits  = ~trial[R_BITS+Q_BITS-1];

    always_ff @(posedge clk) begin
      remainder[i+1] <= fits ? trial[R_BITS-1:0] : remainder[i];
      divisor[i+1]   <= divisor[i];
      bits[i+1]      <= bits[i] | (Q_BITS'(fits) << SHIFT);
      side[i+1]      <= side[i];
    end
  end

  assign quotient = bits[Q_BITS];
  assign side_out = side[Q_BITS];

endmodule
