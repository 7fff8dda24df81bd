// Weight port environment

module ife_linestore_props #(
  parameter int LEVELS   = 2,
  parameter bit UNPAIRED = 1'b0
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [10:0]  width,
  input logic [10:0]  height,
  input logic         frame_start,
  input logic [3:0]   input_count,
  input logic         input_push,
  input logic [2:0]   output_count,
  input logic         output_pixel,
  input logic         output_last,
  input ife_pkg::plan_t plan,
  input ife_pkg::plan_t lead_plan
);

  import ife_pkg::*;

  logic        core_reset_n;
  logic        advance;
  logic        running;
  logic        warming;
  logic [10:0] tick;
  logic [10:0] lead_tick;
  logic        row_end;
  logic        lead_row_end;
  logic        input_pop;
  logic        frame_done;
  logic        store_clk;

  // Reset and tick sequencer as in ife_top
  ife_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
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
    .output_pixel (output_pixel),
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

  // Take the weight rows of the lead plan as the plan proof pairs them
  // UNPAIRED drops the pairing of readers 2 and 3 to show that the check can fail.
  always_comb begin
    assume (lead_plan.w0_read[1].valid == lead_plan.w0_read[2].valid);
    assume (!lead_plan.w0_read[3].valid || lead_plan.w0_read[1].valid);
    if (!UNPAIRED) begin
      assume (lead_plan.w0_read[3].valid == lead_plan.w0_read[4].valid);
    end
  end

  // Leave out stalls
  // Every store flop runs on the clock that advance gates, and the port masks
  // its request with advance, so a stall only pauses the weight port. The
  // store clock is therefore the core clock, and the sequencer never stalls.
  assign store_clk = core_clk;

  // Line stores with the data left at zero
  ife_linestore #(.LEVELS(LEVELS)) u_linestore (
    .clk            (core_clk),
    .store_clk      (store_clk),
    .rst_n          (core_reset_n),
    .test_mode      (1'b0),
    .advance        (advance),
    .tick           (tick),
    .lead_tick      (lead_tick),
    .width          (width),
    .plan           (plan),
    .lead_plan      (lead_plan),
    .win_pixel      ('0),
    .win_read_pixel (),
    .yc_pixel       ('0),
    .yc_read_pixel  (),
    .w0_pixel       ('0),
    .w0_read_pixel  (),
    .w0_band_pixel  (),
    .b0_pixel       ('0),
    .b0_read_pixel  (),
    .r1_pixel       ('0),
    .r1_read_pixel  (),
    .g2_pixel       ('0),
    .g2_read_pixel  (),
    .g2_top_pixel   (),
    .g1_pixel       ('0),
    .g1_read_pixel  (),
    .g1_band_pixel  (),
    .wg1_pixel      ('0),
    .wg1_read_pixel (),
    .wg1_band_pixel (),
    .r2_pixel       ('0),
    .r2_read_pixel  (),
    .b1_pixel       ('0),
    .b1_read_pixel  ()
  );

  // Check the weight port
  bind u_linestore.u_port_b ife_port_props #(.WRITERS(1), .READERS(5)) u_port_props (.*);

  // Strengthen the induction with the weight readers' own invariants
  // They hold only while readers 2 and 3 are paired, so UNPAIRED leaves them out.
  if (!UNPAIRED) begin : g_lemmas
    ife_weight_read_props u_weight_read_props (
      .advance       (advance),
      .tick          (tick),
      .lead_tick     (lead_tick),
      .width         (width),
      .fetching      ({u_linestore.g_read_w0_4.u_read_w0_4.fetching, u_linestore.g_read_w0_3.u_read_w0_3.fetching,
                       u_linestore.g_read_w0_2.u_read_w0_2.fetching, u_linestore.g_read_w0_1.u_read_w0_1.fetching}),
      .session_valid ({u_linestore.g_read_w0_4.u_read_w0_4.session_valid, u_linestore.g_read_w0_3.u_read_w0_3.session_valid,
                       u_linestore.g_read_w0_2.u_read_w0_2.session_valid, u_linestore.g_read_w0_1.u_read_w0_1.session_valid}),
      .active        ({u_linestore.g_read_w0_4.u_read_w0_4.u_step.active, u_linestore.g_read_w0_3.u_read_w0_3.u_step.active,
                       u_linestore.g_read_w0_2.u_read_w0_2.u_step.active, u_linestore.g_read_w0_1.u_read_w0_1.u_step.active}),
      .lane          ({4'(u_linestore.g_read_w0_4.u_read_w0_4.lane), 4'(u_linestore.g_read_w0_3.u_read_w0_3.lane),
                       4'(u_linestore.g_read_w0_2.u_read_w0_2.lane), 4'(u_linestore.g_read_w0_1.u_read_w0_1.lane)}),
      .column        ({u_linestore.g_read_w0_4.u_read_w0_4.u_step.next_column, u_linestore.g_read_w0_3.u_read_w0_3.u_step.next_column,
                       u_linestore.g_read_w0_2.u_read_w0_2.u_step.next_column, u_linestore.g_read_w0_1.u_read_w0_1.u_step.next_column}),
      .word          ({u_linestore.g_read_w0_4.u_read_w0_4.word, u_linestore.g_read_w0_3.u_read_w0_3.word,
                       u_linestore.g_read_w0_2.u_read_w0_2.word, u_linestore.g_read_w0_1.u_read_w0_1.word}),
      .fetched       ({u_linestore.g_read_w0_4.u_read_w0_4.fetched_pixels, u_linestore.g_read_w0_3.u_read_w0_3.fetched_pixels,
                       u_linestore.g_read_w0_2.u_read_w0_2.fetched_pixels, u_linestore.g_read_w0_1.u_read_w0_1.fetched_pixels}),
      .requested     ({u_linestore.g_read_w0_4.u_read_w0_4.requested, u_linestore.g_read_w0_3.u_read_w0_3.requested,
                       u_linestore.g_read_w0_2.u_read_w0_2.requested, u_linestore.g_read_w0_1.u_read_w0_1.requested}),
      .used          ({u_linestore.g_read_w0_4.u_read_w0_4.used, u_linestore.g_read_w0_3.u_read_w0_3.used,
                       u_linestore.g_read_w0_2.u_read_w0_2.used, u_linestore.g_read_w0_1.u_read_w0_1.used}),
      .writer_want   (u_linestore.g_write_w0.u_write_w0.want),
      .writer_lane   (4'(u_linestore.g_write_w0.u_write_w0.lane)),
      .writer_active (u_linestore.g_write_w0.u_write_w0.u_step.active),
      .writer_column (u_linestore.g_write_w0.u_write_w0.u_step.next_column)
    );
  end

  // Reset over the first two cycles
  logic [1:0]  cycles = 2'd0;
  logic [10:0] held_width;
  logic [10:0] held_height;

  always_ff @(posedge core_clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
    held_width  <= width;
    held_height <= height;
  end

  always_comb begin
    if (cycles < 2'd2) begin
      assume (!core_rst_n);
    end

    // Hold one legal frame size for the whole trace
    assume (width >= 11'd32 && width <= 11'd1280 && width[2:0] == 3'd0);
    assume (height >= 11'd16 && height <= 11'd1024 && height[1:0] == 2'd0);
    if (cycles != 2'd0) begin
      assume (width == held_width && height == held_height);
    end

    // Keep the input full and the output empty, and never end the frame
    // Only a core reset starts the next frame, so every frame starts from
    // reset values.
    assume (input_count >= 4'd2 && input_count <= 4'd7);
    assume (output_count <= 3'd2);
    assume (!output_last);
  end

endmodule
