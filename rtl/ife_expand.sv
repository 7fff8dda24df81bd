// EXPAND filter

module ife_expand #(
  parameter int IN_BITS     = 13,
  parameter int RATE        = 1,
  parameter bit SIGNED_ROWS = 1'b1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  logic [10:0]                    width,
  input  logic                           odd,
  input  logic signed [2:0][IN_BITS-1:0] rows,
  output logic signed [IN_BITS-1:0]      value
);

  localparam int COARSE_RATE = 2 * RATE;
  localparam int V_BITS      = IN_BITS + 3;
  localparam int H_BITS      = IN_BITS + 7;

  logic                          step;
  logic [10:0]                   column;
  logic [RATE+2:1]               step_delay;
  logic [V_BITS-1:0]             vertical;
  logic [10:0]                   column_1;
  logic [10:0]                   centre;
  logic signed [IN_BITS-1:0]     above;
  logic signed [IN_BITS-1:0]     level;
  logic signed [IN_BITS-1:0]     below;
  logic [V_BITS-1:0]             shift [3];
  logic [V_BITS-1:0]             left;
  logic                          fine_even;
  logic                          fine_odd;
  logic signed [H_BITS-1:0]      even_sum;
  logic signed [H_BITS-1:0]      odd_sum;

  // Sums are held unsigned, so that rows that are never negative leave no
  // constant sign bit in the registers. These two extend them by the row type.
  function automatic logic [V_BITS-1:0] row_sum(input logic signed [IN_BITS-1:0] row);
    return SIGNED_ROWS ? V_BITS'(row) : V_BITS'($unsigned(row));
  endfunction

  function automatic logic signed [H_BITS-1:0] column_sum(input logic [V_BITS-1:0] sum);
    return SIGNED_ROWS ? H_BITS'($signed(sum)) : H_BITS'($signed({1'b0, sum}));
  endfunction

  ife_step #(.RATE(COARSE_RATE)) u_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .last   (width),
    .step   (step),
    .column (column)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delay <= '0;
    end else begin
      step_delay <= {step_delay[RATE+1:1], step};
    end
  end

  assign above = rows[0];
  assign level = rows[1];
  assign below = rows[2];

  // Weigh the coarse rows, (1, 6, 1) or (4, 4)
  always_ff @(posedge clk) begin
    if (step) begin
      if (odd) begin
        vertical <= (row_sum(level) + row_sum(below)) << 2;
      end else begin
        vertical <= row_sum(above) + row_sum(below) + (row_sum(level) << 2) + (row_sum(level) << 1);
      end
      column_1 <= column;
    end
  end

  // Shift the coarse columns
  // Column width is virtual and takes the mirror of width - 2, which is still
  // in the register.
  always_ff @(posedge clk) begin
    if (step_delay[1]) begin
      shift[0] <= (column_1 == width) ? shift[1] : vertical;
      shift[1] <= shift[0];
      shift[2] <= shift[1];
      centre   <= column_1 - 11'd1;
    end
  end

  // Two fine columns for each coarse shift
  assign fine_even = step_delay[2] & (centre != 11'h7FF);
  assign fine_odd  = step_delay[RATE+2] & (centre != 11'h7FF);
  assign left      = (centre == 11'd0) ? shift[0] : shift[2];
  assign even_sum  = column_sum(left) + column_sum(shift[0]) + (column_sum(shift[1]) <<< 2) + (column_sum(shift[1]) <<< 1) + H_BITS'(32);
  assign odd_sum   = ((column_sum(shift[1]) + column_sum(shift[0])) <<< 2) + H_BITS'(32);

  always_ff @(posedge clk) begin
    if (fine_even) begin
      value <= IN_BITS'(even_sum >>> 6);
    end else if (fine_odd) begin
      value <= IN_BITS'(odd_sum >>> 6);
    end
  end

endmodule
