// Store write stream

module ife_write_stream #(
  parameter int PIXEL_BITS = 10,
  parameter int LANES      = 6,
  parameter int WORD_BITS  = 128,
  parameter int RATE       = 1,
  parameter int STRIDE     = 214,
  parameter int BASE       = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  ife_pkg::row_t         row,
  input  logic [10:0]           last,
  input  logic [PIXEL_BITS-1:0] pixel,
  output logic                  want,
  output logic [10:0]           address,
  output logic [WORD_BITS-1:0]  data,
  input  logic                  grant
);

  logic                              step;
  logic [10:0]                       column;
  logic                              enabled;
  logic [10:0]                       row_start;
  logic [10:0]                       row_base;
  logic [10:0]                       word;
  logic [$clog2(LANES+1)-1:0]        lane;
  logic [$clog2(LANES+1)-1:0]        lane_now;
  logic [LANES-1:0][PIXEL_BITS-1:0]  pack;
  logic [LANES-1:0][PIXEL_BITS-1:0]  full;
  logic                              flush;

  // Open the row at its first pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (start) begin
      enabled <= row.valid;
    end
  end

  // Find the row's first word
  assign row_start = 11'(BASE) + 11'(row.slot) * 11'(STRIDE);

  always_ff @(posedge clk) begin
    if (start) begin
      row_base <= row_start;
    end
  end

  ife_step #(.RATE(RATE)) u_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .last   (last),
    .step   (step),
    .column (column)
  );

  // Pack the pixels into a word
  assign lane_now = start ? '0 : lane;

  always_comb begin
    full           = pack;
    full[lane_now] = pixel;
  end

  assign flush = step & (start ? row.valid : enabled) & ((lane_now == LANES - 1) | (column == last));

  always_ff @(posedge clk) begin
    if (step) begin
      pack[lane_now] <= pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      word <= '0;
      want <= 1'b0;
    end else begin
      if (step) begin
        lane <= (flush | (lane_now == LANES - 1)) ? '0 : lane_now + 1'b1;
      end
      if (start) begin
        word <= flush ? 11'd1 : 11'd0;
      end else if (flush) begin
        word <= word + 11'd1;
      end
      if (flush) begin
        want <= 1'b1;
      end else if (grant) begin
        want <= 1'b0;
      end
    end
  end

  // Hold the full word until the port takes it
  // Only a one-pixel row flushes in its start cycle, so the start address is
  // masked in rather than selected, which leaves no branch that no row reaches.
  always_ff @(posedge clk) begin
    if (flush) begin
      data    <= WORD_BITS'(full);
      address <= ({11{start}} & row_start) | ({11{~start}} & (row_base + word));
    end
  end

  // synopsys translate_off
  always_ff @(posedge clk) begin
    if (flush & want & ~grant) begin
      $error("%m: word overwritten before the port took it");
    end
  end
  // synopsys translate_on

endmodule
