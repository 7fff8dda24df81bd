// Image fusion engine

module ife_top #(
  parameter int LEVELS = 2
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import ife_pkg::*;

  localparam int DELAY    = (LEVELS == 3) ? 13 : 5;
  localparam int R1_START = r1_start(LEVELS);
  localparam int F_START  = f_start(LEVELS);

  logic        core_reset_n;
  logic        cfg_reset_n;
  logic [10:0] reg_width;
  logic [10:0] reg_height;
  logic [7:0]  reg_gain_min;
  logic [7:0]  reg_gain_max;
  logic        reg_commit;
  logic        event_frame_done;
  logic        event_frame_error;
  logic        event_line_error;
  logic        event_loaded;
  logic [10:0] width;
  logic [10:0] height;
  logic [7:0]  gain_min;
  logic [7:0]  gain_max;
  logic        frame_start;
  logic        frame_error;
  logic        line_error;
  logic        frame_done;
  logic [3:0]  input_count;
  logic        input_push;
  logic        input_pop;
  logic [27:0] head;
  logic        advance;
  logic        running;
  logic        warming;
  logic [10:0] tick;
  logic [10:0] lead_tick;
  logic        row_end;
  logic        lead_row_end;
  logic [2:0]  output_count;
  logic        output_last;
  logic        pixel_valid;
  logic [17:0] pixel;
  logic [10:0] width_1;
  logic [10:0] width_2;
  plan_t       plan_next;
  plan_t       lead_plan_next;
  plan_t       plan;
  plan_t       lead_plan;
  logic        level0_clk;
  logic        level1_clk;
  logic        level2_clk;
  logic        weight_clk;
  logic        chroma_clk;
  logic        store_clk;

  // Scan ports stay idle until the flow stitches the chains
  assign scan_out = 8'd0;

  // Resets
  ife_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ife_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // Registers and shadows
  ife_regs #(
    .LEVELS    (LEVELS),
    .ROW_DELAY (DELAY)
  ) u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .reg_width         (reg_width),
    .reg_height        (reg_height),
    .reg_gain_min      (reg_gain_min),
    .reg_gain_max      (reg_gain_max),
    .reg_commit        (reg_commit),
    .event_frame_done  (event_frame_done),
    .event_frame_error (event_frame_error),
    .event_loaded      (event_loaded),
    .event_line_error  (event_line_error)
  );

  ife_shadow u_shadow (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .reg_width         (reg_width),
    .reg_height        (reg_height),
    .reg_gain_min      (reg_gain_min),
    .reg_gain_max      (reg_gain_max),
    .reg_commit        (reg_commit),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .frame_error       (frame_error),
    .line_error        (line_error),
    .shadow_width      (width),
    .shadow_height     (height),
    .shadow_gain_min   (gain_min),
    .shadow_gain_max   (gain_max),
    .event_frame_done  (event_frame_done),
    .event_frame_error (event_frame_error),
    .event_loaded      (event_loaded),
    .event_line_error  (event_line_error)
  );

  assign width_1 = width >> 1;
  assign width_2 = width >> 2;

  // Video input and tick sequencer
  ife_axis_in u_axis_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .width         (width),
    .height        (height),
    .frame_done    (frame_done),
    .input_pop     (input_pop),
    .frame_start   (frame_start),
    .frame_error   (frame_error),
    .line_error    (line_error),
    .input_count   (input_count),
    .input_push    (input_push),
    .head          (head)
  );

  ife_sequencer #(.LEVELS(LEVELS)) u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .width        (width),
    .height       (height),
    .frame_start  (frame_start),
    .input_count  (input_count),
    .input_push   (input_push),
    .output_count (output_count),
    .output_pixel (pixel_valid),
    .output_last  (output_last),
    .advance      (advance),
    .running      (running),
    .warming      (warming),
    .tick         (tick),
    .lead_tick    (lead_tick),
    .row_end      (row_end),
    .lead_row_end (lead_row_end),
    .input_pop    (input_pop),
    .frame_done   (frame_done)
  );

  // Row plans for the stages and, a lead ahead, for the store readers
  ife_plan #(
    .LEVELS    (LEVELS),
    .FIRST_ROW (0)
  ) u_plan (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (~running | warming),
    .step   (advance & (tick == 11'd0)),
    .height (height),
    .plan   (plan_next)
  );

  ife_plan #(
    .LEVELS    (LEVELS),
    .FIRST_ROW (1)
  ) u_lead_plan (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (~running | warming),
    .step   (advance & (lead_tick == 11'd0)),
    .height (height),
    .plan   (lead_plan_next)
  );

  // Swap plans at each row boundary
  // Row 0 has no stored rows to read, so the lead plan starts empty.
  always_ff @(posedge core_clk) begin
    if (~running | warming | (advance & row_end)) begin
      plan <= plan_next;
    end
    if (~running | warming) begin
      lead_plan <= '0;
    end else if (advance & lead_row_end) begin
      lead_plan <= lead_plan_next;
    end
  end

  // Clock gates, one for each datapath group
  ife_clock_gate u_gate_level0 (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(level0_clk));
  ife_clock_gate u_gate_level1 (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(level1_clk));
  ife_clock_gate u_gate_level2 (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(level2_clk));
  ife_clock_gate u_gate_weight (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(weight_clk));
  ife_clock_gate u_gate_chroma (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(chroma_clk));
  ife_clock_gate u_gate_store  (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(store_clk));

  // Store ports of the datapath
  logic [4:1][19:0] win_read_pixel;
  logic [17:0]      yc_read_pixel;
  logic [7:0]       w0_pixel;
  logic [4:1][7:0]  w0_read_pixel;
  logic [7:0]       w0_band_pixel;
  logic [11:0]      b0_pixel;
  logic [11:0]      b0_read_pixel;
  logic [13:0]      r1_pixel;
  logic [2:0][13:0] r1_read_pixel;
  logic [23:0]      g2_pixel;
  logic [2:0][23:0] g2_read_pixel;
  logic [23:0]      g2_top_pixel;
  logic [23:0]      g1_pixel;
  logic [4:1][23:0] g1_read_pixel;
  logic [23:0]      g1_band_pixel;
  logic [9:0]       wg1_pixel;
  logic [4:1][9:0]  wg1_read_pixel;
  logic [9:0]       wg1_band_pixel;
  logic [11:0]      r2_pixel;
  logic [2:0][11:0] r2_read_pixel;
  logic [12:0]      b1_pixel;
  logic [12:0]      b1_read_pixel;

  ife_linestore #(.LEVELS(LEVELS)) u_linestore (
    .clk            (core_clk),
    .store_clk      (store_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .tick           (tick),
    .lead_tick      (lead_tick),
    .width          (width),
    .plan           (plan),
    .lead_plan      (lead_plan),
    .win_pixel      (head[19:0]),
    .win_read_pixel (win_read_pixel),
    .yc_pixel       ({head[27:20], head[9:0]}),
    .yc_read_pixel  (yc_read_pixel),
    .w0_pixel       (w0_pixel),
    .w0_read_pixel  (w0_read_pixel),
    .w0_band_pixel  (w0_band_pixel),
    .b0_pixel       (b0_pixel),
    .b0_read_pixel  (b0_read_pixel),
    .r1_pixel       (r1_pixel),
    .r1_read_pixel  (r1_read_pixel),
    .g2_pixel       (g2_pixel),
    .g2_read_pixel  (g2_read_pixel),
    .g2_top_pixel   (g2_top_pixel),
    .g1_pixel       (g1_pixel),
    .g1_read_pixel  (g1_read_pixel),
    .g1_band_pixel  (g1_band_pixel),
    .wg1_pixel      (wg1_pixel),
    .wg1_read_pixel (wg1_read_pixel),
    .wg1_band_pixel (wg1_band_pixel),
    .r2_pixel       (r2_pixel),
    .r2_read_pixel  (r2_read_pixel),
    .b1_pixel       (b1_pixel),
    .b1_read_pixel  (b1_read_pixel)
  );

  // Level 0 window
  stage_t           window;
  logic [4:0][19:0] window_source;
  logic [4:0][19:0] window_row;

  always_ff @(posedge level0_clk) begin
    if (tick == 11'd0) begin
      window <= plan.window;
    end
  end

  assign window_source = {win_read_pixel, head[19:0]};

  // Select the mirrored rows, row y - d in slot d
  always_ff @(posedge level0_clk) begin
    for (int d = 0; d < 5; d++) begin
      window_row[d] <= window_source[(tick == 11'd0) ? plan.window.select[d] : window.select[d]];
    end
  end

  // Level 1 Gaussian
  logic [4:0][9:0] window_luma;
  logic [4:0][9:0] window_nir;
  logic [11:0]     g1_luma;
  logic [11:0]     g1_nir;

  for (genvar d = 0; d < 5; d++) begin : g_window_planes
    assign window_luma[d] = window_row[d][9:0];
    assign window_nir[d]  = window_row[d][19:10];
  end

  ife_reduce #(.IN_BITS(10), .OUT_BITS(12), .SHIFT(6), .RATE(1)) u_reduce_g1_luma (
    .clk         (level0_clk),
    .rst_n       (core_reset_n),
    .start       (tick == 11'd1),
    .width       (width),
    .rows        (window_luma),
    .value       (g1_luma)
  );

  ife_reduce #(.IN_BITS(10), .OUT_BITS(12), .SHIFT(6), .RATE(1)) u_reduce_g1_nir (
    .clk         (level0_clk),
    .rst_n       (core_reset_n),
    .start       (tick == 11'd1),
    .width       (width),
    .rows        (window_nir),
    .value       (g1_nir)
  );

  assign g1_pixel = {g1_nir, g1_luma};

  // Level 0 weight
  ife_weight u_weight (
    .clk    (weight_clk),
    .rst_n  (core_reset_n),
    .start  (tick == 11'd1),
    .width  (width),
    .above  ({window_nir[2], window_luma[2]}),
    .level  ({window_nir[1], window_luma[1]}),
    .below  ({window_nir[0], window_luma[0]}),
    .weight (w0_pixel)
  );

  // Level 1 weight
  stage_t           w0_window;
  logic [4:0][7:0]  w0_source;
  logic [4:0][7:0]  w0_row;
  logic [9:0]       wg1;

  always_ff @(posedge weight_clk) begin
    if (tick == 11'(W0_START)) begin
      w0_window <= plan.w0_window;
    end
  end

  assign w0_source = {w0_read_pixel, w0_pixel};

  always_ff @(posedge weight_clk) begin
    for (int d = 0; d < 5; d++) begin
      w0_row[d] <= w0_source[(tick == 11'(W0_START)) ? plan.w0_window.select[d] : w0_window.select[d]];
    end
  end

  ife_reduce #(.IN_BITS(8), .OUT_BITS(10), .SHIFT(6), .RATE(1)) u_reduce_wg1 (
    .clk         (weight_clk),
    .rst_n       (core_reset_n),
    .start       (tick == 11'(W0_START + 1)),
    .width       (width),
    .rows        (w0_row),
    .value       (wg1)
  );

  assign wg1_pixel = wg1;

  // Level 0 band
  stage_t                  band0;
  logic [4:0][23:0]        g1_source;
  logic [2:0][23:0]        g1_expand_row;
  logic [2:0][11:0]        g1_expand_luma;
  logic [2:0][11:0]        g1_expand_nir;
  logic [11:0]             expanded_luma;
  logic [11:0]             expanded_nir;
  logic signed [12:0]      eg1_luma;
  logic signed [12:0]      eg1_nir;
  logic [13:0][19:0]       g0_delay;
  logic signed [13:0]      l0_luma;
  logic signed [13:0]      l0_nir;
  logic signed [11:0]      b0;

  always_ff @(posedge level0_clk) begin
    if (tick == 11'(G1_START)) begin
      band0 <= plan.band0;
    end
  end

  assign g1_source = {g1_read_pixel, g1_pixel};

  always_ff @(posedge level0_clk) begin
    for (int i = 0; i < 3; i++) begin
      g1_expand_row[i] <= g1_source[(tick == 11'(G1_START)) ? plan.band0.select[i] : band0.select[i]];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_band0_planes
    assign g1_expand_luma[i] = g1_expand_row[i][11:0];
    assign g1_expand_nir[i]  = g1_expand_row[i][23:12];
  end

  // Expand the level 1 Gaussian as unsigned 12-bit rows
  ife_expand #(.IN_BITS(12), .RATE(1), .SIGNED_ROWS(1'b0)) u_expand_g1_luma (
    .clk   (level0_clk),
    .rst_n (core_reset_n),
    .start (tick == 11'(G1_START + 1)),
    .width (width_1),
    .odd   (band0.odd),
    .rows  (g1_expand_luma),
    .value (expanded_luma)
  );

  ife_expand #(.IN_BITS(12), .RATE(1), .SIGNED_ROWS(1'b0)) u_expand_g1_nir (
    .clk   (level0_clk),
    .rst_n (core_reset_n),
    .start (tick == 11'(G1_START + 1)),
    .width (width_1),
    .odd   (band0.odd),
    .rows  (g1_expand_nir),
    .value (expanded_nir)
  );

  assign eg1_luma = {1'b0, expanded_luma};
  assign eg1_nir  = {1'b0, expanded_nir};

  // Delay row y - 4 of the window to meet its expanded Gaussian
  always_ff @(posedge level0_clk) begin
    g0_delay <= {g0_delay[12:0], window_row[4]};
  end

  always_ff @(posedge level0_clk) begin
    l0_luma <= (14'(g0_delay[12][9:0]) << 2) - 14'(eg1_luma);
    l0_nir  <= (14'(g0_delay[12][19:10]) << 2) - 14'(eg1_nir);
  end

  ife_blend #(.WEIGHT_BITS(8), .SCALE(8), .SHIFT(9), .OUT_BITS(12)) u_blend_b0 (
    .clk     (level0_clk),
    .band_y  (l0_luma),
    .band_n  (l0_nir),
    .weight  (w0_band_pixel),
    .blended (b0)
  );

  assign b0_pixel = b0;

  // Level 1 and level 2
  logic signed [13:0] r1;

  if (LEVELS == 3) begin : g_three_levels
    stage_t                  g2_reduce;
    logic [4:0][23:0]        g2_window_row;
    logic [4:0][11:0]        g2_window_luma;
    logic [4:0][11:0]        g2_window_nir;
    logic [11:0]             g2_luma;
    logic [11:0]             g2_nir;
    stage_t                  wg1_window;
    logic [4:0][9:0]         wg1_source;
    logic [4:0][9:0]         wg1_row;
    logic [9:0]              wg2;
    logic signed [11:0]      r2;
    stage_t                  band1;
    logic [2:0][23:0]        g2_source;
    logic [2:0][23:0]        g2_expand_row;
    logic signed [2:0][12:0] g2_expand_luma;
    logic signed [2:0][12:0] g2_expand_nir;
    logic signed [12:0]      eg2_luma;
    logic signed [12:0]      eg2_nir;
    logic signed [13:0]      l1_luma;
    logic signed [13:0]      l1_nir;
    logic signed [12:0]      b1;
    stage_t                  level1;
    logic [2:0][11:0]        r2_source;
    logic [2:0][11:0]        r2_expand_row;
    logic signed [2:0][12:0] r2_expand;
    logic signed [12:0]      er2;

    // Level 2 Gaussian
    always_ff @(posedge level1_clk) begin
      if (tick == 11'(G1_START)) begin
        g2_reduce <= plan.g2_reduce;
      end
    end

    always_ff @(posedge level1_clk) begin
      for (int d = 0; d < 5; d++) begin
        g2_window_row[d] <= g1_source[(tick == 11'(G1_START)) ? plan.g2_reduce.select[d] : g2_reduce.select[d]];
      end
    end

    for (genvar d = 0; d < 5; d++) begin : g_g2_planes
      assign g2_window_luma[d] = g2_window_row[d][11:0];
      assign g2_window_nir[d]  = g2_window_row[d][23:12];
    end

    ife_reduce #(.IN_BITS(12), .OUT_BITS(12), .SHIFT(8), .RATE(2)) u_reduce_g2_luma (
      .clk         (level1_clk),
      .rst_n       (core_reset_n),
      .start       (tick == 11'(G1_START + 1)),
      .width       (width_1),
      .rows        (g2_window_luma),
      .value       (g2_luma)
    );

    ife_reduce #(.IN_BITS(12), .OUT_BITS(12), .SHIFT(8), .RATE(2)) u_reduce_g2_nir (
      .clk         (level1_clk),
      .rst_n       (core_reset_n),
      .start       (tick == 11'(G1_START + 1)),
      .width       (width_1),
      .rows        (g2_window_nir),
      .value       (g2_nir)
    );

    assign g2_pixel = {g2_nir, g2_luma};

    // Level 2 weight
    always_ff @(posedge level1_clk) begin
      if (tick == 11'(WG1_START)) begin
        wg1_window <= plan.wg1_window;
      end
    end

    assign wg1_source = {wg1_read_pixel, wg1};

    always_ff @(posedge level1_clk) begin
      for (int d = 0; d < 5; d++) begin
        wg1_row[d] <= wg1_source[(tick == 11'(WG1_START)) ? plan.wg1_window.select[d] : wg1_window.select[d]];
      end
    end

    ife_reduce #(.IN_BITS(10), .OUT_BITS(10), .SHIFT(8), .RATE(2)) u_reduce_wg2 (
      .clk         (level1_clk),
      .rst_n       (core_reset_n),
      .start       (tick == 11'(WG1_START + 1)),
      .width       (width_1),
      .rows        (wg1_row),
      .value       (wg2)
    );

    // Level 2 blend, the top of the pyramid
    ife_blend #(.WEIGHT_BITS(10), .SCALE(10), .SHIFT(10), .OUT_BITS(12)) u_blend_b2 (
      .clk     (level2_clk),
      .band_y  ({2'b00, g2_top_pixel[11:0]}),
      .band_n  ({2'b00, g2_top_pixel[23:12]}),
      .weight  (wg2),
      .blended (r2)
    );

    assign r2_pixel = r2;

    // Level 1 band
    always_ff @(posedge level1_clk) begin
      if (tick == 11'(G2_START)) begin
        band1 <= plan.band1;
      end
    end

    assign g2_source[0] = ((tick == 11'(G2_START)) ? plan.band1.live : band1.live) ? g2_pixel : g2_read_pixel[0];
    assign g2_source[1] = g2_read_pixel[1];
    assign g2_source[2] = g2_read_pixel[2];

    always_ff @(posedge level1_clk) begin
      for (int i = 0; i < 3; i++) begin
        g2_expand_row[i] <= g2_source[(tick == 11'(G2_START)) ? plan.band1.select[i][1:0] : band1.select[i][1:0]];
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_band1_planes
      assign g2_expand_luma[i] = {1'b0, g2_expand_row[i][11:0]};
      assign g2_expand_nir[i]  = {1'b0, g2_expand_row[i][23:12]};
    end

    ife_expand #(.IN_BITS(13), .RATE(2)) u_expand_g2_luma (
      .clk   (level1_clk),
      .rst_n (core_reset_n),
      .start (tick == 11'(G2_START + 1)),
      .width (width_2),
      .odd   (band1.odd),
      .rows  (g2_expand_luma),
      .value (eg2_luma)
    );

    ife_expand #(.IN_BITS(13), .RATE(2)) u_expand_g2_nir (
      .clk   (level1_clk),
      .rst_n (core_reset_n),
      .start (tick == 11'(G2_START + 1)),
      .width (width_2),
      .odd   (band1.odd),
      .rows  (g2_expand_nir),
      .value (eg2_nir)
    );

    always_ff @(posedge level1_clk) begin
      l1_luma <= 14'(g1_band_pixel[11:0]) - 14'(eg2_luma);
      l1_nir  <= 14'(g1_band_pixel[23:12]) - 14'(eg2_nir);
    end

    ife_blend #(.WEIGHT_BITS(10), .SCALE(10), .SHIFT(10), .OUT_BITS(13)) u_blend_b1 (
      .clk     (level1_clk),
      .band_y  (l1_luma),
      .band_n  (l1_nir),
      .weight  (wg1_band_pixel),
      .blended (b1)
    );

    assign b1_pixel = b1;

    // Level 1 reconstruction
    always_ff @(posedge level1_clk) begin
      if (tick == 11'(R2_START)) begin
        level1 <= plan.level1;
      end
    end

    assign r2_source[0] = ((tick == 11'(R2_START)) ? plan.level1.live : level1.live) ? r2 : r2_read_pixel[0];
    assign r2_source[1] = r2_read_pixel[1];
    assign r2_source[2] = r2_read_pixel[2];

    always_ff @(posedge level1_clk) begin
      for (int i = 0; i < 3; i++) begin
        r2_expand_row[i] <= r2_source[(tick == 11'(R2_START)) ? plan.level1.select[i][1:0] : level1.select[i][1:0]];
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_level1_planes
      assign r2_expand[i] = {1'b0, r2_expand_row[i]};
    end

    ife_expand #(.IN_BITS(13), .RATE(2)) u_expand_r2 (
      .clk   (level1_clk),
      .rst_n (core_reset_n),
      .start (tick == 11'(R2_START + 1)),
      .width (width_2),
      .odd   (level1.odd),
      .rows  (r2_expand),
      .value (er2)
    );

    ife_reconstruct #(.FINAL(1'b0)) u_reconstruct_r1 (
      .clk      (level1_clk),
      .band     (14'($signed(b1_read_pixel))),
      .expanded (14'(er2)),
      .value    (r1)
    );
  end else begin : g_two_levels
    logic signed [11:0] top;

    // Level 1 blend, the top of the pyramid
    // Both bands are 12-bit Gaussians here, so their difference fits 13 bits
    ife_blend #(.WEIGHT_BITS(10), .SCALE(10), .SHIFT(10), .OUT_BITS(12), .DIFF_BITS(13)) u_blend_b1 (
      .clk     (level1_clk),
      .band_y  ({2'b00, g1_band_pixel[11:0]}),
      .band_n  ({2'b00, g1_band_pixel[23:12]}),
      .weight  (wg1),
      .blended (top)
    );

    assign r1 = {2'b00, top};
    assign g2_pixel = '0;
    assign r2_pixel = '0;
    assign b1_pixel = '0;
  end

  assign r1_pixel = r1;

  // Output rows
  // Level 1 is an unsigned 12-bit Gaussian blend when it is the top level.
  localparam int R1_BITS = (LEVELS == 3) ? 14 : 12;

  stage_t                  output_row;
  logic [2:0][13:0]        r1_source;
  logic [2:0][R1_BITS-1:0] r1_expand_row;
  logic [R1_BITS-1:0]      expanded_r1;
  logic signed [13:0]      er1;
  logic signed [13:0]      fused;

  always_ff @(posedge level0_clk) begin
    if (tick == 11'(R1_START)) begin
      output_row <= plan.output_row;
    end
  end

  assign r1_source[0] = ((tick == 11'(R1_START)) ? plan.output_row.live : output_row.live) ? r1 : r1_read_pixel[0];
  assign r1_source[1] = r1_read_pixel[1];
  assign r1_source[2] = r1_read_pixel[2];

  // Select one of three rows with the two low bits
  always_ff @(posedge level0_clk) begin
    for (int i = 0; i < 3; i++) begin
      r1_expand_row[i] <= R1_BITS'(r1_source[(tick == 11'(R1_START)) ? plan.output_row.select[i][1:0] : output_row.select[i][1:0]]);
    end
  end

  ife_expand #(.IN_BITS(R1_BITS), .RATE(1), .SIGNED_ROWS(LEVELS == 3)) u_expand_r1 (
    .clk   (level0_clk),
    .rst_n (core_reset_n),
    .start (tick == 11'(R1_START + 1)),
    .width (width_1),
    .odd   (output_row.odd),
    .rows  (r1_expand_row),
    .value (expanded_r1)
  );

  assign er1 = 14'(expanded_r1);

  ife_reconstruct #(.FINAL(1'b1)) u_reconstruct_f (
    .clk      (level0_clk),
    .band     (14'($signed(b0_read_pixel))),
    .expanded (er1),
    .value    (fused)
  );

  // Chroma and video output
  ife_chroma u_chroma (
    .clk         (chroma_clk),
    .rst_n       (core_reset_n),
    .start       ((tick == 11'(F_START)) & output_row.valid),
    .last        (width - 11'd1),
    .fused       (fused[9:0]),
    .luma        (yc_read_pixel[9:0]),
    .chroma      (yc_read_pixel[17:10]),
    .gain_min    (gain_min),
    .gain_max    (gain_max),
    .pixel_valid (pixel_valid),
    .pixel       (pixel)
  );

  ife_axis_out u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .advance       (advance),
    .running       (running),
    .width         (width),
    .height        (height),
    .pixel_valid   (pixel_valid),
    .pixel         (pixel),
    .output_count  (output_count),
    .output_last   (output_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
