// REDUCE filter

module ife_reduce #(
  parameter int IN_BITS  = 10,
  parameter int OUT_BITS = 12,
  parameter int SHIFT    = 6,
  parameter int RATE     = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [10:0]             width,
  input  logic [4:0][IN_BITS-1:0] rows,
  output logic [OUT_BITS-1:0]     value
);

  localparam int V_BITS = IN_BITS + 4;
  localparam int H_BITS = IN_BITS + 8;

  logic                   step;
  logic [10:0]            column;
  logic [4:1]             step_delay;
  logic [IN_BITS:0]       outer_sum;
  logic [IN_BITS:0]       inner_sum;
  logic [IN_BITS-1:0]     centre;
  logic [V_BITS-1:0]      vertical;
  logic [4:0][V_BITS-1:0] shift;
  logic [10:0]            column_1;
  logic [10:0]            column_2;
  logic [10:0]            column_3;
  logic [10:0]            middle;
  logic [4:0][V_BITS-1:0] tap;
  logic [V_BITS:0]        outer_h;
  logic [V_BITS:0]        inner_h;
  logic [V_BITS-1:0]      centre_h;
  logic                   emit;
  logic [H_BITS-1:0]      total;

  ife_step #(.RATE(RATE)) u_step (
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
      step_delay <= {step_delay[3:1], step};
    end
  end

  // Fold the vertical taps
  always_ff @(posedge clk) begin
    if (step) begin
      outer_sum <= rows[0] + rows[4];
      inner_sum <= rows[1] + rows[3];
      centre    <= rows[2];
      column_1  <= column;
    end
  end

  // Sum the vertical taps
  always_ff @(posedge clk) begin
    if (step_delay[1]) begin
      vertical <= V_BITS'(outer_sum) + (V_BITS'(inner_sum) << 2) + (V_BITS'(centre) << 2) + (V_BITS'(centre) << 1);
      column_2 <= column_1;
    end
  end

  // Shift the column sums
  always_ff @(posedge clk) begin
    if (step_delay[2]) begin
      shift    <= {shift[3:0], vertical};
      column_3 <= column_2;
    end
  end

  // Mirror the horizontal taps at both edges
  // The virtual column past the right edge holds no data, so the tap that
  // would read it takes column width - 2 from the shift register instead.
  assign middle = column_3 - 11'd2;

  always_comb begin
    tap[0] = shift[4];
    tap[1] = shift[3];
    tap[2] = shift[2];
    tap[3] = shift[1];
    tap[4] = shift[0];
    if (middle == 11'd0) begin
      tap[0] = shift[0];
      tap[1] = shift[1];
    end
    if (middle == width - 11'd2) begin
      tap[4] = shift[2];
    end
  end

  // Fold the horizontal taps
  always_ff @(posedge clk) begin
    if (step_delay[3]) begin
      outer_h  <= tap[0] + tap[4];
      inner_h  <= tap[1] + tap[3];
      centre_h <= tap[2];
      emit     <= ~middle[0] & (column_3 >= 11'd2);
    end
  end

  // Sum, round and scale once
  assign total = H_BITS'(outer_h) + (H_BITS'(inner_h) << 2) + (H_BITS'(centre_h) << 2) + (H_BITS'(centre_h) << 1)
               + H_BITS'(1 << (SHIFT - 1));

  always_ff @(posedge clk) begin
    if (step_delay[4] & emit) begin
      value <= OUT_BITS'(total >> SHIFT);
    end
  end

endmodule
