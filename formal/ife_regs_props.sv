// Register file properties

module ife_regs_props (
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        scan_en,
  input logic [7:0]  s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_bready,
  input logic [7:0]  s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_rready,
  input logic        event_frame_done,
  input logic        event_frame_error,
  input logic        event_loaded,
  input logic        event_line_error
);

  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [10:0] reg_width;
  logic [10:0] reg_height;
  logic [7:0]  reg_gain_min;
  logic [7:0]  reg_gain_max;
  logic        reg_commit;

  ife_regs u_regs (.*);

  // Model the register file's reset copy
  logic data_rst_n = 1'b0;

  always @(posedge cfg_clk) begin
    data_rst_n <= cfg_rst_n;
  end

  logic [3:0] steps = 4'd0;
  logic       clock_last = 1'b0;
  logic       clock_rose;
  logic       write_handshake;
  logic       commit_handshake;
  logic       shadowed_handshake;

  always @($global_clock) begin
    clock_last <= cfg_clk;
    if (steps != 4'hF) begin
      steps <= steps + 4'd1;
    end
  end

  // Functional mode, reset over the first two edges
  always @($global_clock) begin
    assume (!scan_en);
    if (steps != 4'd0) begin
      assume (cfg_clk != clock_last);
    end
    if (steps < 4'd6) begin
      assume (!cfg_rst_n);
    end
  end

  assign clock_rose         = cfg_clk && !clock_last;
  assign write_handshake    = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign commit_handshake   = write_handshake && s_axil_awaddr[7:2] == 6'd0 && s_axil_wstrb[0] && s_axil_wdata[0];
  assign shadowed_handshake = write_handshake && (s_axil_awaddr[7:2] == 6'd1 || s_axil_awaddr[7:2] == 6'd2);

  always @($global_clock) begin
    if (steps != 4'd0) begin

      // Change only on a cfg_clk edge
      if (!clock_rose) begin
        assert ($stable(reg_width));
        assert ($stable(reg_height));
        assert ($stable(reg_gain_min));
        assert ($stable(reg_gain_max));
        assert ($stable(reg_commit));
      end

      // Hold the shadowed values while a commit is pending
      if (clock_rose && $past(reg_commit) && $past(data_rst_n)) begin
        assert ($stable(reg_width));
        assert ($stable(reg_height));
        assert ($stable(reg_gain_min));
        assert ($stable(reg_gain_max));
      end

      // Let a commit write win over a load on the same edge
      if (clock_rose && $past(data_rst_n) && $past(commit_handshake)) begin
        assert (reg_commit);
      end

      // Clear on a load without a commit write
      if (clock_rose && $past(data_rst_n) && $past(event_loaded) && !$past(commit_handshake)) begin
        assert (!reg_commit);
      end

      // Refuse a shadowed write while a commit is pending
      if (clock_rose && $past(data_rst_n) && $past(cfg_rst_n) && cfg_rst_n && $past(shadowed_handshake) && $past(reg_commit)) begin
        assert (s_axil_bvalid && s_axil_bresp == 2'b10);
      end

      // Reach the same-edge cases
      cover (clock_rose && $past(data_rst_n) && $past(commit_handshake) && $past(event_loaded));
      cover (clock_rose && $past(data_rst_n) && $past(shadowed_handshake) && $past(reg_commit));
      cover (clock_rose && $past(data_rst_n) && $past(shadowed_handshake) && !$past(reg_commit) && reg_width == 11'd32);
    end
  end

endmodule
