// Row plan properties

module ife_plan_props #(
  parameter int LEVELS        = 2,
  parameter bit SHIFTED_PAIRS = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        step,
  input logic [10:0] height
);

  ife_pkg::plan_t plan;

  ife_plan #(
    .LEVELS    (LEVELS),
    .FIRST_ROW (1)
  ) u_plan (.*);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Weight readers valid in pairs
  // SHIFTED_PAIRS pairs readers 2 and 3 instead, which the plan does not, to
  // show that the check can fail.
  always_comb begin
    if (started && !SHIFTED_PAIRS) begin
      assert (plan.w0_read[1].valid == plan.w0_read[2].valid);
      assert (plan.w0_read[3].valid == plan.w0_read[4].valid);
      assert (!plan.w0_read[3].valid || plan.w0_read[1].valid);
    end
    if (started && SHIFTED_PAIRS) begin
      assert (plan.w0_read[2].valid == plan.w0_read[3].valid);
    end
  end

endmodule
