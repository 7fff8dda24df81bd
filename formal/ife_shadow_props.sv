// Shadow register properties

module ife_shadow_props (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic [10:0] reg_width,
  input logic [10:0] reg_height,
  input logic [7:0]  reg_gain_min,
  input logic [7:0]  reg_gain_max,
  input logic        reg_commit,
  input logic        frame_start,
  input logic        frame_done,
  input logic        frame_error,
  input logic        line_error
);

  logic [10:0] shadow_width;
  logic [10:0] shadow_height;
  logic [7:0]  shadow_gain_min;
  logic [7:0]  shadow_gain_max;
  logic        event_frame_done;
  logic        event_frame_error;
  logic        event_loaded;
  logic        event_line_error;

  ife_shadow u_shadow (.*);

  // Model the shadows' reset copy
  logic data_rst_n = 1'b0;

  always @(posedge core_clk) begin
    data_rst_n <= core_rst_n;
  end

  logic [3:0] steps = 4'd0;
  logic       clock_last = 1'b0;
  logic       clock_rose;
  logic       shadow_stable;
  logic [37:0] shadow_last;
  logic [3:0] events;
  logic [3:0] events_before;
  logic [3:0] events_before_that;
  logic [1:0] edges_out_of_reset = 2'd0;
  logic       first_frame = 1'b1;
  logic       load_due;

  always @($global_clock) begin
    clock_last  <= core_clk;
    shadow_last <= {shadow_width, shadow_height, shadow_gain_min, shadow_gain_max};
    if (steps != 4'hF) begin
      steps <= steps + 4'd1;
    end
  end

  // Functional mode, reset over the first two edges
  always @($global_clock) begin
    assume (!scan_en);
    if (steps != 4'd0) begin
      assume (core_clk != clock_last);
    end
    if (steps < 4'd6) begin
      assume (!core_rst_n);
    end
  end

  // Record the events after the last three edges
  assign events = {event_line_error, event_loaded, event_frame_error, event_frame_done};

  always @(posedge core_clk) begin
    events_before      <= events;
    events_before_that <= events_before;
    if (!data_rst_n) begin
      edges_out_of_reset <= 2'd0;
    end else if (edges_out_of_reset != 2'd3) begin
      edges_out_of_reset <= edges_out_of_reset + 2'd1;
    end
  end

  // Expect a load on a commit or on the first frame after a reset
  always @(posedge core_clk) begin
    if (!data_rst_n) begin
      first_frame <= 1'b1;
    end else if (frame_start) begin
      first_frame <= 1'b0;
    end
  end

  assign load_due = frame_start && (reg_commit || first_frame) && data_rst_n;

  assign clock_rose    = core_clk && !clock_last;
  assign shadow_stable = shadow_last == {shadow_width, shadow_height, shadow_gain_min, shadow_gain_max};

  always @($global_clock) begin
    if (steps != 4'd0) begin

      // Change only on the edge that ends a start-of-frame cycle
      if (!(clock_rose && ($past(load_due) || !$past(data_rst_n)))) begin
        assert (shadow_stable);
      end

      // Load the register values
      if (clock_rose && $past(load_due)) begin
        assert (shadow_width == $past(reg_width));
        assert (shadow_height == $past(reg_height));
        assert (shadow_gain_min == $past(reg_gain_min));
        assert (shadow_gain_max == $past(reg_gain_max));
      end

      // Signal every load, merged or not
      if (clock_rose && $past(load_due)) begin
        assert (event_loaded || $past(event_loaded));
      end

      // Keep every event pulse exactly two cycles long
      if (edges_out_of_reset == 2'd3 && data_rst_n) begin
        assert ((~events_before_that & events_before & ~events) == 4'b0000);
        assert ((events_before_that & events_before & events) == 4'b0000);
      end

      // Reach a load and merged events
      cover (clock_rose && $past(load_due) && !$past(first_frame) && !shadow_stable);
      cover (edges_out_of_reset == 2'd3 && events_before[0] && events[0] && $past(frame_done));
    end
  end

endmodule
