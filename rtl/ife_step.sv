// Column step generator

module ife_step #(
  parameter int RATE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] last,
  output logic        step,
  output logic [10:0] column
);

  logic        active;
  logic [1:0]  wait_count;
  logic [10:0] next_column;

  // Step at the start tick and every RATE ticks after it
  assign step   = start | (active & (wait_count == 2'd0));
  assign column = start ? 11'd0 : next_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      wait_count  <= 2'd0;
      next_column <= 11'd0;
    end else if (step) begin
      active      <= (column != last);
      wait_count  <= 2'(RATE - 1);
      next_column <= column + 11'd1;
    end else if (wait_count != 2'd0) begin
      wait_count  <= wait_count - 2'd1;
    end
  end

endmodule
