// Unknown outputs after reset

`timescale 1ns / 1ps

module ife_xcheck_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real CFG_PERIOD = 23.528;
  localparam int RESET_CYCLES = 4;
  localparam int WIDTH = 32;
  localparam int HEIGHT = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [23:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ife_top dut (.*);

  // Drive both clocks with aligned rising edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Release each reset after its minimum length
  initial begin
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    #(RESET_CYCLES * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    $display("xcheck: cfg_rst_n released at %0.3f ns", $realtime);
  end

  // Watch the control outputs of each domain once its reset has ended
  // scan_out is left out: once the chains are stitched it shows the last flop
  // of each chain, whose value in functional mode is not specified.
  int core_checks = 0;
  int cfg_checks = 0;
  int unknowns = 0;
  realtime last_unknown = 0.0;
  logic [10:0] seen_unknown = '0;
  string names [11] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "scan_out",
                        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_checks++;
      seen_unknown[0] |= (^s_axis_tready) === 1'bx;
      seen_unknown[1] |= (^m_axis_tvalid) === 1'bx;
      seen_unknown[2] |= (^m_axis_tuser) === 1'bx;
      seen_unknown[3] |= (^m_axis_tlast) === 1'bx;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast}) === 1'bx) begin
        unknowns++;
        last_unknown = $realtime;
        if (unknowns <= 10) begin
          $display("xcheck: FAIL at %0.3f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_n) begin
      cfg_checks++;
      seen_unknown[5] |= (^s_axil_awready) === 1'bx;
      seen_unknown[6] |= (^s_axil_wready) === 1'bx;
      seen_unknown[7] |= (^s_axil_bvalid) === 1'bx;
      seen_unknown[8] |= (^s_axil_arready) === 1'bx;
      seen_unknown[9] |= (^s_axil_rvalid) === 1'bx;
      seen_unknown[10] |= (^irq) === 1'bx;
      if ((^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}) === 1'bx) begin
        unknowns++;
        last_unknown = $realtime;
        if (unknowns <= 10) begin
          $display("xcheck: FAIL at %0.3f ns: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
        end
      end
    end
  end

  // Count output beats
  int beats_out = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    @(negedge cfg_clk);
    while (s_axil_awready !== 1'b1) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) begin
      @(negedge cfg_clk);
    end
    $display("xcheck: wrote 0x%08h to 0x%02h, response %b", data, address, s_axil_bresp);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    @(negedge cfg_clk);
    while (s_axil_arready !== 1'b1) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) begin
      @(negedge cfg_clk);
    end
    data = s_axil_rdata;
    $display("xcheck: read 0x%08h from 0x%02h", data, address);
  endtask

  // Run the traffic
  logic [31:0] status;
  int row;
  int column;

  initial begin
    $display("xcheck: resets asserted for %0d cycles of each clock", RESET_CYCLES);
    wait (core_rst_n && cfg_rst_n);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d idle cycles after reset", IDLE_CYCLES);

    // Configure a small frame
    write_register(8'h04, {16'(HEIGHT), 16'(WIDTH)});
    write_register(8'h10, 32'h1);
    write_register(8'h00, 32'h1);

    // Push one frame
    $display("xcheck: pushing a %0dx%0d frame", WIDTH, HEIGHT);
    for (row = 0; row < HEIGHT; row++) begin
      for (column = 0; column < WIDTH; column++) begin
        @(negedge core_clk);
        s_axis_tdata = {4'd0, 8'(128 + row - column), 10'(column * 29 + row * 7), 10'(row * 61 + column * 13)};
        s_axis_tuser = (row == 0 && column == 0);
        s_axis_tlast = (column == WIDTH - 1);
        s_axis_tvalid = 1'b1;
        while (s_axis_tready !== 1'b1) begin
          @(negedge core_clk);
        end
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    $display("xcheck: frame pushed at %0.3f ns, %0d beats out so far", $realtime, beats_out);

    // Wait for the frame and its interrupt
    wait (beats_out == WIDTH * HEIGHT && irq === 1'b1);
    $display("xcheck: %0d beats out and irq at %0.3f ns", beats_out, $realtime);
    read_register(8'h0C, status);
    write_register(8'h0C, status);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Give the verdict
    $display("xcheck: %0d core and %0d cfg samples, %0d with an unknown output, the last at %0.3f ns",
             core_checks, cfg_checks, unknowns, last_unknown);
    for (int output_index = 0; output_index < 11; output_index++) begin
      if (seen_unknown[output_index]) begin
        $display("xcheck: %s was unknown after reset", names[output_index]);
      end
    end
    if (unknowns == 0 && irq === 1'b0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge core_clk);
    $display("xcheck: FAIL, timeout with %0d of %0d beats out, irq %b, %0d unknown samples",
             beats_out, WIDTH * HEIGHT, irq, unknowns);
    $finish;
  end

endmodule
