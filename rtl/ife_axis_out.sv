// Video output

module ife_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        running,
  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic        pixel_valid,
  input  logic [17:0] pixel,
  output logic [2:0]  output_count,
  output logic        output_last,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int DEPTH = 4;

  logic                   push;
  logic                   load;
  logic                   pop;
  logic [10:0]            column;
  logic [10:0]            row;
  logic [DEPTH-1:0][19:0] storage;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [19:0]            entry;

  // Take one pixel a tick from the chroma stage
  assign push = advance & pixel_valid;

  // Mark the frame and line ends as pixels enter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 11'd0;
      row    <= 11'd0;
    end else if (~running) begin
      column <= 11'd0;
      row    <= 11'd0;
    end else if (push) begin
      column <= (column == width - 11'd1) ? 11'd0 : column + 11'd1;
      row    <= (column == width - 11'd1) ? row + 11'd1 : row;
    end
  end

  assign output_last = (column == width - 11'd1) & (row == height - 11'd1);
  assign entry       = {(column == 11'd0) & (row == 11'd0), column == width - 11'd1, pixel};

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= entry;
    end
  end

  // Load the port register when it is empty or taken
  // The port ready drives this enable directly, because a registered copy
  // would arrive one transfer late.
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop  = load & (output_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      output_count  <= 3'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      output_count <= output_count + 3'(push) - 3'(pop);
      if (load) begin
        m_axis_tvalid <= (output_count != 3'd0);
      end
      if (pop) begin
        m_axis_tuser <= storage[read_pointer][19];
        m_axis_tlast <= storage[read_pointer][18];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= {6'd0, storage[read_pointer][17:0]};
    end
  end

endmodule
