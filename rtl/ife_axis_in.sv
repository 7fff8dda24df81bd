// Video input

module ife_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic        frame_done,
  input  logic        input_pop,
  output logic        frame_start,
  output logic        frame_error,
  output logic        line_error,
  output logic [3:0]  input_count,
  output logic        input_push,
  output logic [27:0] head
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    FRAME = 2'd1,
    FLUSH = 2'd2
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              valid_port;
  logic [27:0]       data_port;
  logic              user_port;
  logic              last_port;
  logic              ready_port;
  logic              beat;
  logic [10:0]       column;
  logic [10:0]       row;
  logic [10:0]       column_next;
  logic [10:0]       row_next;
  logic              last_beat;
  logic              error_now;
  logic              line_error_now;
  logic [DEPTH-1:0][27:0] storage;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [3:0]        count_next;
  logic              taken;
  logic              space;
  logic              final_next;
  logic              ready_next;

  // Register the port
  always_ff @(posedge clk) begin
    data_port <= s_axis_tdata[27:0];
    user_port <= s_axis_tuser;
    last_port <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      ready_port <= 1'b0;
    end else begin
      valid_port <= s_axis_tvalid;
      ready_port <= s_axis_tready;
    end
  end

  assign beat = valid_port & ready_port;

  // Follow the frame and check each beat
  assign last_beat = (row == height - 11'd1) & (column == width - 11'd1);

  always_comb begin
    state_next  = state;
    input_push  = 1'b0;
    frame_start = 1'b0;
    error_now   = 1'b0;
    line_error_now = 1'b0;
    column_next = column;
    row_next    = row;
    case (state)
      WAIT: begin
        if (beat) begin
          if (user_port) begin
            frame_start = 1'b1;
            input_push  = 1'b1;
            error_now   = last_port;
            line_error_now = last_port;
            column_next = 11'd1;
            row_next    = 11'd0;
            state_next  = FRAME;
          end else begin
            error_now = 1'b1;
          end
        end
      end
      FRAME: begin
        if (beat) begin
          input_push  = 1'b1;
          error_now   = user_port | (last_port != (column == width - 11'd1));
          line_error_now = last_port != (column == width - 11'd1);
          column_next = (column == width - 11'd1) ? 11'd0 : column + 11'd1;
          row_next    = (column == width - 11'd1) ? row + 11'd1 : row;
          if (last_beat) begin
            state_next = FLUSH;
          end
        end
      end
      default: begin
        if (frame_done) begin
          state_next = WAIT;
        end
      end
    endcase
  end

  // Keep room for every beat that may still be in flight
  // Eight entries cover the start of a frame, where the first beats arrive
  // while the sequencer is still warming up. The ready stands for a beat in
  // flight here, which can lower it only when seven beats wait, so only while
  // the engine is stalled or at the end of a row.
  assign count_next = 4'(input_count) + 4'(input_push) - 4'(input_pop);
  assign space      = (count_next + 4'(s_axis_tready) + 4'd1) <= 4'(DEPTH);
  assign final_next = (row_next == height - 11'd1) & (column_next == width - 11'd1);

  // Take no beat after the frame's last one
  // The port is registered, so a beat taken on this edge is counted on the
  // next one. The handshake, not the ready alone, tells that the last beat is
  // taken, so that the ready stays high through idle cycles before it.
  assign taken = s_axis_tvalid & s_axis_tready;

  always_comb begin
    case (state_next)
      WAIT:    ready_next = 1'b1;
      FRAME:   ready_next = space & ~(final_next & taken);
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= WAIT;
      s_axis_tready <= 1'b0;
      frame_error   <= 1'b0;
      line_error    <= 1'b0;
      column        <= 11'd0;
      row           <= 11'd0;
      input_count   <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      state         <= state_next;
      s_axis_tready <= ready_next;
      frame_error   <= error_now;
      line_error    <= line_error_now;
      column        <= column_next;
      row           <= row_next;
      input_count   <= count_next;
      if (input_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (input_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Pixel buffer
  always_ff @(posedge clk) begin
    if (input_push) begin
      storage[write_pointer] <= data_port;
    end
  end

  assign head = storage[read_pointer];

endmodule
