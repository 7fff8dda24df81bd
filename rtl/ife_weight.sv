// Visible weight

module ife_weight (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [10:0]     width,
  input  logic [1:0][9:0] above,
  input  logic [1:0][9:0] level,
  input  logic [1:0][9:0] below,
  output logic [7:0]      weight
);

  localparam int LATENCY = 17;

  logic              step;
  logic [10:0]       column;
  logic [10:0]       centre;
  logic [1:0][9:0]   right;
  logic [1:0][9:0]   middle;
  logic [1:0][9:0]   left;
  logic [1:0][10:0]  vertical;
  logic [1:0][10:0]  vertical_middle;
  logic [1:0][13:0]  laplacian;
  logic [1:0][11:0]  contrast;
  logic [1:0][18:0]  square;
  logic [1:0][11:0]  contrast_2;
  logic [1:0][5:0]   index;
  logic [1:0][11:0]  contrast_3;
  logic [1:0][7:0]   exposure;
  logic [1:0][15:0]  product_low;
  logic [1:0][15:0]  product_high;
  logic [1:0][16:0]  saliency;
  logic [24:0]       numerator;
  logic [17:0]       denominator;
  logic [7:0]        quotient;
  logic              unused_side;

  // Exposure table, Gaussian of the distance from mid-grey
  localparam logic [63:0][7:0] EXPOSURE = {
    8'd11,  8'd12,  8'd13,  8'd13,  8'd14,  8'd15,  8'd15,  8'd16,
    8'd17,  8'd18,  8'd19,  8'd20,  8'd21,  8'd22,  8'd23,  8'd24,
    8'd25,  8'd26,  8'd28,  8'd29,  8'd30,  8'd32,  8'd33,  8'd35,
    8'd37,  8'd39,  8'd41,  8'd43,  8'd45,  8'd47,  8'd50,  8'd52,
    8'd55,  8'd57,  8'd60,  8'd63,  8'd66,  8'd70,  8'd73,  8'd77,
    8'd81,  8'd85,  8'd89,  8'd94,  8'd98,  8'd103, 8'd108, 8'd114,
    8'd119, 8'd125, 8'd132, 8'd138, 8'd145, 8'd153, 8'd160, 8'd168,
    8'd177, 8'd186, 8'd195, 8'd205, 8'd215, 8'd226, 8'd237, 8'd249
  };

  // Square in two-bit groups
  // Each group square and each group pair_product product is a small table, so no
  // full adder sits inside a group.
  function automatic logic [18:0] grouped_square(input logic [9:0] x);
    logic [18:0] sum;
    logic [3:0]  pair_product;
    sum = '0;
    for (int i = 0; i < 5; i++) begin
      sum = sum + (19'(x[2*i+:2] * x[2*i+:2]) << (4 * i));
      for (int j = i + 1; j < 5; j++) begin
        pair_product = x[2*i+:2] * x[2*j+:2];
        sum = sum + (19'(pair_product) << (2 * i + 2 * j + 1));
      end
    end
    return sum;
  endfunction

  ife_step #(.RATE(1)) u_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .last   (width),
    .step   (step),
    .column (column)
  );

  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic [9:0]  west;
    logic [9:0]  east;
    logic [10:0] distance;
    logic [9:0]  magnitude;

    // Shift the middle row and sum the rows above and below
    always_ff @(posedge clk) begin
      right[p]           <= level[p];
      middle[p]          <= right[p];
      left[p]            <= middle[p];
      vertical[p]        <= above[p] + below[p];
      vertical_middle[p] <= vertical[p];
    end

    // Mirror the neighbours at both edges
    assign west = (centre == 11'd0) ? right[p] : left[p];
    assign east = (centre == width - 11'd1) ? left[p] : right[p];

    // Take the Laplacian
    always_ff @(posedge clk) begin
      laplacian[p] <= (14'(middle[p]) << 2) - 14'(west) - 14'(east) - 14'(vertical_middle[p]);
    end

    // Take the distance from mid-grey, its magnitude and square
    // The left register holds the middle pixel of the previous cycle, so the
    // distance is formed from it and needs no register of its own.
    assign distance  = 11'(left[p]) - 11'd512;
    assign magnitude = distance[10] ? 10'(-distance) : distance[9:0];

    always_ff @(posedge clk) begin
      contrast[p] <= laplacian[p][13] ? 12'(-laplacian[p]) : laplacian[p][11:0];
      square[p]   <= grouped_square(magnitude);
    end

    // Index the exposure table
    always_ff @(posedge clk) begin
      index[p]      <= (square[p][18:12] > 7'd63) ? 6'd63 : square[p][17:12];
      contrast_2[p] <= contrast[p];
    end

    always_ff @(posedge clk) begin
      exposure[p]   <= EXPOSURE[index[p]];
      contrast_3[p] <= contrast_2[p];
    end

    // Multiply contrast by exposure in two halves
    always_ff @(posedge clk) begin
      product_low[p]  <= contrast_3[p] * exposure[p][3:0];
      product_high[p] <= contrast_3[p] * exposure[p][7:4];
    end

    // Add one LSB so the denominator stays above zero
    always_ff @(posedge clk) begin
      saliency[p] <= 17'((20'(product_low[p]) + (20'(product_high[p]) << 4)) >> 4) + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    centre <= column - 11'd1;
  end

  // Form the ratio operands
  always_ff @(posedge clk) begin
    numerator   <= {saliency[0], 8'd0};
    denominator <= 18'(saliency[0]) + 18'(saliency[1]);
  end

  ife_divide #(
    .NUM_BITS  (25),
    .DEN_BITS  (18),
    .Q_BITS    (8),
    .SIDE_BITS (1)
  ) u_divide (
    .clk         (clk),
    .numerator   (numerator),
    .denominator (denominator),
    .side_in     (1'b0),
    .quotient    (quotient),
    .side_out    (unused_side)
  );

  assign weight = quotient;

endmodule
