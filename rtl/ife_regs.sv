// Register file

module ife_regs #(
  parameter int LEVELS    = 3,
  parameter int ROW_DELAY = 13
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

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

  output logic [10:0] reg_width,
  output logic [10:0] reg_height,
  output logic [7:0]  reg_gain_min,
  output logic [7:0]  reg_gain_max,
  output logic        reg_commit,
  input  logic        event_frame_done,
  input  logic        event_frame_error,
  input  logic        event_loaded,
  input  logic        event_line_error
);

  logic cfg_data_rst_n;

  // Reset the crossing flops on a clock edge
  // The synchronized reset falls asynchronously, so this copy makes every
  // synchronously reset bit see it on the same cfg_clk edge.
  always_ff @(posedge cfg_clk) begin
    cfg_data_rst_n <= cfg_rst_n;
  end

  // Responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register indices, address bits [7:2]
  localparam logic [5:0] INDEX_CONTROL     = 6'd0;
  localparam logic [5:0] INDEX_FRAME_SIZE  = 6'd1;
  localparam logic [5:0] INDEX_CHROMA_GAIN = 6'd2;
  localparam logic [5:0] INDEX_IRQ_STATUS  = 6'd3;
  localparam logic [5:0] INDEX_IRQ_ENABLE  = 6'd4;
  localparam logic [5:0] INDEX_FRAME_COUNT = 6'd5;
  localparam logic [5:0] INDEX_INFO        = 6'd6;

  // Reset values and limits
  localparam logic [10:0] WIDTH_RESET    = 11'd1280;
  localparam logic [10:0] HEIGHT_RESET   = 11'd800;
  localparam logic [7:0]  GAIN_MIN_RESET = 8'h20;
  localparam logic [7:0]  GAIN_MAX_RESET = 8'h80;
  localparam logic [10:0] WIDTH_LOW      = 11'd32;
  localparam logic [10:0] WIDTH_HIGH     = 11'd1280;
  localparam logic [10:0] HEIGHT_LOW     = 11'd16;
  localparam logic [10:0] HEIGHT_HIGH    = 11'd1024;

  localparam logic [31:0] INFO_VALUE = 32'h1FE0_0000 | ((ROW_DELAY % 16) << 8) | (LEVELS % 16);

  logic        write_ready;
  logic        write_fire;
  logic [5:0]  write_index;
  logic        write_error;
  logic        size_write;
  logic        gain_write;
  logic        commit_write;
  logic        enable_write;
  logic        status_clear;
  logic        read_ready;
  logic        read_fire;
  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic [27:0] read_data;
  logic [10:0] width_written;
  logic [10:0] height_written;
  logic [10:0] width_rounded;
  logic [10:0] height_rounded;
  logic [10:0] width_limited;
  logic [10:0] height_limited;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [15:0] frame_count;
  logic        size_clk;
  logic        gain_clk;

  // Write decode
  assign write_fire   = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_index  = s_axil_awaddr[7:2];
  assign size_write   = write_fire & (write_index == INDEX_FRAME_SIZE) & ~reg_commit;
  assign gain_write   = write_fire & (write_index == INDEX_CHROMA_GAIN) & ~reg_commit;
  assign commit_write = write_fire & (write_index == INDEX_CONTROL) & s_axil_wstrb[0] & s_axil_wdata[0];
  assign enable_write = write_fire & (write_index == INDEX_IRQ_ENABLE) & s_axil_wstrb[0];
  assign status_clear = write_fire & (write_index == INDEX_IRQ_STATUS) & s_axil_wstrb[0];

  // Refuse shadowed writes while a commit is pending
  always_comb begin
    write_error = 1'b0;
    if (write_index > INDEX_INFO) begin
      write_error = 1'b1;
    end
    if ((write_index == INDEX_FRAME_SIZE || write_index == INDEX_CHROMA_GAIN) && reg_commit) begin
      write_error = 1'b1;
    end
  end

  // Write handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // Read decode
  assign read_fire  = read_ready & s_axil_arvalid;
  assign read_index = s_axil_araddr[7:2];

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_CONTROL:     read_value = {31'd0, reg_commit};
      INDEX_FRAME_SIZE:  read_value = {5'd0, reg_height, 5'd0, reg_width};
      INDEX_CHROMA_GAIN: read_value = {16'd0, reg_gain_max, reg_gain_min};
      INDEX_IRQ_STATUS:  read_value = {29'd0, irq_status};
      INDEX_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      INDEX_INFO:        read_value = INFO_VALUE;
      default:           read_value = 32'd0;
    endcase
  end

  // Read handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      read_data     <= 28'd0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~s_axil_rvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= (read_index > INDEX_INFO) ? RESP_SLVERR : RESP_OKAY;
        read_data     <= read_value[27:0];
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;

  // Bits 28 and 27 are set only by INFO, so one flop drives both
  assign s_axil_rdata = {3'd0, read_data[27], read_data};

  // Merge strobes into the frame size
  assign width_written  = {s_axil_wstrb[1] ? s_axil_wdata[10:8] : reg_width[10:8],
                           s_axil_wstrb[0] ? s_axil_wdata[7:0] : reg_width[7:0]};
  assign height_written = {s_axil_wstrb[3] ? s_axil_wdata[26:24] : reg_height[10:8],
                           s_axil_wstrb[2] ? s_axil_wdata[23:16] : reg_height[7:0]};

  // Round down and limit
  assign width_rounded  = {width_written[10:3], 3'b000};
  assign height_rounded = {height_written[10:2], 2'b00};

  always_comb begin
    width_limited = width_rounded;
    if (width_rounded < WIDTH_LOW) begin
      width_limited = WIDTH_LOW;
    end
    if (width_rounded > WIDTH_HIGH) begin
      width_limited = WIDTH_HIGH;
    end
  end

  always_comb begin
    height_limited = height_rounded;
    if (height_rounded < HEIGHT_LOW) begin
      height_limited = HEIGHT_LOW;
    end
    if (height_rounded > HEIGHT_HIGH) begin
      height_limited = HEIGHT_HIGH;
    end
  end

  // Shadowed groups on gated clocks
  // The enables include the reset because these flops reset synchronously
  // and need a clock edge to take their reset values.
  ife_clock_gate u_size_gate (
    .clk         (cfg_clk),
    .enable      (size_write | ~cfg_data_rst_n),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  ife_clock_gate u_gain_gate (
    .clk         (cfg_clk),
    .enable      (gain_write | ~cfg_data_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge size_clk) begin
    if (!cfg_data_rst_n) begin
      reg_width  <= WIDTH_RESET;
      reg_height <= HEIGHT_RESET;
    end else begin
      reg_width  <= width_limited;
      reg_height <= height_limited;
    end
  end

  always_ff @(posedge gain_clk) begin
    if (!cfg_data_rst_n) begin
      reg_gain_min <= GAIN_MIN_RESET;
      reg_gain_max <= GAIN_MAX_RESET;
    end else begin
      reg_gain_min <= s_axil_wstrb[0] ? s_axil_wdata[7:0] : reg_gain_min;
      reg_gain_max <= s_axil_wstrb[1] ? s_axil_wdata[15:8] : reg_gain_max;
    end
  end

  // Commit bit, a write sets it before a load clears it
  always_ff @(posedge cfg_clk) begin
    if (!cfg_data_rst_n) begin
      reg_commit <= 1'b0;
    end else begin
      reg_commit <= commit_write | (reg_commit & ~event_loaded);
    end
  end

  // Status, an event sets it before a write clears it
  assign irq_status_next = (irq_status & ~({3{status_clear}} & s_axil_wdata[2:0]))
                         | {event_line_error, event_frame_error, event_frame_done};
  assign irq_enable_next = enable_write ? s_axil_wdata[2:0] : irq_enable;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_status  <= 3'b000;
      irq_enable  <= 3'b000;
      frame_count <= 16'd0;
    end else begin
      irq_status  <= irq_status_next;
      irq_enable  <= irq_enable_next;
      frame_count <= frame_count + {15'd0, event_frame_done};
    end
  end

  // Interrupt from the next status so it follows in the same cycle
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
