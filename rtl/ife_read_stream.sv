// Store read stream

module ife_read_stream #(
  parameter int PIXEL_BITS = 10,
  parameter int LANES      = 6,
  parameter int WORD_BITS  = 128,
  parameter int RATE       = 1,
  parameter int STRIDE     = 214,
  parameter int BASE       = 0,
  parameter int DEPTH      = 3
) (
  input  logic                  clk,
  input  logic                  capture_clk,
  input  logic                  rst_n,
  input  logic                  fetch,
  input  ife_pkg::row_t         fetch_row,
  input  logic                  start,
  input  logic [10:0]           last,
  output logic [PIXEL_BITS-1:0] pixel,
  output logic                  want,
  output logic [10:0]           address,
  input  logic                  grant,
  input  logic                  returned,
  input  logic [WORD_BITS-1:0]  returned_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                                          fetching;
  logic [10:0]                                   row_base;
  logic [10:0]                                   word;
  logic [11:0]                                   fetched_pixels;
  logic [7:0]                                    requested;
  logic [7:0]                                    arrived;
  logic [7:0]                                    used;
  logic [POINTER_BITS-1:0]                       write_pointer;
  logic [POINTER_BITS-1:0]                       read_pointer;
  logic [DEPTH-1:0][LANES-1:0][PIXEL_BITS-1:0]   holding;
  logic                                          session_valid;
  logic                                          step;
  logic [10:0]                                   column;
  logic [$clog2(LANES+1)-1:0]                    lane;
  logic [$clog2(LANES+1)-1:0]                    lane_now;
  logic                                          word_done;

  // Prefetch the row a word group ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching       <= 1'b0;
      word           <= '0;
      fetched_pixels <= '0;
      requested      <= '0;
    end else begin
      if (fetch) begin
        fetching       <= fetch_row.valid;
        word           <= '0;
        fetched_pixels <= '0;
      end else if (grant) begin
        word           <= word + 11'd1;
        fetched_pixels <= fetched_pixels + 12'(LANES);
        fetching       <= (fetched_pixels + 12'(LANES) <= 12'(last));
      end
      if (grant) begin
        requested <= requested + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      row_base <= 11'(BASE) + 11'(fetch_row.slot) * 11'(STRIDE);
    end
  end

  assign want    = fetching & ~fetch & (8'(requested - used) < 8'(DEPTH));
  assign address = row_base + word;

  // Capture returned words on the free-running clock
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      arrived       <= '0;
    end else if (returned) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      arrived       <= arrived + 8'd1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (returned) begin
      holding[write_pointer] <= (LANES * PIXEL_BITS)'(returned_data);
    end
  end

  // Pop one pixel a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_valid <= 1'b0;
    end else if (fetch) begin
      session_valid <= fetch_row.valid;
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

  assign lane_now  = start ? '0 : lane;
  assign word_done = (lane_now == LANES - 1) | (column == last);
  assign pixel     = holding[read_pointer][lane_now];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane         <= '0;
      read_pointer <= '0;
      used         <= '0;
    end else if (step & session_valid) begin
      lane <= word_done ? '0 : lane_now + 1'b1;
      if (word_done) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        used         <= used + 8'd1;
      end
    end
  end

  // synopsys translate_off
  always_ff @(posedge clk) begin
    if (step & session_valid & (arrived == used)) begin
      $error("%m: read missed its deadline at column %0d", column);
    end
  end
  // synopsys translate_on

endmodule
