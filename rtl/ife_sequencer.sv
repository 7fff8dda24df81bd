// Tick sequencer

module ife_sequencer #(
  parameter int LEVELS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic        frame_start,
  input  logic [3:0]  input_count,
  input  logic        input_push,
  input  logic [2:0]  output_count,
  input  logic        output_pixel,
  input  logic        output_last,
  output logic        advance,
  output logic        running,
  output logic        warming,
  output logic [10:0] tick,
  output logic [10:0] lead_tick,
  output logic        row_end,
  output logic        lead_row_end,
  output logic        input_pop,
  output logic        frame_done
);

  localparam int OUTPUT_DEPTH = 4;

  logic [10:0] row;
  logic [1:0]  warm_count;
  logic [10:0] row_last;
  logic        needs_now;
  logic [10:0] next_tick;
  logic [10:0] next_row;
  logic        needs_next;
  logic [3:0]  input_next;
  logic [3:0]  output_next;
  logic        done_now;
  logic        advance_next;

  // Row length W + 64 ticks
  assign row_last     = width + 11'd63;
  assign row_end      = (tick == row_last);
  assign lead_row_end = (lead_tick == row_last);

  // Pop the input for ticks inside the frame
  assign needs_now = (tick < width) & (row < height);
  assign input_pop = advance & needs_now;

  // Look one tick ahead
  assign next_tick  = advance ? (row_end ? 11'd0 : tick + 11'd1) : tick;
  assign next_row   = (advance & row_end) ? row + 11'd1 : row;
  assign needs_next = (next_tick < width) & (next_row < height);
  assign input_next = 4'(input_count) + 4'(input_push) - 4'(input_pop);
  assign output_next = 4'(output_count) + 4'(advance & output_pixel) + 4'd1;
  assign done_now   = advance & output_pixel & output_last;

  // Advance only when the input holds the pixel and the output has room
  assign advance_next = running & ~warming & ~done_now
                      & (~needs_next | (input_next != 4'd0))
                      & (output_next <= 4'(OUTPUT_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      running    <= 1'b0;
      warming    <= 1'b0;
      warm_count <= 2'd0;
      tick       <= 11'd0;
      lead_tick  <= 11'(ife_pkg::LEAD);
      row        <= 11'd0;
      frame_done <= 1'b0;
    end else begin
      advance    <= advance_next;
      frame_done <= done_now;
      if (frame_start & ~running) begin
        running    <= 1'b1;
        warming    <= 1'b1;
        warm_count <= 2'd0;
      end else if (warming) begin
        warm_count <= warm_count + 2'd1;
        warming    <= (warm_count != 2'd2);
      end
      if (done_now) begin
        running   <= 1'b0;
        tick      <= 11'd0;
        lead_tick <= 11'(ife_pkg::LEAD);
        row       <= 11'd0;
      end else if (advance) begin
        tick      <= next_tick;
        row       <= next_row;
        lead_tick <= lead_row_end ? 11'd0 : lead_tick + 11'd1;
      end
    end
  end

endmodule
