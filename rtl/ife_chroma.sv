// Chroma gain

module ife_chroma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] last,
  input  logic [9:0]  fused,
  input  logic [9:0]  luma,
  input  logic [7:0]  chroma,
  input  logic [7:0]  gain_min,
  input  logic [7:0]  gain_max,
  output logic        pixel_valid,
  output logic [17:0] pixel
);

  localparam int DELAY = 11;

  logic              step;
  logic [10:0]       column;
  logic              valid_1;
  logic              odd_1;
  logic [9:0]        fused_1;
  logic [9:0]        luma_1;
  logic [7:0]        chroma_1;
  logic [9:0]        even_fused;
  logic [9:0]        even_luma;
  logic [10:0]       fused_sum;
  logic [10:0]       luma_sum;
  logic [16:0]       numerator;
  logic [2:0]        flags;
  logic [7:0]        quotient;
  logic [2:0]        flags_out;
  logic [7:0]        raw_gain;
  logic [7:0]        gain;
  logic [DELAY:1]    valid_delay;
  logic [DELAY:1][9:0] fused_delay;
  logic [DELAY:1][7:0] chroma_delay;
  logic signed [8:0] offset;
  logic signed [11:0] product_low;
  logic signed [11:0] product_high;
  logic [9:0]        fused_2;
  logic              valid_2;
  logic signed [17:0] scaled;

  ife_step #(.RATE(1)) u_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .last   (last),
    .step   (step),
    .column (column)
  );

  // Register the pixel
  always_ff @(posedge clk) begin
    fused_1  <= fused;
    luma_1   <= luma;
    chroma_1 <= chroma;
    odd_1    <= column[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= step;
    end
  end

  // Sum each 4:2:2 pair
  always_ff @(posedge clk) begin
    if (valid_1 & ~odd_1) begin
      even_fused <= fused_1;
      even_luma  <= luma_1;
    end
    if (valid_1 & odd_1) begin
      fused_sum <= 11'(even_fused) + 11'(fused_1);
      luma_sum  <= 11'(even_luma) + 11'(luma_1);
    end
  end

  // Divide with saturation and black-pair flags on the side
  // A quotient of 256 or more saturates, so the divider never sees one.
  assign numerator = {fused_sum, 6'd0};
  assign flags     = {luma_sum == 11'd0, fused_sum == 11'd0, 13'(fused_sum) >= (13'(luma_sum) << 2)};

  ife_divide #(
    .NUM_BITS  (17),
    .DEN_BITS  (11),
    .Q_BITS    (8),
    .SIDE_BITS (3)
  ) u_divide (
    .clk         (clk),
    .numerator   (numerator),
    .denominator (luma_sum),
    .side_in     (flags),
    .quotient    (quotient),
    .side_out    (flags_out)
  );

  // Pick the gain and apply the register limits
  always_comb begin
    if (flags_out[2]) begin
      raw_gain = flags_out[1] ? 8'd64 : 8'd255;
    end else if (flags_out[0]) begin
      raw_gain = 8'd255;
    end else begin
      raw_gain = quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_gain > gain_max) begin
      gain <= (gain_max < gain_min) ? gain_min : gain_max;
    end else if (raw_gain < gain_min) begin
      gain <= gain_min;
    end else begin
      gain <= raw_gain;
    end
  end

  // Delay the pixels to meet their pair gain
  always_ff @(posedge clk) begin
    fused_delay  <= {fused_delay[DELAY-1:1], fused_1};
    chroma_delay <= {chroma_delay[DELAY-1:1], chroma_1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      valid_2     <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[DELAY-1:1], valid_1};
      valid_2     <= valid_delay[DELAY];
      pixel_valid <= valid_2;
    end
  end

  // Scale the chroma offset in two halves
  // An offset of -128 to 127 times a gain nibble fits 12 bits exactly, and a
  // wider register would hold repeated sign bits that synthesis merges.
  assign offset = $signed({1'b0, chroma_delay[DELAY]}) - 9'sd128;

  always_ff @(posedge clk) begin
    product_low  <= 12'(offset) * $signed({1'b0, gain[3:0]});
    product_high <= 12'(offset) * $signed({1'b0, gain[7:4]});
    fused_2      <= fused_delay[DELAY];
  end

  assign scaled = ((18'(product_low) + (18'(product_high) <<< 4) + 18'sd32) >>> 6) + 18'sd128;

  always_ff @(posedge clk) begin
    pixel[9:0] <= fused_2;
    if (scaled < 0) begin
      pixel[17:10] <= 8'd0;
    end else if (scaled > 18'sd255) begin
      pixel[17:10] <= 8'd255;
    end else begin
      pixel[17:10] <= scaled[7:0];
    end
  end

endmodule
