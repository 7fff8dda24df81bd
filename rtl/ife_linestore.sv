// Line stores

module ife_linestore #(
  parameter int LEVELS = 3
) (
  input  logic                  clk,
  input  logic                  store_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic [10:0]           tick,
  input  logic [10:0]           lead_tick,
  input  logic [10:0]           width,
  input  ife_pkg::plan_t        plan,
  input  ife_pkg::plan_t        lead_plan,
  input  logic [19:0]           win_pixel,
  output logic [4:1][19:0]      win_read_pixel,
  input  logic [17:0]           yc_pixel,
  output logic [17:0]           yc_read_pixel,
  input  logic [7:0]            w0_pixel,
  output logic [4:1][7:0]       w0_read_pixel,
  output logic [7:0]            w0_band_pixel,
  input  logic [11:0]           b0_pixel,
  output logic [11:0]           b0_read_pixel,
  input  logic [13:0]           r1_pixel,
  output logic [2:0][13:0]      r1_read_pixel,
  input  logic [23:0]           g2_pixel,
  output logic [2:0][23:0]      g2_read_pixel,
  output logic [23:0]           g2_top_pixel,
  input  logic [23:0]           g1_pixel,
  output logic [4:1][23:0]      g1_read_pixel,
  output logic [23:0]           g1_band_pixel,
  input  logic [9:0]            wg1_pixel,
  output logic [4:1][9:0]       wg1_read_pixel,
  output logic [9:0]            wg1_band_pixel,
  input  logic [11:0]           r2_pixel,
  output logic [2:0][11:0]      r2_read_pixel,
  input  logic [12:0]           b1_pixel,
  output logic [12:0]           b1_read_pixel
);

  import ife_pkg::*;

  localparam int DELAY         = (LEVELS == 3) ? 13 : 5;
  localparam int R1_START      = r1_start(LEVELS);
  localparam int F_START       = f_start(LEVELS);
  localparam int G1_BAND_START = (LEVELS == 3) ? EG2_START : WG1_START;

  // Reconstructed level 1 is a 12-bit Gaussian blend when it is the top level
  localparam int R1_BITS = (LEVELS == 3) ? 14 : 12;

  // Store bases inside the shared macros
  localparam int R1_BASE  = (DELAY - 2) * 128;
  localparam int G2_BASE  = R1_BASE + 4 * 72;
  localparam int WG1_BASE = 5 * 128;
  localparam int R2_BASE  = WG1_BASE + 5 * 54;
  localparam int B1_BASE  = R2_BASE + 4 * 32;

  logic [10:0] last_0;
  logic [10:0] last_1;
  logic [10:0] last_2;

  // Last column of each level
  assign last_0 = width - 11'd1;
  assign last_1 = (width >> 1) - 11'd1;
  assign last_2 = (width >> 2) - 11'd1;

  // Level 0 window, M0 and M1
  logic [0:0]            a_write_want;
  logic [0:0][10:0]      a_write_address;
  logic [0:0][127:0]     a_write_data;
  logic [0:0]            a_write_grant;
  logic [3:0]            a_read_want;
  logic [3:0][10:0]      a_read_address;
  logic [3:0]            a_read_grant;
  logic [3:0]            a_returned;
  logic                  a_request_valid;
  logic                  a_request_write;
  logic [10:0]           a_request_address;
  logic [127:0]          a_request_data;
  logic [3:0]            a_request_tag;
  logic [127:0]          a_response_data;
  logic [1:0]            a_response_valid;
  logic [1:0][3:0]       a_response_tag;

  // Level 0 weights, M2
  logic [0:0]            b_write_want;
  logic [0:0][10:0]      b_write_address;
  logic [0:0][63:0]     b_write_data;
  logic [0:0]            b_write_grant;
  logic [4:0]            b_read_want;
  logic [4:0][10:0]      b_read_address;
  logic [4:0]            b_read_grant;
  logic [4:0]            b_returned;
  logic                  b_request_valid;
  logic                  b_request_write;
  logic [10:0]           b_request_address;
  logic [63:0]          b_request_data;
  logic [3:0]            b_request_tag;
  logic [63:0]          b_response_data;
  logic [0:0]            b_response_valid;
  logic [0:0][3:0]       b_response_tag;

  // Band delay and reconstruction, M3 and M4
  logic [2:0]            c_write_want;
  logic [2:0][10:0]      c_write_address;
  logic [2:0][127:0]     c_write_data;
  logic [2:0]            c_write_grant;
  logic [7:0]            c_read_want;
  logic [7:0][10:0]      c_read_address;
  logic [7:0]            c_read_grant;
  logic [7:0]            c_returned;
  logic                  c_request_valid;
  logic                  c_request_write;
  logic [10:0]           c_request_address;
  logic [127:0]          c_request_data;
  logic [3:0]            c_request_tag;
  logic [127:0]          c_response_data;
  logic [1:0]            c_response_valid;
  logic [1:0][3:0]       c_response_tag;

  // Luminance and chroma delay, M5 to M7
  logic [0:0]            d_write_want;
  logic [0:0][10:0]      d_write_address;
  logic [0:0][191:0]     d_write_data;
  logic [0:0]            d_write_grant;
  logic [0:0]            d_read_want;
  logic [0:0][10:0]      d_read_address;
  logic [0:0]            d_read_grant;
  logic [0:0]            d_returned;
  logic                  d_request_valid;
  logic                  d_request_write;
  logic [10:0]           d_request_address;
  logic [191:0]          d_request_data;
  logic [3:0]            d_request_tag;
  logic [191:0]          d_response_data;
  logic [2:0]            d_response_valid;
  logic [2:0][3:0]       d_response_tag;

  // Level 1 stores, M8 and M9
  logic [3:0]            e_write_want;
  logic [3:0][10:0]      e_write_address;
  logic [3:0][127:0]     e_write_data;
  logic [3:0]            e_write_grant;
  logic [13:0]            e_read_want;
  logic [13:0][10:0]      e_read_address;
  logic [13:0]            e_read_grant;
  logic [13:0]            e_returned;
  logic                  e_request_valid;
  logic                  e_request_write;
  logic [10:0]           e_request_address;
  logic [127:0]          e_request_data;
  logic [3:0]            e_request_tag;
  logic [127:0]          e_response_data;
  logic [1:0]            e_response_valid;
  logic [1:0][3:0]       e_response_tag;
  // Level 0 window, M0 and M1
  begin : g_write_win
    ife_write_stream #(
      .PIXEL_BITS (20),
      .LANES      (6),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (214),
      .BASE       (0)
    ) u_write_win (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(0)),
      .row     (plan.win_write),
      .last    (last_0),
      .pixel   (win_pixel),
      .want    (a_write_want[0]),
      .address (a_write_address[0]),
      .data    (a_write_data[0]),
      .grant   (a_write_grant[0])
    );
  end

  begin : g_read_win_1
    ife_read_stream #(
      .PIXEL_BITS (20),
      .LANES      (6),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (214),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_win_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(0)),
      .fetch_row     (lead_plan.win_read[1]),
      .start         (tick == 11'(0)),
      .last          (last_0),
      .pixel         (win_read_pixel[1]),
      .want          (a_read_want[0]),
      .address       (a_read_address[0]),
      .grant         (a_read_grant[0]),
      .returned      (a_returned[0]),
      .returned_data (a_response_data)
    );
  end

  begin : g_read_win_2
    ife_read_stream #(
      .PIXEL_BITS (20),
      .LANES      (6),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (214),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_win_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(0)),
      .fetch_row     (lead_plan.win_read[2]),
      .start         (tick == 11'(0)),
      .last          (last_0),
      .pixel         (win_read_pixel[2]),
      .want          (a_read_want[1]),
      .address       (a_read_address[1]),
      .grant         (a_read_grant[1]),
      .returned      (a_returned[1]),
      .returned_data (a_response_data)
    );
  end

  begin : g_read_win_3
    ife_read_stream #(
      .PIXEL_BITS (20),
      .LANES      (6),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (214),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_win_3 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(0)),
      .fetch_row     (lead_plan.win_read[3]),
      .start         (tick == 11'(0)),
      .last          (last_0),
      .pixel         (win_read_pixel[3]),
      .want          (a_read_want[2]),
      .address       (a_read_address[2]),
      .grant         (a_read_grant[2]),
      .returned      (a_returned[2]),
      .returned_data (a_response_data)
    );
  end

  begin : g_read_win_4
    ife_read_stream #(
      .PIXEL_BITS (20),
      .LANES      (6),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (214),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_win_4 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(0)),
      .fetch_row     (lead_plan.win_read[4]),
      .start         (tick == 11'(0)),
      .last          (last_0),
      .pixel         (win_read_pixel[4]),
      .want          (a_read_want[3]),
      .address       (a_read_address[3]),
      .grant         (a_read_grant[3]),
      .returned      (a_returned[3]),
      .returned_data (a_response_data)
    );
  end

  ife_port #(
    .WRITERS   (1),
    .READERS   (4),
    .WORD_BITS (128),
    .TAG_BITS  (4)
  ) u_port_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .write_want      (a_write_want),
    .write_address   (a_write_address),
    .write_data      (a_write_data),
    .write_grant     (a_write_grant),
    .read_want       (a_read_want),
    .read_address    (a_read_address),
    .read_grant      (a_read_grant),
    .request_valid   (a_request_valid),
    .request_write   (a_request_write),
    .request_address (a_request_address),
    .request_data    (a_request_data),
    .request_tag     (a_request_tag),
    .response_valid  (a_response_valid[0]),
    .response_tag    (a_response_tag[0]),
    .returned        (a_returned)
  );

  ife_sram u_mem_y0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (a_request_valid),
    .req_write (a_request_write),
    .req_addr  (a_request_address),
    .req_wdata (a_request_data[63:0]),
    .req_tag   (a_request_tag),
    .rd_data   (a_response_data[63:0]),
    .rd_valid  (a_response_valid[0]),
    .rd_tag    (a_response_tag[0])
  );

  ife_sram u_mem_n0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (a_request_valid),
    .req_write (a_request_write),
    .req_addr  (a_request_address),
    .req_wdata (a_request_data[127:64]),
    .req_tag   (a_request_tag),
    .rd_data   (a_response_data[127:64]),
    .rd_valid  (a_response_valid[1]),
    .rd_tag    (a_response_tag[1])
  );

  // Level 0 weights, M2
  begin : g_write_w0
    ife_write_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0)
    ) u_write_w0 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(W0_START)),
      .row     (plan.w0_write),
      .last    (last_0),
      .pixel   (w0_pixel),
      .want    (b_write_want[0]),
      .address (b_write_address[0]),
      .data    (b_write_data[0]),
      .grant   (b_write_grant[0])
    );
  end

  begin : g_read_w0_1
    ife_read_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_w0_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(W0_START)),
      .fetch_row     (lead_plan.w0_read[1]),
      .start         (tick == 11'(W0_START)),
      .last          (last_0),
      .pixel         (w0_read_pixel[1]),
      .want          (b_read_want[0]),
      .address       (b_read_address[0]),
      .grant         (b_read_grant[0]),
      .returned      (b_returned[0]),
      .returned_data (b_response_data)
    );
  end

  begin : g_read_w0_2
    ife_read_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_w0_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(W0_START)),
      .fetch_row     (lead_plan.w0_read[2]),
      .start         (tick == 11'(W0_START)),
      .last          (last_0),
      .pixel         (w0_read_pixel[2]),
      .want          (b_read_want[1]),
      .address       (b_read_address[1]),
      .grant         (b_read_grant[1]),
      .returned      (b_returned[1]),
      .returned_data (b_response_data)
    );
  end

  begin : g_read_w0_3
    ife_read_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_w0_3 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(W0_START)),
      .fetch_row     (lead_plan.w0_read[3]),
      .start         (tick == 11'(W0_START)),
      .last          (last_0),
      .pixel         (w0_read_pixel[3]),
      .want          (b_read_want[2]),
      .address       (b_read_address[2]),
      .grant         (b_read_grant[2]),
      .returned      (b_returned[2]),
      .returned_data (b_response_data)
    );
  end

  begin : g_read_w0_4
    ife_read_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_w0_4 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(W0_START)),
      .fetch_row     (lead_plan.w0_read[4]),
      .start         (tick == 11'(W0_START)),
      .last          (last_0),
      .pixel         (w0_read_pixel[4]),
      .want          (b_read_want[3]),
      .address       (b_read_address[3]),
      .grant         (b_read_grant[3]),
      .returned      (b_returned[3]),
      .returned_data (b_response_data)
    );
  end

  // Band row, the row of reader 3
  row_t w0_band_row;

  assign w0_band_row.valid = lead_plan.w0_read_band.valid;
  assign w0_band_row.slot  = lead_plan.w0_read[3].slot;

  begin : g_read_w0_band
    ife_read_stream #(
      .PIXEL_BITS (8),
      .LANES      (8),
      .WORD_BITS  (64),
      .RATE       (1),
      .STRIDE     (160),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_w0_band (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(L0_START)),
      .fetch_row     (w0_band_row),
      .start         (tick == 11'(L0_START)),
      .last          (last_0),
      .pixel         (w0_band_pixel),
      .want          (b_read_want[4]),
      .address       (b_read_address[4]),
      .grant         (b_read_grant[4]),
      .returned      (b_returned[4]),
      .returned_data (b_response_data)
    );
  end

  ife_port #(
    .WRITERS   (1),
    .READERS   (5),
    .WORD_BITS (64),
    .TAG_BITS  (4)
  ) u_port_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .write_want      (b_write_want),
    .write_address   (b_write_address),
    .write_data      (b_write_data),
    .write_grant     (b_write_grant),
    .read_want       (b_read_want),
    .read_address    (b_read_address),
    .read_grant      (b_read_grant),
    .request_valid   (b_request_valid),
    .request_write   (b_request_write),
    .request_address (b_request_address),
    .request_data    (b_request_data),
    .request_tag     (b_request_tag),
    .response_valid  (b_response_valid[0]),
    .response_tag    (b_response_tag[0]),
    .returned        (b_returned)
  );

  ife_sram u_mem_w0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (b_request_valid),
    .req_write (b_request_write),
    .req_addr  (b_request_address),
    .req_wdata (b_request_data[63:0]),
    .req_tag   (b_request_tag),
    .rd_data   (b_response_data[63:0]),
    .rd_valid  (b_response_valid[0]),
    .rd_tag    (b_response_tag[0])
  );

  // Band delay and reconstruction, M3 and M4
  begin : g_write_b0
    ife_write_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (128),
      .BASE       (0)
    ) u_write_b0 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(B0_START)),
      .row     (plan.b0_write),
      .last    (last_0),
      .pixel   (b0_pixel),
      .want    (c_write_want[0]),
      .address (c_write_address[0]),
      .data    (c_write_data[0]),
      .grant   (c_write_grant[0])
    );
  end

  begin : g_write_r1
    ife_write_stream #(
      .PIXEL_BITS (R1_BITS),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (R1_BASE)
    ) u_write_r1 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(R1_START)),
      .row     (plan.r1_write),
      .last    (last_1),
      .pixel   (r1_pixel[R1_BITS-1:0]),
      .want    (c_write_want[1]),
      .address (c_write_address[1]),
      .data    (c_write_data[1]),
      .grant   (c_write_grant[1])
    );
  end

  if (LEVELS == 3) begin : g_write_g2
    ife_write_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (64),
      .BASE       (G2_BASE)
    ) u_write_g2 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(G2_START)),
      .row     (plan.g2_write),
      .last    (last_2),
      .pixel   (g2_pixel),
      .want    (c_write_want[2]),
      .address (c_write_address[2]),
      .data    (c_write_data[2]),
      .grant   (c_write_grant[2])
    );
  end else begin : g_no_write_g2
    assign c_write_want[2]    = 1'b0;
    assign c_write_address[2] = '0;
    assign c_write_data[2]    = '0;
  end

  begin : g_read_b0
    ife_read_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (1),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_b0 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(F_START - 1)),
      .fetch_row     (lead_plan.b0_read),
      .start         (tick == 11'(F_START - 1)),
      .last          (last_0),
      .pixel         (b0_read_pixel),
      .want          (c_read_want[0]),
      .address       (c_read_address[0]),
      .grant         (c_read_grant[0]),
      .returned      (c_returned[0]),
      .returned_data (c_response_data)
    );
  end

  // Level 1 reconstruction rows, widened for the datapath
  logic [2:0][R1_BITS-1:0] r1_row_pixel;

  for (genvar k = 0; k < 3; k++) begin : g_r1_extend
    assign r1_read_pixel[k] = 14'(r1_row_pixel[k]);
  end

  begin : g_read_r1_0
    ife_read_stream #(
      .PIXEL_BITS (R1_BITS),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (R1_BASE),
      .DEPTH      (2)
    ) u_read_r1_0 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R1_START)),
      .fetch_row     (lead_plan.r1_read[0]),
      .start         (tick == 11'(R1_START)),
      .last          (last_1),
      .pixel         (r1_row_pixel[0]),
      .want          (c_read_want[1]),
      .address       (c_read_address[1]),
      .grant         (c_read_grant[1]),
      .returned      (c_returned[1]),
      .returned_data (c_response_data)
    );
  end

  begin : g_read_r1_1
    ife_read_stream #(
      .PIXEL_BITS (R1_BITS),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (R1_BASE),
      .DEPTH      (2)
    ) u_read_r1_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R1_START)),
      .fetch_row     (lead_plan.r1_read[1]),
      .start         (tick == 11'(R1_START)),
      .last          (last_1),
      .pixel         (r1_row_pixel[1]),
      .want          (c_read_want[2]),
      .address       (c_read_address[2]),
      .grant         (c_read_grant[2]),
      .returned      (c_returned[2]),
      .returned_data (c_response_data)
    );
  end

  begin : g_read_r1_2
    ife_read_stream #(
      .PIXEL_BITS (R1_BITS),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (R1_BASE),
      .DEPTH      (2)
    ) u_read_r1_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R1_START)),
      .fetch_row     (lead_plan.r1_read[2]),
      .start         (tick == 11'(R1_START)),
      .last          (last_1),
      .pixel         (r1_row_pixel[2]),
      .want          (c_read_want[3]),
      .address       (c_read_address[3]),
      .grant         (c_read_grant[3]),
      .returned      (c_returned[3]),
      .returned_data (c_response_data)
    );
  end

  if (LEVELS == 3) begin : g_read_g2_0
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (64),
      .BASE       (G2_BASE),
      .DEPTH      (2)
    ) u_read_g2_0 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G2_START)),
      .fetch_row     (lead_plan.g2_read[0]),
      .start         (tick == 11'(G2_START)),
      .last          (last_2),
      .pixel         (g2_read_pixel[0]),
      .want          (c_read_want[4]),
      .address       (c_read_address[4]),
      .grant         (c_read_grant[4]),
      .returned      (c_returned[4]),
      .returned_data (c_response_data)
    );
  end else begin : g_no_read_g2_0
    assign c_read_want[4]    = 1'b0;
    assign c_read_address[4] = '0;
    assign g2_read_pixel[0] = '0;
  end

  if (LEVELS == 3) begin : g_read_g2_1
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (64),
      .BASE       (G2_BASE),
      .DEPTH      (2)
    ) u_read_g2_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G2_START)),
      .fetch_row     (lead_plan.g2_read[1]),
      .start         (tick == 11'(G2_START)),
      .last          (last_2),
      .pixel         (g2_read_pixel[1]),
      .want          (c_read_want[5]),
      .address       (c_read_address[5]),
      .grant         (c_read_grant[5]),
      .returned      (c_returned[5]),
      .returned_data (c_response_data)
    );
  end else begin : g_no_read_g2_1
    assign c_read_want[5]    = 1'b0;
    assign c_read_address[5] = '0;
    assign g2_read_pixel[1] = '0;
  end

  if (LEVELS == 3) begin : g_read_g2_2
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (64),
      .BASE       (G2_BASE),
      .DEPTH      (2)
    ) u_read_g2_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G2_START)),
      .fetch_row     (lead_plan.g2_read[2]),
      .start         (tick == 11'(G2_START)),
      .last          (last_2),
      .pixel         (g2_read_pixel[2]),
      .want          (c_read_want[6]),
      .address       (c_read_address[6]),
      .grant         (c_read_grant[6]),
      .returned      (c_returned[6]),
      .returned_data (c_response_data)
    );
  end else begin : g_no_read_g2_2
    assign c_read_want[6]    = 1'b0;
    assign c_read_address[6] = '0;
    assign g2_read_pixel[2] = '0;
  end

  if (LEVELS == 3) begin : g_read_g2_top
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (64),
      .BASE       (G2_BASE),
      .DEPTH      (2)
    ) u_read_g2_top (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(WG2_START)),
      .fetch_row     (lead_plan.g2_read_top),
      .start         (tick == 11'(WG2_START)),
      .last          (last_2),
      .pixel         (g2_top_pixel),
      .want          (c_read_want[7]),
      .address       (c_read_address[7]),
      .grant         (c_read_grant[7]),
      .returned      (c_returned[7]),
      .returned_data (c_response_data)
    );
  end else begin : g_no_read_g2_top
    assign c_read_want[7]    = 1'b0;
    assign c_read_address[7] = '0;
    assign g2_top_pixel = '0;
  end

  ife_port #(
    .WRITERS   (3),
    .READERS   (8),
    .WORD_BITS (128),
    .TAG_BITS  (4)
  ) u_port_c (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .write_want      (c_write_want),
    .write_address   (c_write_address),
    .write_data      (c_write_data),
    .write_grant     (c_write_grant),
    .read_want       (c_read_want),
    .read_address    (c_read_address),
    .read_grant      (c_read_grant),
    .request_valid   (c_request_valid),
    .request_write   (c_request_write),
    .request_address (c_request_address),
    .request_data    (c_request_data),
    .request_tag     (c_request_tag),
    .response_valid  (c_response_valid[0]),
    .response_tag    (c_response_tag[0]),
    .returned        (c_returned)
  );

  ife_sram u_mem_b0a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (c_request_valid),
    .req_write (c_request_write),
    .req_addr  (c_request_address),
    .req_wdata (c_request_data[63:0]),
    .req_tag   (c_request_tag),
    .rd_data   (c_response_data[63:0]),
    .rd_valid  (c_response_valid[0]),
    .rd_tag    (c_response_tag[0])
  );

  ife_sram u_mem_b0b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (c_request_valid),
    .req_write (c_request_write),
    .req_addr  (c_request_address),
    .req_wdata (c_request_data[127:64]),
    .req_tag   (c_request_tag),
    .rd_data   (c_response_data[127:64]),
    .rd_valid  (c_response_valid[1]),
    .rd_tag    (c_response_tag[1])
  );

  // Luminance and chroma delay, M5 to M7
  // The delay store is written in the window's rows and read in the band's rows.
  row_t yc_write_row;
  row_t yc_read_row;

  assign yc_write_row.valid = plan.win_write.valid;
  assign yc_write_row.slot  = plan.yc_write.slot;
  assign yc_read_row.valid  = lead_plan.b0_read.valid;
  assign yc_read_row.slot   = lead_plan.yc_read.slot;

  begin : g_write_yc
    ife_write_stream #(
      .PIXEL_BITS (18),
      .LANES      (10),
      .WORD_BITS  (192),
      .RATE       (1),
      .STRIDE     (128),
      .BASE       (0)
    ) u_write_yc (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(0)),
      .row     (yc_write_row),
      .last    (last_0),
      .pixel   (yc_pixel),
      .want    (d_write_want[0]),
      .address (d_write_address[0]),
      .data    (d_write_data[0]),
      .grant   (d_write_grant[0])
    );
  end

  begin : g_read_yc
    ife_read_stream #(
      .PIXEL_BITS (18),
      .LANES      (10),
      .WORD_BITS  (192),
      .RATE       (1),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (3)
    ) u_read_yc (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(F_START)),
      .fetch_row     (yc_read_row),
      .start         (tick == 11'(F_START)),
      .last          (last_0),
      .pixel         (yc_read_pixel),
      .want          (d_read_want[0]),
      .address       (d_read_address[0]),
      .grant         (d_read_grant[0]),
      .returned      (d_returned[0]),
      .returned_data (d_response_data)
    );
  end

  ife_port #(
    .WRITERS   (1),
    .READERS   (1),
    .WORD_BITS (192),
    .TAG_BITS  (4)
  ) u_port_d (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .write_want      (d_write_want),
    .write_address   (d_write_address),
    .write_data      (d_write_data),
    .write_grant     (d_write_grant),
    .read_want       (d_read_want),
    .read_address    (d_read_address),
    .read_grant      (d_read_grant),
    .request_valid   (d_request_valid),
    .request_write   (d_request_write),
    .request_address (d_request_address),
    .request_data    (d_request_data),
    .request_tag     (d_request_tag),
    .response_valid  (d_response_valid[0]),
    .response_tag    (d_response_tag[0]),
    .returned        (d_returned)
  );

  ife_sram #(.TAGGED(1'b0)) u_mem_d0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (d_request_valid),
    .req_write (d_request_write),
    .req_addr  (d_request_address),
    .req_wdata (d_request_data[63:0]),
    .req_tag   (d_request_tag),
    .rd_data   (d_response_data[63:0]),
    .rd_valid  (d_response_valid[0]),
    .rd_tag    (d_response_tag[0])
  );

  ife_sram #(.TAGGED(1'b0)) u_mem_d1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (d_request_valid),
    .req_write (d_request_write),
    .req_addr  (d_request_address),
    .req_wdata (d_request_data[127:64]),
    .req_tag   (d_request_tag),
    .rd_data   (d_response_data[127:64]),
    .rd_valid  (d_response_valid[1]),
    .rd_tag    (d_response_tag[1])
  );

  ife_sram #(.TAGGED(1'b0)) u_mem_d2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (d_request_valid),
    .req_write (d_request_write),
    .req_addr  (d_request_address),
    .req_wdata (d_request_data[191:128]),
    .req_tag   (d_request_tag),
    .rd_data   (d_response_data[191:128]),
    .rd_valid  (d_response_valid[2]),
    .rd_tag    (d_response_tag[2])
  );

  // Level 1 stores, M8 and M9
  begin : g_write_g1
    ife_write_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0)
    ) u_write_g1 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(G1_START)),
      .row     (plan.g1_write),
      .last    (last_1),
      .pixel   (g1_pixel),
      .want    (e_write_want[0]),
      .address (e_write_address[0]),
      .data    (e_write_data[0]),
      .grant   (e_write_grant[0])
    );
  end

  if (LEVELS == 3) begin : g_write_wg1
    ife_write_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE)
    ) u_write_wg1 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(WG1_START)),
      .row     (plan.wg1_write),
      .last    (last_1),
      .pixel   (wg1_pixel),
      .want    (e_write_want[1]),
      .address (e_write_address[1]),
      .data    (e_write_data[1]),
      .grant   (e_write_grant[1])
    );
  end else begin : g_no_write_wg1
    assign e_write_want[1]    = 1'b0;
    assign e_write_address[1] = '0;
    assign e_write_data[1]    = '0;
  end

  if (LEVELS == 3) begin : g_write_r2
    ife_write_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (32),
      .BASE       (R2_BASE)
    ) u_write_r2 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(R2_START)),
      .row     (plan.r2_write),
      .last    (last_2),
      .pixel   (r2_pixel),
      .want    (e_write_want[2]),
      .address (e_write_address[2]),
      .data    (e_write_data[2]),
      .grant   (e_write_grant[2])
    );
  end else begin : g_no_write_r2
    assign e_write_want[2]    = 1'b0;
    assign e_write_address[2] = '0;
    assign e_write_data[2]    = '0;
  end

  if (LEVELS == 3) begin : g_write_b1
    ife_write_stream #(
      .PIXEL_BITS (13),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (B1_BASE)
    ) u_write_b1 (
      .clk     (store_clk),
      .rst_n   (rst_n),
      .start   (tick == 11'(B1_START)),
      .row     (plan.b1_write),
      .last    (last_1),
      .pixel   (b1_pixel),
      .want    (e_write_want[3]),
      .address (e_write_address[3]),
      .data    (e_write_data[3]),
      .grant   (e_write_grant[3])
    );
  end else begin : g_no_write_b1
    assign e_write_want[3]    = 1'b0;
    assign e_write_address[3] = '0;
    assign e_write_data[3]    = '0;
  end

  begin : g_read_g1_1
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (2)
    ) u_read_g1_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G1_START)),
      .fetch_row     (lead_plan.g1_read[1]),
      .start         (tick == 11'(G1_START)),
      .last          (last_1),
      .pixel         (g1_read_pixel[1]),
      .want          (e_read_want[0]),
      .address       (e_read_address[0]),
      .grant         (e_read_grant[0]),
      .returned      (e_returned[0]),
      .returned_data (e_response_data)
    );
  end

  begin : g_read_g1_2
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (2)
    ) u_read_g1_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G1_START)),
      .fetch_row     (lead_plan.g1_read[2]),
      .start         (tick == 11'(G1_START)),
      .last          (last_1),
      .pixel         (g1_read_pixel[2]),
      .want          (e_read_want[1]),
      .address       (e_read_address[1]),
      .grant         (e_read_grant[1]),
      .returned      (e_returned[1]),
      .returned_data (e_response_data)
    );
  end

  begin : g_read_g1_3
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (2)
    ) u_read_g1_3 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G1_START)),
      .fetch_row     (lead_plan.g1_read[3]),
      .start         (tick == 11'(G1_START)),
      .last          (last_1),
      .pixel         (g1_read_pixel[3]),
      .want          (e_read_want[2]),
      .address       (e_read_address[2]),
      .grant         (e_read_grant[2]),
      .returned      (e_returned[2]),
      .returned_data (e_response_data)
    );
  end

  begin : g_read_g1_4
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (2)
    ) u_read_g1_4 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G1_START)),
      .fetch_row     (lead_plan.g1_read[4]),
      .start         (tick == 11'(G1_START)),
      .last          (last_1),
      .pixel         (g1_read_pixel[4]),
      .want          (e_read_want[3]),
      .address       (e_read_address[3]),
      .grant         (e_read_grant[3]),
      .returned      (e_returned[3]),
      .returned_data (e_response_data)
    );
  end

  begin : g_read_g1_band
    ife_read_stream #(
      .PIXEL_BITS (24),
      .LANES      (5),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (128),
      .BASE       (0),
      .DEPTH      (2)
    ) u_read_g1_band (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(G1_BAND_START)),
      .fetch_row     (lead_plan.g1_read_band),
      .start         (tick == 11'(G1_BAND_START)),
      .last          (last_1),
      .pixel         (g1_band_pixel),
      .want          (e_read_want[4]),
      .address       (e_read_address[4]),
      .grant         (e_read_grant[4]),
      .returned      (e_returned[4]),
      .returned_data (e_response_data)
    );
  end

  if (LEVELS == 3) begin : g_read_wg1_1
    ife_read_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE),
      .DEPTH      (2)
    ) u_read_wg1_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(WG1_START)),
      .fetch_row     (lead_plan.wg1_read[1]),
      .start         (tick == 11'(WG1_START)),
      .last          (last_1),
      .pixel         (wg1_read_pixel[1]),
      .want          (e_read_want[5]),
      .address       (e_read_address[5]),
      .grant         (e_read_grant[5]),
      .returned      (e_returned[5]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_wg1_1
    assign e_read_want[5]    = 1'b0;
    assign e_read_address[5] = '0;
    assign wg1_read_pixel[1] = '0;
  end

  if (LEVELS == 3) begin : g_read_wg1_2
    ife_read_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE),
      .DEPTH      (2)
    ) u_read_wg1_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(WG1_START)),
      .fetch_row     (lead_plan.wg1_read[2]),
      .start         (tick == 11'(WG1_START)),
      .last          (last_1),
      .pixel         (wg1_read_pixel[2]),
      .want          (e_read_want[6]),
      .address       (e_read_address[6]),
      .grant         (e_read_grant[6]),
      .returned      (e_returned[6]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_wg1_2
    assign e_read_want[6]    = 1'b0;
    assign e_read_address[6] = '0;
    assign wg1_read_pixel[2] = '0;
  end

  if (LEVELS == 3) begin : g_read_wg1_3
    ife_read_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE),
      .DEPTH      (2)
    ) u_read_wg1_3 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(WG1_START)),
      .fetch_row     (lead_plan.wg1_read[3]),
      .start         (tick == 11'(WG1_START)),
      .last          (last_1),
      .pixel         (wg1_read_pixel[3]),
      .want          (e_read_want[7]),
      .address       (e_read_address[7]),
      .grant         (e_read_grant[7]),
      .returned      (e_returned[7]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_wg1_3
    assign e_read_want[7]    = 1'b0;
    assign e_read_address[7] = '0;
    assign wg1_read_pixel[3] = '0;
  end

  if (LEVELS == 3) begin : g_read_wg1_4
    ife_read_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE),
      .DEPTH      (2)
    ) u_read_wg1_4 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(WG1_START)),
      .fetch_row     (lead_plan.wg1_read[4]),
      .start         (tick == 11'(WG1_START)),
      .last          (last_1),
      .pixel         (wg1_read_pixel[4]),
      .want          (e_read_want[8]),
      .address       (e_read_address[8]),
      .grant         (e_read_grant[8]),
      .returned      (e_returned[8]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_wg1_4
    assign e_read_want[8]    = 1'b0;
    assign e_read_address[8] = '0;
    assign wg1_read_pixel[4] = '0;
  end

  if (LEVELS == 3) begin : g_read_wg1_band
    ife_read_stream #(
      .PIXEL_BITS (10),
      .LANES      (12),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (54),
      .BASE       (WG1_BASE),
      .DEPTH      (2)
    ) u_read_wg1_band (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(L1_START)),
      .fetch_row     (lead_plan.wg1_read_band),
      .start         (tick == 11'(L1_START)),
      .last          (last_1),
      .pixel         (wg1_band_pixel),
      .want          (e_read_want[9]),
      .address       (e_read_address[9]),
      .grant         (e_read_grant[9]),
      .returned      (e_returned[9]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_wg1_band
    assign e_read_want[9]    = 1'b0;
    assign e_read_address[9] = '0;
    assign wg1_band_pixel = '0;
  end

  if (LEVELS == 3) begin : g_read_r2_0
    ife_read_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (32),
      .BASE       (R2_BASE),
      .DEPTH      (2)
    ) u_read_r2_0 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R2_START)),
      .fetch_row     (lead_plan.r2_read[0]),
      .start         (tick == 11'(R2_START)),
      .last          (last_2),
      .pixel         (r2_read_pixel[0]),
      .want          (e_read_want[10]),
      .address       (e_read_address[10]),
      .grant         (e_read_grant[10]),
      .returned      (e_returned[10]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_r2_0
    assign e_read_want[10]    = 1'b0;
    assign e_read_address[10] = '0;
    assign r2_read_pixel[0] = '0;
  end

  if (LEVELS == 3) begin : g_read_r2_1
    ife_read_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (32),
      .BASE       (R2_BASE),
      .DEPTH      (2)
    ) u_read_r2_1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R2_START)),
      .fetch_row     (lead_plan.r2_read[1]),
      .start         (tick == 11'(R2_START)),
      .last          (last_2),
      .pixel         (r2_read_pixel[1]),
      .want          (e_read_want[11]),
      .address       (e_read_address[11]),
      .grant         (e_read_grant[11]),
      .returned      (e_returned[11]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_r2_1
    assign e_read_want[11]    = 1'b0;
    assign e_read_address[11] = '0;
    assign r2_read_pixel[1] = '0;
  end

  if (LEVELS == 3) begin : g_read_r2_2
    ife_read_stream #(
      .PIXEL_BITS (12),
      .LANES      (10),
      .WORD_BITS  (128),
      .RATE       (4),
      .STRIDE     (32),
      .BASE       (R2_BASE),
      .DEPTH      (2)
    ) u_read_r2_2 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(R2_START)),
      .fetch_row     (lead_plan.r2_read[2]),
      .start         (tick == 11'(R2_START)),
      .last          (last_2),
      .pixel         (r2_read_pixel[2]),
      .want          (e_read_want[12]),
      .address       (e_read_address[12]),
      .grant         (e_read_grant[12]),
      .returned      (e_returned[12]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_r2_2
    assign e_read_want[12]    = 1'b0;
    assign e_read_address[12] = '0;
    assign r2_read_pixel[2] = '0;
  end

  if (LEVELS == 3) begin : g_read_b1
    ife_read_stream #(
      .PIXEL_BITS (13),
      .LANES      (9),
      .WORD_BITS  (128),
      .RATE       (2),
      .STRIDE     (72),
      .BASE       (B1_BASE),
      .DEPTH      (2)
    ) u_read_b1 (
      .clk           (store_clk),
      .capture_clk   (clk),
      .rst_n         (rst_n),
      .fetch         (lead_tick == 11'(ER2_START)),
      .fetch_row     (lead_plan.b1_read),
      .start         (tick == 11'(ER2_START)),
      .last          (last_1),
      .pixel         (b1_read_pixel),
      .want          (e_read_want[13]),
      .address       (e_read_address[13]),
      .grant         (e_read_grant[13]),
      .returned      (e_returned[13]),
      .returned_data (e_response_data)
    );
  end else begin : g_no_read_b1
    assign e_read_want[13]    = 1'b0;
    assign e_read_address[13] = '0;
    assign b1_read_pixel = '0;
  end

  ife_port #(
    .WRITERS   (4),
    .READERS   (14),
    .WORD_BITS (128),
    .TAG_BITS  (4)
  ) u_port_e (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .write_want      (e_write_want),
    .write_address   (e_write_address),
    .write_data      (e_write_data),
    .write_grant     (e_write_grant),
    .read_want       (e_read_want),
    .read_address    (e_read_address),
    .read_grant      (e_read_grant),
    .request_valid   (e_request_valid),
    .request_write   (e_request_write),
    .request_address (e_request_address),
    .request_data    (e_request_data),
    .request_tag     (e_request_tag),
    .response_valid  (e_response_valid[0]),
    .response_tag    (e_response_tag[0]),
    .returned        (e_returned)
  );

  ife_sram u_mem_l1y (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (e_request_valid),
    .req_write (e_request_write),
    .req_addr  (e_request_address),
    .req_wdata (e_request_data[63:0]),
    .req_tag   (e_request_tag),
    .rd_data   (e_response_data[63:0]),
    .rd_valid  (e_response_valid[0]),
    .rd_tag    (e_response_tag[0])
  );

  ife_sram u_mem_l1n (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (e_request_valid),
    .req_write (e_request_write),
    .req_addr  (e_request_address),
    .req_wdata (e_request_data[127:64]),
    .req_tag   (e_request_tag),
    .rd_data   (e_response_data[127:64]),
    .rd_valid  (e_response_valid[1]),
    .rd_tag    (e_response_tag[1])
  );

endmodule
