// Shadow registers and events

module ife_shadow (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [10:0] reg_width,
  input  logic [10:0] reg_height,
  input  logic [7:0]  reg_gain_min,
  input  logic [7:0]  reg_gain_max,
  input  logic        reg_commit,
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        frame_error,
  input  logic        line_error,

  output logic [10:0] shadow_width,
  output logic [10:0] shadow_height,
  output logic [7:0]  shadow_gain_min,
  output logic [7:0]  shadow_gain_max,
  output logic        event_frame_done,
  output logic        event_frame_error,
  output logic        event_line_error,
  output logic        event_loaded
);

  logic core_data_rst_n;

  // Reset the crossing flops on a clock edge
  // The synchronized reset falls asynchronously, so this copy makes every
  // synchronously reset bit see it on the same core_clk edge.
  always_ff @(posedge core_clk) begin
    core_data_rst_n <= core_rst_n;
  end

  // Reset values, the same as the registers
  localparam logic [10:0] WIDTH_RESET    = 11'd1280;
  localparam logic [10:0] HEIGHT_RESET   = 11'd800;
  localparam logic [7:0]  GAIN_MIN_RESET = 8'h20;
  localparam logic [7:0]  GAIN_MAX_RESET = 8'h80;

  logic       first_frame;
  logic       load;
  logic       shadow_clk;
  logic [3:0] event_in;
  logic [3:0] event_start;
  logic [3:0] pulse;
  logic [3:0] pulse_first;

  // Load at a start of frame
  assign load = frame_start & (reg_commit | first_frame);

  always_ff @(posedge core_clk) begin
    if (!core_data_rst_n) begin
      first_frame <= 1'b1;
    end else if (frame_start) begin
      first_frame <= 1'b0;
    end
  end

  // Shadow copies on a gated clock
  // The enable includes the reset because these flops reset synchronously.
  ife_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (load | ~core_data_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_data_rst_n) begin
      shadow_width    <= WIDTH_RESET;
      shadow_height   <= HEIGHT_RESET;
      shadow_gain_min <= GAIN_MIN_RESET;
      shadow_gain_max <= GAIN_MAX_RESET;
    end else begin
      shadow_width    <= reg_width;
      shadow_height   <= reg_height;
      shadow_gain_min <= reg_gain_min;
      shadow_gain_max <= reg_gain_max;
    end
  end

  // Stretch events to two cycles
  // An event while its own pulse is high merges into that pulse, so every
  // pulse is exactly two cycles long and meets exactly one cfg_clk edge.
  assign event_in    = {line_error, load, frame_error, frame_done};
  assign event_start = event_in & ~pulse;

  always_ff @(posedge core_clk) begin
    if (!core_data_rst_n) begin
      pulse       <= 4'b0000;
      pulse_first <= 4'b0000;
    end else begin
      pulse       <= event_start | pulse_first;
      pulse_first <= event_start;
    end
  end

  assign event_frame_done  = pulse[0];
  assign event_frame_error = pulse[1];
  assign event_loaded      = pulse[2];
  assign event_line_error  = pulse[3];

endmodule
